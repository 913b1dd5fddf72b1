handoff-3: views of both line time-out ECOs
===========================================

``make handoff-timeout-117m handoff-timeout-133m FLOW_THREADS=2`` on the
final layouts of ``make eco-timeout`` at commit 7c94963, whose DEF files are
those of run ``eco-timeout-1``. The sets lie in ``build/handoff/timeout-117m``
and ``build/handoff/timeout-133m`` beside the other three, which did not run
again. Both took 35 s together.

The sets are built like the kit-update ECO's. One extraction with the kit
update's nominal rules gives the three SPEF files, with ``*C_UNIT`` of 1.12,
1 and 0.88 pF for the slow, typical and fast corners. The SDC files are
written from the project's constraints on each routed database, at each
grade's periods:

.. code-block:: text

   timeout-117m: create_clock -name clk -period 8.5000 [get_ports {clk}]
                 create_clock -name axi_clk -period 17.0000 [get_ports {s_axi_aclk}]
   timeout-133m: create_clock -name clk -period 7.5000 [get_ports {clk}]
                 create_clock -name axi_clk -period 15.0000 [get_ports {s_axi_aclk}]

Each Liberty view is written in a session of its own with only its corner
loaded. The first row of ``pix_out_valid``'s rise table:

============  ===============  =====================================
set           view             ``cell_rise``, first row (ns)
============  ===============  =====================================
timeout-117m  slow_1p08V_125C  2.601, 2.664, 3.352, 3.875
timeout-117m  fast_1p32V_m40C  1.048, 1.080, 1.363, 1.578
timeout-133m  slow_1p08V_125C  3.506, 3.593, 4.278, 4.805
timeout-133m  fast_1p32V_m40C  1.430, 1.469, 1.753, 1.969
============  ===============  =====================================

The 133.3 MHz set's row differs from the grade's in run ``handoff-2`` by
at most 0.003 ns. Each set holds the GDS, LEF abstract, final netlist, three
SPEF and three Liberty files and the SDC of each mode. The views were not
read back into a top level here, and no other output was compared.
