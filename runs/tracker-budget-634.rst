tracker-budget-634: the own check's cases against a 634-cycle line
===================================================================

A clock of 133.3 MHz with a camera of 210 kHz line rate gives 634 cycles a
line (133.3 MHz / 210 kHz), where the specification's 117.6 MHz gives 560.
We ran the 47 cases of the own check ``tracker_row_budget`` with every row
judged against 634 cycles, to give the figure for that pairing. The check
itself, its 560-cycle budget and its row in ``signoff/pending`` are
unchanged.

::

   make tracker-budget-634 BUDGET_JOBS=4    # commit ff600af, 182 s
   make tracker-budget BUDGET_JOBS=4        # the same commit, 204 s

Result: 47 of 47 cases pass at 634 cycles, against 36 of 47 at 560.

::

   tracker_row_budget line 634 stream extractor_slow        worst  634  pace  634.2  survived  1000 of  1000 rows  chase    0  label waits   45  PASS
   tracker_row_budget line 634 stream finding3              worst  578  pace  634.0  survived  1000 of  1000 rows  chase    0  label waits    0  PASS
   tracker_row_budget line 634 tracker frames1              worst  286  pace  577.0  survived   999 of   999 rows  chase    0  label waits    0  PASS
   tracker_row_budget line 634: 47 cases, 47 pass, 0 fail, 182 s

The RTL takes only 560-cycle lines
----------------------------------

The pixel input ends a sequence when no line mark comes exactly 560 cycles
after the last one, and then ignores a line without a frame mark as an
orphan (the specification, section Lines and frames). The line sequencer
spaces the made lines of the drain by the same 560 cycles. The stream
bench of commit ff600af built with ``LINE_CYCLES=634`` on the RTL as it
stands (``+case=zigzag +rows=24``) had 23 of its 24 lines ignored. The
tracker saw only the frame's first row, and the row figures alone (no later
row over the line, no TRACK_LAG) would have passed the case.

- The stream bench now fails on every line that the pixel input ignores
  (``FAIL line 1 ignored by the pixel input as orphan``, then ``FAIL 23 of
  24 lines ignored by the pixel input``). That run gave ``29 passed, 1
  failed``, and at 560 the check passes.
- For another line, ``scripts/tracker_budget.py --line-cycles N`` builds the
  stream bench on copies of ``pixel_input.v`` and ``line_sequencer.v`` in
  the build folder with ``LINE_PERIOD`` set to N. The tracker, the run
  extractor and the row buffer are the RTL of commit ff600af.
- The row budget of both benches follows a ``LINE_CYCLES`` define (560 by
  default). The tracker bench's backlog margin follows it as four line
  periods and 10 cycles, 2,250 at 560 and 2,546 at 634.

The figures below are therefore those of the design with its two
line-period constants at 634. The released RTL ignores such lines. A part
clocked at 133.3 MHz on a 210 kHz camera needs those constants changed
(the sequencer's 12-bit due count holds five periods of up to 819 cycles).
``tests/unit/tracker_ref.py`` writes rows and runs without line timing and
assumes no period.

Figures
-------

Worst row in cycles and rows (or frames) before TRACK_LAG, for the cases
that fail at 560 and the slowest that pass. The stream bench reads rows
through the extractor, 1,000 rows a case and 1,000 frames of each height.
The tracker bench takes runs as fast as the tracker accepts them and models
the backlog against the line.

=========================================  ======================  ====================
case                                       560-cycle line          634-cycle line
=========================================  ======================  ====================
stream extractor_slow (finding A2)         634, FAIL               634, PASS
stream finding3 (bridges under islands)    578, FAIL               578, PASS
stream merges_new                          564, FAIL               564, PASS
stream finding2                            558, PASS               558, PASS
stream frames1                             577, lag after 153,     294, PASS
                                           FAIL
stream frames2                             716, lag after 180,     524, PASS
                                           FAIL
stream op_bound_frames                     668, lag after 168,     522, PASS
                                           FAIL
stream frames4, frames6                    597, FAIL               523, PASS
tracker frames1 (pace a frame)             577.0, lag after 115,   577.0, PASS
                                           FAIL
tracker frames2 (pace a row)               572.9, lag after 142,   572.9, PASS
                                           FAIL
tracker op_bound_frames (pace a row)       573.9, lag after 134,   573.9, PASS
                                           FAIL
cases passing                              36 of 47                47 of 47
=========================================  ======================  ====================

The 560 column is the default run at commit ff600af. Its figures match
those of ``tracker-rate-4`` and ``signoff/pending`` for every case that they
give.
The cases ``zigzag``, ``finding3``, ``extractor_slow`` and ``frames1``
(seven lines over both benches) were also run alone both ways and gave the
same lines as the full runs.

The worst row at 634 is the A2 row of ``extractor_slow``, 634 cycles, exactly
the line and with no margin. It is bound by the extractor's reach ahead of
the 279 finds under a late wide run, which does not depend on the line.
Next come the bridges row of ``finding3`` (578) and the merges beside new
components (564), both bound by ST. The sustained worst is the frame
change. One-row frames need 577.0 cycles a frame and two-row frames 572.9 a
row in the tracker bench, 57 to 61 cycles under the line, so no backlog
builds (peaks of 291 and 430 cycles against the 2,546-cycle margin).

The frame cases' worst rows fall at 634 (716 to 524, 577 to 294) because
the stream bench times a row from the later of the previous row's finish
and the extractor's start of the row. The first row of a frame carries the
closing pass only while that pass is still running. At 560 the backlog kept
it running, and at 634 the pass of a one-row frame ends before the next
line's mark.

Default run unchanged
---------------------

``make tracker-budget`` still builds with 560 and prints the same lines, and
``make unit-test`` at commit ff600af gave 7 passed. The stream bench gave
3,262 passed and its 58 listed ``tracker_row_budget`` failures, one check
more than before (the line acceptance). The tracker and tracker_labels
benches printed the same output as before.

Not checked
-----------

- No RTL was changed. The top-level testbench, the model, the extractor
  bench and ``tests/unit/image_ref.py`` keep 560 and were not run at 634.
- The drain at 634 cycles was exercised only by the frame ends of the
  stream bench, which checks the runs and row times, not the probe output.
- As at 560, no row class is proved within the line. The figures rest on
  the benches, and the A2 row meets 634 with no cycle to spare.
