grade-1: first flow of the 133.3 MHz grade
==========================================

The first ``make grade-133m-gds`` at 7.50 ns, eight threads, in the working
checkout that commit 70fb9d4 then recorded without its placement and
routing repairs. Synthesis left out the kit update's banned cells, and every
stage estimated and extracted each corner at the update's capacitance.

Two faults of the set-up showed first, and were fixed before the figures
below:

* The floorplan check failed at 55.03% (796,066 um2 of cells with scan).
  Without the drive-1 inverter and buffer, synthesis maps 4,039 inverters
  and 711 buffers to other structures, 19,000 um2 more than release 1.2.
  High synthesis effort gives back 4,800 um2, which leaves 54.91%.
* The clock tree stage used 4,020 drive-1 buffers and 3,886 drive-1
  inverters. The scan-enable tree's repair lifts the dont-use of those two
  cells afterwards, so the timing repair picked them up again. The stage
  now sets the flow's dont-use list again behind it.

Figures by stage (the flow's timer, slow corner setup, fast corner hold):

====================  ===========  ==========  =================================
stage                 setup        hold        note
====================  ===========  ==========  =================================
placement             -6.445 ns    (ideal)     no timing repair yet; weak gates
                                               on long nets, 2.6 ns slews
clock tree, repair    +0.280 ns    +0.100 ns
global route, repair  +0.120 ns    +0.100 ns
detailed route        -0.802 ns    +0.073 ns   5 endpoints at PT
====================  ===========  ==========  =================================

The worst path after routing runs from the resolver's ``stage2_address[5]``
into PT's ``B_MEN``. A ``sg13g2_nand2_1`` drives 109 fF (0.563 ns), a
``sg13g2_nor2_1`` 95 fF (0.955 ns) and a ``sg13g2_inv_2`` 253 fF
(0.704 ns)::

     2    0.109    0.689    0.563    5.650 ^ remap18247/Y (sg13g2_nand2_1)
     2    0.095    1.212    0.955    7.095 ^ remap18393/Y (sg13g2_nor2_1)
     2    0.253    0.800    0.704    8.269 ^ rebuffer19629/Y (sg13g2_inv_2)
                                    -0.802   slack (VIOLATED)

The timing repair on global routes had taken out the buffers behind these
gates (346 buffers removed). The incremental global router then rerouted
none of the changed nets (``Incremental routing of 0 nets``), so the timer
kept the old short routes. After repair it read 22 fF on the ``nor2_1``'s
net, whose pins lie 515 um apart, and 95 fF once routed.

Fix for the next run: the grade reads its timing on global routes made
anew after each repair round and repairs again where it misses, and the
repair on global routes keeps its buffers (``-skip_buffer_removal``).
