031 Closing run of release 1.3, both grades
============================================

A fresh clone of commit f35eab2 with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--record``: both grades' layouts to GDS and views,
each grade's whole sign-off run, and the project's own checks on each
layout. The design differs from run 030 (254cace) by commit b4f2b44, which
takes repair's slew buffers off the reset pins' paths to the outputs before
they are set to BUFx12f (``flow/reset_paths.tcl``; the log reads "4 slew
buffers removed, 12 buffers ... set to BUFx12f" in each grade), and by
f35eab2, which reads the same cells through one query. Every step passed in
186.9 minutes (``runs/031-signoff-steps.txt``), and ``runs/signoff.csv``
holds this run's figures.

.. code-block:: text

   SIGNOFF PASS anvil_rae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS anvil_rae_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``record`` is not applicable in a recording run. Final DEFs: sha256
f24881a6... (``anvil_rae``) and cb82371f... (``anvil_rae_1600``).

Figures against the targets of release 1.3
------------------------------------------

Sign-off figures from each grade's ``report.json``; hold buffers from ``make
hold-count``, SLVT from ``make check-vt``, port registers and clock-pin slew
from ``make clocks`` (the flow's extraction), all in this run:

=============================== ================= ================= =================
figure                          job limit         ``anvil_rae``     ``anvil_rae_1600``
=============================== ================= ================= =================
hold buffers                    2,984 / 3,693     2,455 of 90,177   3,118 of 94,598
                                                  (1.2: 5,969)      (1.2: 7,387)
setup, func SS                  +15.3 / +6.7 ps   +16.6 ps          +9.9 ps
hold, func FF                   +1.9 / +1.6 ps    +5.5 ps           +7.0 ps
setup, shift SS                 +614.0 / +713.0   +762.9 ps         +762.2 ps
hold, shift FF                  +1.9 / +1.6 ps    +5.5 ps           +7.0 ps
port registers at SS, core      30 ps             -5.3 to +7.0 ps   -11.4 to +16.5 ps
port registers at FF, core      30 ps             -2.0 to +4.1 ps   -6.7 to +8.3 ps
SLVT cells                      9,990 / 17,033,   6,596, 7.31%      11,380, 12.03%
                                20% share
power, workload at TT           112.1 / 129.4 mW  111.45 mW         128.43 mW
point rate                      1.301             1.3013            1.3013
die                             42,819 um2        42,819 um2        42,819 um2
=============================== ================= ================= =================

Sign-off's own port-register figure (5% of the period) is 6.1 ps at func SS
in ``anvil_rae`` and 16.1 ps in ``anvil_rae_1600``. The shift setup figure
is the output check on the reset pin's maximum-delay path, from ``rst_n`` to
``res_valid`` in ``anvil_rae`` and to ``box_ready`` in ``anvil_rae_1600``
(1 ns window); with the slew buffers gone it gained 72.1 ps in
``anvil_rae`` and 60.7 ps in ``anvil_rae_1600`` against run 030 (+690.8 and
+701.5 ps), so the miss that run 030 listed is closed. Other figures moved
by at most 0.7 ps from run 030: func setup +16.3 -> +16.6 and +9.2 -> +9.9
ps, func hold at FF +5.5 and +7.0 ps in both runs (run 030's +5.5 ps for
``anvil_rae`` was quoted as +4.9 ps in the README of f35eab2, release 1.2's
figure), power 111.45 and 128.44 -> 128.43 mW, SLVT and hold buffers
unchanged.

Other sign-off figures: setup at func TT +109.7 / +78.9 ps and FF +157.0 /
+116.7 ps; hold at func SS +18.4 / +19.1 ps; clock slew at TT 29.0 / 29.4 ps;
static drop 1.01% (7.0 mV) / 1.14% (8.0 mV); lines and branches 99.5% /
99.4%, mutants 90% and 75% in both; DRC and router violations 0; 82,723 and
85,671 synthesized cells.

Macros and clocks
-----------------

``make macro-timing`` and ``make macro-timing-signoff`` (894 macro inputs,
19 gate enables):

===================================== ===================== =====================
check                                 ``anvil_rae``         ``anvil_rae_1600``
===================================== ===================== =====================
hold at FF, macro inputs, flow        worst +12.8, median   worst +10.4, median
                                      +42.1 ps, 0 under 5   +34.5 ps, 0 under 5
hold at FF, macro inputs, sign-off    worst +10.6, median   worst +9.6, median
extraction                            +40.1 ps              +32.3 ps
hold at FF, gate enables              +132.0 ps             +108.4 ps
setup at SS into the macros           +193.0 ps             +117.6 ps
setup at SS out of the macros         +255.3 ps             +166.8 ps
setup at SS, gate enables             +139.5 ps             +61.5 ps
===================================== ===================== =====================

Macro clock arrival against the mean register arrival (``make clocks``):
-108.5 to -27.5 ps at SS in ``anvil_rae`` and -93.7 to -51.5 ps in
``anvil_rae_1600``; SRAM clock-pin slew at TT at worst 51.6 ps in both
(limit 60 ps; one pin over the flow's 45 ps aim in each).

The hold-buffer classes (``make hold-classes``), summed into the rows of
run 029's table, equal its release 1.3 columns (the layouts of run 030) in
every row; the totals are run 030's.

Power by part
-------------

``make power-parts`` on this run's sign-off reports, against the same
script run on the release 1.2 layouts and reports (run 027's build, whose
final DEFs equal run 026's), in mW at TT on the workload:

======================== ============= ============= ============= =============
part                     1,422 MHz 1.2 1,422 MHz 1.3 1,600 MHz 1.2 1,600 MHz 1.3
======================== ============= ============= ============= =============
SRAM clock pins          24.05         24.05         27.05         27.05
SRAM other               3.16          3.15          3.21          3.20
SRAM full-rate figures   31.50         31.50         35.50         35.50
clock buffers            22.04         22.20         27.73         27.96
clock gates              2.40          2.40          2.49          2.49
flip-flops               20.81         20.83         23.49         23.44
logic                    8.17          7.33          9.94          8.80
of it, hold buffers      1.025 (5,969) 0.236 (2,455) 1.403 (7,387) 0.426 (3,118)
total                    112.12        111.45        129.40        128.43
leakage, all parts       2.710         2.682         2.784         2.735
======================== ============= ============= ============= =============

The hold buffers' share of the total fell from 0.91% to 0.21% at
1,422 MHz and from 1.08% to 0.33% at 1,600 MHz. The clock buffers rose by
0.16 and 0.23 mW (2,163 to 2,180 and 2,430 to 2,450 cells): the feed
buffers of the macro clock plan and the longer wires to gates moved up the
tree. The rest of the logic fell by 0.05 and 0.16 mW.

Alongside, on this run's build
------------------------------

* ``signoff run signoff/anvil_rae.toml --only drc --seed 11 -j 4`` and the
  same for ``anvil_rae_1600``, each with its own output folder, drew 89
  other windows of each layout and passed (1,918 s and 1,932 s).
* ``make readback`` of the 1,422 MHz grade passed all 32 comparisons, and
  ``make readback-bad`` saw its three bad views rejected (``pin_match`` and
  ``pin_edge``; ``port_slack`` on ``box_last``; the changed clock period at
  func slow).

Release 1.2 rebuilt
-------------------

``make all LAYOUT_THREADS=4`` and ``make all GRADE=anvil_rae_1600
LAYOUT_THREADS=4`` in a fresh clone of release 1.2's release commit 261d573
with an empty build folder, beside this run, took 15 and 18 minutes, and
gave final DEFs equal byte for byte to those of release runs 026 and 027
(sha256 33d002a0... and 904754e2...). No sign-off run was made on that
build.
