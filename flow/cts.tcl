source flow/setup.tcl
set block [ord::get_db_block]

# SRAM clock gates off the net while the tree is built
# The builder would give the macros a tree of their own, clocked well ahead of
# the registers. Each macro's gate joins the register tree afterwards instead.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: [$inst getName] is not clocked through a clock gate"
  }
  lappend sram_gates $inst $gate
  [$gate findITerm CLK] disconnect
}

# clock tree
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffers -max_skew $clock_max_skew \
  -max_slew $clock_max_slew -max_sink_slew $clock_max_sink_slew

# SRAM clocks fed beside the nearest ungated leaf buffers
# Each macro keeps a strong buffer of its own as its clock driver, since the
# x1 gate alone gives the macro pin several times the slew limit. The gate is
# fed from the input of the nearest ungated leaf's parent, one level up the
# tree, so that gate and buffer arrive with that leaf's registers. Both are
# placed at the macro's clock pin and legalized into the nearest rows, which
# for a bank lie about 45 um below its pin. Hung on the leaf nets themselves,
# up to four banks shared one net, and its long wire gave their pins and that
# leaf's registers over 100 ps of slew at typical.
proc gated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return 0 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 1 }
    if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
set dbu [$block getDefUnits]
set leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves $net]} continue
  dict set leaves $net [gated $net]
}
set used_leaves {}
foreach {inst gate} $sram_gates {
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set best ""
  set best_distance 1e30
  dict for {net is_gated} $leaves {
    if {$is_gated || [dict exists $used_leaves $net]} continue
    set driver [leaf_driver $net]
    if {$driver eq ""} continue
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  dict set used_leaves $best 1
  set driver [leaf_driver $best]
  set feed [[$driver findITerm A] getNet]
  set parent [leaf_driver $feed]
  if {$parent ne "" && [$parent findITerm A] ne "NULL"} {
    set feed [[$parent findITerm A] getNet]
  }
  [$gate findITerm CLK] connect $feed
  $gate setLocation [expr {int($x)}] [expr {int($y)}]
  $gate setPlacementStatus PLACED
  set stem [regsub -all {\W} [$inst getName] _]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$inst getName]/clk] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${stem}_clock -net_name ${stem}_clock
  puts [format "cts: %s gated at its clock pin, fed from %s above %s, %.1f um away" [$inst getName] \
    [$feed getName] [$driver getName] [expr {$best_distance / double($dbu)}]]
}

# port budgets from the built tree
set ::clock_tree_built 1
source flow/constraints.tcl
estimate_parasitics -placement

