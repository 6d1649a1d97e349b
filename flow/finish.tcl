set clock_tree_built 1
source flow/setup.tcl

# fill and supplies
filler_placement $filler_cells
global_connect
check_placement
drt::check_drc -output_file $reports/final_drc.rpt

# hand-off views
write_db $results/8_final.odb
write_def $results/8_final.def
write_verilog $results/8_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/8_final.spef
