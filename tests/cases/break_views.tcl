#!/usr/bin/env tclsh
# Copies the hand-off views broken for the read-back to reject: a north pin
# of the LEF moved 1 um into the die, the setup of one box port input raised
# by 40 ps in the slow model, and the first clock of the functional
# constraints made 5% faster.
lassign $argv views out design
file mkdir $out

proc slurp {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc spill {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# pin off its edge
set lines [split [slurp $views/$design.lef] \n]
set height ""
set pin ""
set moved ""
set index 0
foreach line $lines {
  if {[regexp {^\s*SIZE\s+\S+\s+BY\s+(\S+)\s*;} $line -> height]} {
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
  } elseif {$moved eq "" && $height ne "" && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]
            && $y2 == $height && ![string match VDD* $pin] && ![string match VSS* $pin]} {
    lset lines $index "$head$x1 [expr {$y1 - 1.0}] $x2 [expr {$y2 - 1.0}]$tail"
    set moved $pin
  }
  incr index
}
if {$moved eq ""} { error "no pin on the north edge of $views/$design.lef" }
spill $out/$design.lef [join $lines \n]
puts "break_views: moved $moved 1 um off the north edge"

# setup of a box port input raised, a port with a budget
set text [slurp $views/${design}_slow.lib]
set start 0
set raised ""
while {[regexp -start $start -indices {pin\("([^"]+)"\) \{} $text match name]} {
  set begin [lindex $match 0]
  set next [string first "pin(\"" $text [expr {[lindex $match 1] + 1}]]
  if {$next < 0} { set next [string length $text] }
  set block [string range $text $begin [expr {$next - 1}]]
  set setup [string first "timing_type : setup_rising" $block]
  if {[string match "box_*" [string range $text {*}$name]] && [string match "*direction : input*" $block] && $setup >= 0} {
    set raised [string range $text {*}$name]
    set group_end [string first "timing()" $block $setup]
    if {$group_end < 0} { set group_end [string length $block] }
    set group [string range $block $setup [expr {$group_end - 1}]]
    set changed ""
    while {[regexp -indices {values\(([^)]*)\)} $group all numbers]} {
      set values [string range $group {*}$numbers]
      set shifted [regsub -all {(-?[0-9.]+(?:e-?[0-9]+)?)} $values {[expr {\1 + 40}]}]
      append changed [string range $group 0 [expr {[lindex $numbers 0] - 1}]] [subst -nobackslashes -novariables $shifted] )
      set group [string range $group [expr {[lindex $all 1] + 1}] end]
    }
    append changed $group
    set block [string replace $block $setup [expr {$group_end - 1}] $changed]
    set text [string replace $text $begin [expr {$next - 1}] $block]
    break
  }
  set start $next
}
if {$raised eq ""} { error "no box port input with a setup check in $views/${design}_slow.lib" }
spill $out/${design}_slow.lib $text
puts "break_views: raised the setup of $raised by 40 ps"

# faster clock
set lines [split [slurp $views/${design}_func_slow.sdc] \n]
set index [lsearch -regexp $lines {^create_clock .*-period }]
if {$index < 0} { error "no clock in $views/${design}_func_slow.sdc" }
regexp {^(create_clock .*-period )(\S+)(.*)$} [lindex $lines $index] -> head period tail
lset lines $index "$head[format %.4f [expr {$period * 0.95}]]$tail"
spill $out/${design}_func_slow.sdc [join $lines \n]
puts "break_views: [lindex $lines $index]"
