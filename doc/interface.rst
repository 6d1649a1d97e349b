=================================
Anvil-RAE interface specification
=================================

Anvil-RAE takes region proposals on the box port, asks the DMA for feature
pixels with fill requests, takes the pixels on the fill stream and sends
pooled bins on the result stream. Software configures and starts each batch
and reads its status over AXI4-Lite. The function behind the ports, the
arithmetic of every result and the order of passes are given in the
Anvil-RAE block specification. This document specifies what is seen at the
ports and registers.

Ports
=====

The top module is ``anvil_rae`` with the parameter ``LANES`` (default 6),
which changes no port. Run 012 built and tested 5, 6 and 7 lanes.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 8 55

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1,422 MHz (0.703 ns)
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` divided by 2, rising edges aligned with ``clk``
   * - ``aresetn``
     - in
     - 1
     -
     - AXI4-Lite reset, active low, asserted asynchronously
   * - ``box_valid``
     - in
     - 1
     - clk
     - proposal valid
   * - ``box_ready``
     - out
     - 1
     - clk
     - proposal ready
   * - ``box_data``
     - in
     - 64
     - clk
     - proposal, see Box port
   * - ``box_last``
     - in
     - 1
     - clk
     - last proposal of the batch
   * - ``fill_req_valid``
     - out
     - 1
     - clk
     - fill request valid
   * - ``fill_req_ready``
     - in
     - 1
     - clk
     - fill request ready
   * - ``fill_req_level``
     - out
     - 2
     - clk
     - pyramid level, 0 to 3 for P2 to P5
   * - ``fill_req_row``
     - out
     - 10
     - clk
     - first map row
   * - ``fill_req_col``
     - out
     - 10
     - clk
     - first map column, a multiple of 4
   * - ``fill_req_rows``
     - out
     - 6
     - clk
     - rows, 1 to 32
   * - ``fill_req_quads``
     - out
     - 5
     - clk
     - column quads, 1 to 16
   * - ``fill_req_group``
     - out
     - 6
     - clk
     - channel group g (feature channels 4g to 4g + 3)
   * - ``fill_valid``
     - in
     - 1
     - clk
     - fill beat valid
   * - ``fill_ready``
     - out
     - 1
     - clk
     - fill beat ready
   * - ``fill_data``
     - in
     - 128
     - clk
     - four pixels of one row, see Fill stream
   * - ``fill_last``
     - in
     - 1
     - clk
     - last beat of a request
   * - ``res_valid``
     - out
     - 1
     - clk
     - result beat valid
   * - ``res_ready``
     - in
     - 1
     - clk
     - result beat ready
   * - ``res_data``
     - out
     - 128
     - clk
     - four bin slots, see Results
   * - ``res_keep``
     - out
     - 4
     - clk
     - bit k set when slot k holds a bin
   * - ``res_box``
     - out
     - 8
     - clk
     - arrival index of the box, 0 to 255
   * - ``res_group``
     - out
     - 6
     - clk
     - channel group
   * - ``res_bin``
     - out
     - 8
     - clk
     - bin index of slot 0, ``ph * P + pw``
   * - ``res_last``
     - out
     - 1
     - clk
     - last beat of the batch
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - aclk
     - write address handshake
   * - ``s_axi_awaddr``
     - in
     - 12
     - aclk
     - write byte address
   * - ``s_axi_awprot``
     - in
     - 3
     - aclk
     - ignored
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - aclk
     - write data handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - aclk
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - aclk
     - ignored, every write is a full word
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - aclk
     - write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - aclk
     - OKAY (00), or SLVERR (10) for a cancelled START
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - aclk
     - read address handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - aclk
     - read byte address
   * - ``s_axi_arprot``
     - in
     - 3
     - aclk
     - ignored
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - aclk
     - read data handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - aclk
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - aclk
     - always OKAY
   * - ``irq``
     - out
     - 1
     - aclk
     - level interrupt
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs, connected when scan is stitched in layout
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, ANDed with ``scan_en`` (0 in the RTL)

Every valid/ready port follows the usual rule: a transfer takes place on a
rising ``clk`` edge at which valid and ready are both high, and valid, once
high, stays high with stable data until the transfer. The block obeys this
on its outputs and expects it on its inputs. Valid never waits for ready.
Each port has a skid buffer at the boundary, so valid, ready and data pins
are registered inside the block.

Box port
========

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``box_data`` bits
     - field (unsigned 12.4 image pixels)
   * - [15:0]
     - x1
   * - [31:16]
     - y1
   * - [47:32]
     - x2
   * - [63:48]
     - y2

``box_ready`` is high only while a batch takes proposals, from the ``clk``
cycle after the core takes the start until the beat with ``box_last`` or the
256th box, whichever comes first. Boxes are numbered 0 to 255 in arrival
order, and this index is reported as ``res_box``. A beat after the 256th box
is not taken in the current batch. A batch holds at least one box. Any
coordinate values are accepted: zero-width, zero-height and inverted boxes
are processed as one pixel wide or high, and boxes wholly or partly off the
map give zeroed points.

Fill requests and fill stream
=============================

The block sends one fill request per pass, in pass order. A request asks for
a window of ``fill_req_rows`` map rows from ``fill_req_row`` and
``4 * fill_req_quads`` map columns from ``fill_req_col``, of map level
``fill_req_level`` and channel group ``fill_req_group``. The window lies
inside the map in rows. In columns it can reach up to three columns past the
map width W when W is not a multiple of 4. Those pixels are never read, so
their value is free.

The DMA answers each request with ``rows * quads`` beats, row by row and
within a row by ascending quad, and raises ``fill_last`` on the last beat of
each request only. Beats of consecutive requests follow in request order. The
block may send the next request before the beats of the previous one have
arrived and may hold ``fill_ready`` low between or during bursts. Beats
without an accepted request, or a ``fill_last`` at a different beat, break
the protocol, and the outcome is not specified.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``fill_data`` bits
     - content of beat (r, q)
   * - [32i + 31 : 32i], i = 0..3
     - pixel at map row ``fill_req_row + r``, column
       ``fill_req_col + 4q + i``
   * - [32i + 8c + 7 : 32i + 8c], c = 0..3
     - INT8 feature channel ``4 * fill_req_group + c`` of pixel i

Test feature data
-----------------

The bench's DMA model and the reference model use the same feature of level
``lvl`` (0 to 3), map row, map column and feature channel ``ch``, computed
modulo 2^32 and returned as the low byte taken as a signed INT8::

   h = lvl * 0x9E3779B1 + row * 0x85EBCA77 + col * 0xC2B2AE3D + ch * 0x27D4EB2F
   h = h ^ (h >> 15)
   h = h * 0x2C1B3C6D
   h = h ^ (h >> 12)
   feature = h & 0xFF

The DMA model sends 0 for columns at or beyond the map width.

Results
=======

A result beat carries up to four consecutive bins of one box and one channel
group:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - field
     - content
   * - ``res_data[32k + 8c + 7 : 32k + 8c]``
     - channel c of the bin in slot k (INT8), 0 when slot k is not kept
   * - ``res_keep[k]``
     - slot k holds bin ``res_bin + k``
   * - ``res_bin``
     - bin index of slot 0, row-major (``ph * P + pw``)
   * - ``res_box``
     - arrival index of the box
   * - ``res_group``
     - channel group g, so channel c is feature channel 4g + c
   * - ``res_last``
     - set on the last beat of the batch only

The kept slots of a beat are always the lowest ones. Beats leave in the pass
order of the block specification: boxes in sorted order (level, tile row,
tile column, then arrival order), the blocks of a box in bin order, and for
each block the channel groups in ascending order. Within a pass, beat j
starts at the block's first bin plus 4j. A block can start at any bin, so
``res_bin`` is not always a multiple of 4. An oversize bin gives one beat per
group with the bin alone in slot 0. Every bin of every box is sent once per
group, and the number of beats of a batch follows from the blocks.
The block holds ``res_valid`` and the beat while ``res_ready`` is low and
stops the lanes when both output buffers are full.

Registers
=========

The registers are 32 bits wide at word addresses. Address bits [1:0] are
ignored, ``s_axi_wstrb`` is ignored and every write writes a whole word.
Reads of unmapped addresses return 0 and writes to them are ignored, both
with OKAY. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 14 8 16 53

   * - address
     - name
     - access
     - reset value
     - fields
   * - 0x000
     - CTRL
     - W
     - 0
     - bit 0 START: writing 1 starts a batch, reads 0
   * - 0x004
     - STATUS
     - R, W1C
     - 0
     - bit 0 BUSY (read only, live), bit 1 DONE (write 1 to clear),
       bit 2 START_IGNORED (write 1 to clear)
   * - 0x008
     - CONFIG
     - RW
     - 0x0000_0000
     - bit 0 POOLED (0: 7 x 7, 1: 14 x 14), bits [13:8] GROUPS_MINUS_1
       (1 to 64 groups)
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - bit 0 enables ``irq``
   * - 0x010
     - MAP_P2
     - RW
     - 0x0100_0100
     - bits [10:0] HEIGHT, bits [26:16] WIDTH of the P2 map in pixels
   * - 0x014
     - MAP_P3
     - RW
     - 0x0100_0100
     - as MAP_P2, for P3
   * - 0x018
     - MAP_P4
     - RW
     - 0x0100_0100
     - as MAP_P2, for P4
   * - 0x01C
     - MAP_P5
     - RW
     - 0x0100_0100
     - as MAP_P2, for P5
   * - 0x020
     - CYCLES
     - R
     - 0
     - core cycles of the current or last batch
   * - 0x024
     - POINTS
     - R
     - 0
     - sample points of the current or last batch
   * - 0x028
     - BOXES
     - R
     - 0
     - boxes accepted in the current or last batch
   * - 0x02C
     - ID
     - R
     - 0x5241_0001
     - constant

A map height or width written as 0 is stored as 1, and one above 1024 as
1024, so reads return the value in use.

BUSY is 1 from the cycle the core takes a start until the last result beat
of the batch has been accepted. DONE is set within 3 ``clk`` cycles after
the last result beat is accepted, after BUSY has fallen, and stays set until
it is cleared or the AXI domain is reset. ``irq`` is
``DONE & IRQ_ENABLE[0]`` registered once in the ``aclk`` domain.

The three counters are cleared when the core takes a start and by a core
reset, and hold their values after the batch. BOXES counts accepted boxes.
POINTS counts every sample point once per channel group, zeroed points
included, and at the end of a batch equals the point total of the block
specification. CYCLES counts ``clk`` cycles from the cycle in which the first
box is accepted to the cycle in which the last result beat is accepted, both
included. A read during a batch returns the value at the read.

AXI4-Lite behaviour
===================

Write address and write data can arrive in either order. The slave executes
writes one at a time in order, each once its address and data are both held
and the previous write response has been accepted. Reads are executed one at
a time in the same way, independently of writes. The slave offers a write or
read response one ``aclk`` cycle after the last handshake that its access
waits for (its address and data, and the acceptance of the previous
response), and the write response to a START to an idle core one ``aclk``
cycle later still. ``s_axi_rresp`` is always OKAY. ``s_axi_bresp`` is OKAY
except for a START cancelled by a core reset (see Resets).

A write of 1 to START while the core is idle hands the start to the core, and
its write response is given only when the core has taken it. The core copies
CONFIG and MAP_P2 to MAP_P5 at that moment, so the batch runs with the values
written before the START. A write of 0 to CTRL has no effect.

Resets
======

Either reset must be held low for at least 8 ``aclk`` cycles (16 ``clk``
cycles), and both clocks must run during it, because the flops behind each
reset synchronizer reset on clock edges. Shorter resets are not supported.
The DMA channel, the proposal unit and the mask head share ``rst_n`` with the
block, so a transfer cut by a core reset is dropped on both sides. The
``s_axi_`` master shares ``aresetn`` with the block, so an access cut by an
AXI reset is dropped on both sides.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect
   * - ``rst_n`` alone
     - From the falling edge, ``box_ready``, ``fill_req_valid``,
       ``fill_ready`` and ``res_valid`` are low. ``s_axi_awready``,
       ``s_axi_wready`` and ``s_axi_arready`` fall within 3 ``aclk`` edges,
       because the core reset reaches the AXI4-Lite domain only through its
       synchronous copy. An access accepted in those edges completes, a read
       among them can return BUSY and the counters from before the reset,
       and a START among them gets SLVERR. The running
       batch ends and all of its state is cleared: boxes, order, passes,
       lanes, retry slots, fill jobs and output buffers. CYCLES, POINTS and
       BOXES read 0 and BUSY reads 0. A START whose response is pending
       gets SLVERR, or OKAY if the core took it before the reset reached the
       AXI4-Lite domain. No batch runs past the reset. A done transfer that
       has not set DONE by the second ``clk`` edge after the fall is
       cancelled, so DONE is not set for the ended batch. CONFIG,
       IRQ_ENABLE, the maps, DONE and START_IGNORED keep their values, and a
       read or write accepted before the reset gets its response.
   * - ``aresetn`` alone
     - From the falling edge, ``s_axi_awready``, ``s_axi_wready``,
       ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low. The
       AXI4-Lite registers return to their reset values, responses pending
       in the slave are dropped and ``irq`` falls within 4 ``aclk`` cycles. A
       running batch goes on with its copy of the configuration and BUSY
       still reads 1 after the reset. A batch that ends during the reset, or
       whose DONE was not yet set, sets DONE after the reset. DONE is
       set again after the reset exactly when ``aresetn`` falls less than 4
       ``clk`` cycles (2 ``aclk`` cycles) after the ``aclk`` edge that set
       it, and a later fall leaves it clear. ``irq`` rises once for the batch
       before the reset, and because IRQ_ENABLE resets to 0 it rises again
       only once IRQ_ENABLE is written and DONE was set again. A START waiting
       for the core is cancelled: if the core had already taken it, the batch
       runs, otherwise no batch starts, and BUSY shows which.
   * - both
     - Every output handshake signal is low from the first falling edge, and
       the whole block returns to its reset state. The order of the two
       releases is free.

After the later of the releases, ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` rise within 6 ``aclk`` cycles. An access offered during a
reset, or in the first cycle after it, is accepted when they rise and then
completes normally. A START in the first cycles after a core reset starts a
batch as usual. The core-domain handshake outputs stay low after a core reset
until a batch asks for a transfer.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - situation
     - outcome
   * - several lanes request one bank in one cycle
     - The bank's round-robin arbiter grants one lane and moves its pointer
       past it. The others retry from their slots. Grant order changes only
       the timing, never a result.
   * - a fill write and lane requests on one bank
     - The fill write takes the bank for that cycle and the lanes retry.
   * - fill of pass k + 1 while lanes read pass k
     - The passes use different window buffers (addresses 0 to 127 and 128
       to 255) and share banks as above.
   * - fill of a window buffer that an earlier pass still reads
     - Cannot happen: ``fill_ready`` stays low until every item of the
       earlier pass has received its last corner word.
   * - lane read of a window before its fill ends
     - Cannot happen: the items of a pass are handed out only after the last
       beat of its fill is written.
   * - lane writes to an output buffer that is being sent
     - Cannot happen: pass k + 2 starts no item until every beat of pass k
       has been accepted at ``res_``.
   * - two lanes write one output buffer in one cycle
     - The result unit takes one write per buffer a cycle and the other lane
       waits. Their word addresses differ, so the order is free.
   * - register write during a batch
     - The register changes at once and reads return the new value. The
       running batch keeps its copy, and the value applies from the next
       START.
   * - read and write of one register at the same time
     - The order is free. The read returns the value before or after the
       write.
   * - START while BUSY
     - Ignored. START_IGNORED is set and the response is OKAY.
   * - START while an earlier START waits for the core
     - The second write is held until the first has its response, and is then
       ignored as a START while BUSY.
   * - START after BUSY falls but before DONE is set
     - Starts a new batch. DONE is still set for the previous batch.
   * - DONE cleared in the cycle it is set
     - DONE is set.
   * - boxes offered outside the intake of a batch
     - Not taken, ``box_ready`` is low.
   * - result beats not accepted
     - The beat is held. The lanes go on until both output buffers are full,
       then stop.
   * - an access during a reset or just after it
     - See Resets.

