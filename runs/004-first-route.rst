004 First route
===============

Global routing on M2 to M7 overflowed 1,334 tracks on its first routes and
none after its extra rounds. Detailed routing ended with no violation, and
the router's check found none. Repair on extracted wires then closed the
core clock:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 1334 tracks on 730 gcell edges
   Total          8671847       1198452           13.82%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   Startpoint: fill_valid (input port clocked by core_clk)   Endpoint: u_fill_skid.out_data[54]   0.9 slack (MET)

The only failing ends were still the three s_axi ready outputs (-176.8 ps
setup, -0.4 ps hold at the slow corner). The GDS merge failed on its own
check: copied cells kept the ghost mark, so every standard cell read as
empty. The merge now clears the mark.

Timing here is the flow's own, from the platform's extraction rules; it is
not the sign-off timing.
