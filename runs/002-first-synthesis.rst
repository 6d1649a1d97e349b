002 First synthesis and placement at full size
==============================================

The first synthesis of the whole RTL, with scan-ready flip-flops and inferred
clock gates, set the outline. The RTL came from the working tree as it stood
then, partly ahead of its commits.

.. code-block:: text

   Note: [SEQ-011] module anvil_rae: 2600 clock gates for 13336 bits
   Note: [FLOW-040] 111038 cells, 25484 of them registers, area 24500.9
   floorplan: cells 18790.8 um2, macros 7724.6 um2, core 219.456 x 220.320 um, aspect 1.004, utilization 55.6%

The synthesized area is half again the plan's estimate, so the core came out
nearly square instead of 200 x 176 um. The bank row still sets the least
width (197.8 um of core).

Placement with ideal clocks left three outputs far behind, all from the core
reset synchronizer's asynchronous stage to AXI4-Lite ready outputs:

.. code-block:: text

   Startpoint: u_core_reset.pin_stage[1]   Endpoint: s_axi_arready (output port clocked by axi_clk)   -159.9 slack (VIOLATED)
   Startpoint: gen_lane[5].u_lane.u_point_gen.req_bank[1]   Endpoint: u_read_crossbar.gen_slot[1].count[1]   -43.4 slack (VIOLATED)

A register on the core clock that gates an output timed on the AXI4-Lite
clock has one core period less the full port budget, so that path cannot
close in layout. It left the RTL before run 006.

The scan chains hold 1,686 flip-flops each (15 core chains) and 191 in the
AXI4-Lite chain, against a limit of 1,100; the check fails on that. This is
unchanged in run 006 (1,602).

===========================  ===========
figure                       value
===========================  ===========
cells (synthesis)            111,038
registers                    25,484
core                         219.5 x 220.3 um
placed WNS (ideal clocks)    -159.9 ps
placed TNS                   -15,200.8 ps
===========================  ===========
