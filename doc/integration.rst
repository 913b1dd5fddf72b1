Integration notes
=================

The rule-check engine is handed over as one flat hard block for IHP SG13G2,
a tape-out database for each speed grade, with ten kit SRAMs and 53,807
standard cells at 117.6 MHz and 53,417 at 133.3 MHz, spare cells included
(run ``release-13``). Its die is 2,570.40 um by 1,617.84 um, with the
long side west to east, and the LEF gives the pin positions. The ports and
registers are specified in the *Rule-check engine interface*, and the design
in the *Rule-check engine specification*.

The chip drives both clocks, with ``s_axi_aclk`` divided from ``clk``, both
resets and the scan ports. It connects VDD and VSS on the block's TopMetal1
pins, and the block leaves TopMetal2 to the chip. Section Power below gives
the supply connection, the TopMetal2 use and the share of the IR-drop limit
between block and chip.

Clocks
------

``clk`` runs at 8.50 ns (117.6 MHz), or 7.50 ns in the 133.3 MHz grade (section
133.3 MHz grade). ``s_axi_aclk`` is ``clk`` divided by two
in the chip's clock generator, and the block must get this divided clock
itself at its port, not ``clk`` with an enable. Each rising edge of
``s_axi_aclk`` must arrive at the block's port together with a rising edge of
``clk``. The ``clk`` cycle that starts at that edge is the even cycle of the
specification, section Clocks and resets, which times the AXI reset release
from it.

The block times every AXI4-Lite port and ``irq`` against ``s_axi_aclk`` at its
own boundary, and it times the paths between the two clocks as synchronous,
with a setup uncertainty of 250 ps and a hold uncertainty of 50 ps. The
block's sign-off assumes no skew between the two clock ports, so any skew that
the chip leaves there comes out of the chip's own clock budget.

In scan shift the tester drives both clock ports at 25 MHz (40 ns), in phase.

Resets
------

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain. Both
are active low, assert asynchronously and are released inside the block by a
two-stage synchronizer on their own clock, so the chip may release them at any
time. Either may be asserted alone, and the specification, section Clocks and
resets, states what each does. While a domain is in reset its ports accept no
transfer. A core reset released in ``clk`` cycle ``t`` lets the pixel input
accept a line mark from cycle ``t + 2``. An AXI reset released in an even
``clk`` cycle ``t`` lets requests be presented from cycle ``t + 4``, and the
ready outputs rise at ``t + 6``.

With ``test_mode`` high the synchronizers are bypassed and the reset ports
reach the flops directly, so both must be held high during shift.

Pixel stream
------------

A line of a sequence must start 560 to ``T`` cycles after the last one,
where ``T`` is the line time-out in LINE_TIMEOUT (section Line time-out
(release 1.4)). A line mark that comes earlier is ignored with its beats and
sets LINE_EARLY, and a sequence that misses its next mark ends, so the
following line must carry a frame mark. A pixel's flags leave six line
periods plus 8 cycles after the pixel enters, 3,368 cycles at periods of
560, so the block downstream can align them by count. A frame's defect
records are queued, and FRAME_DONE is set, no later than 2,240 cycles after
the frame ends while the tracker has no backlog. Frames of any height keep
their own settings. A run of one-row frames full of runs lets the tracker
fall behind, and rows are then cut with TRACK_LAG set and the records of
components that reach from the row below the cut to the row above it
dropped (specification, section Throughput). FRAME_DONE then comes by about
4,100 cycles after the mark of the frame's last row.

Port budgets
------------

The budgets are measured from the mean clock arrival at the block's port
registers, so the block's clock insertion delay is not part of them. Every
input is driven by an ``sg13g2_buf_4`` and every output carries 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 12 20 20 18

   * - ports
     - mode
     - input delay (ns)
     - output delay (ns)
     - clock
   * - ``pix_in_*``
     - func
     - 0.0 to 3.4
     -
     - ``clk``
   * - ``pix_out_*``, ``defect_*``
     - func
     - 0.0 to 3.8 (``defect_ready``)
     - 0.0 to 3.8
     - ``clk``
   * - ``s_axi_*``, ``irq``
     - func
     - 0.0 to 9.3
     - 0.0 to 9.3
     - ``axi_clk``
   * - every other port
     - func
     - 0.0 to 3.4
     - 0.0 to 3.8
     - ``clk``
   * - every port
     - shift
     - 0.0 to 10.0
     - 0.0 to 10.0
     - its clock at 40 ns

The pixel input assumes that its receiver abuts the west edge. The AXI4-Lite
budget leaves 9.3 ns of the 17.0 ns period to the chip, since its fabric is
far. The east neighbour's ``defect_ready`` is budgeted like the east outputs.

Pin edges
---------

