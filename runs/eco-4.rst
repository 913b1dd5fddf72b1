eco-4: kit-update ECO on the frozen layout of release 1.2
=========================================================

``make eco`` on the frozen routed database that ``make gds`` built for
release 1.2's RTL, at commit 824dcd0 with eight threads, and the sign-off
runs of ``make signoff`` in the same checkout (run ``release-7``). The ECO
scripts are those of ``eco-3`` unchanged. The ECO configuration's area goal
follows this layout's frozen cell area, 877,402 um2, so the sizing may add
at most 5% (921,272 um2).

The flow's own figures by step, on the nominal extraction at the new
capacitance:

===============================  ===========  ==========  ==================================
step                             setup slow   hold fast   change
===============================  ===========  ==========  ==================================
frozen layout, new capacitance   +0.956 ns    +0.071 ns   none
banned cells replaced            +1.074 ns    +0.007 ns   65 delay cells, 5,943 buffers and
                                                          5,785 inverters resized
slew, capacitance, fanout, setup +1.074 ns    +0.007 ns   none needed
hold repair, 0.1 ns margin       +1.074 ns    +0.114 ns   1,569 hold buffers
placement, global route          +0.713 ns    +0.113 ns   13,362 cells resized or added,
                                                          32,718 locked
detailed route, extracted        +1.096 ns    +0.114 ns   no violation
===============================  ===========  ==========  ==================================

The sign-off command's figures (the ``--only slack,electrical`` run of the
frozen layout at the new capacitance for (b), ``-D layout=build/flow/final``,
out ``build/signoff-eco-b``; the whole runs of both configurations for (a)
and (c)):

=======================  =============  =============  =============
figure                   (a) frozen     (b) new cap.   (c) ECO
=======================  =============  =============  =============
setup, slow, func        +0.989 ns      +0.710 ns      +0.872 ns
hold, fast, func         +0.068 ns      +0.066 ns      +0.109 ns
slew, capacitance,       0              0              0
fanout misses
cells, area              44,511,        44,511,        46,080,
                         877,402 um2    877,402 um2    912,574 um2
banned cells             11,793         11,793         0
power                    50.3 mW        not run        50.8 mW
verdict                  every check    PARTIAL,       every check
                         but record     both passed    but record
=======================  =============  =============  =============

Both whole runs failed only the ``record`` check, which compares the
figures with those recorded for release 1.1: cell area, power, synthesized
cells (33,447 against 37,985), wire length and excepted endpoints (4,070
against 4,086) moved by more than its tolerance. ``make signoff`` with
``SIGNOFF_RECORD=1`` renews the record.

The ECO adds 4.0% to the frozen cell area. Its sign-off found no change of
ports, logic, clock tree, pins, pin order or outline in its frozen check.
Its own checks passed: no banned cell, the floorplan check, the clock
report (SRAM clock advance 0.84 to 0.91 ns slow, 0.34 to 0.37 ns fast),
the scan shift of all 8 chains and the four-state reset check.

The worst setup path is the same in all three layouts: from the resolver's
``stage2_run_first`` to the data input of RL0 (``A_DIN[39]``), through the
run-list word merge and a drive-1 AND gate that drives 150 fF. The flow's
own timer gives that SRAM input 0.23 ns more slack than the sign-off
command at (a), +1.216 against +0.989 ns; in release 1.1 the two agreed on
a path into the sequencer's window. The worst hold path at (a) and (b) is
a scan path into the defect FIFO's write select (``store[1].data[1]`` to
``write_select[3]``); after the hold repair it is ``s_axi_wdata[9]`` to
``u_register_file.write_data[9]``.

Not run: the density rules of the kit's DRC, and the power of layout (b).
