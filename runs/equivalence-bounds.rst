bounds-1: equivalence with no x of the RTL allowed to match
===========================================================

Commits fdc3fc3 to 1780b07, ``make synth``, ``make equiv-synth``, ``make
place`` and ``make equiv-placed`` with four threads. This run removed every
read past the end of an array from the RTL, so that the equivalence proof now
holds the netlist to every value that an x of the RTL could take.

Until commit fdc3fc3 the proof let an x of the RTL match any value, because
the RTL read past the end of a few arrays and the reference built from it
held an x there. With that allowance removed and the RTL unchanged, the proof
of the synthesized netlist found no relation between the registers. Its
diagnosis named 234 points behind the probe window's registers, which the
window part-select of the row buffer feeds:

.. code-block:: text

   equiv: rule_check_engine, no answer (exit 2) after 115 s, 0 of 0 compare points, no x of the RTL may match

The proof starts from any power-up state of the netlist, so a slot pointer
that can only count from 0 to 11 still reaches 12 to 15 there. Every read
below could pass the end of its array in such a state, or with an index wider
than the array.

=============================  ==================  ===================================
array                          index               fix
=============================  ==================  ===================================
line sequencer row tags (7)    slot six rows back  slot arithmetic modulo 12, tags read
                               and centre slot     through a one-hot slot select
row buffer slot rows           16 x base slot      slot rows shifted, and a base slot
                               (part-select)       past 11 gates every row off
run extractor row tags (6)     extract slot        one-hot slot select, a slot past 11
                                                   selects no row
tracker sequencer window (5)   entry ``i + pops``  read only below the window depth as
                               below the count     well as below the count
tracker resolver new writes    ``i - base``        each new write placed at its queue
(2)                                                position from its own index
=============================  ==================  ===================================

The row buffer, line sequencer and run extractor assert in simulation that
their slot numbers stay below 12. The two tracker edits are one change each
and leave the tracker's behaviour as it was. After them the reference warns
of no read past an end. The x that it still holds are ten multiplexer
defaults of registers written without a final else, which their enables
never select, and 30 multiplexer arms of the guarded window read in the
tracker sequencer. Neither proof needs them to match.

.. code-block:: text

   equiv: rule_check_engine, equal (exit 0) after 5 s, 3272 of 3272 compare points, no x of the RTL may match
   equiv: rule_check_engine, equal (exit 0) after 7 s, 3264 of 3264 compare points, no x of the RTL may match

The first line is the synthesized netlist and the second the placed,
scan-stitched one, both of commit a01a9cf, which also holds the settings
copies and the lag drops of the same branch.

=====================  ========  ======================  ========  ======================
netlist                commit    result                  time      cells (synthesis)
=====================  ========  ======================  ========  ======================
synthesized            fdc3fc3   no answer (exit 2)      115 s     31,024
synthesized            8afe893   equal (exit 0)          6 s       31,095
synthesized            a01a9cf   equal (exit 0)          5 s       31,974
placed                 a01a9cf   equal (exit 0)          7 s       31,974
=====================  ========  ======================  ========  ======================

The index fixes cost 71 cells, and synthesis estimated the clock met with
0.07 ns to spare against 0.005 ns before. The rise to 31,974 cells comes from
the per-frame settings copies, not from this fix. The placement of a01a9cf
has a setup slack of +0.686 ns (+0.881 ns at release-3) and no global-route
overflow.

Not run: the sign-off command's own equivalence check and the routed
netlist, which the next layout build gives.