======  ==================================================================  ====  ======
edge    ports                                                               pins  layer
======  ==================================================================  ====  ======
west    ``pix_in_*``                                                        19    Metal3
east    ``pix_out_*``, ``defect_*``                                         117   Metal3
south   ``s_axi_*``, ``irq``, ``clk``, ``rst_n``, ``test_mode``,            135   Metal2
        ``scan_en``, ``scan_in``, ``scan_out``, east of the SRAM strip
======  ==================================================================  ====  ======

The north edge has no pins. Signal pins and all signal routing inside the
block use Metal1 to Metal5, and the LEF blocks Metal1 to TopMetal1 over the
whole block, so the chip routes nothing across it below TopMetal2.

Power
-----

The block's VDD and VSS pins are its 168 vertical TopMetal1 straps, 84 of
each net, 2.2 um wide and running the whole core height (y = 11.12 to
1606.72 um). The VSS straps are centred at x = 25.20 + 30.24 k um and the
VDD straps at x = 32.40 + 30.24 k um, for k = 0 to 83. The LEF blocks
TopMetal1 over the whole block outside these pins. The block uses no
TopMetal2 and no TopVia2, so it needs no TopMetal2 keep-out, and the chip
may route its own signals over the block on TopMetal2.

The block draws 42.3 mA on each rail (50.8 mW at 1.20 V in the workload
run of the ECO in ``release-7``). Its static IR drop, 0.31 mV on VDD and
0.32 mV on VSS of its 36 mV (3%) limit in the same run, is measured with every pin held
at the supply along its whole length. The chip must therefore feed every
pin as follows.

* VDD and VSS straps of the chip's TopMetal2 grid cross the whole block west
  to east, at least one strap of each net every 200 um of block height
  (eight of each net or more).
* Each of these straps lands on every pin of its net that it crosses, with a
  TopVia2 array that fills the crossing. Every one of the 84 VDD and 84 VSS
  pins must be fed, and a pin with no via counts as not fed.
* With eight straps of each net, a strap carries at most 5.3 mA into the
  block and a crossing at most 0.2 mA, against the kit's 10 mA a TopVia2
  cut.

Fed this way, a pin adds under 0.1 mV between its feed points. The block's
Metal5 straps tie the pins of each net together across the cell rows, so a
pin left unfed by mistake costs about 0.3 mV more near it (a hand estimate,
not a run), and the measured figure no longer holds then. The 3% limit is
spent inside the block, measured from its TopMetal1 pins. The chip's own
drop down to those pins adds to it and must be covered by the chip's
budget.

Fill
----

The tape-out databases, the line time-out layouts at both grades, carry
fill (note Tape-out databases). Metal fill lies on Metal1 to
Metal5 and TopMetal1 inside the core, floating, on the kit's filler data
type, and Activ fill lies in the GDS outside every cell and macro, in the
core margin and the macro halos, 1.1 um or more inside the die's edge. The
frozen design, the kit-update ECO and the 133.3 MHz grade carry none.

On the tape-out databases every density rule of the kit passes but
TopMetal2's, globally and in every 800 um window (run ``release-13``):

===========  =======  =======  ===============  ===============
layer        rule     minimum  117.6 MHz        133.3 MHz
===========  =======  =======  ===============  ===============
Activ        AFil.g   35%      36.69%           36.76%
GatPoly      GFil.g   15%      23.13%           23.14%
Metal1       M1.j     35%      40.97%           40.79%
Metal2       M2.j     35%      36.54%           35.65%
Metal3       M3.j     35%      37.22%           36.87%
Metal4       M4.j     35%      37.00%           37.40%
Metal5       M5.j     35%      37.70%           37.95%
TopMetal1    TM1.c    25%      38.83%           38.83%
TopMetal2    TM2.c    25%      0%               0%
===========  =======  =======  ===============  ===============

The chip must still:

- draw TopMetal2 over the block, with its own straps and fill, to meet
  TM2.c (25% globally) and TM2.d; the block has no TopMetal2 and no
  TopVia2, and its LEF leaves TopMetal2 free,
- fill across the block's edge: the block's metal fill stops at the core,
  about 10 um inside the die, and its Activ fill 1.1 um inside, so the
  chip's fill decides the windows that straddle the edge,
- keep its own fill off the block: the LEF abstract blocks Metal1 to
  TopMetal1 over the whole block, and the block's GDS already meets the
  density rules inside it.

The fill's effect on timing is not in the sign-off's figures nor in the
hand-off views: the sign-off extracts the DEF's wires only, and the SPEF and
Liberty views are extracted the same way. ``make tapeout-117m-fill_timing``
and ``tapeout-133m-fill_timing`` bound it from above with the fill taken as
grounded metal (run ``row-limit-1``): the worst setup slack falls from
+0.658 to +0.505 ns at 117.6 MHz and from +0.282 to +0.212 ns at
133.3 MHz, and hold, slew and capacitance still meet their limits. A chip that times the block
with the hand-off SPEF should keep that margin in mind.

