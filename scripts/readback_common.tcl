source scripts/check_common.tcl

# A time in seconds, as the timer's own commands give it, in picoseconds, or
# INF where nothing is timed.
proc picoseconds {seconds} {
  if {![string is double -strict $seconds] || abs($seconds) > 1e-3} { return INF }
  format %.2f [expr {$seconds * 1e12}]
}

proc session_time {picoseconds} {
  sta::time_sta_ui [expr {$picoseconds * 1e-12}]
}

# The worst setup or hold slack of the paths that start or end at a port.
proc port_slack {port side} {
  set worst INF
  foreach direction {-from -to} {
    foreach path [find_timing_paths $direction [get_ports $port] -path_delay $side -group_path_count 1] {
      set slack [picoseconds [sta::time_ui_sta [get_property $path slack]]]
      if {$worst eq "INF" || $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# Endpoints that no constraint reaches.
proc unconstrained_endpoints {} {
  with_output_to_variable text { check_setup -unconstrained_endpoints }
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count]} { return $count }
  if {[string trim $text] ne ""} { error "check_setup said what is not understood: [string range $text 0 200]" }
  return 0
}

# The flat run's figures: {slack {setup|hold ps} tns ps unconstrained count
# clock {name {port period}} latency {clock {early late}} port {name {setup
# hold}}}. Any other line stops.
proc read_figures {path} {
  require_file $path
  set figures {}
  set file [open $path]
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    if {[string trim $line] eq ""} continue
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      mode - corner { dict set figures [lindex $words 0] [lindex $words 1] }
      slack { dict set figures slack [lindex $words 1] [lindex $words 2] }
      tns - unconstrained { dict set figures [lindex $words 0] [lindex $words 1] }
      clock { dict set figures clock [lindex $words 1] [lrange $words 2 end] }
      latency { dict set figures latency [lindex $words 1] [lrange $words 2 3] }
      port { dict set figures port [lindex $words 1] [lrange $words 2 3] }
      default {
        close $file
        puts "FAIL  input: $path line $number is not understood: $line"
        exit 1
      }
    }
  }
  close $file
  foreach key {mode corner slack tns unconstrained} {
    if {![dict exists $figures $key]} {
      puts "FAIL  input: $path has no $key"
      exit 1
    }
  }
  return $figures
}
