release-7: sign-off of release 1.2's frozen design and its ECO, in the working checkout
====================================================================================

``FLOW_THREADS=8 make gds eco`` and then ``bash scripts/signoff.sh`` (the
steps of ``make signoff`` without ``SIGNOFF_RECORD``) at commit 824dcd0 on
2026-12-21, with the locked files beside the checkout. The flow rebuilt
every stage from the committed files in about six minutes. The two sign-off
runs took 95 minutes side by side, most of it in the kit deck's DRC, while
other jobs shared the machine.

Results
-------

::

   SIGNOFF FAIL rule_check_engine (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL rule_check_engine_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   tracker_row_budget: 47 cases, 36 pass, 11 fail
   9 passed, 3 failed

Every check of the sign-off command passed on both configurations, the
lock check included, but ``record``. That check compares the figures with
those recorded for release 1.1 in ``runs/signoff.csv``, and failed on the
ones that release 1.2 changed::

   fail cell_area_um2: 8.774e+05, recorded as 9.2083e+05 (within 1.84e+04)
   fail excepted_endpoints: 4070, recorded as 4086 (within 0.02)
   fail power_mw: 50.255, recorded as 62.268 (within 1.25)
   fail synth_cells: 33447, recorded as 37985 (within 760)
   fail wire_length_um: 3.6022e+06, recorded as 3.7095e+06 (within 7.42e+04)

The release run renews the record with ``SIGNOFF_RECORD=1``.

=================================  ==================  ==================
figure                             frozen design       kit-update ECO
=================================  ==================  ==================
setup slack, worst mode and corner +0.989 ns           +0.872 ns
hold slack                         +0.068 ns           +0.109 ns
synthesized cells                  33,447              33,447
cells after routing, area          44,511, 877,402     46,080, 912,574
                                   um2                 um2
wire length                        3.602 m             3.633 m
power, workload                    50.3 mW             50.8 mW
IR drop, worst rail                0.30 mV (0.025%)    0.32 mV (0.026%)
DRC, LVS, antennas, routing        clean               clean
=================================  ==================  ==================

The power falls from 62.3 mW to 50.3 mW (19%), since the clock gates stop
the clock of groups of flops in every cycle that they do not load.

The mutants check caught 28 of 30 mutants and 18 of 20 in control logic
(``mutants-5``), and the coverage check, run alone with ``-v`` on the same
checkout, gave 99.2% of lines and 98.9% of branches. The ``rtl`` check rests two of 29,041 compare points on
20,000 random cycles (``u_run_extractor.change_count[1]`` and ``[2]``).

Own checks: floorplan (54.6%, PASS), clock report (SRAM clock advance 0.83
to 0.88 ns slow and 0.34 to 0.37 ns fast), scan shift (8 chains, 2,494
shift cycles) and four-state reset on both layouts, and the banned-cell
count of the ECO, passed. ``tracker_budget`` failed 11 of its 47 cases, the
listed ``tracker_row_budget``, with every line but the run time equal to
that of release 1.1 (``make tracker-budget`` on a checkout of c2d6041 on
the same day).

Not run or not judged: the kit's density rules, which the sign-off DRC
leaves out.
