==============================
Anvil-RAE block specification
==============================

Anvil-RAE is the ROI align engine of the instance-segmentation inference
accelerator. The chip carries two engines, one per tensor cluster. For each
batch of up to 256 region proposals the engine samples the feature map of the
proposal's pyramid level on a regular grid, interpolates every sample point
bilinearly from four pixels and averages the points of each bin into an INT8
result. The pooled size is 7 x 7 or 14 x 14 bins, set per batch, and the
feature channels are processed four at a time as channel groups.

The block is one flat hard macro in ASAP7 in two speed grades, signed off as
the level ``anvil_rae`` at 703 ps (1,422 MHz) and as ``anvil_rae_1600`` at
625 ps (1,600 MHz) at the SS corner (0.63 V, 100 C). Ports,
registers and the result format are specified in the Anvil-RAE interface
specification. The arithmetic of this document is reproduced bit for bit by
the reference model ``model/rae_model.py``.

Speed grades
============

Both grades are built from the same RTL, with the same function, six lanes,
outline, pins, keep-out and SRAM row, so that either drops into the same
place of the chip floorplan. They differ in their clocks, their port
budgets (the outside delays stay in picoseconds), their SRAM power figures
and their power limit:

================ ============================ ============================
                 ``anvil_rae``                ``anvil_rae_1600``
================ ============================ ============================
core clock       703 ps (1,422 MHz)           625 ps (1,600 MHz)
AXI4-Lite clock  1,406 ps                     1,250 ps
design file      ``design.json``              ``designs/anvil_rae_1600.json``
constraints      ``constraints/func.sdc``     ``constraints/anvil_rae_1600/
                                              func.sdc``
shift mode       ``constraints/shift.sdc``    the same file (200 MHz)
SRAM full rate   1.5 mW (256x32), 2.5 mW      1.69 mW, 2.82 mW
                 (256x64)
power limit      130 mW on the workload at TT 146 mW
build folder     ``build/flow``               ``build/anvil_rae_1600/flow``
================ ============================ ============================

Each grade has a layout of its own. The 1,422 MHz layout is synthesized for
703 ps and is the layout of release 1.1. The 1,600 MHz layout is
synthesized for 625 ps and repaired by the same flow under its own
constraints. The choice follows the measurement of run 023: on the 1.1
layout at 625 ps, 1,931 setup endpoints in 23 classes fail by up to
65.9 ps, and in every class the time goes to cells (500 to 640 ps of cell
delay against a few ps of wire), in nearly every unit and on the port
inputs. Closing them takes a mapping for 625 ps, which costs about 3,000
more synthesized cells, an SLVT share of about 17% against 10.7%, and more
hold buffers (run 024). At 1,422 MHz that costs leakage and switching power
and buys nothing, and one layout for both grades would replace the signed-off
release 1.1 layout of the 1,422 MHz grade. No class asked for an RTL
change, so the RTL of release 1.1 serves both grades unchanged.

``make GRADE=anvil_rae_1600`` builds the faster grade; ``make`` alone builds
the 1,422 MHz grade. ``make signoff`` builds and signs off both.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 52 18 12

   * - unit (module)
     - function
     - memories
     - cells (plan estimate)
   * - ``box_sorter``
     - accepts proposals, computes level and tile key, writes the box list,
       builds the order table by counting sort
     - 1 x 256x64 box list
     - 6,000
   * - ``work_scheduler``
     - cuts boxes into blocks, sends one fill request per pass, hands items
       to free lanes, tells the result unit which pass to send
     -
     - 4,000
   * - ``fill_unit``
     - takes the 128-bit fill stream and writes four banks per beat
     -
     - 1,500
   * - ``bank_array``
     - sixteen bank wrappers, bank address and write multiplexers
     - 16 x 256x32
     - 1,000
   * - ``read_crossbar``
     - retry slots, sixteen round-robin arbiters over the lanes, 16-to-8
       return crossbar to the lanes, 32 bits
     -
     - 6,500
   * - ``roi_lane`` x ``LANES``
     - sample grid, point generator, corner weights, multiply and
       accumulate, bin close, bin pairing
     -
     - 6,500 each
   * - ``result_unit``
     - lane write arbitration, output buffer writes, record streamer
     - 2 x 256x64
     - 3,000
   * - ``axi_regs``
     - AXI4-Lite slave, configuration and status registers, counters,
       interrupt
     -
     - 2,500
   * - wrappers
     - ``sram_256x32``, ``sram_256x64``, ``clock_gate``, ``reset_sync``,
       ``skid_buffer``
     -
     -

