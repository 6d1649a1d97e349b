# clocks
create_clock -name core_clk -period 625 [get_ports clk]
create_clock -name axi_clk -period 1250 [get_ports aclk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM macros have a typical view only, so their delays carry twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

# functional mode: scan shift and test bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
# The outside delays below keep the 1,422 MHz grade's picoseconds, not its
# share of the period: they are set by the wires and logic outside the block,
# which do not get faster with the clock. Each register-to-pin budget is thus
# 78 ps (core) or 156 ps (AXI4-Lite) shorter than in that grade.
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# tile fill
set fill_inputs [get_ports {fill_valid fill_data[*] fill_last fill_req_ready}]
set fill_outputs [get_ports {fill_ready fill_req_valid fill_req_level[*] fill_req_row[*] fill_req_col[*] fill_req_rows[*] fill_req_quads[*] fill_req_group[*]}]
set_input_delay {*}$core_outside -max 316 $fill_inputs
set_input_delay {*}$core_outside -min 0 $fill_inputs
set_output_delay {*}$core_outside -max 316 $fill_outputs
set_output_delay {*}$core_outside -min 0 $fill_outputs

# box port
set box_inputs [get_ports {box_valid box_data[*] box_last}]
set_input_delay {*}$core_outside -max 281 $box_inputs
set_input_delay {*}$core_outside -min 0 $box_inputs
set_output_delay {*}$core_outside -max 281 [get_ports box_ready]
set_output_delay {*}$core_outside -min 0 [get_ports box_ready]

# results
set result_outputs [get_ports {res_valid res_data[*] res_keep[*] res_box[*] res_group[*] res_bin[*] res_last}]
set_input_delay {*}$core_outside -max 352 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 352 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# scan ports, idle in this mode
set scan_core_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 140 $scan_core_inputs
set_input_delay {*}$core_outside -min 0 $scan_core_inputs
set_output_delay {*}$core_outside -max 140 $scan_core_outputs
set_output_delay {*}$core_outside -min 0 $scan_core_outputs

# AXI4-Lite control on the divided clock
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay {*}$axi_outside -max 703 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 703 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# chain 15 holds the AXI4-Lite registers
set_input_delay {*}$axi_outside -max 140 [get_ports {scan_in[15]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_outside -max 140 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[15]}]

# resets
# Both resets are asserted asynchronously and released through their own
# two-stage synchronizer, so their inputs carry no clock. One AXI4-Lite period
# bounds each pin's way to its synchronizer and, with the port budget on top,
# to the valid and ready outputs that it gates.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
# Removal at the synchronizer is settled by its two stages, not by the pin.
set_false_path -hold -from [get_ports {rst_n aresetn}]
