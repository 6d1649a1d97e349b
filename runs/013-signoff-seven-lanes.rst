013 Whole sign-off of the 7-lane layout
=======================================

The layout of run 009 at 7 lanes (RTL b841086, flow commit 1135b56) was
rebuilt from the committed scripts and signed off in one whole run, with the
new locked limits (80,000 planned cells, die area at most 45,636 um2) and the
structure allowances of run 011. The run went alongside the 6-lane trial of
run 012 and kept a complete record of the 7-lane design. It passed.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 913 s
   PASS  drc          3 of 3 items passed, 2916 s
   PASS  mutants      2 of 2 items passed, 3067 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS anvil_rae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  ===============
figure                              value
==================================  ===============
setup slack, func SS                +14.5 ps
hold slack, func FF                 +4.9 ps
setup slack, shift SS               +645.9 ps
clock slew at TT                    27.7 ps
port-register skew                  12.0 ps
IR drop                             1.65% (11.6 mV)
power, sustained workload, TT       169.4 mW
synthesized cells                   92,691
placed cells                        110,838
utilization                         59.9%
die area                            45,635 um2
point rate (workload)               1.443
coverage, lines and branches        99.5%, 99.4%
mutants, all and control            90%, 75%
==================================  ===============

The design then moved to 6 lanes (run 012), so this layout is not the one
handed off. Its figures were written to a copy of ``runs/signoff.csv`` in the
run's own work tree and are not the committed record.