The plan was about 80,000 cells before scan and clock-tree buffers, two
thirds of it in the lanes. ``LANES`` is the count nearest 80,000
synthesized cells among those whose measured point rate on the sustained
workload reaches 1.2 (see Throughput). The first synthesis gave 111,038
cells at 8 lanes. Run 012 measured 5, 6 and 7 lanes in the testbench, and
``LANES`` is 6: synthesis gives 82,693 cells and 20,647 registers, each lane
about 9,000 cells with its share of the crossbar, and the box sorter about
12,000 (its two order tables are flops).

Batch operation
===============

Software writes the configuration (pooled size, channel groups, map height
and width of each level) and then START. The core copies the configuration
when it takes the start, so register writes during a batch apply to the next
one. The core then accepts proposals on the box port until a beat with
``box_last`` or the 256th box, and stores them in the box list at their
arrival index. It sorts them, cuts each box into blocks and processes every
(block, channel group) as one pass: a fill request loads the pixels of the
block into a window buffer, the lanes compute the block's bins for that
group, and the result unit sends them. After the last result beat is
accepted BUSY falls and DONE is set.

Arithmetic
==========

All arithmetic is integer and unsigned unless stated. Box coordinates are
12.4 image pixels (1/16 pixel). Feature-map coordinates carry 9 fraction bits
(u.9, 1.0 = 512). The level ``lvl`` is 0 to 3 for P2 to P5, the stride is
2^(2 + lvl), and ``P`` is the pooled size. ``H`` and ``W`` are the map height
and width of the box's level in pixels.

1. Size: ``w = x2 - x1`` and ``h = y2 - y1`` as exact signed differences
   (17 bits). A value below 16 (one pixel) is replaced by 16, so zero-width,
   zero-height and inverted boxes take one pixel.

2. Level: ``area = w * h`` in 1/256 pixel^2. The level is 0 if
   ``area < 112^2 * 256``, 1 if ``area < 224^2 * 256``, 2 if
   ``area < 448^2 * 256`` and 3 otherwise.

3. Origin and size on the map: with ``s = 3 - lvl``, ``fx1 = x1 << s``,
   ``fy1 = y1 << s``, ``fw = w << s`` and ``fh = h << s`` (u.9, exact).

4. Bin size: ``bin_h = (fh * R) >> 16`` and ``bin_w = (fw * R) >> 16`` with
   ``R = 9363`` for P = 7 and ``R = 4682`` for P = 14 (65536 / P rounded up).
   A result of 0 is replaced by 1.

5. Grid: ``grid_h = (bin_h + 511) >> 9``, limited to 1..4, and ``grid_w``
   alike. The point count of a bin is ``count = grid_h * grid_w``.

6. Sample step: ``sub_h = (bin_h * G) >> 16`` with ``G`` = 65536, 32768,
   21846 or 16384 for a grid of 1, 2, 3 or 4, and ``sub_w`` alike.

7. Sample point (ph, pw, sy, sx) with ph, pw in 0..P-1, sy in 0..grid_h-1 and
   sx in 0..grid_w-1::

      y = fy1 + ph * bin_h + sy * sub_h + (sub_h >> 1)
      x = fx1 + pw * bin_w + sx * sub_w + (sub_w >> 1)

   The values reach 21 bits, and the datapath carries at least 22.

8. Off map: a point with ``y > H * 512`` or ``x > W * 512`` is zeroed. It adds
   nothing, issues no reads and still counts in ``count``.

9. Clamp: ``yi = y >> 9``, ``ly = y & 511``. If ``yi >= H - 1`` then
   ``y0 = y1 = H - 1`` and ``ly = 0``, otherwise ``y0 = yi`` and
   ``y1 = yi + 1``. The x axis gives ``x0``, ``x1`` and ``lx`` alike with W.

