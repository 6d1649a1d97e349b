source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }

# macros by kind
set banks {}
set box_list {}
set output_buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram7_256x32"} {
    regexp {\[(\d+)\\?\]} $name -> index
    lappend banks [list $index $inst]
  } elseif {$master eq "fakeram_256x64" && [string match *box* $name]} {
    set box_list $inst
  } elseif {$master eq "fakeram_256x64"} {
    lappend output_buffers $inst
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]
set output_buffers [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $output_buffers]
if {[llength $banks] != 16 || $box_list eq "" || [llength $output_buffers] != 2} {
  error "floorplan: expected 16 banks, a box list and two output buffers, found [llength $banks], [llength $box_list] and [llength $output_buffers]"
}

# cell area with the scan flops that replace the plain ones
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  foreach {plain scan} $scan_flop_map {
    if {[string match ${plain}_* $name]} {
      set twin [[ord::get_db] findMaster [string map [list $plain $scan] $name]]
      set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}

# outline
# The bank row and the keep-out share the north edge, which sets the least
# core width. The height then gives the starting utilization.
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set row_width [expr {16 * $bank_width + 9 * $bank_channel}]
set least_width [expr {$row_width + $keepout_size - $core_margin}]
set keepout_in_core [expr {($keepout_size - $core_margin) ** 2}]
set needed_area [expr {($cell_area + $macro_area) / $core_utilization + $keepout_in_core}]
if {[llength $core_outline] == 2} {
  lassign $core_outline core_width core_height
} else {
  set core_width [snap_up [expr {max($least_width, sqrt($needed_area))}] 0.432]
  set core_height [snap_up [expr {$needed_area / $core_width}] 2.16]
  if {$core_width / $core_height > $max_aspect_ratio} {
    set core_height [snap_up [expr {$core_width / $max_aspect_ratio}] 2.16]
  }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height - $keepout_in_core)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, aspect %.3f, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {max($core_width, $core_height) / min($core_width, $core_height)}] $utilization]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# keep-out at the north-east corner
set keepout_x [expr {$die_width - $keepout_size}]
set keepout_y [expr {$die_height - $keepout_size}]
set keepout [list [expr {round($keepout_x * $dbu)}] [expr {round($keepout_y * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$keepout
  }
}

# rows stop short of the keep-out
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout 1] || [$box xMax] <= [lindex $keepout 0]} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set sites [expr {([lindex $keepout 0] - [$box xMin]) / $site_width}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
}

# bank row along the north edge
# Banks that take the same pixel of a fill beat (equal bank mod 4) sit side by
# side, so each 32-bit slot of fill_data feeds one quarter of the row. Pairs
# stand back to back, with pins facing the shared channels.
set row_y [snap_down [expr {$die_height - $core_margin - $bank_height}] 2.16]
set x [expr {$core_margin + $bank_channel}]
set slot_edges {}
foreach slot {0 1 2 3} {
  lappend slot_edges $x
  foreach group {0 1 2 3} {
    set bank [lindex $banks [expr {4 * $group + $slot}]]
    set pair_side [expr {(4 * $slot + $group) % 2}]
    set x [snap_up $x 0.432]
    place_macro -macro_name [$bank getName] -location [list $x $row_y] -orientation [expr {$pair_side ? "MY" : "R0"}] -exact
    set x [expr {$x + $bank_width + ($pair_side ? $bank_channel : 0)}]
  }
}
lappend slot_edges $x

# box list at the west edge, pins towards the sorter
set list_y [snap_down [expr {$core_margin + 0.3 * $core_height}] 2.16]
place_macro -macro_name [$box_list getName] -location [list $core_margin $list_y] -orientation MY -exact

# output buffers at the south edge, pins towards the result unit between them
set buffer_width [expr {[[[lindex $output_buffers 0] getMaster] getWidth] / double($dbu)}]
set middle [expr {$die_width / 2}]
set left_x [snap_down [expr {$middle - $output_buffer_gap / 2 - $buffer_width}] 0.432]
set right_x [snap_up [expr {$middle + $output_buffer_gap / 2}] 0.432]
place_macro -macro_name [[lindex $output_buffers 0] getName] -location [list $left_x $core_margin] -orientation MY -exact
place_macro -macro_name [[lindex $output_buffers 1] getName] -location [list $right_x $core_margin] -orientation R0 -exact

# taps and row cuts round the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 5
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 5

# pins by edge
set north_end [expr {$keepout_x - 1.0}]
set east_top [expr {$keepout_y - 1.0}]
foreach slot {0 1 2 3} {
  set first [expr {32 * $slot}]
  set last [expr {32 * $slot + 31}]
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend names "fill_data\[$bit\]" }
  set_io_pin_constraint -pin_names $names -region top:[lindex $slot_edges $slot]-[lindex $slot_edges [expr {$slot + 1}]]
}
set_io_pin_constraint -pin_names [get_ports {fill_valid fill_ready fill_last fill_req_*}] \
  -region top:[lindex $slot_edges 1]-[lindex $slot_edges 3]
set_io_pin_constraint -pin_names [get_ports res_*] \
  -region bottom:[expr {$middle - 60}]-[expr {$middle + 60}]
set_io_pin_constraint -pin_names [get_ports {s_axi_* irq aclk aresetn}] \
  -region left:[expr {0.55 * $die_height}]-[expr {$row_y - 2}]
set_io_pin_constraint -pin_names [get_ports box_*] \
  -region left:[expr {0.15 * $die_height}]-[expr {0.55 * $die_height}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
  -region right:[expr {0.45 * $die_height}]-[expr {0.55 * $die_height}]
set_io_pin_constraint -pin_names [get_ports {scan_en test_mode scan_in* scan_out*}] \
  -region right:[expr {0.1 * $die_height}]-[expr {0.45 * $die_height}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -exclude top:$north_end-$die_width -exclude right:$east_top-$die_height

source flow/scan_swap.tcl

write_db $results/2_floorplan.odb
report_design_area
