Kit-update ECO
==============

After the frozen design closed, the foundry's kit update banned every delay
gate and the drive-1 buffers and inverters, and raised the capacitance per
unit length by 12% on Metal1 to Metal5. We close the block again by an ECO on
the frozen routed database, with the macros, pins and outline unchanged. The
frozen design's RTL and scripts stay as they are, so that ``make gds``
rebuilds the start database, and the ECO is its own stage (``make eco``) with
its own sign-off configuration (``signoff/rule_check_engine_eco.toml``).

Applying the update
-------------------

``eco/kit_update.py`` reads the installed kit at build time and writes only
into ``build/eco/kit``. It finds the banned cells by querying the kit's cell
Liberty at the slow, typical and fast corners: every single-input cell whose
function is a buffer or an inverter and whose drive is the weakest of its
function, and every delay gate. All corners must give the same set. For this
kit they are ``sg13g2_buf_1``, ``sg13g2_inv_1`` and the three
``sg13g2_dlygate4sd*_1``, which become ``sg13g2_buf_2`` and ``sg13g2_inv_2``.

The script scales the capacitance of Metal1 to Metal5 by 1.12 in the flow's
wire estimates (``setRC.tcl``) and in the extraction rules, with resistance
and the TopMetal layers unchanged. The sign-off command times the kit's own
rules at 1.12 and 0.88 times their capacitance at the slow and fast corners,
but takes a project's rules as given, so the script also writes maximum and
minimum copies for those corners. A kit path without the expected Liberty or
rules stops the script with an error (run ``eco-1``).

The ECO stage
-------------

``eco/eco.tcl`` works on the frozen routed database in one session:

1. extract the layout with the updated rules and time it,
2. mark the banned cells dont_use and give each banned instance the allowed
   cell of its function with the least drive,
3. repair slew, capacitance and fanout, then setup, then hold with a margin
   of 0.1 ns, with allowed cells only,
4. place the resized and new cells with every other cell locked,
5. reroute the nets on changed cells incrementally, repair antennas and
   repeat detailed routing while violations remain.

``eco/eco_finish.tcl`` fills the rows and writes the views, and the frozen
flow's GDS merge writes the GDS. No RTL or test change was needed, so
``eco/`` holds no patch. The sign-off configuration's frozen table starts
from the frozen DEF and keeps ports, logic, clock tree, pins, pin order and
outline. Netlist and placement are not kept, since every resized cell
changes both.

Timing before and after
-----------------------

The figures are those of release 1.2's layout (run ``release-7``, the
frozen design built at commit 824dcd0, and run ``eco-4``). Column (a) is
the frozen design at the old capacitance, (b) the same layout extracted at
the new capacitance before the ECO, and (c) the ECO's layout. Slacks are in
ns. TNS is 0 in every mode, corner and layout.

=====  ===============  ========  ========  ========  ========  ========  ========
mode   corner           WNS (a)   WNS (b)   WNS (c)   hold (a)  hold (b)  hold (c)
=====  ===============  ========  ========  ========  ========  ========  ========
func   slow_1p08V_125C  +0.989    +0.710    +0.872    +0.242    +0.235    +0.350
func   typ_1p20V_25C    +2.827    +2.760    +2.772    +0.142    +0.137    +0.189
func   fast_1p32V_m40C  +3.411    +3.373    +3.390    +0.068    +0.066    +0.109
shift  slow_1p08V_125C  +21.701   +21.391   +21.827   +0.242    +0.235    +0.350
shift  typ_1p20V_25C    +24.872   +24.692   +24.941   +0.142    +0.137    +0.189
shift  fast_1p32V_m40C  +26.668   +26.564   +26.711   +0.068    +0.066    +0.109
=====  ===============  ========  ========  ========  ========  ========  ========

=============================  ============  ============  ============
layout                         (a)           (b)           (c)
=============================  ============  ============  ============
cells after routing            44,511        44,511        46,080
cell area (um2)                877,402       877,402       912,574
slew, capacitance, fanout      0             0             0
misses
banned cells                   11,793        11,793        0
=============================  ============  ============  ============

