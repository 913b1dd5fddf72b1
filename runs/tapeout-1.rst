tapeout-1: spare cells, fill and the fill's timing on both line time-out layouts
================================================================================

``FLOW_THREADS=4 make -j2 eco-timeout tapeout`` in the working checkout,
from commit 670b559 to commit 0ec1126, with the own checks and the fill's
timing after each change that mattered. The line time-out ECO was run again
first, since the patch's RTL changed (the loaded time-out moved into the
pixel input) and the ECO now draws new cells toward their unit. The stages
after the ECO are the spare stage, a reroute of nets that the sign-off's
extractor reads as open, filler cells, metal fill and the GDS with Activ
fill. Each spare and reroute stage takes about 30 s, fill 3 to 4 s and the
GDS about 80 s a grade.

Line time-out ECO with the copy moved
-------------------------------------

At 117.6 MHz the frame counter's path, from the pixel input's frame mark
into the register file, had lost 1.15 ns in release 1.4 (flow timer,
+1.439 to +0.288 ns), because the mark also drove the enables of the
time-out copy in the register file, 300 to 700 um away. With the copy in
the pixel input but new cells still placed at the mean of their nets, the
copy's enables landed at x = 807 and 1,145 um and nothing was gained
(+0.191 ns). Drawn also toward their unit's cells, they land at x = 383 and
668 um, beside the mark's register at 471 um:

=====================================  ===========  ===========
flow timer, slow setup / fast hold     117.6 MHz    133.3 MHz
=====================================  ===========  ===========
release 1.4's ECO                      +0.288 /     +0.282 /
                                       +0.084       +0.071
copy moved, placed as before           +0.191 /     +0.282 /
                                       +0.083       +0.069
copy moved, drawn to its unit          +0.451 /     +0.281 /
                                       +0.113       +0.085
=====================================  ===========  ===========

Spare cells
-----------

=======================================  ==============  ==============
figure                                   117.6 MHz       133.3 MHz
=======================================  ==============  ==============
group points, of them on the fine grid   167, 66         163, 61
spare flops on ``clk``, ``axi_clk``      165, 28         233, 30
spare flops removed, no leaf with room   269             203
new clock leaf buffers                   86              38
cells for limit margin (repair_design)   4               7
cells added in all                       7,559           7,442
cell area added                          82,251 um2      84,355 um2
utilization                              58.0 to 60.0%   58.2 to 60.3%
leakage added, typical corner            1.02 uW         1.03 uW
cells moved over 12 rows by legalizing   86 (121 um)     21 (63 um)
nets routed again                        2,107           2,135
antenna violations after routing         0               0
=======================================  ==============  ==============

For each kind that the line time-out patch used, the spares of that kind
within 100 um of that patch's cells of the same kind (``make
tapeout-117m-spare_report``, ``tapeout-133m-spare_report``). Kinds short of
the patch's count are marked.

=====================  ================  ================
kind                   117.6 MHz         133.3 MHz
                       patch / spares    patch / spares
=====================  ================  ================
nand2_1                51 / 54           38 / 78
a22oi_1                47 / 55           36 / 66
nor2_1                 29 / 40           23 / 52
sdfrbpq_1              29 / 18 short     29 / 40
inv_2                  27 / 45           23 / 38
nor2b_1                27 / 57           18 / 49
o21ai_1                27 / 33           33 / 35
a21oi_1                25 / 30           23 / 39
buf_2                  22 / 29           24 / 38
and2_1                 19 / 31           27 / 47
nand3_1                14 / 17           13 / 16
nand4_1                14 / 14           13 / 25
a21o_1                 13 / 46           23 / 38
tiehi                  12 / 0 short      12 / 0 short
a221oi_1               11 / 7 short      12 / 11 short
nand2b_1               11 / 18           4 / 17
xnor2_1                11 / 8 short      13 / 8 short
=====================  ================  ================

The rarer kinds (``nor3``, ``xor2``, ``or2``, ``and3``, ``buf_4``) are
covered on both grades. ``nand3b``, ``nor4``, ``and4``, ``buf_8`` and the
drive-2 kinds have no spare of their own. 9 of 27 kinds are short at
117.6 MHz and 12 of 31 at 133.3 MHz, most of them by one or two cells or
with no spare of the kind at all.

Fill
----

=========  ====================  ====================
layer      117.6 MHz             133.3 MHz
           shapes, % of die      shapes, % of die
=========  ====================  ====================
Metal1     52,602, 13.20%        51,928, 12.94%
Metal2     92,595, 17.85%        89,770, 16.82%
Metal3     69,595, 15.62%        66,987, 14.82%
Metal4     85,670, 16.26%        87,210, 16.74%
Metal5     95,330, 22.92%        97,093, 23.35%
TopMetal1  10,248, 24.64%        10,248, 24.64%
Activ      22,057 tiles, 2.81%   21,540 tiles, 2.82%
=========  ====================  ====================