10. Weights: ``hy = 512 - ly``, ``hx = 512 - lx``. The corners and their
    weights, in request order, are:

    ====== ========== ========
    corner pixel      product
    ====== ========== ========
    c0     (y0, x0)   hy * hx
    c1     (y0, x1)   hy * lx
    c2     (y1, x0)   ly * hx
    c3     (y1, x1)   ly * lx
    ====== ========== ========

    Each product is rounded to unsigned Q1.8, ``wq = (product + 512) >> 10``
    (0 to 256, 9 bits).

11. Accumulate: for each of the four channels, ``acc += f * wq`` with ``f``
    the INT8 feature of the corner. The accumulator is signed 24 bits and
    cannot overflow, because its magnitude stays below 2^21.

12. Close: ``prod = acc * RC[count]`` (signed, units of 2^-24) with the Q1.16
    reciprocal ``RC[n] = floor(65536 / n + 1/2)``, so ``RC[1] = 65536``. The
    result is ``prod`` divided by 2^24, rounded half to even and saturated to
    -128..127. With ``q = prod >>> 24`` and ``rem = prod mod 2^24``, q is
    incremented when ``rem > 2^23``, or when ``rem = 2^23`` and q is odd.

13. Channels: channel c (0..3) of group g is feature channel ``4g + c``.

The sum of a bin is exact, so the order in which its points and corners are
accumulated does not change the result.

Sorting
=======

The key of a box is its level (2 bits), the tile row
``min(fy1 >> 9, H - 1) >> 5`` (5 bits) and the tile column
``min(fx1 >> 9, W - 1) >> 6`` (4 bits), concatenated in that order into 11
bits. The order table lists the arrival indices by ascending key, boxes of
equal key in arrival order. The sorter builds it by a two-pass LSD counting
sort (low 6 bits, then high 5 bits). It recomputes the keys from the box list
on each pass and keeps its count tables in flops.

Blocks, passes and items
========================

Footprint
---------

A window buffer holds 32 rows by 64 columns (16 column quads) of one channel
group. The footprint of a set of sample points is the pixel range their
corners can touch. For the bin rows r0..r1-1 of a box, the rows run from
``a = yf >> 9`` to ``b = (yl >> 9) + 1``, where yf is the y of (ph = r0,
sy = 0) and yl the y of (ph = r1 - 1, sy = grid_h - 1). Both ends are clipped
to the map, ``a' = min(a, H - 1)`` and ``b' = min(b, H - 1)``, and the block
needs ``rows = b' - a' + 1``. Columns follow alike from the bin columns
c0..c1-1 with pw and sx, giving ``ac'`` and ``bc'``. The window starts at
column ``ac'`` rounded down to a multiple of 4 and needs
``quads = (bc' >> 2) - (ac' >> 2) + 1``. A footprint fits when rows is at
most 32 and quads at most 16. The window origin is ``(a', ac' & ~3)``.

Clipping keeps every footprint inside the map and at least one pixel in size.
A box wholly off the map gets a window at the map edge, whose points are all
zeroed, and its fill is still sent. Every corner that a point of the block
reads lies inside the window.

Cutting a box into blocks
-------------------------

A block is a run of consecutive bins of one box in row-major order
(bin ``b = ph * P + pw``). The scheduler walks the bin rows of the box from
the top:

- If the full width of the box (bin columns 0..P-1) fits 16 quads, the block
  is the largest run of whole bin rows, from the current row, whose footprint
  fits. It holds bins ``[r0 * P, r1 * P)``.
- If the full width does not fit, or the current bin row alone does not fit
  32 rows, the current bin row is cut into runs of bin columns, each the
  largest from the current column that fits. Such a block holds bins
  ``[r * P + c0, r * P + c1)``.
- A bin whose own footprint does not fit is an oversize bin and forms a block
  of its own.

Since a bin row has the same footprint columns for every row, the first rule
is decided once per box. Its row height can differ by one from row to row, so
a box can mix blocks of whole rows with cut rows.

Passes
------

