eco-1: kit-update ECO on the release-3 layout
==============================================

Commit e40ce06, ``make eco`` with 4 threads on the frozen routed layout of
``release-3`` (commit 64e7110), then the sign-off command with ``--only`` on
both configurations. This run tried the ECO scripts on the current layout
and measured the update's impact. The ECO will start again from the layout
that closes the frozen design.

Kit update
----------

``make eco_kit`` (``eco/kit_update.py``, 0.9 s) reads the flow's and the
kit's stdcell Liberty at the slow, typical and fast corners. Of the 13
single-input buffers, inverters and delay gates it bans five, each by
function, drive (output ``max_capacitance`` over that of the weakest cell)
and unloaded delay, and every corner gives the same set:

====================  ============  ===============  ============
cell                  kind, drive   unloaded delay   becomes
====================  ============  ===============  ============
sg13g2_buf_1          buffer, 1     0.076 ns         sg13g2_buf_2
sg13g2_dlygate4sd1_1  delay gate    0.196 ns         sg13g2_buf_2
sg13g2_dlygate4sd2_1  delay gate    0.275 ns         sg13g2_buf_2
sg13g2_dlygate4sd3_1  delay gate    0.554 ns         sg13g2_buf_2
sg13g2_inv_1          inverter, 1   0.028 ns         sg13g2_inv_2
====================  ============  ===============  ============

It writes the platform's ``setRC.tcl`` with 1.12 times the capacitance of
Metal1 to Metal5 and of the wire averages, and the extraction rules with
1.12 times the coupling and fringe capacitance of every Metal1 to Metal5
table (1,001 lines), resistance and TopMetal1 and TopMetal2 unchanged. The
flow and the sign-off command read the same rules file for IHP, and the
script stops if they differ.

