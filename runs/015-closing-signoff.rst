015 Closing sign-off at 6 lanes
===============================

``make signoff`` ran in a fresh clone of commit eb8d53b with an empty build
folder. The flow, the scan shift simulation, the four-state reset check, the
equivalence proof and the project's floorplan, Vt, overflow, routed-flow and
clock checks passed. The sign-off step itself stopped at once, because the
command refuses ``--record`` and ``--release`` together ("CI and releases
compare figures with the record; write it in a run of your own"). It was run
again on the same build with ``--record`` alone (``make signoff-run
SIGNOFF_FLAGS=--record``), and passed every check. The final DEF equals that
of run 014 byte for byte.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1154 s
   PASS  ir           2 of 2 items passed, 2243 s
   PASS  drc          3 of 3 items passed, 2655 s
           note: the deck ran on 89 of the die's 441 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2876 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 184 s
   SIGNOFF PASS anvil_rae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

==================================  ===============
figure                              value
==================================  ===============
setup slack, func SS / TT / FF      +15.2 / +109.3 / +156.7 ps
hold slack, func FF / SS            +6.0 / +16.0 ps
setup slack, shift SS               +680.9 ps
hold slack, shift FF                +6.0 ps
clock slew at TT                    30.3 ps
clock skew                          25.1 ps
port-register skew                  14.9 ps (limit 35.2)
mean clock arrival at SS            core_clk 294 ps, axi_clk 323 ps
mean clock arrival at FF            core_clk 177 ps, axi_clk 190 ps
IR drop                             1.63% (11.4 mV)
power, sustained workload, TT       164.4 mW (SRAMs 107.8 mW)
synthesized cells                   82,674
placed cells                        99,015
registers                           20,647
die area                            42,819 um2 (goal at most 45,636)
point rate (workload)               1.301 (goal at least 1.2)
point rate (pooled 14)              1.156
coverage, lines and branches        99.5%, 99.4%
mutants, all and control            90%, 75%
DRC, router violations              0, 0
==================================  ===============

Eight mutants survive: 9, 25 and 26 of the whole draw and 90, 93, 95, 98 and
102 of the control draw. Each was traced to no change at the ports (a
sub-window entry that only lane 0 uses, arbiter pointers that change only
grant order, writes overwritten before they are read, read addresses that
never reach bit 7, a counter cleared at every batch start, and a skid buffer
that the scheduler never offers a third request). Mutant 95 rests on
simulation of about fifteen random cases, not on proof.

The power and drop figures rest on the SRAMs' typical views and the powers
that the specification gives them, and are estimates. DRC ran on a sample of
the windows.
