handoff-4: views of both tape-out databases
===========================================

``make handoff-timeout-117m`` (``FLOW_THREADS=4``) and ``make
handoff-timeout-133m`` (``FLOW_THREADS=2``) on the tape-out databases of
run ``tapeout-1``, in the working checkout of commit 3022351, which builds
the line time-out sets from ``build/line-timeout/tapeout-*/final``. The
sets lie in ``build/handoff/timeout-117m`` and ``build/handoff/timeout-133m``;
the other three did not run again. Each took about a minute.

The sets are built as in run ``handoff-3``: one extraction with the kit
update's nominal rules gives the three SPEF files, the SDC of each mode is
written from the project's constraints, and each Liberty view is written in
a session of its own with only its corner loaded. Every set holds the GDS,
the LEF abstract (2,570.40 x 1,617.84 um, 273 pins), the final netlist,
three SPEF and three Liberty files (273 ports) and the SDC of the ``func``
and ``shift`` modes.

The GDS carries the fill in the top cell, on the kit's filler data type,
counted by reading it back:

==========  ==========  ==========
layer       117.6 MHz   133.3 MHz
==========  ==========  ==========
Activ       22,057      21,540
Metal1      52,602      51,928
Metal2      92,595      89,770
Metal3      69,595      66,987
Metal4      85,670      87,210
Metal5      95,330      97,093
TopMetal1   10,248      10,248
==========  ==========  ==========

The first row of ``pix_out_valid``'s rise table, against run
``handoff-3``'s views of release 1.4's ECOs:

============  ===============  ==============================  ==============================
set           view             release 1.5 (ns)                release 1.4 (ns)
============  ===============  ==============================  ==============================
timeout-117m  slow_1p08V_125C  2.676, 2.739, 3.426, 3.950      2.601, 2.664, 3.352, 3.875
timeout-117m  fast_1p32V_m40C  1.075, 1.107, 1.389, 1.605      1.048, 1.080, 1.363, 1.578
timeout-133m  slow_1p08V_125C  3.574, 3.660, 4.345, 4.872      3.506, 3.593, 4.278, 4.805
timeout-133m  fast_1p32V_m40C  1.454, 1.493, 1.776, 1.993      1.430, 1.469, 1.753, 1.969
============  ===============  ==============================  ==============================

The output path is 0.02 to 0.08 ns longer. The spare flops' new leaves
load the clock tree's parent nets, which would delay the output registers'
leaves, but the cause was not traced. The SPEF and Liberty views leave the
fill out, as the sign-off's extraction does; run ``tapeout-1`` bounds its
effect. The views were not read back into a top level here.
