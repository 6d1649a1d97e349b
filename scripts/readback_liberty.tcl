source scripts/readback_common.tcl
set platform $::env(PLATFORM_DIR)
set corner $::env(READBACK_CORNER)
set liberty $::env(READBACK_LIBERTY)
set work $::env(READBACK_WORK)
set limits $::env(READBACK_LIMITS)
foreach path [list $liberty {*}$limits] { require_file $path }
set flat [read_figures $::env(READBACK_FLAT)]
if {[dict get $flat mode] ne "func" || [dict get $flat corner] ne $corner} {
  puts "FAIL  input: $::env(READBACK_FLAT) holds [dict get $flat mode] at [dict get $flat corner], not func at $corner"
  exit 1
}

# Tolerance of a port slack against flat timing, in picoseconds. The model's
# tables are interpolated between slew and load points, and it sees each port
# net as a lumped pin load, so it may read up to 3 ps better than flat timing.
# It is written by the router's timer, whose delays on some cells (AO32x1,
# OA222x2) lie 5 to 10 ps outside the sign-off timer's on the pessimistic
# side, early and late, so it may read up to 15 ps worse. A worse model costs
# the top margin but hides no miss.
set optimism 3.0
set pessimism 15.0

# The array of tables that a TOML file names, as a list of dicts. Only the
# forms that the limits use are read, and any other line in those tables stops.
proc toml_tables {path wanted} {
  set tables {}
  set current ""
  set file [open $path]
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    set line [string trim [regsub {\s+#[^"]*$} $line {}]]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^\[\[\s*([^\]\s]+)\s*\]\]$} $line -> name] || [regexp {^\[\s*([^\]\s]+)\s*\]$} $line -> name]} {
      if {$current ne ""} { lappend tables $entry }
      set current [expr {$name eq $wanted ? $name : ""}]
      set entry {}
      continue
    }
    if {$current eq ""} continue
    if {[regexp {^([A-Za-z_]+)\s*=\s*"([^"]*)"$} $line -> key value]} {
      dict set entry $key $value
    } elseif {[regexp {^([A-Za-z_]+)\s*=\s*([-+0-9.eE]+)$} $line -> key value] && [string is double -strict $value]} {
      dict set entry $key $value
    } elseif {[regexp {^([A-Za-z_]+)\s*=\s*\[(.*)\]$} $line -> key items]} {
      dict set entry $key [lmap item [split $items ,] { string trim [string trim $item] \" }]
    } else {
      close $file
      puts "FAIL  input: $path line $number is not understood: $line"
      exit 1
    }
  }
  close $file
  if {$current ne ""} { lappend tables $entry }
  return $tables
}

# The first entry that gives the key for the name in the functional mode.
proc limit {entries name key} {
  foreach entry $entries {
    if {![dict exists $entry $key] || ![string match [dict get $entry name] $name]} continue
    if {[dict exists $entry modes] && "func" ni [dict get $entry modes]} continue
    return [dict get $entry $key]
  }
  return {}
}

set port_limits {}
set clock_limits {}
foreach path $limits {
  lappend port_limits {*}[toml_tables $path timing.port]
  lappend clock_limits {*}[toml_tables $path timing.clock]
}
puts "port budgets: [llength $port_limits] entries, clocks: [llength $clock_limits] entries"

# the model, and the cells that drive its inputs
read_liberty $liberty
set libraries [get_libs *]
set cells [get_lib_cells [get_name [lindex $libraries 0]]/*]
if {[llength $libraries] != 1 || [llength $cells] != 1} {
  puts "FAIL  model: $liberty holds [llength $libraries] libraries and [llength $cells] cells, not one"
  exit 1
}
set cell [lindex $cells 0]
set block [get_name $cell]
read_timing_views $platform $corner

# wrapper top with the block as its one instance, port for port
set declarations {}
set connections {}
set names {}
foreach port [get_lib_pins [get_full_name $cell]/*] {
  if {[$port is_bus_bit] || [$port is_pwr_gnd]} continue
  set name [get_name $port]
  set direction [get_property $port direction]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    set bits {}
    while {[$members has_next]} { lappend bits [[$members next] name] }
    $members finish
    regexp {\[(\d+)\]$} [lindex $bits 0] -> from
    regexp {\[(\d+)\]$} [lindex $bits end] -> to
    set name [$port bus_name]
    regsub {\[.*$} $name {} name
    lappend declarations "  $direction \[$from:$to\] $name;"
  } else {
    lappend declarations "  $direction $name;"
  }
  lappend names $name
  lappend connections "    .$name\($name\)"
}
file mkdir $work
set wrapper $work/${block}_wrapper.v
set file [open $wrapper w]
puts $file "module ${block}_wrapper ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  $block u_block (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design ${block}_wrapper

# clock of each data pin, from the model's checks and clock to output arcs
set clock_ports {}
set related {}
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  set to [$arc_set to]
  if {$from eq "NULL" || $to eq "NULL" || [$from name] eq [$to name]} continue
  if {[get_property $from is_clock] && ![get_property $to is_clock]} {
    dict set related [$to name] [$from name] 1
  }
}

# clocks of the flat run, with the limits' period and uncertainty
dict for {clock words} [dict get $flat clock] {
  lassign $words source
  set period [limit $clock_limits $clock period_ns]
  set uncertainty [limit $clock_limits $clock uncertainty_ns]
  if {$period eq "" || [llength $uncertainty] != 2} {
    result clock_limits 0 "$clock has no period or uncertainty in the limits"
    continue
  }
  create_clock -name $clock -period [session_time [expr {$period * 1000}]] [get_ports $source]
  set_clock_uncertainty -hold [session_time [expr {[lindex $uncertainty 0] * 1000}]] [get_clocks $clock]
  set_clock_uncertainty -setup [session_time [expr {[lindex $uncertainty 1] * 1000}]] [get_clocks $clock]
  dict set clock_ports $source $clock
}
set_propagated_clock [all_clocks]

# The model's checks carry the block's own derates, and its delay arcs are
# left for the top to derate, as it does every cell. The top here takes
# sign-off's 5% derate, early and late.
set derate 0.05
set_timing_derate -early [expr {1 - $derate}]
set_timing_derate -late [expr {1 + $derate}]

# drivers, loads and port budgets
# The budgets count from the mean clock arrival at the block's registers, so
# the outside registers are taken to be clocked at the flat run's reference
# pin: late for setup, early for hold.
set budgeted {}
set untimed {}
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  set direction [get_property [get_ports $port] direction]
  if {$direction eq "input"} {
    set driver [limit $port_limits $port driver]
    if {$driver ne ""} {
      set driver_cell [lindex [get_lib_cells */$driver] 0]
      set output [lindex [get_lib_pins -of_objects $driver_cell -filter "direction == output"] 0]
      set_driving_cell -lib_cell $driver -pin [get_name $output] [get_ports $port]
    }
  } else {
    set load [limit $port_limits $port load_ff]
    if {$load ne ""} { set_load [sta::capacitance_sta_ui [expr {$load * 1e-15}]] [get_ports $port] }
  }
  if {[dict exists $clock_ports $port]} continue
  set budget [limit $port_limits $port [expr {$direction eq "input" ? "input_ns" : "output_ns"}]]
  if {$budget eq ""} continue
  set clocks [expr {[dict exists $related $port] ? [dict keys [dict get $related $port]] : {}}]
  if {![llength $clocks]} {
    lappend untimed $port
    continue
  }
  if {[llength $clocks] > 1} {
    result port_clock 0 "$port has a budget and [llength $clocks] clocks in the model ($clocks)"
    continue
  }
  set clock [dict get $clock_ports [lindex $clocks 0]]
  lassign [dict get $flat latency $clock] early late
  lassign $budget least most
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max [session_time [expr {$most * 1000 + $late}]] [get_ports $port]
    set_input_delay -clock $clock -min [session_time [expr {$least * 1000 + $early}]] [get_ports $port]
  } else {
    set_output_delay -clock $clock -max [session_time [expr {$most * 1000 - $late}]] [get_ports $port]
    set_output_delay -clock $clock -min [session_time [expr {$least * 1000 - $early}]] [get_ports $port]
  }
  lappend budgeted $port
}
puts "ports with a budget: [llength $budgeted] timed by the model, [llength $untimed] without arcs, of [llength [get_ports *]]"

