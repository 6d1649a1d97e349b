032 Release run of 1.3, both grades
===================================

In the clone of run 031, moved to commit cf4c4e7 (run 031's records and the
sign-off job-count variable of b62de87 on top of the design commit
f35eab2), ``make all`` and ``make all GRADE=anvil_rae_1600`` found nothing
to rebuild and the final DEFs kept their sha256 (f24881a6... and
cb82371f...). Each grade's sign-off then ran under the release bars on those
layouts, both side by side with seven jobs each (``make signoff-run
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7``, and the same with
``GRADE=anvil_rae_1600``); each figure was compared with run 031's record
in ``runs/signoff.csv``. This is not a whole ``make signoff`` from a fresh
clone: run 031 was that, on the same design commit, and this run repeats
the sign-off of its layouts with the release bars. The project's own
checks were not repeated; run 031 passed them on these DEFs.

.. code-block:: text

   SIGNOFF PASS anvil_rae: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS anvil_rae_1600: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The last checks of each run:

.. code-block:: text

   anvil_rae
   PASS  mutants      2 of 2 items passed, 5078 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 392 s
   PASS  record       19 of 19 items passed, 0 s

   anvil_rae_1600
   PASS  mutants      2 of 2 items passed, 5023 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 411 s
   PASS  record       19 of 19 items passed, 0 s

The two runs took 91 minutes side by side (18:16 to 19:47), against 70 and
74 minutes one after the other in run 031. Of the 100 figures in each
grade's report, 99 equal run 031's; only the simulator's run time differs
(10.7 s against 12.5 s, and 12.0 s against 12.7 s). Both mutant draws leave
the eight survivors of releases 1.1 and 1.2 (9, 25, 26 of the whole draw,
90, 93, 95, 98, 102 of the control draw) in both grades.

The release commit cbfb41f adds ``README.rst``, ``runs/``, ``doc/`` and
``tb/pending`` (the shift-setup row of run 030 removed: run 031 meets it) to
cf4c4e7.

Read-back of the 1,600 MHz views
--------------------------------

On the same build, ``make readback GRADE=anvil_rae_1600`` passed 31 of its
32 comparisons and failed one:

.. code-block:: text

   FAIL     setup: func at fast: netlist 112.90 ps, flat 115.01 ps, tolerance 2.0 ps
   pass     setup: func at slow: netlist 6.96 ps, flat 7.43 ps, tolerance 2.0 ps
   pass     hold: func at fast: netlist 6.60 ps, flat 6.60 ps, tolerance 2.0 ps

The hand-off netlist with its parasitics reads 2.11 ps less setup slack at
func FF than flat timing of the layout, on a check with 113 ps to spare; the
other corner, hold and both shift checks agree within 0.5 ps. The cause was
not looked for in this run; the miss stands in ``tb/pending``
(readback_1600). ``make readback-bad GRADE=anvil_rae_1600`` saw its three
bad views rejected. The 1,422 MHz read-back passed all 32 in run 031.

CI
--

``.ci/run`` (``make ci``) in a fresh clone of the release commit cbfb41f
with an empty ``HOME`` and no build folder passed all 32 steps in 28.6
minutes of wall time (1,713 s; each grade's lane at 6 threads, the
layout-free lane beside them). Step times in seconds:

.. code-block:: text

   anvil_rae: eco 369, check-route 45, check-route-bad 14, check-overflow 0,
     check-overflow-bad 1, check-vt 1, check 3, early 432, equiv 75,
     scan-capture 307, scan-capture-bad 328, hold-count 4, hold-count-bad 0
   anvil_rae_1600: eco 504, check-route 47, check-route-bad 16,
     check-overflow 1, check-overflow-bad 0, check-vt 2, check 2, early 420,
     equiv 76, scan-capture 326, scan-capture-bad 314, hold-count 5,
     hold-count-bad 0
   common: units 7, units-bad 2, ci-signoff 1341,
     anvil_rae_1600:ci-signoff-bench 231, check-vt-bad 0, check-bad 0

The CI layouts count the same hold buffers as run 031 (2,455 of 90,177 and
3,118 of 94,598), and scan capture compared every chained flop with no
mismatch on both. The 1,600 MHz read-back ran beside the first 20 minutes of
this CI run on 4 threads, so the wall time may be a little longer than on
an idle machine.
