release-13: release 1.6, ymax past row 4095 in the tape-out databases
=====================================================================

``SIGNOFF_RECORD=1 FLOW_THREADS=8 make signoff`` in a fresh clone of commit
470688d, on 2026-12-22, beside the locked limits, bench and cases, so that
the sign-off's lock check was judged on every configuration, the size check
with the limit of 31,000 cells among them. The clone's build folder was a
copy of the working build folder, so stages whose inputs had not changed
were taken as built. The whole run took 4,742 s (79 minutes), with at most
three sign-off runs side by side. No process was killed. This is the
release run of version 1.6.

::

   SIGNOFF PASS rule_check_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rule_check_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rule_check_engine_133m: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rule_check_engine_timeout: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rule_check_engine_133m_timeout: 30 passed; not applicable: rebuilt, levels, faults, record
   failed steps: tracker_budget timeout_117m_density timeout_133m_density
   38 passed, 3 failed

The three failed steps are expected. ``tracker_budget`` fails 11 of its 47
cases, the listed ``tracker_row_budget``, on the frozen RTL that this
release leaves as it was. The two density runs fail on TM2.c alone, the
global density of TopMetal2, which belongs to the chip::

   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1285.20, 808.92) in rule_check_engine

Every other own check passed: on both tape-out databases the outline,
floorplan, banned cells, clock report, scan shift of all 8 chains,
four-state reset, the fill's timing and the 133.3 MHz SRAM windows, and the
locked bench on the revised RTL.

The DEF files of all five layouts are byte for byte those of the working
build folder, rebuilt in this session from the same inputs: the frozen
design, the kit-update ECO and the 133.3 MHz grade, whose sign-off figures
equal release 1.5's, and the tape-out databases of run ``row-limit-1``.

==============================  ===========  ===========  ===========  ===========  ===========
figure                          frozen       kit-update   133.3 MHz    tape-out     tape-out
                                             ECO          grade        117.6 MHz    133.3 MHz
==============================  ===========  ===========  ===========  ===========  ===========
setup slack (ns)                +0.989       +0.872       +0.279       +0.658       +0.283
hold slack (ns)                 +0.068       +0.109       +0.091       +0.094       +0.066
synthesized cells               33,447       33,447       33,403       34,083       33,960
cell area (um2)                 877,402      912,574      921,198      998,326      1,009,601
power at the workload (mW)      50.3         50.8         58.6         52.2         57.2
static IR drop                  0.025%       0.026%       0.061%       0.032%       0.061%
mutants, all and control        93.3%, 95%   93.3%, 95%   93.3%, 95%   93.3%, 90%   93.3%, 90%
==============================  ===========  ===========  ===========  ===========  ===========

Every synthesized netlist is within the sign-off's bar of 46,500 cells.
Global densities of the tape-out GDS from the density deck's log:

===========  =======  ===========  ===========
layer        minimum  117.6 MHz    133.3 MHz
===========  =======  ===========  ===========
Activ        35%      36.69%       36.76%
GatPoly      15%      23.13%       23.14%
Metal1       35%      40.97%       40.79%
Metal2       35%      36.54%       35.65%
Metal3       35%      37.22%       36.87%
Metal4       35%      37.00%       37.40%
Metal5       35%      37.70%       37.95%
TopMetal1    25%      38.83%       38.83%
TopMetal2    25%      0%           0%
===========  =======  ===========  ===========

Against release 1.5 (run ``release-12``) the 117.6 MHz tape-out database
gains 0.132 ns of setup and loses 4 ps of hold, and the 133.3 MHz one
keeps its setup and loses 2 ps of hold. ``runs/signoff.csv`` holds the
recorded figures. ``make check`` in another fresh clone of the same
commit, with an empty home folder, passed 21 of 21 steps in 876 s.
