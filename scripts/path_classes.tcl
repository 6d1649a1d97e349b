# Setup endpoints by path class at the slow corner, on a placed or clock-built
# database, with the functional constraints as sign-off reads them.
#
#   CLASS_DESIGN   database (.odb) or DEF
#   CLASS_SDC      functional constraints
#   CLASS_ROUTE    1: global route first and time on its wires; 0: placement
#                  estimates; spef: read CLASS_SPEF
#   CLASS_SCREEN   "CORE AXI": an endpoint counts when its slack is below CORE
#                  ps, or AXI ps where both clocks are axi_clk (a loss screen
#                  read on a slower layout); "0 0" counts the failing ones
#   CLASS_REPORT   report: the class table, then the worst path of each class
#
# A class is its start unit and end unit, each with its kind (register, port,
# macro or clock gate), and its launch and capture clocks. A unit is the
# top-level instance that holds the cell (a lane's point generator, close
# pipeline and MAC apart), with instance indexes folded; the clock gates that
# synthesis added form a unit of their own, and an SRAM is a macro by its cell.
source flow/settings.tcl
source flow/libraries.tcl
source scripts/check_common.tcl
set platform $::env(PLATFORM_DIR)
set design $::env(CLASS_DESIGN)
set sdc $::env(CLASS_SDC)
set route $::env(CLASS_ROUTE)
lassign $::env(CLASS_SCREEN) screen_core screen_axi
set report $::env(CLASS_REPORT)
foreach path [list $design $sdc] { require_file $path }

read_abstracts $platform
read_timing_views $platform slow
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_def $design
}
set ::clock_tree_built 1
if {$route eq "spef"} {
  require_file $::env(CLASS_SPEF)
  read_spef $::env(CLASS_SPEF)
  read_sdc $sdc
  read_spef $::env(CLASS_SPEF)
} else {
  read_sdc $sdc
  source $platform/setRC.tcl
  if {$route} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -congestion_report_file [file rootname $report].congestion.rpt
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

proc unit_of {name} {
  set parts [split [regsub -all {\\} $name {}] .]
  set top [regsub -all {\[[0-9]+\]} [lindex $parts 0] {[*]}]
  # clock gates that synthesis added carry flat names of their own
  if {[string match {clockgate$*} [lindex $parts 0]]} { return synthesis_gates }
  if {[llength $parts] == 1} { return top }
  if {$top eq {gen_lane[*]}} {
    set inner [lindex $parts 2]
    if {[string match u_* $inner] && [llength $parts] > 3} { return "lane.[string range $inner 2 end]" }
    return lane
  }
  return [regsub {^u_} $top {}]
}

# start or end of a path: {unit kind}
proc point_of {pin} {
  if {[get_property $pin is_port]} {
    return [list port [get_full_name $pin]]
  }
  set inst [get_property $pin instance]
  set name [get_full_name $inst]
  set cell [get_property [get_property $inst liberty_cell] name]
  # the timer's is_macro is 0 for the SRAMs, so a macro is known by its
  # master in the database, a block, as the clock report knows it
  if {[[[[ord::get_db_block] findInst $name] getMaster] isBlock]} {
    set kind macro
  } elseif {[string match ICG* $cell]} {
    set kind gate
  } else {
    set kind register
  }
  return [list [unit_of $name] $kind]
}

proc port_class {name} {
  foreach prefix {fill box res s_axi scan} {
    if {[string match ${prefix}_* $name]} { return "${prefix}_*" }
  }
  return [regsub {\[[0-9]+\]} $name {}]
}

proc clock_of {edge} {
  if {$edge eq "NULL" || $edge eq ""} { return none }
  return [get_name [get_property $edge clock]]
}

set limit [expr {max($screen_core, $screen_axi)}]
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $limit]
set classes {}
set counted 0
foreach path $paths {
  set slack [get_property $path slack]
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set launch [get_name [get_property $path startpoint_clock]]
  set capture [get_name [get_property $path endpoint_clock]]
  set screen [expr {$launch eq "axi_clk" && $capture eq "axi_clk" ? $screen_axi : $screen_core}]
  if {$slack >= $screen} continue
  lassign [point_of $start_pin] start_unit start_kind
  lassign [point_of $end_pin] end_unit end_kind
  if {$start_unit eq "port"} { set start_unit [port_class $start_kind]; set start_kind port }
  if {$end_unit eq "port"} { set end_unit [port_class $end_kind]; set end_kind port }
  set key [list $start_unit $start_kind $end_unit $end_kind $launch $capture]
  if {![dict exists $classes $key]} {
    dict set classes $key [list 0 $slack $start_pin $end_pin]
  }
  lassign [dict get $classes $key] count worst from to
  if {$slack < $worst} { set worst $slack; set from $start_pin; set to $end_pin }
  dict set classes $key [list [incr count] $worst $from $to]
  incr counted
}

set rows {}
dict for {key value} $classes { lappend rows [concat $key $value] }
set rows [lsort -real -index 7 $rows]

set out [open $report.new w]
puts $out "design $design"
puts $out "constraints $sdc"
puts $out "parasitics [dict get {1 {global routes} 0 {placement estimates} spef {extracted}} $route]"
puts $out [format "screen %g ps on core_clk and crossings, %g ps on axi_clk" $screen_core $screen_axi]
with_output_to_variable text { report_worst_slack -max -digits 1 }
puts -nonewline $out $text
with_output_to_variable text { report_tns -digits 1 }
puts -nonewline $out $text
puts $out "endpoints counted $counted in [llength $rows] classes"
puts $out ""
puts $out [format "%-6s %-9s %-22s %-9s %-22s %-9s %-8s %-8s %9s" class endpoints start kind end kind launch capture "worst ps"]
set index 0
foreach row $rows {
  lassign $row start_unit start_kind end_unit end_kind launch capture count worst
  puts $out [format "%-6s %-9d %-22s %-9s %-22s %-9s %-8s %-8s %9.1f" C[incr index] $count \
    $start_unit $start_kind $end_unit $end_kind $launch $capture $worst]
}
set index 0
foreach row $rows {
  lassign $row start_unit start_kind end_unit end_kind launch capture count worst from to
  puts $out ""
  puts $out "## C[incr index]: $start_unit $start_kind to $end_unit $end_kind, $count endpoints, worst $worst ps"
  with_output_to_variable text {
    report_checks -path_delay max -from $from -to $to \
      -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 1
  }
  puts $out $text
}
close $out
file rename -force $report.new $report
puts "path classes: $counted endpoints in [llength $rows] classes, written to $report"
