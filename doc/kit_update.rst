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

The figures are those of run ``release-4`` (commit 8810c5e). Column (a) is
the frozen design at the old capacitance, (b) the same layout extracted at
the new capacitance before the ECO, and (c) the ECO's layout. Slacks are in
ns. TNS is 0 in every mode, corner and layout.

=====  ===============  ========  ========  ========  ========  ========  ========
mode   corner           WNS (a)   WNS (b)   WNS (c)   hold (a)  hold (b)  hold (c)
=====  ===============  ========  ========  ========  ========  ========  ========
func   slow_1p08V_125C  +1.309    +1.066    +1.190    +0.219    +0.220    +0.347
func   typ_1p20V_25C    +2.943    +2.868    +2.842    +0.128    +0.127    +0.188
func   fast_1p32V_m40C  +3.465    +3.448    +3.410    +0.072    +0.072    +0.109
shift  slow_1p08V_125C  +21.804   +21.534   +21.970   +0.219    +0.220    +0.347
shift  typ_1p20V_25C    +24.925   +24.768   +25.045   +0.128    +0.127    +0.188
shift  fast_1p32V_m40C  +26.710   +26.619   +26.757   +0.072    +0.072    +0.109
=====  ===============  ========  ========  ========  ========  ========  ========

=============================  ============  ============  ============
layout                         (a)           (b)           (c)
=============================  ============  ============  ============
cells after routing            42,100        42,100        42,861
cell area (um2)                802,845       802,845       829,105
wire capacitance, slow (pF)    484.2         542.3         545.7
slew misses                    0             2 (1 pin)     0
capacitance, fanout misses     0             0             0
banned cells                   10,741        10,741        0
=============================  ============  ============  ============

The update alone costs the worst setup path 0.24 ns at the slow corner, and
it puts one pin over its slew limit: a reset pin of a row-buffer read-data
flop, held high by a constant net behind a chain of drive-1 buffers (2.509 ns
against 2.507 ns, in both modes).
The ECO replaced 19 delay cells, 4,718 drive-1 buffers and 6,004 drive-1
inverters and added 761 hold buffers, because every endpoint under the
0.1 ns margin was padded once the delay cells were gone.

Worst paths at the slow corner (setup) and the fast corner (hold), in the
functional mode:

- Setup. In (a) the worst path runs from the defect classifier's
  ``found_record[62]`` to a register-file counter bit (+1.309 ns). At the new
  capacitance (b) the worst path is the tracker's parent-table address, from
  ``u_resolver.stage2_address[4]`` to ``A_ADDR[1]`` of ``u_pt`` (+1.066 ns).
  After the ECO (c) the counter path is the worst again (+1.190 ns).
- Hold. In (a) and (b) the worst hold is the scan input ``scan_in[6]`` to the
  classifier's ``write_select[12]`` (+0.072 ns). After the hold repair (c) it
  is ``s_axi_wdata[8]`` to ``u_register_file.write_data[8]`` (+0.109 ns).

Both configurations gave SIGNOFF PASS in run ``release-4``, and the ECO's
frozen check found no change of ports, logic, clock tree, pins, pin order or
outline. The ECO's power is 60.1 mW against 59.6 mW, and its IR drop 0.44 mV
(0.036%) on VDD and 0.43 mV on VSS. ``runs/release-4.rst`` and
``runs/eco-2.rst`` hold the run's details.
