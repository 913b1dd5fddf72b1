release-10: release 1.4 from a clean checkout with the locked files beside it
=============================================================================

``SIGNOFF_RECORD=1 FLOW_THREADS=8 make signoff`` in a fresh clone of commit
54d941f, on 2026-12-21, in the shell's own environment. The clone stood
beside the locked limits, bench and cases, so the sign-off's lock check was
judged on every configuration. The run rebuilt every stage from the
committed files in 6 minutes: the 117.6 MHz design to GDS, the kit update
and its ECO, the 133.3 MHz grade to GDS, the patched copies and both line
time-out ECOs. It then started the five sign-off runs side by side with
``--record``, three threads each, and the project's own checks. This is the
release run of version 1.4.

Memory
------

Five sign-off runs side by side took more than the machine's 47 GB in
their DRC and LVS, and the kernel killed two of them, 19 and 46 minutes in
(``Out of memory: Killed process ... (python3)``, anon-rss 6.4 and 6.2 GB):
the kit-update ECO's run and the 133.3 MHz line time-out ECO's. The
landing checks of the same commit ran in another clone until a minute
before the first kill. The second came with four sign-off runs and the own
checks alone. ``make signoff`` reported both runs as failed:

::

   scripts/signoff.sh: line 19: 25579 Killed   "$@" > "$log_dir/$name.log" 2>&1
   scripts/signoff.sh: line 19: 25581 Killed   "$@" > "$log_dir/$name.log" 2>&1
   failed steps: tracker_budget eco_signoff timeout_133m_signoff
   34 passed, 3 failed

When the other three had ended, the two configurations ran again in the
same clone and build folder, with nothing rebuilt, side by side with seven
threads each and ``--record``:

::

   signoff run signoff/rule_check_engine_eco.toml -j 7 --record
   signoff run signoff/rule_check_engine_133m_timeout.toml -j 7 --record

Each sign-off run peaked at about 7 GB in the command and 3 GB in the DRC,
with magic's extraction beside them. Since commit fc9706a ``make signoff``
runs at most three side by side, five threads each.

Results
-------

::

   PASS  lock         3 of 3 items passed, 1 s
   SIGNOFF PASS rule_check_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  lock         3 of 3 items passed, 1 s
   SIGNOFF PASS rule_check_engine_133m: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  lock         2 of 2 items passed, 1 s
   SIGNOFF PASS rule_check_engine_timeout: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  lock         2 of 2 items passed, 1 s
   SIGNOFF PASS rule_check_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  lock         2 of 2 items passed, 1 s
   SIGNOFF PASS rule_check_engine_133m_timeout: 30 passed; not applicable: rebuilt, levels, faults, record
   tracker_row_budget: 47 cases, 36 pass, 11 fail, 375 s
   tracker_row_budget line 634/635: 47 cases, 47 pass, 0 fail, 353 s

The frozen design's, the kit-update ECO's and the 133.3 MHz grade's
layouts are built from the same stage inputs as release 1.3: between
06d9132 and 54d941f no file that their stages read changed. The five
DEF files are byte for byte those of the working checkout, in which run
``eco-timeout-1``'s ECO layouts were built.

==================================  ============  ============  ============  ============  ============
figure                              117.6 MHz,    117.6 MHz,    133.3 MHz     time-out      time-out
                                    frozen        ECO           grade         ECO, 117.6    ECO, 133.3
==================================  ============  ============  ============  ============  ============
period                              8.50 ns       8.50 ns       7.50 ns       8.50 ns       7.50 ns
setup slack, worst mode and corner  +0.989 ns     +0.872 ns     +0.279 ns     +0.351 ns     +0.280 ns
hold slack                          +0.068 ns     +0.109 ns     +0.091 ns     +0.083 ns     +0.065 ns
synthesized cells                   33,447        33,447        33,403        34,067        33,722
cells after routing                 44,511        46,080        45,767        46,290        45,967
cell area, um2                      877,402       912,574       921,198       916,179       924,713
cells added, removed                                                          430, 220      404, 204
cells resized, moved                                                          0, 0          0, 0
nets rerouted                                                                 1,125         1,095
wire length                         3.602 m       3.633 m       3.744 m       3.694 m       3.812 m
power, workload                     50.3 mW       50.8 mW       58.6 mW       50.5 mW       55.3 mW
static IR drop                      0.30 mV       0.32 mV       0.73 mV       0.32 mV       0.73 mV
DRC, LVS, antennas, routing         clean         clean         clean         clean         clean
coverage, lines and branches        99.2, 98.9%   99.2, 98.9%   99.2, 98.9%   99.2, 98.9%   99.2, 98.9%
mutants, all and control            93.3, 95.0%   93.3, 95.0%   93.3, 95.0%   93.3, 90.0%   93.3, 90.0%
==================================  ============  ============  ============  ============  ============

The line time-out ECOs' mutants check left two of 30 mutants and two of 20
control mutants alive, the figures of run ``mutants-timeout-1``. The frozen design's run killed one control mutant more than in release
1.3 (95.0% against 90.0%). The 133.3 MHz line time-out ECO's workload runs
at lines of 634 and 635 cycles, 12.9 pixels a cycle, which gives its lower
power.

Own checks: the floorplan check on all five layouts, the outline check of
the 133.3 MHz grade against the 117.6 MHz layout and of both line time-out
ECOs against their start databases, the clock reports, scan shift through all eight chains and the
four-state reset on all five, the banned-cell counts of the four layouts on
the kit update (0 each), the SRAM clock windows of the grade and its ECO
(34 of 34 each), the locked bench on the revised RTL (12 runs) and
``tracker-budget-634`` (47 of 47) passed. ``tracker_budget`` failed 11 of
its 47 cases, the listed ``tracker_row_budget``, 36 of 47 as in
``release-9``. The lines were not compared one by one with that run's.
