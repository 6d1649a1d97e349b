=============================
Anvil-RAE integration notes
=============================

Anvil-RAE is delivered as one flat hard macro, ``anvil_rae``, for the ASAP7
kit, with 6 lanes. The chip carries two copies, one per tensor cluster. On
the sustained workload of the specification (256 detector proposals on a
1,024 x 1,024 image, pooled 7) it computes 1.301 points a cycle
(run 020). This note gives what the cluster integrator needs beyond the
interface specification.

Speed grades
============

The block comes in two grades with the same pins, outline, keep-out, SRAM
row, ports and function: ``anvil_rae`` at 1,422 MHz and ``anvil_rae_1600``
at 1,600 MHz (625 ps core, 1,250 ps AXI4-Lite clock). A chip configuration
takes one of them; both drop into the same place of the cluster floorplan.
Each grade has a layout of its own, built from the same RTL, so its views
differ although its pins do not:

================================ ======================= =======================
                                 ``anvil_rae``           ``anvil_rae_1600``
================================ ======================= =======================
views                            ``build/flow/views/``   ``build/anvil_rae_1600/
                                                         flow/views/``
functional constraints           703 / 1,406 ps          625 / 1,250 ps
outside delays in the SDC        316, 281, 352, 703 ps   the same
register-to-pin budget           366, 401, 330, 682 ps   288, 323, 252, 526 ps
reset pins' bound                1,406 ps                1,250 ps
shift constraints                ``shift.sdc``, 200 MHz  the same file
mean clock arrival at SS         305 / 344 ps            281.5 / 304.1 ps
mean clock arrival at FF         184 / 202 ps            174.5 / 177.5 ps
power on the workload at TT      112.1 mW                129.4 mW
SRAM full-rate figures           1.5 / 2.5 mW            1.69 / 2.82 mW
================================ ======================= =======================

The arrivals of the 1,422 MHz grade are those of run 020 and of the
1,600 MHz grade those of run 024 (``core_clk`` / ``axi_clk``). The Liberty
models carry each layout's own insertion delays and arcs, so a top must
read the views of the grade it instantiates; the GDS, LEF and netlist of one
grade are not interchangeable with the other's, though their pins and
blockages are placed alike. Because the outside delays stay in picoseconds
in both grades, the neighbours' port paths keep the same budgets at either
clock.

Views
=====

``make views`` builds every view of the 1,422 MHz grade from its final
layout into ``build/flow/views/``, and ``make GRADE=anvil_rae_1600 views``
those of the 1,600 MHz grade into ``build/anvil_rae_1600/flow/views/``, under
the same file names. None is committed.

============================ ==================================================
file                         content
============================ ==================================================
``anvil_rae.gds``            layout, SRAMs as the kit's abstract cells
``anvil_rae.lef``            abstract with pins and obstructions, the keep-out
                             left free on every layer
``anvil_rae.v``              final netlist with scan chains
``anvil_rae.spef``           parasitics of the final layout
``anvil_rae_slow.lib``       timing model at SS (0.63 V, 100 C)
``anvil_rae_fast.lib``       timing model at FF
``anvil_rae_func_slow.sdc``  constraints of each mode (``func``, ``shift``)
and three more               at each corner (``slow``, ``fast``), written from
                             the grade's constraints
============================ ==================================================

Each timing model is written in a session of its own with only its corner
loaded, and from constraints without the driving cells, so that the cell
that drives the clock pin is not counted twice at the top. The constraints
are written a corner per session too, because their port delays count from
the register nearest the mean clock arrival, which is a different register
at SS and at FF. A top reads the file of the corner that it times. ``make
readback`` reads every view back in a session of its own, as an integrator
would, and compares it with the flat layout (run 016). The models' delay
arcs carry no derate, while their setup and hold checks do, so the top
applies its own 5% OCV derate to the arcs.

The SRAMs have a typical timing view only, so every path through them is an
estimate, timed with a 10% derate on the SRAM cells at SS and FF. Their power
is the 1.5 mW (256x32) and 2.5 mW (256x64) that the specification gives
(1.69 and 2.82 mW in the 1,600 MHz grade), so power and drop figures are
estimates too.

Pins
====

========= ============================================================ =====
edge      pins                                                         layer
========= ============================================================ =====
north     ``fill_``, ``fill_req_``                                     M5
south     ``res_``                                                     M5
west      ``box_``, ``s_axi_``, ``irq``, ``aclk``, ``aresetn``         M4
east      ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, M4
          ``scan_out``
========= ============================================================ =====

Every input is timed as driven by BUFx4_ASAP7_75t_L and every output as
loaded with 5 fF, which covers about 20 um of wire and the neighbour's input
buffer. The ``fill_`` pins sit along the bank row and the ``res_`` pins
between the two output buffers, so the DMA channel and the mask head belong
on those sides.

