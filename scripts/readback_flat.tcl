source scripts/readback_common.tcl
set clock_tree_built 1
set platform $::env(PLATFORM_DIR)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set spef $::env(READBACK_SPEF)
foreach path [list $::env(READBACK_DEF) $spef $::env(READBACK_SDC)] { require_file $path }

read_abstracts $platform
read_timing_views $platform $corner
read_def $::env(READBACK_DEF)

# the project's constraints on the extracted layout, as sign-off reads them
# Parasitics are read before the constraints, for the reference pins of the
# port budgets, and again after them, for their loads.
read_spef $spef
read_sdc $::env(READBACK_SDC)
read_spef $spef

set figures [open $::env(READBACK_FIGURES).new w]
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures "slack setup [picoseconds [sta::worst_slack_cmd max]]"
puts $figures "slack hold [picoseconds [sta::worst_slack_cmd min]]"
puts $figures "tns [picoseconds [sta::total_negative_slack_cmd max]]"
puts $figures "unconstrained [unconstrained_endpoints]"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# The port budgets count from the register nearest the mean clock arrival.
# Its early and late arrivals are what the outside registers see. Only the
# functional mode has timing models, so only it records them and the ports.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [get_name [lindex [get_property $clock sources] 0]]
  puts $figures "clock $name $source [picoseconds [sta::time_ui_sta [get_property $clock period]]]"
  set words [expr {$mode eq "func" ? [at_mean_arrival $name] : {}}]
  if {[llength $words] == 4} {
    set reference [lindex $words 3]
    set early [picoseconds [sta::time_ui_sta [get_property $reference arrival_min_rise]]]
    set late [picoseconds [sta::time_ui_sta [get_property $reference arrival_max_rise]]]
    puts $figures "latency $name $early $late"
    puts "$name: reference pin [get_full_name $reference] at $early ps early and $late ps late"
  }
}

# worst slack through each port
set ports [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]]
foreach port [expr {$mode eq "func" ? $ports : {}}] {
  puts $figures "port $port [port_slack $port max] [port_slack $port min]"
}
close $figures
file rename -force $::env(READBACK_FIGURES).new $::env(READBACK_FIGURES)
