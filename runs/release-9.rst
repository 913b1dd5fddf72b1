release-9: release 1.3 from a clean checkout with the locked files beside it
============================================================================

``SIGNOFF_RECORD=1 FLOW_THREADS=8 make signoff`` in a fresh clone of commit
06d9132, on 2026-12-21, in the shell's own environment. The clone stood
beside the locked limits, bench and cases, so the sign-off's lock check was
judged on every configuration. The run rebuilt every stage from the
committed files: the 117.6 MHz design to GDS, the kit update and its ECO,
and the 133.3 MHz grade to GDS, in about 12 minutes. It then ran the three
sign-off runs side by side with ``--record`` and the project's own checks,
109 minutes in all. This is the release run of version 1.3.

Results
-------

::

   PASS  lock         3 of 3 items passed, 2 s
   SIGNOFF PASS rule_check_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  lock         2 of 2 items passed, 2 s
   SIGNOFF PASS rule_check_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  lock         3 of 3 items passed, 2 s
   SIGNOFF PASS rule_check_engine_133m: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   tracker_row_budget: 47 cases, 36 pass, 11 fail, 1122 s
   failed steps: tracker_budget
   18 passed, 1 failed

The three layouts are byte for byte those of the working checkout: the
frozen design's and the ECO's DEF equal those of release 1.2 (run
``release-8``), and the grade's equals that of run ``grade-3``. The
``record`` check wrote the grade's 16 figures to ``runs/signoff.csv`` and
left those of the other two configurations as they were.

==================================  ==============  ==============  ==============
figure                              117.6 MHz,      117.6 MHz,      133.3 MHz
                                    frozen          ECO             grade
==================================  ==============  ==============  ==============
period                              8.50 ns         8.50 ns         7.50 ns
setup slack, worst mode and corner  +0.989 ns       +0.872 ns       +0.279 ns
hold slack                          +0.068 ns       +0.109 ns       +0.091 ns
synthesized cells                   33,447          33,447          33,403
cells after routing, area           44,511,         46,080,         45,767,
                                    877,402 um2     912,574 um2     921,198 um2
wire length                         3.602 m         3.633 m         3.744 m
power, workload                     50.3 mW         50.8 mW         58.6 mW
static IR drop                      0.30 mV         0.32 mV         0.73 mV
                                    (0.025%)        (0.026%)        (0.061%)
DRC, LVS, antennas, routing         clean           clean           clean
mutants, all and control            93.3%, 90.0%    93.3%, 95.0%    93.3%, 95.0%
==================================  ==============  ==============  ==============

The mutants check left survivors 28, 29 and 93 in all three runs, and 95 in
the frozen design's run only (``runs/mutants-5.rst`` gives their reasons).

Own checks: the floorplan check (54.6% and 54.9%), the clock reports, scan
shift and four-state reset on the three layouts, the banned-cell counts of
the ECO and the grade (0 each) and the grade's outline check passed.
``tracker_budget`` failed 11 of its 47 cases, the listed
``tracker_row_budget``, with the same lines as ``release-8``.

Not run or not judged: the kit's density rules, which both configurations
leave off (run ``density-1``), and the hand-off views, which ``make
signoff`` does not build.
