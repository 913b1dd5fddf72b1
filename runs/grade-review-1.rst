grade-review-1: release 1.2 timed at 7.50 ns, and the first flow of the 133.3 MHz grade
=======================================================================================

This run gathered the figures of the grade's review (*Design review*,
section Review of the 133.3 MHz grade). It ran no flow and no sign-off. It
read the sign-off reports of run ``release-8`` for the frozen design and
the kit-update ECO, timed the ECO's routed layout again at the grade's
clocks, ran the floorplan check on the grade's floorplan, and read the
logs of the grade's first flow (``make grade-133m-gds`` on the working
checkout of commit 454d6c3 with the grade's constraints and flow changes
not yet committed) as far as routing.

ECO layout at 7.50 ns
---------------------

OpenROAD read the ECO's routed database and its slow-corner SPEF from the
sign-off of run ``release-8``, the kit's slow Liberty files and
``constraints/rule_check_engine.sdc`` with ``SIGNOFF_GRADE`` set to
``133m`` and propagated clocks. The worst endpoints agree with the
sign-off's slacks at 8.50 ns less 1.0 ns to the picosecond, so the shift
used in the review holds for every path timed against one ``clk`` period.

::

   worst slack max -0.13
   tns max -0.49
   u_connectivity_tracker.u_rl0.u_macro/A_DIN[39]          -0.13 (VIOLATED)
   u_connectivity_tracker.u_rl1.u_macro/A_DIN[39]          -0.12 (VIOLATED)
   u_connectivity_tracker.u_resolver.free_label[7][7]/D    -0.06 (VIOLATED)
   u_connectivity_tracker.u_pt.u_macro/A_ADDR[8]            0.236 slack (MET)
   defect_ready to u_defect_classifier.u_output_gate        0.656 slack (MET)
   u_row_buffer.u_rb3.u_macro/B_DOUT[12] to b_read_data[12] 0.683 slack (MET)
   axi_clk to clk, lag_frame[5] from clear_counters_level   1.577 slack (MET)
   clk to axi_clk, s_axi_rdata[0] from max_runs[0]          3.19 (MET)

The path into ``u_output_gate`` shows the gate's clock pin at 1.271 ns,
while the input delay of ``defect_ready`` is counted from the mean register
arrival at 2.243 ns.

The grade's flow
----------------

The grade's logs, as written by its first flow:

::

   Floorplan: cells 796066 um2, macros 1442690 um2, core 2550.24 x 1595.16 um
   Placed: setup worst slack -6.445 ns, TNS -759.082 ns; hold worst slack -0.454 ns
   SRAM trimmed slow: advance 0.877 to 0.998 ns over 17 clock pins
   SRAM cts slow: advance 0.763 to 0.776 ns over 17 clock pins; inputs worst hold 0.263 ns, setup 0.405 ns
   SRAM cts fast: advance 0.287 to 0.338 ns over 17 clock pins; inputs worst hold 0.101 ns, setup 4.322 ns
   Slack cts: setup slow worst 0.280 ns, total 0.000 ns, 0 endpoints failing
   SRAM global slow: advance 0.903 to 0.996 ns over 17 clock pins; inputs worst hold 0.475 ns, setup 0.197 ns
   Slack repaired: setup slow worst 0.120 ns, total 0.000 ns, 0 endpoints failing
   Slack route: setup slow worst -0.802 ns, total -1.260 ns, 5 endpoints failing
   Slack route: hold fast worst 0.073 ns, total 0.000 ns, 0 endpoints failing
   Crossing route slow: 585 clk registers at 1.975 ns, 81 axi_clk registers at 2.174 ns, axi_clk +0.199 ns
   Crossing route fast: 585 clk registers at 0.821 ns, 81 axi_clk registers at 0.901 ns, axi_clk +0.081 ns
   SRAM route slow: advance 0.746 to 0.853 ns over 17 clock pins; inputs worst hold 0.302 ns, setup -0.802 ns
   SRAM route fast: advance 0.304 to 0.340 ns over 17 clock pins; inputs worst hold 0.108 ns, setup 4.223 ns
   Cells route: 0 delay cells, 0 drive-1 buffers, 0 drive-1 inverters, 3 antenna diodes, 0 fillers

OpenROAD timed the grade's routed DEF with its slow SPEF in the same way
as the ECO above. The five failing endpoints are all on PT:

::

   u_connectivity_tracker.u_pt.u_macro/B_MEN      -0.80 (VIOLATED)
   u_connectivity_tracker.u_pt.u_macro/A_ADDR[2]  -0.19 (VIOLATED)
   u_connectivity_tracker.u_pt.u_macro/A_MEN      -0.18 (VIOLATED)
   u_connectivity_tracker.u_pt.u_macro/A_ADDR[5]  -0.06 (VIOLATED)
   u_connectivity_tracker.u_pt.u_macro/A_ADDR[6]  -0.03 (VIOLATED)

The path to ``B_MEN`` starts at ``u_resolver.stage2_address[5]`` and spends
0.955 ns in a ``sg13g2_nor2_1`` that drives 95 fF at a slew of 1.21 ns and
0.704 ns in a ``sg13g2_inv_2`` that drives 253 fF, both after routing.

The floorplan check on the grade's floorplan and placed DEF:

::

   core 2550.2 x 1595.2 um, aspect 1.60, utilization 55.0%, 10 macros, 8639 scan flops on 8 chains
   FAIL utilization 55.0% of the core, target 52 +- 3
   floorplan check: FAIL

The same check on release 1.2's floorplan gives 54.6% and PASS.

Not checked
-----------

The grade's flow had not reached its final stage, and its sign-off has not
run, so no figure here is a sign-off figure of the grade. The fast corner of
the ECO layout was not timed again at 7.50 ns, since hold does not depend on
the period. Scan shift, IR drop and power of the grade were not measured.
