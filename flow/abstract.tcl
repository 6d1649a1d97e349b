source flow/settings.tcl
source flow/libraries.tcl
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)

read_abstracts $platform
read_db $results/8_final.odb
set block [ord::get_db_block]

# keep-out open to the top
# The obstructions over the keep-out only bar the block's own router. They are
# dropped from this session's copy, so that the abstract leaves the corner free.
set die [$block getDieArea]
set keepout_dbu [expr {round($keepout_size * [$block getDefUnits])}]
set keepout_x [expr {[$die xMax] - $keepout_dbu}]
set keepout_y [expr {[$die yMax] - $keepout_dbu}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] >= $keepout_x && [$box yMin] >= $keepout_y} { odb::dbObstruction_destroy $obstruction }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] >= $keepout_x && [$box yMin] >= $keepout_y} { odb::dbBlockage_destroy $blockage }
}

write_abstract_lef $::env(VIEW_LEF)
