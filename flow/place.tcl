source flow/setup.tcl

# first placement, for the scan order
global_placement -density $place_density
source flow/scan_stitch.tcl

# timing-driven placement with the chains in
global_placement -timing_driven -incremental -density $place_density

# port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The command leaves out inputs under case analysis (test_mode) and clock
# inputs. Each switching input that still meets logic gets a buffer at its pin.
# The names are given because insert_buffer crashes without them, and
# dont_touch keeps later repair from taking the buffers out again.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  if {$name in $clock_ports} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {![llength $loads]} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set stem [regsub -all {\W} $name _]
  set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name ${stem}_port_buffer \
    -net_name ${stem}_port -location [list $x $y]]
  set_dont_touch $buffer
  puts "place: buffer [get_full_name $buffer] on input $name"
}
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# reports
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt

write_db $results/4_place.odb
write_def $results/4_place.def
