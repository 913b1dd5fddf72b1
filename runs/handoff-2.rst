handoff-2: views of the 133.3 MHz grade
=======================================

``make handoff-grade-133m`` with four threads on the routed database of run
``grade-3``, in the working checkout of commit 8bbdbc2 (its hand-off rules
are those of that commit). The set lies in ``build/handoff/grade-133m``
beside ``frozen`` and ``eco``, which did not run again.

The grade's set is built like the ECO's. One extraction with the kit
update's nominal rules gives the three SPEF files, each with its corner's
capacitance factor in ``*C_UNIT``. The SDC files are written at the grade's
periods from the project's constraints on the routed database:

.. code-block:: text

   create_clock -name clk -period 7.5000 [get_ports {clk}]
   create_clock -name axi_clk -period 15.0000 [get_ports {s_axi_aclk}]

Each Liberty view is written in a session of its own with only its corner
loaded, so the fast view keeps the fast corner's delays. For the first row
of ``pix_out_valid``'s rise table:

===================  =====================================
view                 ``cell_rise``, first row (ns)
===================  =====================================
slow_1p08V_125C      3.503, 3.591, 4.275, 4.802
fast_1p32V_m40C      1.429, 1.468, 1.751, 1.968
===================  =====================================

The set holds the GDS, LEF abstract, final netlist, three SPEF and three
Liberty files, and the SDC of each mode (273 ports in each timing model).
The views were not read back into a top level here.
