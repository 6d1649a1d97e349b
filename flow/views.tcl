set clock_tree_built 1
source flow/libraries.tcl
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)

read_abstracts $platform

# one corner per session
# With both corners loaded, the fast model takes the slow corner's clock to
# output times.
define_corners $corner
read_timing_views $platform $corner $corner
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
