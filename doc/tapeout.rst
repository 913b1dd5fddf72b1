Tape-out databases
==================

The two line time-out layouts (117.6 MHz on the kit update and the
133.3 MHz grade) become tape-out databases by two more stages after
``make eco-timeout``: spare cells, then fill. Each stage is a script on the
ECO's routed database, and every cell of the ECO stays where it is. The
frozen design, the kit-update ECO and the 133.3 MHz grade are not touched.

This note is the plan. It was written before the stage scripts, and the
findings of its review are in the design review, section "Tape-out
databases".

Spare cells
-----------

The line time-out patch gives the size. At the two grades it added 339 and
364 gates of 24 and 27 kinds and 29 scan flops (17 on ``clk``, 12 on
``axi_clk``), spread over a box of about 2,150 x 650 um across the pixel
input and the register file. The most used kinds were ``nand2`` (51),
``a22oi`` (47), ``nor2``, ``inv``, ``o21ai``, ``nor2b`` and ``a21oi`` (25
to 29 each). A metal-only ECO of that size needs spares of the right kinds
within reach of every place, so we spread them evenly rather than gather
them near the last patch.

Groups
~~~~~~

Spares come in groups of 39 cells, one group at each point of a 150 um grid
over the core. A point that falls on a macro or its 10 um halo has no group.
That gives about 110 groups, of which about 26 lie within 100 um of the
cells that the line time-out patch placed.

=========================  ======  =======================================
cell                       count   use
=========================  ======  =======================================
``sg13g2_nand2_1``         2       most used in the patch
``sg13g2_a22oi_1``         2       register read multiplexers
``sg13g2_nor2_1``          2
``sg13g2_inv_2``           2       ``inv_1`` is banned by the kit update
``sg13g2_o21ai_1``         2
``sg13g2_nor2b_1``         2
``sg13g2_a21oi_1``         2
``sg13g2_and2_1``          1
``sg13g2_nand3_1``         1
``sg13g2_nand4_1``         1
``sg13g2_a21o_1``          1
``sg13g2_nand2b_1``        1
``sg13g2_xnor2_1``         1       counters and compares
``sg13g2_xor2_1``          1
``sg13g2_a221oi_1``        1
``sg13g2_nor3_1``          1
``sg13g2_or2_1``           1
``sg13g2_and3_1``          1
``sg13g2_mux2_1``          1       not used by the patch, but covers any
                                   two-input function with an inverter
``sg13g2_buf_4``           1       a new driver on a longer net
``sg13g2_sdfrbpq_1``       2       scan flop with reset, as every register
``sg13g2_tielo``           10      ties for the 77 inputs, 8 loads each
=========================  ======  =======================================

The group covers 20 of the 24 gate kinds of the 117.6 MHz patch. The rest
(``nand3b``, ``nor4``, ``and4`` and ``and2_2``, 8 gates in all) are built
from two spares.

Inputs and ties
~~~~~~~~~~~~~~~

Every input of a spare, the flops' ``D``, ``SCE``, ``SCD`` and ``RESET_B``
included, is tied low by a ``sg13g2_tielo`` of its group. A gate input is
never joined to a rail directly, since the tie cell keeps the gate oxide off
the supply and gives LVS an ordinary driven net. A tie cell drives at most 8
inputs, the kit's fanout limit, so every tie net passes the sign-off's
fanout check, and its wires stay within the group, short enough for the
antenna rules. The outputs of spares are left open. Each spare thus drives
a constant, so the sign-off's structure check lists them under ``[[allow]]``
as constant outputs, with the reason.

A flop whose ``RESET_B`` is low is held in reset. Its output is 0 from the
first cycle, in gate simulation too, so no unknown leaves a spare.

Clock and scan pins
~~~~~~~~~~~~~~~~~~~

The spare flops' clock pins join the clock tree now. Most leaves already
drive 7 or 8 sinks, the kit's fanout limit, so a metal-only ECO could not
add a flop to a leaf later without a new buffer on the base layers. A spare
flop takes the nearest leaf of ``clk`` or ``axi_clk`` within 60 um that has
room under the limit. Where no leaf with room lies within 60 um, the stage
adds a leaf buffer like its neighbours on the same parent net, as the line
time-out ECO did, and the parent's fanout is checked the same way. The
domain of each spare flop is thus that of its region. A flop in reset holds
its state, so the added clock load costs only the pin capacitance, and the
extra skew of a leaf with one more sink is small.

