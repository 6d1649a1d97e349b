012 Lane count from measured point rates
========================================

The lane count was chosen in run 002 from the throughput table of the
specification, whose model gives 1.17 points a cycle at 6 lanes. The bench
measured 1.443 at 7 lanes in run 011, against the table's 1.32, so the 6-lane
figure was measured too. Each count was built from the RTL of commit b841086
with only ``LANES`` changed, synthesized with the project's script, and run in
the bench (Verilator) with ``+test=workload`` and ``+test=pooled14``.

.. code-block:: text

   LANES=5  Note: [FLOW-040] 73821 cells, 18786 of them registers, area 19386.5
   LANES=6  Note: [FLOW-040] 82248 cells, 20647 of them registers, area 20729.0
   LANES=5  case workload: ... 98792 cycles from first fill beat to last result beat    FIGURE point_rate 1.1294
   LANES=6  case workload: ... 85738 cycles from first fill beat to last result beat    FIGURE point_rate 1.3013
   LANES=7  case workload: ... 77315 cycles from first fill beat to last result beat    FIGURE point_rate 1.4431

=====  ========  =========  ===============  ===============  ===============  ===============
lanes  cells     registers  workload rate    workload cycles  pooled14 rate    pooled14 cycles
=====  ========  =========  ===============  ===============  ===============  ===============
5      73,821    18,786     1.129            98,792           1.009            6,215
6      82,248    20,647     1.301            85,738           1.156            5,425
7      92,691    22,508     1.443            77,315           1.282            4,891
=====  ========  =========  ===============  ===============  ===============  ===============

The 7-lane cell count is that of run 011. The rule is the lane count nearest
80,000 synthesized cells among those whose sustained-workload rate reaches
1.2 points a cycle. Six lanes reach 1.301 and lie 2,248 cells from 80,000,
against 12,691 at seven; five lanes miss the rate. ``LANES`` is therefore 6.
The specification's table is an estimate for uniform traffic, and the
measured rates lie 0.13 above it at 6 lanes and 0.12 at 7.

At pooled size 14 six lanes give 1.156 points a cycle. The target applies to
the sustained workload at pooled size 7, so this is recorded and not a miss.

With ``LANES = 6`` and the index rewrite of the weight FIFO and the result
entries (no read past an array's end), synthesis gives 82,693 cells and the
bench passes its 12 runs. The floorplan's own derivation at 56% starting
utilization gives a core of 202.176 x 203.040 um (aspect 1.004, 55.7%), which
is wider than the 197.8 um that the bank row and keep-out need, so the
outline was frozen at that size.

.. code-block:: text

   floorplan: cells 14695.6 um2, macros 7724.6 um2, core 202.176 x 203.040 um, aspect 1.004, utilization 55.7%