# macro clocks planned against their hold window
# A macro input holds for 50 ps after the macro clock, plus the 8 ps hold
# uncertainty and the late derate of the macro's unshared clock path, while
# the register beside the macro launches its next value one clock-to-output
# (and the inverter after its QN) after its own clock. Joined one level above
# the nearest leaf, the macro clock arrives after those registers and every
# such input needs hold buffers. Each macro's gate therefore moves up the
# tree, one level at a time, until the worst hold slack at the macro's inputs
# covers the flow's hold margin and the gap between the flow's extraction and
# sign-off's (doc/specification.rst, Macro clock arrival). Setup into the
# macro and at the gate's enable pay for each level, so a level that leaves
# either below the floor is taken back; reads out of the macro gain it.
proc macro_pins_worst {inst property} {
  set worst 1e30
  foreach pin [get_pins [$inst getName]/*] {
    if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "clk"} continue
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}
proc macro_setup_slack {inst gate} {
  set enable [get_property [get_pins [$gate getName]/ENA] slack_max]
  return [expr {min([macro_pins_worst $inst slack_max], $enable)}]
}
# A macro's feed: a clock buffer beside the tree buffer that it hangs on,
# driving the wire down to the gate at the macro, so that the tree's upper
# nets carry one buffer input and no long wire. It is added at the first
# move; the gate keeps its first feed until then.
set feed_buffers {}
proc feed_buffer {inst gate} {
  if {[dict exists $::feed_buffers [$inst getName]]} { return [dict get $::feed_buffers [$inst getName]] }
  set stem [regsub -all {\W} [$inst getName] _]
  set feed [[$gate findITerm CLK] getNet]
  lassign [[leaf_driver $feed] getLocation] x y
  set dbu [[ord::get_db_block] getDefUnits]
  insert_buffer -buffer_cell $::macro_feed_buffer -load_pins [get_pins [$gate getName]/CLK] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${stem}_feed -net_name ${stem}_feed
  set buffer [leaf_driver [[$gate findITerm CLK] getNet]]
  dict set ::feed_buffers [$inst getName] $buffer
  return $buffer
}
proc feed_net {inst gate} {
  if {![dict exists $::feed_buffers [$inst getName]]} { return [[$gate findITerm CLK] getNet] }
  return [[[dict get $::feed_buffers [$inst getName]] findITerm A] getNet]
}
proc move_feed {inst gate net} {
  set buffer [feed_buffer $inst $gate]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  $buffer setLocation {*}[[leaf_driver $net] getLocation]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
}
proc plan_macro_clocks {pass} {
  set moves 0
  foreach {inst gate} $::sram_gates {
    set slack [macro_pins_worst $inst slack_min]
    set first $slack
    set levels 0
    set note ""
    while {$slack < $::hold_margin + $::macro_hold_gap && $levels < $::macro_clock_max_levels} {
      set feed [feed_net $inst $gate]
      set driver [leaf_driver $feed]
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
      set up [[$driver findITerm A] getNet]
      if {[llength [$up getBTerms]]} break
      move_feed $inst $gate $up
      if {[macro_setup_slack $inst $gate] < $::macro_setup_floor} {
        move_feed $inst $gate $feed
        set note ", setup floor reached"
        break
      }
      set slack [macro_pins_worst $inst slack_min]
      incr levels
      incr moves
    }
    puts [format "cts: %s: %s clock up %d levels to %s; worst input hold slack %.1f ps (%.1f before), setup %.1f ps%s" \
      $pass [$inst getName] $levels [[feed_net $inst $gate] getName] $slack $first \
      [macro_setup_slack $inst $gate] $note]
  }
  return $moves
}
plan_macro_clocks tree

# AXI4-Lite tree delayed to the core tree
# The AXI4-Lite tree is far smaller than the core's, and transfers between the
# two clocks need their edges aligned at the registers as at the ports. Buffers
# go between the aclk pin and the tree until the mean arrivals meet.
set aclk_net [[[ord::get_db_block] findBTerm aclk] getNet]
set lag [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow]}]
set delay_buffers 0
while {$lag > $aclk_delay_step && $delay_buffers < 40} {
  set buffer [insert_buffer -buffer_cell $aclk_delay_buffer -net [$aclk_net getName] -buffer_name aclk_delay -net_name aclk_delay]
  set aclk_net [[[ord::get_db_block] findBTerm aclk] getNet]
  estimate_parasitics -placement
  set lag [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow]}]
  incr delay_buffers
}
puts [format "cts: %d buffers ahead of the AXI4-Lite tree, %.1f ps left between the mean arrivals" $delay_buffers $lag]
source flow/constraints.tcl
estimate_parasitics -placement

# port registers onto leaves near the mean arrival
# Port budgets count from the mean arrival of each clock, so a register on a
# port path that sits on a late or early leaf eats into its port's budget.
# Such a register moves to the nearby leaf of its clock whose registers are
# closest to the mean, at most a few to a leaf.
source flow/port_registers.tcl
# Arrivals are the slow corner's late ones, against their own mean.
set leaf_arrivals {}
set sums {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_property [get_property $pin instance] is_macro]} continue
  set clock [get_full_name $clocks]
  set arrival [get_property $pin arrival_max_rise]
  dict lappend sums $clock $arrival
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  if {$net eq "NULL" || ![dict exists $leaves $net] || [dict get $leaves $net]} continue
  dict lappend leaf_arrivals $net $clock $arrival
}
set means {}
dict for {clock arrivals} $sums {
  dict set means $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set leaf_offsets {}
dict for {net entries} $leaf_arrivals {
  set clock [lindex $entries 0]
  set total 0.0
  foreach {_ arrival} $entries { set total [expr {$total + $arrival}] }
  lassign [[leaf_driver $net] getLocation] leaf_x leaf_y
  dict set leaf_offsets $net [list $clock [expr {$total / ([llength $entries] / 2) - [dict get $means $clock]}] $leaf_x $leaf_y]
}
set moved 0
set kept 0
set added {}
foreach pin [port_registers] {
  set clock [get_full_name [lindex [get_property $pin clocks] 0]]
  if {![dict exists $means $clock]} continue
  set offset [expr {[get_property $pin arrival_max_rise] - [dict get $means $clock]}]
  if {abs($offset) <= $port_skew_aim} continue
  set name [get_full_name [get_property $pin instance]]
  set inst [$block findInst $name]
  # a register behind a clock gate would lose its gate on an ungated leaf
  set net [[$inst findITerm [get_property $pin name]] getNet]
  if {![dict exists $leaves $net] || [dict get $leaves $net]} {
    incr kept
    puts [format "cts: %s at %+.1f ps from the mean, clock gated, not moved" $name $offset]
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_offset $offset
  dict for {net entry} $leaf_offsets {
    lassign $entry leaf_clock leaf_offset leaf_x leaf_y
    if {$leaf_clock ne $clock || abs($leaf_offset) >= abs($best_offset)} continue
    if {[dict exists $added $net] && [dict get $added $net] >= $port_leaf_additions} continue
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > $port_leaf_reach * $dbu} continue
    set best $net
    set best_offset $leaf_offset
  }
  if {$best eq ""} {
    incr kept
    puts [format "cts: %s at %+.1f ps from the mean, no leaf nearer the mean within reach" $name $offset]
    continue
  }
  set iterm [$inst findITerm [get_property $pin name]]
  $iterm disconnect
  $iterm connect $best
  dict incr added $best
  incr moved
}
estimate_parasitics -placement
puts "cts: $moved port registers moved to other leaves, $kept left where they were"

# scan chains in clock tree order
source flow/scan_reorder.tcl

# timing repair
repair_timing -setup -setup_margin $setup_margin
# the setup repair's faster cells take back some of the macro inputs' hold
# slack, so the plan runs again, and setup is repaired once more on the tree
# as it then stands
if {[plan_macro_clocks repaired]} {
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# reports
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/cts_hold.rpt

write_db $results/5_cts.odb
