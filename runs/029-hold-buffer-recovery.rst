029 Hold-buffer recovery, attempts and the layouts of release 1.3
=================================================================

The classes of run 028 set the order of work: macro inputs first (59% and
61% of the hold buffers), then the rest. Each attempt was judged at global
route on both grades, from the release 1.2 placement (the placement stage is
unchanged), with the flow's own scripts and the stage stopped after the
repair on global routes; the two that looked right went on to a routed
layout and ``signoff run --only slack,electrical`` (own ``--out``). The
count is ``scripts/hold_count.py``'s; global-route counts are names in the
stage database, classes are ``scripts/hold_classes.py``'s on placement
estimates. RTL, outline, pins, constraints, uncertainties, derates and the
5 ps hold margin were the same throughout.

Attempts
--------

Hold buffers at the clock-tree stage and after global route, flow setup
slack after global route (ps), and SLVT cells, for ``anvil_rae`` /
``anvil_rae_1600``:

==== ====================================== ============= ============= ========= =============
id   change                                 clock tree    global route  setup     SLVT
==== ====================================== ============= ============= ========= =============
1.2  release 1.2 (run 026)                  4,907 / 6,271 5,969 / 7,387 (+10.4 /  9,990 /
                                                                        +3.96)    17,033
a1   gate moved up the tree, at most three  3,019 / 3,819 3,741 / 5,055 +7.8 /    -
     levels, until the worst input's hold                               +1.6
     slack covers margin and gap
a2   plan again after setup repair; a level 3,009 / 4,382 4,111 / 5,235 +6.5 /    -
     that leaves setup into the macro or                                +1.9
     at the gate's enable under 20 ps at SS
     is taken back; at most five levels
a3   a BUFx8 feed buffer beside the tree    1,464 / 2,030 2,646 / 2,919 +10.2 /   10,436 /
     buffer drives the wire to the gate;                                +6.8      20,000
     at most six levels
a4   BUFx4 feed buffer; setup repaired      1,540 / 2,220 2,455 / 3,118 +7.3 /    10,054 /
     again after the second pass                                        +6.6      15,863
a5   SLVT cells with 30 ps of setup slack   1,540 / 2,220 2,455 / 3,118 +7.5 /    6,602 /
     or more back to LVT at global route                                +6.6      11,392
a6   buffers on the reset pins' paths to    same          same          same      6,596 /
     the outputs set to BUFx12f                                                   11,380
==== ====================================== ============= ============= ========= =============

The release 1.2 setup figures in brackets are those after detailed routing,
as its route stage printed them.

a1
   Macro-input buffers fell from 3,511 to 1,115 (1,422 MHz), but those that
   were left sat on macros whose worst input had been met before setup
   repair: the repair's faster cells took back 10 to 20 ps of hold slack at
   the macro inputs.
a2
   The second pass met every macro, yet the port class grew from 1,188 to
   2,016 buffers and the 1,600 MHz grade's clock crossings from 201 to
   437. The gates, each with its 2.14 fF clock pin and up to 100 um of
   wire, hung on upper tree nets (five banks on one level-2 net at
   1,600 MHz), and every register below those nets arrived later.
a3
   A feed buffer beside the tree buffer leaves the tree's upper nets one
   0.8 fF input. Macro-input buffers fell to 77 and 65 and the totals met
   half of release 1.2 in both grades (2,646 and 2,919). The routed layouts
   missed two other targets: sign-off setup at SS was +5.8 ps
   (``box_valid`` into the box skid) and +5.9 ps (``res_ready`` into the
   result skid), against +15.3 and +6.7; and SLVT rose to 10,436 and
   20,000. Register clock arrivals at SS had moved by +7.4 ps (box sorter),
   +7.3 ps (scheduler) and +1.0 ps (lanes) against release 1.2 in the
   1,600 MHz grade, so setup repair swapped 26,157 cells at the tree stage
   (20,467 in release 1.2) and 8,174 at global route (2,849).
a4
   A BUFx4 feed (0.53 fF) and one more setup repair after the plan's
   second pass, so that the routes start from a repaired tree. Routed,
   sign-off read setup +16.5 / +8.9 ps and hold +4.9 / +7.0 ps; SLVT was
   still 64 cells over in the 1,422 MHz grade (10,054).
a5
   Most SLVT cells that setup repair makes at the tree stage no longer sit
   on late paths once the hold buffers and routes are in. Given back to LVT
   where 30 ps of setup slack remain, 3,452 and 4,471 cells returned. Flow
   setup after global route was unchanged (+7.5 / +6.6 ps); sign-off read
   setup +16.1 / +9.0 ps and hold +4.9 / +7.2 ps at func. The shift mode's
   worst setup path, ``rst_n`` to ``box_ready`` under its maximum delay
   (a 1 ns window), read +627.0 / +652.1 ps against +617.0 / +716.0 in
   release 1.2: repair had sized that path's buffers down on its 600 ps of
   func slack, where release 1.2 had left three BUFx12f.
