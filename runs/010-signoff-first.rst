010 First whole sign-off run
============================

The sign-off command ran whole on the layout of run 007, in both modes at
SS, TT and FF, in 69 minutes on 8 cores. That layout was synthesized
(96,976 cells) from a working tree whose datapath edits landed later, in
commits 4409066 to 31646b1, so its RTL matches no single commit. Timing, routing, the grid,
IR drop, power, DRC and the GDS trace passed. It ended SIGNOFF FAIL on twelve
checks:

.. code-block:: text

   FAIL  design       rtl/tool_switches: rtl/bank_array.sv:12 `ifndef SYNTHESIS, rtl/read_crossbar.sv:26 `ifndef SYNTHESIS
   FAIL  structure    constant_output: s_axi_rresp[0], s_axi_rresp[1]; unread_input: s_axi_araddr[0], ... and 16 more
   FAIL  crossings    unlisted/func: 228 crossings with no [[crossing]] entry: busy (core_clk) to u_axi_regs.status_ignored (axi_clk), ...
   FAIL  crossings    reset/rst_n: rst_n to box_open: stage 1 of 2 (box_open) must feed one flip-flop of its own clock and nothing else, ...
   FAIL  bench        run/test=reset_axi,...: STATUS reads 00000002 after a control reset
   ERROR mutants      with no mutant on, run test=workload of anvil_rae_tb does not pass on the RTL as Yosys reads it
   FAIL  rtl          registers: 3346 of 22528 registers' next states differ from the RTL: gen_lane[0].u_lane.u_close.held[0], ...
   FAIL  electrical   port_buffers: 148 ports meet logic with no buffer or pad between: aresetn, box_data[0], ...
   FAIL  clocks       port_skew/func/SS/core_clk: 0.056921 ns (at most 0.03515), u_fill_skid.out_data[123]$_DFFE_PP_/CLK
   FAIL  clocks       slew/func/TT: 135.32 ps (at most 60), u_bank_array.gen_bank[3].data_q[29]$_DFF_P_/CLK; 24 of 24215 pins over
   FAIL  sdc          input_delay/func: scan_in[0], ...: no [[timing.port]] gives input_ns
   ERROR record       runs/signoff.csv has no row for anvil_rae

Causes and fixes:

- The datapath's checks were guarded by ``ifndef SYNTHESIS``. They now start
  once their reset has been seen low, with no tool switch (e15c432).
- The handshake flops read the valid and ready pins after their gating by the
  asynchronous reset, so the reset pin reached them unsynchronized. The pins
  alone are gated now, and a core reset reaches the AXI4-Lite domain through
  its synchronous copy (2c5469a, review row C4). The 228 unlisted crossings
  are paths between ``core_clk`` and ``axi_clk``, which keep a fixed phase:
  the configuration says so by ``related_clocks`` (ad70370).
- A DONE set in the two edges after the AXI4-Lite reset pin fell was lost.
  The core now ends the done transfer only after the acknowledge has held for
  8 cycles (2c5469a).
- Yosys, which the mutant check reads the RTL with, turned the fill unit's
  variable part-select write into a shift that dropped three of the four
  bank quarters. The claim is now written with a constant part-select per
  quarter (b841086). A simulation of the whole RTL as Yosys reads it then
  passed ``sparse``, ``workload`` and ``mixed``.
- The rtl check compared a layout synthesized from an older working tree with
  the committed RTL, so it is expected to pass once the layout and RTL match.
- Port buffers (run 008), the scan ports' budget in functional mode and the
  structure allowances (ad70370), and the clock tree (run 009).

=============================  ==========  =========
figure                         this run    limit
=============================  ==========  =========
setup slack, func SS           +19.7 ps    >= 0
hold slack, func FF            +4.6 ps     >= 0
setup slack, shift SS          +632 ps     >= 0
IR drop                        1.77%       3%
router violations              0           0
DRC markers judged             0           0
point rate (workload)          1.443       >= 1.2
synthesized cells              96,976      120,000
power (workload, TT)           178.4 mW
=============================  ==========  =========

Not run: the faults check has no [[fault]] entry; antenna is not applicable
on ASAP7. The DRC deck ran on 97 of the die's 484 windows.
