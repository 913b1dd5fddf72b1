route-1: clock trees, routing and GDS
=====================================

Commit d2b302a, ``make gds`` from the placement of ``place-1``. This run
decided the clock structure and the global-route layer adjustments.

The register tree alone reached the north SRAMs at about 1.15 ns against
1.6 ns at its leaves, so it could not give the SRAM clock pins their
planned advance. We take the seventeen SRAM clock pins off the register
tree and give them a tree of their own from a buffer at the ``clk`` port,
with three ``sg13g2_buf_4`` in front of the register tree to set the
advance and twelve in front of the ``axi_clk`` root to balance it to
``clk``. Both trims are sized on global-route parasitics, since sized on
placement estimates ``axi_clk`` ended 0.21 ns late after routing. With the
advance, SRAM input hold is met with no delay cell or hold buffer on an SRAM
pin. The closing notes' layer adjustments (0.65, 0.5 and 0.15) left 74
overflowing edges over the probe array. Metal1 0.3, Metal2 and Metal3 0.15,
Metal4 and Metal5 0.1 gave none.

==============================  ===================  =================
after routing, extracted        slow                 fast
==============================  ===================  =================
clk insertion (skew)            2.046 ns (0.188 ns)  0.872 ns (0.073 ns)
axi_clk insertion (skew)        2.053 ns (0.010 ns)  0.868 ns (0.003 ns)
axi_clk against clk, crossings  -0.015 ns            -0.012 ns
SRAM clock advance              1.028 to 1.071 ns    0.395 to 0.421 ns
SRAM input hold, setup slack    +0.548, +1.382 ns    +0.179, +5.317 ns
==============================  ===================  =================

=================================  =================  ================
stage                              setup, slow (ns)   hold, fast (ns)
=================================  =================  ================
after clock tree and repair        +1.393             +0.100
global route, after repair         +1.290             +0.101
detailed route, extracted          +1.370             +0.088
=================================  =================  ================

Global routing ended with no overflow. Detailed routing left 18,410
violations after its first pass and none after the second, and antenna
repair needed one diode and about 170 jumpers. The final layout has 39,747
cells in 743,920 um2, 53.8% of the core with the macros. ``scan_en`` is
rebuilt as 1,019 buffers in four levels of fanout at most eight.

The kit update bans what this layout still holds: 18 delay cells (17 on
input ports that hold repair resized, one on a scan path), 4,281 drive-1
buffers and 5,967 drive-1 inverters. A trial with the delay cells barred
from hold repair gave none and 118 hold buffers, but was not applied.

The flow's own timing lifts the case analysis of ``scan_en`` so that shift
paths get hold repair, and holds a setup false path from ``scan_en`` during
repair, which at 8.5 ns would otherwise cost 838 buffers. Sign-off reads the
committed SDC unchanged.

Not run here: the sign-off command (see the run table for its result).
