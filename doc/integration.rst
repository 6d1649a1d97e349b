=============================
Anvil-RAE integration notes
=============================

Anvil-RAE is delivered as one flat hard macro, ``anvil_rae``, for the ASAP7
kit. The chip carries two copies, one per tensor cluster. This note gives
what the cluster integrator needs beyond the interface specification: the
views, the clocks and resets at the boundary, the pins, power and test.

Views
=====

``make all`` builds every view from a clean checkout into
``build/flow/views/``.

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
``anvil_rae_slow.sdc``,      functional constraints as read for each model
``anvil_rae_fast.sdc``
============================ ==================================================

Each timing model is written with only its own corner loaded and from
constraints without the driving cells, so that the cell driving the clock pin
is not counted twice at the top. The models carry the block's clock insertion
delay. The SRAMs have a typical timing view only, so every path through them
is an estimate with a 10% derate.

Clocks and resets
=================

``clk`` carries the core clock at 1,422 MHz. ``aclk`` carries the AXI4-Lite
clock at 711 MHz, divided from the core clock outside the block, and its
rising edges must be aligned with those of ``clk`` at the pins, since every
path between the two clocks is timed as synchronous. Setup uncertainty is
21 ps and hold uncertainty 8 ps on both clocks.

Port delays are counted from the mean clock arrival at the block's registers,
not from the clock pins. In the last sign-off run (run 011 in ``runs/``)
the mean arrival at SS was 319 ps for ``core_clk`` and 367 ps for
``axi_clk``. The top must balance its own registers that talk to the block to
those arrivals, which the Liberty models give per pin.

``rst_n`` and ``aresetn`` are asserted asynchronously and must be held low for
at least 8 ``aclk`` cycles with both clocks running. The DMA channel on the
``fill_`` ports, the proposal unit on the ``box_`` ports and the mask head on
the ``res_`` ports must share ``rst_n`` with the block, so that no burst
outlives a core reset. The ``s_axi_`` master may keep its own reset.

Pins
====

========= ============================================================
edge      pins
========= ============================================================
north     ``fill_``, ``fill_req_``
south     ``res_``
west      ``box_``, ``s_axi_``, ``irq``, ``aclk``, ``aresetn``
east      ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
          ``scan_out``
========= ============================================================

Every input is timed as driven by BUFx4_ASAP7_75t_L and every output as
loaded with 5 fF, which covers about 20 um of wire and the neighbour's input
buffer. The ``fill_`` pins sit along the bank row and the ``res_`` pins
between the two output buffers, so the DMA channel and the mask head should
be placed on those sides.

The 30 x 30 um keep-out in the north-east corner holds no cell, wire, via or
strap of the block and is left for the cluster's process and thermal monitor.

Power
=====

Signals use M1 to M7. The supply mesh runs on M8 and M9, and the M9 straps are
the block's supply pins, so the top connects on M9 or above. The static drop
limit of the specification is 3% per rail. In the last sign-off run the block
dropped 1.65% (11.6 mV) on its own, fed over all its M9 straps, with the SRAMs
at 1.5 mW (256x32) and 2.5 mW (256x64). The drops of the levels add, so the
top's grid has the rest of the 3% to spend.

Test
====

Scan is full: every flop but the reset synchronizers' first two stages is a
scan flop, in 16 chains of at most 1,500 flops. Chain 15 holds the ``aclk``
domain and chains 0 to 14 the core domain. For shift, ``test_mode`` and
``scan_en`` are held at 1 and both clocks run at 200 MHz. ``test_mode`` also
drives the reset synchronizer outputs straight from the reset pins. The
scan outputs are ANDed with ``scan_en`` and read 0 in functional mode. The
chains invert on some links, since the kit's scan flop has only an inverted
output. The chain order and inversions are listed by
``scripts/scan_chains.py`` from the netlist.
