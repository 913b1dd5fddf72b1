Tape-out databases
==================

The two line time-out layouts (117.6 MHz on the kit update and the
133.3 MHz grade) become tape-out databases by three more stages after
``make eco-timeout``: spare cells, filler cells, then metal and Activ fill
(``make tapeout``). Each stage is a script on the previous stage's
database, and every cell of the ECO stays where it is. The frozen design,
the kit-update ECO and the 133.3 MHz grade are not touched.

This note is the plan. It was written before the stage scripts, and the
findings of its review (design review, section Review of the tape-out
databases) changed it where the text below says so. The figures are those
of run ``tapeout-1``, but for the tables of cost and of the fill's timing,
which run ``row-limit-1`` made again on the databases with the revision's
row-limit patch.

Spare cells
-----------

The line time-out patch gives the size. At the two grades it added 339 and
364 gates of 24 to 27 kinds and 29 scan flops (17 on ``clk``, 12 on
``axi_clk``). Most of them landed in two places: the register file, in the
channel between the row buffer and the PT SRAM, and the pixel input. The
most used kinds were ``nand2`` (38 to 51), ``a22oi`` (36 to 47), ``nor2``,
``inv``, ``o21ai``, ``nor2b`` and ``a21oi`` (18 to 33 each). A metal-only
ECO of that size needs spares of the right kinds within reach of where it
lands. We spread groups over the whole core, and place them twice as densely
over the register file and the pixel input, where functional changes to
this block land.

Groups
~~~~~~

A group holds 27 gates and 2 scan flops, with their tie cells:

=========================  ======  =======================================
cell                       count   use
=========================  ======  =======================================
``sg13g2_nand2_1``         3       most used in the patch
``sg13g2_a22oi_1``         3       register read multiplexers
``sg13g2_nor2_1``          2
``sg13g2_inv_2``           2       ``inv_1`` is banned by the kit update
``sg13g2_o21ai_1``         2
``sg13g2_nor2b_1``         2
``sg13g2_a21oi_1``         2
``sg13g2_and2_1``          2
``sg13g2_a21o_1``          2
``sg13g2_nand3_1``         1
``sg13g2_nand4_1``         1
``sg13g2_nand2b_1``        1
``sg13g2_xnor2_1``         1       counters and compares
``sg13g2_xor2_1``          1
``sg13g2_a221oi_1``        1
``sg13g2_nor3_1``          1
``sg13g2_or2_1``           1
``sg13g2_and3_1``          1
``sg13g2_mux2_1``          1       any two-input function, with an
                                   inverter
``sg13g2_buf_2``           1       a new driver, as repair uses
``sg13g2_buf_4``           1       a new driver on a longer net
``sg13g2_sdfrbpq_1``       2       scan flop with reset, as every register
``sg13g2_tielo``           11      ties for 86 inputs, 8 loads each
=========================  ======  =======================================

Groups sit at the points of a 150 um grid over the core, and of a 75 um
grid over the register file and the pixel input. A unit's area is the box
that holds the middle 90% of its cells in each axis, grown by 37.5 um. A
point less than 15 um from a macro (its 10 um halo and a little) has no
group, except on the fine grid, where the point moves out of the macro's
reach by up to 37.5 um. The channel between the PT SRAM and the row buffer
below it is 88 um high, and without that move it had no group at all. That
gives 167 groups at 117.6 MHz and 163 at 133.3 MHz, of which 66 and 61 lie
on the fine grid.

