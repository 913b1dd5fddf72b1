eco-3: kit-update ECO on the frozen layout of release 1.1
=========================================================

``make eco`` inside ``make signoff`` (run ``release-5``), on the frozen routed
database that ``make gds`` built for release 1.1's RTL. The ECO scripts are
those of ``eco-2`` unchanged. The ECO configuration's area goal now follows
this layout's frozen cell area, 920,826 um2, so the sizing may add at most
5% (966,867 um2, commit dc94019).

The flow's own figures by step, on the nominal extraction at the new
capacitance:

===============================  ===========  ==========  ==================================
step                             setup slow   hold fast   change
===============================  ===========  ==========  ==================================
frozen layout, new capacitance   +0.942 ns    +0.077 ns   none
banned cells replaced            +0.958 ns    +0.047 ns   72 delay cells, 6,306 buffers and
                                                          7,088 inverters resized
slew, capacitance, fanout, setup +0.958 ns    +0.047 ns   none needed
hold repair, 0.1 ns margin       +0.958 ns    +0.116 ns   1,362 hold buffers
placement, global route          +0.813 ns    +0.115 ns   14,833 cells resized or added,
                                                          35,873 locked
detailed route, extracted        +1.045 ns    +0.118 ns   no violation
===============================  ===========  ==========  ==================================

The sign-off command's figures (the ``--only slack,electrical`` run of the
frozen layout at the new capacitance for (b), ``-D layout=build/flow/final``,
out ``build/signoff-eco-b``; the whole runs of both configurations for (a)
and (c)):

=======================  =============  =============  =============
figure                   (a) frozen     (b) new cap.   (c) ECO
=======================  =============  =============  =============
setup, slow, func        +1.045 ns      +0.800 ns      +0.916 ns
hold, fast, func         +0.074 ns      +0.079 ns      +0.115 ns
slew, capacitance,       0              0              0
fanout misses
cells, area              49,343,        49,343,        50,706,
                         920,826 um2    920,826 um2    957,096 um2
wire, slow corner        583.1 pF       not read       658.7 pF
banned cells             13,466         13,466         0
power                    62.3 mW        not run        62.9 mW
verdict                  SIGNOFF PASS   PARTIAL,       SIGNOFF PASS
                                        both passed
=======================  =============  =============  =============

The ECO's sign-off: ``SIGNOFF PASS rule_check_engine_eco: 30 passed; not
applicable: rebuilt, levels, faults, record``, with the frozen check at 0
changes of ports, logic, clock tree, pins, pin order and outline. The ECO
adds 3.9% to the frozen cell area. Its own checks passed: no banned cell
among 188,341 instances, the floorplan check (with the listed utilization
item), the clock report (SRAM clock advance 1.05 to 1.13 ns slow, 0.42 to
0.45 ns fast), the scan shift of all 8 chains and the four-state reset check.

Release 1.0's layout had one slew miss at the new capacitance before the
ECO (``eco-2``). This layout has none.

Not run: the density rules of the kit's DRC, and the power of layout (b).
