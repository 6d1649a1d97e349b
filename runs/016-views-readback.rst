016 Hand-off views read back
============================

``make views`` and ``make readback`` ran on the layout of run 015 (commit
e942acd, whose final DEF equals that of runs 014 and 015). Each view was
read in a session of its own, as the integrator would read it, and compared
with flat timing of the final DEF and SPEF under the project's constraints,
one mode and one corner a session.

.. code-block:: text

   pass  size: LEF 206.496 x 207.360 um, GDS die (0.000 0.000 206.496 207.360)
   pass  pin_match: 547 signal pins, 0 not in the GDS [], 0 not in the LEF [], 0 on another layer or place []
   pass  pin_edge: 547 of 547 signal pins on an edge, off it: []
   pass  obstructions: 4673461 drawn shapes on M1 to M9, uncovered: none
   pass  keepout_gds: GDS layers with shapes inside, die outline aside: none
   pass  port_slack: 1004 port slacks at slow from 15.0 ps worse to 3.0 ps better than flat timing, 0 outside
   pass  setup: func at slow: netlist 10.49 ps, flat 10.49 ps, tolerance 2.0 ps
   pass  setup: func at fast: netlist 154.56 ps, flat 155.05 ps, tolerance 2.0 ps

=====================  ==========================================  =========
view                   compared with                               result
=====================  ==========================================  =========
LEF                    GDS: size, 547 pins by layer and place,     pass
                       obstructions, keep-out empty in both
Liberty SS, FF         flat port slacks, 1,004 a corner, the block pass
                       as one instance with the port budgets
netlist, SPEF, SDC     flat setup, hold and TNS in func and shift  pass
                       at SS and FF, unconstrained endpoints
=====================  ==========================================  =========

The model may read up to 3 ps better than flat timing, for table
interpolation and port nets taken as lumped loads, and up to 15 ps worse,
because the router's timer writes the models and is more pessimistic than
OpenSTA on some cells (an AO32x1 hold arc of 15.5 ps against 25.6 ps). A
pessimistic model costs the top margin and hides no miss. The netlist is
allowed 2 ps, because the delivered SDC names one reference pin for both
corners. Forty ports have no arcs, and none of them is timed in flat timing
either (unread inputs and constant outputs).

The first read-back, on the 7-lane layout, failed the keep-out: the merged
GDS carried the keep-out's placement blockage as a 900 um2 shape on layer
31/0, which the kit does not map. The GDS merge now leaves placement
blockages out, and the check passes. The shift SDC that the router wrote
took its reference pin behind a clock gate whose test enable is held, which
left the shift port paths untimed in OpenSTA; the mode SDCs are now written
by OpenROAD from the final DEF (``flow/view_constraints.tcl``).

Flat OpenSTA timing reads the func SS setup slack as 10.5 ps, against 15.2 ps
in sign-off, which extracts and derates on its own; both are positive.
``make readback-bad``, run on the 7-lane layout and not again here, saw each
comparison fail on a broken view (a pin moved 1 um off its edge, a setup arc
raised by 40 ps, a clock 5% faster).
OpenSTA leaves 26,025 shift-mode endpoints behind held clock gates untimed,
in flat timing and read-back alike; sign-off times them.