# A port without arcs in the model must be untimed in flat timing too, as an
# unread input or a constant output is.
set timed_in_flat {}
foreach port $untimed {
  if {[dict exists $flat port $port] && [dict get $flat port $port] ne {INF INF}} { lappend timed_in_flat $port }
}
result port_arcs [expr {![llength $timed_in_flat]}] \
  "[llength $untimed] ports without arcs, [llength $timed_in_flat] of them timed in flat timing [lrange $timed_in_flat 0 9]"

foreach clock [dict keys [dict get $flat latency]] {
  lassign [dict get $flat latency $clock] early late
  puts "$clock: outside registers at $early ps early and $late ps late"
}

# port slacks against flat timing
set compared 0
set gaps {setup {0.0 0.0} hold {0.0 0.0}}
set worst_slack {}
set misses {}
foreach port $budgeted {
  if {![dict exists $flat port $port]} {
    result port_slack 0 "$port is not in the flat run's figures"
    continue
  }
  foreach side {setup hold} flat_slack [dict get $flat port $port] {
    set model_slack [port_slack $port [dict get {setup max hold min} $side]]
    if {$flat_slack eq "INF" && $model_slack eq "INF"} continue
    incr compared
    if {$flat_slack eq "INF" || $model_slack eq "INF"} {
      lappend misses "$port $side: flat $flat_slack, model $model_slack"
      continue
    }
    set gap [expr {$model_slack - $flat_slack}]
    lassign [dict get $gaps $side] least most
    dict set gaps $side [list [expr {min($least, $gap)}] [expr {max($most, $gap)}]]
    if {$gap > $optimism || $gap < -$pessimism} { lappend misses [format "%s %s: flat %.2f, model %.2f ps" $port $side $flat_slack $model_slack] }
    if {![dict exists $worst_slack $side] || $model_slack < [lindex [dict get $worst_slack $side] 1]} {
      dict set worst_slack $side [list $port $model_slack $flat_slack]
    }
  }
}
foreach side {setup hold} {
  if {[dict exists $worst_slack $side]} {
    lassign [dict get $worst_slack $side] port model_slack flat_slack
    puts [format "worst %s port slack: %s, model %.2f ps, flat %.2f ps" $side $port $model_slack $flat_slack]
  }
  puts [format "%s slack, model less flat: %+.2f to %+.2f ps" $side {*}[dict get $gaps $side]]
}
result port_slack [expr {$compared > 0 && ![llength $misses]}] \
  "$compared port slacks at $corner from $pessimism ps worse to $optimism ps better than flat timing, [llength $misses] outside [lrange $misses 0 9]"
conclude "readback-liberty $corner"