A pass is one block and one channel group. Passes run in this order: boxes in
sorted order, the blocks of a box in bin order, and for a block the groups 0
to G - 1. Passes are numbered from 0 at the start of the batch. Pass k uses
window buffer ``k mod 2`` and output buffer ``k mod 2``, and sends one fill
request (level, first row, first column, rows, quads, group) with its window.

An oversize bin is processed one sample point at a time. For each group, and
for each point (sy, sx) of the bin in row-major order, it has a sub-window
pass whose window is the footprint of that point alone (rows from ``yi`` to
``yi + 1`` and columns from ``xi`` to ``xi + 1``, clipped as above), so 1 or 2
rows and 1 or 2 quads. Lane 0 takes every item of an oversize bin and no
other item from the first to the last point. It clears the accumulators on
the first point and closes the bin after the last.

Items
-----

The bins of a normal block are paired from its first bin: item i holds bins
``first + 2i`` and ``first + 2i + 1``, and the last item of an odd count holds
one bin. A lane computes the bins of an item in order and writes one 64-bit
word at word address i of the pass's output buffer, the first bin in bits
[31:0] and the second in bits [63:32] (zero when absent). A sub-window item
carries one sample point and writes its word (address 0, upper half zero)
only when it closes the bin.

The scheduler hands the items of a pass out in order, each to a free lane by
rotating priority. The items of pass k + 1 may be handed out before pass k
completes, once the fill of pass k + 1 is complete and its output buffer is
free. A window buffer is free again when every item of its pass has received
its last corner word. An output buffer is free again when the result unit has
sent the last beat from it.

Results
=======

When every item of pass k has written its word, the result unit sends the
pass from output buffer ``k mod 2``. Beat j carries bins ``first + 4j`` to
``first + 4j + 3`` (buffer words 2j and 2j + 1), with ``res_bin`` set to
``first + 4j`` and a keep bit for each slot that holds a bin of the block.
A sub-window pass sends nothing unless it holds the last point of its bin,
and then it sends one beat with the bin in slot 0. Results leave in pass
order, and ``res_last`` marks the last beat of the batch. The beat format is
given in the interface specification.

The output buffers are single-port and 64 bits wide, so a beat takes two
buffer reads and a pass streams at most one beat every two cycles, that is
two bins a cycle.

Lanes and read path
===================

A lane holds one item and a prefetched next item. It derives the box
geometry of the item (level, origin, bin size, grid and step) in the module
``roi_geometry``, which the scheduler shares, and then steps through the
sample points of its bins. A point issues four corner requests, one a cycle,
in the order c0 to c3, and pushes four weights into the lane's weight FIFO. A
zeroed point issues no request. A point therefore takes at least four
cycles. Each returning corner word (four INT8 channels) pops its weight, and
the two are multiplied and added into four 24-bit accumulators. After the
last point of a bin the accumulators pass to a separate close pipeline
(multiply by ``RC[count]``, round half to even, saturate), and the lane
starts the next bin while it runs. When both bins of an item are closed the
lane writes their word to the result unit, which accepts one write per
output buffer a cycle.

Read path
---------

A lane request carries a bank (4 bits) and an address (8 bits). With no
conflict the request reaches the lane's multiply register six edges later:

==== ========================================= ================
edge register                                  placed
==== ========================================= ================
0    lane request (bank, address)              lane
1    arbiter grant and bank address            crossbar centre
2    bank address and enable at the SRAM       beside the bank
3    SRAM read (clock to output 218 ps)        bank
4    return crossbar output                    crossbar centre
5    lane corner word                          lane
6    multiply register                         lane
==== ========================================= ================

Every bank has a round-robin arbiter over the lanes, whose pointer moves past
the granted lane. A request that loses arbitration waits in a two-entry retry
slot for its lane at the crossbar centre and is retried from there. A request
granted at once bypasses the slot, so the latency above holds without
conflict. A lane holds two credits and spends one per request. The centre
returns a credit through a register when the request leaves the slot, so no
path runs from a lane to the centre and back within one cycle. A lane's
requests are granted in issue order, so its corner words return in order and
each weight meets its own word.

