001 Power grid round the SRAMs
==============================

The floorplan and power grid were brought up before the top level existed,
on a netlist of the real ports, the nineteen SRAM wrappers and rough logic,
built in the build folder and not kept. Only the grid was judged on it.

With the core's M5 straps passing over the macros and a macro grid that only
connected M4 to M5, straps that fell on a macro's edge lost their vias, and
the first rows beside three macros had rails with no via up:

.. code-block:: text

   [WARNING PDN-0110] No via inserted between M4 and M5 at (18.7920, 69.0240) - (18.8320, 69.1200) on VSS
   [WARNING PDN-0195] Removing 2 via(s) between M4 and M5 at (78.2440 um, 133.8720 um) for VSS
   [WARNING PDN-0257] Rails beside macro gen_out\[0\]...u_macro have no via up over two pitches of the straps

The macro grid now has its own M5 straps at a 2.16 um pitch inside each macro,
joined to the core's M6 straps, and its halo is half the placement halo, so
that the core straps still reach the rails of the first rows. The M8 and M9
straps got the 1.0 um spacing that their length needs (PDN-9521). The first
column was run again from the same floorplan for this record.

=================================  ==========  ================  =====
pdngen messages                    first grid  own macro straps  final
=================================  ==========  ================  =====
PDN-0110, PDN-0195 (lost vias)     110, 55     0, 0              0, 0
PDN-0257 (rails with no via up)    0           3                 0
PDN-9521 (strap spacing)           2           2                 0
=================================  ==========  ================  =====

Both supply nets were connected (PSM-0040) before and after. Static drop was
not computed here.
