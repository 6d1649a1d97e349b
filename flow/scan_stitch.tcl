# chains stitched by location
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The clock port behind a net, through clock gates, buffers and inverters.
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# The register that drives a net, through buffers and inverters.
proc driving_register {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[[$driver getMaster] isSequential]} { return $driver }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# flops by clock domain, in bands across the core
# Each band is walked in the opposite direction to the one before, and the
# resulting path is cut into chains whose lengths differ by one at most.
set domain_flops [dict create clk {} aclk {}]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain_flops $source]} {
    error "scan: [$inst getName] is clocked from '$source', neither clk nor aclk"
  }
  lassign [$inst getLocation] x y
  set band [expr {int($y / ($scan_band_height * [$block getDefUnits]))}]
  set key [expr {$band % 2 ? -$x : $x}]
  dict lappend domain_flops $source [list $band $key $inst]
  dict set domain_of $inst $source
}

# The last flop of a chain drives the scan output gate, so it must not be the
# first stage of a synchronizer: one whose data comes straight from a register
# of the other clock or from a reset synchronizer's asynchronous stage.
proc safe_chain_end {inst} {
  global domain_of
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} { return 1 }
  set source [driving_register $data]
  if {$source eq ""} { return 1 }
  if {[string match DFFASR* [[$source getMaster] getName]]} { return 0 }
  if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of $inst]} { return 0 }
  return 1
}

set chains {}
set core_path [lmap entry [lsort -command {apply {{a b} {
  if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $a 0] - [lindex $b 0]}] }
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}]
}}} [dict get $domain_flops clk]] { lindex $entry 2 }]
set core_flops [llength $core_path]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  set first [expr {$chain * $core_flops / $scan_core_chains}]
  set next [expr {($chain + 1) * $core_flops / $scan_core_chains}]
  lappend chains [lrange $core_path $first [expr {$next - 1}]]
}
lappend chains [lmap entry [lsort -command {apply {{a b} {
  if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $a 0] - [lindex $b 0]}] }
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}]
}}} [dict get $domain_flops aclk]] { lindex $entry 2 }]

set gate_master [[ord::get_db] findMaster $scan_output_gate]
set chain 0
foreach flops $chains {
  if {![llength $flops]} { error "scan: chain $chain is empty" }
  if {[llength $flops] > $scan_max_chain_length} {
    error "scan: chain $chain holds [llength $flops] flops, over the limit of $scan_max_chain_length"
  }

  # move a safe flop to the end
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index >= 0 && ![safe_chain_end [lindex $flops $index]]} {incr index -1} {}
  if {$index < 0} { error "scan: chain $chain has no flop that may end it" }
  if {$index != $last} {
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
  }

  # scan input to the first flop, each output to the next
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    }
    set previous [$output getNet]
  }

  # scan output through an AND with scan_en, constant in functional mode
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set inputs [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? [$term getNet] : "NULL"} }]
      odb::dbInst_destroy $driver
      foreach net $inputs {
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
          set tie [[lindex [$net getITerms] 0] getInst]
          if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        }
      }
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $port_net
  $gate setLocation {*}[[lindex $flops end] getLocation]
  $gate setPlacementStatus PLACED

  puts "scan: chain $chain [llength $flops] flops, ends at [[lindex $flops end] getName]"
  incr chain
}