A fill write takes its four banks for its cycle, and the arbiters of those
banks grant no lane in that cycle. The arbiter pointer and the 24-bit
accumulate are the only single-cycle loops, and each is kept local: the
arbiters and slots sit together at the crossbar centre, and each accumulator
beside its adder.

Banks and fill
==============

Sixteen banks of 256 x 32 bits hold the two window buffers. A pixel word
holds the four channels of one group. The pixel at window row r (0..31) and
column c (0..63) of window buffer bf is stored at::

   bank    = 4 * ((r + (c >> 2)) & 3) + (c & 3)
   address = 128 * bf + 16 * (r >> 2) + (c >> 2)

The four corners of a point (two adjacent rows, two adjacent columns) always
fall in four different banks. A fill beat carries the four pixels of one
column quad of one row. Beat (r, q) of a request writes pixel i to bank
``4 * ((r + q) & 3) + i`` at address ``128 * bf + 16 * (r >> 2) + q``, so a
beat writes four different banks, and the next beat of the row moves to
another quarter of the banks. The beats of a request arrive row by row, rows
x quads of them. The fill unit writes one beat a cycle into a free buffer.
Because the scheduler sends a request ahead, the fill port may hold
``fill_ready`` low until the request's buffer is free.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 12 15 58

   * - clock
     - port
     - period
     - notes
   * - ``core_clk``
     - ``clk``
     - 0.703 ns (0.625 ns in ``anvil_rae_1600``)
     - everything except the AXI4-Lite slave
   * - ``axi_clk``
     - ``aclk``
     - 1.406 ns (1.25 ns)
     - divided by 2 from the core clock outside the block, rising edges
       aligned at the ports

Setup uncertainty is 21 ps and hold uncertainty 8 ps on both clocks and
between them. Paths between the two clocks are timed as synchronous, with
one core period from a launching edge to the next capturing edge. Start and
done cross between the domains as four-phase level request and
acknowledge, idle on both sides after reset.

Each domain has its own reset pin (``rst_n`` for the core, ``aresetn`` for
the AXI4-Lite slave) and its own ``reset_sync`` with two outputs. The pin
output is asserted asynchronously by the reset pin and released after two
flops. It only gates the domain's ready and valid output pins, so no port
accepts or offers a transfer from the moment the reset is asserted. The
synchronous output is the pin output passed through two more scan flops, so
it is asserted and released on clock edges. Every other flop of the domain
resets synchronously from it, and the other domain samples it directly
(the clocks are synchronous). Both clocks must therefore run during a reset.
The minimum reset length is 8 aclk cycles (16 clk cycles) for either reset.
The effect of each reset on the ports and registers is specified in the
interface specification.

.. list-table::
   :header-rows: 1
   :widths: 12 33 55

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - 0.703 and 1.406 ns (0.625 and 1.25 ns)
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - both 5.0 ns (200 MHz tester limit)
     - ``scan_en`` = 1, ``test_mode`` = 1

Every flop is a scan flop except the asynchronous-reset flops of the two
``reset_sync`` pin outputs, because ASAP7 has no scan flop with an
asynchronous reset. ``test_mode`` drives both reset outputs straight from the
reset pins. Clock gates are ICG cells behind ``clock_gate``, with the test
enable tied to ``scan_en``. Scan is inserted in layout as 16 chains of at
most 1,500 flops: chain 15 holds the ``axi_clk`` domain and chains 0 to 14
the core domain, so no chain crosses a clock. The scan outputs pass through
an AND with ``scan_en`` and are constant in ``func``.

Macro clock arrival
-------------------

Every macro input comes from a register beside the macro, whose next value
must not reach the pin inside the macro's hold window after the macro's
clock. At FF, with the launch clock early and the macro clock late, the hold
slack of such an input without hold buffers is

   slack = L + t_co - W - U - D

