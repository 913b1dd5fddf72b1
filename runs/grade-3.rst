grade-3: the grade closes at 7.50 ns
====================================

``make grade-133m-gds`` at eight threads on the scripts of commit d58ecfc
(the run that ``build/flow-133m`` holds). Against ``grade-2`` it adds:

* the pins of the 117.6 MHz floorplan, in place and order, read from that
  floorplan's DEF;
* an advance for each SRAM (targets in the specification, section 133.3 MHz
  grade), made by buffer chains in front of the macros' clock pins after the
  tree's own trim;
* the technology LEF's via resistance in the grade's estimates and
  extraction, as the sign-off extracts;
* the router's repair on extracted routes after detailed routing, which
  found nothing to repair in this run.

===================  ===========  ==========  ================================
stage                setup        hold        note
===================  ===========  ==========  ================================
placement, repair    -0.015 ns    (ideal)     within 5% of the period
clock tree, trims    -1.193 ns    +0.009 ns   before repair
clock tree, repair   +0.242 ns    +0.100 ns
global route         -0.084 ns    -0.013 ns
rerouted, round 1    +0.175 ns    +0.089 ns   no second round needed
detailed route       +0.281 ns    +0.091 ns   0 router violations
===================  ===========  ==========  ================================

The pins decided most of it. With the placer's pins (run ``grade-2b``)
placement read -0.765 ns, and with the 117.6 MHz floorplan's pins -0.015 ns
on the same netlist. Two further runs of the same scripts gave the spread:

======================  ========  ============  ==========
run                     threads   setup, final  hold, fast
======================  ========  ============  ==========
grade-3 (this run)      8         +0.281 ns     +0.091 ns
grade-3d                4         +0.200 ns     +0.067 ns
grade-3c, high router   6         +0.151 ns     +0.093 ns
effort
======================  ========  ============  ==========

The release builds at eight threads, which repeats this run exactly.

The clock report on the final layout measures the advance at 0.46 ns (PT)
to 1.14 ns (RB3) at the slow corner and 0.16 to 0.48 ns at the fast one.
RL0 ends at 1.04 ns against its target of 0.70 ns, because the tree's
repair rebuffered its branch after the trim. The layout holds 45,767 cells
and 921,198 um2 of standard cells, no banned cell, and 58.1% utilization
after routing. The floorplan check reads 54.9% and the outline check finds
the die, rows, macros and every pin as in release 1.2's frozen layout.

The sign-off command on this layout (run ``grade-signoff-1``, with the
density rules switched on, stopped by hand in its DRC) passed every check
that finished: timing in both modes at all corners, equivalence, LVS,
crossings, power, IR drop, antennas, grid and the bench at 7.50 ns. It gave
setup +0.279 ns and hold +0.091 ns, within 0.003 ns of the flow (run
``correlation-2``).
