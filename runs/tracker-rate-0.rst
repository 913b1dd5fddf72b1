tracker-rate-0: row times through the run extractor
===================================================

The tracker unit bench feeds runs straight into the tracker, so its row
times leave out the run extractor, which reads the stored row back one
32-bit word a cycle and spends one cycle more on every word than it has run
ends in it. The stream bench (``tests/unit/stream_tb.sv``) drives whole
lines, one every 560 cycles, through the pixel input, the line sequencer, the
row buffer, the run extractor and the tracker. A row's time runs from the
later of the previous row's finish and the extractor's start of the row to
the tracker's ``run_count`` pulse. Its backlog is the finish less the row's
mark less one line period. The pace is the mean interval between finishes
from row 6 to the row before the first TRACK_LAG, so a pace above 560 is the
backlog gained per row. Statistics stop at the first TRACK_LAG, because the
extractor cuts rows after it.

Run at commit e636e4f plus the new bench, 1,000 rows a case::

  python3 scripts/run_unit_benches.py --build build/unit stream
  build/unit/stream/obj/bench +rows=1000 +limit=8000000

.. list-table:: Row times through the extractor, commit e636e4f
   :header-rows: 1

   * - case (row under row)
     - worst row
     - pace
     - rows before TRACK_LAG
   * - zigzag: left under right (wide run last)
     - 798
     - 683 for the pair
     - 19
   * - zigzag: right under left (wide run first)
     - 568 (823 with no backlog)
     -
     -
   * - zigzag, narrow right row as in the unit bench
     - 821
     - 805
     - 11
   * - right, right, left
     - 829
     - 631 for the three
     - 32
   * - packed row under right (review finding 2)
     - 829
     - 692 for the pair
     - 20
   * - bridges under islands (review finding 3)
     - 744
     - 682 for the three
     - 20
   * - one bare run under bridges (same case)
     - 685
     -
     -
   * - random 280-run rows over 8,192 columns
     - 576
     - 560
     - none in 1,000
   * - random 280-run rows over 700 columns
     - 635
     - 605
     - 50

Every slow row has the same cause. A 280-run row costs the extractor 256
word reads plus about 280 cycles of run ends, about 540 cycles, and the
tracker cannot finish a run until the extractor has reached its end. Where a
wide run ends late in the row, the tracker's phase of entries under it waits
for the extractor to cross the run's empty words (starved for 229 to 251
cycles of the row in the bench's stall count), and that phase then takes its
280 cycles after them. Rows of narrow random runs are slow for the same
reason, because their last run ends at column 8191 and every empty word is
read before it. The tracker unit bench at the same commit gives 568 and
569 cycles on its 23 split-then-wide rows, so the 568 to 570 figures of the
design note hold for the tracker alone but not for the block.

A stretch of the worst pattern reaches TRACK_LAG after 11 to 32 rows, not
after about 250. The bench fails, and it is listed under
``tracker_row_budget``.
