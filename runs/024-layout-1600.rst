024 The 1,600 MHz layout
========================

The 1,600 MHz grade built from the release 1.1 RTL with the flow of commit
e2f6a05, ``make GRADE=anvil_rae_1600 gds`` in ``build/anvil_rae_1600/flow``:
synthesis for 625 ps, then the same floorplan, power grid, placement, clock
tree, repair, routing and ECO steps as the 1,422 MHz grade, under the
grade's constraints, with no setting of the 1,422 MHz grade changed
(``flow/grade_anvil_rae_1600.tcl`` is empty). The flow ran on 6 threads;
CI later built both grades on 6 threads and the flow logs of the 1,422 MHz
grade agree with an 8-thread build to the last figure. The layout was then
read by sign-off (``signoff run signoff/anvil_rae_1600.toml --only
slack,electrical,sdc,clocks,power,ir``, own output folder), by ``make
check-vt``, and by the class measurement of run 023 (``make
GRADE=anvil_rae_1600 MEASURE_SCREEN="100 100" measure-own``).

Stages
------

================ ============== ============== =============================
stage            setup (flow)   hold (flow)    notes
================ ============== ============== =============================
synthesis        -151.3 ps      -              85,690 cells (82,723 at 703
                 (ideal)                       ps), 21.3% SLVT in the netlist
                                               (14.1%)
placement        -21.8 ps       -13.9 ps       ideal clocks
clock tree       -0.8 ps        +5.0 ps        after repair, 6,281 hold
                                               buffers
global route     +4.0 ps        +5.2 ps        after repair; no overflow
ECO (routed)     +8.6 ps        +4.9 ps        flow's extraction
================ ============== ============== =============================

The flow's two-corner timing after each stage is from its logs. At the end,
17.23% of the 98,857 standard cells are SLVT (``make check-vt``, limit 28%;
10.66% in release 1.1), under the flow's aim of 20%, and 7,387 cells are
hold buffers (5,969 in release 1.1).

Classes before and after
------------------------

The 23 classes of run 023 on the release 1.1 layout at 625 ps (before) and
on this layout (after), each with its endpoints under the screen and its
worst slack, both on the flow's extraction. After, the screen is 100 ps,
so the count is of endpoints within 100 ps of failing, not of failing ones:

.. code-block:: text

   class start           kind     end             kind     before   worst   after   worst
   C1    lane.point_gen  register lane.point_gen  register    598    -65.9   1072    +15.6
   C2    lane            register lane.point_gen  register     96    -64.0    176    +11.1
   C3    box_skid        register box_sorter      register     18    -63.3     16    +25.7
   C4    box_sorter      register box_sorter      register     64    -63.1    662    +13.0
   C5    lane.mac        register lane.mac        register    214    -61.9    339    +15.6
   C6    lane.close      register lane.close      register    280    -61.4    748    +10.7
   C7    work_scheduler  register work_scheduler  register    105    -59.7    258    +14.7
   C8    box_*           port     top             register     11    -56.8     66    +39.5
   C9    fill_*          port     top             register      2    -54.1      2    +21.7
   C10   box_*           port     box_skid        register     82    -51.0    133     +7.1
   C11   fill_*          port     fill_skid       register    170    -51.0    261     +6.2
   C12   box_sorter      register work_scheduler  register     27    -49.0     32    +27.4
   C13   res_*           port     res_skid        register     90    -47.3    158    +10.3
   C14   work_scheduler  register lane.point_gen  register     42    -46.7    185    +19.9
   C15   top             register top             register     10    -43.5      9    +40.1
   C16   fill_unit       register synthesis_gates gate         13    -41.3      1    +40.0
   C17   fill_*          port     fill_req_skid   register     39    -39.7     42    +25.3
   C18   lane.point_gen  register synthesis_gates gate         11    -35.7     39    +22.6
   C19   lane.point_gen  register read_crossbar   register     21    -34.4    171    +30.1
   C20   lane.close      register result_unit     register     12    -28.6     56    +41.0
   C21   fill_unit       register read_crossbar   register     21    -28.2      9    +53.0
   C22   work_scheduler  register box_sorter      register      3    -22.3      8    +31.4
   C23   box_skid        register box_skid        register      2    -13.8      0    >+100

No class fails. The ports are now the tightest classes: ``fill_*`` into
the fill skid +6.2 ps (8 cells, 207 ps from the pin, against 10 cells and
254 ps before), ``box_*`` into the box skid +7.1 ps, ``res_*`` into the
result skid +10.3 ps. The lane, sorter and scheduler classes keep +10.7 to
+27.4 ps, and the read path's request edge (C19) +30.1 ps. The SRAM read
(edge 3 to 4) is the class ``bank_array macro`` to ``read_crossbar``, at
+76.2 ps. Each fix was a mapping for the shorter clock and the flow's
repair on the failing paths: no placement setting, no RTL change and no
manual cell was needed, so rows G1 and G2 of ``doc/design_review.rst``
close without moving logic behind the skid registers.

Sign-off checks on this layout
------------------------------

.. code-block:: text

   PASS  power        4 of 4 items passed, 1338 s
   PASS  ir           2 of 2 items passed, 1787 s
   PASS  slack        42 of 42 items passed, 538 s
   PASS  electrical   13 of 13 items passed, 534 s
   PASS  clocks       16 of 16 items passed, 2052 s
   PASS  sdc          21 of 21 items passed, 2053 s
   figures: power_mw=129.4 period_ns=0.625 setup_slack_ns=0.009652 hold_slack_ns=0.004646
   SIGNOFF PARTIAL anvil_rae_1600 (not signed off): 6 passed

================================== ======================================
figure                             value
================================== ======================================
setup slack, func SS / TT / FF     +9.7 / +82.3 / +119.5 ps
worst setup path, SS               ``fill_data[67]`` to the fill skid
hold slack, func FF / SS           +4.6 / +16.0 ps
setup slack, shift SS              +716.0 ps
hold slack, shift FF               +4.6 ps
port-register skew                 27.1 ps at SS (limit 31.25, 5% of 625)
clock slew at TT                   31.5 ps
clock skew                         43.9 ps
mean clock arrival at SS           core_clk 281.5 ps, axi_clk 304.1 ps
mean clock arrival at FF           core_clk 174.5 ps, axi_clk 177.5 ps
IR drop                            1.24% (8.7 mV), estimate
power, workload at TT              129.4 mW (limit 146), estimate
================================== ======================================

The slack items include the setup and hold checks of every clock gate, the
19 SRAM gates among them, at each corner. Power by part, split from the
sign-off instance table by ``scripts/power_parts.py`` (as in run 018):

=========================== ========= =========
part                        mW        leakage
=========================== ========= =========
SRAM clock pins             27.05     0.000
SRAM other                  3.21      2.449
SRAM full-rate figures      35.50     0.000
clock buffers               27.73     0.008
clock gates                 2.49      0.041
flip-flops                  23.49     0.104
logic                       9.94      0.182
total                       129.40    2.784
=========================== ========= =========

The SRAM full-rate figures are the grade's 1.69 and 2.82 mW; bank clock
duty is 37.4% to 39.2% of core cycles, as in release 1.1. This run is not
the grade's sign-off: the whole ``make signoff`` of both grades follows.
