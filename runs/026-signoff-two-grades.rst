026 Whole sign-off of both grades
=================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
85a64ff with an empty build folder: the 1,422 MHz layout, then the
1,600 MHz layout, each grade's whole sign-off run, and the project's own
checks on each layout. Every step passed in 166.1 minutes, and the run
wrote both grades' figures to ``runs/signoff.csv``. The anvil_rae rows came
out unchanged from run 020.

.. code-block:: text

   SIGNOFF PASS anvil_rae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS anvil_rae_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Step times (``build/signoff_steps.txt``, sorted by grade), in seconds:

.. code-block:: text

   anvil_rae:all 1011 pass
   anvil_rae:check 2 pass
   anvil_rae:check-overflow 1 pass
   anvil_rae:check-route 30 pass
   anvil_rae:check-vt 2 pass
   anvil_rae:clocks 2 pass
   anvil_rae:equiv 64 pass
   anvil_rae:scan-sim 49 pass
   anvil_rae:signoff-run 3617 pass
   anvil_rae:xcheck 0 pass
   anvil_rae_1600:all 932 pass
   anvil_rae_1600:check 3 pass
   anvil_rae_1600:check-overflow 1 pass
   anvil_rae_1600:check-route 36 pass
   anvil_rae_1600:check-vt 2 pass
   anvil_rae_1600:clocks 2 pass
   anvil_rae_1600:equiv 73 pass
   anvil_rae_1600:scan-sim 55 pass
   anvil_rae_1600:signoff-run 4081 pass
   anvil_rae_1600:xcheck 1 pass
   total 9964 s (166.1 min)

The 1,600 MHz grade's sign-off run, in the order its checks ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 106 s
   PASS  placement    4 of 4 items passed, 108 s
   PASS  structure    7 of 7 items passed, 123 s
   PASS  design       14 of 14 items passed, 125 s
   PASS  grid         7 of 7 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 666 s
   PASS  crossings    3 of 3 items passed, 749 s
   PASS  lvs          7 of 7 items passed, 782 s
   PASS  bench        16 of 16 items passed, 805 s
   PASS  coverage     3 of 3 items passed, 808 s
   PASS  macros       11 of 11 items passed, 862 s
   PASS  electrical   13 of 13 items passed, 1912 s
   PASS  parasitics   3 of 3 items passed, 1915 s
   PASS  slack        42 of 42 items passed, 1925 s
   PASS  corners      11 of 11 items passed, 1925 s
   PASS  power        4 of 4 items passed, 2216 s
   PASS  rtl          7 of 7 items passed, 2410 s
   PASS  routing      5 of 5 items passed, 2451 s
   PASS  ir           2 of 2 items passed, 3006 s
   PASS  gatesim      24 of 24 items passed, 3226 s
   PASS  drc          3 of 3 items passed, 3533 s
   PASS  mutants      2 of 2 items passed, 3827 s
   PASS  exceptions   3 of 3 items passed, 3861 s
   PASS  clocks       16 of 16 items passed, 3863 s
   PASS  constrained  19 of 19 items passed, 3863 s
   PASS  sdc          21 of 21 items passed, 3864 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 188 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS anvil_rae_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The final DEF of each grade equals, byte for byte, that of the main build
of this session (sha256 33d002a0... for anvil_rae, 904754e2... for
anvil_rae_1600), the 1,600 MHz one being the layout of run 024 rebuilt.

==================================== =================== ===================
figure                               ``anvil_rae``       ``anvil_rae_1600``
==================================== =================== ===================
setup slack, func SS / TT / FF       +18.3 / +118.5 /    +9.7 / +82.3 /
                                     +165.3 ps           +119.5 ps
hold slack, func FF / SS             +4.9 / +18.0 ps     +4.6 / +16.0 ps
setup / hold, shift                  +617.0 / +4.9 ps    +716.0 / +4.6 ps
port-register skew at SS             12.9 ps (35.15)     27.1 ps (31.25)
clock slew at TT                     28.7 ps             31.5 ps
power, workload at TT                112.1 mW            129.4 mW
IR drop                              1.03%               1.24%
synthesized / placed cells           82,723 / 93,716     85,671 / 98,857
cell area                            15,966 um2          16,421 um2
wire length                          559,413 um          566,660 um
point rate (workload / pooled 14)    1.301 / 1.156       1.301 / 1.156
coverage, lines and branches         99.5%, 99.4%        99.5%, 99.4%
mutants, all and control             90%, 75%            90%, 75%
==================================== =================== ===================

Both grades' mutant draws leave the same survivors (9, 25, 26; 90, 93, 95,
98, 102), as the RTL and the bench are the same. The own checks ran on
the scripts of commit 85a64ff, so ``make check-vt`` judged the 28% limit
only; the flow's 20% aim that commit 4e5c20f added was judged on the same
1,600 MHz layout in the main build (17.23%, pass).

Views of the 1,600 MHz grade were built and read back on the main build of
commit 45287ba, whose final DEF equals this run's: ``make
GRADE=anvil_rae_1600 readback`` passed every comparison (LEF against the
GDS, the slow and fast models against flat timing, the netlist and
parasitics in both modes at both corners), and ``make GRADE=anvil_rae_1600
readback-bad`` saw the three bad views rejected. The release run of both
grades (``--release``) has not been made.

On the same build, ``signoff run signoff/anvil_rae_1600.toml --only drc
--seed 11 -j 4`` with its own output folder drew another 89 windows of the
1,600 MHz layout and passed (``PASS drc 3 of 3 items passed, 2132 s``).
