source scripts/readback_common.tcl
set platform $::env(PLATFORM_DIR)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set netlist $::env(READBACK_NETLIST)
set spef $::env(READBACK_SPEF)
set constraints $::env(READBACK_SDC)
foreach path [list $netlist $spef $constraints] { require_file $path }
set flat [read_figures $::env(READBACK_FLAT)]
if {[dict get $flat mode] ne $mode || [dict get $flat corner] ne $corner} {
  puts "FAIL  input: $::env(READBACK_FLAT) holds [dict get $flat mode] at [dict get $flat corner], not $mode at $corner"
  exit 1
}

# tolerance of the worst slack against flat timing, for rounding only
set tolerance 0.05

read_timing_views $platform $corner
read_verilog $netlist
link_design $::env(READBACK_TOP)

# Filler, decap and tap cells have no timing view and no connection. Any
# other cell without one would leave its paths untimed.
set references {}
foreach cell [get_cells *] { dict incr references [get_property $cell ref_name] }
set untimed {}
dict for {reference count} $references {
  if {[llength [get_lib_cells -quiet */$reference]]} continue
  foreach cell [get_cells -filter "ref_name == $reference" *] {
    if {[llength [get_pins -quiet -of_objects $cell]]} { lappend untimed [get_full_name $cell] }
  }
}
result cells [expr {![llength $untimed]}] \
  "[dict size $references] cell types, [llength $untimed] connected instances without a timing view [lrange $untimed 0 4]"

# The constraints come first, since parasitics read before a load would time
# it wrongly.
read_sdc $constraints
read_spef $spef
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

foreach side {setup hold} {
  set netlist_slack [picoseconds [sta::worst_slack_cmd [dict get {setup max hold min} $side]]]
  set flat_slack [dict get $flat slack $side]
  set passed [expr {$netlist_slack ne "INF" && $flat_slack ne "INF" && abs($netlist_slack - $flat_slack) <= $tolerance}]
  result $side $passed "$mode at $corner: netlist $netlist_slack ps, flat $flat_slack ps, tolerance $tolerance ps"
}
set netlist_tns [picoseconds [sta::total_negative_slack_cmd max]]
set flat_tns [dict get $flat tns]
result tns [expr {$netlist_tns ne "INF" && abs($netlist_tns - $flat_tns) <= $tolerance}] \
  "$mode at $corner: netlist $netlist_tns ps, flat $flat_tns ps"
set netlist_open [unconstrained_endpoints]
set flat_open [dict get $flat unconstrained]
result unconstrained [expr {$netlist_open == $flat_open}] \
  "$mode at $corner: $netlist_open endpoints without a constraint in the netlist, $flat_open in flat timing"
conclude "readback-netlist $mode $corner"
