source scripts/check_common.tcl
set block [read_design $::env(CHECK_DESIGN)]
set design [$block getName]
set dbu [$block getDefUnits]

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set row [lindex [$block getRows] 0]
set site [$row getSite]
lassign [$row getOrigin] row_x row_y
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name $box]
  if {![$inst isPlaced]} { lappend faults "$name unplaced" }
  if {[$inst getOrient] ni {R0 MX MY R180}} { lappend faults "$name turned [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name outside the core"
  }
  set x [$box xMin]
  set y [$box yMin]
  if {$x % $grid || $y % $grid || ($x - $row_x) % [$site getWidth] || ($y - $row_y) % [$site getHeight]} {
    lappend faults [format "%s off the site grid at (%.3f %.3f)" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $i] name_a a
    lassign [lindex $macros $j] name_b b
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "$name_a overlaps $name_b"
    }
  }
}
figure macros [llength $macros]
figure macro_faults [llength $faults]
judge macros [expr {[llength $macros] && ![llength $faults]}] macro_placement \
  "[llength $macros] macros, [llength $faults] faults [lrange $faults 0 5]"

# supply pins
set supply_pins 0
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
set broken_grids {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} connected] || $connected != 1} { lappend broken_grids [$net getName] }
}
figure unconnected_supply_pins [llength $loose]
judge supply [expr {$supply_pins && ![llength $loose] && ![llength $broken_grids]}] supply_pins \
  "[llength $loose] of $supply_pins supply pins on no supply net [lrange $loose 0 4], grids not in one piece: $broken_grids"

# unrouted nets
set routed 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] } else { incr routed }
}
figure unrouted_nets [llength $unrouted]
judge routed [expr {$routed && ![llength $unrouted]}] unrouted_nets \
  "[llength $unrouted] of [expr {$routed + [llength $unrouted]}] nets with two or more pins have no wires [lrange $unrouted 0 4]"

# router DRC: the route stage's report, and the last count in each log
set report $::env(CHECK_DRC_REPORT)
if {![file readable $report]} {
  judge drc_report 0 {} "$report is missing"
  conclude check_route
}
set file [open $report]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
set logged {}
foreach log $::env(CHECK_ROUTE_LOGS) {
  set count ""
  if {[file readable $log]} {
    set file [open $log]
    foreach {line number} [regexp -all -inline -line {DRT-0199\]\s+Number of violations = (\d+)} [read $file]] { set count $number }
    close $file
  }
  judge drc_log [expr {$count ne ""}] {} "$log gives [expr {$count eq "" ? "no" : $count}] violations at the end of detailed routing"
  if {$count ne ""} { lappend logged $count }
}
figure router_violations $markers
judge router_drc [expr {!$markers && ![tcl::mathfunc::max 0 {*}$logged]}] router_drc \
  "$markers violations in $report, [join $logged {, }] in the logs"

# timing views and parasitics
set platform $::env(PLATFORM_DIR)
foreach corner {SS FF} {
  dict set libraries $corner [timing_view_files $platform [dict get {SS slow FF fast} $corner]]
}
foreach library [lsort -unique [concat {*}[dict values $libraries]]] { read_liberty $library }
read_spef -name routed $::env(CHECK_SPEF)

# Each mode gets a slow and a fast scene. The SDC places its port budgets at
# the mean clock arrival, which it measures only once the tree is marked built.
set clock_tree_built 1
foreach {mode sdc} $::env(CHECK_MODES) {
  set_mode $mode
  foreach corner {SS FF} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner] -spef routed
  }
  utl::teeStringBegin
  set read_failed [catch {read_sdc $sdc} message]
  set said [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-0\d+\].*$} $said]
  judge sdc_read/$mode [expr {!$read_failed}] {} "$sdc [expr {$read_failed ? "stopped: $message" : "read"}]"
  figure unmatched_constraints_$mode [llength $warnings]
  judge unmatched/$mode [expr {![llength $warnings]}] unmatched_constraints \
    "[llength $warnings] warnings from $sdc [lrange $warnings 0 3]"
}

# unconstrained endpoints
# Input ports that drive nothing are listed as endpoints too. They end no
# path, so they are counted apart and do not fail the check.
foreach {mode sdc} $::env(CHECK_MODES) {
  set_mode $mode
  with_output_to_variable said { check_setup -verbose -unconstrained_endpoints -no_clock }
  set unconstrained {}
  set unloaded {}
  set unparsed {}
  set listed 0
  foreach line [split $said \n] {
    if {[regexp {^Warning: There (?:is|are) (\d+) } $line -> count]} {
      incr listed $count
    } elseif {[regexp {^\s+(\S.*)$} $line -> name]} {
      set port [get_ports -quiet $name]
      if {[llength $port] && [get_property $port direction] eq "input"} { lappend unloaded $name } else { lappend unconstrained $name }
    } elseif {[string trim $line] ne "" && ![string match {\[WARNING STA-1556\]*} $line]} {
      lappend unparsed $line
    }
  }
  judge check_setup/$mode [expr {![llength $unparsed] && $listed == [llength $unconstrained] + [llength $unloaded]}] {} \
    "$listed pins listed, [expr {[llength $unconstrained] + [llength $unloaded]}] read, unparsed: [lrange $unparsed 0 2]"
  figure unconstrained_endpoints_$mode [llength $unconstrained]
  judge unconstrained/$mode [expr {![llength $unconstrained]}] unconstrained_endpoints \
    "[llength $unconstrained] unconstrained endpoints [lrange $unconstrained 0 4] ([llength $unloaded] unloaded inputs)"
}

# setup and hold slack
foreach {mode sdc} $::env(CHECK_MODES) {
  set_mode $mode
  foreach corner {SS FF} {
    foreach check {setup hold} delay {max min} {
      with_output_to_variable said { report_checks -path_delay $delay -scenes ${mode}_$corner -format slack_only }
      set slacks {}
      foreach line [split $said \n] {
        if {[regexp {^(\S.*\S)\s+(-?[0-9]+\.[0-9]+)$} $line -> group slack]} { lappend slacks $slack }
      }
      set item $check/$mode/$corner
      judge report/$item [llength $slacks] {} "[llength $slacks] path groups timed"
      if {![llength $slacks]} continue
      set worst [tcl::mathfunc::min {*}$slacks]
      figure ${check}_slack_${mode}_${corner}_ps $worst
      judge slack/$item [expr {$worst >= 0}] [list $design:slack:$item $design:slack] "worst slack $worst ps"
    }
  }
}

conclude check_route
