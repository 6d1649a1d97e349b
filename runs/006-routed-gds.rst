006 Routed to GDS
=================

The whole flow ran from synthesis to the merged GDS on the RTL of the working
tree at that time (96,995 synthesized cells, 24,215 registers). The outline
followed from it:

.. code-block:: text

   floorplan: cells 17093.2 um2, macros 7724.6 um2, core 212.544 x 213.840 um, aspect 1.006, utilization 55.6%
   cts: 11 buffers ahead of the AXI4-Lite tree, -10.7 ps left between the mean arrivals
   [INFO DRT-0199]   Number of violations = 0.

============  =========  =========  ========  ========
stage         WNS (ps)   TNS (ps)   hold      notes
============  =========  =========  ========  ========
place         -30.4      -319.7     -13.5     ideal clocks, no timing repair yet
cts           1.1        0.0        5.2
route         5.6        0.0        5.9       global overflow 0, router DRC 0
eco           13.6       0.0        5.2       extracted with the platform's rules
============  =========  =========  ========  ========

The worst placed paths were in the level and step stages of the two
roi_geometry copies:

.. code-block:: text

   u_box_sorter.u_key_geometry.s2_area_low[11]  ->  u_box_sorter.u_key_geometry.s3_level[1]     -30.4
   u_work_scheduler.u_geometry.s4_bin_w[7]      ->  u_work_scheduler.u_geometry.out_sub_w[8]    -25.3
   u_work_scheduler.u_geometry.s2_area_low[9]   ->  u_work_scheduler.u_geometry.s3_level[0]     -24.3

The final layout holds 118,586 cells without fill and taps (19,583 um2),
12.4% of them SLVT. The floorplan check passes but for the scan chains, which
hold 1,602 flip-flops each against the limit of 1,100. Sign-off timing,
power, drop, DRC and LVS were not run on this layout.
