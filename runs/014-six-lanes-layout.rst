014 Layout at 6 lanes
=====================

With ``LANES = 6`` and the index rewrite of the lane's small arrays (commit
6c7af79), synthesis gave 82,693 cells, and the floorplan's own derivation at
56% starting utilization gave a core of 202.176 x 203.040 um, frozen in
``flow/settings.tcl``. The flow ran to GDS in under six minutes with no
change to its scripts.

.. code-block:: text

   Note: [FLOW-040] 82693 cells, 20647 of them registers, area 20758.4
   floorplan: cells 14695.6 um2, macros 7724.6 um2, core 202.176 x 203.040 um, aspect 1.004, utilization 55.7%
   [INFO RCX-0910] Routed: setup slack 10.398, total 0.000, hold slack 5.839, pins at or over limits 0.
   [INFO DRT-9903] check_drc: 0 violations.

The project's own checks passed on the routed layout (floorplan, keep-out,
pin edges, scan chains, SLVT share, overflow, routed-flow gate and clocks),
and the sign-off timing group passed in a run of its own
(``--only timing``): slack 42 of 42, clocks 16 of 16, electrical, sdc,
constrained and exceptions. The equivalence proof of the final netlist with
the RTL, now with unknowns of the reference free, ended EQUIVALENT in about a
minute, where the 7-lane RTL with its reads past array ends had not ended
within 400 s.

==================================  ===========  ===========
figure                              7 lanes      6 lanes
                                    (run 013)    (this run)
==================================  ===========  ===========
synthesized cells                   92,691       82,693
core                                209.1 x      202.2 x
                                    209.5 um     203.0 um
setup slack, func SS                +14.5 ps     +15.2 ps
hold slack, func FF                 +4.9 ps      +6.0 ps
setup slack, shift SS               +645.9 ps    +680.9 ps
clock slew at TT                    27.7 ps      30.3 ps
port-register skew                  12.0 ps      14.9 ps
mean clock arrival, core_clk SS     319 ps       294 ps
longest scan chain                  1,488        1,364
SLVT share                          11.5%        10.7%
global-route overflow               0            0
==================================  ===========  ===========

The layout's other checks (power, IR drop, DRC, LVS, routing) were left to
the closing sign-off run.