The scan pins are tied low and the flops are not stitched. A spare holds a
constant, so it adds nothing to the test, and the chains keep their released
lengths. A metal-only ECO that uses a spare flop joins its ``SCE`` to the
scan-enable net and its ``SCD`` into a chain of its clock.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The stage reads the ECO's routed database, before filler cells. Every cell
of the ECO is locked. The spares of a group start at its grid point and are
legalized into free row space near it; then the tie nets and the new clock
leaf nets are routed incrementally, antennas are repaired and the timing is
repaired on extracted routes without moving any other cell. Spares get names
that begin with ``spare_``, are set dont-touch, and are listed in the
sign-off's frozen table by that pattern.

Cost
~~~~

About 4,300 cells and 43,000 um2 of cell area, one point of utilization
(58.0% to about 59.1%), 220 flops on the clock tree, and a leakage that the
stage reports from the kit's Liberty at the typical corner. The run record
gives the figures of each grade, and for each kind that the patch used, the
number of spares of that kind within 100 um of a cell of that kind that the
patch placed.

Fill
----

The kit asks for a global density of 35% on Activ and Metal1 to Metal5, 25%
on TopMetal1 and TopMetal2, and at least 25% of metal and fill in every
800 um window stepped by 400 um. The block misses all of these without fill
(run ``density-1``). TopMetal2 belongs to the chip, so the block draws none.

Metal fill
~~~~~~~~~~

The fill stage draws metal fill with OpenROAD's ``density_fill`` into the
database, so that the sign-off's routing trace and LVS read it and the GDS
carries it on the kit's filler data type. Fill is floating and is never
joined to a net.

==========  ============  ===========  ==========  ===============
layer       tile (um)     to fill      to wires    kit rule
==========  ============  ===========  ==========  ===============
Metal1      2.0 x 5.0     1.2          1.0         MFil.c 0.42,
                                                   MFil.a2 5.0
Metal2      5.0 x 2.0     1.2          1.0
Metal3      2.0 x 5.0     1.2          1.0
Metal4      5.0 x 2.0     1.2          1.0
Metal5      2.0 x 5.0     1.2          1.0
TopMetal1   10.0 x 5.0    3.0          4.9         TM1Fil.c 3.0,
                                                   TM1Fil.a1 10.0
==========  ============  ===========  ==========  ===============

The tiles run along each layer's preferred direction. The spacing to wires
is more than twice the kit's 0.42 um on Metal1 to Metal5, which keeps
the added coupling low. Fill also keeps away from:

- the clock nets, by a keep-out of 2 um round their wires on every layer,
- the SRAMs, whose obstructions already exclude Metal1 to Metal4, and the
  macro halo on Metal5,
- the die's edge, by the core margin, so that the chip's own fill decides
  the windows across the block's edge.

On TopMetal1 the fill goes between the grid's stripes. It is floating, so
it carries no current and leaves the static IR drop as it is, and the
stripes keep their width.

Activ fill
~~~~~~~~~~

The database has no Activ layer, and the decks allow no device layer over a
cell, filler cells included. Activ fill is therefore drawn in the GDS alone,
outside every cell and macro: in the margin between core and die, in the
macro halos and in channels without rows. Tiles keep 0.42 um from Activ,
1.1 um from GatPoly and Cont, and 1.0 um from NWell, as the kit's filler
rules ask. If that area cannot lift Activ to 35%, the run record gives the
best figure and the area that limits it.

Windows
~~~~~~~

The 800 um windows at the die's edges and over the SRAM strips count the
SRAMs' own metal. The density run shows each window, and where one stays
under 25%, the fill's spacing is lowered there first, not elsewhere.

Timing of the fill
------------------

We first read the extraction script that the sign-off writes and compare one
layout's parasitics with and without the fill. If the sign-off's extraction
sees the fill, its timing of the filled layouts is the measure. If it does
not, we extract again with the fill taken as grounded metal (the fill
shapes as wires of ``VSS`` in a copy of the database), which bounds each
net's added capacitance from above, and time every mode at every corner on
that extraction. Hold does not follow the bound in one direction, since the
clock nets slow down too, so hold is judged on both extractions. Setup and
hold of the worst paths and the clock nets' slew are recorded before and
after fill for each grade. Where the fill costs more slack than there is,
the keep-out grows round the nets that bind.

Later metal-only ECOs
---------------------

Fill blocks routing tracks. A metal-only ECO removes the fill in a window
round the nets that it changes, routes, and draws fill again in that window,
so the density stays and the rest of the fill stays byte for byte.
