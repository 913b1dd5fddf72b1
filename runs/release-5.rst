release-5: sign-off of release 1.1's frozen design and its kit-update ECO
========================================================================

``SIGNOFF_RECORD=1 make signoff`` in the working checkout, started at commit
dc94019 on 2026-12-21. The run rebuilt the changed RTL to GDS (the flow at
eight threads), ran the kit-update ECO on the routed database, and then ran
the two sign-off runs side by side, with ``--record``, and the project's own
checks. While it ran, later commits changed documents, ``signoff/pending``
and the cases of the top-level bench's ``rate`` run (commit f69e734), so its
bench and mutants results belong to a working tree between dc94019 and
f69e734. The release run from a clean checkout repeats it at one commit
(``release-6``).

What changed since release-4
----------------------------

- Attempt 4 at the tracker rate (``tracker-rate-4``): two run ends a cycle
  and group flags of four words in the run extractor, two runs an op with
  packed run-list words in the tracker, and a held statistics word per
  colour. It was reviewed before its RTL (findings A1 to A4 and H1 to H4).
- LAG_FRAME and LAG_ROWS tell which frame and rows a lag cut dropped.
- The placement density ceiling is 0.40 (``spread-1``).
- The hand-off SDC files stand alone (``handoff-1``).

Frozen design
-------------

``SIGNOFF PASS rule_check_engine: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``. The record check wrote the figures of
``runs/signoff.csv``.

================================  ==================  ==================
figure                            release-4           release-5
================================  ==================  ==================
synthesized cells                 33,088              37,985
registers                         7,690               8,681
cells after routing, area         42,100, 802,845     49,343, 920,826
                                  um2                 um2
utilization, floorplan and final  53.2%, 55.2%        55.6%, 58.1%
setup slack, slow corner          +1.309 ns           +1.045 ns
hold slack, fast corner           +0.072 ns           +0.074 ns
power, workload                   59.6 mW             62.3 mW
IR drop                           0.035%              0.041%
wire length                       2.95 m              3.71 m
delay cells                       19                  72
drive-1 buffers, inverters        4,718, 6,004        6,306, 7,088
SRAM clock advance, slow          0.92 to 0.98 ns     1.02 to 1.09 ns
SRAM clock advance, fast          0.37 to 0.40 ns     0.41 to 0.44 ns
coverage, lines and branches      99.0%, 98.6%        99.2%, 98.7%
mutants, all and control          93.3%, 90.0%        90.0%, 85.0%
DRC, LVS, antennas, routing       clean               clean
================================  ==================  ==================

The worst setup path runs from the run-list bank select ``read_bank`` into
the sequencer's window, where a packed run-list word is decoded into two
entries. The wire grew by a quarter, since the density ceiling of 0.40
spreads the logic over the band, and the power by 2.7 mW.

Own checks: the floorplan check passed with its utilization item listed
(``floorplan_utilization``, 55.6% of the frozen core against 52 +- 3), and
the clock report, the scan shift (8 chains, 2,506 shift cycles) and the
four-state reset check passed. The own check ``tracker_budget`` failed 11
of its 47 cases, as listed (``tracker_row_budget``, run ``tracker-rate-4``).

The mutants check caught 27 of 30 mutants and 17 of 20 in control logic,
above its bars of 85% and 70%. The survivors are taken up in
``mutants-3``.

Kit-update ECO
--------------

``SIGNOFF PASS rule_check_engine_eco: 30 passed; not applicable: rebuilt,
levels, faults, record``: setup +0.916 ns, hold +0.115 ns, 50,706 cells,
957,096 um2 (3.9% over the frozen area), 62.9 mW, no banned cell. Its own
checks passed. Details in ``eco-3``.

Not run or not judged: the kit's density rules (the sign-off DRC leaves
them out).
