source flow/libraries.tcl
read_abstracts $::env(PLATFORM_DIR)
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# units by instance name
# Registers and macros keep their hierarchical names in the flat netlist,
# while synthesized gates and repair buffers carry numbers only.
set patterns {
  {bank row} {^u_bank_array\.}
  {box list and sorter} {^u_box_(sorter|skid)\.}
  {scheduler} {^u_work_scheduler\.}
  {fill unit} {^u_fill_(unit|skid|req_skid)\.}
  {crossbar} {^u_read_crossbar\.}
  {result unit and output buffers} {^u_(result_unit|res_skid)\.}
  {AXI4-Lite slave} {^u_axi_regs\.}
}
set lanes {}
set named 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set found ""
  if {[regexp {^gen_lane\[(\d+)\]\.} $name -> lane]} {
    set found "lane $lane"
    dict set lanes $lane 1
  } else {
    foreach {label pattern} $patterns {
      if {[regexp $pattern $name]} { set found $label; break }
    }
  }
  if {$found ne ""} {
    set unit($inst) $found
    lappend queue $inst
    incr named
  }
}
set labels [lrange [dict keys $patterns] 0 4]
foreach lane [lsort -integer [dict keys $lanes]] { lappend labels "lane $lane" }
lappend labels {*}[lrange [dict keys $patterns] 5 end] {clock tree and top level}

# Every other logic cell joins the unit of the nearest named cell across its
# signal nets. Clock, supply and wide control nets are not followed, since
# they join every unit.
set fanout_limit 16
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $fanout_limit} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[info exists unit($neighbour)] || [[$neighbour getMaster] getType] ne "CORE"} continue
      set unit($neighbour) $unit($inst)
      lappend queue $neighbour
    }
  }
}
puts "named cells: $named, placed by connection: [expr {[llength $queue] - $named}]"

# one module a unit, drawn in the viewer's module colours
# The viewer takes its module colours in order of creation from a fixed
# palette, the top module first. Empty modules skip the palette entries that
# lie too close to a neighbour's colour. Filler and tap cells stay in the top
# module, whose cells are hidden.
set palette_slots [dict create {bank row} 1 {box list and sorter} 2 scheduler 3 {fill unit} 4 crossbar 5 \
  {result unit and output buffers} 14 {AXI4-Lite slave} 15 {clock tree and top level} 22]
foreach lane [lsort -integer [dict keys $lanes]] slot {6 7 9 10 11 12 18 16 24 28} {
  if {$lane eq ""} break
  dict set palette_slots "lane $lane" [expr {$slot eq "" ? 30 + $lane : $slot}]
}
set last_slot [tcl::mathfunc::max {*}[dict values $palette_slots]]
for {set slot 1} {$slot <= $last_slot} {incr slot} {
  set label [lindex [dict keys [dict filter $palette_slots value $slot]] 0]
  if {$label eq ""} {
    odb::dbModule_create $block palette_gap_$slot
  } else {
    set module($label) [odb::dbModule_create $block [regsub -all {[^A-Za-z0-9]+} $label _]]
  }
}
set count [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists unit($inst)]} {
    set label $unit($inst)
  } elseif {[$master getType] eq "CORE"} {
    set label {clock tree and top level}
  } else {
    continue
  }
  $module($label) addInst $inst
  dict incr count $label
}

# legend right of the die: a swatch of the unit's own cells beside its name
set die [$block getDieArea]
set swatch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set row_height [$swatch_master getHeight]
set cell_width [$swatch_master getWidth]
set legend_x [expr {[$die xMax] + 8 * $dbu}]
set legend_step [expr {int(12 * $dbu)}]
set top_y [expr {[$die yMax] - 6 * $dbu}]
set text {}
foreach label $labels {
  set y [expr {$top_y - [lsearch $labels $label] * $legend_step}]
  for {set row 0} {$row < 24} {incr row} {
    for {set column 0} {$column < 8} {incr column} {
      set inst [odb::dbInst_create $block $swatch_master "legend_[incr swatches]"]
      $inst setLocation [expr {$legend_x + $column * $cell_width}] [expr {$y - $row * $row_height}]
      $inst setPlacementStatus PLACED
      $module($label) addInst $inst
    }
  }
  set cells [expr {[dict exists $count $label] ? [dict get $count $label] : 0}]
  append text [format "add_label -position {%.1f %.1f} -anchor {left center} -color white -size 8 {%s (%d cells)}\n" \
    [expr {($legend_x + 8 * $cell_width) / double($dbu) + 2}] [expr {($y - 10 * $row_height) / double($dbu)}] $label $cells]
}
set caption_y [expr {($top_y - [llength $labels] * $legend_step) / double($dbu)}]
append text [format "add_label -position {%.1f %.1f} -anchor {left center} -color gray -size 7 {%s}\n" \
  [expr {$legend_x / double($dbu)}] $caption_y "placement by unit, from [file tail $::env(LAYOUT_DEF)]"]
append text [format "add_label -position {%.1f %.1f} -anchor {left center} -color gray -size 7 {%s}\n" \
  [expr {$legend_x / double($dbu)}] [expr {$caption_y - 6}] "drawn by scripts/placement_picture.tcl"]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu) + 140}] [expr {[$die yMax] / double($dbu)}]]
puts [join [lmap label $labels {format "%s: %d cells" $label [expr {[dict exists $count $label] ? [dict get $count $label] : 0}]}] \n]

# The module colours are given when the viewer starts, so it starts only now.
set commands "
  gui::set_display_controls {Layers/*} visible false
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Misc/Module view} visible true
  $text
  save_image -area {$area} -width 780 $::env(UNITS_PICTURE)
  gui::hide
"
gui::show $commands false
