028 Hold buffers of release 1.2, counted and classified
=======================================================

Before any change for release 1.3, the hold buffers of both release 1.2
layouts were counted and classified with the scripts of commit c79df9b:

``make hold-count hold-classes HOLD_RESULTS=<run 026 build>/flow/results``
   The 1,422 MHz layout of run 026, whose final DEF equals run 027's
   (sha256 33d002a0...).
``make GRADE=anvil_rae_1600 hold-count hold-classes HOLD_RESULTS=<run 026 build>/anvil_rae_1600/flow/results``
   The 1,600 MHz layout of run 026 (final DEF 904754e2..., equal to run 027's).

Both targets read the layouts as they stand and build nothing.

Method
------

``scripts/hold_count.py`` counts as a hold buffer each component of the
final DEF named ``hold<N>`` (the name that the timing repair gives every cell
it inserts against a hold miss) whose master is a buffer; placed cells are
all components but macros, fillers, decaps and taps. It stops on a DEF that
it cannot read; ``make hold-count-bad`` gives it one cut off inside its
components, and it refused it ("has no single COMPONENTS section").

``scripts/hold_paths.tcl`` reads the final layout with its own extraction,
one corner loaded a session, at FF and SS in ``func`` and ``shift`` (four
sessions), and takes up to 20 hold paths through each buffer's output. The
path that the buffer serves is the one with the least slack once the delay
of its own hold buffers is taken out (from the pin ahead of each run of hold
buffers to the pin after it, wire included; the driver's lighter load
without them is not counted). ``scripts/hold_classes.py`` keeps, for each
buffer, the mode and corner where that figure is least (the binding one),
finds the stage that inserted the buffer from the stage databases
(``5_cts``, ``6_route``, ``7_eco``), and classes it by the path: macro input
(by macro and pin kind), port (launched at an input port), scan port, scan
link (SI, by how high the two clock paths part: same leaf, leaves of one
parent, or higher), clock-gate enable, clock crossing (launch and capture
clocks share no point) and functional (D, by capturing unit and where the
clock paths part).

Counts
------

============================= ===================== =====================
                              ``anvil_rae``         ``anvil_rae_1600``
============================= ===================== =====================
hold buffers                  5,969 of 93,716       7,387 of 98,857
                              placed cells (6.37%)  (7.47%)
BUFx2 / BUFx4                 3,824 / 2,145         4,979 / 2,408
inserted at the clock tree    4,907                 6,271
inserted at global route      1,062                 1,116
inserted by the routed ECO    0                     0
binding at func FF            5,819                 7,205
binding at func SS            146                   172
binding at shift FF           4                     4
timed in neither mode         0                     6 (on ``scan_en``)
============================= ===================== =====================

Classes
-------

Buffers by class, the distinct endpoints that they serve, the median slack
that their paths would have without them at the binding corner (ps), and
how many of the buffers sit on paths that would fall below the flow's 5 ps
hold margin without them (needed), for the 1,422 MHz layout (left) and the
1,600 MHz layout (right):

================================ ===== ===== ======= ====== ===== ===== ======= ======
class                            bufs  ends  without needed bufs  ends  without needed
================================ ===== ===== ======= ====== ===== ===== ======= ======
macro inputs, banks              3,216 672   -18.7   3,216  3,852 672   -24.9   3,852
macro inputs, box list           285   74    -28.1   285    287   74    -27.2   287
macro inputs, result buffers     10    9     -1.4    9      333   137   -11.8   330
ports                            1,197 355   -15.4   1,167  931   384   -10.0   803
scan ports                       21    8     -36.6   19     25    7     -35.1   25
scan links, parting above leaves 337   307   +6.4    114    347   306   +6.7    113
functional, parting above leaves 827   702   +8.4    199    1,404 981   +7.2    532
functional, same leaf            1     1     +33.9   0      1     1     +37.6   0
clock crossings                  75    74    +36.5   3      201   103   +30.1   3
untimed in both modes            0     -     -       -      6     -     -       -
================================ ===== ===== ======= ====== ===== ===== ======= ======

The full tables (``build/hold/classes.rpt`` and
``build/anvil_rae_1600/hold/classes.rpt``) give each class by unit and pin
kind with its medians. The bank write-data class of the 1,422 MHz layout
reads: launch clock 174.3 ps (early), macro clock 209.9 ps (late), unshared
parts 38.2 / 54.2 ps, 50.0 ps of macro hold, 57.0 ps of hold buffers a path
and -18.4 ps without them. A typical bank address path at FF: clock to
``addr_q`` 172.4 ps, clock-to-QN 34.7 ps, five buffers (54.8 ps), the
inverter that restores the polarity and the wire, 291.7 ps at the pin; the
macro clock is fed from the same level-8 buffer, through the gate
(21.1 ps), its driver (16.2 ps) and 16.3 ps of wire from the driver 45 um
below the pin, 208.7 ps late; required 247.4 ps with 19.3 ps of
reconvergence credit; slack 44.2 ps, -10.6 ps without the buffers.

Which count is right
--------------------

Macro inputs carry 3,511 hold buffers in the 1,422 MHz layout (59%) and
4,472 in the 1,600 MHz layout (61%), on 755 and 883 of the 894 macro input
pins, all inserted at the clock tree stage. Run 019's "about 4,000 ahead of
SRAM inputs" is the right order; the 81 of review row P2 counted only
buffers whose output net reaches a macro pin: the measurement finds 94 such
buffers (142 at 1,600 MHz), since nearly every chain sits between the
launching register's QN and the inverter that drives the pin.

The second class, ports (1,197 and 931), comes from the port budgets: the
inputs carry 0 ps of outside hold from the mean clock arrival, and the port
registers, placed for setup within the port window, capture up to tens of
ps after that mean at FF. No lever of the release plan touches them: the
constraints and the 30 ps port-register window stay.

Scan links, functional classes and crossings hold 1,240 buffers in the
1,422 MHz layout and 1,953 at 1,600 MHz, but most of their paths keep the
5 ps margin without them on the final extraction (median +6.4 to +36.5 ps):
316 and 648 of them sit on paths that still need them. The rest were put in
against the flow's earlier estimates at the clock tree stage (placement
wires) and at global route.

Target
------

An earlier macro clock frees a macro input's buffers once its slack
without them reaches the margin. Counted per endpoint on these layouts,
an advance of 40 ps frees 3,214 of the 3,511 (1,422 MHz) and 3,607 of the
4,472 (1,600 MHz), and 50 ps frees 3,469 and 3,936. Half of release 1.2 is
2,985 and 3,694 buffers to remove, which the macro class alone holds at an
advance of 40 and 50 ps; the target of the specification therefore stays at
half of release 1.2: at most 2,984 hold buffers in ``anvil_rae`` and 3,693
in ``anvil_rae_1600`` (review row H3).
