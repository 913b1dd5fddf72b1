place-1: first placement on the designed floorplan
==================================================

Commit eca43ee, ``make check`` in a clean clone, flow stages synthesis,
floorplan and placement. This run fixed the outline and showed that the RTL
needs no timing change before the clock tree.

Synthesis gave 31,309 cells with the ten macros, 7,067 flops and 58 clock
gates at ``RING_POINTS`` = 24, so we kept the default number of ring points.
Both counts are the same run: the first synthesis of the full RTL was made
at the default of 24, and its total was near enough to the planned 31,000
that no second count at another setting was needed. By unit (logic is
optimised across unit borders, so 426 cells stay at the top):

========================  ======  ======  ==========
unit                      cells   flops   plan
========================  ======  ======  ==========
connectivity_tracker      15,630  2,736   10,500
run_extractor             3,080   964     1,500
probe_window              2,735   532     1,500
defect_classifier         2,395   1,127   3,500
register_file             1,853   416     2,500
row_buffer                1,730   837     1,500
probe_array               1,608   58      7,500
line_sequencer            1,480   287
pixel_input               175     55      600
flag_output               109     51      400
========================  ======  ======  ==========

The probe array is far below the plan because a ring point costs a 4:1
radius mux and little else, and the tracker is above it because of its
forwarding, active-root and alias logic.

The synthesis estimate read -1.93 ns, all on the 32-bit event counters of the
register file, whose carry chains the estimate times with ideal wires and no
repair. Placement repair met them.

::

   Floorplan: cells 670256 um2, macros 1442690 um2, core 2549.76 x 1595.16 um
   Floorplan: macro channels 88.0 um
   Scan: 7067 flops swapped
   Placed: setup worst slack 0.880 ns, TNS 0.000 ns; hold worst slack -0.428 ns, TNS -9.128 ns
   Tightest area (1051.2, 676.8) (1080.0, 705.6) um: 99% of what detailed routing can fill

The worst setup path is an SRAM clock-to-output into its capture flop. Every
hold miss lies on an SRAM data input, whose hold is about 1 ns, against ideal
clocks. The clock-tree stage advances the SRAM clock pins to meet them.

==============================  =============================
figure                          value
==============================  =============================
core (um)                       2549.76 x 1595.16, aspect 1.60
utilization                     52% (cells after scan and macros)
setup WNS, slow                 +0.880 ns
hold WNS, ideal clocks          -0.428 ns
global-route estimate overflow  0
==============================  =============================

Not run here: clock tree, routing, sign-off timing with extracted
parasitics.
