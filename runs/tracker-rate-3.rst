tracker-rate-3: the next row starts in the cycle its predecessor finishes
=========================================================================

What binds
----------

With the extractor change of ``tracker-rate-2`` the split-then-wide rows,
the packed row of review finding 2 and the right-right-left row are bound by
the tracker again. A cycle trace of the stream bench (``+trace=9`` on the
zigzag case) shows the op slot busy in every cycle of the row except the row
change. From the last op of row 9 to the first op of row 10 the op slot was
idle for 10 cycles: 2 while the resolver drained, 1 until the row was
finished, 1 in the idle state, 1 for the row start, and 4 + 1 until the
window held its first entry and the first op was valid. The run list, PT
port A and the stream are each idle in those cycles too.

Change
------

- When a row finishes and the next run of the same frame is waiting, the
  tracker starts the next row in that cycle and skips the idle state.
- The sequencer reads the first previous-row entry in the row-start cycle.
  Because the finished row's writes have all left the pipeline, that run
  list is idle then.

This saves 2 of the 10 cycles (6772 to 6778 idle in the trace after the
change). The remaining 7 cover the resolver's two stages, the row-finished
decision and the run list's read latency. Overlapping them would let the
next row's ops reach the resolver while the last row's ops still use its
row number, epoch and banks, and we did not build that. Cell estimate: the
sequencer alone synthesizes to 2,733 cells against 2,770 before, with 151
um2 more area, and the row control gains the shared next-row assignments,
some tens of cells. Synthesis of the whole design (``make synth``, 4
threads, at commit 9ccb8a5) gives 31,877 cells and 7,326 registers, against
31,775 with attempt 2 alone and 31,024 at the frozen RTL (the main build),
and its estimate still meets the 8.50 ns clock, with 0.05 ns to spare against
0.005 ns at the frozen RTL. The latest path is still the resolver's stage-2
address into its pending data.

Figures
-------

Stream bench, 1,000 rows a case, after ``tracker-rate-2`` and this change
(``build/unit/stream/obj/bench +rows=1000 +limit=9000000``), and the tracker
unit bench (``python3 scripts/run_unit_benches.py --build build/unit
tracker``, seed 1, and seeds 2 to 7 by hand).

.. list-table:: Worst backlogged row and rows before TRACK_LAG
   :header-rows: 1

   * - case
     - baseline
     - attempt 2
     - attempt 3
     - rows survived (baseline, 2, 3)
   * - zigzag: left under right
     - 798
     - 569
     - 567
     - 19, 285, 371
   * - zigzag: right under left
     - 568
     - 568
     - 566
     -
   * - packed row under right (finding 2)
     - 829
     - 582
     - 582
     - 20, 286, 372
   * - right, right, left
     - 829
     - 580
     - 580
     - 32, none, none
   * - bridges under islands (finding 3)
     - 744
     - 579
     - 578
     - 20, none, none
   * - one run per group, wide run last
     - 829
     - 812
     - 812
     - 20, 22, 22
   * - random rows, 8,192 / 700 columns
     - 576 / 635
     - 494 / 462
     - 500 / 461
     - none, none, none
   * - tracker unit bench, split-then-wide
     - 568 to 569
     - 568 to 569
     - 566 to 567
     -

In the unit bench every closure and row count still matches for seeds 1 to
7, and the 23 timed split-then-wide rows fail at 566 or 567 cycles. The
top-level bench (``make bench``) passes 7 of 7.

The stream bench also counts chase steps and label waits per row (the
``chases`` and ``label_waits`` fields of its ``WORST`` lines). In the slow
rows of the table both stay at zero. The finding-3 islands row (140 new
copper islands under an all-bare row) waits 215 cycles for free labels and
still takes only 511 cycles. Random rows show up to 15 chase steps and 24
cycles of label waits in a row.

What failed
-----------

No row class is brought to 560. The split-then-wide rows need 280 + 279 ops
and the op slot takes one a cycle, so with any row change they stay above
559. The zigzag pace falls from 568.5 to 566.5 cycles a row, and a stretch
survives about 371 rows instead of 285. The right-right-left and finding-3
rows are not changed, because ST binds there with 279 accesses after the
wide run.