where L is the lead of the macro clock before the launching register's clock
(both early), t_co the clock-to-output from the register's clock pin to the
macro pin, W = 50 ps the macro's hold time (its typical-only view; the 10%
macro derate of the constraints acts on the macro's cell delays, not on this
check), U = 8 ps the hold uncertainty, and D the late-minus-early spread of
the macro's unshared clock path, which reconvergence credit does not remove
(5% each way of about 60 to 80 ps, so 6 to 8 ps). The flow must leave its
hold margin M = 5 ps and the gap G between its own extraction and sign-off's,
up to 4.4 ps at the macro inputs of release 1.2 (5 ps allowed), so that no
buffer is needed where

   L >= W + U + D + M + G - t_co = 76 ps - t_co.

On release 1.2, t_co at FF was 35.6 ps at least (clock-to-QN and wire),
43.6 ps at the 5th percentile and 55.7 ps at the median (QN, the inverter
that restores the polarity, and wire; run 028). The input with the shortest
path thus needs the macro clock about 40 ps ahead of its register, and the
median input about 20 ps ahead. In release 1.2 the macros arrived after
their registers instead (median 35.7 ps at FF, 3,511 and 4,472 hold
buffers).

The flow plans the lead per macro from its own shortest input rather than
from one figure: after the tree is built, and again after setup repair, it
moves each macro's gate up the register tree one level at a time until the
worst hold slack at the macro's inputs covers M + G. From the first move a
clock buffer (``macro_feed_buffer``) beside the tree buffer drives the wire
down to the gate at the macro, so that the tree's upper nets carry one
buffer input and no long wire. A level is taken back where setup into the
macro or at its gate's enable would fall under 20 ps at SS
(``macro_setup_floor``). Levels are 15 to 30 ps apart at FF, so a macro
ends up to one level ahead of its need.

The price is setup at SS into the macros (edge 2 to 3) and at the 19 gate
enables, which lose what the macro clock gains; the read path out of the
macros (edge 3 to 4) gains it. Hold at the registers that capture the read
data is not at risk, since the macro's clock-to-output at FF is far above
any hold requirement.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 35

   * - instance
     - macro
     - size (um)
     - use
   * - ``u_bank_array`` banks 0..15
     - fakeram7_256x32
     - 8.36 x 42.0
     - two window buffers of 32 x 64 pixels x 4 channels
   * - ``u_box_sorter.u_box_list``
     - fakeram_256x64
     - 16.72 x 42.0
     - box list in arrival order
   * - ``u_result_unit.out_buffer[0..1]``
     - fakeram_256x64
     - 16.72 x 42.0
     - output buffers, one per pass in turn

The macros are single-port without a write mask and read data is valid after
the next edge. Each sits behind a wrapper (``sram_256x32``,
``sram_256x64``). The output buffers take whole 64-bit words from the lanes
and are never read and modified. The kit provides only a typical view of
these macros, so their timing carries a 10% derate and every figure that
rests on it is an estimate.

Throughput
==========

A lane completes at most one point every four cycles, so ``LANES`` lanes peak
at ``LANES / 4`` points a cycle. With n lanes each requesting every cycle,
uniformly over 16 banks, ``16 (1 - (15/16)^n)`` banks are granted on
average. Requests held in the retry slots add to the demand, and the plan's
estimate for this loss is a factor of 0.93 (1.50 against 1.61 at eight
lanes). During a fill cycle twelve banks are free, giving
``12 (1 - (11/12)^n)`` grants. The table takes fill in 40% of the cycles.

====== ====== ================ ================== ==================
lanes  peak   after conflicts  with held requests with fill (40%)
====== ====== ================ ================== ==================
6      1.50   1.28             1.19               1.17
7      1.75   1.45             1.35               1.32
8      2.00   1.61             1.50               1.46
9      2.25   1.76             1.64               1.59
10     2.50   1.90             1.77               1.71
====== ====== ================ ================== ==================

The model is an estimate for uniform traffic. The testbench measures the
rate of the design itself, and the measured rate sets the lane count (run
012):

====== ========== ================= ================= ==========
lanes  model      measured          measured          cells
       (40% fill) workload          pooled 14 (case
                                    ``pooled14``)
====== ========== ================= ================= ==========
5      1.01       1.129             1.009             73,821
6      1.17       1.301             1.156             82,248
7      1.32       1.443             1.282             92,691
====== ========== ================= ================= ==========

