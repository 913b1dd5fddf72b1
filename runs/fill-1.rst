fill-1: metal and Activ fill on the line time-out layouts
=========================================================

The fill stage of the tape-out plan (section "Fill") on the two line
time-out layouts with their filler cells, before spare cells. Metal fill is
drawn into a copy of each routed database by ``eco/fill.tcl`` with the
rules of ``eco/fill_rules.json``. The GDS is merged from the filled DEF by
the project's merge, and ``eco/fill_gds.py`` then moves the database's fill
into the top cell and draws Activ fill there. The sign-off command ran the
routing check, DRC with the density rules on, and LVS on both layouts.

The scripts are those of commit 001f042, run in a build folder of their
own. The 117.6 MHz fill and GDS were made by hand a few edits before that
commit; the committed scripts give the same DEF (equal sha256) and the same
fill shapes in the GDS. The runs were:

* start databases: copies of ``build/line-timeout/eco-117m/final`` and
  ``build/line-timeout/eco-133m/final`` (``rule_check_engine.odb`` and
  ``.def``) of the release run;
* ``make -f eco/fill.mk fill-db fill-db-gds FILL_DB=build/trial-133m/start
  FILL_DIR=build/trial-133m/fill FLOW_THREADS=4``, and the same stages by
  hand for 117.6 MHz (same scripts, same commands);
* a trial configuration for each grade, made from the ECO's own with
  ``[files] def`` and ``gds`` pointing at the filled layout and
  ``[decks] density = true`` added;
* ``signoff run build/trial-117m/rule_check_engine_timeout_fill.toml --only
  routing,drc,lvs -j 4 --out build/trial-117m/signoff``, and the same for
  ``build/trial-133m/rule_check_engine_133m_timeout_fill.toml`` with out
  folder ``build/trial-133m/signoff``.

Metal fill
----------

``density_fill`` fills the core, so the core margin has no metal fill. Its
rules keep the kit's limits of ``MFil.a1``, ``MFil.a2``, ``MFil.b`` and
``MFil.c`` (widths 1 to 5 um, 0.42 um to fill and to metal) on Metal1 to
Metal5 and ``TM1Fil.a``, ``TM1Fil.a1``, ``TM1Fil.b`` and ``TM1Fil.c``
(widths 5 to 10 um, 3 um) on TopMetal1. The tool turns each tile along the
layer's preferred direction by itself. Neither SRAM nor standard cell has
the TRANS layer, so ``MFil.d`` and ``TM1Fil.d`` have nothing to keep from.

=========  ================  ==========  ==========  ===============
layer      tiles (um)        to fill     to wires    kit minimum
=========  ================  ==========  ==========  ===============
Metal1     5, 2, 1 x 5       0.6         0.6         0.42, 0.42
Metal2     5, 2, 1 x 5,      0.5         0.5         0.42, 0.42
           1 x 2
Metal3     5, 2, 1 x 5,      0.6         0.6         0.42, 0.42
           1 x 2
Metal4     2, 1 x 5, 1 x 2   0.6         1.0         0.42, 0.42
Metal5     2 x 5             0.6         1.0         0.42, 0.42
TopMetal1  10 x 10           3.0         4.9         3.0, 3.0
=========  ================  ==========  ==========  ===============

The plan's single tile of 2 x 5 um at 1.2 um to fill and 1.0 um to wires
reached only 1.1% of the die on Metal1 (no tile fits between the rails of
a filler row) and 6.0 to 8.5% on Metal2 to Metal4, against the 7.8 to
16.5% that these layers lacked. The distances were therefore lowered on the
layers that need it, and kept at 1.0 um to wires on Metal4 and Metal5. On
TopMetal1 the 4.9 um to the straps leaves 11.04 um of the 20.84 um gap
between strap pairs, so one column of 10 um tiles fits. With the plan's
5 x 10 um tile TopMetal1 came to about 26.7%, close to its 25%, so the tile
is 10 x 10 um.

The clock keep-out (2 um round every wire and via of a clock net, on its
own layer, for 1,846 clock nets at 117.6 MHz and 2,369 at 133.3 MHz) is
made by a temporary special net whose shapes reach 2 um less the rule's
distance to wires, since ``density_fill`` passes over block obstructions
but keeps off special wires. A first try
that only removed the fill shapes near the clock nets after the fill lost
19,961 Metal2 tiles, and Metal2 ended at about 33.4%. The removal still
runs after the fill and found no shape to remove on either layout.

``density_fill`` kept every fill shape out of the SRAM outlines on Metal1 to
Metal4, where the macros' LEF has obstructions, and filled over them on
Metal5 and TopMetal1, where the macros have no metal and no obstruction.

Fill shapes from the stage's log:

