011 Second whole sign-off run
=============================

The sign-off command ran whole, with ``--record``, on the layout of run 009
(flow at commit 1135b56, RTL of commit b841086, 92,691 synthesized cells), in
both modes at SS, TT and FF, in 59 minutes on 8 cores. The RTL and the layout
match for the first time (rtl passed), and every fix of run 010 held. It
ended SIGNOFF FAIL on one check:

.. code-block:: text

   FAIL  structure    unread_input: 7 unread inputs not listed under [[allow]] what = "unread_input": s_axi_wdata[14], s_axi_wdata[15], s_axi_wdata[27], ...
   PASS  mutants      all: 90 % (at least 85), 27 of 30 caught; control: 75 % (at least 70), 15 of 20 caught
   PASS  coverage     lines: 99.305 % (at least 90), 1572 of 1583; branches: 98.944 % (at least 90), 656 of 663
   PASS  drc          3 of 3 items passed (the deck ran on 97 of the die's 484 windows)
   SIGNOFF FAIL anvil_rae (not signed off): 27 passed; failed: structure

No register holds those write data bits, which the port buffers of run 008
now show as inputs with no load. They are listed in ``[[allow]]`` with that
reason (commit c12e431), and a structure-only run on the same layout then
passed:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 77 s
           note: unread inputs that are listed: 21

A whole run after that commit has not been made, so no single run has given
SIGNOFF PASS yet.

=============================  ==========  ==========  =========
figure                         run 010     run 011     limit
=============================  ==========  ==========  =========
setup slack, func SS           +19.7 ps    +14.5 ps    >= 0
hold slack, func FF            +4.6 ps     +4.9 ps     >= 0
setup slack, shift SS          +632 ps     +646 ps     >= 0
clock-pin slew at TT           135.3 ps    27.7 ps     60 ps
port register skew             56.9 ps     12.0 ps     35.15 ps
clock skew                     75.3 ps     29.8 ps
IR drop                        1.77%       1.65%       3%
power (workload, TT)           178.4 mW    169.4 mW
synthesized cells              96,976      92,691      120,000
placed cells                   118,586     110,838
utilization                    60.4%       59.9%
point rate (workload)          1.443       1.443       >= 1.2
router violations              0           0           0
=============================  ==========  ==========  =========

Figures through the SRAMs rest on their typical-only timing views and are
estimates. ``runs/signoff.csv`` holds this run's recorded figures.
Not run: the faults check has no ``[[fault]]`` entry, and antenna is not
applicable on ASAP7.

RTL freeze
----------

With this run the RTL is frozen at commit b841086: the bench passes all
twelve runs on it, coverage is above 90% of lines and branches, mutants pass,
and the final netlist is proved equal to it. The outline is frozen with it
(commit of ``flow/settings.tcl``): core 209.088 x 209.520 um (43,808 um2),
die 213.408 x 213.840 um (45,635 um2), 55.8% starting utilization over the
core less the keep-out. A floorplan rerun from the frozen outline gave the
same core. Later RTL changes need a reason from a report, a review or a
failing test.