The sign-off command times the kit's rules as nominal and takes 1.12 and
0.88 times their capacitance at the slow and fast corners, but it takes a
project's rules as given. The first ECO configuration gave all three corners
the nominal copy, and its slow corner then carried 448.3 pF of wire, about
the frozen slow corner's 446.9 pF. The script now also writes maximum and minimum copies
(1.2544 and 0.9856 times the kit's capacitance on Metal1 to Metal5), and the
slow corner of the frozen layout now carries 500.5 pF.

A kit folder without the expected Liberty, and one without the rules, both
stop the script with exit 1 and write nothing:

::

   $ python3 eco/kit_update.py --platform /tmp/eco_badkit --pdk $PDK_ROOT/ihp-sg13g2 --out /tmp/eco_badkit_out
   kit_update: FAIL: no Liberty file /tmp/eco_badkit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
   kit_update: FAIL: no extraction rules /tmp/eco_badkit/rcx_patterns.rules

The ECO
-------

``eco/eco.tcl`` (17 s) extracts the frozen layout with the updated rules,
swaps every banned instance for its replacement, repairs the design at the
new capacitance, places the changed cells with the 29,296 others locked,
reroutes the nets on them incrementally and repeats antenna repair and
detailed routing while violations remain. ``eco/eco_finish.tcl`` (4 s) fills
and writes the views, and the frozen flow's GDS merge takes about 10 s. The
whole ``make eco`` took 31 s. No RTL or test change was needed.

Each step below is timed by the flow on the updated nominal extraction at
both corners, as the frozen flow times its own layout, so setup reads better
than at the sign-off command's slow corner.

===============================  ===========  ==========  ======  ==================================
step                             setup slow   hold fast   limits  change
===============================  ===========  ==========  ======  ==================================
frozen layout, new capacitance   +0.934 ns    +0.101 ns   0       none
banned cells replaced            +0.961 ns    +0.064 ns   0       28 delay cells, 4,819 buffers and
                                                                  5,910 inverters resized
slew, capacitance, fanout        +0.961 ns    +0.064 ns   0       1 cell resized
setup repair                     +0.961 ns    +0.064 ns           none needed
hold repair, 0.1 ns margin       +0.961 ns    +0.134 ns           554 hold buffers (``sg13g2_buf_2``)
placement, global route          +0.942 ns    +0.137 ns           6,599 cells moved, at most 29.4 um
detailed route, extracted        +0.956 ns    +0.135 ns   0       16,217 nets rerouted
===============================  ===========  ==========  ======  ==================================

The replaced delay cells were 9 ``dlygate4sd1``, 18 ``dlygate4sd2`` and one
``dlygate4sd3``. Swapping them and sizing up the drive-1 cells took 0.04 ns
of fast-corner hold, and hold repair added 554 buffers, because every end
under the 0.1 ns margin was padded, not only the two that missed. Incremental
global routing of 15,958 nets first left an overflow of 59, which its own
rerouting cleared (no congestion report was written). Detailed routing started from 7,744 violations and ended
with none, and one round of antenna repair (21 jumpers on global routes, 73
more in detailed routing) left no antenna violation. No untouched net failed
detailed routing for want of pin access.

Upsizing filled the SRAM pin channels (40 um in front of each pin edge)
by at most 2.2 points of cell area: 45.9% to 48.1% in front of ST, and 0.5 to
1.4 points elsewhere.

Timing before and after
-----------------------

Figures of the sign-off command, ``--only corners,parasitics,slack,electrical,placement``:

- (a) the frozen layout at the old capacitance: ``signoff/rule_check_engine.toml``,
  out ``build/signoff-eco-a``
- (b) the same layout at the new capacitance, before the ECO:
  ``signoff/rule_check_engine_eco.toml -D layout=build/flow/final``, out ``build/signoff-eco-b``
- (c) the ECO's layout: ``signoff/rule_check_engine_eco.toml`` (with ``frozen`` too), out
  ``build/signoff-eco-c``

=====  ===============  ========  ========  ========  ========  ========  ========
mode   corner           WNS (a)   WNS (b)   WNS (c)   hold (a)  hold (b)  hold (c)
=====  ===============  ========  ========  ========  ========  ========  ========
func   slow_1p08V_125C  +0.982    +0.624    +0.877    +0.319    +0.322    +0.406
func   typ_1p20V_25C    +2.542    +2.470    +2.613    +0.183    +0.187    +0.226
func   fast_1p32V_m40C  +3.231    +3.189    +3.282    +0.100    +0.098    +0.112
shift  slow_1p08V_125C  +20.755   +20.470   +20.759   +0.319    +0.323    +0.406
shift  typ_1p20V_25C    +24.269   +24.108   +24.266   +0.183    +0.187    +0.226
shift  fast_1p32V_m40C  +26.266   +26.176   +26.259   +0.100    +0.098    +0.112
=====  ===============  ========  ========  ========  ========  ========  ========

Slacks in ns. TNS is 0 in every mode, corner and layout, since no endpoint
fails, and no pin misses its slew, capacitance or fanout limit (0 pins over
in all 18 items of each run).

=====================  ============  ============  ============
layout                 (a)           (b)           (c)
=====================  ============  ============  ============
cells                  40,054        40,054        40,608
cell area              744,779 um2   744,779 um2   769,131 um2
wire, slow corner      446.9 pF      500.5 pF      502.1 pF
wire, typical corner   399.0 pF      446.9 pF      448.3 pF
wire, fast corner      351.1 pF      393.3 pF      394.5 pF
banned cells           10,757        10,757        0
=====================  ============  ============  ============

Worst paths, functional mode:

- Setup, slow corner. In (a) and (b) the worst path runs from
  ``u_connectivity_tracker.u_resolver.active_label[1][0]`` to ``A_ADDR[1]``
  of the parent table ``u_pt`` (48 cells), at +0.982 ns and +0.624 ns: the
  update alone costs it 0.358 ns. After the ECO the same pin has +0.903 ns,
  and the worst path is ``active_label[1][4]`` to
  ``u_resolver.pending_data_bus[11]`` (65 cells) at +0.877 ns.
- Hold, fast corner. (a) ``s_axi_wdata[6]`` to ``u_register_file.write_data[6]``,
  +0.100 ns; (b) ``u_defect_classifier.store[5].data[8]`` to the scan input of
  ``stored_count[2]``, +0.098 ns; (c) ``store[12].data[42]`` to the scan input
  of ``u_connectivity_tracker.u_rl0.read_data[45]``, +0.112 ns.

Other checks of the ECO's layout
--------------------------------

``signoff run signoff/rule_check_engine_eco.toml --only timing,layout,frozen,goals``
(7 min 37 s) passed placement, antenna, frozen, grid, parasitics, electrical,
slack, corners, exceptions, clocks, constrained, sdc, power (59.3 mW), routing,
macros and ir. Its goals check failed only on the three bench figures of the
locked limits, which a run without the bench does not measure; the ECO's own
goals (setup and hold slack, cell area) passed. ``--only logic`` (3 min 30 s)
passed size, structure, crossings, equiv, frozen and rtl, with one compare
point of rtl on random cycles (``u_run_extractor.change_count[1]``), and
``--only gatesim`` (3 min 16 s) passed its 14 runs.

The frozen check keeps ports, logic, clock tree, pins, pin order and outline,
and passed with no exception: 10,758 cells resized, 554 added, none removed,
6,599 moved and 17,211 nets rerouted. Netlist and placement are not kept,
since each resized cell changes both.

The project's own checks of the ECO's layout: ``make banned_cells`` finds no
banned cell, ``make eco_check_floorplan`` passes (macros, pins and outline as
planned), the scan shift simulation passes on all 8 chains, the four-state
reset check passes, and ``make clock_report`` gives an SRAM clock advance of
0.925 to 0.986 ns at the slow corner and 0.371 to 0.406 ns at the fast one.

The banned-cell count was seen to fail on the frozen layout:

::

   $ make banned_cells BANNED_CELLS_DB=build/flow/final/rule_check_engine.def
   build/flow/final/rule_check_engine.def: 28 delay cells, 4819 drive-1 buffers, 5910 drive-1 inverters, of 178441 instances
   BANNED CELLS FAIL: 10757 instances of 5 banned cells
   make: *** [eco/eco.mk:81: banned_cells] Error 1

Not run
-------

A whole sign-off run of either configuration was not run, nor the lock,
design, bench, coverage and mutants checks on the ECO configuration (the RTL
and bench are the frozen design's), nor its record check, so
``runs/signoff.csv`` has no row of the ECO yet. The hand-off views of the ECO
are not built yet. The flow's own timing of the ECO reads the nominal
extraction at both corners, like the frozen flow's, so it does not see the
sign-off command's slow corner at maximum RC.
