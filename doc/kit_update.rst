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
