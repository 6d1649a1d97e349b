# Buffers on the reset pins' paths to the valid and ready outputs
# Each reset pin reaches the ready and valid outputs of its domain through a
# chain of buffers across the die and the gating logic of the pin stage. In
# func these paths are bounded by one AXI4-Lite period and keep about 600 ps
# of slack, so repair sizes their buffers down; in shift the same paths have
# a 1 ns window and are the mode's worst setup paths, which the flow does not
# time. The buffers that the reset pins reach without a register between are
# therefore set to the cell given and kept from later resizing.
proc size_reset_paths {cell} {
  set master [[ord::get_db] findMaster $cell]
  set sized 0
  foreach inst_ref [get_fanout -from [get_ports {rst_n aresetn}] -only_cells] {
    set inst [[ord::get_db_block] findInst [get_full_name $inst_ref]]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
    if {[[$inst getMaster] getName] ne $cell} {
      $inst swapMaster $master
      incr sized
    }
    $inst setDoNotTouch 1
  }
  puts "reset_paths: $sized buffers on the reset pins' paths set to $cell"
}
