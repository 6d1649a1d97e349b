036 Whole sign-off of the release 1.3 layouts at ba7c9df
========================================================

A fresh clone of commit ba7c9df with an empty build folder ran ``make
signoff`` (no flags): both grades' layouts to GDS and views, each grade's
whole sign-off run on eight jobs, and the project's own checks on each
layout, now with the clock report's 30 ps port-register window (run 035).
The sign-off command reported version 1.6d. Every step passed in 78.9
minutes of step time (``runs/036-signoff-steps.txt``).

.. code-block:: text

   SIGNOFF PASS anvil_rae: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS anvil_rae_1600: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The final DEFs are release 1.3's (sha256 f24881a6... and cb82371f...). The
17 figures of each grade that ``runs/signoff.csv`` records from run 031 were
compared with this run's ``report.json``: all 34 are equal. Among them, in
``anvil_rae`` / ``anvil_rae_1600``: setup at func SS +16.6 / +9.9 ps, hold
at func FF +5.5 / +7.0 ps, shift setup at SS +762.9 / +762.2 ps, power at TT
111.45 / 128.43 mW, static drop 1.01% / 1.14%, point rate 1.3013, mutants
90% / 75% of control mutants in both. Sign-off's port-register figure at
func SS is 6.1 / 16.1 ps for ``core_clk`` and 0.9 / 0.5 ps for ``axi_clk``
(its bar is 5% of the period).

Own checks of both grades passed: scan-sim, xcheck, equiv, check,
check-vt, check-overflow, check-route, clocks (0 port registers outside
+-30.0 ps at SS and FF, figures as in run 035), hold-count (2,455 / 3,118),
hold-classes, power-parts, macro-timing and macro-timing-signoff.

This is not a release run: no ``--release`` or ``--record`` flag was given.
DRC ran the deck on 89 of the die's 441 windows in each grade, the default
draw without ``--seed`` (1,522 s and 1,434 s); undrawn windows were not
checked in this run.
