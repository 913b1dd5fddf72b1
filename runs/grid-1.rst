grid-1: Metal5 straps over the cell rows
========================================

Commit 6c66750, ``make gds`` with four threads, ``make check_floorplan``,
and ``signoff run signoff/rule_check_engine.toml --only grid,power,ir``,
once on the layout of ``release-3`` (before) and once on the new one
(after). On the new layout we also ran ``--only routing,antenna,macros,drc``
and ``--only slack,electrical``. This run put the grid's Metal5 layer over
the rows, which until then had Metal1 rails and TopMetal1 straps only.

The old grid left Metal5 off the rows because straps there cut the rails'
via stacks to TopMetal1. We tried straps in the grid builder's own grid on
the floorplan database first, and found two causes. The rails of even rows
from the core's south edge are VSS, so the first strap offsets put each
strap on a rail of the other net, whose stacks it cut. With every strap on
a rail of its own net the grid builder still drops that rail's stacks, and
stops:

::

   [WARNING PDN-0178] Remaining channel (10.0800, 260.6000) - (2560.3200, 276.1600) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

A Metal1 to Metal5 connect then joins the rail to its strap with one via
array along the whole overlap (1 x 6,220 cuts on a full-width rail), which
fills Metal2 to Metal4 along the rail. Limited to five columns it leaves one
stack a rail segment and still replaces the 2,389 stacks of those rails, so
each such rail would hang on one stack. ``flow/pdn.tcl`` therefore builds the
old grid with the grid builder and then draws a 1.0 um Metal5 strap over
every ninth rail, on the rail's own net. Each strap covers the Metal5 pads
of its rail's stacks, so all 21,669 stacks stay and join the strap:

::

   Grid: 73 Metal5 straps over the rows, every 9 rails
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The floorplan's connectivity check fails when the straps are moved half a
row off their rails (36 parts of VDD cut off, PSM-0069), so a strap that
misses its stacks stops the flow. The widths and pitch are derived in the
specification, section Grid sizing.

=================================  ===================  ===================
figure                             before (release-3)   after (grid-1)
=================================  ===================  ===================
Metal5 over the rows               none                 1.0 um, VDD and VSS
                                                        every 68.04 um
via stacks, rail to TopMetal1      21,669               21,669
IR drop, VDD                       0.484 mV (0.040%)    0.311 mV (0.026%)
IR drop, VSS                       0.318 mV (0.027%)    0.283 mV (0.024%)
largest rail current               31 uA                38 uA
power, workload                    58.83 mW             59.37 mW
Metal5 routing resource (global)   978,252              954,400 (-2.4%)
Metal5 use, global route           10.63%               10.57%
tightest global-route area         108%                 107%
overflow, global route             0                    0
setup, slow, global route          +1.123 ns            +1.050 ns
hold, fast, global route           +0.100 ns            +0.101 ns
setup, slow, routed, extracted     +1.135 ns            +0.836 ns
setup, sign-off                    +0.982 ns            +0.578 ns
hold, sign-off                     +0.100 ns            +0.096 ns
SRAM clock advance, slow           0.912 to 0.966 ns    0.986 to 1.040 ns
router violations                  0                    0
DRC markers, kit deck              0                    0
delay cells                        28                   137
drive-1 buffers, inverters         4,819, 5,910         4,939, 5,987
cell area                          744,779 um2          748,514 um2
=================================  ===================  ===================

Slack other than the sign-off's is the flow's, after repair. Both IR runs
feed each net over its 84 TopMetal1 pins. The worst points lie under clock
buffers (``clkbuf_6_9_0_clk`` before, ``registers_trim11841`` and
``sram_clock_root`` after), so the drop follows the placement of the clock
tree more than the grid. The stack and strap currents stay below 2% of the
kit's DC limits.

The straps changed the placement, and with it the clock tree and hold
repair. The flow is repeatable: the same stages on the grid of commit
68b3b06 gave the ``release-3`` figures exactly. With the straps on other
rails, four rows lower (a trial, not kept), the routed layout had 107 delay
cells and +0.945 ns setup. Both strap layouts need three to five times the delay cells of ``release-3``. They come from
hold repair, whose worst endpoints are scan-data pins, after a clock tree
with more skew at the fast corner (0.090 ns against 0.068 ns after
routing). These cells are what the kit-update ECO has to remove.

The sign-off passes ``grid``, ``power``, ``ir``, ``routing`` (no short or
open, supply wires included), ``antenna``, ``macros``, ``drc``, ``slack`` and
``electrical`` on the new layout:

::

   PASS  ir           2 of 2 items passed, 222 s
           note: static, with ideal supplies: VDD over its 84 pin shapes on TopMetal1; VSS over its 84 pin shapes on TopMetal1
   PASS  drc          3 of 3 items passed, 1920 s
           note: density was not checked
   figures: period_ns=8.5 setup_slack_ns=0.57783 hold_slack_ns=0.095599

The worst setup path now ends at an SRAM address pin
(``u_connectivity_tracker.u_resolver.stage2_address[2]`` to
``u_pt.u_macro/A_ADDR[4]``), since the clock tree gave the SRAM clocks about
0.07 ns more advance than in ``release-3``.

Not run: the whole sign-off command and its other checks (LVS among them),
``make signoff``'s own checks, and the kit's density rules, which the
sign-off's DRC leaves out. The drop with an unfed pin is a hand estimate
only.
