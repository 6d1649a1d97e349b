set clock_tree_built 1
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x64.lef

# one corner per session
# With both corners loaded, the fast model takes the slow corner's clock to
# output times.
define_corners $corner
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
  }
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
read_db $results/8_final.odb

# constraints on the extracted layout
# Parasitics are read before the constraints, for the reference pins of the
# port budgets, and again after them, for their loads.
read_spef $results/8_final.spef
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $results/8_final.spef
report_worst_slack -max
report_worst_slack -min

# timing model
# Its constraints have no driving cells, since the model would count the port
# driver into every arc.
write_timing_model -corner $corner -library_name anvil_rae_$corner $::env(VIEW_LIBERTY)
