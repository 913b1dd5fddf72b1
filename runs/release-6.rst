release-6: release 1.1 from a clean checkout
============================================

``SIGNOFF_RECORD=1 FLOW_THREADS=8 make signoff`` in a fresh clone of commit
c2d6041, with an empty home folder, on 2026-12-21. It rebuilt every stage
from the committed files (synthesis to GDS, the kit update and the ECO in
about five minutes), then ran the two sign-off runs side by side with
``--record`` and the project's own checks, in 55 minutes in all. This is
the release run of version 1.1.

Results
-------

::

   SIGNOFF PASS rule_check_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rule_check_engine_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   tracker_row_budget: 47 cases, 36 pass, 11 fail, 282 s
   11 passed, 1 failed

The lock check has nothing to compare in a clone outside the project's
working area, so it was not applicable here. It passed in ``release-5``.
The recorded figures in ``runs/signoff.csv`` came out identical to those
of ``release-5``, and so did the flow's own figures (cells, area, slack
by stage).

=================================  ==================  ==================
figure                             frozen design       kit-update ECO
=================================  ==================  ==================
setup slack, worst mode and corner +1.045 ns           +0.916 ns
hold slack                         +0.074 ns           +0.115 ns
synthesized cells                  37,985              37,985
cells after routing, area          49,343, 920,826     50,706, 957,096
                                   um2                 um2
power, workload                    62.3 mW             62.9 mW
IR drop                            0.041%              0.042%
coverage, lines and branches       99.2%, 98.7%        same RTL
mutants, all and control           90.0%, 90.0%        same RTL
DRC, LVS, antennas, routing        clean               clean
=================================  ==================  ==================

The mutants check caught 27 of 30 mutants and 18 of 20 in control logic,
one more than in ``release-5``, since the ``backlog`` run kills mutant 104
(``mutants-3``).

Own checks: floorplan (with the listed ``floorplan_utilization``), clock
report, scan shift and four-state reset on both layouts, and the banned-cell
count of the ECO, passed. ``tracker_budget`` failed 11 of its 47 cases, the
listed ``tracker_row_budget`` (``tracker-rate-4``).

Not run or not judged: the kit's density rules, which the sign-off DRC
leaves out.
