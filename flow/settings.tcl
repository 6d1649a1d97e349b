# floorplan
set core_utilization 0.56
set placed_utilization_ceiling 0.66
set max_aspect_ratio 1.3
set keepout_size 30.0
set core_margin 2.16
set bank_channel 4.0
set macro_halo 2.0
set output_buffer_gap 24.0
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Core width and height in microns, frozen with the 6-lane RTL of run 012:
# the outline that 56% starting utilization gave for that netlist. Empty, the
# floorplan derives the outline from the netlist.
set core_outline {202.176 203.040}

# power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.096 pitch 10.8 offset 2.0}
set m8_strap {width 1.6 spacing 1.0 pitch 21.6 offset 4.0}
set sram_grid_halo 1.0
set sram_m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.6}
set m9_strap {width 1.6 spacing 1.0 pitch 21.6 offset 4.0}

# placement
set place_density 0.66
set port_buffer BUFx2_ASAP7_75t_L
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set scan_core_chains 15
set scan_axi_chain 15
set scan_band_height 10.8
set scan_max_chain_length 1500
set scan_output_gate AND2x2_ASAP7_75t_L
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# clock tree
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
# Every gated net gets a root of its own. Given the one BUFx16f, the builder put
# it behind each gate of five to seven flops; given the list, it sizes each root
# by its load.
set clock_root_buffers {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 40
set clock_max_sink_slew 50
# A bank's clock buffer is legalized about 45 um below the macro pin. Where the
# router ran that wire on M5, BUFx12f gave the pin 59.6 ps of slew at typical
# and BUFx16f 49.2 ps.
set sram_clock_buffer BUFx16f_ASAP7_75t_L
set port_skew_aim 20
set port_leaf_reach 25
set port_leaf_additions 4
set aclk_delay_buffer BUFx4_ASAP7_75t_L
set aclk_delay_step 12
set hold_margin 5
# Sign-off's extraction read up to 4.4 ps less hold slack at the macro inputs
# than the flow's (release 1.2 layout, run 028); the macro clock plan allows 5.
set macro_hold_gap 5
set macro_clock_max_levels 6
set macro_feed_buffer BUFx4_ASAP7_75t_L
set macro_setup_floor 20
set setup_margin 0
# SLVT cells with this much setup slack at global route go back to LVT
# (flow/vt_recovery.tcl)
set vt_recovery_slack 30

# clock checks on the final layout
set clock_slew_target 45
set clock_slew_limit 60
set port_skew_share 0.05

# finish
set filler_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend filler_cells ${cell}_ASAP7_75t_$flavour }
}

# the speed grade's own settings over the shared ones above, where it has any
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
  source $::env(FLOW_GRADE_SETTINGS)
}