Bench case files
================

The bench reads its cases from ``tests/cases/``, written by
``model/gen_cases.py``. A case NAME has four files for ``$readmemh``, one
hexadecimal value a line. Each file starts with one ``//`` line naming the
generator and holds no other comment.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - content
   * - ``NAME.cfg.hex``
     - 16 words of 32 bits: [0] CONFIG value, [1] to [4] MAP_P2 to MAP_P5
       values, [5] number of boxes N, [6] number of result beats M, [7] point
       total (the final POINTS), [8] to [15] zero
   * - ``NAME.box.hex``
     - N words of 64 bits, ``box_data`` in arrival order, ``box_last`` with
       the last
   * - ``NAME.res.hex``
     - M words of 160 bits in the order the block sends them, each
       {5'b0, ``res_last``, ``res_keep[3:0]``, ``res_box[7:0]``,
       ``res_group[5:0]``, ``res_bin[7:0]``, ``res_data[127:0]``}
   * - ``NAME.fill.hex``
     - one word of 40 bits for each pass, in the order of the fill requests,
       each {1'b0, ``fill_req_level[1:0]``, ``fill_req_row[9:0]``,
       ``fill_req_col[9:0]``, ``fill_req_rows[5:0]``, ``fill_req_quads[4:0]``,
       ``fill_req_group[5:0]``}
