Integration notes
=================

The rule-check engine is handed over as one flat hard block for IHP SG13G2,
with about 31,000 standard cells and ten kit SRAMs inside. Its core is about
2,530 um by 1,580 um, with the long side west to east, and the LEF gives the
exact outline and pin positions. The ports and registers are specified in the
*Rule-check engine interface*, and the design in the *Rule-check engine
specification*.

Clocks
------

The chip supplies both clocks. ``clk`` runs at 8.50 ns (117.6 MHz).
``s_axi_aclk`` is ``clk`` divided by two in the chip's clock generator, and it
must arrive at the block's port with its rising edges aligned to those of
``clk``. The block times every AXI4-Lite port against ``s_axi_aclk`` at its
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
accept a line mark from cycle ``t + 2``. An AXI reset released in the first
``clk`` cycle ``t`` of an ``s_axi_aclk`` cycle lets requests be presented
from cycle ``t + 4``, and the ready outputs rise at ``t + 6``.

With ``test_mode`` high the synchronizers are bypassed and the reset ports
reach the flops directly, so both must be held high during shift.

Pixel stream
------------

The lines of a sequence must start exactly 560 cycles apart. A line mark
that comes earlier is ignored with its beats and sets LINE_EARLY, and a
sequence that misses its next mark ends, so the following line must carry a
frame mark. Every pixel's flags leave exactly 3,368 cycles (six line periods
plus 8) after the pixel enters, so the block downstream can align them by
count. A frame's defect records are queued, and FRAME_DONE is set, no later
than 2,240 cycles after the frame ends while the tracker has no backlog.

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

======  ==================================================================
edge    ports
======  ==================================================================
west    ``pix_in_*``
east    ``pix_out_*``, ``defect_*``
south   ``s_axi_*``, ``irq``, ``clk``, ``rst_n``, ``test_mode``,
        ``scan_en``, ``scan_in``, ``scan_out``, east of the SRAM strip
======  ==================================================================

The north edge has no pins. Signal pins and all signal routing inside the
block use Metal1 to Metal5.

Power
-----

The block's VDD and VSS pins are its 168 vertical TopMetal1 straps, 84 of
each net, 2.2 um wide and running the whole core height (y = 11.12 to
1606.72 um). The VSS straps are centred at x = 25.20 + 30.24 k um and the
VDD straps at x = 32.40 + 30.24 k um, for k = 0 to 83. The LEF blocks
TopMetal1 over the whole block outside these pins. The block uses no
TopMetal2 and no TopVia2, so it needs no TopMetal2 keep-out, and the chip
may route its own signals over the block on TopMetal2.

The block draws 49.0 mA on each rail (58.8 mW at 1.20 V in the workload
run of ``release-3``). Its static IR drop, 0.31 mV on VDD and 0.28 mV on VSS
of its 36 mV (3%) limit in run ``grid-1``, is measured with every pin held
at the supply along its whole length. The chip must therefore feed every
pin as follows.

* VDD and VSS straps of the chip's TopMetal2 grid cross the whole block west
  to east, at least one strap of each net every 200 um of block height
  (eight of each net or more).
* Each of these straps lands on every pin of its net that it crosses, with a
  TopVia2 array that fills the crossing. Every one of the 84 VDD and 84 VSS
  pins must be fed, and a pin with no via counts as not fed.
* With eight straps of each net, a strap carries at most 6.1 mA into the
  block and a crossing at most 0.2 mA, against the kit's 10 mA a TopVia2
  cut.

Fed this way, a pin adds under 0.1 mV between its feed points. The block's
Metal5 straps tie the pins of each net together across the cell rows, so a
pin left unfed by mistake costs about 0.3 mV more near it (a hand estimate,
not a run), and the measured figure no longer holds then. The 3% limit is
spent inside the block, measured from its TopMetal1 pins. The chip's own
drop down to those pins adds to it and must be covered by the chip's
budget.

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
no chain crosses a clock domain. The chains are stitched by location, and
their lengths and order come with the netlist. The block is signed off in
functional and shift modes. The SRAMs are not in the chains, and their BIST
pins are tied off inside the block.

Hand-off views
--------------

Every view is built by the project's Makefile from the routed database of the
kit-update ECO.

=========  ==================  ===============================================
view       target              contents
=========  ==================  ===============================================
GDS        ``make gds``        layout with the SRAM and cell layouts merged
LEF        ``make lef``        abstract with outline, pins and blockages
Liberty    ``make lib``        timing model at the slow and fast corners
netlist    ``make netlist``    Verilog netlist with scan chains
SPEF       ``make spef``       extracted parasitics at the updated capacitance
SDC        ``make sdc``        constraints of the functional and shift modes
=========  ==================  ===============================================

Kit update
----------

The design was closed on the frozen kit and then updated by ECO for the
foundry's release, which bans the delay gates and the drive-1 buffers and
inverters and raises capacitance per unit length by 12% on Metal1 to Metal5.
The ECO kept macros, pins and outline as they were, so the LEF's outline and
pins match the frozen design, while the GDS, netlist, SPEF and Liberty differ. The chip
must apply the same update to its own logic and use the updated views.
