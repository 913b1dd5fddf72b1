release-8: release 1.2 from a clean checkout with the locked files beside it
============================================================================

``SIGNOFF_RECORD=1 FLOW_THREADS=8 make signoff`` in a fresh clone of commit
7148a4f, with an empty home folder, on 2026-12-21. The clone stood beside
the locked limits, bench and cases, so the sign-off's lock check compared
them and was judged, where it was not applicable in ``release-6``. The run
rebuilt every stage from the committed files (synthesis to GDS, the kit
update and the ECO in about six minutes), then ran the two sign-off runs
side by side with ``--record`` and the project's own checks, in 84 minutes
in all. This is the release run of version 1.2.

Results
-------

::

   PASS  lock         3 of 3 items passed, 2 s
   SIGNOFF PASS rule_check_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  lock         2 of 2 items passed, 1 s
   SIGNOFF PASS rule_check_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   tracker_row_budget: 47 cases, 36 pass, 11 fail, 658 s
   11 passed, 1 failed

The renewed figures in ``runs/signoff.csv`` are those of run ``release-7``
in the working checkout, to the last digit, and so are the flow's own
figures (777,075 um2 at the floorplan, +0.874 ns placed, 44,511 and 46,080
cells after routing).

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
utilization at the floorplan       54.6%               unchanged outline
DRC, LVS, antennas, routing        clean               clean
=================================  ==================  ==================

The mutants check caught 28 of 30 mutants and 18 of 20 in control logic,
with the survivors 28, 29, 93 and 95 of ``mutants-5``.

Own checks: floorplan (54.6%, PASS), clock report, scan shift and
four-state reset on both layouts, and the banned-cell count of the ECO,
passed. ``tracker_budget`` failed 11 of its 47 cases, the listed
``tracker_row_budget``, with the same lines as ``release-7``.

Not run or not judged: the kit's density rules, which the sign-off DRC
leaves out.