a6
   Those buffers are set to BUFx12f at global route and kept from resizing
   (``flow/reset_paths.tcl``): the 1,600 MHz shift figure rose to
   +701.5 ps, still 11.5 ps under release 1.2's +716.0 less 3 ps, because
   repair had also put three slew buffers on the chain (six BUFx12f in a
   row, against three). This is the layout of the closing sign-off run 030
   (design commit 254cace).
a7
   The slew buffers that repair put on those paths are taken out before
   the sizing (commit b4f2b44, after the design commit of run 030): four
   on each grade. On the flow's extraction the shift path then reads
   +757.6 ps (1,600 MHz) and +760.7 ps (1,422 MHz), where the same timer
   gives release 1.2 +710.4 ps; hold buffers (2,455 / 3,118) and SLVT
   (6,596 / 11,380) are unchanged. Not signed off yet: this layout is the
   candidate for the next closing run (``tb/pending``, shift_setup_1600).

Classes before and after
------------------------

Buffers by class on the release 1.2 layouts (run 028) and on the layouts of
a6 (the final layouts of run 030, ``make hold-classes``), with the median
slack without them and how many sit on paths that still need them:

================================ =============== =============== =============== ===============
class                            1,422 MHz 1.2   1,422 MHz 1.3   1,600 MHz 1.2   1,600 MHz 1.3
================================ =============== =============== =============== ===============
macro inputs, banks              3,216           184 (+33.6, 0)  3,852           217 (+20.3, 19)
macro inputs, box list           285             1               287             7
macro inputs, result buffers     10              8               333             25
ports                            1,197           992             931             865
scan ports                       21              21              25              22
scan links                       337             324             347             343
functional, parting above leaves 827             832             1,404           1,428
functional, same leaf            1               0               1               27
clock crossings                  75              93              201             179
untimed in both modes            0               0               6               5
total                            5,969           2,455           7,387           3,118
================================ =============== =============== =============== ===============

Stage that inserted them: clock tree 1,540 and global route 915 in the
1,422 MHz layout (release 1.2: 4,907 and 1,062), 2,181 and 937 at
1,600 MHz (6,271 and 1,116); the routed ECO inserts none. The bank-input
buffers that remain were inserted by setup repair's own hold fixing before
the plan's second pass moved their macros earlier; their paths keep +33.6
and +20.3 ps (median) without them on the final extraction. The port,
scan and functional classes are within a few per cent of release 1.2:
no lever of this release acts on them (the scan order, chains and the
tree's clustering are unchanged), and most of the scan and functional
buffers sit on paths that the final extraction no longer needs them on,
as in run 028.

Macro clocks
------------

Each macro's gate ended 0 to 12 levels above its first feed over the two
passes. Macro clock arrival at SS against the mean register arrival:

================ ======================= =======================
layout           ``anvil_rae``           ``anvil_rae_1600``
================ ======================= =======================
release 1.2      banks +7.5 to +27.0 ps; banks +6.5 to +54.1 ps
                 all -57.6 to +27.0 ps
release 1.3 (a6) -108.5 to -27.5 ps      -93.3 to -51.4 ps
                 (FF: -63.0 to -17.8)    (FF: -57.3 to -35.9)
================ ======================= =======================

In release 1.2 the 1,600 MHz banks 3, 6, 7, 10, 11 and 14 (+45.0 to
+54.1 ps) all hung on one net, ``clknet_9_1_0_clk``, each gate with about
46 um of wire to its macro; in the 1,422 MHz layout no feed net took more
than four banks (+13.2 to +22.4 ps on the busiest). The spread came from
that shared net's load; the plan's feed buffers take the gates off the
register tree's nets.

Price and gain at the macros (``make macro-timing``, flow extraction, the a5
layouts, whose clock stage a6 shares; release 1.2 in brackets):

============================== ======================= =======================
check                          ``anvil_rae``           ``anvil_rae_1600``
============================== ======================= =======================
hold at FF, 894 macro inputs   worst +13.0, median     worst +9.2, median
                               +42.2 ps (+11.0, +37.6) +35.2 ps
setup at SS into the macros    +195.6 ps (+192.8)      +117.2 ps (+100.8)
setup at SS out of the macros  +258.2 ps (+162.9)      +153.1 ps (+76.2)
setup at SS, 19 gate enables   +142.2 ps (+139.5)      +61.2 ps (+92.3)
============================== ======================= =======================

Setup into the macros did not drop: the hold buffers that left those paths
gave back more than the earlier clock took. The read path gained 95 and
77 ps. The 1,600 MHz result buffer ``gen_write[1]`` stopped at the 20 ps
setup floor of its gate's enable and keeps buffers on its inputs; on its
way back from the floor, the plan leaves the feed buffer in place, which
makes that macro one buffer later than before the plan (a known weakness).

Port registers (``make clocks`` in run 030, a6): ``anvil_rae`` -5.2 to
+6.9 ps from the mean at SS and -2.0 to +4.2 ps at FF; ``anvil_rae_1600``
-11.2 to +15.8 ps and -6.6 to +8.0 ps, within the specification's 30 ps
(release 1.2: 12.9 and 27.1 ps at worst). SRAM clock pin slew at TT 51.0
and 51.7 ps (limit 60 ps, the flow's aim 45 ps; 49.2 and 43.6 ps in release
1.2), one pin over the aim in each grade.
