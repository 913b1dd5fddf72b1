release-2: sign-off with the Metal1 keep-out along the SRAM edges
=================================================================

Commit a662be2, ``make gds`` and ``signoff run
signoff/rule_check_engine.toml --record``, with ``make clock_report`` on the
final database.

``release-1`` left four M1.e markers where router Metal1 wires ran 0.205 um
above the top edge of RL1. The routing stage now lays a Metal1 blockage
0.5 um wide round every SRAM before global routing, and no Metal1 wire lies
within 0.5 um above RL1 in the new DEF. The kit's deck found nothing:

::

   FAIL  drc          3 of 4 items passed, 2080 s
           fail pending/*: nothing fails under the pending row rule_check_engine:drc: remove the row
   figures: synth_cells=31014 cell_area_um2=7.4478e+05 power_mw=58.835 period_ns=8.5
            setup_slack_ns=0.98224 hold_slack_ns=0.099893
   SIGNOFF FAIL rule_check_engine (not signed off): 28 passed; failed: drc

The only failure is the stale open item for DRC, which we then removed
(commit 64e7110); every other check passed, as in ``release-1``.

========================  ===================  =====================
figure                    release-1            release-2
========================  ===================  =====================
DRC markers               4 (M1.e)             0
setup, worst              +0.711 ns            +0.982 ns
hold, worst               +0.100 ns            +0.100 ns
power, workload           58.8 mW              58.8 mW
SRAM advance, slow        0.911 to 0.966 ns    0.912 to 0.966 ns
delay cells, drive-1      26, 4,814, 5,914     28, 4,819, 5,910
cell area                 744,786 um2          744,779 um2
========================  ===================  =====================
