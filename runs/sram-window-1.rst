sram-window-1: SRAM clock windows of the 133.3 MHz grade
========================================================

``make grade-133m-sram_window FLOW_THREADS=4`` on the grade's final layout
of run ``grade-3`` (``build/flow-133m/final``, equal to the layout of
release 1.3), with its slow and fast SPEF. The check times the layout with
the project's constraints at 7.50 ns, takes each SRAM clock pin's advance
over the mean ``clk`` register leaf as the clock report does, and finds the
worst path of four kinds at each macro port: hold and setup into its inputs,
setup and hold of its reads. The windows of the specification (section
133.3 MHz grade) come from the first run with an empty window file, which
printed these paths, and stand in ``flow/sram_windows_133m.txt``.

Every one of the 34 pin and corner pairs passes:

::

   SRAM paths u_connectivity_tracker.u_rl0.u_macro/A_CLK slow: inputs hold +0.903 (A_DIN[21], Liberty 0.984),
     setup +0.627 (A_DIN[49], Liberty -0.665); reads setup +0.977 (A_DOUT[34] 6.775 after the clock, flop
     Liberty 0.319), hold +4.869 (A_DOUT[12] 6.017 after the clock, flop Liberty -0.217); advance 1.040 ns,
     paths met from 0.137 to 1.666 ns
   SRAM window u_connectivity_tracker.u_rl0.u_macro/A_CLK slow: advance 1.040 ns, window 0.14 to 1.66 ns, pass
   SRAM window u_connectivity_tracker.u_rl0.u_macro/A_CLK fast: advance 0.414 ns, window 0.10 to 2.15 ns, pass
   SRAM windows: 34 checked, 0 failed

RL0, 0.34 ns over its target of 0.70 ns at the slow corner, stays inside its
window, 0.62 ns below the bound that its ``DIN`` setup sets. The narrowest
margins are all to a hold bound at the fast corner: ST 0.11 ns, PT's B port
0.14 ns, the write ports of RB3 and RB0 0.19 ns and RL1 0.21 ns. At the slow
corner the nearest is PT's A port, 0.28 ns above its read bound.

Failing inputs
--------------

Each of these was run once and ended with a non-zero exit from make:

================================================  ==================================================
input                                             result
================================================  ==================================================
window file with RL0 ``A_CLK`` slow narrowed to   ``advance 1.040 ns, window 0.14 to 1.00 ns, FAIL``,
0.14 to 1.00 ns                                   ``34 checked, 1 failed``
window file without ST ``A_CLK`` fast             ``advance 0.274 ns, no window, FAIL``
window file with a line for a macro ``u_rb6``     ``no such clock pin in the layout, FAIL``
window line with four fields                      ``line 39 unparsed``
window file that does not exist                   ``couldn't open``, Tcl error
a copy of the routed database without SPEF        ``no SPEF beside``
================================================  ==================================================

Not run: the check on the two ECO layouts of release 1.4, which did not
exist yet. It takes them by database, for example
``make grade-133m-sram_window SRAM_WINDOW_DB=build/line-timeout/eco-133m/final/rule_check_engine.odb``,
with the SPEF beside the database as ``_slow.spef`` and ``_fast.spef`` or as
one ``.spef``.
