008 Port buffers, chain limit and hand-off views
================================================

A sign-off run on the layout of run 007 found 148 ports whose nets reached
logic with no buffer between:

.. code-block:: text

   electrical/port_buffers: 148 ports meet logic with no buffer or pad between: aresetn, box_data[0], box_data[10], ...

Placement now puts a buffer on every input and output once the chains are
stitched and the timing-driven placement is done. The command left out
scan_en, which got its buffer at the pin by insert_buffer. test_mode already
drove a single buffer from synthesis, and the clock ports drive the trees'
first buffers once they are built:

.. code-block:: text

   [INFO RSZ-0027] Inserted 264 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 254 BUFx2_ASAP7_75t_L output buffers.
   place: buffer scan_en_port_buffer3977 on input scan_en

A query on the final database found no port net that reaches a cell other
than a buffer. The 21 ports without exactly one cell are inputs with no load
(s_axi_araddr[1:0], s_axi_awaddr[1:0], s_axi_arprot, s_axi_awprot,
s_axi_wstrb and seven bits of s_axi_wdata).

The specification's limit on a scan chain is now 1,500 flops. Stitching cuts
the core path into 15 chains that differ by one flop at most, and stops on a
chain over the limit. Repair changed four scan output gates to the SLVT
flavour to drive the new port buffers, so the floorplan check now takes any
AND2 as an output gate:

.. code-block:: text

   pass  scan_chains: lengths 1487 1488 1487 1488 1487 1488 1487 1488 1487 1488 1487 1488 1487 1488 1488 191 against a limit of 1500, 22504 of 22504 scan flops stitched, 0 plain flops, faults

``make views`` writes the hand-off views into build/flow/views: the GDS,
the final netlist and SPEF, a LEF abstract, and a Liberty model with its SDC
at each of the slow and fast corners. Each model was written in a session
with its own corner alone, from the functional SDC without its driving
cells. The abstract is written after the keep-out's obstructions are taken
out of the session's copy. Without that step the LEF had 74 obstruction
rectangles over the keep-out, on M1 to M9 and Pad, and with it none.

The RTL had changed since run 007 (the fill claim in fill_unit), so the flow
ran from synthesis: 92,710 cells, 22,508 registers, the same 209.1 x 209.5 um
core.

============  ==============  ==============
              run 007         this run
============  ==============  ==============
place WNS     -12.7 ps        -15.2 ps
place TNS     -95.6 ps        -265.1 ps
cts WNS       12.2 ps         3.9 ps
route WNS     9.6 ps          7.1 ps
eco WNS       14.0 ps         6.2 ps
eco TNS       0.0             0.0
eco hold      4.0 ps          3.5 ps
cells         111,153         112,933
cell area     26,125 um2      26,279 um2
utilization   56.7%           56.8%
chains        1488 x 14,      1487 x 7,
              1481, 191       1488 x 8, 191
============  ==============  ==============

Cells are counted by one query on both final databases, without fill, decaps
and taps, and the area includes the macros. The utilization is that of the
floorplan check on the placed design. Global routing ended with no overflow and detailed routing with no violation. The
timing figures are the flow's own, at both corners in one session. In the
views' single-corner sessions the worst setup slack was 6.2 ps at the slow
corner, and the worst hold slack 3.5 ps at the fast one.

The floorplan check passed, and rejected its bad floorplan. The early
sign-off run on the placed design passed each group that it runs:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 38 s
   PASS  exceptions   3 of 3 items passed, 426 s
   PASS  constrained  19 of 19 items passed, 427 s
   PASS  sdc          21 of 21 items passed, 428 s
   SIGNOFF PARTIAL anvil_rae (not signed off): 5 passed; not run: ...

A full sign-off, with electrical/port_buffers and the slack at each corner,
was not run on this layout. Neither the Liberty
models nor the LEF abstract were read back by another tool, and the models
were not compared with the flat timing.