Scan
----

================  ===============================================================
signal            use
================  ===============================================================
``test_mode``     1 in scan, bypasses the reset synchronizers
``scan_en``       1 during shift, opens every clock gate
``scan_in[k]``    input of chain ``k``
``scan_out[k]``   output of chain ``k``
================  ===============================================================

Chains 0 to 6 hold the ``clk`` flops and chain 7 the ``s_axi_aclk`` flops, so
no chain crosses a clock domain. The chains are stitched by location. In the
placement of run ``release-7`` chains 0 to 5 hold 1,215 flops each, chain 6
holds 1,214 and chain 7 holds 135, and the netlist gives their order. The SRAMs
are not in the chains, and their BIST pins are tied off inside the block.

=======  =============  ===========  ====================================
mode     ``test_mode``  ``scan_en``  clocks
=======  =============  ===========  ====================================
func     0              0            ``clk`` 8.50 ns, ``axi_clk`` 17.0 ns
shift    1              1            both at 40 ns, in phase
=======  =============  ===========  ====================================

The block is constrained and signed off in these two modes only. Capture
(``test_mode`` 1 with ``scan_en`` 0) has no constraints of its own.

Hand-off views
--------------

``make handoff`` builds the view sets of the two tape-out databases, each
from one routed database, in ``build/handoff/timeout-117m`` and
``build/handoff/timeout-133m`` (``make handoff-timeout-117m``,
``handoff-timeout-133m``). Only these carry the revision's ymax of
components that end past row 4095 (specification, section Line time-out
revision). The frozen design, the kit-update ECO and the 133.3 MHz grade
give such components ymax 4094, so their sets are not handed off, and
``make handoff`` leaves them out. Their targets (``handoff-frozen``,
``handoff-eco``, ``handoff-grade-133m``) stay in the tree, outside the build
and CI. Every set holds the same files.

====================================  ================================================
file                                  contents
====================================  ================================================
``rule_check_engine.gds``             layout, with the cell and SRAM layouts merged
``rule_check_engine.lef``             abstract: outline, pins, Metal1 to TopMetal1
                                      blocked over the whole block
``rule_check_engine.v``               Verilog netlist with the scan chains, without
                                      fill cells and supply ports
``rule_check_engine_CORNER.spef``     parasitics at each corner
``rule_check_engine_CORNER.lib``      timing model of the ``func`` mode at each corner
``rule_check_engine_MODE.sdc``        constraints of the ``func`` and ``shift`` modes
====================================  ================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The kit's extraction rules hold one RC model, so each set
is extracted once. Sign-off times the slow corner at maximum RC and the fast
corner at minimum RC, with the capacitance 12% above and below nominal and the
resistance unchanged (the parasitics of run ``release-3``). Each corner's SPEF
is therefore the one extraction with a ``C_UNIT`` of 1.12 pF (slow), 1 pF
(typical) or 0.88 pF (fast). In the ECO set this factor comes on top of the
kit update's 12%. Each
Liberty file is written in a session of its own corner that reads that
corner's SPEF, from the set's ``func`` SDC file without the input driving cell,
which the model would otherwise add to every arc. The SRAMs have no -40 C
view, so their -55 C view stands in at the fast corner. The shift mode has no
timing model.

Each SDC file stands alone. It sources no other file and names no path of
the build machine, and its port budgets are plain ``set_input_delay`` and
``set_output_delay`` commands with the figures of section Port budgets.
``flow/handoff_sdc.tcl`` makes it for each mode. It reads the block's
constraints file in that mode on the routed database, with the slow corner's
libraries and SPEF, and writes the result with ``write_sdc``. The make rule
rejects a file that holds a ``source`` or ``read_sdc`` command or an absolute
path. Each budget names its clock and, with ``-reference_pin``, the clock pin
of the register whose clock arrival at the slow corner is nearest the mean of
that clock's registers. The clocks are propagated. At the fast corner the
register nearest the mean is a different one, so a budget taken from there
would move the port slacks by up to 23 ps (run ``handoff-1``). Timers also
differ on a reference pin's clock path. From the same file OpenSTA 3.1 gives
the output paths about 0.11 ns more setup and hold slack than the router's
timer, whose figures are the ones given here.

Which set to use
----------------

