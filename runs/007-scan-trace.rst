007 Scan chains traced back from each flip-flop
===============================================

On the RTL of this run (92,726 synthesized cells, 22,508 registers, core
209.1 x 209.5 um) the floorplan check traced chain 5 for 289 flip-flops only
and found its output ungated:

.. code-block:: text

   FAIL  scan_chains: lengths 1488 1488 1488 1488 1488 289 1488 ..., 21305 of 22504 scan flops stitched

The chain was whole. Repair had put a CKINVDCx20 on the shift path out of
u_box_sorter.place_index[3], a net with over 400 loads, and the check followed
only BUF and INV cells. It now traces each scan input back to its driver
through buffers, inverters and clock inverters, and walks the chains from
the scan ports on that map:

.. code-block:: text

   FAIL  scan_chains: lengths 1488 1488 1488 1488 1488 1488 ... 1481 191, 22504 of 22504 scan flops stitched

The remaining fault is the chain length against the limit of 1,100.

============  =========  =========  ========
stage         WNS (ps)   TNS (ps)   hold
============  =========  =========  ========
place         -12.7      -95.6      -13.6
cts           12.2       0.0        4.9
route         9.6        0.0        5.8
eco           14.0       0.0        4.0
============  =========  =========  ========

Global routing ended with no overflow and detailed routing with no violation.
The final layout holds 111,134 cells without fill and taps (18,400 um2 of
cells, 26,125 um2 with the macros), 10.8% of them SLVT.
