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

The figures are those of release 1.1's layout (run ``release-5``, the
frozen design rebuilt at commit dc94019, and run ``eco-3``). Column (a) is
the frozen design at the old capacitance, (b) the same layout extracted at
the new capacitance before the ECO, and (c) the ECO's layout. Slacks are in
ns. TNS is 0 in every mode, corner and layout.

=====  ===============  ========  ========  ========  ========  ========  ========
mode   corner           WNS (a)   WNS (b)   WNS (c)   hold (a)  hold (b)  hold (c)
=====  ===============  ========  ========  ========  ========  ========  ========
func   slow_1p08V_125C  +1.045    +0.800    +0.916    +0.251    +0.261    +0.367
func   typ_1p20V_25C    +2.870    +2.805    +2.758    +0.147    +0.153    +0.199
func   fast_1p32V_m40C  +3.438    +3.408    +3.384    +0.074    +0.079    +0.115
shift  slow_1p08V_125C  +21.218   +20.911   +21.011   +0.251    +0.261    +0.367
shift  typ_1p20V_25C    +24.554   +24.382   +24.432   +0.147    +0.153    +0.199
shift  fast_1p32V_m40C  +26.453   +26.359   +26.376   +0.074    +0.079    +0.115
=====  ===============  ========  ========  ========  ========  ========  ========

=============================  ============  ============  ============
layout                         (a)           (b)           (c)
=============================  ============  ============  ============
cells after routing            49,343        49,343        50,706
cell area (um2)                920,826       920,826       957,096
wire capacitance, slow (pF)    583.1         not read      658.7
slew, capacitance, fanout      0             0             0
misses
banned cells                   13,466        13,466        0
=============================  ============  ============  ============

The update alone costs the worst setup path 0.25 ns at the slow corner and
puts no pin over a limit. The ECO replaced 72 delay cells, 6,306 drive-1
buffers and 7,088 drive-1 inverters and added 1,362 hold buffers, because
every endpoint under the 0.1 ns margin was padded once the delay cells were
gone. The sign-off command counts 13,470 cells resized and 1,363 added,
against the frozen netlist, and 7,698 cells moved.

Worst paths at the slow corner (setup) and the fast corner (hold), in the
functional mode:

- Setup. In all three layouts the worst path runs from the tracker's run
  list bank select ``read_bank`` into the sequencer's window, which decodes
  a packed run-list word into two entries (``entry_delta`` at (a) and (c),
  ``entry_end`` at (b)): +1.045, +0.800 and +0.916 ns.
- Hold. In (a) and (b) the worst hold is a scan path between two words of
  the classifier's defect FIFO (``store[6]`` to ``store[1]``, +0.074 and
  +0.079 ns). After the hold repair (c) it is ``s_axi_wdata[8]`` to
  ``u_register_file.write_data[8]`` (+0.115 ns).

Both configurations gave SIGNOFF PASS in run ``release-5``, and the ECO's
frozen check found no change of ports, logic, clock tree, pins, pin order or
outline. The ECO's power is 62.9 mW against 62.3 mW, and its IR drop 0.51 mV
(0.042%) against 0.50 mV. ``runs/release-5.rst`` and ``runs/eco-3.rst`` hold
the run's details. Release 1.0's figures are in ``runs/eco-2.rst``.
