034 Release run of 1.3.1, both grades
=====================================

Release 1.3.1 keeps the layouts of release 1.3 (design commit f35eab2) and
hands off views whose constraints are written a corner per session (commit
c65fe4e, run 033), so that both grades' views read back with every
comparison passing.

In the clone of runs 031 to 033, moved to commit 1e32f6b (c65fe4e and run
033's records), ``make all`` and ``make all GRADE=anvil_rae_1600`` found
nothing to rebuild, and the final DEFs kept their sha256 (f24881a6... and
cb82371f...). Each grade's sign-off then ran under the release bars on
those layouts, both side by side with six jobs each (``make signoff-run
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6``, and the same with
``GRADE=anvil_rae_1600``), beside one sampled DRC run on four threads. As in
run 032, this repeats the sign-off of run 031's layouts under the release
bars; it is not a whole ``make signoff`` from a fresh clone. The project's
own checks that read the views ran in run 033 on the same build and commit
content (``make readback``, ``make readback-bad``); the others were passed
by run 031 on these DEFs and were not repeated.

.. code-block:: text

   SIGNOFF PASS anvil_rae: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS anvil_rae_1600: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The last checks of each run:

.. code-block:: text

   anvil_rae
   PASS  mutants      2 of 2 items passed, 6053 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 402 s
   PASS  record       19 of 19 items passed, 0 s

   anvil_rae_1600
   PASS  mutants      2 of 2 items passed, 5949 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 394 s
   PASS  record       19 of 19 items passed, 0 s

The runs took 108 and 106 minutes side by side (22:00 to 23:48), against
91 minutes at seven jobs each in run 032. Of the 100 figures in each
grade's report, 99 equal run 031's; only the simulator's run time differs
(11.8 s against 12.5 s, and 12.2 s against 12.7 s). Both mutant draws leave
the same eight survivors (9, 25, 26 of the whole draw, 90, 93, 95, 98, 102
of the control draw) in both grades.

DRC on other draws
------------------

On the same build, ``signoff run signoff/GRADE.toml --only drc --seed N -j
4``, each with its own output folder, drew 89 other windows of a layout a
run. Every run passed:

============ =============== ===============
seed         ``anvil_rae``   ``anvil_rae_1600``
============ =============== ===============
12           passed, 1,911 s passed, 2,468 s
13           passed, 2,181 s passed, 1,914 s
============ =============== ===============

With seed 11 (run 031) and the release draws, the release 1.3 layouts have
now passed DRC on four draws of 89 of the 441 windows each; windows that no
draw took have not been checked.

The release commit 6ece3b5 adds ``README.rst`` and ``runs/`` to
1e32f6b, and one line of ``tools/README.rst`` (commit d072b1b).

CI
--

``.ci/run`` (``make ci``) in a fresh clone of the release commit 6ece3b5
with an empty ``HOME`` and an empty build folder passed all 32 steps in
26.7 minutes of wall time (1,603 s). Step times in seconds:

.. code-block:: text

   anvil_rae: eco 325, check-route 46, check-route-bad 12, check-overflow 0,
     check-overflow-bad 1, check-vt 1, check 2, early 411, equiv 67,
     scan-capture 316, scan-capture-bad 295, hold-count 4, hold-count-bad 0
   anvil_rae_1600: eco 452, check-route 45, check-route-bad 14,
     check-overflow 1, check-overflow-bad 1, check-vt 1, check 2, early 392,
     equiv 73, scan-capture 312, scan-capture-bad 306, hold-count 4,
     hold-count-bad 0
   common: units 8, units-bad 1, ci-signoff 1269,
     anvil_rae_1600:ci-signoff-bench 220, check-vt-bad 0, check-bad 0

The CI layouts count the same hold buffers as run 031 (2,455 of 90,177 and
3,118 of 94,598).
