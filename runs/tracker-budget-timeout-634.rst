tracker-budget-timeout-634: the own check's cases on the revised RTL at 634 and 635 cycles a line
=================================================================================================

The 133.3 MHz grade on the 210 kHz camera sees lines 634 or 635 cycles apart.
Before the line time-out revision the RTL took only 560-cycle lines, so
``tracker-budget-634`` was run on copies of the pixel input and the line
sequencer with their period constants set to 634. It now runs on the patched
RTL itself, with no copied unit, and the stream bench sends lines that
alternate 634 and 635 cycles. The bench ties the pixel input's time-out to
635, the value that a frame mark loads after a write of LINE_TIMEOUT. Every
row is held to the shorter period, 634 cycles.

::

   make tracker-budget-634 BUDGET_JOBS=4     # the patch of commit e3b004d, 81 s

which runs ``scripts/tracker_budget.py --line-cycles 634,635 --root
build/line-timeout/src``. ``--root`` names the tree whose RTL, unit benches
and cell models the two benches are built from.

Result: 47 of 47 cases pass.

::

   tracker_row_budget line 634/635 stream extractor_slow        worst  634  pace  634.7  survived  1000 of  1000 rows  chase    0  label waits   45  PASS
   tracker_row_budget line 634/635 stream finding3              worst  578  pace  634.5  survived  1000 of  1000 rows  chase    0  label waits    0  PASS
   tracker_row_budget line 634/635 stream frames1               worst  294  pace  634.5  survived  1000 of  1000 rows  chase    0  label waits    0  PASS
   tracker_row_budget line 634/635 tracker frames1              worst  286  pace  577.0  survived   999 of   999 rows  chase    0  label waits    0  PASS
   tracker_row_budget line 634/635: 47 cases, 47 pass, 0 fail, 81 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - case
     - 560, frozen RTL
     - 634, copied units (``tracker-budget-634``)
     - 634 and 635, revised RTL
   * - stream extractor_slow (finding A2)
     - 634, FAIL
     - 634, PASS
     - 634, PASS
   * - stream finding3
     - 578, FAIL
     - 578, PASS
     - 578, PASS
   * - stream merges_new
     - 564, FAIL
     - 564, PASS
     - 564, PASS
   * - stream frames1
     - 577, lag after 153 rows, FAIL
     - 294, PASS
     - 294, PASS
   * - stream frames2
     - 716, lag after 180 rows, FAIL
     - 524, PASS
     - 524, PASS
   * - stream op_bound_frames
     - 668, lag after 168 rows, FAIL
     - 522, PASS
     - 522, PASS
   * - tracker frames1 (pace a frame)
     - 577.0, lag after 115, FAIL
     - 577.0, PASS
     - 577.0, PASS
   * - tracker frames2 (pace a row)
     - 572.9, lag after 142, FAIL
     - 572.9, PASS
     - 572.9, PASS
   * - cases passing
     - 36 of 47
     - 47 of 47
     - 47 of 47

Worst row in cycles, or the pace for the tracker bench. The 560 column is
``make tracker-budget`` on the frozen tree, the middle one the record
``tracker-budget-634``.

The worst row is the A2 row of ``extractor_slow`` at 634 cycles, exactly the
shorter period and with no margin, as on the copied units. The stream pace is
634.5 cycles a row, the mean of the two periods, and no case reached
TRACK_LAG. The tracker bench takes runs without line timing, so its figures
do not depend on the period.

The check fails on a bad input. With the bench's time-out at 634
(``--define LINE_TIMEOUT=634``) every 635-cycle line is an orphan, and the
zigzag case failed with ``FAIL line 2 ignored by the pixel input as orphan``
and 10 more such lines, while ``frames1``, whose every line carries a frame
mark, passed.

The frozen check is unchanged
-----------------------------

``make tracker-budget`` builds from the frozen tree as before. On a copy of
the tree of commit 4540f40 the script before and after ``--root`` printed the
same 49 lines for all 47 cases (36 pass, 11 fail), the run times aside. The
revised RTL at 560 cycles (``--root build/line-timeout/src`` and no
``--line-cycles``) printed those same lines too.

Not checked
-----------

- The line periods alternate strictly. A camera not locked to the core
  gives 635 about nine lines in ten at 634.9 on average, which lies between
  the cases run.
- The tracker bench, which gives the sustained pace of the frame cases,
  has no line timing. Its figures are the same at every period.
