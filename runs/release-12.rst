release-12: release 1.5, the tape-out databases
===============================================

``SIGNOFF_RECORD=1 FLOW_THREADS=8 make signoff`` in a fresh clone of commit
3022351, on 2026-12-22, beside the locked limits, bench and cases, so that
the sign-off's lock check was judged on every configuration. The clone's
build folder was a copy of the working build folder, so stages whose
inputs had not changed were taken as built; the tape-out GDS steps ran again.
The whole run took 6,352 s (106 minutes), with at most three sign-off runs
side by side. No process was killed. This is the release run of version 1.5.

::

   SIGNOFF PASS rule_check_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rule_check_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rule_check_engine_133m: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rule_check_engine_timeout: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rule_check_engine_133m_timeout: 30 passed; not applicable: rebuilt, levels, faults, record
   failed steps: tracker_budget timeout_117m_density timeout_133m_density
   38 passed, 3 failed

The three failed steps are expected. ``tracker_budget`` fails 11 of its 47
cases, the listed ``tracker_row_budget``. The two density runs fail on
TM2.c alone, the global density of TopMetal2, which belongs to the chip
(run ``density-2``). Every other own check passed: on both tape-out
databases the outline, floorplan (spare flops off the chains, their scan
pins tied), banned cells, clock report, scan shift of all 8 chains,
four-state reset, the fill's timing (every net read as connected, every mode
meeting its grade with the fill left out and grounded) and the 133.3 MHz
SRAM windows (34 pins, none outside).

The DEF files of the frozen design, the kit-update ECO and the 133.3 MHz
grade are byte for byte those of run ``release-11``. Their GDS files differ
only in the date stamps of the library and structure records, read record
by record. The tape-out DEF files equal those of run ``tapeout-1``.

==============================  ===========  ===========  ===========  ===========  ===========
figure                          frozen       kit-update   133.3 MHz    tape-out     tape-out
                                             ECO          grade        117.6 MHz    133.3 MHz
==============================  ===========  ===========  ===========  ===========  ===========
setup slack (ns)                +0.989       +0.872       +0.279       +0.526       +0.282
hold slack (ns)                 +0.068       +0.109       +0.091       +0.098       +0.068
cells                           44,511       46,080       45,767       53,846       53,408
cell area (um2)                 877,402      912,574      921,198      998,384      1,009,100
utilization                     57.0%        57.9%        58.1%        60.0%        60.3%
power at the workload (mW)      50.3         50.8         58.6         52.2         57.1
static IR drop                  0.025%       0.026%       0.061%       0.027%       0.061%
clock slew, typical (ps)        63           65           63           65           91
==============================  ===========  ===========  ===========  ===========  ===========

Against release 1.4's line time-out ECOs (run ``release-11``) the tape-out
databases gain 0.175 ns of setup at 117.6 MHz, from the moved time-out copy,
and keep their hold. The spares cost 1.7 mW at 117.6 MHz (50.5 to 52.2 mW)
and 1.8 mW at 133.3 MHz (55.3 to 57.1 mW), most of it in the spare flops'
clock pins and new leaves. ``runs/signoff.csv`` holds the recorded figures.
