009 SRAM clock buffers and the clock report
===========================================

A sign-off run on the layout of run 007 failed the clock-pin slew at the
typical corner and the port register window at the slow corner:

.. code-block:: text

   clocks/slew/func/TT: 135.32 ps (at most 60), u_bank_array.gen_bank[3].data_q[29]$_DFF_P_/CLK; 24 of 24215 pins over
   clocks/port_skew/func/SS/core_clk: 0.056921 ns (at most 0.03515), u_fill_skid.out_data[123]$_DFFE_PP_/CLK at 0.3431, mean 0.2862; 1 of 689 port registers over

Both came from the way the SRAMs joined the tree. Their clock pins are taken
off the net while the tree is built and were then hung on the nearest
ungated leaf net. The nearest leaf was the same for several banks, and on the
layout of run 008 banks 3, 7, 11 and 15 all sat on clknet_leaf_50_clk. The
long wire to their pins gave the bank pins, and in run 007 the registers on
the same leaves, over 100 ps of slew at the typical corner. The registers on
such leaves were clocked late, and the fill and result skid registers among
them are on port paths.

Each SRAM is now fed through a BUFx12f of its own. The buffer takes the input
net of the nearest leaf buffer not yet used by another SRAM and is placed
beside it, so that the SRAM is still clocked with that leaf's registers. The
tree builder also gets a slew aim of 40 ps and a limit of 50 ps at register
pins. A step after the tree moves a port register that is more than 20 ps
from the mean arrival onto a nearby leaf nearer the mean. On this run's
placement estimates no port register was outside 20 ps, so the step moved none:

.. code-block:: text

   cts: u_bank_array.gen_bank\[3\].u_bank.u_macro clocked beside clkbuf_leaf_613_clk, 45.7 um away
   cts: 0 port registers moved to other leaves, 0 left where they were
   [INFO CTS-0901]  Latency 360.4 - 382.6 ps, skew 22.3 ps, largest slew at a register 41.0 ps, wire 47517 um

``make clocks`` (part of ``make all``) times the final layout with its SPEF,
one corner a session. It fails on a clock pin over 60 ps at the typical
corner, and on a port register more than 5% of its clock's period from the
mean arrival at the slow or fast corner. An arrival is taken midway between
its early and late derated values. On the layout of run 008 it failed:

.. code-block:: text

   slew 115.5 ps at u_bank_array.gen_bank[3].u_bank.u_macro/clk on clknet_leaf_50_clk
   clock pin slew worst 115.5 ps at u_bank_array.gen_bank[3].u_bank.u_macro/clk, 16 of 22527 pins over 45 ps, 4 over 60 ps
   core_clk port registers at slow, 690 of them, -9.7 to +43.1 ps from the mean of 308.6 ps, 23 outside +-35.1 ps

On this run it passed:

.. code-block:: text

   clock pin slew worst 46.7 ps at u_bank_array.gen_bank[0].u_bank.u_macro/clk, 2 of 22527 pins over 45 ps, 0 over 60 ps
   core_clk port registers at slow, 690 of them, -8.3 to +11.3 ps from the mean of 316.8 ps, 0 outside +-35.1 ps
   axi_clk port registers at slow, 91 of them, -0.5 to +0.7 ps from the mean of 368.7 ps, 0 outside +-70.3 ps
   core_clk port registers at fast, 690 of them, -4.7 to +6.8 ps from the mean of 188.5 ps, 0 outside +-35.1 ps
   axi_clk port registers at fast, 91 of them, -0.5 to +0.7 ps from the mean of 216.0 ps, 0 outside +-70.3 ps

================================  ==============  ==============
                                  run 008         this run
================================  ==============  ==============
clock pin slew, worst at TT       115.5 ps        46.7 ps
pins over 45 ps at TT             16              2
port registers, worst at SS       +43.1 ps        +11.3 ps
port registers, worst at FF       +18.2 ps        +6.8 ps
cts WNS                           3.9 ps          0.6 ps
route WNS                         7.1 ps          8.2 ps
eco WNS                           6.2 ps          10.8 ps
eco TNS                           0.0             0.0
eco hold                          3.5 ps          4.8 ps
cells                             112,933         110,857
cell area                         26,279 um2      26,104 um2
================================  ==============  ==============

The run 008 clock figures are those of ``make clocks`` on its layout. The
timing figures are the flow's own, at both corners in one session. Global
routing ended with no overflow, and detailed routing and the final check
with no violation. The flow ran from the floorplan with 8 threads, on the
synthesized netlist of run 008. The floorplan check passed, and the early
sign-off run on the placed design passed each group that it runs:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 30 s
   PASS  exceptions   3 of 3 items passed, 368 s
   PASS  constrained  19 of 19 items passed, 368 s
   PASS  sdc          21 of 21 items passed, 369 s
   SIGNOFF PARTIAL anvil_rae (not signed off): 5 passed; not run: ...

Two pins stay over the 45 ps aim, the worst being bank 0's clock pin, about
49 um of wire from its buffer. The step that moves port registers has
not yet moved one in any run, so its rewiring is unexercised. The clock figures
are the flow's, measured by OpenSTA's pin arrivals and slews, and this
layout has not yet been through a full sign-off run. A comment in the tree
stage's script was reworded after the run, so the next ``make`` runs again
from the tree stage.
