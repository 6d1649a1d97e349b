# Buffers on the reset pins' paths to the valid and ready outputs
# Each reset pin reaches the ready and valid outputs of its domain through a
# chain of buffers across the die and the gating logic of the pin stage. In
# func these paths are bounded by one AXI4-Lite period and keep about 600 ps
# of slack, so repair sizes their buffers down; in shift the same paths have
# a 1 ns window and are the mode's worst setup paths, which the flow does not
# time. The buffers that the reset pins reach without a register between are
# therefore set to the cell given and kept from later resizing, and the slew
# buffers that repair had added among them are taken out.
proc reset_path_cells {} {
  set names {}
  foreach inst_ref [get_fanout -from [get_ports {rst_n aresetn}] -only_cells] {
    lappend names [get_full_name $inst_ref]
  }
  return $names
}
proc size_reset_paths {cell} {
  # Slew buffers that repair put on these paths while their buffers were
  # small go first: behind the larger buffers each only adds its delay.
  set slew_buffers {}
  foreach name [reset_path_cells] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [string match load_slew* $name] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend slew_buffers $name
    }
  }
  # remove_buffers with no name would take out every buffer
  if {[llength $slew_buffers]} { remove_buffers {*}$slew_buffers }
  set master [[ord::get_db] findMaster $cell]
  set sized 0
  foreach name [reset_path_cells] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
    if {[[$inst getMaster] getName] ne $cell} {
      $inst swapMaster $master
      incr sized
    }
    $inst setDoNotTouch 1
  }
  puts "reset_paths: [llength $slew_buffers] slew buffers removed, $sized buffers on the reset pins' paths set to $cell"
}