Clocks
======

``clk`` carries the core clock at 1,422 MHz (1,600 MHz in the faster grade).
``aclk`` carries the AXI4-Lite clock at 711 MHz (800 MHz), divided by two
from ``clk`` outside the block. Their rising edges
must be aligned at the pins, because every path between the two clocks is
timed as synchronous. The Liberty models time each clock pin on its own and
assume that alignment; any offset between the two pins at the top counts
against the 21 ps setup and 8 ps hold uncertainty of the block's budgets.

Port delays count from the mean clock arrival at the block's registers, not
from the clock pins. The models carry the insertion delay of each clock
(in release 1.3, run 031, ``make clocks``: at SS a mean arrival of 307 ps
for ``core_clk`` and 344 ps for ``axi_clk``, at FF 185 ps and 201 ps; in
the 1,600 MHz grade 284, 329, 175 and 192 ps; release 1.1 had 305, 344, 184
and 202 ps in run 020), and the top balances its own registers that talk to
the block to it.

Each SRAM is clocked through a clock gate that its own enable opens, so a
macro sees only the edges at which it reads or writes. From release 1.3 each
gate is fed through a buffer from higher up the block's tree, so that the
macro clock leads the registers that drive the macro's inputs by what the
macro's hold window asks for (``doc/specification.rst``, Macro clock
arrival): the macros arrive 27 to 109 ps before the mean register arrival at
SS in the 1,422 MHz layout and 51 to 94 ps before it in the 1,600 MHz one
(run 031). The gates are internal and change nothing at the pins.

Resets
======

``rst_n`` and ``aresetn`` are asserted asynchronously and must be held low for
at least 8 ``aclk`` cycles (16 ``clk`` cycles) with both clocks running.

- ``rst_n`` alone lowers ``box_ready``, ``fill_req_valid``, ``fill_ready``
  and ``res_valid`` at once, ends the running batch without DONE, and lowers
  the AXI4-Lite readies within 3 ``aclk`` edges. A START that the core has
  not taken gets SLVERR.
- ``aresetn`` alone lowers the AXI4-Lite readies and valids at once and
  returns the registers to their reset values. A running batch goes on and
  sets DONE after the reset.
- After the later release the AXI4-Lite readies rise within 6 ``aclk``
  cycles.

The interface specification gives the exact behaviour. The DMA channel on
the ``fill_`` ports, the proposal unit on the ``box_`` ports and the mask
head on the ``res_`` ports must share ``rst_n`` with the block, so that a
transfer cut by a core reset is dropped on both sides. The ``s_axi_`` master
must share ``aresetn`` with the block, as the AMBA AXI and ACE Protocol
Specification (Clock and reset) gives an interface one reset, so that an
access cut by an AXI reset is dropped on both sides.

Power
=====

On the sustained workload at TT the 1,422 MHz grade takes 112.1 mW (run
020), of which 58.7 mW are the SRAMs, against 164.4 mW in release 1.0, and
the 1,600 MHz grade 129.4 mW (run 024), of which 65.8 mW are the SRAMs. The SRAM figures
rest on their typical views and the powers of the specification, so the total
is an estimate.

Signals use M1 to M7. The supply mesh runs on M8 and M9, and the M9 straps
are the block's supply pins, so the top connects on M9 or above. The static
drop limit is 3% of the supply inside the block, from its M9 pins. The block
drops 1.03% (7.2 mV) on its own at 1,422 MHz and 1.24% (8.7 mV) at
1,600 MHz, fed over all its M9 straps (runs 020 and 024). The drop
of the chip grid up to the pins adds to this and must stay within what the
chip's budget leaves.

Keep-out
========

The 30 x 30 um keep-out in the north-east corner holds no cell, wire, via or
strap of the block, on any layer, and the LEF leaves it free for the
cluster's process and thermal monitor.

Test
====

Scan is full: every flop but the reset synchronizers is a scan flop, in 16
chains. Chains 0 to 14 hold the core domain with 1,363 or 1,364 flops each, and
chain 15 holds the ``aclk`` domain with 191 flops. For shift,
``test_mode`` and ``scan_en`` are held at 1 and both clocks run at 200 MHz,
so a pattern shifts in 1,364 cycles of 5 ns, 6.8 us. ``test_mode`` also drives the reset
synchronizer outputs straight from the reset pins. The scan outputs are ANDed
with ``scan_en`` and read 0 in functional mode. Some links invert, since the
kit's scan flop has only an inverted output, and ``scripts/scan_chains.py``
lists the order and the inversions from the netlist.
