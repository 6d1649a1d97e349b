003 AXI4-Lite tree delayed to the core tree
===========================================

The first clock tree gave the core clock 349 to 365 ps of latency and the
AXI4-Lite clock 72 ps. Both clocks are timed as synchronous, so every core
register that the AXI4-Lite domain samples lost the difference, and the
input delay on scan_en, timed free in layout, was measured against the core
mean and captured 280 ps early in the AXI4-Lite domain:

.. code-block:: text

   [INFO CTS-0901]  Latency 348.5 - 365.0 ps, skew 16.4 ps   (clk)
   [INFO CTS-0901]  Latency 72.2 - 73.1 ps, skew 0.9 ps      (aclk)
   Startpoint: scan_en   Endpoint: scan_out[15]   -275.6 slack (VIOLATED)

The builder's own wait for another tree (-latency_for_inputs trees) left the
AXI4-Lite tree at 70 ps. The clock tree stage now puts buffers between the
aclk pin and the tree until the two mean arrivals are within 12 ps (12
buffers, 7.1 ps apart). The setup paths from scan_en are also left out of
layout timing, since scan_en is constant in functional mode and runs at 5 ns
in shift; its hold paths stay.

==========================  =========  =========
after the clock tree        before     after
==========================  =========  =========
WNS                         -468.1 ps  -225.5 ps
TNS                         -17,260 ps -677.9 ps
core_clk WNS                -54.5 ps   -9.1 ps
hold                        1.0 ps     5.0 ps
==========================  =========  =========

The remaining WNS was the three s_axi ready outputs of run 002.