The group covers 20 of the 24 gate kinds of the 117.6 MHz patch. The rest
(``nand3b``, ``nor4``, ``and4``, ``and2_2`` and the patch's ``tiehi``) are
built from two spares, or from a spare inverter on a tie net.

Inputs and ties
~~~~~~~~~~~~~~~

Every input of a spare, the flops' ``D``, ``SCE``, ``SCD`` and ``RESET_B``
included, is tied low by a ``sg13g2_tielo`` of its group. A gate input is
never joined to a rail directly, since the tie cell keeps the gate oxide off
the supply and gives LVS an ordinary driven net. A tie cell drives at most 8
inputs, the kit's fanout limit, and its wires stay within the group, short
enough for the antenna rules. The outputs of spares are left open.

A flop whose ``RESET_B`` is low is held in reset. Its output is 0 from the
first cycle, in gate simulation too, so no unknown leaves a spare.

Clock and scan pins
~~~~~~~~~~~~~~~~~~~

The spare flops' clock pins join the clock tree now. Most leaves already
drive 7 or 8 sinks, the kit's fanout limit, so a metal-only ECO could not
add a flop to a leaf later without a new buffer on the base layers.

- A spare flop takes the nearest leaf of its clock within 60 um that has
  room under the limit. Only leaves that buffers alone lead back to ``clk``
  or ``s_axi_aclk`` count, so no spare sits behind a clock gate.
- Otherwise the stage adds a leaf buffer like its neighbours on the nearest
  parent net with room within 150 um. Only the flops of the same group
  share that new leaf: a new leaf that took the flops of three groups gave
  them 149 ps of clock slew at the typical corner, against the sign-off's
  150 ps.
- Where no parent has room, the flop is removed and counted (269 and 203 of
  462 and 466). The stage's log names each.
- Groups within 150 um of an ``axi_clk`` leaf, at the register file, get
  four more flops, all but the first on ``axi_clk``: 28 and 30 spare flops
  are on ``axi_clk``.

A flop in reset holds its state, so the added clock load costs only the pin
capacitance and the new buffers. The new leaves load their parents and
delay the sibling leaves, which at 133.3 MHz cost the scan paths into the
defect classifier 0.03 ns of hold. The stage repairs hold to 0.05 ns where
that happens.

The scan pins are tied low and the flops are not stitched. A spare holds a
constant, so it adds nothing to the test, and the chains keep the lengths
of the line time-out ECO. A metal-only ECO that uses a spare flop joins its
``SCE`` to the scan-enable net and its ``SCD`` into a chain of its clock.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The stage reads the ECO's routed database, before filler cells. Every cell
of the ECO is locked. The spares of a group start at its point and are
legalized into free row space near it; 83 and 18 cells moved more than 12
rows, the farthest 94 um (run ``row-limit-1``). The tie nets, the new leaves and their parents
are then routed incrementally, and antennas are checked. Every cell that
the stage adds is named ``spare_*``, is set dont-touch, and is excepted
from the sign-off's frozen table by that prefix.

The filler stage that follows is the ECO's own finishing script.

Cost
~~~~

====================================  ==============  ==============
figure                                117.6 MHz       133.3 MHz
====================================  ==============  ==============
cells added                           7,552           7,441
cell area added                       82,135 um2      84,304 um2
utilization                           58.0% to 60.0%  58.2% to 60.3%
leakage added, typical corner         1.02 uW         1.03 uW
====================================  ==============  ==============

The cell area bound of each configuration's goals takes 100,000 um2 for
the spares on top of the patch's 1%.

Fill
----

The kit asks for a global density of 35% on Activ and Metal1 to Metal5, 25%
on TopMetal1 and TopMetal2, and at least 25% of metal and fill in every
800 um window stepped by 400 um. The block misses all of these without fill
(run ``density-1``). TopMetal2 belongs to the chip, so the block draws none.

Metal fill
~~~~~~~~~~

The fill stage draws metal fill with OpenROAD's ``density_fill`` into the
database, so that the sign-off's routing trace and LVS read it, and the GDS
carries it on the kit's filler data type. Fill is floating and is never
joined to a net. Tiles are width x height in x and y, in um, and the
largest that fits is drawn first.

==========  ==========================  ========  ========  ===============
layer       tiles                       to fill   to wires  kit rule
==========  ==========================  ========  ========  ===============
Metal1      5 x 5, 2 x 5, 1 x 5         0.6       0.6       MFil.c 0.42,
                                                            MFil.a2 5.0
Metal2      5 x 5, 2 x 5, 1 x 5, 1 x 2  0.5       0.5
Metal3      5 x 5, 2 x 5, 1 x 5, 1 x 2  0.6       0.6
Metal4      2 x 5, 1 x 5, 1 x 2         0.6       1.0
Metal5      2 x 5                       0.6       1.0
TopMetal1   10 x 10                     3.0       4.9       TM1Fil.c 3.0,
                                                            TM1Fil.a1 10.0
==========  ==========================  ========  ========  ===============

The plan first asked for 1.0 um to wires on every metal layer and 2 x 5 um
tiles. Between the rails over filler cells that left no room (finding D3),
so the lower layers take smaller tiles and less spacing. Fill also keeps
away from:

- the clock nets, by a keep-out of 2 um round their wires and vias on the
  same layer,
- the SRAMs' obstructions,
- the die's edge, where the chip's own fill decides the windows across the
  block's edge.

On TopMetal1 the fill goes between the grid's stripes. It is floating, so
it carries no current and leaves the static IR drop as it is.

Activ fill
~~~~~~~~~~

The database has no Activ layer, and the decks allow no device layer over a
cell, filler cells included. Activ fill is therefore drawn in the GDS alone,
outside every cell and macro outline: in the margin between core and die,
in the macro halos and in channels without rows. Tiles of 5, 2 and 1 um keep
0.42 um from Activ, 1.1 um from GatPoly and Cont, 1.0 um from NWell and
TRANS, and 1.1 um from the die's edge. They lift Activ by about 2.8 points
of the die.

Windows
~~~~~~~

The 800 um windows at the die's edges and over the SRAM strips count the
SRAMs' own metal. The density run (``density-2``) reports every window
rule for each layer.

Timing of the fill
------------------

The sign-off extracts the DEF with OpenRCX, which reads the wires of nets
and leaves fill out: its SPEF of one layout is the same with and without
the fill. The fill's effect is therefore measured by ``make
tapeout-117m-fill_timing`` and ``tapeout-133m-fill_timing``:

- each corner is extracted with the sign-off's extractor and rules, once
  with the fill left out and once with every fill shape made a shape of the
  ground net, which bounds the capacitance that floating fill adds to each
  net from above,
- every mode is timed at every corner on both, one corner a session, as the
  sign-off does,
- the run fails on any negative slack, any slew, capacitance or fanout miss,
  or a register clock slew over 150 ps at the typical corner.

Hold does not follow the bound in one direction, since the clock nets slow
down too, so hold must pass on both extractions. Where the fill binds, the
cause is fixed: the first run found two long LINE_TIMEOUT nets from the
register file to the pixel input 0.01 pF over their capacitance limit with
the fill grounded, so the spare stage now holds slew and capacitance 15%
under their limits on the extracted routes.

=========================  ===========  ===========  ===========  ===========
figure (ns)                117.6 MHz    117.6 MHz    133.3 MHz    133.3 MHz
                           without      grounded     without      grounded
=========================  ===========  ===========  ===========  ===========
setup, slow                +0.658       +0.505       +0.282       +0.212
hold, fast                 +0.094       +0.091       +0.066       +0.058
hold, slow                 +0.287       +0.277       +0.170       +0.141
clock slew, typical        0.083        0.091        0.095        0.098
=========================  ===========  ===========  ===========  ===========

At 117.6 MHz the worst setup path with the fill is the frame counter's,
from the pixel input's frame mark into the register file, which the fill
costs 0.15 ns. At 133.3 MHz it is a cone of the statistics queue that the
row-limit patch added, from the resolver's closure address into a queue
entry's row bits, which the fill costs 0.07 ns.

Later metal-only ECOs
---------------------

Fill blocks routing tracks. A metal-only ECO routes its changed nets with
the fill removed in a window round them, trims the fill within spacing of
the new wires, fills that area again and runs the fill's timing. The rest of
the fill stays as it is.