The target is 1.2 points a cycle on the sustained workload, fill included.
Five lanes miss it, and 6 lanes reach it nearest to 80,000 cells. The cell
counts are those before the index rewrite of the lane's small arrays, which
added 445 cells at 6 lanes. The sustained workload is a batch of 256
proposals drawn as a detector's are (log-uniform sizes from 32 to 512
pixels, aspect ratios 1:2, 1:1 and 2:1, centres uniform, not clipped to the
image) on a 1024 x 1024 image, pooled 7. In the reference model it has 274
passes, 111,573 points and 27,143 fill beats in one channel group, that is
about 80,000 cycles at 1.4 points a cycle with fill in about 34% of them
(``model/gen_cases.py``, case ``workload``). The bench measures the rate as
points per cycle from the first fill beat to the last result beat.

Two limits lie outside the table. With 1 x 1 grids (small boxes at pooled
14) every point closes a bin, so eight lanes would close up to two bins a cycle.
This equals the streaming limit of the output buffers, so above 8 lanes the
result port, not the lanes, sets the rate for such boxes.
Boxes whose points all read the same four pixels put every lane on the same
four banks, so they reach at most one point a cycle whatever the lane count.

Floorplan and clocking
======================

Figures derived from cell counts are planned values. They are computed again
from the first synthesis, and the outline is fixed at RTL freeze.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers, and
the insertion delay is given to the integrator in the Liberty view. The
register-to-pin budget is the clock period less the outside delay and the
setup uncertainty of 21 ps:

============== ============== ================== ==================
interface      outside delay  budget, 1,422 MHz  budget, 1,600 MHz
============== ============== ================== ==================
fill           316 ps         366 ps             288 ps
box            281 ps         401 ps             323 ps
results        352 ps         330 ps             252 ps
AXI4-Lite      703 ps         682 ps             526 ps
============== ============== ================== ==================

Every valid/ready port has a skid buffer, so its valid, ready and data pins
connect to registers placed at the pins. Port registers must sit within
30 ps of the mean clock arrival. Every input is driven by BUFx4_ASAP7_75t_L
and every output drives 5 fF (20 um of wire and the neighbour's input
buffer).

Outline
-------

The macro area is 16 x 8.36 x 42 + 3 x 16.72 x 42 = 5,618 + 2,107 =
7,725 um2. The plan expected about 11,500 um2 of standard cells after scan
and a core of 200 x 176 um. The synthesized netlist at 6 lanes, with scan
flops in place of plain ones, takes 14,696 um2. At the starting utilization
of 56% over the core less the keep-out, (7,725 + 14,696) / 0.56 + 775 =
40,813 um2 are needed, where 775 um2 = (30 - 2.16)^2 is the part of the
keep-out inside the core. The bank row and the keep-out set the least core
width at 169.8 + 27.8 = 197.6 um, and the square root of the needed area, 202.0 um, is
wider. The frozen core is 202.176 x 203.040 um (41,050 um2, aspect ratio
1.004:1 against the limit of 1.3:1, 55.7% starting utilization), and the die
206.496 x 207.360 um (42,819 um2). Taps, port buffers, the clock trees and
repair bring the placed utilization to about 60%.

Placement
---------

- Banks: one row of 16 along the north edge, as eight back-to-back pairs
  whose pins face shared 4 um channels, with one more channel at the west
  end. The row is 16 x 8.36 + 9 x 4 = 169.8 um wide from the west edge of
  the core, inside the 174.3 um left by the keep-out, and 42 um tall. The fill pins sit right above it.
- Keep-out: 30 x 30 um in the north-east corner beside the bank row, free of
  cells, wires, vias and straps of the block on every layer. The LEF view
  leaves it free.
- Crossbar, arbiters and retry slots: a strip under the middle of the bank
  row. Its wires use M5 to M7 over the macros, whose obstructions reach only
  M4.
- Lanes: the six lanes are left to the placer in the middle band
  between the bank row and the output buffers, where timing-driven
  placement pulls each lane towards the crossbar strip. No fence is
  drawn.
- Results: both output buffers at the south edge in the middle, with the
  result unit between them and the ``res_`` pins.
