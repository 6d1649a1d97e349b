# Copies the routed database with one fault of each kind that check_route
# must reject, and runs the router's checker on the copy.
read_db $::env(BREAK_INPUT)
set block [ord::get_db_block]
set output $::env(BREAK_OUTPUT)
file mkdir $output

proc macro {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no macro $name" }
  $inst setPlacementStatus PLACED
  return $inst
}

# macros: turned, moved onto a neighbour off the site grid, moved out of the core
[macro {u_bank_array.gen_bank[0].u_bank.u_macro}] setOrient R90
set neighbour [[$block findInst {u_bank_array.gen_bank[9].u_bank.u_macro}] getBBox]
[macro {u_bank_array.gen_bank[1].u_bank.u_macro}] setLocation [expr {[$neighbour xMin] + 2001}] [$neighbour yMin]
set buffer [macro {u_result_unit.gen_write[1].out_buffer.u_macro}]
$buffer setLocation [lindex [$buffer getLocation] 0] -60000

# a register without its clock, a cell without its supply, a net without its wires
set register ""
set cell ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$register eq "" && [string match SDFH* $master]} { set register $inst }
  if {$cell eq "" && [string match NAND2* $master]} { set cell $inst }
}
[$register findITerm CLK] disconnect
[$cell findITerm VDD] disconnect
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= 3 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    break
  }
}
puts "broken: register [$register getName], cell [$cell getName], net [$net getName]"

write_db $output/broken_route.odb
drt::check_drc -output_file $output/broken_route_drc.rpt
