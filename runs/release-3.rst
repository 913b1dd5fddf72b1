release-3: sign-off command passes
==================================

Commit 64e7110, the layout of ``release-2`` with the stale DRC open item
removed, ``signoff run signoff/rule_check_engine.toml --record``. Nothing in
the layout changed, and the figures equal those of ``release-2``.

::

   PASS  drc          3 of 3 items passed, 1970 s
   figures: synth_cells=31014 cell_area_um2=7.4478e+05 power_mw=58.835 period_ns=8.5
            setup_slack_ns=0.98224 hold_slack_ns=0.099893
   SIGNOFF PASS rule_check_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The design is still not signed off as a whole. The tracker's row budget, a
target that the command does not measure, misses in the tracker unit bench
(568 to 570 cycles against 560 on some legal rows) and stays listed in
``signoff/pending``. The project's own checks of the final layout were run one by one, as
``make signoff`` runs them, and pass:

::

   core 2550.2 x 1595.2 um, aspect 1.60, utilization 51.9%, 10 macros, 7067 scan flops on 8 chains
   floorplan check: PASS
   SCAN SHIFT PASS: 8 chains, 2046 shift cycles at 40.0 ns
   RESET X PASS: 10 control outputs known from clk cycle 8 to 5766
