set clock_tree_built 1
source flow/settings.tcl
source flow/libraries.tcl
set platform $::env(PLATFORM_DIR)
set design $::env(CLOCKS_DESIGN)
set parasitics $::env(CLOCKS_SPEF)
set corner $::env(CLOCKS_CORNER)
set report $::env(CLOCKS_REPORT)
set_thread_count 8

read_abstracts $platform

# one corner per session, as the clock limits are judged
define_corners $corner
read_timing_views $platform $corner
read_db $design

# Parasitics are read before the constraints, for the port budgets' reference
# pins, and again after them, for the port loads.
read_spef $parasitics
read_sdc $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $parasitics

source flow/port_registers.tcl
set failures 0
set lines {}

# clock pin slew at the typical corner
if {$corner eq "typical"} {
  set worst 0
  set worst_pin ""
  set over_target 0
  set over_limit 0
  set pins [all_registers -clock_pins]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $clock_slew_target} { incr over_target }
    if {$slew > $clock_slew_limit} {
      incr over_limit
      lappend lines [format "slew %.1f ps at %s on %s" $slew [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
    }
  }
  lappend lines [format "clock pin slew worst %.1f ps at %s, %d of %d pins over %.0f ps, %d over %.0f ps" \
    $worst $worst_pin $over_target [llength $pins] $clock_slew_target $over_limit $clock_slew_limit]
  if {$over_limit} { incr failures }
}

# port registers against the mean arrival of their clock
# A port register fails more than 30 ps from its clock's mean arrival (block
# specification, Port budgets), or more than sign-off's share of the period
# where that is smaller. An arrival is taken midway between its early and late
# derated values.
set port_register_window 30
if {$corner ne "typical"} {
  set registers [port_registers]
  foreach clock {core_clk axi_clk} {
    set mean [mean_clock_arrival $clock]
    set window [expr {min($port_register_window, $port_skew_share * [get_property [get_clocks $clock] period])}]
    set early 1e30
    set late -1e30
    set count 0
    set over 0
    foreach clock_pin $registers {
      if {[get_full_name [lindex [get_property $clock_pin clocks] 0]] ne $clock} continue
      set name [get_full_name $clock_pin]
      set arrival [expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2}]
      set offset [expr {$arrival - $mean}]
      set early [expr {min($early, $offset)}]
      set late [expr {max($late, $offset)}]
      incr count
      if {abs($offset) > $window} {
        incr over
        lappend lines [format "%s %s at %+.1f ps from the mean" $clock $name $offset]
      }
    }
    lappend lines [format "%s port registers at %s, %d of them, %+.1f to %+.1f ps from the mean of %.1f ps, %d outside +-%.1f ps" \
      $clock $corner $count $early $late $mean $over $window]
    if {$over || !$count} { incr failures }
  }
}

# macro clock arrival against the registers' mean, and slew at typical
set mean [mean_clock_arrival core_clk]
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macros }
}
set reported 0
foreach pin [all_registers -clock_pins] {
  if {![[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} continue
  if {![llength [get_property $pin clocks]]} continue
  incr reported
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  lappend lines [format "macro %s at %s, %.1f ps, %+.1f ps from the mean, slew %.1f ps" \
    [get_full_name $pin] $corner $arrival [expr {$arrival - $mean}] [get_property $pin slew_max]]
}
if {!$macros || $reported != $macros} {
  lappend lines "macro clock pins: $reported reported of $macros macros"
  incr failures
}

set file [open $report w]
puts $file [join $lines \n]
close $file
puts "clocks: [join $lines "\nclocks: "]"
if {$failures} { error "clocks: $failures clock limits missed at the $corner corner" }
