source flow/settings.tcl
source scripts/check_common.tcl
set block [read_design $::env(CHECK_DESIGN)]
set dbu [$block getDefUnits]

proc overlaps {box area} {
  lassign $area x1 y1 x2 y2
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
result aspect_ratio [expr {$aspect <= $max_aspect_ratio}] [format "%.3f x %.3f um, %.3f against %.2f" $die_width $die_height $aspect $max_aspect_ratio]

# keep-out
set keepout_dbu [expr {round($keepout_size * $dbu)}]
set keepout [list [expr {[$die xMax] - $keepout_dbu}] [expr {[$die yMax] - $keepout_dbu}] [$die xMax] [$die yMax]]
set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keepout]} { lappend inside [$inst getName] }
}
result keepout_cells [expr {![llength $inside]}] "[llength $inside] instances inside [lmap v $keepout {expr {$v / double($dbu)}}] [lrange $inside 0 4]"
set inside {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[overlaps $box $keepout]} { lappend inside [$bterm getName] }
    }
  }
}
result keepout_pins [expr {![llength $inside]}] "[llength $inside] pins inside [lrange $inside 0 4]"
set inside 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[overlaps $wire $keepout]} { incr inside }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [overlaps [$wire getBBox] $keepout]} { incr inside }
}
result keepout_wires [expr {!$inside}] "$inside wires or straps inside"
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} { lappend open_layers [$layer getName] }
}
result keepout_blockage [expr {![llength $open_layers]}] "routing layers without a blockage over the keep-out: $open_layers"
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} { set placement_blocked 1 }
}
result keepout_placement_blockage $placement_blocked "placement blockage over the keep-out"

# utilization over the core less the keep-out
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER} || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set keepout_in_core [expr {max(0, [$core xMax] - [lindex $keepout 0]) * double(max(0, [$core yMax] - [lindex $keepout 1]))}]
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]) - $keepout_in_core)}]
result utilization [expr {$utilization >= $core_utilization - 0.01 && $utilization <= $placed_utilization_ceiling}] \
  [format "%.1f%% of the core less the keep-out, against %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * ($core_utilization - 0.01)}] [expr {100 * $placed_utilization_ceiling}]]

# pins by edge
set edges {
  north {fill_*}
  south {res_*}
  west {box_* s_axi_* irq aclk aresetn}
  east {clk rst_n scan_en test_mode scan_in* scan_out*}
}
set misplaced {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns { if {[string match $pattern $name]} { set expected $edge } }
  }
  set boxes {}
  foreach pin [$bterm getBPins] { lappend boxes {*}[$pin getBoxes] }
  if {![llength $boxes]} {
    lappend unplaced $name
    continue
  }
  set box [lindex $boxes 0]
  set actual [expr {
    [$box yMax] >= [$die yMax] ? "north" :
    [$box yMin] <= [$die yMin] ? "south" :
    [$box xMin] <= [$die xMin] ? "west" :
    [$box xMax] >= [$die xMax] ? "east" : "inside"}]
  if {$actual ne $expected} { lappend misplaced "$name:$actual" }
  if {[lindex [split [[$box getTechLayer] getName] M] 1] > 7} { lappend misplaced "$name:[[$box getTechLayer] getName]" }
}
result pin_edges [expr {![llength $misplaced] && ![llength $unplaced]}] \
  "[llength $misplaced] on the wrong edge or layer [lrange $misplaced 0 5], [llength $unplaced] unplaced [lrange $unplaced 0 5]"

