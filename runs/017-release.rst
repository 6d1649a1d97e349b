017 Release run from a fresh clone
==================================

A fresh clone of commit e942acd with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--release``: the flow to GDS and views, the whole
sign-off under the release bars (nothing open, figures compared with
``runs/signoff.csv``), and the project's own checks. Every step passed.

.. code-block:: text

   PASS  faults       1 of 1 items passed, 181 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS anvil_rae: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   all 764 pass, signoff-run 3565 pass, scan-sim 46 pass, xcheck 0 pass, equiv 63 pass,
   check 3 pass, check-vt 5 pass, check-overflow 1 pass, check-route 35 pass, clocks 4 pass
   total 4486 s (74.8 min)

The final DEF equals that of runs 014 and 015 byte for byte. Of the 100
figures in the report, 99 equal those of run 015; the one that differs is the
simulator's run time (9.2 s against 9.5 s). Every figure of the README
therefore stands as run 015 gave it. The run shared the machine with a CI
run and the view read-back, which accounts for its length.