- Boxes and control: the box list at the west edge with the sorter,
  scheduler and ``box_`` pins beside it, and the AXI4-Lite slave in the
  north-west below the bank row with the ``s_axi_`` pins.
- Macros are placed in R0, MX, MY or R180, so their M4 pins stay on
  horizontal tracks.

The vertical budget is 42 um of banks, about 12 um of crossbar strip,
about 107 um for the lanes and 42 um of output buffers, 203.0 um in all.

``doc/placement_units.png`` (``make picture``, layout of run 020) shows the
placement coloured by unit. The bank row fills the north edge, the crossbar
lies under its middle, and the box list and sorter take the south-west with
the scheduler north of them and the AXI4-Lite slave at the west edge under
the bank row. Each lane forms one region of the middle band between the
crossbar and the output buffers, with a thinner column of its cells near the
result unit, which sits between the two output buffers at the south edge.

Pins
----

======== ======================================================== =====
edge     interfaces                                               pins
======== ======================================================== =====
north    ``fill_``, ``fill_req_``                                 172
south    ``res_``                                                 157
west     ``box_``, ``s_axi_``, ``irq``, ``aclk``, ``aresetn``     182
east     ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, scan      36
======== ======================================================== =====

The north pins spread over the 170 um of the bank row at about 1 um pitch,
and the fill port registers sit in the pin channels of the bank row and
directly under it, since the row and the keep-out take the whole north edge.
The west edge carries 182 pins over 203 um.

Power
-----

M1 and M2 carry the rails, M5 to M7 the straps, and M8 and M9 a mesh whose
M9 straps are the supply pins. Signals use M1 to M7 only. The static drop
limit is 3% per rail (18.9 mV at 0.63 V), measured from the block's supply
pins, with each 256x32 macro at 1.5 mW and each 256x64 macro at 2.5 mW at
full rate (31.5 mW for the 19 macros; 1.69 and 2.82 mW, 35.5 mW for the
19, in ``anvil_rae_1600``, scaled by 1,600 / 1,422). The drop of the chip grid up to the
pins adds to it and is counted at chip level.

Cells
-----

LVT cells are used freely. SLVT cells are limited to 28% of the cells, the
cluster's leakage share. The flow keeps SLVT under 20% in both grades, to
leave room for later ECOs; in the 1,600 MHz grade synthesis and the flow's
repair put SLVT cells on the paths that need them.

Reference model and test cases
==============================

``model/rae_model.py`` implements the arithmetic, sorting, blocks, passes and
result order of this document in plain Python and returns the result beats
of a batch in order and its point count. ``model/gen_cases.py`` writes the
bench cases into ``tests/cases/`` from fixed seeds, in the file format and
with the test feature data of the interface specification. Running it again
rewrites the same files.

=========== ===== ====== ====== ====== ======= ===========================
case        boxes groups passes beats  points  purpose
=========== ===== ====== ====== ====== ======= ===========================
smoke       2     1      2      26     833     first bring-up
workload    256   1      274    3328   111573  sustained point rate
hot_bank    32    4      128    1664   6272    all lanes on four banks
oversize    2     1      217    70     980     oversize bins, column cuts
degenerate  12    2      30     314    5684    zero and inverted sizes
sparse      2     4      8      104    1568    small boxes far apart
pooled14    16    2      32     1568   6272    1 x 1 grids at pooled 14
offmap      8     2      22     208    8232    boxes off and over the map
straddle    2     4      16     104    4704    boxes cut into row blocks
mixed7      10    2      20     260    6076    odd map sizes, pooled 7
mixed14     4     2      8      392    4312    odd map sizes, pooled 14
straddle14  2     1      4      100    1764    row blocks at pooled 14
wide_bins   1     1      35     21     196     oversize bins, 1 x 4 grids
same_window 15    1      43     200    4459    equal consecutive windows
=========== ===== ====== ====== ====== ======= ===========================

The ``oversize`` case sets the P2 map to 512 x 512 (a 2048-pixel image) and
the P5 map to 128 x 128 (a 4096-pixel image) in one batch. Its box
(0, 0, 6, 2047) gives 49 oversize bins of 4 points each, and its box
(0, 0, 4095, 4095) is cut into column runs.
