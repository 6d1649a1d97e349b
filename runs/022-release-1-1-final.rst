022 Release run of the 1.1 design commit
========================================

Commits 726e0d2 to 6760ee7 folded the read-back, picture and routed-flow
scripts' library loading into ``flow/libraries.tcl``, added ``make units``
and the case ``same_window``. Since ``flow/libraries.tcl`` is an input of
every flow stage, the whole release run was repeated: a fresh clone of
commit 6760ee7 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release``, and every step passed in 69.3 minutes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2806 s
           note: the deck ran on 89 of the die's 441 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3013 s
   PASS  faults       1 of 1 items passed, 123 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS anvil_rae: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   all 883 pass, signoff-run 3150 pass, scan-sim 43 pass, xcheck 0 pass, equiv 53 pass,
   check 3 pass, check-vt 3 pass, check-overflow 1 pass, check-route 22 pass, clocks 2 pass

The final DEF equals that of runs 020 and 021 byte for byte. Of the 100
figures in the report, 99 equal those of run 021; the simulator's run time
differs (9.9 s against 8.8 s).

On the same build, ``make readback`` passed every comparison (LEF, both
Liberty corners, the netlist in both modes at both corners), and ``make
readback-bad`` saw each of its three bad views rejected:

.. code-block:: text

   FAIL  pin_edge: 546 of 547 signal pins on an edge, off it: ['fill_data[0] M5 ...']
   FAIL     port_slack: ... 1 outside {box_last setup: flat 116.69, model 76.37 ps}
   FAIL     setup: func at slow: netlist -474.51 ps, flat 12.26 ps, tolerance 2.0 ps
   readback-bad exit 0

``make scan-capture``, added after commit 6760ee7, ran on this build from
commit 2ec2746 (results below), and again from commit afb1de8, which shares
the benches' port file and the chain trace, with the same figures. It reads
the final and synthesized netlists and changes nothing in the layout.

.. code-block:: text

   SCAN CAPTURE chain 13: 1363 flops, 10040 bits compared,   864 don't care, 0 mismatches
   SCAN CAPTURE PASS: 8 patterns, 163032 bits compared, 2112 don't care, 28662 changed by the capture
   scan capture: 177 s for the netlist, 6 s for the reference

The don't-care bits are registers fed from SRAM read data, which the
reference holds unknown at each capture. No stuck-at fault coverage was
measured.
