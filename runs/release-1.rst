release-1: whole sign-off run on the frozen RTL
===============================================

Commit 99ec8c7, ``make gds`` and then ``signoff run
signoff/rule_check_engine.toml --record`` (both modes, slow, typical and
fast corners), with ``make clock_report`` on the final database. The run's
figures are in ``runs/signoff.csv``.

Three earlier whole runs on the way here each found one fault, and each was
fixed at its cause before this run:

- The RTL check paired 819 tracker registers wrongly. Its reader stores an
  unpacked register array as one vector with element 0 at the top, so the
  flop of ``entry_touched[0]`` met the last element, and ``bank_count[0:1]``
  met nothing. Those arrays are now vectors and separate registers
  (commit 6a232eb), and the check passes with no unpaired register.
- The structure check flagged the tied AXI response codes and 30 undecoded
  AXI inputs. They are listed under ``[[allow]]`` with their reasons.
- After ``RING_POINTS`` moved to 20, the electrical check found ``rst_n``
  driving its synchronizer's first flop beside the repair buffer. The flow
  now buffers again every input that repair leaves driving logic
  (``flow/port_buffers.tcl``).

::

   FAIL  drc          3 of 4 items passed, 2046 s
           fail rule/M1.e: 4 of '5.16. M1.e Min. space of Metal1 lines if, at least one line is
           wider than 0.15 um and the parallel run is more than 1.0 um is 0.22 um' at (1702.22,
           1019.58) in rule_check_engine, (1823.87, 1019.58) in rule_check_engine, ...
   figures: synth_cells=31014 cell_area_um2=7.4479e+05 power_mw=58.839 period_ns=8.5
            setup_slack_ns=0.711 hold_slack_ns=0.1001
   SIGNOFF FAIL rule_check_engine (not signed off): 28 passed; failed: drc

Every other check passed: lock, design, size, structure, bench, coverage,
mutants, gatesim, equiv, rtl, crossings, placement, macros, grid, antenna,
routing, power, ir, lvs, corners, parasitics, slack, clocks, electrical,
sdc, constrained, exceptions and goals.

The four DRC markers lie on the top edge of RL1 at y 1019.475 um, where
Metal1 wires of the router run 0.205 um above the macro's edge for more than
1 um, against 0.22 um. The router's own checker does not hold this
wide-metal rule, so it reported no violation. The miss is listed in
``signoff/pending``.

==============================  ============================================
figure                          value
==============================  ============================================
setup, worst                    +0.711 ns
hold, worst                     +0.100 ns
power, workload                 58.8 mW
static IR drop                  0.04% VDD, 0.03% VSS
clk insertion, slow (skew)      1.939 ns (0.178 ns)
axi_clk against clk, slow       +0.241 ns at the crossing registers
SRAM clock advance              0.911 to 0.966 ns slow, 0.367 to 0.399 fast
cells, area                     40,057 cells, 744,786 um2, 53.8% with macros
delay cells, drive-1            26 delay cells, 4,814 buffers, 5,914 inverters
==============================  ============================================

The IR drop is judged with the supplies fed over all 84 of the block's
TopMetal1 pin shapes, as the chip would feed them, so it shows the block's
own grid only.
