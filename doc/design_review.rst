=======================
Anvil-RAE design review
=======================

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. Later changes
to the architecture were reviewed in the same way. Rows R1 to R10 come from
the review of the plan, rows C1 to C7 are the architecture changes made
after it, rows S1 to S4 come from the review of C1 to C3, and rows S5 to S15
from a review of C4 to C7 that read only the requirements and the
specification. Rows P1 onward come from the review of the release 1.1 power
changes (SRAM clock gating and its clock-tree step), which also read only
the requirements and the specification. Rows G1 to G3 come from the review
of the plan for the 1,600 MHz grade (``anvil_rae_1600``); the measurement of
run 023 and the layout of run 024 answer them. Rows H1 to H5 come from the
review of the hold-buffer recovery plan of release 1.3; they were written
into this table after the classification of run 028 had been read, and the
layouts of run 029 and the closing sign-off runs 030 and 031 answer them.
Each finding gives its concrete case. Where the case showed a fault, the
table gives the fix and the test that failed before it; where it did not,
the table says why.

The last column names the bench run that covers the row (by its ``test``
plusarg, running the cases of ``tests/cases/``) or the flow run. The results
of these runs are recorded with the runs, not here.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - R1
     - A lane that loses arbitration at edge 1 must hold its request before
       edge 2. For the farthest lane that loop crosses 200 to 300 um of wire
       and an 8-way round robin, about 626 of 703 ps at SS. Waiting for a
       registered grant instead lets the next corner overtake the held one,
       and a fixed weight delay then pairs weights with the wrong corner
       words.
     - high
     - Two-entry retry slot per lane at the crossbar centre, bypassed on an
       immediate grant. Credits return through a register. Each lane keeps
       a weight FIFO that pops when its corner word arrives.
     - ``test=hot_bank`` against the model. Sign-off setup at SS in run
       015, which times the lane-to-centre paths with all others (worst
       +15.2 ps).
   * - R2
     - With bank = 4 (r mod 4) + (c mod 4), the fill of one 64-column row
       writes banks 4k to 4k + 3 for 16 beats in a row. Points that need
       that quarter wait 8 to 14 cycles and the rate falls to about 1.2 or
       below.
     - high
     - Skewed mapping bank = 4 ((r + c div 4) mod 4) + (c mod 4). Corners
       and fill beats still fall in four different banks, and each beat of a
       row moves to another quarter.
     - Unit bench ``fill_bank_tb`` (mapping, corners in four banks, unique
       addresses). ``test=workload`` point rate.
   * - R3
     - A reset of one domain alone fakes a start. An AXI reset in mid-batch
       clears the start toggle while the core copy stays 1, so the core sees
       a second start with reset configuration. A core reset alone after a
       start starts a batch that nobody asked for.
     - high
     - Start and done cross as level request and acknowledge, idle on both
       sides after reset. Each domain sees the other's synchronized reset,
       which cancels a start in flight.
     - ``test=reset_core``, ``test=reset_axi``, ``test=reset_both``: each
       reset in each cycle of a start and a done transfer, and an access in
       the first cycle after it.
   * - R4
     - ``rst_n`` falls 200 ps after edge k with ``box_valid`` and
       ``box_ready`` high. The proposal unit retires box 37 at edge k + 1
       while the skid register, already in reset, drops it. A fill burst cut
       at beat 200 of 512 runs on into the next window.
     - high
     - Ready and valid pins gated by the asynchronously asserted reset. The
       DMA channel, proposal unit and mask head share ``rst_n``, which the
       integration notes state.
     - ``test=reset_core``, ``test=reset_both``: a reset in mid-transfer on
       every port, no transfer taken during it, the next batch exact.
   * - R5
     - Box (0, 0, 6, 2047) on a 2048-pixel image is P2 (area 12,282) and
       511.75 map rows tall. Its bins are 73 rows and their samples span
       about 56 rows against a window of 32. Box (0, 0, 4095, 4095) at P5 on
       a 128-pixel map has a bin row 128 columns wide. Neither has a window.
     - high
     - A bin row too wide for a window is cut into column runs. A bin that
       does not fit alone is processed one sample point per sub-window pass
       on lane 0, which keeps its accumulators until the last point.
     - ``test=oversize``.
   * - R6
     - (1024.0, 300.0, 1024.0, 340.0) has width 0, a 2 x 0 grid and no
       reciprocal for a count of 0. (300, 200, 250, 260) wraps to about
       4046 pixels wide and lands at P5.
     - medium
     - Width and height taken as at least one pixel before level, grid and
       count.
     - ``test=degenerate`` (cases ``degenerate`` and ``offmap``),
       ``test=mixed``.
   * - R7
     - (0, 0, 32, 32) and (200, 88, 232, 120) at P2 pack into one window of
       31 rows x 15 quads, 465 fill beats for 392 points, so all 64 passes
       run at 0.84 points a cycle.
     - high
     - First a fill limit on packing, then no packing at all (C1). Each box
       now has its own windows, and the pair needs 216 fill beats for 1,568
       points over 4 groups (reference model, case ``sparse``).
     - ``test=sparse`` (cycles per pass), ``test=workload``.
   * - R8
     - Pooled 14 with a 48-pixel P2 box gives 1 x 1 grids, so eight lanes
       close two bins a cycle. A read-modify-write of the output buffers
       takes them at 0.5 a cycle and holds the lanes to 0.5 points a cycle.
     - medium
     - Whole 64-bit words written with no read, first through a combining
       buffer and then by lanes that compute both bins of a pair (C2).
     - ``test=pooled14``: point rate and every record.
   * - R9
     - The lane table was miscomputed. The plan's own model gives 1.31
       points a cycle at 7 lanes and about 1.15 at 6, not 1.4 and 1.25, and
       the rule "nearest 80,000 cells" could pick 6 lanes, or 9 outside a
       4 x 2 array.
     - medium
     - Table recomputed in the specification (1.32 at 7 lanes, 1.17 at 6).
       ``LANES`` from 7 to 10, nearest 80,000 cells, and the lane array
       follows ``LANES``.
     - Cell count per lane in run 012 (8,427 cells from 5 to 6 lanes,
       10,443 from 6 to 7).
       ``test=workload`` at the chosen ``LANES``.
   * - R10
     - Counted from the clock pin, 270 ps of clock latency plus clock to
       output and the pin load give 362 ps against the 330 ps result budget,
       and the north-edge registers sit 20 to 46 um from their pins.
     - medium
     - Not a fault as stated. Port delays count from the mean clock arrival
       at the registers, and the insertion delay is published in the Liberty
       view. Port registers stay within 30 ps of the mean and at their pins,
       the fill registers in the channels of the bank row.
     - Sign-off port budgets and port-register skew at both corners in
       run 015 (14.9 ps worst against 35.15 ps). The distance from port
       registers to their pins is not checked on its own.
   * - C1
     - Packing several boxes of one key into a window ties the footprint,
       the bin pairs and the result order of a pass to the mix of boxes in
       it, and R7 showed that packed windows can be fill-bound.
     - change
     - No packing. Each box is cut into its own blocks of whole bin rows or
       column runs, and each (block, group) is one pass with its own fill
       request.
     - ``test=straddle``, ``test=sparse``, ``test=workload``.
   * - C2
     - The combining buffer of the plan waits for bins 2k and 2k + 1 from
       different lanes and writes a last odd bin with a zero partner, and
       its 16 entries had to cover every unpaired bin in flight.
     - change
     - Each item holds two bins of one block and its lane writes their word
       itself, so the combining buffer is gone. ``res_keep`` marks the
       slots of a beat that hold bins, because a block can start at any bin
       and end on an odd count.
     - ``test=pooled14``, ``test=straddle``, ``test=mixed``.
   * - C3
     - See S3.
     - change
     - ``reset_sync`` gives an asynchronous pin output, used only to gate
       ready and valid pins, and a synchronous output for every other flop
       and for the other domain. Minimum reset 8 ``aclk`` cycles.
     - ``test=reset_core``, ``test=reset_axi``, ``test=reset_both``.
       Four-state simulation after reset (``xcheck_tb``).
   * - S1
     - A box 78 wide and 156 high at P2, pooled 7, 4 groups, is cut into
       blocks of bins 0 to 34 and 35 to 48. Pairs counted from bin 0 of the
       box put bins 34 and 35 in one item across two windows.
     - high
     - Pairs are formed from the first bin of each block, and each pass is
       sent on its own, with ``res_keep`` for a partial last beat.
     - ``test=straddle``.
   * - S2
     - A START accepted over AXI4-Lite and handed to the core when ``rst_n``
       falls is never acknowledged, so its write response never comes and
       the bus hangs.
     - high
     - The AXI4-Lite readies are held low during either reset, from the
       falling edge for an AXI4-Lite reset and within 3 ``aclk`` edges for a
       core reset (C4), and a START cancelled by a core reset gets SLVERR.
     - ``test=reset_core`` (core reset in each cycle of a start transfer,
       an access across the reset).
   * - S3
     - Each reset reached the other running domain, and the flops of its
       own, with an asynchronous assertion. A request and its acknowledge
       could then clear in different cycles, or a flop go metastable, while
       the other domain kept running.
     - high
     - Every flop resets from the synchronous copy of its domain's reset,
       and the other domain samples only that copy (C3).
     - ``test=reset_core``, ``test=reset_axi``, ``test=reset_both``, each
       reset in each cycle of a transfer between the clocks. Clock-domain
       crossing check at sign-off (run ``signoff-1`` found the pins gated by
       the asynchronous copy still read by handshake flops, fixed by C4).
   * - S4
     - (1200, 1200, 1260, 1260) on a 1024-pixel image lies wholly off its
       256-pixel P2 map. Clipped to the map, its footprint has no rows, so
       the fill request asks for no beats and the pass waits for a fill that
       never ends.
     - high
     - Windows are clamped to the map edge, so every fill has at least one
       row and one quad. Every point of such a box is zeroed and its bins
       are 0.
     - ``test=degenerate`` (case ``offmap``).
   * - C4
     - The skid buffers and the AXI4-Lite handshakes read the pins after
       their gating by the asynchronous reset, so a falling reset pin reached
       flops of both domains unsynchronized (sign-off ``crossings``). Gating
       the AXI4-Lite readies with the core reset at once cannot be made safe:
       the slave would take or miss an address in a different cycle from the
       master. A DONE set in the two edges after the AXI4-Lite reset pin fell
       was cleared by the synchronous copy and lost (``test=reset_axi``).
     - change
     - The asynchronous reset gates only the pins of its own domain. The
       handshakes read the registers behind the pins. A core reset reaches
       the AXI4-Lite readies through its synchronous copy, within 3 ``aclk``
       edges, and a START taken in that window gets SLVERR. The core ends a
       done transfer only after the acknowledge has held for 8 ``clk``
       cycles, so an AXI4-Lite reset in that window leaves DONE to be set
       again.
     - ``test=reset_core``, ``test=reset_axi``, ``test=reset_both``.
       Sign-off ``crossings``.
   * - C5
     - The first synthesis at 8 lanes gave 111,038 cells against the planned
       80,000. The lane came out at about 9,000 to 11,000 cells against 6,500,
       and the box sorter at about 12,000 against 6,000, because its two
       256-entry order tables are flops.
     - change
     - ``LANES`` is 7, the count nearest 80,000 cells in the range 7 to 10.
       The sustained workload still needs at least 1.2 points a cycle.
     - ``test=workload`` (``FIGURE point_rate``). Synthesis cell count in
       the run records.
   * - C6
     - With about 22,500 flops, 16 chains of at most 1,100 flops cannot hold
       the design.
     - change
     - 16 chains of at most 1,500 flops, chain 15 for the ``aclk`` domain.
       Shift time grows to 1,500 cycles of 5 ns a pattern.
     - Floorplan and scan check (``make check``). Scan shift simulation
       (``make scan-sim``).
   * - C7
     - The lane count of C5 rested on the model's table, which gives 1.17
       points a cycle at 6 lanes. The testbench measured 1.443 at 7 lanes
       against the table's 1.32, and 1.301 at 6 lanes (82,248 cells).
     - change
     - ``LANES`` is 6, the count nearest 80,000 synthesized cells among
       those whose measured sustained-workload rate reaches 1.2. Five lanes
       give 1.129. The outline was derived again at 56% starting
       utilization.
     - Run 012 (bench ``test=workload`` and ``test=pooled14`` and synthesis
       at 5, 6 and 7 lanes). ``test=workload`` at sign-off.
   * - S5
     - ``rst_n`` falls just before the edge at which the last result beat
       would be taken with ``res_ready`` high. ``res_valid`` is already low
       at the pin, but the logic behind it runs for two more edges, counts
       the beat and raises the done transfer. If the AXI4-Lite domain took
       it, DONE and ``irq`` would be set for a batch whose last beat never
       left the block.
     - none
     - Not a fault. The done transfer rises at the edge at which the core
       reset's synchronous copy reaches the AXI4-Lite domain, and that
       domain takes no done transfer while it sees the copy low, so DONE is
       never set. With that check removed from a copy of the RTL the test
       fails at the cycle of the last beat.
     - ``test=reset_core`` (its last-beat sweep: ``rst_n`` falling in each of the 13 cycles
       around the last beat at four phases of the cycle, DONE and ``irq``
       checked against the beats accepted at the pins).
   * - S6
     - ``aresetn`` falls during the 8 ``clk`` cycles in which the core
       holds the done transfer after DONE was set. The interface said only
       that DONE "may" be set again, and ``irq`` can rise twice for one
       batch.
     - medium
     - The interface now states the outcome for each edge: DONE is set
       again exactly when ``aresetn`` falls less than 4 ``clk`` cycles after
       the ``aclk`` edge that set it, and ``irq`` rises again only after
       IRQ_ENABLE is written.
     - ``test=reset_axi`` (its done-transfer sweep: ``aresetn`` after each of the 15 ``clk``
       edges from the one that sets DONE, at eight phases, DONE and ``irq``
       rising edges checked against that rule).
   * - S7
     - ``rst_n`` falls just before the edge at which the core takes a START.
       The core takes it, the AXI4-Lite side answers OKAY, and the core's
       logic resets two edges later.
     - none
     - Not a fault. The core took the START before its logic reset, so the
       batch started and the reset ended it, as it ends any running batch.
       A START that the core has not taken when the synchronous copy
       reaches the AXI4-Lite side gets SLVERR and starts no batch.
     - ``test=reset_core`` (core reset in each cycle of a start transfer).
   * - S8
     - After a START answered SLVERR, a start request left raised would
       start a batch once the core reset ends.
     - none
     - Not a fault. The interface states that a START cancelled by a core
       reset starts no batch, and the request is dropped with the SLVERR
       response.
     - ``test=reset_core`` (no fill request after the reset).
   * - S9
     - On release the pins are ungated two edges before the logic. A ready
       register that reset to 1 would let the master complete a write that
       the logic drops.
     - none
     - Not a fault. Every ready and valid register resets to 0, so no pin
       shows a handshake until the logic runs.
     - ``test=reset_axi``, ``test=reset_core``, ``test=reset_both`` (an
       access offered in the first cycle after each reset).
   * - S10
     - ``irq`` is not gated by ``aresetn``, so a DONE set in the edges after
       the pin falls can give an ``irq`` pulse during the reset and a second
       one after it for the same batch.
     - low
     - Stated with S6: ``irq`` rises once before the reset, and again only
       after IRQ_ENABLE is written and DONE was set again.
     - ``test=reset_axi`` (done-transfer sweep).
   * - S11
     - A DMA burst half delivered when ``rst_n`` falls could be replayed into
       the next batch's first window if the DMA were not reset.
     - none
     - Not a fault of the block. The interface and the integration notes
       require the DMA channel, the proposal unit and the mask head to share
       ``rst_n``, so a cut transfer is dropped on both sides.
     - None in the block's bench; an integration requirement.
   * - S12
     - C6 raised the plan's chain limit from 1,100 to 1,500 flops. At 6
       lanes 20 chains of at most 1,100 would hold the 20,643 scan flops,
       at the cost of 8 more pins.
     - low
     - Kept. The plan's 16 chains and their pins stay, and the longest
       chain is 1,364 flops, 6.8 us a pattern at 200 MHz.
     - ``make check`` (chain lengths), ``make scan-sim``.
   * - S13
     - At pooled size 14 six lanes measure 1.156 points a cycle, below 1.2.
       The measured 1.301 at pooled 7 lies above the model's ceiling of
       1.28 without fill, which zeroed points (no reads) could explain.
     - low
     - Not a miss. The target applies to the sustained workload at pooled 7.
       Of its 111,573 points 5,583 (5.0%) are zeroed, so the points that read
       the banks still run at 1.236 a cycle, and counting box intake and
       sorting (about 1,400 cycles) gives 1.280.
     - ``test=pooled14`` (``FIGURE pooled14_point_rate``), run 012.
   * - S14
     - The units table of the specification kept the plan's estimates
       (lane 6,500, box sorter 6,000) beside synthesis figures half as
       large again.
     - low
     - The table is marked as the plan's estimate, and the text beside it
       gives the synthesized figures.
     - Run 012.
   * - S15
     - The outline text kept figures of the earlier outline: 170 um left by
       the keep-out, 182 west pins over 176 um, and a least width of
       197.8 um that its own sum does not give.
     - low
     - Corrected to the 6-lane outline: a 169.8 um bank row with nine
       channels, 174.3 um free beside the keep-out, a least width of
       197.6 um and a 203 um west edge.
     - ``make check`` (bank row, keep-out, pin edges).
   * - P1
     - An ICGx1 cannot drive the macro clock pin. Into the 25 fF pin and
       its stub, 33 to 53 um from the bank, it gives about 190 to 260 ps of
       clock slew at TT against 60 ps, and about 400 ps at SS.
     - high
     - The gate sits ahead of the BUFx12f that drove the macro in release
       1.0, and both are placed beside a leaf buffer, so the macro pin
       keeps its strong driver and wire. Placement estimates after the tree
       of the first 1.1 layout give the BUFx12f an input slew of 23 to
       27 ps at TT (9 ps in release 1.0) and leave the macro pins within
       about 4 ps of the release estimates. Release 1.0 measured 57.5 ps at
       bank 2 (run 017), so the limit is not shown to hold.
     - Clock-pin slew at TT in the release 1.1 sign-off run. Flow clock
       report (``make clocks``) per macro (see P6).
   * - P2
     - The gate delays the macro clock. A macro clock 50 to 70 ps late at
       FF lets the next address and data reach the macro inside its 50 ps
       hold window, so a fill write lands at the wrong word, and 110 to
       160 ps late at SS takes that much from the SRAM-to-crossbar path
       (edge 3 to 4).
     - high
     - The gate is fed from the input net of the leaf buffer's parent, one
       level earlier than the release 1.0 buffer, so gate and buffer stand
       in for two tree stages. On placement estimates after the tree, the
       bank clocks lie +30 to +51 ps from the mean register arrival at SS
       (release 1.0, run 017: +30 to +43) and +24 to +46 ps at FF (+29 to +39).
       Hold at FF on the 894 macro inputs is +12.6 ps worst (+11.5), with
       81 hold buffers directly ahead of macro pins (600). The SRAM to
       crossbar setup at SS is +113.5 ps worst (+124.0).
     - Hold at FF on the macro inputs and setup at SS on the SRAM to
       crossbar paths in the release 1.1 sign-off run. Macro clock arrival
       per corner in the flow clock report (``make clocks``), after P6.
   * - P3
     - The box list (``in_fire | fetch_valid | serve_valid``) and the output
       buffers (``write_valid | read_enable``, ``read_enable`` from the
       combinational ``issue``) have no registered enable. A registered copy
       opens the gate one edge late, so a box or a bin pair is never
       written and streamer reads are never clocked.
     - medium
     - Each gate takes its macro's own ``ce_in``, timed as a clock-gating
       check against the gate's clock pin, which arrives about 57 ps before
       the mean at SS. Estimated after the tree, the worst gate enable has
       +143.9 ps setup at SS (output buffer 1) and +69.6 ps hold at FF. The
       macro sees an edge exactly when ``ce_in`` was high before it, so its
       reads and writes are those of release 1.0, and only ``rd_out``
       differs: it holds after an edge without a read, where the model gave
       unknown. No consumer takes it then (see P7).
     - Sign-off bench group on the changed RTL: 16 of 16 pass, with the
       point rate of release 1.0, 1.3013 (``test=workload``). Four-state
       run after reset (``make xcheck``) passes. Equivalence of the final netlist with the gates taken as
       enables in the release 1.1 sign-off run.
   * - P4
     - The port-register step of the tree moves a register more than 20 ps
       from the mean onto an ungated leaf without looking at its own clock
       net. On the 1.1 tree the 129 ``u_fill_skid.skid_data`` and 65
       ``u_box_skid.skid_data`` registers take their data from the pins and
       sit behind gates from synthesis, as in release 1.0. Moved, such a
       register would load every cycle and lose the beat held in the skid
       register while the output is stalled.
     - medium
     - The step leaves any register whose clock net is not an ungated leaf
       where it is, and says so in the log, so the gated skid registers
       keep their gates and a port-skew miss on one of them is left to the
       tree. Neither layout needed a move (0 moved, 0 left), so the new
       branch has not yet run on a case.
     - Equivalence of the final netlist with the RTL and the bench run with
       ``res_ready`` held low under traffic, in the release 1.1 sign-off
       run. Port-register window in the flow clock report (``make
       clocks``).
   * - P5
     - The wrappers tie the gate's test enable low, against the rule that
       every ICG takes ``scan_en``, because ``box_sorter`` cannot get a new
       port. The scan-flop swap of the floorplan step connects the test
       enable of every ICG to ``scan_en``, so on the 1.1 floorplan all 19
       SRAM gates take ``scan_en`` and the wrapper comment describes a
       netlist that is never built.
     - low
     - Not a fault of the netlist. It follows the specification, so in
       shift every macro is clocked on every shift edge, as in release 1.0,
       and in capture the gate follows ``ce_in`` from scan flops. No scan
       flop lies behind these gates, so chain coverage is unchanged, and
       the equivalence proof holds ``scan_en`` at 0. The wrapper comment now
       says that the layout joins the test enable to ``scan_en``.
     - Floorplan and scan check (``make check``) and scan shift simulation
       (``make scan-sim``) on the release 1.1 layout.
   * - P6
     - The clock report's new macro lines pick the macros by the timer's
       ``is_macro`` property, which is 0 for the SRAM instances. All 19
       macro clock pins are among ``all_registers -clock_pins`` on the 1.1
       tree, and none is picked, so the report prints no macro line and the
       arrival and slew comparison of P1 and P2 is never made.
     - medium
     - The report finds the macros by their master (a block) and fails
       unless it prints a line for each of them. On a copy of the layout
       with one bank clock unconnected it fails with "18 reported of 19
       macros" (``make clocks-bad``).
     - Flow clock report (``make clocks``) with 19 macro lines at each
       corner. ``make clocks-bad``.
   * - P7
     - The memory models give ``rd_out`` unknown after an edge without a
       read, so that a consumer that samples it then shows up in a
       four-state run. Behind the gate the model no longer sees such an
       edge. In the output buffers a rewind (``beat_valid`` high,
       ``beat_ready`` low) issues no read, and in the next cycle
       ``beat_data`` is a stale word from ``rd_out`` that no run could now
       tell from a fresh one.
     - low
     - Not a fault of the present RTL. Every consumer takes ``rd_out`` only
       in the cycle after a read: the crossbar's ``lane_word_data`` is used
       with ``lane_word_valid``, the box list loads ``load_box`` on
       ``read_valid`` or ``read_serve``, and the result unit uses
       ``beat_data`` and ``low_word`` only on ``returned_valid``. The
       release 1.0 bench, with the ungated model, passed on the same
       consumers, which release 1.1 leaves unchanged.
     - Bench and four-state runs of release 1.0 (run 015), whose wrappers
       have no gate.
   * - P8
     - Gates are fed from parent nets, which several banks share, and their
       loads join after the tree is balanced. On the 1.1 tree banks 3, 7,
       11 and 15 hang on one net, and two more nets take four banks each.
       Bank 3, 55 um from its leaf, was the latest macro at every corner
       on a layout of run 019 built before step p4 placed each gate and
       its driver at the macro pin (+51.2 ps from the mean at SS, 9 ps later
       than any bank in release 1.0); the run record kept no per-bank
       figure of that layout, so which of p1 to p3 it was is not recorded.
       On the released layout (p9 of run 019, and runs 020 to 022) the
       banks arrive +7.5 to +27.0 ps from the mean at SS.
     - low
     - None now. The gate clock pins see at most 42 ps of slew at SS on
       the estimates. Should P1 or P2 fail, a feed net is to take at most
       one or two gates, as each leaf already takes one.
     - Flow clock report (``make clocks``) per macro, after P6. Release
       1.1 sign-off run.
   * - P9
     - ``rst_n`` falls while a bank holds a write for the next edge. The
       gate has latched ``ce_in`` high in the low phase, so the macro still
       writes at that edge, and from the next edge every ``ce_in`` is 0 and
       the macros see no edge for the rest of the reset.
     - none
     - Not a fault. The macros take exactly the reads and writes of
       release 1.0 during and after a reset, and their contents after a
       reset are not defined in either. Every enable resets to 0 through
       the synchronous reset, so the first read after a reset clocks the
       macro as any other.
     - ``test=reset_core``, ``test=reset_both`` (a reset in mid-transfer,
       an access in the first cycle after it). Four-state run after reset
       (``make xcheck``).
   * - G1
     - A port path is more than a pin register and a short wire. In the
       release 1.1 layout, ``box_last`` keeps 116.7 ps of its 401 ps budget
       at SS, so about 284 ps of it go inside the block, which is more than
       the 252 ps that the results inputs get at 625 ps. Past their skid
       registers, ``res_ready``, ``fill_valid`` and ``box_valid`` drive
       enables and counters. Measured (run 023): on the 1.1 layout at 625 ps the port
       inputs fail in six classes, ``box_valid`` into ``box_open`` by
       -56.8 ps (14 cells, 307 ps of cell delay from the pin), ``fill_valid``
       into the fill skid data enables by -51.0 ps (170 endpoints) and
       ``res_ready`` into the result skid by -47.3 ps (90 endpoints).
     - medium
     - Port paths are classes of their own in the measurement. The
       1,600 MHz layout is synthesized for 625 ps and repaired by the flow,
       which brings the same paths to 162 to 242 ps of cells from the pin:
       ``fill_*`` to the fill skid +6.2 ps, ``box_*`` +7.1 ps and ``res_*``
       +10.3 ps on the flow's extraction (run 024). No logic was moved
       behind the skid registers, since cells and placement closed every
       port class; the pin stage and the skid buffers are unchanged.
     - Measurement runs 023 (``make measure``, ``make measure-layout``) and
       024 (``make measure-own``); sign-off port budgets and slack of
       ``anvil_rae_1600`` at SS in run 026 (sdc and slack pass; the worst
       setup path of the grade, +9.7 ps, runs from ``fill_data[67]`` into
       the fill skid), and the same in the release run 027.
   * - G2
     - At 1,250 ps the AXI4-Lite clock is 156 ps shorter, twice the core's
       loss. Screened with the core's 78 ps, an ``axi_clk`` path with 120 ps
       of slack in 1.1 would be counted as passing, yet it misses by 36 ps.
     - low
     - Each clock is screened by its own loss (``CLASS_SCREEN`` of
       ``scripts/path_classes.tcl``): core paths and crossings 78 ps,
       ``axi_clk`` paths and AXI4-Lite ports 156 ps. On the 1.1 layout the
       screen reading at 703 ps and the direct reading at 625 ps list the
       same 1,931 endpoints in the same 23 classes, none of them on
       ``axi_clk``.
     - Measurement run 023 with AXI4-Lite classes counted; sign-off timing
       of ``anvil_rae_1600`` in runs 026 and 027 (42 slack items pass).
   * - G3
     - ``design.json`` gives clocks of 0.703 and 1.406 ns, and the bench
       runs at the period of its first clock. Named by ``anvil_rae_1600``,
       it would make the power workload run at 703 ps while the
       constraints say 625 ps, and the power check refuses that mismatch.
     - low
     - ``designs/anvil_rae_1600.json`` names the same RTL, bench and case
       files with clocks of 0.625 and 1.25 ns and the grade's constraints.
     - Sign-off power and bench checks of ``anvil_rae_1600`` in runs 026
       and 027 (the workload runs ``clk`` at 0.625 ns and ``aclk`` at 1.25 ns, as
       the mode signs them off).
   * - H1
     - The SLVT target contradicts the hold-buffer target. Removing 2,985
       LVT buffers from 93,716 cells with 9,990 SLVT raises the share from
       10.66% to 11.01%, and 3,694 from the 1,600 MHz grade raises 17.23% to
       17.90%, both "above release 1.2" with no SLVT cell added.
     - medium
     - SLVT is held as a cell count: at most 9,990 and 17,033, the share
       within the flow's 20% aim. The first layouts with the macro clock
       plan came out at 10,436 and 20,000 SLVT cells (run 029, attempt a3),
       since setup repair turned more cells to SLVT on a tree whose upper
       nets the plan had loaded. With a small feed buffer, setup repaired
       again after the plan's second pass, and SLVT cells with 30 ps of
       setup slack at global route given back to LVT
       (``flow/vt_recovery.tcl``), the layouts hold 6,602 and 11,392
       (6,596 and 11,380 in the closing runs 030 and 031).
     - ``make check-vt`` on both layouts, count and share (run 029, and the
       closing runs 030 and 031).
   * - H2
     - The macro clock advance leaves out the flow's 5 ps hold margin, so
       each of up to 894 macro input pins at 0 ps of derived slack still
       gets a buffer. The plan also called the 50 ps window derated, but the
       constraints derate only the macro's cell delay, not its hold check.
     - medium
     - The lead is derived in the specification (Macro clock arrival) from
       the 50 ps window (not derated), the 8 ps uncertainty, the derate
       spread of the unshared clock path, the 5 ps margin and a 5 ps
       allowance for the extraction gap, which run 028 measured at up to
       4.4 ps at the macro inputs, less the launch path's clock-to-output
       at FF (35.6 ps at least): about 40 ps. The flow moves each macro's
       gate until its worst input's hold slack covers margin and gap.
       Macro-input hold buffers fell from 3,511 and 4,472 to 77 and 65 on
       the layouts of run 029 (attempt a3).
     - Hold at FF on the 894 macro inputs, with the buffers left on them,
       on the flow's and on sign-off's extraction (``make macro-timing``,
       ``make macro-timing-signoff``), per grade, in runs 029, 030 and 031.
   * - H3
     - The target rests on the larger of two conflicting counts. Run 019's
       own figures bound scan links at about 1,300 buffers (3,606
       cross-leaf links, 13% failing, 2.8 buffers each), so if row P2's 81
       buffers at macro pins is right the levers reach far less than half,
       and if run 019's 4,000 is right the macro lever alone must remove
       about 1,700.
     - medium
     - The classification (run 028) counts 3,511 and 4,472 buffers on
       macro inputs, 59% and 61% of all; row P2's 81 counted only buffers
       whose output net reaches a macro pin (94 and 142 such), since the
       chains sit between the launching register and the inverter that
       drives the pin. Scan links hold 337 and 347. An advance of 40 and
       50 ps frees 3,214 and 3,936 macro-input buffers, more than the
       2,985 and 3,694 that half asks for, so the target stays at half of
       release 1.2 (2,984 and 3,693).
     - Classification run 028 of both release 1.2 layouts with the
       committed count (``make hold-count``, ``make hold-classes``); the
       same count on every layout of runs 029 to 031.
   * - H4
     - The margins row limited nothing: "a larger loss stands in the run
       record" would let the 1,600 MHz grade go from +9.7 to +0.1 ps of
       setup with a note.
     - low
     - The 3 ps is a limit of the job: setup at SS and hold at FF at least
       +15.3 / +1.9 ps (``anvil_rae``) and +6.7 / +1.6 ps
       (``anvil_rae_1600``) in func, and the recorded shift figures less
       3 ps. The first plan layouts missed func setup (+5.8 and +5.9 ps on
       port paths, run 029 attempt a3) and were not kept.
     - Sign-off timing of both grades (``signoff run --only slack`` on each
       candidate layout in run 029; the closing runs 030 and 031).
   * - H5
     - The plan held port registers to 5% of the period (35.15 and
       31.25 ps), looser than the specification's 30 ps; the 1,600 MHz
       grade is at 27.1 ps and the tree change retaps gates beside the fill
       port registers.
     - low
     - The flow clock report fails a port register of either clock that
       lies more than 30 ps from its clock's mean arrival at SS or FF;
       sign-off's own bar is 5% of the period. The plan hangs the macro
       gates on feed buffers higher in the tree, away from the fill port
       registers' leaves.
     - Flow clock report (``make clocks``) of both layouts at SS and FF in
       runs 029 to 031, against 5% of the period, and in run 035 against
       30 ps; ``make clocks-bad`` rejects an AXI4-Lite port register at
       +53 ps in both grades (run 035).
