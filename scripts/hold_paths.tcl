# Hold paths through the hold buffers of a routed layout, at one corner and
# in one mode, for scripts/hold_classes.py.
#
# For every hold buffer (an instance named hold<N> on a BUF master, as counted
# by scripts/hold_count.py) the hold paths through its output are read at the
# corner and in the mode given, with the layout's parasitics and one corner
# loaded, as the sign-off reads it. Of these, the path that would have the
# least slack without its own hold buffers is the one that the buffer serves;
# its endpoint, startpoint, slack, clock arrivals, where the launch and
# capture clock paths part, and the delay of its hold buffers are written,
# with the count of timing endpoints in the buffer's fanout.
#
# Environment: HOLD_DESIGN (.odb), HOLD_SPEF (or 'placement'), HOLD_CORNER (slow or fast),
# HOLD_MODE (a name) and HOLD_SDC (its constraints), HOLD_OUTPUT (a folder).
# Writes HOLD_OUTPUT/paths_MODE_CORNER.tsv, one row a buffer; a buffer with no
# hold path through it in that mode gets a row of dashes. A layout with no hold
# buffer stops the script.

source flow/libraries.tcl
set platform $::env(PLATFORM_DIR)
set corner $::env(HOLD_CORNER)
set mode $::env(HOLD_MODE)
set output $::env(HOLD_OUTPUT)
file mkdir $output
set_thread_count 8

read_abstracts $platform
define_corners $corner
read_timing_views $platform $corner
read_db $::env(HOLD_DESIGN)
# HOLD_SPEF 'placement' estimates the wires from the placement, as the flow
# does before routing, for a layout that is not routed yet
proc read_parasitics {} {
  if {$::env(HOLD_SPEF) eq "placement"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } else {
    read_spef $::env(HOLD_SPEF)
  }
}
read_parasitics
# port budgets count from the built tree's mean arrival
set clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_parasitics

set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  return [expr {[regexp {^hold[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}

# drivers of a clock pin's net and of each net above it, leaf first, up to the
# clock port: buffers and inverters are passed at A, clock gates at CLK
proc clock_drivers {iterm} {
  set drivers {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      lappend drivers "port:[[lindex [$net getBTerms] 0] getName]"
      return $drivers
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    lappend drivers "[$inst getName]/[[$driver getMTerm] getName]"
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "hold_paths: the clock of [[$iterm getInst] getName] reaches no port"
}

# delay from the pin before the first hold buffer of each run on a path to
# the pin after its last, wire included, and the number of hold buffers
proc hold_run_delay {points} {
  set delay 0.0
  set cells 0
  set previous ""
  set run_start ""
  foreach point $points {
    set pin [$point pin]
    set inst_name [expr {[get_property $pin is_port] ? "" : [get_full_name [get_property $pin instance]]}]
    set inside [expr {$inst_name ne "" && [regexp {^hold[0-9]+$} $inst_name]}]
    if {$inside && $run_start eq ""} { set run_start [$previous arrival] }
    if {!$inside && $run_start ne ""} {
      set delay [expr {$delay + [$point arrival] - $run_start}]
      set run_start ""
    }
    if {$inside && [get_property $pin direction] eq "output"} { incr cells }
    set previous $point
  }
  return [list $delay $cells]
}
set path_count 20

proc ps {seconds} { return [format %.2f [expr {$seconds * 1e12}]] }
proc pin_arrival {name kind} {
  if {[string match port:* $name]} {
    return [format %.2f [get_property [get_ports [string range $name 5 end]] $kind]]
  }
  return [format %.2f [get_property [get_pins $name] $kind]]
}

# clock pin of the instance of a timing pin, or "" for a port
proc clock_iterm {pin_name} {
  if {[string first / $pin_name] < 0} { return "" }
  set inst [$::block findInst [file dirname $pin_name]]
  if {$inst eq "NULL"} { return "" }
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return ""
}

set buffers {}
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} { lappend buffers [$inst getName] }
}
if {![llength $buffers]} { error "hold_paths: no hold buffer in $::env(HOLD_DESIGN)" }

# worst hold path through each buffer
set out [open $output/paths_${mode}_${corner}.tsv w]
puts $out [join {buffer master fanout endpoint startpoint slack arrival required margin crpr launch_clock capture_clock \
  common_point part_level common_early common_late hold_delay hold_cells} \t]
set missing 0
foreach buffer $buffers {
  set output_pin [get_pins $buffer/Y]
  set master [get_property [get_cells $buffer] ref_name]
  set fanout [llength [get_fanout -from $output_pin -endpoints_only]]
  # Of the paths through the buffer (up to $path_count, worst first), the one
  # with the least slack once its own hold buffers' delay is taken out is the
  # one that the buffer serves: the worst path by slack alone may pass fewer
  # of the buffers on the way.
  set path_ends [find_timing_paths -path_delay min -through $output_pin -group_path_count $path_count \
    -endpoint_path_count $path_count]
  if {![llength $path_ends]} {
    puts $out [join [list $buffer $master $fanout - - - - - - - - - - - - - - -] \t]
    incr missing
    continue
  }
  set best ""
  foreach candidate $path_ends {
    lassign [hold_run_delay [$candidate points]] delay cells
    set without [expr {[$candidate slack] - $delay}]
    if {$best eq "" || $without < $best_without} {
      lassign [list $candidate $without $delay $cells] best best_without hold_delay hold_cells
    }
  }
  set path_end $best
  set points [$path_end points]
  set start [get_full_name [[lindex $points 0] pin]]
  set name [get_full_name [[lindex $points end] pin]]
  # launch and capture clock paths, and where they part
  set launch_clock -
  set capture_clock -
  set common -
  set level -
  set common_early -
  set common_late -
  set launch_iterm [clock_iterm $start]
  set capture_iterm [clock_iterm $name]
  if {$launch_iterm ne "" && $capture_iterm ne ""} {
    set launch_path [clock_drivers $launch_iterm]
    set capture_path [clock_drivers $capture_iterm]
    set launch_name "[file dirname $start]/[[$launch_iterm getMTerm] getName]"
    set launch_clock [format %.2f [get_property [get_pins $launch_name] arrival_min_rise]]
    set capture_name "[file dirname $name]/[[$capture_iterm getMTerm] getName]"
    set capture_clock [format %.2f [get_property [get_pins $capture_name] arrival_max_rise]]
    for {set i 0} {$i < [llength $capture_path]} {incr i} {
      if {[lsearch -exact $launch_path [lindex $capture_path $i]] >= 0} {
        set common [lindex $capture_path $i]
        set level [expr {$i + 1}]
        set common_early [pin_arrival $common arrival_min_rise]
        set common_late [pin_arrival $common arrival_max_rise]
        break
      }
    }
  }
  puts $out [join [list $buffer $master $fanout $name $start [ps [$path_end slack]] [ps [$path_end data_arrival_time]] \
    [ps [$path_end data_required_time]] [ps [$path_end margin]] [ps [$path_end check_crpr]] \
    $launch_clock $capture_clock $common $level $common_early $common_late [ps $hold_delay] $hold_cells] \t]
}
close $out
puts "hold_paths: $mode $corner: [llength $buffers] hold buffers, $missing with no hold path through them in this mode"
