033 Views of the release 1.3 layouts written a corner per session
=================================================================

The release run 032 left one read-back miss: the 1,600 MHz netlist view
read 112.90 ps of setup at func FF where flat timing of the same layout
read 115.01 ps, 0.11 ps beyond the read-back's 2.0 ps tolerance.

Cause
-----

The port delays of both modes count from the register nearest the mean
clock arrival, which the constraints pick when they are read. The views'
constraints (``anvil_rae_func.sdc``, ``anvil_rae_shift.sdc``) were written
in one session with both corners loaded, so that register was picked from
arrivals of both corners, and the written file named it for both. In the
1,600 MHz layout it was ``u_box_sorter.order_low[130][3]`` (core clock) and
``u_axi_regs.s_axi_rdata[10]`` (AXI4-Lite clock), where flat timing at one
corner picks ``gen_lane[3].u_lane.u_close.slice_high[0]`` at SS and
``u_box_sorter.order_final[123][1]`` at FF. At FF the view's reference
register arrived about 2 ps from the mean, which moved every port budget by
as much. The 2.0 ps tolerance had been set to cover that difference.

Fix
---

Commit c65fe4e writes the constraints of each mode at each corner in a
session of its own, with only that corner loaded (``flow/view_constraints.tcl``,
``views.mk``): ``anvil_rae_func_slow.sdc``, ``anvil_rae_func_fast.sdc``,
``anvil_rae_shift_slow.sdc`` and ``anvil_rae_shift_fast.sdc``. The netlist
read-back reads the file of its corner, and its tolerance falls to 0.05 ps,
which covers rounding only. ``doc/integration.rst`` lists the four files.
The layouts, the timing models and the other views are unchanged.

Read-back
---------

In the clone of runs 031 and 032 (final DEFs f24881a6... and
cb82371f..., release 1.3), moved to c65fe4e, ``make readback`` and then
``make readback-bad`` ran for each grade, both grades side by side on four
threads each (21 minutes for the read-back, 4 for the bad views). Both
read-backs passed all 32 comparisons. The netlist view against flat
timing, in ps:

============ ========================= =========================
check        ``anvil_rae``             ``anvil_rae_1600``
============ ========================= =========================
func SS      setup 11.97, hold 19.38   setup 7.43, hold 18.71
func FF      setup 155.62, hold 5.61   setup 115.01, hold 6.60
shift SS     setup 765.18, hold 19.38  setup 762.40, hold 21.25
shift FF     setup 856.05, hold 5.61   setup 857.21, hold 7.45
============ ========================= =========================

Each figure equals flat timing's to the hundredth of a picosecond. Run 032
had read 6.96 ps (func SS) and 112.90 ps (func FF) in the 1,600 MHz netlist
view. These are the flow's extraction and timer, which read func setup at SS
4 to 5 ps below sign-off (+16.6 and +9.9 ps in run 031).

``make readback-bad`` rejected each of its three bad views in both grades,
now with the 0.05 ps tolerance:

.. code-block:: text

   FAIL  pin_edge: 546 of 547 signal pins on an edge, off it: ['fill_data[0] M5 (25.056 206.276 25.080 206.360)']
   FAIL     port_slack: ... 1 outside {box_last setup: flat 133.45, model 93.11 ps}
   FAIL     setup: func at slow: netlist -470.72 ps, flat 11.97 ps, tolerance 0.05 ps

DRC on another draw
-------------------

Beside the read-back, ``signoff run signoff/anvil_rae.toml --only drc --seed
12 -j 4`` with its own output folder drew 89 other windows of the 1,422 MHz
layout and passed (1,911 s).
