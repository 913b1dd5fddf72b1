handoff-1: stand-alone hand-off SDC files
=========================================

Commits 02f0b34 and 99da4fb, ``make handoff`` with four threads on copies of
the routed databases of run ``release-4``, the frozen design's and the ECO's.
The flow's stages were up to date and did not run again.

Until then each hand-off SDC file was the block's constraints file with its
mode set in a first line. It sourced the sign-off command's port-budget
procedures from ``/opt/signoff/sdc.tcl``, so no tool could read it without
that file. ``flow/handoff_sdc.tcl`` now reads the constraints file in each
mode on the routed database, with the slow corner's libraries and the set's
slow SPEF, and writes them out with ``write_sdc``. The budget procedure gives
each port delay its clock and a reference pin, the clock pin of the register
nearest the clock's mean arrival, and the written file keeps both with the
delays as plain numbers. The clocks come out propagated, and the derates,
case analysis, reset exceptions, driving cells and loads come out as plain
commands too.

The make rule fails on a ``source`` or ``read_sdc`` command or an absolute
path in the written file. Given the former file in place of the script's
output, it failed and removed the file:

.. code-block:: text

   50:source /opt/signoff/sdc.tcl
   .../build/handoff/frozen/rule_check_engine_func.sdc: sources a file or names an absolute path

Port paths
----------

Each case was timed twice in the router's timer, on the routed database with
the set's slow SPEF, once with the constraints file in the mode that sign-off
sets and once with the hand-off file. The worst slack of 20 port-path groups
(pixel input, ``defect_ready``, east outputs, AXI4-Lite inputs and outputs,
scan inputs and outputs, resets) was the same to 0.1 ps in every case. Some
of them follow.

===================  ======  ===========  ============  ========  =========
ports                check   frozen func  frozen shift  ECO func  ECO shift
===================  ======  ===========  ============  ========  =========
``pix_in_*``         setup   2.0008       26.9008       1.9177    26.8177
``pix_in_*``         hold    0.4402       0.4402        0.4495    0.4495
east outputs         setup   1.8785       27.1786       2.1462    27.4463
east outputs         hold    0.3341       0.3342        0.4595    0.4594
AXI4-Lite inputs     setup   5.8552       28.1552       5.6750    27.9750
AXI4-Lite inputs     hold    0.3387       0.3387        0.3550    0.3550
AXI4-Lite outputs    setup   6.4409       28.7410       6.3905    28.6906
AXI4-Lite outputs    hold    0.4305       0.4307        0.4465    0.4468
===================  ======  ===========  ============  ========  =========

Slack in ns at the slow corner. The east outputs are ``pix_out_*``,
``defect_data`` and ``defect_valid``.

OpenSTA 3.1 (``sta``) read the hand-off netlist, the slow SPEF and each file
with no database. There the two files agree within 0.3 ps on every group
that it reports, and the input paths agree with the router's timer within
2 ps. The output paths show about 0.11 ns more setup and hold slack in
OpenSTA than in the router's timer with either file (1.9895 against
1.8785 ns on ``pix_out_data[14]``). In that path's report the router's timer
takes the reference pin's clock path with the early derate and 0.090 ns of
pessimism removal, and OpenSTA takes it with the late delays and none.

Known differences
-----------------

- A session of the fast corner picks its own reference register. Timed at the
  fast corner with its SPEF, the constraints file and the hand-off file differ
  by up to 11.4 ps (frozen) and 22.6 ps (ECO) on these groups. The lowest
  port hold slack there with the hand-off file is 0.059 ns (frozen,
  ``scan_in[6]``) and 0.114 ns (ECO).
- The sign-off runs of ``release-4`` picked other registers near the mean. In
  the router's timer their clock arrivals lie within 6.1 ps (frozen) and
  8.0 ps (ECO) of the hand-off files' on ``clk``, and within 1.6 ps on
  ``axi_clk``.

The six timing models are byte for byte the same as those of ``release-4``,
so the model does not depend on the reference register. The sign-off
configurations read the constraints file as before and were not changed.
``signoff validate`` accepts both. No sign-off run was made on these files,
and the typical corner was not compared.
