#!/usr/bin/env tclsh
# Copies a route log and puts 3 tracks of overflow on M4 into its final
# congestion table, for check_overflow to reject.
lassign $argv source target
set file [open $source]
set lines [split [read $file] \n]
close $file

set start [lindex [lsearch -all -regexp $lines {GRT-0096\] Final congestion report}] end]
if {$start eq ""} { error "$source has no final congestion report" }
set changed 0
for {set index $start} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regsub {^((M4|Total)\s.*%\s+)\d+(\s*/\s*)\d+(\s*/\s*)\d+$} $line {\1 0\3 3\4 3} line]} {
    lset lines $index $line
    incr changed
  }
}
if {$changed != 2} { error "found $changed of the M4 and Total rows" }

file mkdir [file dirname $target]
set file [open $target w]
puts -nonewline $file [join $lines \n]
close $file
