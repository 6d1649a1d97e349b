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

The release commit adds ``README.rst``, ``runs/``, ``doc/`` and
``tb/pending`` (the shift-setup row of run 030 removed: run 031 meets it) to
cf4c4e7; ``make ci`` on it, and the 1,600 MHz grade's read-back, follow in
this record.
