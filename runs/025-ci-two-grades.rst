025 CI with both grades side by side
====================================

``.ci/run`` (``make ci``) ran in a fresh clone of commit 7593f41 with an
empty build folder and an empty ``HOME``. Each grade's lane (its flow
through detailed routing and ECO, the routed-flow gate with its rejected
input, the overflow check with its rejected input, the Vt and floorplan
checks, the early sign-off run, the equivalence proof and the scan capture
check with its rejected input) ran on 6 threads beside the other grade's and
beside a lane of the checks that read no layout (unit benches and their
rejected input, sign-off's lock, design, bench, mutant and coverage checks,
the 1,600 MHz grade's bench at its own clock, and the rejected Vt and
floorplan inputs) on 3.

Two earlier starts in the same clone were stopped within minutes and
decided two fixes: at commit dd50ce9 the step loop split ``GRADE:TARGET``
with ``${step#*:}``, whose ``#`` make read as a comment, so no step ran
(commit 3e6c629); at 3e6c629 the grade lanes were pattern rules on phony
targets, which make never applies, so only the layout-free lane ran
(commit 7593f41). In the main work tree, a layout build started beside
another make of the same grade also failed once on a shared stage stamp;
builds of one grade are since run one at a time.

Wall time 1,411 s (23.5 min). Step times in seconds:

.. code-block:: text

   anvil_rae:eco 291 pass
   anvil_rae:check-route 51 pass
   anvil_rae:check-route-bad 15 pass
   anvil_rae:check-overflow 0 pass
   anvil_rae:check-overflow-bad 1 pass
   anvil_rae:check-vt 1 pass
   anvil_rae:check 2 pass
   anvil_rae:early 385 pass
   anvil_rae:equiv 64 pass
   anvil_rae:scan-capture 277 pass
   anvil_rae:scan-capture-bad 281 pass
   anvil_rae_1600:eco 360 pass
   anvil_rae_1600:check-route 41 pass
   anvil_rae_1600:check-route-bad 15 pass
   anvil_rae_1600:check-overflow 1 pass
   anvil_rae_1600:check-overflow-bad 0 pass
   anvil_rae_1600:check-vt 2 pass
   anvil_rae_1600:check 1 pass
   anvil_rae_1600:early 316 pass
   anvil_rae_1600:equiv 67 pass
   anvil_rae_1600:scan-capture 317 pass
   anvil_rae_1600:scan-capture-bad 291 pass
   units 7 pass
   units-bad 1 pass
   ci-signoff 1220 pass
   anvil_rae_1600:ci-signoff-bench 1 FAIL
   check-vt-bad 0 pass
   check-bad 1 pass

The two grade lanes took 1,368 and 1,411 s and the layout-free lane 1,230 s.
The one failure was the 1,600 MHz grade's bench step: its output folder held
the files of a run of the same step that had been stopped in that clone
before this one, and sign-off refuses a folder with files that it did not
write. Commit a4102f7 empties that folder first; the step then passed on its
own in the same clone (``make GRADE=anvil_rae_1600 ci-signoff-bench``):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 53 s
   PASS  bench        16 of 16 items passed, 204 s
   figures: bench_point_rate=1.3013 bench_cycles=85738 bench_sparse_cycles_per_pass=166.1 bench_pooled14_point_rate=1.1561
   SIGNOFF PARTIAL anvil_rae_1600 (not signed off): 3 passed; not run: coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The point rate at 625 ps is the bench's own count of points a cycle
(1.3013, the same as at 703 ps, since the bench counts cycles), which is
1.3013 x 1,600 = 2.08 Gpoints/s against the grade's 1.92.

Second run
----------

``.ci/run`` ran again in a fresh clone of commit 68c0029 (after run 026,
with the SLVT aim in ``make check-vt`` and the bench step's folder fix) with
an empty build folder and an empty ``HOME``. Every step passed; wall time
1,609 s (26.8 min), while a DRC run of 4 jobs shared the machine. Step times
in seconds:

.. code-block:: text

   anvil_rae:eco 299 pass
   anvil_rae:check-route 50 pass
   anvil_rae:check-route-bad 19 pass
   anvil_rae:check-overflow 0 pass
   anvil_rae:check-overflow-bad 0 pass
   anvil_rae:check-vt 2 pass
   anvil_rae:check 2 pass
   anvil_rae:early 402 pass
   anvil_rae:equiv 69 pass
   anvil_rae:scan-capture 379 pass
   anvil_rae:scan-capture-bad 350 pass
   anvil_rae_1600:eco 376 pass
   anvil_rae_1600:check-route 51 pass
   anvil_rae_1600:check-route-bad 16 pass
   anvil_rae_1600:check-overflow 0 pass
   anvil_rae_1600:check-overflow-bad 1 pass
   anvil_rae_1600:check-vt 1 pass
   anvil_rae_1600:check 2 pass
   anvil_rae_1600:early 374 pass
   anvil_rae_1600:equiv 75 pass
   anvil_rae_1600:scan-capture 368 pass
   anvil_rae_1600:scan-capture-bad 345 pass
   units 6 pass
   units-bad 1 pass
   ci-signoff 1270 pass
   anvil_rae_1600:ci-signoff-bench 243 pass
   check-vt-bad 1 pass
   check-bad 0 pass