Activ is 33.86% and 33.92% drawn and 36.67% and 36.73% with fill, by the
GDS step's own count. No fill shape was removed at the clock keep-out. The
density deck's figures are in run ``density-2``.

Timing of the fill
------------------

``make tapeout-117m-fill_timing`` and ``tapeout-133m-fill_timing``, five to
seven sessions side by side. Worst slack in ns, with the fill left out and
with the fill grounded:

=====  ======  ======  ===========  ===========  ===========  ===========
mode   corner  side    117.6 MHz    117.6 MHz    133.3 MHz    133.3 MHz
                       without      grounded     without      grounded
=====  ======  ======  ===========  ===========  ===========  ===========
func   slow    setup   +0.524       +0.338       +0.280       +0.283
func   slow    hold    +0.293       +0.281       +0.175       +0.143
func   typ     setup   +2.767       +2.721       +1.804       +1.721
func   typ     hold    +0.174       +0.166       +0.123       +0.107
func   fast    setup   +3.387       +3.359       +2.408       +2.362
func   fast    hold    +0.098       +0.094       +0.068       +0.059
shift  slow    setup   +21.743      +21.451      +22.444      +22.164
=====  ======  ======  ===========  ===========  ===========  ===========

Hold in the shift mode equals the functional mode's at every corner. The
register clock slew is 0.125 to 0.142 ns at the slow corner and 0.083 to
0.092 ns at the typical one, and no slew, capacitance or fanout limit is
missed. At 117.6 MHz the fill's worst cost is on the frame counter's path
(0.186 ns), at 133.3 MHz on the shift mode's reset path (0.28 ns of its
22 ns). The 133.3 MHz grade's worst setup path, the PT SRAM's read, gains
3 ps, since fill beside its short wire shields it from its neighbours more
than it loads it.

The run's figures without fill agree with the sign-off's: +0.524 against
the sign-off's figure of the same layout below, and on release 1.4's ECO
+0.350 against +0.351.

Own checks
----------

``make tapeout-117m-checks`` and ``tapeout-133m-checks``: outline, pins and
macros held to the ECO's start DEF (die, 654 rows, 10 macros, 271 pins),
floorplan, no banned cell, clock report, the scan shift of all 8 chains at
the ECO's lengths (1,232, 1,215, 1,215, 1,215, 1,215, 1,215, 1,214 and 147
flops at 117.6 MHz) with the spare flops held off the chains, and the
four-state reset (10 control outputs known from cycle 8). All passed. The
133.3 MHz database's 34 SRAM clock pins lie inside their windows (``make
grade-133m-sram_window``).

Earlier tries
-------------

- The first spare stage put every spare flop on ``clk``: it looked for
  ``axi_clk`` leaves behind a port of that name, where the port is
  ``s_axi_aclk``.
- The sign-off's netlist reader stopped on a tie cell and a tie net of the
  same name (``spare_000_tie_0``). Tie nets are now ``spare_NNN_low_K``.
- With groups on a 150 um grid alone, 26 of 27 kinds were short within
  100 um of the patch's cells (``nand2`` 14 of 51). The fine grid over the
  register file and the pixel input, and points moved into the 88 um
  channel between the PT SRAM and the row buffer, brought that to 9 of 27.
- Spare flops on new leaves loaded the parents of the classifier's leaves,
  and the 133.3 MHz scan paths into ``write_select`` fell to +0.028 ns of
  hold at the fast corner. The stage repairs hold to 0.05 ns. Its first
  repair split the SRAMs' tie nets, which changes the frozen clock tree,
  until the database's ties were held.
- The first fill timing failed at 117.6 MHz on two long LINE_TIMEOUT nets,
  0.31 pF with the fill grounded against a limit of 0.30, and at 133.3 MHz
  on three. The router's repair on routes, given a 15% limit margin, undid
  its own round each time, so the stage now calls ``repair_design`` with the
  margin before its routing.
- A new leaf buffer that took the spare flops of three groups 150 um apart
  gave them 149 ps of clock slew at the typical corner without fill and
  159 ps with it, against 150. A new leaf now serves one group, and a parent
  must lie within 150 um: more flops are removed, and the slew fell to
  92 ps.
- The sign-off's ``parasitics`` check failed at 133.3 MHz on one tie net,
  ``spare_151_low_8``, which it read as open although its shapes touch.
  ``eco/spef_connected.py`` found the same net in an OpenRCX extraction of
  the spare stage's DEF, and the reroute stage fixed it.

Not run or not judged here: the density deck (run ``density-2``); a trial
metal-only ECO through the fill; an abutment of the block's Activ fill with
a neighbour.