The update alone costs the worst setup path 0.28 ns at the slow corner and
puts no pin over a limit. The ECO replaced 65 delay cells, 5,943 drive-1
buffers and 5,785 drive-1 inverters and added 1,569 hold buffers, because
every endpoint under the 0.1 ns margin was padded once the delay cells were
gone: 13,362 cells resized or added in all, with 32,718 cells locked.

Worst paths at the slow corner (setup) and the fast corner (hold), in the
functional mode:

- Setup. In all three layouts the worst path runs from the resolver's
  ``stage2_run_first`` into the data input of RL0 (``A_DIN[39]``), through
  the merge of a run-list word and a drive-1 AND gate that drives 150 fF:
  +0.989, +0.710 and +0.872 ns. The flow's own timer gives that SRAM input
  +1.216 ns at (a).
- Hold. In (a) and (b) the worst hold is a scan path into the classifier's
  defect FIFO write select (``store[1].data[1]`` to ``write_select[3]``,
  +0.068 and +0.066 ns). After the hold repair (c) it is
  ``s_axi_wdata[9]`` to ``u_register_file.write_data[9]`` (+0.109 ns).

In run ``release-7`` both configurations passed every check of the sign-off
command but ``record``, which compares the figures with those recorded for
release 1.1 and failed on the ones that release 1.2 changed: cell area,
power, synthesized cells, wire length and excepted endpoints. The release
run ``release-8`` renewed the record and gave SIGNOFF PASS on both
configurations with the same figures. The ECO's frozen check found no change of ports,
logic, clock tree, pins, pin order or outline. The ECO's power is 50.8 mW against 50.3 mW, and its IR drop 0.32 mV
(0.026%) against 0.30 mV. ``runs/release-7.rst`` and ``runs/eco-4.rst`` hold the run's
details. Release 1.1's figures are in ``runs/eco-3.rst`` and release 1.0's in
``runs/eco-2.rst``.

The 133.3 MHz grade
-------------------

The 133.3 MHz grade is built on the update from synthesis on, with no ECO.
The same build step writes its views from the installed kit: the banned
cells, which synthesis and every flow stage leave out, and copies of the
extraction rules and RC estimates at the update's capacitance times each
corner's factor (1.12 at the slow corner, 0.88 at the fast one). The flow
extracts each corner with its own rules and keeps the technology LEF's via
resistance, as the sign-off does. The grade's sign-off configuration names
the same rules for its corners as the ECO's. Without the drive-1 cells
synthesis maps 0.9% larger, and the grade builds at high synthesis effort
to stay within the floorplan's band (run ``grade-1``). Its layout holds no
banned cell.

Line time-out ECO
-----------------

Release 1.4 adds the line time-out of the specification's line time-out
revision to both layouts on the kit update by a functional ECO: the
117.6 MHz kit-update ECO's routed database (``build/eco/route/eco.odb``)
and the 133.3 MHz grade's (``build/flow-133m/route/route.odb``). The
frozen RTL, bench, model and scripts stay as they are. The revision is two
patches, ``eco/line_timeout.patch`` for the line rule and
``eco/row_limit.patch`` for the ymax of components that end past row 4095
(specification, section Line time-out revision), which ``make timeout-src``
applies in that order to copies of ``rtl/``, ``model/``, ``tb/`` and
``tests/`` under ``build/line-timeout/src``. One script then serves both databases
(``make eco-timeout-117m``, ``eco-timeout-133m``, or ``eco-timeout`` for
both):

1. The patched RTL is synthesized for the grade, at 8.50 or 7.50 ns, with
   the banned cells left out.
2. ``eco/cone_patch.py`` matches registers by name between the netlist that
   the database was built from and the new one, and compares each register
   input and output port by simulation over 65,536 random vectors. It first
   reads the routed database from its DEF and stops unless every endpoint
   of the old netlist has the same function there. The fan-in cones of new
   and changed registers are copied from the new netlist. A net of the new
   cones is taken from the database only where the database's own
   simulation gives it the same function. An endpoint that reads a
   register which the old netlist lacks counts as changed, since random
   values can miss a change that the new register makes only in rare
   states.
