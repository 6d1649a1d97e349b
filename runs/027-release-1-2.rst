027 Release run of 1.2, both grades
===================================

A fresh clone of commit 1bb9863 with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--release``: both grades' layouts to GDS and views,
each grade's whole sign-off run under the release bars (figures compared
with the records of run 026 in ``runs/signoff.csv``), and the project's own
checks on each layout. Every step passed in 165.2 minutes.

.. code-block:: text

   SIGNOFF PASS anvil_rae: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS anvil_rae_1600: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The last checks of each run:

.. code-block:: text

   anvil_rae
   PASS  drc          3 of 3 items passed, 3376 s
           note: the deck ran on 89 of the die's 441 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3575 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 177 s
   PASS  record       19 of 19 items passed, 0 s

   anvil_rae_1600
   PASS  drc          3 of 3 items passed, 3711 s
           note: the deck ran on 89 of the die's 441 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3952 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 188 s
   PASS  record       19 of 19 items passed, 0 s

Step times (``build/signoff_steps.txt``, sorted by grade), in seconds:

.. code-block:: text

   anvil_rae:all 664, signoff-run 3772, scan-sim 56, xcheck 1, equiv 80,
     check 4, check-vt 2, check-overflow 1, check-route 38, clocks 1: all pass
   anvil_rae_1600:all 959, signoff-run 4166, scan-sim 53, xcheck 1, equiv 71,
     check 2, check-vt 2, check-overflow 1, check-route 36, clocks 1: all pass
   total 9911 s (165.2 min)

Each grade's final DEF equals that of run 026 byte for byte (sha256
33d002a0... for ``anvil_rae``, 904754e2... for ``anvil_rae_1600``). Of the
100 figures in each grade's report, 99 equal those of run 026; only the
simulator's run time differs (``anvil_rae`` 9.2 s against 11.3 s,
``anvil_rae_1600`` 13.2 s against 11.7 s). So every figure that the README
quotes for run 026 holds for this run: ``anvil_rae`` setup +18.3 ps at func
SS, hold +4.9 ps at func FF, 112.1 mW; ``anvil_rae_1600`` setup +9.7 ps,
hold +4.6 ps, 129.4 mW, port-register skew 27.1 ps. ``make check-vt``
judged both the 28% limit and the flow's 20% aim:

.. code-block:: text

   pass     slvt_share: 9991 SLVT cells, 10.66% of the standard cells, against at most 28%
   pass     slvt_flow_aim: 10.66% SLVT cells, against the flow's aim of at most 20%
   pass     slvt_share: 17038 SLVT cells, 17.23% of the standard cells, against at most 28%
   pass     slvt_flow_aim: 17.23% SLVT cells, against the flow's aim of at most 20%

Both mutant draws leave the eight survivors of runs 020 and 026. The rows of
``tb/pending`` carry the project's own keys and match no sign-off item.

Alongside, on the main build of commit 0f03d57, whose final DEFs equal this
run's:

* ``make readback`` of the 1,422 MHz grade passed every comparison (the LEF
  against the GDS, the slow and fast models against flat timing, the netlist
  and parasitics in both modes at both corners; 32 items) and ``make
  readback-bad`` saw its three bad views rejected (``pin_match`` and
  ``pin_edge``; ``port_slack`` on ``box_last``; ``setup`` and ``tns`` at
  func slow). The first try, on a build whose views had not been written,
  stopped at the abstract (ORD-0005, no ``views/`` folder); commit 0f03d57
  lets each view rule make its folder. The 1,600 MHz grade's read-back was
  made on the same DEF in run 026.
* ``signoff run signoff/anvil_rae_1600.toml --only drc --seed 12 -j 4`` and
  ``--seed 13``, each with its own output folder, drew 89 more windows each of
  the 1,600 MHz layout and passed (1,974 s and 2,031 s). With seed 11
  (run 026) and the two release runs' own draws, the 1,600 MHz layout has
  now passed DRC on the same seeds as the 1,422 MHz one.

Release 1.1 was rebuilt: ``make all LAYOUT_THREADS=4`` in a fresh clone of
its release commit 17c85fe with an empty build folder ran in 926 s, and its
final DEF equals this run's ``anvil_rae`` DEF byte for byte (33d002a0...).
No sign-off run was made on that build. Its GDS has the same length as
this run's and differs in 1,254 bytes, every one inside a library or
structure header record (BGNLIB, BGNSTR), which hold the dates of writing.

After the release, ``.ci/run`` (``make ci``) in a fresh clone of commit
8f0665e with an empty ``HOME`` and no build folder passed all 28 steps in
26.9 minutes of wall time (1,615 s; each grade's lane at 6 threads, the
layout-free lane beside them), as in run 025.
