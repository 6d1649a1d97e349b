035 Port-register window of the clock report at 30 ps
=====================================================

The block specification (Port budgets) places port registers within 30 ps
of their clock's mean arrival. ``flow/clocks.tcl`` failed one only outside
5% of its clock's period: 35.15 ps (``core_clk``) and 70.3 ps (``axi_clk``)
at 1,422 MHz, 31.25 and 62.5 ps at 1,600 MHz. Commit b3ba7b7 makes the
window the smaller of 30 ps and that share, in the report script alone, and
adds a late port register to ``make clocks-bad``.

Layouts
-------

A fresh clone of 778cdac with an empty build folder built both grades to
the final database side by side (``make finish`` and ``make finish
GRADE=anvil_rae_1600``, eight threads each). The final DEFs equal release
1.3's byte for byte (sha256 f24881a6... and cb82371f...). The three changed
files of b3ba7b7 (``flow/clocks.tcl``, ``Makefile``,
``tests/cases/break_port_clock.tcl``) were then copied into the clone; none
is an input of a layout stage. The figures below were read so, and again,
equal, after the clone was moved to commit e419bf6 (``make clocks
clocks-bad`` for each grade).

Clock report
------------

``make clocks`` with the 30 ps window passed in both grades at TT, SS and
FF. Port registers from their clock's mean arrival, in ps (the range, the
register count and the mean arrival):

============== ====== =========================== =========================
grade          corner ``core_clk``, 690           ``axi_clk``
============== ====== =========================== =========================
anvil_rae      SS     -5.3 to +7.0, mean 307.4    -0.9 to +0.9, 90, 343.6
anvil_rae      FF     -2.0 to +4.1, mean 185.4    -0.8 to +0.9, 90, 201.4
anvil_rae_1600 SS     -11.4 to +16.5, mean 283.9  -0.2 to +0.6, 91, 329.2
anvil_rae_1600 FF     -6.7 to +8.3, mean 175.3    -0.5 to +0.7, 91, 191.9
============== ====== =========================== =========================

Every report gives 0 outside +-30.0 ps. The ``core_clk`` ranges equal run
031's; no figure misses 30 ps, so no row is added to ``tb/pending``. The
typical report is unchanged: clock-pin slew worst 51.6 ps (SRAM clock pin
of bank 2), 0 of 20,666 pins over 60 ps, in both grades.

Rejected input
--------------

``make clocks-bad`` passed in both grades. Besides the macro without a
clock (18 reported of 19 macros, as before), it now builds a copy in which
the ``axi_clk`` port register nearest the mean sits behind three buffers on
its clock pin, aimed at the middle of the gap between 30 ps and the old
window at SS (+50.1 and +46.2 ps; the last buffer's size is chosen from
seven, and the nearest came out at +54.1 ps in both grades):

============== =================================== ====== ======= ======
grade          register                            built  report  old
                                                                  window
============== =================================== ====== ======= ======
anvil_rae      ``u_axi_regs.aw_word[1]``           +54.1  +53.4   70.3
anvil_rae_1600 ``u_axi_regs.s_axi_rdata[2]``       +54.1  +53.2   62.5
============== =================================== ====== ======= ======

The slow report failed on each copy, named that register alone and gave 1
outside +-30.0 ps. The report script of 778cdac, run by hand on the same
copies at SS, passed both (0 outside +-70.3 ps and +-62.5 ps), so the new
input fails on the new bar and would have passed before. The report check of
``clocks-bad`` (the register named alone, its offset between 30 ps and the
old window, within 1 ps of the built one) was run by hand on the old
script's report of the 1,422 MHz copy and failed there, as it should.

CI
--

``.ci/run`` in a fresh clone of 8ffa551 with an empty ``HOME`` and an empty
build folder passed all 32 steps in 856 s (14.3 min wall). Its layouts, on
six threads, have the release DEFs (f24881a6... and cb82371f...), and
``make hold-count`` gives 2,455 of 90,177 and 3,118 of 94,598 placed cells,
as in run 031. A first start in the same clone, under ``env -i`` with only
``PATH`` kept, failed every layout step within seconds for want of the
machine's tool settings; it was stopped, its build folder emptied and CI
started again with only ``HOME`` emptied. That start tested nothing.

Not run
-------

No sign-off run was made for this change; the layouts and
``flow/settings.tcl`` are unchanged. ``make clocks`` and ``make
clocks-bad`` are not CI steps and were run as above.
