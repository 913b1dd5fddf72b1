eco-2: kit-update ECO on the frozen layout of release-4
========================================================

Commit 8810c5e, ``make eco`` inside ``make signoff`` (run ``release-4``), on
the frozen routed database that ``make gds`` built at the same commit. The
scripts are those of ``eco-1`` unchanged, except the ECO configuration's area
goal, which now follows the frozen cell area of this layout (808,320 um2 at
the commit's first build, 5% over it at most).

The ECO stage took about 30 s, and its sign-off run 40 minutes. The flow's own
figures by step, on the nominal extraction at the new capacitance:

===============================  ===========  ==========  ======  ==================================
step                             setup slow   hold fast   limits  change
===============================  ===========  ==========  ======  ==================================
frozen layout, new capacitance   +1.182 ns    +0.063 ns   0       none
banned cells replaced            +1.165 ns    +0.062 ns   0       19 delay cells, 4,718 buffers and
                                                                  6,004 inverters resized
slew, capacitance, fanout        +1.165 ns    +0.062 ns   0       none
setup repair                     +1.165 ns    +0.062 ns           none needed
hold repair, 0.1 ns margin       +1.165 ns    +0.115 ns           761 hold buffers
placement, global route          +1.126 ns    +0.112 ns           11,502 cells placed with 31,359
                                                                  locked
detailed route, extracted        +1.191 ns    +0.115 ns   0       16,754 nets rerouted, no antenna
                                                                  violation after one round
===============================  ===========  ==========  ======  ==================================

The sign-off command's figures (``--only`` run of the frozen layout at the
new capacitance for (b), out ``build/signoff-eco-b``; the whole runs of both
configurations for (a) and (c)):

=======================  =============  =============  =============
figure                   (a) frozen     (b) new cap.   (c) ECO
=======================  =============  =============  =============
setup, slow, func        +1.309 ns      +1.066 ns      +1.190 ns
hold, fast, func         +0.072 ns      +0.072 ns      +0.109 ns
slew misses              0              1 pin          0
capacitance, fanout      0              0              0
cells, area              42,100,        42,100,        42,861,
                         802,845 um2    802,845 um2    829,105 um2
wire, slow corner        484.2 pF       542.3 pF       545.7 pF
banned cells             10,741         10,741         0
power                    59.6 mW        not run        60.1 mW
verdict                  SIGNOFF PASS   PARTIAL, fails SIGNOFF PASS
                                        electrical
=======================  =============  =============  =============

The (b) run failed only its electrical check:

::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_row_buffer.u_rb5.a_read_data[30]$_DFF_P_/RESET_B 2.509 ns (at most 2.507)

The ECO's sign-off: ``SIGNOFF PASS rule_check_engine_eco: 30 passed; not
applicable: rebuilt, levels, faults, record``, with the frozen check at 0
changes of ports, logic, clock tree, pins, pin order and outline. Its own
checks passed: no banned cell among 180,715 instances, the floorplan check,
the clock report (SRAM clock advance 0.94 to 1.00 ns slow, 0.38 to 0.41 ns
fast), the scan shift of all 8 chains and the four-state reset check.

Not run: the density rules of the kit's DRC, and the power of layout (b).
