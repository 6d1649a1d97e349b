021 Release run of 1.1 from a fresh clone
=========================================

A fresh clone of commit ad2606f with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release``: the flow to GDS and views, the whole sign-off
under the release bars (figures compared with ``runs/signoff.csv``), and the
project's own checks. Every step passed in 80.4 minutes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3282 s
           note: the deck ran on 89 of the die's 441 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3457 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 206 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS anvil_rae: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   all 937 pass, signoff-run 3682 pass, scan-sim 84 pass, xcheck 1 pass, equiv 69 pass,
   check 5 pass, check-vt 5 pass, check-overflow 1 pass, check-route 37 pass, clocks 4 pass

The final DEF equals that of run 020 byte for byte, and every figure of the
report that the README quotes is the same as in run 020 (power 112.1 mW,
setup +18.3 ps at func SS, hold +4.9 ps at func FF, 93,716 placed cells).
The rows of ``tb/pending`` carry the project's own keys and match no sign-off
item, so the release bars did not fail on them. The eight mutant survivors
are those of run 020.
