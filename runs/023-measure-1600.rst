023 Measurement of the 1,600 MHz grade on the release 1.1 design
================================================================

Before any change for the 1,600 MHz grade (``anvil_rae_1600``, 625 ps core
and 1,250 ps AXI4-Lite clock at SS), the release 1.1 design was read under
that grade's constraints (``constraints/anvil_rae_1600/func.sdc``) in two
ways, with the scripts of commit f477817 and the class names of ``scripts/
path_classes.tcl`` as later committed. Every setup endpoint below zero was
counted by class: start unit and end unit, each a register, port, SRAM
macro or clock gate, and the launch and capture clocks. Port paths are
classes of their own, named by their pin prefix (row G1 of
``doc/design_review.rst``). The worst path of each class was written in full
(``report_checks -format full_clock_expanded``, with each pin's wire delay)
and split by ``scripts/path_summary.py``. The RTL was that of release 1.1
(commit 6760ee7) throughout.

``make GRADE=anvil_rae_1600 measure-layout``
   The routed release 1.1 layout, rebuilt from this commit in
   ``build/flow`` with the 1,422 MHz grade's flow, timed with the flow's
   extraction at 625 ps.
``make GRADE=anvil_rae MEASURE_SCREEN="78 156" measure-layout``
   The same layout under its own 703 ps constraints, counting each endpoint
   whose slack is under the clock's loss: 78 ps on ``core_clk`` and the
   crossings, 156 ps where both clocks are ``axi_clk`` (row G2).
``make GRADE=anvil_rae_1600 measure``
   The release 1.1 netlist (synthesized for 703 ps) and floorplan, placed,
   clock-built and repaired by the flow's place and clock stages under the
   625 ps constraints, then globally routed and timed on the global routes.

The release 1.1 layout at 625 ps
--------------------------------

Worst setup slack -65.9 ps, total -48,812.6 ps, 1,931 endpoints in 23
classes. The screen reading at 703 ps lists the same 1,931 endpoints in the
same 23 classes, each worst slack 78.0 ps higher (worst +12.1 ps on the
flow's extraction; sign-off's own extraction gave +18.3 ps in run 022). No
class has an ``axi_clk`` end, so none fails the 156 ps screen either.

Columns: launch and capture clock latency at the start and end registers
(``in N``: an input with N ps of outside delay from the mean arrival; the
reference pin then sits at the mean arrival), the cells of the data path
and their delay, wire delay at the input pins, the share of both that the
5% late derate adds, setup uncertainty, the reconvergence credit, the setup
time and the slack, all in ps.

.. code-block:: text

   class ends  start           kind end             kind  launch capture cells  cell ps  wire ps  derate   unc   crpr  setup   slack
   C1     598 lane.point_gen  regi lane.point_gen  regi    328.4   276.9    15    632.5      2.6    30.2 -21.0   36.8  -20.0   -65.9
   C2      96 lane            regi lane.point_gen  regi    326.2   276.0    22    612.0      3.0    29.3 -21.0   18.6  -21.3   -64.0
   C3      18 box_skid        regi box_sorter      regi    320.7   275.7    19    643.3      2.3    30.7 -21.0   40.4  -17.4   -63.3
   C4      64 box_sorter      regi box_sorter      regi    319.4   273.8    17    632.4      2.8    30.2 -21.0   40.4  -26.4   -63.1
   C5     214 lane.mac        regi lane.mac        regi    336.0   277.9    19    616.7      3.0    29.5 -21.0   30.4  -18.5   -61.9
   C6     280 lane.close      regi lane.close      regi    335.2   281.1    16    616.0      3.3    29.5 -21.0   33.4  -25.1   -61.4
   C7     105 work_scheduler  regi work_scheduler  regi    331.6   280.5    13    611.1      2.2    29.2 -21.0   33.6  -32.7   -59.7
   C8      11 box_*           port top             regi   in 281   281.6    14    307.1      8.1    15.0 -21.0    0.0  -18.5   -56.8
   C9       2 fill_*          port top             regi   in 316   282.6    12    265.4      6.0    12.9 -21.0    0.0  -25.5   -54.1
   C10     82 box_*           port box_skid        regi   in 281   282.2    14    299.7      9.3    14.7 -21.0    0.0  -19.2   -51.0
   C11    170 fill_*          port fill_skid       regi   in 316   280.1    10    253.7     13.5    12.7 -21.0    0.0  -24.0   -51.0
   C12     27 box_sorter      regi work_scheduler  regi    329.2   281.4    21    591.7      6.1    28.5 -21.0   15.0  -22.3   -49.0
   C13     90 res_*           port res_skid        regi   in 352   280.5    11    226.2      3.4    10.9 -21.0    0.0  -22.4   -47.3
   C14     42 work_scheduler  regi lane.point_gen  regi    317.9   276.2    20    600.4      4.3    28.8 -21.0   16.4  -21.0   -46.7
   C15     10 top             regi top             regi    326.3   281.5    18    615.4      2.3    29.4 -21.0   40.2  -25.0   -43.5
   C16     13 fill_unit       regi synthesis_gates gate    330.4   239.5    15    516.7      6.4    24.9 -21.0    8.2  -39.2   -41.3
   C17     39 fill_*          port fill_req_skid   regi   in 316   284.3    10    249.3      8.5    12.3 -21.0    0.0  -26.5   -39.7
   C18     11 lane.point_gen  regi synthesis_gates gate    329.6   239.3    14    506.6      6.1    24.4 -21.0    8.2  -44.9   -35.7
   C19     21 lane.point_gen  regi read_crossbar   regi    329.6   279.7    16    569.4      6.1    27.4 -21.0    8.2  -21.1   -34.4
   C20     12 lane.close      regi result_unit     regi    331.8   274.5    15    558.0      3.1    26.7 -21.0   12.3  -26.5   -28.6
   C21     21 fill_unit       regi read_crossbar   regi    330.4   271.1    16    548.4     11.2    26.6 -21.0    8.2  -21.1   -28.2
   C22      3 work_scheduler  regi box_sorter      regi    320.5   272.6    14    576.5      6.3    27.8 -21.0   24.5  -19.9   -22.3
   C23      2 box_skid        regi box_skid        regi    324.9   275.2    11    530.7     34.5    26.9 -21.0   15.0  -17.7   -13.8

Every class is a register-to-register or pin-to-register path on
``core_clk`` whose time goes to cells: 500 to 640 ps of cell delay against
2 to 14 ps of wire (34.5 ps on C23), so the long wire hops of the read path
are not what binds. The clock tree costs each register path about 50 ps
between the late launch and the early capture (about 330 and 277 ps of
latency), of which the reconvergence credit returns 8 to 40 ps. By unit:

* Lane arithmetic and control (C1, C2, C5, C6, C14: 1,230 endpoints):
  the point generator's geometry stages, the MAC's product and
  accumulate adders (FAx1 chains of the 703 ps synthesis) and the close
  pipeline, up to 65.9 ps short.
* Box sorter and scheduler (C3, C4, C7, C12, C22: 217 endpoints), up to
  63.3 ps short.
* Port inputs (C8 to C11, C13, C17: 394 endpoints). ``box_valid`` runs
  through 14 cells (307 ps) into ``box_open`` and ``fill_valid`` through 10
  (254 ps) into the fill skid's data enables; ``res_ready`` reaches the
  result skid's ``skid_valid`` through 11 cells (226 ps). No output port
  class fails.
* Clock gate enables (C16, C18: 24 endpoints), gates that synthesis added
  in front of fill unit and lane registers.
* Read path: edge 0 to 1 (C19, lane request to the crossbar slot, 21
  endpoints, -34.4 ps) and the fill block terms into the crossbar's return
  flags (C21, -28.2 ps). The SRAM read (edge 3 to 4) and the return and
  corner word edges have no failing endpoint.
* The rest (C15, C20, C23: 24 endpoints): top-level batch registers, the
  close pipeline into the result unit, and the box skid's own loop.

The release 1.1 netlist placed at 625 ps
----------------------------------------

With the flow's own placement and clock-stage repair at 625 ps, the 1.1
netlist reached -19.9 ps (total -164.5 ps) on the global routes, 28
endpoints in 6 classes, with 18.36% SLVT cells after the repair (``make
check-vt`` on ``5_cts.odb``; 14.1% in the netlist) and +2.8 ps of hold on
the flow's two corners after 3,916 hold buffers:

.. code-block:: text

   class ends  start           kind end             kind  launch capture cells  cell ps  wire ps  derate   unc   crpr  setup   slack
   C1       7 lane.mac        regi lane.mac        regi    365.3   313.0    17    589.8      2.9    28.2 -21.0   39.9  -18.8   -19.9
   C2       5 lane.close      regi lane.close      regi    368.3   310.0    16    553.1      6.3    26.6 -21.0   32.2  -34.8   -16.1
   C3      13 fill_*          port fill_skid       regi   in 316   324.9    11    203.7     28.1    11.0 -21.0    0.0  -20.5   -11.2
   C4       1 res_*           port res_skid        regi   in 352   312.3     6    152.1     22.8     8.3 -21.0    0.0  -19.8    -2.2
   C5       1 lane            regi lane.point_gen  regi    372.4   311.7    17    532.6      4.4    25.6 -21.0   17.0  -24.0    -0.8
   C6       1 lane.point_gen  regi lane.point_gen  regi    372.4   316.0    19    554.0      6.8    26.7 -21.0   39.4  -26.4    -0.5

What this decides
-----------------

Cells, not wires or placement, hold every class: the misses are logic depth
of the 703 ps mapping, spread over nearly every unit, and the repair of the
flow alone took them from -65.9 to -19.9 ps. The next step (run 024) maps
the same RTL for 625 ps and lets the flow repair the rest. No class asks
for an RTL change yet: the two read-path classes that fail are logic
(16 cells each) like the rest, and the port classes are pin-to-register
logic of 150 to 310 ps that a faster mapping shortens.
