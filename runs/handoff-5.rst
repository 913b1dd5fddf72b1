handoff-5: views of both tape-out databases with the row-limit patch
====================================================================

``FLOW_THREADS=4 make -j2 handoff handoff-frozen handoff-eco
handoff-grade-133m`` in the working checkout of commit 470688d, on the
tape-out databases of run ``row-limit-1``. ``make handoff`` now builds the
two tape-out sets only, in ``build/handoff/timeout-117m`` and
``build/handoff/timeout-133m``. The other three targets ran in the same
command to show that they still run; their sets carry the ymax fault past
row 4095 and are not handed off. Every set took about a minute.

The sets are built as in run ``handoff-4``. Each holds the GDS, the LEF
abstract (273 pins), the final netlist, three SPEF and three Liberty files
(273 ports) and the SDC of the ``func`` and ``shift`` modes.

Fill shapes in the GDS's top cell, on the kit's filler data type, counted
by reading the GDS back:

==========  ==========  ==========
layer       117.6 MHz   133.3 MHz
==========  ==========  ==========
Activ       22,057      21,540
Metal1      52,723      51,879
Metal2      92,435      89,662
Metal3      69,494      66,759
Metal4      85,276      86,244
Metal5      94,707      95,981
TopMetal1   10,248      10,248
==========  ==========  ==========

The first row of ``pix_out_valid``'s rise table, against run
``handoff-4``'s views of release 1.5:

============  ===============  ==============================  ==============================
set           view             this run (ns)                   release 1.5 (ns)
============  ===============  ==============================  ==============================
timeout-117m  slow_1p08V_125C  2.684, 2.746, 3.434, 3.957      2.676, 2.739, 3.426, 3.950
timeout-117m  fast_1p32V_m40C  1.079, 1.110, 1.393, 1.608      1.075, 1.107, 1.389, 1.605
timeout-133m  slow_1p08V_125C  3.575, 3.661, 4.346, 4.873      3.574, 3.660, 4.345, 4.872
timeout-133m  fast_1p32V_m40C  1.454, 1.493, 1.777, 1.994      1.454, 1.493, 1.776, 1.993
============  ===============  ==============================  ==============================

The output path moved by at most 8 ps. The SPEF and Liberty views leave
the fill out, as the sign-off's extraction does, and run ``row-limit-1``
bounds its effect. The views were not read back into a top level here.