==========  =====================  =====================
layer       117.6 MHz              133.3 MHz
==========  =====================  =====================
Metal1      55,683 (13.92%)        54,952 (13.64%)
Metal2      93,859 (18.61%)        91,422 (17.53%)
Metal3      70,965 (16.25%)        68,578 (15.35%)
Metal4      87,478 (16.68%)        89,042 (17.24%)
Metal5      96,203 (23.13%)        98,927 (23.79%)
TopMetal1   10,248 (24.64%)        10,248 (24.64%)
==========  =====================  =====================

The percentages are fill area over the die area (4,158,496 um2). The stage
takes 3 s.

Activ fill
----------

The database has no Activ, and the decks take no device layer over a cell,
filler cells included. ``eco/fill_gds.py`` therefore draws Activ filler
(data type 22) only in the top cell, outside every cell and macro outline
(the cells' prBoundary) and 1.1 um inside the die edge. It keeps 0.42 um
from Activ (``AFil.c1``), 1.1 um from GatPoly and Cont (``AFil.c``), 1.0 um
from NWell and nBuLay (``AFil.d``), 1.0 um from TRANS (``AFil.e``), 1.5 um
from PWell:block (``AFil.i``), 0.3 um from pSD and 0.27 um from
ThickGateOx, and leaves Activ:nofill out. Tiles of 5, 2 and 1 um go in at
0.5 um from each other (``AFil.a``, ``AFil.a1``, ``AFil.b``), the largest
first.

The room outside the outlines is 222,353 um2 on the 117.6 MHz layout (5.3%
of the die), of which about 186,000 um2 is left by the keep-outs. It lies in
the core margin and in the 10 um macro halos, which include the 20 um
channels between the row-buffer SRAMs and the 10 um gap between RL1 and ST.
Every channel without rows borders a macro, so no fill lies in a channel
apart from the halos.

================  ============  ============
                  117.6 MHz     133.3 MHz
================  ============  ============
tiles 5, 2, 1 um  2,631,        2,628,
                  10,521,       10,533,
                  8,905         8,905
core margin       50,305 um2    50,305 um2
macro halos       66,459 um2    66,432 um2
Activ, drawn      33.56%        33.61%
Activ with fill   36.36%        36.42%
================  ============  ============

The Activ figures are the script's own, over the die area. The density
deck read 36.39% and 36.44%. Filler cells in long empty row stretches
were not removed, since the halos and the margin already reach 35%.

The GDS step takes about 80 s, 12 s of it in the merge.

GDS merge
---------

The project's merge reads the DEF with the kit's layer map, which streams
``FILLS`` on the filler data type (Metal1 to TopMetal1 on 8/22, 10/22,
30/22, 50/22, 67/22 and 126/22). It puts them into a cell of their own,
``rule_check_engine_DEF_FILL``, placed once in the top cell. The sign-off
takes fill in the design's top cell with no cell around it, so
``eco/fill_gds.py`` flattens that cell and stops if any of its shapes is on
another data type. ``flow/merge_gds.py`` is not changed, so the frozen
layouts' GDS stays as it was.

Sign-off on both layouts
------------------------

Both runs fail on one item, TM2.c, and pass everything else that they ran.
The 117.6 MHz run, out folder ``build/trial-117m/signoff`` of the fill
build:

::

    PASS  routing      6 of 6 items passed, 586 s
    PASS  lvs          12 of 12 items passed, 866 s
    FAIL  drc          3 of 4 items passed, 2666 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2
            density [%]: 25.00.' at (1285.20, 808.92) in rule_check_engine

================================  ==================  ==================
                                  117.6 MHz           133.3 MHz
================================  ==================  ==================
routing                           PASS, 586 s         PASS, 569 s
signal nets open                  0 of 47,002         0 of 46,676
LVS                               PASS, 866 s         PASS, 837 s
instances compared                184,274             178,772
DRC main and extra rules          0 markers           0 markers
DRC density rules                 TM2.c               TM2.c
whole run (-j 4)                  2,668 s             2,591 s
================================  ==================  ==================

* Routing: no marker of the router's checker, no open and no short, with
  every fill shape in the trace.
* LVS: no open, short or port fault, and no device layer outside the
  netlist's cells, so the Activ fill is not taken for a device.
* DRC: the GDS holds every shape and cell of the database. The main rules
  (front, back and wells) and the extra rules (six parts) gave no marker.
  The density deck gave one, TM2.c, since the block draws nothing on
  TopMetal2.

The 133.3 MHz run started while the 117.6 MHz one was in its last deck,
and both shared the machine with other sign-off runs, so their times are
not those of a quiet machine.

Global density from the density deck's logs, against the 117.6 MHz layout
without fill (the start's GDS, by a KLayout area count of the same layers
over the die):

===========  ========  ==============  ==============  ==============
layer        minimum   117.6 MHz,      117.6 MHz,      133.3 MHz,
                       without fill    with fill       with fill
===========  ========  ==============  ==============  ==============
Activ        35%       33.56%          36.39%          36.44%
GatPoly      15%       23.55%          23.55%          23.57%
Metal1       35%       27.18%          41.12%          40.95%
Metal2       35%       18.49%          37.10%          36.19%
Metal3       35%       21.36%          37.61%          37.18%
Metal4       35%       20.64%          37.32%          37.89%
Metal5       35%       14.85%          37.98%          38.46%
TopMetal1    25%       14.18%          38.83%          38.83%
TopMetal2    25%       0.00%           0.00%           0.00%
===========  ========  ==============  ==============  ==============

No maximum is passed (55% on Activ, 60% on Metal1 to Metal5, 70% on the
top metals). On both layouts every window rule passed in all 24 windows of
800 um stepped by 400 um: ``AFil.g2`` and ``AFil.g3`` (25 to 65% of
Activ), and ``MnFil.h`` and ``MnFil.k`` (25 to 75% of metal and fill) on
each of Metal1 to Metal5. The deck prints no figure for a window that
passes.

Extraction and the fill
-----------------------

The sign-off's extraction script reads the database that it makes from the
DEF and runs ``extract_parasitics`` with the kit update's maximum RC rules.
The same commands were run on the database that the sign-off made from the
unfilled DEF and on the one that it made from the filled DEF (414,436
``dbFill`` shapes read back). Both extractions give 47,002 nets, 333,349
resistors and 449,936 coupling capacitors, and the two SPEF files are equal
line for line except for the date. The unfilled SPEF is also equal, line
for line, to the slow corner SPEF of an earlier sign-off run on the same
layout.

=============================================  ============  ============
nets                                           without fill  with fill
=============================================  ============  ============
1,846 clock nets, total                        49,750.7 fF   49,750.7 fF
worst setup path of ``clk`` (54 nets)          2,109.64 fF   2,109.64 fF
worst setup path of ``axi_clk`` (33 nets)      1,462.60 fF   1,462.60 fF
worst hold path of ``clk`` (18 nets)           1,245.97 fF   1,245.97 fF
nets whose capacitance differs                 0 of 46,952
=============================================  ============  ============

The paths are the worst of each group in the slow corner reports of that
earlier run (setup +0.351 ns on ``clk``). The sign-off's extraction does
not see the fill, so its timing of a filled layout is the timing without
fill. The plan's grounded-fill extraction is the next step and was not run
here.

What failed or was not checked
------------------------------

* TM2.c fails on both layouts, and will fail on every layout of the block,
  since TopMetal2 belongs to the chip and the block draws nothing on it. The
  density rules therefore cannot pass in the ECO configurations as they
  are. Turning them on needs a decision on this rule (a row in the pending
  list with its reason, or the chip's own density run), which this run does
  not make. The configurations in ``signoff/`` are unchanged.
* The trial started from the ECO databases before spare cells. The stage
  is meant to run after the spare stage, and its figures will move a little
  with the spares' wires and the clock leaves that they add.
* Fill sits closer to the wires than the plan's 1.0 um on Metal1 to Metal3
  (0.5 to 0.6 um), so the added coupling is larger than the plan assumed.
  The timing of the filled layouts was not run, and the sign-off's
  extraction cannot show it. The grounded-fill bound of the plan was not
  run.
* The deck prints no figure for a window that passes, so the windows'
  margins are not known. The smallest global margins are 1.2% on Metal2 at
  133.3 MHz and 1.4% on Activ at both grades.
* Activ fill keeps 1.1 um inside the die edge. Its distances to a
  neighbour's shapes across the block's edge depend on the chip and were
  not checked.
* The extraction was compared on the 117.6 MHz layout only.
* Antennas, the power grid and static IR drop were not run on the filled
  layouts. The fill is floating and joins no net.
* The checks of the two scripts were each seen to fail once on a bad input:
  ``eco/fill.tcl`` stops on a database that already holds fill, on one
  without filler cells (the 117.6 MHz ECO's routed database) and on rules
  with a TopMetal2 entry; ``eco/fill_gds.py`` stops on a merged GDS whose
  fill cell holds a shape on Metal1's drawing data type, and on a top cell
  that is not in the GDS.
* ``flow/merge_gds.py`` stops through ``sys.exit`` with a message, which
  KLayout's ``-zz`` mode ends with exit code 0 and without printing the
  message (seen with a three-line test script). Its checks for a missing top
  cell and for cells without layout therefore cannot stop make. The fill
  stage's make rule looks for the merged GDS itself. The merge was not
  changed, since it also serves the frozen layouts.
