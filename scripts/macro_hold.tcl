# Hold and setup at the macro input pins and at the macro clock gates'
# enables, with one corner loaded, for the macro clock plan
# (doc/specification.rst, Macro clock arrival).
# Environment: MACRO_DESIGN (.odb), MACRO_SPEF, MACRO_SDC, MACRO_CORNER
# (fast or slow), MACRO_REPORT. At fast the report gives the hold slack of
# every macro input pin (worst, median, and how many sit under the flow's
# hold margin); at slow, setup into the macros, out of them and at the gates'
# enables. A macro without a clock gate ahead of its driver, or a corner with
# no pin timed, stops the script.
source flow/settings.tcl
source flow/libraries.tcl
set platform $::env(PLATFORM_DIR)
set corner $::env(MACRO_CORNER)
read_abstracts $platform
define_corners $corner
read_timing_views $platform $corner
read_db $::env(MACRO_DESIGN)
read_spef $::env(MACRO_SPEF)
set clock_tree_built 1
read_sdc $::env(MACRO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MACRO_SPEF)

proc stats {values} {
  if {![llength $values]} { error "macro_hold: no pin timed" }
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] [llength $sorted]]
}

set block [ord::get_db_block]
set inputs {}
set outputs {}
set enables {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins [$inst getName]/*] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk" || [string match V* $name]} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs [get_property $pin [expr {$corner eq "fast" ? "slack_min" : "slack_max"}]]
    } elseif {$corner eq "slow"} {
      set path_end [lindex [find_timing_paths -path_delay max -from $pin -group_path_count 1] 0]
      if {$path_end ne ""} { lappend outputs [expr {[$path_end slack] * 1e12}] }
    }
  }
  # the gate ahead of the macro's clock driver
  set driver ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set gate ""
  foreach iterm [[[$driver findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "macro_hold: [$inst getName] has no clock gate ahead of its driver"
  }
  lappend enables [get_property [get_pins [$gate getName]/ENA] [expr {$corner eq "fast" ? "slack_min" : "slack_max"}]]
}
set lines {}
if {$corner eq "fast"} {
  lassign [stats $inputs] worst median count
  set under 0
  foreach value $inputs { if {$value < $hold_margin} { incr under } }
  lappend lines [format "hold at the macro inputs at fast: worst %.1f ps, median %.1f ps, %d pins, %d under the %g ps margin" \
    $worst $median $count $under $hold_margin]
  lassign [stats $enables] worst median count
  lappend lines [format "hold at the macro clock gate enables at fast: worst %.1f ps, median %.1f ps, %d gates" $worst $median $count]
} else {
  lassign [stats $inputs] worst median count
  lappend lines [format "setup into the macros at slow: worst %.1f ps, median %.1f ps, %d pins" $worst $median $count]
  lassign [stats $outputs] worst median count
  lappend lines [format "setup out of the macros at slow: worst %.1f ps, median %.1f ps, %d pins" $worst $median $count]
  lassign [stats $enables] worst median count
  lappend lines [format "setup at the macro clock gate enables at slow: worst %.1f ps, median %.1f ps, %d gates" $worst $median $count]
}
set out [open $::env(MACRO_REPORT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