Both sets are for a chip built with the foundry's kit update, which bans
the delay gates and the drive-1 buffers and inverters and raises the
capacitance per unit length by 12% on Metal1 to Metal5. Their SPEF comes
from the update's scaled extraction rules, so their Liberty carries the
higher capacitance too. The ``timeout-117m`` set is for a ``clk`` of
8.50 ns and the ``timeout-133m`` set for 7.50 ns. Neither layout moved a
macro or a pin or changed the outline, so a chip floorplan made with one
LEF holds for the other, while the GDS, netlist, SPEF and Liberty differ.

133.3 MHz grade
---------------

The 133.3 MHz grade is the same block at a 7.50 ns ``clk`` and a 15.0 ns
``s_axi_aclk``, still divided by two with aligned rising edges. It takes
the same place in the chip: die, rows, macros, pin sides and every pin
position are those of the 117.6 MHz layouts, which ``make
grade-133m-check_outline`` checks against release 1.2's frozen layout, so
a chip floorplan made with one LEF holds for the other. The port budgets
are the same absolute times (section Port budgets), so the chip's
neighbours need no change.

The grade is built on the kit update from synthesis on, holds no banned
cell, and must be used with the updated kit. Its tape-out database's set
(``timeout-133m``) takes its SPEF files from the update's rules with the
corners' factors, and its SDC files carry the grade's periods. The grade
draws 58.6 mW at the workload (run ``release-9``), against 50.8 mW for the
ECO, so the
chip's supply budget for the block grows accordingly. Its static drop is 0.73 mV
(0.061%), far below the block's share of the limit.

In releases 1.2 and 1.3 a line must take exactly 560 ``clk`` cycles. The pixel input ends a
line sequence when no line mark follows 560 cycles after the last one, and
then ignores lines until the next frame mark, so the grade serves a camera
of 238 kHz line rate. A 210 kHz camera would give 634 cycles a line, which
this RTL does not accept. With the 560-cycle period of the pixel input and
line sequencer set to 634 in bench copies, the tracker keeps every row of
the 47 budget cases within the line (run ``tracker-budget-634``), so the
tracker itself would serve such a camera.


Line time-out (release 1.4)
---------------------------

Release 1.4 accepts any line period from 560 ``clk`` cycles up to the
line time-out ``T`` in LINE_TIMEOUT, in both grades (specification, section
Line time-out revision). Software can tell the revised block by REVISION,
which reads 1. Out of reset ``T`` is 560 and the block behaves as release
1.2, so software must write ``T`` before the first frame and again after
every AXI reset, with both bytes in one access. A new value takes effect at
the next frame mark.

``T`` must be at least the longest period that the camera gives, in core
cycles. A camera whose clock is not locked to the core gives periods of two
neighbouring counts, and an encoder-triggered camera gives periods that
follow the stage's speed.

====================  ============================  ==============  ==============
grade                 camera                        periods,        ``T``
                                                    cycles
====================  ============================  ==============  ==============
117.6 MHz (8.50 ns)   210 kHz, clock locked         560             560
117.6 MHz (8.50 ns)   210 kHz, clock not locked     560 and 561     at least 561
133.3 MHz (7.50 ns)   238 kHz, clock not locked     560 and 561     at least 561
133.3 MHz (7.50 ns)   210 kHz                       634 and 635     at least 635
either                slower, or encoder-triggered  up to the       the longest
                                                    longest         period
====================  ============================  ==============  ==============

The field holds up to 4,095 cycles, so the slowest line rate that keeps a
sequence is 28.7 kHz at 117.6 MHz and 32.6 kHz at 133.3 MHz. A slower line
ends the sequence and is dropped as an orphan unless it carries a frame
mark. Periods below 560 cycles are never accepted, so an encoder-triggered
camera must be held below 210 kHz at 117.6 MHz and 238 kHz at 133.3 MHz.

A larger ``T`` costs only time at a sequence's end. The last six rows of a
sequence leave, and its frame is done, up to ``T - 560`` cycles later than
with ``T`` at 560. Inside a sequence the flags of a pixel leave six line
periods plus 8 cycles after it enters, whatever the periods, and the review
block aligns them by the line count as before.

Release 1.4 is built as a functional ECO on the two layouts on the kit
update. Release 1.5 makes those layouts tape-out databases, with spare cells
and fill (section Fill), and their sets are the ones handed off (section
Hand-off views), with the fill in the GDS (run ``handoff-5``). The ECO moved
no macro,
pin or port and kept the outline, so the LEF abstracts place the pins as
before and a chip floorplan made for release 1.3 holds. The netlist, GDS,
SPEF and Liberty differ. The revision draws 50.5 mW at the workload at
117.6 MHz, and 55.3 mW at 133.3 MHz with the 210 kHz camera's lines of 634
and 635 cycles (run ``release-10``). With lines of 560 cycles the 133.3 MHz
ECO drew 58.8 mW (run ``eco-timeout-1``), 0.2 mW more than the grade.
