eco-timeout-1: line time-out ECO on both kit-update layouts
===========================================================

``make eco-timeout FLOW_THREADS=4`` at commit 0a89739 with a working patch,
followed by the own checks and the sign-off command on both ECO layouts. The
patch was not the release's: it held only the RTL part, which is the RTL
of ``eco/line_timeout.patch`` as commit e3b004d adds it (the 13-bit line
count, the time-out raised to 560 after its register), and no bench, model
or test change. With the release's patch of commit e3b004d the same make
targets at commit 54d941f give byte for byte the same DEF for both ECOs,
and ``make timeout-frozen-except`` leaves both configurations unchanged. The start databases came from ``make gds eco`` and
``make grade-133m-gds`` with the stage inputs of commit 5a39939. Each ECO stage took 23 to 24 s
and each final stage 7 s.

Patch
-----

The cone compare found the routed database equal to its synthesized netlist
at all 29,405 endpoints in both grades. Both grades change the same
endpoints: 53 in the pixel input and 12 in the register file (the read data
word), with 29 new registers (``since_mark`` bits 10 to 12, ``period_open``,
``period_last``, twelve ``frame_timeout`` and twelve ``line_timeout`` bits)
and none removed.

==============================  ===============  ===============
figure                          117.6 MHz        133.3 MHz
==============================  ===============  ===============
cone cells                      364              339
nets of the database reused     108              101
new clock leaf buffers          8                5
gates removed                   220              204
rerouted before repair          720 nets         687 nets
cells added, removed            430, 220         404, 204
cells resized, moved            0, 0             0, 0
nets rerouted (sign-off)        1,125            1,095
cell area                       912,574 to       921,198 to
                                916,179 um2      924,713 um2
banned cells                    0                0
==============================  ===============  ===============

The flow's slack at each step, slow corner setup and fast corner hold, on
the per-corner extraction at the updated capacitance:

===============================  =================  =================
step                             117.6 MHz          133.3 MHz
===============================  =================  =================
start                            +0.824 / +0.113    +0.281 / +0.091
patched and routed               -0.879 / +0.084    -1.994 / +0.071
                                 (9 endpoints;      (10 endpoints;
                                 3 slew, 12 fanout  4 slew, 11 fanout
                                 misses)            misses)
repaired on extracted routes     +0.288 / +0.084    +0.282 / +0.071
===============================  =================  =================

The sign-off command's figures before and after are in the kit-update
note's table. Worst setup after the ECO: +0.351 ns at 117.6 MHz, from
``u_pixel_input.in_frame_start`` to ``u_register_file.counter[0].value[31]``,
and +0.280 ns at 133.3 MHz on the PT SRAM's read into ``a_read_data[7]``,
the grade's worst path before the ECO too. Worst hold: +0.083 and
+0.065 ns, from ``pix_in_data`` into ``u_pixel_input.in_data``.

Checks
------

``signoff run CONFIG --only logic,timing,layout,decks -j 4`` with its own
``--out`` on each configuration (``build/signoff-timeout-117m-long``,
``build/signoff-timeout-133m-long``):

::

   SIGNOFF PARTIAL rule_check_engine_timeout (not signed off): 23 passed; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL rule_check_engine_133m_timeout (not signed off): 23 passed; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

equiv (against the patched netlist), rtl (against the patched RTL; two of
29,128 and one of 29,125 compare points, bits of the run extractor's
``change_count``, rest on random cycles),
frozen, slack, clocks, electrical, routing, antenna, drc and lvs passed on
both. Power is 51.0 mW at 117.6 MHz (50.8 before) and 58.8 mW at
133.3 MHz (58.6 before), IR drop 0.026% and 0.061%. The goals were not run
as a check, since the bench's figures are missing from such a run. By hand
they are met: setup and hold above 0, and cell area 916,179 and
924,713 um2 against bounds of 921,699 and 930,409.

``make timeout-117m-checks`` and ``timeout-133m-checks`` passed: outline
and pins against the start DEF (die, 654 rows, 10 macros, 271 pins), the
floorplan check, no banned cell, the clock report (clk skew 0.210 ns slow
at 117.6 MHz and 0.260 ns at 133.3 MHz), the scan shift of all 8 chains at
the lengths of the ECO's log (1,220, 1,215, 1,220, 1,222, 1,215, 1,215,
1,214 and 147 flops at 117.6 MHz) and the four-state reset. On the
133.3 MHz ECO the 34 SRAM clock pins lie inside their windows
(``make grade-133m-sram_window SRAM_WINDOW_DB=...``), RL0 at an advance of
1.042 ns slow.

The cone compare's database check was seen to fail once: with one
``sg13g2_nand2_1`` of the 117.6 MHz database turned into a ``sg13g2_nor2_1``
in a copy of its DEF, 153 endpoints differed and the script stopped.

Earlier tries
-------------

- New loads on reused nets of the database broke the fanout limit at 11
  to 13 nets. The stage now repairs on the extracted routes whenever a
  limit misses, not only on slack.
- At 133.3 MHz the first patch took nets of the database by cell name and
  master, and the sign-off's equiv check failed on 10 of the 12
  ``frame_timeout`` bits: the grade's repair had rebuilt the logic behind a
  gate of the same name. Reuse now rests on simulating the database
  itself.
- The repair moved the PT SRAM's ``A_BIST_CLK`` tie to a new tie cell, and
  the frozen clock-tree check failed. The database's ties are now held
  during the repair.
- Six new ``frame_timeout`` flops on one leaf 250 um away gave a clock-pin
  slew of 175 ps at the typical corner (limit 150). Taps are now chosen
  after legalization, with a new leaf buffer where no leaf with room lies
  within 60 um.

``--only bench,gatesim`` (``build/signoff-timeout-117m-sim``,
``build/signoff-timeout-133m-sim``) passed on both: 16 of 16 bench items on
the patched RTL and 24 of 24 gate-simulation items on each ECO netlist, in
425 and 406 s. The working patch holds no bench change, so these ran the
frozen bench and cases with the time-out at its reset value, and the
revision's own cases were not run.

Not run: lock, coverage and mutants, which need the release's patch with
its bench, and a whole sign-off run of either configuration.
