set clock_tree_built 1
source flow/libraries.tcl
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)

read_abstracts $platform

# one corner per session
# With both corners loaded, the reference pins of the port budgets were picked
# from arrivals of both, and sat up to 2 ps from the mean at the fast corner.
set corner $::env(VIEW_CORNER)
define_corners $corner
read_timing_views $platform $corner $corner
read_def $results/8_final.def

# the mode's constraints on the extracted layout
# They are read by the sign-off timer. The router's timer passes the clock
# through a clock gate whose scan enable is held at 1, so in shift mode it
# picked a reference pin that the sign-off timer leaves unclocked, and no port
# path of the mode was timed. Parasitics are read before the constraints, for
# the reference pins, and again after them, for the loads.
read_spef $results/8_final.spef
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $results/8_final.spef
report_worst_slack -max
report_worst_slack -min

# The driving cells lose their library name, which is one corner's, so that
# the file reads at either corner.
set constraints $::env(VIEW_CONSTRAINTS)
write_sdc -no_timestamp $constraints
set file [open $constraints]
set lines [split [read $file] \n]
close $file
set lines [lmap line $lines {
  if {[string match "set_driving_cell *" $line]} { regsub { -library \S+} $line {} line }
  set line
}]
set file [open $constraints w]
puts -nonewline $file [join $lines \n]
close $file