# macros
set bad_orient {}
set banks {}
set box_lists {}
set buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getOrient] ni {R0 MX MY R180}} { lappend bad_orient "[$inst getName]:[$inst getOrient]" }
  set box [$inst getBBox]
  switch -glob [[$inst getMaster] getName]/[$inst getName] {
    fakeram7_256x32/* { lappend banks $box }
    fakeram_256x64/*box* { lappend box_lists $box }
    default { lappend buffers $box }
  }
}
result macro_orientation [expr {![llength $bad_orient]}] "[llength $bad_orient] turned macros [lrange $bad_orient 0 3]"
set row_top [expr {[$core yMax] - round(2.16 * $dbu)}]
set in_row [llength [lmap box $banks { if {[$box yMax] >= $row_top} { set box } else continue }]]
result bank_row [expr {[llength $banks] == 16 && $in_row == 16}] "$in_row of [llength $banks] banks along the north edge"
set west [llength [lmap box $box_lists { if {[$box xMin] <= [$core xMin]} { set box } else continue }]]
result box_list_west [expr {[llength $box_lists] == 1 && $west == 1}] "$west of [llength $box_lists] box list macros at the west edge"
set south [llength [lmap box $buffers { if {[$box yMin] <= [$core yMin]} { set box } else continue }]]
result output_buffers_south [expr {[llength $buffers] == 2 && $south == 2}] "$south of [llength $buffers] output buffers at the south edge"

# routing layers
set top_signal [lindex [split $signal_layers -] 1]
set top_clock [lindex [split $clock_layers -] 1]
result routing_settings [expr {[string range $top_signal 1 end] <= 7 && [string range $top_clock 1 end] <= 7}] \
  "signals up to $top_signal, clocks up to $top_clock"
set high 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  for {set op [$decoder next]} {$op != 12} {set op [$decoder next]} {
    if {$op in {0 1 2}} {
      if {[$decoder getLayer] ne "NULL" && [[$decoder getLayer] getRoutingLevel] > 7} { incr high }
    }
  }
}
result routing_layers [expr {!$high}] "$high signal wire paths above M7"

# scan chains
set scan_enable [[$block findBTerm scan_en] getNet]
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# The ports that a net reaches through buffers and inverters.
proc reached_ports {net} {
  set ports {}
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { lappend next [[$inst findITerm Y] getNet] }
      }
    }
    set nets $next
  }
  return $ports
}

# The port or cell that drives a net, through the buffers and inverters that
# repair put in.
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# chains traced back from each scan input, then forward from the ports
# Repair may size an output gate or change its threshold flavour, so any cell
# of the same function counts.
regexp {^(.+?)x\d} $scan_output_gate -> gate_function
set following [dict create]
set gate_source [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL"} { dict set following [source_of $net] $inst }
  } elseif {[string match ${gate_function}x* [$master getName]]} {
    set output_ports [reached_ports [[$inst findITerm Y] getNet]]
    set enable [source_of [[$inst findITerm B] getNet]]
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL" && $enable eq "scan_en"} {
      foreach port $output_ports { dict set gate_source $port [source_of $net] }
    }
  }
}
set stitched 0
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $scan_core_chains + 1} {incr chain} {
  set at "scan_in\[$chain\]"
  set length 0
  set domains {}
  set last ""
  while {[dict exists $following $at] && $length <= 100000} {
    set last [dict get $following $at]
    incr length
    dict set domains [clock_port [[$last findITerm CLK] getNet]] 1
    set at $last
  }
  incr stitched $length
  lappend lengths $length
  set expected [expr {$chain == $scan_axi_chain ? "aclk" : "clk"}]
  if {[dict keys $domains] ne [list $expected]} { lappend chain_faults "$chain:clocks [dict keys $domains]" }
  if {$length > $scan_max_chain_length} { lappend chain_faults "$chain:$length flops over $scan_max_chain_length" }
  set port "scan_out\[$chain\]"
  if {$last eq "" || ![dict exists $gate_source $port] || [dict get $gate_source $port] ne $last} {
    lappend chain_faults "$chain:output not gated by scan_en"
  }
}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} { incr scan_flops }
  if {[string match DFFHQN* $name]} { lappend plain_flops [$inst getName] }
}
result scan_chains [expr {![llength $chain_faults] && $stitched == $scan_flops && $scan_flops > 0 && ![llength $plain_flops]}] \
  "lengths $lengths against a limit of $scan_max_chain_length, $stitched of $scan_flops scan flops stitched, [llength $plain_flops] plain flops, faults [lrange $chain_faults 0 8]"
set direct [llength [$scan_enable getITerms]]
result scan_enable_buffered [expr {$direct > 0 && $direct <= 64}] "scan_en drives $direct pins directly"

conclude check_floorplan
