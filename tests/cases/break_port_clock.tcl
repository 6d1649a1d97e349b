# Copies the final database with one axi_clk port register clocked late, behind
# a chain of buffers on its clock pin, so that at the slow corner it sits more
# than 30 ps from the clock's mean arrival but inside sign-off's share of the
# period. The clock report must reject it. Writes the register, its offset and
# that share to BREAK_NOTE.
set clock_tree_built 1
source flow/settings.tcl
source flow/libraries.tcl
source flow/port_registers.tcl
set platform $::env(PLATFORM_DIR)
read_abstracts $platform
define_corners slow
read_timing_views $platform slow
read_db $::env(BREAK_INPUT)
read_spef $::env(BREAK_SPEF)
read_sdc $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BREAK_SPEF)

set clock axi_clk
set share [expr {$port_skew_share * [get_property [get_clocks $clock] period]}]
set low 30
if {$share <= $low + 10} { error "break_port_clock: the share of $clock, $share ps, leaves no room above $low ps" }
set target [expr {($low + $share) / 2}]

proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# the axi_clk port register nearest the mean
set mean [mean_clock_arrival $clock]
set chosen ""
foreach pin [port_registers] {
  if {[get_full_name [lindex [get_property $pin clocks] 0]] ne $clock} continue
  if {$chosen eq "" || abs([arrival $pin] - $mean) < abs([arrival $chosen] - $mean)} { set chosen $pin }
}
if {$chosen eq ""} { error "break_port_clock: no $clock port register" }
set name [get_full_name $chosen]

set block [ord::get_db_block]
set db [ord::get_db]
set iterm [$block findITerm $name]
if {$iterm eq "NULL"} { error "break_port_clock: no pin $name in the database" }
set location [[$iterm getInst] getLocation]

# buffers one after another ahead of the clock pin until the register is
# late enough, then the last one resized to come nearest the middle of the gap
set stage 0
set last ""
proc offset {} {
  global name clock
  expr {[arrival [get_pins $name]] - [mean_clock_arrival $clock]}
}
puts [format "break_port_clock: %s at %+.1f ps from the mean, target %+.1f ps" $name [offset] $target]
while {[offset] < $target} {
  if {[incr stage] > 8} { error "break_port_clock: eight buffers did not delay $name to $target ps" }
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] break_port_clock_buf$stage]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block break_port_clock_net$stage]
  $out setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $iterm connect $out
  set last $buffer
}
set best ""
foreach master {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L \
    HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L} {
  $last swapMaster [$db findMaster $master]
  set gap [expr {abs([offset] - $target)}]
  if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $master] }
}
$last swapMaster [$db findMaster [lindex $best 1]]
set result [offset]
puts [format "break_port_clock: %s behind %d buffers at %+.1f ps from the mean; window %.1f to %.1f ps" \
  $name $stage $result $low $share]
if {$result <= $low + 5 || $result >= $share - 5} {
  error "break_port_clock: $name at $result ps is not well inside $low to $share ps"
}
write_db $::env(BREAK_OUTPUT)
set note [open $::env(BREAK_NOTE) w]
puts $note [format "%s %.3f %.3f" $name $result $share]
close $note