3. In the routed database the new registers become scan flops, the changed
   registers' inputs move to the new cones, and gates left without a load
   are removed, together with the repair buffers and antenna diodes on their
   nets.
4. New cells start at the mean place of their neighbours and of the cells
   of their innermost unit (the statistics queue rather than the whole
   tracker, for example), with equal weight, and are legalized with every
   start cell locked. Without the pull to the unit, the pixel input's
   time-out copy settled halfway to the register file that feeds it.
5. Each new register takes the nearest clock leaf of its domain that has
   room under the fanout limit of 8 within 60 um, or else a new leaf buffer
   on the nearest parent net of that domain. Reset and scan enable come from
   the nearest net of their buffer trees with room. Each new register goes
   into the scan chain of its clock (chains 0 to 6 on ``clk``, chain 7 on
   ``axi_clk``) just ahead of the nearest flop there.
6. The changed nets are routed again, globally and then in detail, and
   antennas are repaired while violations remain.
7. The layout is extracted at the update's capacitance for each corner and,
   where setup falls below the start's worst setup slack (at most 0.5 ns),
   hold misses or a slew, capacitance or fanout limit misses, repaired on
   the extracted routes with the start cells locked, the banned cells
   dont-use and the database's tie cells held. Keeping the start's setup
   slack leaves room for the fill, which the sign-off does not time.
8. ``eco/timeout_finish.tcl`` fills the rows and writes the final views, and
   the GDS is merged as for the other layouts.

The stage saves a database after placement, routing and repair
(``placed.odb``, ``routed.odb``, ``eco.odb``) and the filled one in
``final/``. Its log gives the patch, the chain lengths, the cells added,
removed, resized and moved, the nets rerouted and the slack at each step.

Each ECO has its own sign-off configuration
(``signoff/rule_check_engine_timeout.toml``,
``signoff/rule_check_engine_133m_timeout.toml``) with the grade's limits,
its corners at the updated capacitance, the patched netlist under
``files.synth`` and the patched RTL as the design. Its frozen table starts
from the routed database that the ECO patches and keeps ports, pins, pin
order, outline, placement and the clock tree. Its exceptions are the cells
that the patch removed and the registers and clock buffers that it added,
which ``make timeout-frozen-except`` writes from the ECO's log. It must be
run again whenever the patch changes. The goals are setup and hold slack of
at least 0 and at most 1% more cell area than the start.

The own checks of each ECO layout are ``make timeout-117m-checks`` and
``timeout-133m-checks``: outline, pins and macros against the start DEF,
the floorplan rules, banned cells, the clock report, a flush of every scan
chain at the lengths that the ECO's log states, and the four-state reset.
The 133.3 MHz ECO's SRAM clock windows are checked with
``make grade-133m-sram_window SRAM_WINDOW_DB=build/line-timeout/eco-133m/final/rule_check_engine.odb``.

Spare cells
~~~~~~~~~~~

Release 1.5 places spare cells into both line time-out layouts, after the
ECO and before fill (note Tape-out databases). A metal-only ECO on those
tape-out databases can now:

