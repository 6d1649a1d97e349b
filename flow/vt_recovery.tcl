# SLVT cells given back to their LVT twins where setup has room
# Setup repair turns cells to SLVT on the paths that are late at the time;
# later steps (the macro clock plan, hold buffers, global routes) change which
# paths those are. Each SLVT logic cell whose worst setup slack, read at its
# output pins, stays at or above vt_recovery_slack with its LVT twin is turned
# back, the cells with the most slack first; a swap that leaves less is taken
# back. An LVT cell is slower, so hold only gains. Clock-tree cells, clock
# gates and registers keep their flavour, and so do the cells that the reset
# pins reach without a register between: their paths to the valid and ready
# outputs are bounded by a maximum delay in both modes and are the worst
# setup figure of the shift mode, which the flow does not time. The twin has
# the same footprint and pins, so nothing moves.
proc output_setup_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc recover_slvt {floor} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set reset_cells {}
  foreach cell [get_fanout -from [get_ports {rst_n aresetn}] -only_cells] {
    dict set reset_cells [get_full_name $cell] 1
  }
  set candidates {}
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match *_ASAP7_75t_SL $name]} continue
    incr slvt
    if {[$master isSequential] || [$master isBlock] || [regexp {^(ICG|FILLER|DECAP|TAPCELL)} $name]} continue
    set twin [$db findMaster [regsub {_SL$} $name _L]]
    if {$twin eq "NULL"} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock || [dict exists $reset_cells [$inst getName]]} continue
    set slack [output_setup_slack $inst]
    if {$slack >= $floor && $slack < 1e29} { lappend candidates [list $slack [$inst getName] $twin] }
  }
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst_name twin
    set inst [$block findInst $inst_name]
    set master [$inst getMaster]
    $inst swapMaster $twin
    if {[output_setup_slack $inst] < $floor} {
      $inst swapMaster $master
    } else {
      incr swapped
    }
  }
  puts [format "vt_recovery: %d of %d SLVT cells back to LVT, %d candidates with %.0f ps of setup slack or more, %d cells on reset pin paths kept" \
    $swapped $slvt [llength $candidates] $floor [dict size $reset_cells]]
}
