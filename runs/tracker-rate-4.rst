tracker-rate-4: two runs an op, two run ends a cycle, held statistics words
===========================================================================

What bound
----------

With one op a cycle the split-then-wide rows need up to 559 ops and a row
change, so they took 568 to 569 cycles, and the rows with a cluster of run
ends in every 512-pixel group took 812, because the extractor read every
empty word of a flagged group before the 279 finds under the row's last
run (``tracker-rate-2``). The own check ``tracker_row_budget`` (``make
tracker-budget``, 47 cases) failed 30 of them at commit 0f29e68, which has
release 1.0's tracker and extractor.

Change
------

The plan is in the tracker design note, section Two runs an op, and was
reviewed before its RTL (findings A1 to A4 and H1 to H4 of the design
review).

- Extractor (commits 6341051, 81a149f): group flags of four words, the first
  two colour changes of a word in one cycle, two run lanes from registers.
- Tracker (commit 7cf1245): two runs inside one taken entry share an op and
  a packed run-list word. The window holds eight entries.
- Statistics unit (commit b9c7a74): one held word per colour, and a merge
  whose loser is held reads the winner and relabels the held word.

Synthesis of the whole design gives 37,995 cells at commit 04b5e5a against
33,088 for release 1.0. The extractor grows by 2,588 cells and the tracker
by 1,927.

Figures
-------

``make tracker-budget`` with four jobs. Worst row in cycles through the
extractor in the stream bench, 1,000 rows a case, 1,000 frames of each
height. TRACK_LAG is given as rows (or frames) before it.

.. list-table:: Own check tracker_row_budget, stream bench
   :header-rows: 1

   * - case
     - release 1.0 RTL (0f29e68)
     - two runs an op (4fedabd)
     - with held words (04b5e5a)
   * - split-then-wide (zigzag)
     - 599, TRACK_LAG after 285
     - 482
     - 482
   * - right, right, left
     - 580
     - 492
     - 492
   * - packed row under a right row (finding2)
     - 582, TRACK_LAG after 286
     - 558
     - 558
   * - bridges under islands (finding3)
     - 579
     - 579
     - 578
   * - run-end cluster in every group (sparse)
     - 812, TRACK_LAG after 22
     - 492
     - 492
   * - op-bound rows
     - 672
     - 672
     - 488
   * - op-bound rows in two-row frames
     - 672, TRACK_LAG after 22
     - 672, TRACK_LAG after 22
     - 668, TRACK_LAG after 168
   * - merges that alternate colours
     - 572
     - 572
     - 389
   * - every group flagged ahead of a wide run (finding A2)
     - 766, TRACK_LAG after 28
     - 634
     - 634
   * - merges beside new components
     - 700
     - 564
     - 564
   * - frames of one row
     - 578, TRACK_LAG after 141
     - 577, TRACK_LAG after 153
     - 577, TRACK_LAG after 153
   * - frames of two rows
     - 717, TRACK_LAG after 28
     - 716, TRACK_LAG after 180
     - 716, TRACK_LAG after 180
   * - frames of four and of six rows
     - 717, TRACK_LAG after 52 and 72
     - 597
     - 597
   * - cases failing
     - 30 of 47
     - 15 of 47
     - 11 of 47

In the tracker unit bench the split-then-wide rows went from 568 and 569 to
430 and 475 cycles, with 138 paired ops a row, and the merges beside new
components from 690 to 556.

Timing at placement
-------------------

The placed design of run ``release-5`` (commit dc94019), timed at the slow
corner with ideal clocks, the scan chains stitched, the clock gates in
place, 5% OCV and 0.25 ns of setup uncertainty, has +0.383 ns of setup slack
(the flow's placement report). The worst path runs from the statistics
unit's completion stage through the selection of a held word into a closure
register. OpenSTA on the placed DEF gives +1.32 ns into PT port A's
address, the end of the union-find loop, and +0.99 ns into the sequencer's
window, where lane 0 and the packed run-list words arrive. No exception was
added for any of these paths.

What binds now
--------------

- A frame change: the closing pass needs one find and up to one ST access a
  run, and the next frame's first row one op and one ST write a run, since
  a frame's first row has no taken entry to pair over. One-row frames take
  577 cycles each and reach TRACK_LAG after 153 frames.
- The extractor's reach ahead of a late wide run: 334 cycles in the A2 row,
  then one find a cycle for the 279 entries under it.
- ST in the bridges and merges-beside-new rows, slightly over 560 without
  TRACK_LAG.
- Paired rows now wait 44 to 48 cycles a row for free labels, since the
  scanner finds free labels one read at a time.

A further attempt would need a second ST access a cycle at a frame change
(or closures and new components that skip ST), finds of two entries a cycle
under a late wide run, and a free-label map.

Not checked here: the written bounds are not all within 560 (ST 700
accesses, chase steps, label waits), so no row class is proved within the
line; the figures rest on the benches.