- re-implement a patch of the revision's size from spares within 100 um of
  where it lands, for 9 of that patch's 31 kinds at 117.6 MHz and 13 of 30
  at 133.3 MHz (``make tapeout-117m-spare_report`` gives, for each kind, the
  patch's count and the spares of that kind within 100 um of its cells),
- add registers on ``clk`` or ``axi_clk`` without a base-layer change,
  since the spare flops already sit on clock leaves, held in reset,
- drive a longer net from a spare ``buf_2`` or ``buf_4``,
- build a constant 1 from a spare inverter on its group's tie net.

It still cannot:

- use a spare flop as a scan flop without joining its ``SCE`` to the
  scan-enable tree and its ``SCD`` into a chain, in metal; a used spare
  left out of the chains is not tested,
- use a spare flop's reset without joining ``RESET_B`` to the core or AXI
  reset tree, whose nets may have no room under the fanout limit of 8,
- change a clock: there is no spare clock gate or clock buffer,
- find flops everywhere: groups lie 150 um apart outside the register file
  and the pixel input, and 270 (117.6 MHz) and 200 (133.3 MHz) spare flops
  were left out where no leaf or parent had room; within 100 um of the
  revision's own flops there are 20 and 38 spare flops, against the 31 that
  it used,
- use a kind outside the group (``nand3b``, ``nor4``, ``and4``,
  ``and2_2``, stronger drives) except from two spares,
- route through the fill without trimming it: the ECO routes its nets, trims
  the fill within spacing of the new wires, fills that area again and runs
  ``make tapeout-117m-fill_timing`` (or ``133m``).

Such an ECO's configuration keeps ``base_layers`` in its frozen table, so
that the sign-off holds the change to metal.

Timing before and after the line time-out ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are the sign-off command's (run ``eco-timeout-1``), on the
patch made from the RTL with the 13-bit line count. Before is the layout
that each ECO starts from: the kit-update ECO's figures of run ``eco-4``,
and the 133.3 MHz grade's final layout of run ``grade-3``, timed again in
run ``eco-timeout-1``. Slacks are in ns, and TNS is 0 everywhere.

=====  ===============  ===========  ===========  ===========  ===========
mode   corner           117.6 MHz    117.6 MHz    133.3 MHz    133.3 MHz
                        before       after        before       after
=====  ===============  ===========  ===========  ===========  ===========
setup
func   slow_1p08V_125C  +0.872       +0.351       +0.279       +0.280
func   typ_1p20V_25C    +2.772       +2.771       +1.821       +1.820
func   fast_1p32V_m40C  +3.390       +3.389       +2.418       +2.418
shift  slow_1p08V_125C  +21.827      +21.812      +22.577      +22.130
hold
func   slow_1p08V_125C  +0.350       +0.302       +0.271       +0.255
func   typ_1p20V_25C    +0.189       +0.164       +0.169       +0.137
func   fast_1p32V_m40C  +0.109       +0.083       +0.091       +0.065
=====  ===============  ===========  ===========  ===========  ===========

Hold in the shift mode equals the functional mode's at every corner. The
patch loads the frame mark's register (``in_frame_start``) with the twelve
new time-out registers, and at 117.6 MHz the worst setup path now runs from
it into the top bits of counter 0 in the register file. Both worst hold paths
are new: the patched pixel input reads each ``pix_in_data`` bit from its port
buffer, one buffer nearer the port than before.

Timing of the tape-out databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the loaded time-out in the register file, release 1.4's ECO gave up
0.52 ns of setup at 117.6 MHz: the frame mark's register drove the copy's
enables across the core, which cost the frame counter's path 1.15 ns in the
flow's timer (+1.439 to +0.288 ns). The copy now sits in the pixel input,
its only reader, and new cells are drawn toward their innermost unit. The
mark's register still drives the copy's enables, 100 to 200 um away,
beside its long wire to the register file's counters, and the frame
counter's path is still the worst at 117.6 MHz. Repair down to the start's
worst slack keeps the row-limit patch's cones from slowing it further.

The fill, measured grounded, costs the frame counter's path 0.15 ns at
117.6 MHz and the statistics queue's new cones 0.07 ns at 133.3 MHz (run
``row-limit-1``).

===============  ===========  ===========  ===========  ===========
figure (ns)      117.6 MHz    117.6 MHz    133.3 MHz    133.3 MHz
                 release 1.4  release 1.6  release 1.4  release 1.6
===============  ===========  ===========  ===========  ===========
setup            +0.351       +0.658       +0.280       +0.283
setup, fill      none         +0.505       none         +0.212
hold             +0.083       +0.094       +0.065       +0.066
===============  ===========  ===========  ===========  ===========

Release 1.4 had no fill. Its figures are those of its ECOs (run
``release-11``), and release 1.6's those of the tape-out databases with
spares, as the sign-off extracts them without the fill (run
``release-13``), and with the fill grounded (run ``row-limit-1``).
