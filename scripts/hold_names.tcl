# Names of the hold buffers (hold<N> on a BUF master) in one stage's database,
# for scripts/hold_classes.py to tell which stage inserted each buffer.
# Environment: HOLD_DESIGN (.odb), HOLD_NAMES (the list to write, one a line).
source flow/libraries.tcl
read_abstracts $::env(PLATFORM_DIR)
read_db $::env(HOLD_DESIGN)
set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
set out [open $::env(HOLD_NAMES) w]
puts -nonewline $out [join [concat [lsort -dictionary $names] {""}] \n]
close $out
puts "hold_names: [llength $names] hold buffers in $::env(HOLD_DESIGN)"
