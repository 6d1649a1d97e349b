source flow/settings.tcl
source flow/libraries.tcl
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
set_thread_count 8

# technology and cells
read_abstracts $platform

# timing views, slow and fast
define_corners slow fast
foreach corner {slow fast} {
  read_timing_views $platform $corner $corner
}

# design
set stage_input $::env(STAGE_INPUT)
if {[file extension $stage_input] eq ".v"} {
  read_verilog $stage_input
  link_design anvil_rae
} else {
  read_db $stage_input
}

# constraints
source flow/constraints.tcl
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
