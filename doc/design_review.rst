Design review
=============

The plan was reviewed, before any design work, by engineers who had no part
in it and who had only the requirements and the plan. They worked concrete
cases through it and reported faults with their failing cases (R1 to R7). A
second review of the line, frame, configuration and tracker rules found six
more (S1 to S6). Working the drain's schedule through for the specification
found S7, and the tracker's unit bench found T1 and T2. Each fix is in the
*Rule-check engine specification* or the *Connectivity tracker design note*.

The tracker's rate changes, the per-frame settings with the outcome of
tracker lag, and the exact label reclaim with the extractor's group change
flags changed the plan, and each change had its own review in the same way,
with only the requirements and the changed plan, reporting only faults it
could show: P1 to P9, F1 to F11 and L1 to L12 below. Attempt 4 at the
tracker rate, two runs an op, was reviewed the same way before its RTL (A1
to A4), and so was its held statistics word per colour (H1 to H4). The area
cuts of release 1.2 were reviewed before their RTL by an engineer who had
only the requirements, the specification and the cut list of run
``area-1`` (U1 to U18). The 133.3 MHz grade was reviewed against release
1.2's sign-off reports and the grade's first flow (G1 to G16).

A fix counts as fixed once the tests that cover it pass. A ``+test=`` name is
a run of the top-level testbench, which has twelve (``workload``,
``radii``, ``runs``, ``merge``, ``frames``, ``resets``, ``backpressure``,
``short_frames``, ``track_lag``, ``group_edges``, ``rate`` and
``backlog``), and all twelve pass at commit 926c51e (``make bench``). The unit benches are
``tests/unit/register_file_tb.sv``, ``tests/unit/classifier_tb.sv``,
``tests/unit/tracker_tb.sv`` (with its ``labels`` set),
``tests/unit/stream_tb.sv``, ``tests/unit/extractor_tb.sv`` and
``tests/unit/image_path_tb.sv``. The
assertion of each two-port SRAM wrapper is armed in every simulation.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 16 10

   * -
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - 280 one-pixel runs in beats 0 to 17 of a line leave about 270 runs
       waiting at beat 18, and about 520 when such a burst ends one line and
       starts the next. A run FIFO of that depth costs 3,500 to 7,300 flops.
     - high
     - The run extractor reads each row back from the row buffer at the
       tracker's pace, so bursts wait in the SRAM and the run FIFO holds 32
       runs. A row of more than 280 runs is cut at the 280th.
     - ``+test=runs``, ``+test=workload``
     - fixed
   * - R2
     - Run ``r`` merges roots 5 and 9 and writes PT[9] = 5. Run ``r + 2``
       reads PT[9] on the other port in that cycle or a cycle earlier, and
       its area goes to ST[9], already folded into ST[5]. The kit's model
       returns the old word, so an RTL bench would pass.
     - high
     - Every PT read is forwarded from the pending writes, and a read of the
       word that port B writes in that cycle waits. Each two-port wrapper
       asserts on a same-address access with a write.
     - ``+test=merge``, tracker unit bench
     - fixed
   * - R3
     - With an ST read and write for every run, 280 runs fill all 560
       cycles, and a bus with one bridged pair and one ending gap needs 561.
     - high
     - Area and extent travel in the run list and reach ST only on a new
       component, a merge, the end of a run whose component stays open, and
       a closure.
     - ``+test=merge``, tracker unit bench
     - fixed
   * - R4
     - Four records leave on ``clk`` cycles 100 to 103 and a counter on
       ``axi_clk`` counts 2. A one-cycle pulse on an odd ``clk`` edge is
       never seen.
     - high
     - Counters, sticky status and interrupt causes live in the ``clk``
       domain and are read as levels.
     - register-file unit bench, counters read at the end of every run
     - fixed
   * - R5
     - The window of beat 511 forms only when the next line's beat 0
       arrives, at least 49 cycles later, and the last six rows of a frame
       get no following input at all.
     - high
     - A bare pad beat follows beat 511, and the block makes its own lines
       at the 560-cycle period when no line follows.
     - ``+test=workload`` (flag latency 8 cycles), ``+test=frames``
     - fixed
   * - R6
     - SRAM DIN and BM hold is 1.03 to 1.07 ns at the slow corner. With a
       clock advance of 0.3 to 0.6 ns it misses on about 550 pins, and its
       repair uses the delay gates that the kit update bans.
     - medium
     - The SRAM clock pins are driven about 0.9 ns ahead of the register
       leaves at the slow corner (0.4 ns at the fast one).
     - clock report (``flow/clock_report.tcl``, ``make clock_report``):
       advance 0.91 to 0.97 ns slow and 0.37 to 0.40 ns fast, worst SRAM
       input hold +0.35 ns slow and +0.13 ns fast, no delay cell on an SRAM
       pin; sign-off hold slack; run record ``route-1``
     - fixed; 25 delay cells remain elsewhere (input ports and a scan
       path), counted for the kit update
   * - R7
     - ``s_axi_aresetn`` falls in mid-frame, and settings flops clear at a
       moment unrelated to ``clk``, so about a third of the assertions land
       in a core setup window. Core status read by the AXI side does the
       same when ``rst_n`` falls.
     - medium
     - Crossing flops take their domain's synchronized reset synchronously
       and change only on their own clock's edge. The synchronized reset
       still asserts asynchronously, so such a flop can see its reset change
       near its clock edge at assertion.
     - ``+test=resets`` and the register-file unit bench cover the
       synchronous reset of the crossing flops. No simulation covers the
       hazard at assertion, which the specification bounds in section
       Clocks and resets.
     - open, the hazard at assertion remains
   * - S1
     - In vertical stripes every run is its component's first run in the
       row, so the event rule of R3 still gives 560 ST accesses in a
       560-cycle line, and a merge needs more.
     - high
     - The pending statistics ride in the run-list entry, so stripes take no
       ST access at all.
     - tracker unit bench, ``+test=merge``
     - fixed
   * - S2
     - When a merge keeps the root found first, a comb whose teeth each join
       a new island builds a parent chain of 46, and every find of an old
       label walks it at two cycles a step.
     - high
     - The root with more open runs becomes the parent, and finds compress
       their path. The comb then needs no chase step. One find takes at most
       278 steps (the design note, section Find depth). The chase steps of a
       whole row have no proved bound, and the most measured is 69 in a row
       (run ``tracker-bench``).
     - tracker unit bench (fails a find above 278 steps, seen to fire with
       the bound lowered to 40), ``+test=merge``
     - fixed for the comb and for one find, open for a whole row
   * - S3
     - A frame ends with row ``L`` at ``T_L`` and the next starts at
       ``T_L + 561``. The drain's first made line starts at ``T_L + 560`` and
       the new line's slot at ``T_L + 561``, so two output lines claim the
       window and the output.
     - high
     - Lines that arrive during a drain are only stored, and every line
       period is exactly 560 cycles, so the new frame's first output comes
       after the drain's last.
     - ``+test=frames`` (a new frame 561 cycles after the last line)
     - fixed
   * - S4
     - A new radius written during frame A is loaded at frame B's mark, and
       A's last six rows, output during B's first lines, use B's radius.
     - medium
     - Every row-buffer slot keeps the radii of its row's frame, and the
       classifier keeps eight settings copies, one per frame in flight, freed
       when the tracker has closed the frame. A mark that finds every copy in
       use keeps the classifier settings of the frame before, loads its own
       radii and sets SETTINGS_HELD; the bound on frames in flight leaves
       this unreachable, and the register file asserts it.
     - ``+test=frames`` (``config_change``), ``+test=radii``,
       ``+test=short_frames`` (frames of one to six rows), register-file
       unit bench
     - fixed
   * - S5
     - A row of 280 runs above its own colours inverted. With labels freed
       only at the end of a row, it needs up to 560 labels, against 512.
     - high
     - A component closes when its count of open runs reaches zero, and its
       label is reused in that row. About 280 labels are then live, and at
       most 490 in any row of at most 280 runs (the design note, section
       Labels). A single wait for a free label lasts at most 532 cycles,
       but a row may hold up to 140 of them (L3).
     - tracker unit bench (fails a row above 490 live labels, seen to fire
       with the bound lowered to 400), ``+test=merge``
     - fixed; label waits per row open (L3)
   * - S6
     - Clears crossed as toggles. An AXI reset alone returns the toggle flop
       to 0, and the core sees a toggle and clears every counter.
     - medium
     - A clear is a level for one ``axi_clk`` cycle, acted on at its rising
       edge only.
     - register-file unit bench, ``+test=resets``
     - fixed
   * - S7
     - The next frame's lines come at ``T_L + 561`` and then at a period 6
       cycles short of 560. Line ``L + 3`` overwrites row ``L - 9`` 11 cycles
       before the made line at ``T_L + 1680`` reads it for centre row
       ``L - 3``, so the drain reads the new frame's pixels and the ports of
       an RB macro can meet on one address.
     - high
     - Every line period is exactly 560 cycles, and an earlier mark is
       ignored as LINE_EARLY. Line ``j`` of the new frame then comes after
       made line ``j + 1``, the last that reads the row it overwrites.
     - ``+test=frames`` (a new frame 561 cycles after the last line, early
       line marks)
     - fixed
   * - T1
     - Rows of splits followed by one wide run take 568 to 569 cycles
       against 560 in the tracker alone, and 798 to 829 through the run
       extractor, which read every word of a row (run ``tracker-rate-0``).
       Rows of 272 runs that merge beside new components take 690 (run
       ``tracker-bench``).
     - high
     - Three attempts are recorded. Folding repeated labels (541 cycles on
       one of three cases) and starting a row in its predecessor's last
       cycle (2 cycles a row, run ``tracker-rate-3``) are not adopted. Group
       change flags in the run extractor are (run ``tracker-rate-2``). The
       split-then-wide rows then take 568 to 569 through the extractor, and
       a stretch reaches TRACK_LAG after 267 to 285 rows. The packed row of
       P2 takes 582 (286 rows). The right-right-left and bridges rows take
       580 and 579 and reach no TRACK_LAG in 1,000 rows. A row with a
       cluster of run ends in every 512-pixel group and a wide run last
       still takes 812, and TRACK_LAG follows after 22 rows. The op slot
       (one op a cycle, up to 559 ops a row), the single ST port and the
       extractor's reads inside flagged groups bind.
     - tracker unit bench and stream bench (timed-row checks fail on these
       rows)
     - open, listed in ``signoff/pending`` as ``tracker_row_budget``
   * - T2
     - The ``labels`` set of the unit bench merges 135 components every
       fourth row beside 135 new ones. A two-bit epoch read the merged
       labels as young, and the tracker stalled for good at row 13 with 273
       labels live (run ``tracker-bench``).
     - high
     - Five-bit row epochs and a label sweep make reclaim exact, and a row
       change waits while the sweep lags 30 row changes (the design note,
       section Labels; run ``tracker-labels``).
     - tracker unit bench, ``labels`` set, and its label age check (seen to
       fail on a build without the row-change wait, run ``bench-2``)
     - fixed

Review of the tracker's rate plan
---------------------------------

The plan reviewed had the extractor give two run ends a cycle and the
tracker take two runs an op. That plan was not built. Findings that apply
only to it are closed with that reason.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 16 10

   * -
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - P1
     - The rate leaves out the run extractor, which reads one row-buffer
       word a cycle. Under a row whose wide run ends at column 7912, the 279
       finds for the entries at 7913 to 8191 start only when the extractor
       reaches word 247: about 670 cycles as planned, about 810 as built.
     - high
     - Confirmed: 798 to 829 cycles through the extractor (run
       ``tracker-rate-0``). The extractor now keeps one change flag per
       512-pixel group of each slot, reads only flagged groups and spends
       one cycle per run end: 568 to 582 cycles (run ``tracker-rate-2``).
       A row with run ends in every group and a wide run last stays at 812
       (T1).
     - stream bench (cases ``zigzag``, ``zigzag_narrow``, ``rrl``,
       ``sparse``, ``edges``), ``+test=group_edges``
     - fixed but for the ``sparse`` row, listed under T1
   * - P2
     - 279 runs in columns 0 to 7903, one run end per word in 231 words and
       three in 16, then a wide run. The extractor needs about 263 cycles to
       reach column 7904 before the finds under it: about 563 cycles.
     - high
     - Confirmed: 829 cycles at the frozen RTL, 582 with the group flags
       (run ``tracker-rate-2``). The two-entry sweep is not built.
     - stream bench, case ``finding2``
     - open, part of T1
   * - P3
     - Under 140 copper islands in one bare component, a row of 279 runs
       bridging them makes 559 ST accesses against 419 ops, about 570
       cycles.
     - high
     - Confirmed: 744 cycles at the frozen RTL, 579 with the group flags,
       ST busy after the wide run (run ``tracker-rate-2``); in the tracker
       alone, merges beside new components take 690 (run
       ``tracker-bench``). No statistics word is held per colour, and no
       per-row ST bound is stated.
     - stream bench, case ``finding3``; tracker unit bench, merges beside
       new components
     - open, part of T1
   * - P4
     - With the run phase halved, a right-right-left row needs 140 new
       labels in about 140 cycles, and the scanner and the eight-entry free
       list give them in about 297: about 590 cycles.
     - high
     - Applies to two runs an op, not built. No free map in flops.
     - none (plan not built)
     - closed, plan not built
   * - P5
     - Two neighbouring new runs in a frame's first row paired in one op
       need two labels, two ST writes and two PT writes.
     - high
     - Applies to two runs an op, not built. It must never pair two new
       runs.
     - none (plan not built)
     - closed, plan not built
   * - P6
     - An overlapped row change fills the window from address 0 of a run
       list whose only word is still to be written, and reads and writes
       meet on the single-port list.
     - medium
     - The row-start overlap that was built (attempt 3) read the first
       entry only after every write of the finished row had left, and is
       not adopted (run ``tracker-rate-3``).
     - tracker unit bench, stream bench
     - closed, attempt not adopted
   * - P7
     - Five window entries and a packed word need seven slots.
     - medium
     - Applies to the plans with packed words, not built.
     - none (plan not built)
     - closed, plan not built
   * - P8
     - The second decided PT write, the order of the two decided-write
       registers and the queue filling after eight such ops are undefined.
     - low
     - Applies to two runs an op, not built.
     - none (plan not built)
     - closed, plan not built
   * - P9
     - The plan's arithmetic: a row change of 12 cycles, not 10 or 11, and
       the op count of the paired row.
     - low
     - The row change is measured as 10 idle cycles of the op slot (run
       ``tracker-rate-3``). The bound of the unbuilt plan is 280 + 141 ops.
     - stream bench trace (``+trace``)
     - fixed in the design note

Review of per-frame settings and the lag outcome
-------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 16 10

   * -
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - F1
     - 300 split-then-wide rows add about 2,700 cycles of backlog, so row
       ``m`` is cut at the mark of line ``m + 6``. Yet port B of its SRAM
       writes in only part of the cycles of line ``m + 6`` and not at all in
       lines ``m + 7`` to ``m + 11``, so the row could be read until line
       ``m + 12`` and no record lost.
     - high
     - Not built. The extractor would have to place its reads of row ``m``
       between the writes of line ``m + 6`` on one port, and a backlog of
       ten line periods keeps about 14 frames in flight against eight
       settings copies. Sustained overload is still cut, only later. The
       margin stays 2,240 cycles (the specification, section When the
       backlog runs out, which gives the reason).
     - ``+test=track_lag``
     - closed, not built
   * - F2
     - A frame of 2,000 rows is cut at row 260. An island at rows 900 to
       905 closes after the cut with ymax above 259 and is dropped, though
       rows read in full decide it.
     - high
     - Only closures with ``ymin <= last cut + 1`` and
       ``ymax + 1 >= first cut`` are dropped (commit 6379188).
     - classifier unit bench (records kept around cuts at rows 4 and 9),
       model test ``test_lag_drops``, ``+test=track_lag``
     - fixed
   * - F3
     - The last row of frame ``F`` and row 0 of frame ``F + 1`` are both
       cut, and with one cut row in the classifier two drop windows would
       be open.
     - medium
     - Text: no run of ``F + 1`` is taken before the ``frame_done`` of
       ``F``, so one drop window is open at a time (the specification,
       section When the backlog runs out).
     - classifier unit bench (a cut in the ``frame_done`` cycle belongs to
       the next frame), ``+test=track_lag``
     - fixed (text)
   * - F4
     - The dropped set cannot be observed: the cut row, the cut column, the
       number dropped and the cut frame are not readable.
     - medium
     - LAG_FRAME (0x04C) gives the latest cut frame, numbered as
       FRAME_COUNT counted its mark, and LAG_ROWS (0x050) its first and
       last cut rows, the bounds of the drop rule (commit d8ac1ae). The cut
       column and a count of dropped closures are not given, since the
       drop rule does not depend on the column and the frame and rows name
       every record that may be missing. The top-level bench does not read
       the two registers yet.
     - register-file unit bench (cuts around a frame done, a frame mark and
       counter clears), classifier unit bench (cut rows on every cycle),
       model test ``test_lag_registers``
     - fixed
   * - F5
     - A cut in row 0: ``ymax >= r - 1`` wraps to 4095 in 12 bits and
       drops nothing.
     - low
     - Not a fault of the RTL: the compare is ``ymax + 1 >= r`` with a 13th
       bit, and a cut in row 0 drops every closure that starts in row 0 or
       1.
     - classifier unit bench (a one-run row 0 cut for lag)
     - not a fault
   * - F6
     - A row whose run 280 was extended is read in full, so the text on
       the 280-run cut and the lag cut counting twice cannot hold as
       written.
     - low
     - Text: the interface states how the two cuts meet as the RTL does
       it, with RUN_OVERFLOW taken from the pixels as the line is written.
     - ``+test=runs`` and ``+test=track_lag``, each cut alone
     - fixed (text)
   * - F7
     - With eight copies in use, ``frame_done`` of a frame frees its copy
       and the next mark reloads it before the frame's last closure reaches
       the classifier.
     - medium
     - Not a fault: the tracker sends a frame's last closure at least one
       cycle before its ``frame_done``, stated in the specification,
       section Settings by frame.
     - ``+test=short_frames``, register-file unit bench
     - not a fault
   * - F8
     - A copy freed at the same edge at which a mark loads: which copy the
       mark takes is undefined.
     - medium
     - Text: a copy freed at an edge is not free for a mark that loads at
       that edge.
     - register-file unit bench (a held mark and a frame done together)
     - fixed (text)
   * - F9
     - SETTINGS_HELD cannot be reached by the specification's own figures,
       so the held path cannot be covered, and held radii would make the
       pixel flags depend on the tracker's timing.
     - medium
     - The radii load at every mark. The held path keeps only the
       classifier settings, behind an assertion that no mark finds every
       copy in use, unreachable under the bound of section Settings by
       frame (commit fb99c4f). No top-level case reaches it (run
       ``bench-2``).
     - register-file unit bench (radii loaded at a held frame mark, its
       assertion seen to fire)
     - fixed
   * - F10
     - An AXI reset near a frame mark: the mark may load a mix of old and
       reset bits, such as a radius of 2 or 7.
     - medium
     - The radii are clamped to 3..6 at the load, and the reset table
       states the window in which either value may load.
     - register-file unit bench (out-of-range radii clamped at the frame
       mark)
     - fixed
   * - F11
     - Text: closing passes alone said to outrun the line, the dropped
       closures said to lie near the cut, and no FRAME_DONE bound under
       backlog.
     - low
     - Text corrected. FRAME_DONE comes about 4,100 cycles after the mark
       of the frame's last row under backlog.
     - none (text)
     - fixed (text)

Review of the label reclaim and the group change flags
------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 16 10

   * -
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - L1
     - Nested U traces: 139 left-leg labels linked under one wide run in
       row ``m``. If the path compression of row ``m + 1`` writes the
       current epoch, every one of them reads age 1 in row ``m + 2``, neither
       live nor reclaimable, and the label and wait bounds fail.
     - medium
     - see the tracker design note, section Labels
     - tracker unit bench, case links compressed in the row after their
       merge, with a check of every compressed word's epoch
     - checked by the cases in the tracker and stream benches
   * - L2
     - A label closed from the statistics unit's active word goes back to
       the free list while still active. Reissued two rows later to a
       one-pixel island, its closure reports the stale word (area 8,192 or
       more, border set), and the island is lost.
     - medium, high if built as the note reads
     - see the tracker design note, section Labels
     - tracker unit bench, case label of a closed active root issued again
     - checked by the cases in the tracker and stream benches
   * - L3
     - A label wait lasts at most 532 cycles, but a row may hold 140 of
       them, 74,480 cycles, so no bound can be checked against 560.
     - medium
     - see the tracker design note, section Labels
     - tracker unit bench, stream bench (label-wait counts)
     - fixed in the design note: at most two scanner laps and 20 cycles a
       wait per row (3,824 cycles, 6,624 in a frame's first row), argued
       and not checked by a bench; the rate miss stays part of T1
   * - L4
     - Short frames: each adds a closing pass. One-row frames of 280 runs
       take about 580 cycles a line, two-row frames with a split-then-wide
       second row about 1,289 per 1,120, and TRACK_LAG follows.
     - medium
     - see the tracker design note, section Back-pressure, lag and frame
       ends
     - ``+test=track_lag`` (one-row frames of 280 runs outrun the line);
       no run counts the frames survived
     - listed among the rate limits in the design note; the frames survived
       are estimates, and the miss is part of T1
   * - L5
     - The label of a closure is said to be free one cycle later, which
       cannot hold for 280 closures of a closing pass, and a chain of links
       can lead from a live label to a reissued one.
     - low
     - see the tracker design note, section Labels
     - tracker unit bench
     - fixed in the design note: a closure writes the label's word free,
       and no find starts at a label linked under a closed root
   * - L6
     - After reset the visit epoch and the sweep state are undefined, and a
       scanner read issued before a row change records the new epoch.
       This only delays a reclaim.
     - low
     - see the tracker design note, section Labels
     - tracker unit bench (label age check)
     - fixed in the design note: a visit takes the epoch of its completing
       cycle, and reset counts as a lap at epoch 0
   * - L7
     - The group that a colour change flags is not stated. A copper row
       with one bare pixel at column 511, or copper to column 1039 and bare
       after it, gives too few runs if the change flags the wrong group or
       is compared within a beat only.
     - medium
     - see the tracker design note, section Rate changes
     - stream bench (cases ``edges`` and ``changes``, single changes at
       every group edge and at a beat boundary inside a group),
       ``+test=group_edges``
     - checked by the cases in the tracker and stream benches
   * - L8
     - The extractor's end of row is not stated for a 280-run cut with
       reads left, or for a lag cut.
     - low
     - see the tracker design note, section Rate changes
     - ``+test=runs``, ``+test=track_lag``
     - fixed in the design note: the three ways a row ends are stated
   * - L9
     - The design note describes attempt 3 as kept, and its 371 rows do not
       hold for attempt 2 alone (about 265).
     - low
     - see the tracker design note, section Rate changes
     - stream bench
     - fixed in the design note: attempt 3 is recorded only, and the
       figures are those of the adopted design
   * - L10
     - A row of copper to column 7912 and 279 one-pixel runs, under a row
       of 279 one-pixel runs from column 0 and copper after them: 280
       finds, 140 new bare runs and 139 pure splits are 559 ops, above the
       stated 558.
     - low
     - The bound is 559 ops, as the unit bench measures in the wide-run-first
       row (run ``tracker-bench``); the specification now states it.
     - tracker unit bench (split-then-wide, wide run first)
     - fixed in the specification and the design note
   * - L11
     - The closing-pass and row-time formulas give 558, 373 and 370 cycles
       where the table gives 291 to 430, 453 and 443.
     - low
     - see the tracker design note, section Rate changes
     - tracker unit bench
     - fixed in the design note: a closing pass is one cycle a run and one
       a flush plus ten, and the row formula is a floor
   * - L12
     - The 812-cycle row is the cluster row under the right row, not the
       reverse.
     - low
     - see the tracker design note, section Rate changes
     - stream bench (case ``sparse``)
     - fixed in the design note

Review of two runs an op
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 16 10

   * -
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - A1
     - Split-then-wide rows under backlog: the last run of row ``m``
       (column 8191, bare) is in lane 0 with row ``m + 1``'s first run
       (column 0) in lane 1. The first entry is taken and ends after
       column 0, so the rule pairs them, and row ``m + 1`` loses its first
       run. At a frame end the next frame's first run would be taken before
       the closing pass.
     - high
     - A pair also needs ``c2`` to end after ``c1``, which a row's last run
       never allows (the design note, section Two runs an op).
     - tracker unit bench (its pairing model fails from row 25 on a build
       without the condition)
     - fixed
   * - A2
     - Five run ends in the first word of each of 55 groups ahead of a wide
       bare run over 279 one-pixel entries of a right row: the extractor
       needs about 346 cycles to reach the wide run and its 279 finds
       follow, about 635 cycles.
     - medium
     - None in this attempt. The class is listed among the rows that the
       bounds do not bring to 560, and the stream bench runs it.
     - stream bench
     - open
   * - A3
     - A word's cost of ``ceil(e / 2)`` read additively gives 523 cycles for
       a row of 24 one-pixel runs in word 0 and one change in each other
       word, above the stated 396.
     - low
     - The cost model is stated as ``max(1, ceil(e / 2))`` a word, so a row
       costs the extractor at most 364 cycles.
     - extractor unit bench
     - fixed in the design note
   * - A4
     - The specification and the earlier review answers still give 559 and
       421 ops, and a row of eight-column periods over one-pixel entries
       takes 464 ops.
     - low
     - The op bound is ``P + 187 <= 467`` in the design note, and the
       specification is brought to it.
     - tracker unit bench (case ``op_bound``, 466 ops)
     - fixed in the design note

Review of the held statistics words
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 16 10

   * -
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - H1
     - A merge relabels the copper held word from B to A and reads ST[A].
       A flush of A follows in the next cycle, finds A not yet held, and
       reads and writes ST[A] around the fold, so the held word loses the
       flushed area. A closure behind such a merge can also leave before
       the fold.
     - high
     - The held word takes its label when the read is issued, the returning
       word is folded in, and a closure or write-back waits for every read
       that folds into the held word.
     - tracker unit bench, case of a held word relabelled and then flushed,
       random rows and frames (HELD lines)
     - fixed, commit b9c7a74
   * - H2
     - The colour of a paired op's new-component request is not stated. Taken
       from the op's colour, a bare new run ``n`` would go to the copper
       held word and a later bare closure of ``n`` would read a stale word.
     - medium
     - A new component's request carries the new run's colour.
     - tracker unit bench, split-then-wide rows (HELD lines)
     - fixed, commit b9c7a74
   * - H3
     - Whether a new component writes ST or becomes a held word is
       ambiguous. Both together make the bound ``2P + 2N = 840``.
     - medium
     - A new component is one ST write and leaves the held words alone. The
       drop on a new request becomes an assertion.
     - assertion in ``tracker_statistics``, armed in the tracker unit bench
     - fixed, commit b9c7a74
   * - H4
     - The bound ``2P + N <= 700`` holds, but the reason given ties the
       three-access merges to changes of the active root, which new runs
       also make.
     - low
     - The argument counts one take for each merge with neither label
       held.
     - design note
     - fixed in the design note

Review of the area cuts
-----------------------

The list put clock gates in front of groups of flops with a common enable
(cut 1) and synthesized with the default register policy (cut 2). Each
gated register of release 1.2 loads in exactly the cycles that release
1.1's RTL gives it, and ``make equiv-previous`` proves the synthesized
netlist equal to the RTL of release 1.1 (commit c2d6041) with ``scan_en``
and ``test_mode`` at 0. The proof failed (no answer, exit 2, with the
closure record's gate named as the suspect) on a copy whose closure record
gate opened for copper closures alone.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 16 10

   * -
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - U1
     - The AXI-written settings, LAG_FRAME, LAG_ROWS and the settings
       copies take a synchronous reset from their domain's synchronizer. A
       gate opened only by a write never lets that reset in, so the settings
       stay X from power-up and keep old values after an AXI reset alone.
     - high
     - The register file is not gated.
     - register file unchanged; ``+test=resets``
     - fixed in the list
   * - U2
     - A CLEAR or W1C level behind a gate opened by writes stays high until
       the next write, and a second CLEAR is lost.
     - high
     - As U1.
     - as U1
     - fixed in the list
   * - U3
     - A line sequencer row slot changes at events other than its line mark:
       the last-row mark at the next mark or the sequence end, ``row_due``
       clearing at output, a drain, a TRACK_LAG cut.
     - high
     - The slot's radii and frame open at its own line mark, and its due
       count when the slot is scheduled or the sequence end schedules it.
       The last-row mark, the drain and the TRACK_LAG cut live in the run
       extractor's row tags, which stay ungated.
     - ``make equiv-previous``; ``+test=frames``, ``+test=short_frames``,
       ``+test=track_lag``, image path bench
     - fixed
   * - U4
     - Tracker groups change at more than one event: window entries shift,
       load and take labels, held words fold and flush, the statistics
       queue has two write sources.
     - high
     - Each gate opens on the OR of every write of its group, and the
       register behind it loads its next value with no hold leg. The
       window's touched flags change at marks and hold at a row start, so
       they keep their enable.
     - ``make equiv-previous``; tracker unit bench (65,092 checks), stream
       bench, ``make tracker-budget`` (47 lines as in release 1.1), all
       twelve bench runs
     - fixed
   * - U5
     - The run extractor's run registers change outside the run-find
       enable: the RUN_OVERFLOW extension of run 280 and the TRACK_LAG cut.
     - high
     - The extension and the cut act in the emission logic ahead of the
       gated registers. Lane 0 opens on a shift or a refill of both lanes,
       lane 1 on a refill of either, the tokens on the first emission and
       the last run end on a FIFO pop. ``groups_left`` has no common enable
       and stays ungated.
     - ``make equiv-previous``; extractor unit bench (52,935 checks),
       ``+test=runs``, ``+test=track_lag``
     - fixed
   * - U6
     - An X gate enable in RTL simulation gives the flops a known but wrong
       value, so a four-state check on the RTL can pass where the hardware
       is undetermined.
     - medium
     - Every new enable is 0 from the end of reset, qualified by a flop
       with reset. The four-state check runs on the placed netlist with the
       kit's cell models, where an X enable gives X flops.
     - ``make reset-x``
     - fixed
   * - U7
     - A gate's enable must settle before the gate's clock pin, which lies
       ahead of the gated branch, and enables out of the union-find loop
       have no time to spare.
     - medium
     - Groups whose enable comes from the same-cycle find and merge decision
       stay ungated (the resolver's free labels, aliases, active roots and
       stage registers). Every new gate's enable has 2.8 ns or more of
       setup slack with ideal clocks at placement.
     - placed timing, sign-off ``slack`` (gating checks)
     - fixed
   * - U8
     - A register that drives an SRAM input through little logic moves
       onto a gated branch, and the hold plan at the SRAM pins counts on an
       ungated launch clock.
     - medium
     - The row buffer's write registers and entry 0 of the parent-table
       write queue stay ungated. Gated registers reach the statistics and
       parent tables only through several levels of logic.
     - sign-off ``slack`` (hold at the SRAM pins, both corners)
     - fixed
   * - U9
     - Gates on ``axi_clk`` in front of crossing registers shift their
       capture clock, and an enable from the other domain could glitch a
       clock.
     - medium
     - No gate is added in the ``axi_clk`` domain, and every new enable
       comes from its own domain.
     - sign-off ``crossings``
     - fixed in the list
   * - U10
     - Branch skew between gated groups adds hold repair in both modes, and
       the kit update bans delay cells.
     - low
     - None needed beyond the flow's repair. The hold buffers of the frozen
       design and the ECO are counted in the kit-update note: the ECO adds
       1,569 where release 1.1's added 1,362.
     - sign-off ``slack`` in both modes
     - met: hold +0.068 ns in the frozen design and +0.109 ns in the ECO
       (run ``release-7``)
   * - U11
     - A gate on the wrong clock would move core flops into the AXI chain.
     - low
     - Every new gate takes ``clk`` and gates ``clk`` flops only.
     - scan shift simulation, chain 7 holds only ``axi_clk`` flops
     - fixed
   * - U12
     - Merged or dropped registers have no partner for a comparison that
       pairs registers by name.
     - medium
     - The equivalence proof runs with registers unpaired, and the
       sign-off's ``equiv`` and ``rtl`` checks pass on the default policy's
       netlist. Two compare points, ``u_run_extractor.change_count[1]``
       and ``[2]``, rest on 20,000 random cycles in the ``rtl`` check of run
       ``release-7``; run ``eco-1`` recorded one, ``change_count[1]``.
     - ``make equiv``, sign-off ``equiv`` and ``rtl``
     - fixed
   * - U13
     - Two registers equal after a reset of both domains can differ after a
       reset of one.
     - medium
     - The 42 dropped or merged registers are all in the ``clk`` domain and
       none crosses to the other. The sign-off's ``gatesim`` runs the bench,
       with its separate resets, on both netlists.
     - sign-off ``gatesim``, ``+test=resets``
     - fixed
   * - U14
     - A free logic shape could put logic in front of the SRAM capture
       flops or reshape the reset synchronizers and clock gates.
     - medium
     - None changed. The sign-off's ``structure`` and ``crossings`` checks
       pass, and the clock gates are kept by name.
     - sign-off ``structure``, ``crossings``
     - fixed
   * - U15
     - Keeping every register by name but freeing the logic shape should
       give most of cut 2's gain, and cuts 1 and 2 overlap.
     - low
     - Synthesis frees the logic shape only under the default policy: every
       register kept without the keep-registers setting gave 2,567 um2. The
       overlap is real, and run ``area-2`` gives each cut's gain in order.
     - run ``area-2``
     - answered
   * - U16
     - Cut 1's low estimate lies below the cut needed.
     - low
     - Measured per unit in run ``area-2``.
     - run ``area-2``
     - answered
   * - U17
     - Duplicates in the window and lanes were mostly not equal from reset,
       and cut 6 counts cut 2's merges twice.
     - low
     - Cut 6 was not built apart from cut 2.
     - run ``area-2``
     - answered
   * - U18
     - The specification gives 52% and no band.
     - low
     - The requirements give the 52% starting utilization, and the band of
       +- 3 is the floorplan check's tolerance (section Floorplan).
     - floorplan check
     - answered


Review of the 133.3 MHz grade
-----------------------------

The grade builds the same RTL at a 7.50 ns core clock on the kit update
(the specification, section 133.3 MHz grade). We looked for the margins
that 8.50 ns hid. Release 1.2's sign-off (run ``release-8``) gives the
slacks at 8.50 ns, and the grade's period takes 1.0 ns from every path
timed against one ``clk`` period and 2.0 ns from paths that start and end
on ``axi_clk``. Timing the ECO's routed layout again at 7.50 ns gave the
shifted figures to the picosecond (run ``grade-review-1``).

The shift starts from the ECO's slacks, not the frozen design's, since the
grade is built on the update's capacitance. It is valid for the port paths
as well, because their external delays are absolute and the block's share
loses the whole 1.0 ns. It is not valid in these cases:

* Paths between ``clk`` and ``axi_clk`` have one ``clk`` period in both
  directions, so they lose 1.0 ns, not 2.0.
* The reset bounds are one period of their own clock and lose 1.0 ns
  (``rst_n``) or 2.0 ns (``s_axi_aresetn``). Their input delay is counted
  from the mean register arrival while ``-ignore_clock_latency`` drops the
  capture clock, so any change in insertion delay moves them as well.
* Paths into and out of the SRAMs move with the clock advance, which the
  grade's tree does not keep at release 1.2's figure (G2).
* Hold, removal and scan shift do not depend on the period. They move only
  with the grade's own tree and repair.

===================================  =========  =========  ==========  =========
group (slow corner, ECO's worst      8.50 ns,   8.50 ns,   7.50 ns,    shift
endpoint unless named)               frozen     ECO        ECO less    used
                                                           shift
===================================  =========  =========  ==========  =========
resolver to RL0 ``A_DIN[39]``        +0.989     +0.872     -0.128      1.0 (1)
resolver ``free_label`` loop         +0.994     +0.938     -0.062      1.0
                                     (2)
resolver to PT ``A_ADDR``            +1.338     +1.236     +0.236      1.0 (1)
PT ``B_MEN``                         +1.405     +1.195     +0.195      1.0 (1)
ST ``A_MEN``                         +1.347     +1.095     +0.095      1.0 (1)
clock gate enables, internal         +1.261     +1.284     +0.284      1.0
SRAM ``DOUT`` to capture flop        +1.659     +1.683     +0.683      1.0 (1)
``defect_ready`` to clock gates      +1.787     +1.656     +0.656      1.0
``defect_ready`` to flops            +2.045     +1.859     +0.859      1.0
pixel input                          +2.060     +1.991     +0.991      1.0
east outputs                         +2.280     +2.474     +1.474      1.0
AXI4-Lite inputs                     +5.648     +5.703     +3.703      2.0
AXI4-Lite outputs and ``irq``        +6.417     +6.448     +4.448      2.0
``clk`` to ``axi_clk``               +4.603     +4.194     +3.194      1.0
``axi_clk`` to ``clk`` (3)           +2.098     +2.577     +1.577      1.0
``rst_n`` bound                      +2.564     +2.465     +1.465      1.0
``s_axi_aresetn`` bound              +5.043     +5.008     +3.008      2.0
core reset recovery, 1,622 flops     +1.789     +2.000     +1.000      1.0
hold, fast corner, worst             +0.068     +0.109     unchanged   none
hold at SRAM ``DIN``, fast corner    +0.122     +0.182     unchanged   none
===================================  =========  =========  ==========  =========

(1) At release 1.2's advance, 0.84 to 0.91 ns at the slow corner in the
ECO. (2) The frozen design's worst core path is the sequencer window
(``read_bank`` to ``stored_delta``). (3) The worst ``axi_clk`` to ``clk``
path ends at ``lag_frame[5]``, where the sign-off's table lists only the
worse ``clk`` path to the same flop, so its 8.50 ns figure in the ECO is
the 7.50 ns timing plus 1.0.

Eight endpoints of the ECO fail at 7.50 ns with TNS -0.49 ns, and 4 of
the frozen design with worst -0.011 ns, so the kit update costs the grade
about 0.12 ns on its worst paths. The grade's own flow fails by more after
routing (G1).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 16 10

   * -
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - G1
     - The union-find loop into PT fails in the grade's routed layout:
       -0.802 ns at ``B_MEN``, -0.19 at ``A_ADDR[2]``, -0.18 at ``A_MEN``,
       TNS -1.26 ns over 5 endpoints, all from ``u_resolver.stage2_address``
       (run ``grade-review-1``). A ``sg13g2_nor2_1`` driving 95 fF takes
       0.955 ns and a ``sg13g2_inv_2`` driving 253 fF takes 0.704 ns. The
       repair at global routing reported +0.120 ns, and no repair follows
       detailed routing. The ECO at 7.50 ns gives PT ``A_ADDR`` +0.236 and
       ``B_MEN`` +0.195, so the loop has no margin for wire growth.
     - high
     - Close in the flow first: a timing repair on the extracted layout
       after detailed routing, stronger drivers on the two long nets, the
       loop's logic placed next to PT's pin edge, and less advance at PT
       (G2). Only if these leave PT negative does an RTL change follow,
       with this path report as its reason: it takes
       ``stage2_address`` out of the same-cycle cone of PT's enables and
       address that the report names. It then applies to both
       grades and gets its own review and the tracker bench.
     - route log ``Slack route`` and ``SRAM route ... setup``; grade
       sign-off ``slack``
     - closed: routes made anew after each repair round and no buffer removal
       on global routes (run ``grade-2``), then the 117.6 MHz pins and less
       advance at PT (``grade-3``); PT ``B_MEN`` meets and the grade gives
       +0.279 ns in the sign-off (``grade-signoff-1``), with no RTL change
   * - G2
     - The SRAM clock advance is not held from stage to stage. At the slow
       corner it is 0.877 to 0.998 ns after the trim, 0.763 to 0.776 after
       the tree's repair, 0.903 to 0.996 at global routing and 0.746 to
       0.853 after routing (0.304 to 0.340 fast), against 0.85 and 0.35 in
       the grade's budget. One figure for all macros also misplaces the
       margin. In the ECO at 8.50 ns, RL0 and RL1 have +0.87 into the
       macro and +1.83 out, PT +1.20 and +1.80, ST +1.09 and +1.83 with
       +0.19 of DIN hold at the fast corner, and the row buffers +1.95 or
       more in and +1.68 out with +0.18 of hold at RB3 and RB4 (fast).
     - high
     - A target per macro: the run lists and PT about 0.2 ns less advance
       than release 1.2 (about 0.65 ns slow), which their hold margins of
       +0.90 slow and +0.32 fast allow. ST stays near 0.85 ns for its fast
       hold. The row buffers keep at least 0.85 ns, since their reads bind
       and their inputs have 0.95 ns to spare at 7.50 ns. The clock report
       checks each pin against its target at the final stage, not only
       after the trim.
     - clock report ``SRAM final`` lines, both corners; grade sign-off
       ``slack`` (setup and hold at the SRAM pins)
     - closed: an advance target for each macro, made by buffer chains after
       the trim; the final layout measures 0.46 (PT) to 1.14 ns (RB3) slow,
       and RL0 ends 0.34 ns over its target after the tree's repair
       (``grade-3``)
   * - G3
     - The flow's timer is optimistic at the SRAM inputs by about 0.22 ns:
       +1.216 against the sign-off's +0.989 in the frozen design, and
       +1.096 against +0.872 in the ECO (run ``release-8``). At 8.50 ns the
       gap was hidden by 0.9 ns of slack. The grade's flow figures at the
       SRAM pins therefore do not show closure below +0.22 ns.
     - medium
     - The grade's flow closes the SRAM input paths with 0.25 ns in hand
       until the cause is found. The cause is open. The Liberty views of
       flow and sign-off are the same files.
     - compare ``SRAM final ... setup`` with the grade sign-off's slack at
       the SRAM pins
     - closed: the cause was the sign-off's capacitance factor at each corner
       and its 20 ohm vias (``correlation-1``); the grade extracts each corner
       with its own rules and the LEF's vias, and its flow reads +0.281 ns
       against the sign-off's +0.279 ns (``correlation-2``)
   * - G4
     - The grade's budget gives the SRAM read paths about 1.0 ns at
       7.50 ns, from ``6.86 - 0.85 = 6.01`` ns. The ECO at 7.50 ns gives
       +0.683 (RB3 ``B_DOUT[12]``), because the budget leaves out the 5%
       derate on the macro's clock-to-output (6.922 ns in the path) and
       the capture flop's setup (0.322 ns). RB2 has 0.751 ns of advance in
       the grade's routed layout, 0.10 less than in the ECO.
     - medium
     - Correct the specification's table to the sign-off's terms. Keep at
       least 0.85 ns at every row-buffer clock pin (G2).
     - grade sign-off ``slack`` at the capture flops
     - closed: the specification's table now gives the read paths in the
       sign-off's terms; the row buffers get 0.83 to 1.14 ns of advance
   * - G5
     - The grade's placement misses the rule of 5% of the period (0.38 ns)
       by far: -6.445 ns, TNS -759 ns, against +0.874 ns in release 1.2
       (run ``area-2``). The resolver's free-label scan
       (``scan_stage2_address`` to ``scan_pointer``) passes a
       ``sg13g2_a22oi_1`` of 2.26 ns and a ``sg13g2_nand2_1`` of 2.91 ns
       whose input slew of 2.59 ns is over the 2.51 ns limit. The tree's
       repair recovered it (+0.280 ns), but the cells were placed for the
       broken timing.
     - medium
     - A timing repair before the end of placement in the grade's flow, so
       that placement sees the loop as it will be. The loop ends at
       ``free_label`` at -0.062 ns in the ECO at 7.50 ns and +0.12 ns in
       the grade's routed layout.
     - place log ``Placed:`` line within -0.38 ns
     - closed: the grade repairs setup at placement, -0.015 ns (``grade-3``)
   * - G6
     - The grade's floorplan holds 796,066 um2 of cells, 55.03% of the
       core, and the floorplan check fails (``FAIL utilization 55.0% of
       the core, target 52 +- 3``, run ``grade-review-1``). Release 1.2
       holds 777,075 um2. Of the 18,991 um2 added, about 8,600 um2 is the
       ban (4,039 ``sg13g2_inv_1`` and 711 ``sg13g2_buf_1`` become drive
       2) and the rest is sizing by synthesis at 7.50 ns with wires
       estimated by fan-out. 1,334 um2 less meets the band.
     - high
     - Synthesis of the grade recovers area and leaves sizing to the flow,
       which times real wires. The band and the way it is counted stay.
     - ``make grade-133m-check_floorplan``
     - closed: high synthesis effort, 54.91% at the floorplan (``grade-1``),
       band and count unchanged
   * - G7
     - ``defect_ready`` to the classifier's clock gates has +0.656 ns at
       7.50 ns in the ECO. The grade's budget gives it "4.1 ns less the
       gate's setup", but the port's input delay is 3.8 ns (3.7 ns left),
       and the gate's clock pin is 0.97 ns ahead of the mean register
       arrival from which the input delay is counted (1.271 against
       2.243 ns), so 2.05 ns remain after uncertainty and the gate's
       0.427 ns setup.
     - medium
     - Correct the specification's Binding paths table. No logic may be
       added between ``defect_ready`` and ``u_output_gate`` (1.39 ns of
       logic and wire now).
     - grade sign-off ``slack`` (gating checks)
     - closed: the specification gives 3.7 ns less the gate's setup and early
       clock
   * - G8
     - Internal clock gate enables have +0.284 ns at 7.50 ns in the ECO
       (statistics queue gate from ``u_resolver.stage2_address``). Review
       finding U7 accepted 2.8 ns with ideal clocks at placement, which
       leaves out the gate's early clock.
     - medium
     - The flow's repair covers the gating checks as it does now. No gate
       enable may come from the same-cycle find result.
     - grade sign-off ``slack`` (gating checks)
     - closed: the sign-off's gating checks pass in ``grade-signoff-1``
   * - G9
     - The run lists' ``A_DIN`` from ``u_resolver.stage2_run_first`` is
       -0.128 ns at 7.50 ns in the ECO, and -0.011 in the frozen design.
       A shift of the frozen design's slacks hides the kit update's
       0.12 ns on the binding paths.
     - medium
     - Every estimate for the grade starts from the ECO's sign-off. The
       run lists take less advance (G2). The grade's routed layout gives
       the run lists 0.746 ns of advance, and they do not fail there.
     - grade sign-off ``slack`` at RL0 and RL1
     - closed: RL0 and RL1 meet in ``grade-signoff-1``
   * - G10
     - The crossings have one ``clk`` period both ways, 7.50 ns, not the
       15.0 ns of ``axi_clk``: ``axi_clk`` to ``clk`` +1.577 ns
       (``clear_counters_level`` to ``lag_frame[5]``) and ``clk`` to
       ``axi_clk`` +3.19 ns in the ECO at 7.50 ns. Their hold at the fast
       corner is +0.149 and +0.260 ns in the ECO, when ``axi_clk``
       registers were 0.042 ns later than the ``clk`` crossing registers.
       The grade's routed tree puts them 0.081 ns later (0.199 slow), which
       takes about 0.04 ns from the ``clk`` to ``axi_clk`` hold. The
       AXI4-Lite ports keep +3.7 ns in and +4.4 ns out of their 5.7 ns.
     - low
     - None needed in the block. The integration notes give the 7.50 ns
       clock for the grade and keep the statement that skew between the
       two clock ports comes out of the chip's budget.
     - grade sign-off ``slack`` and ``crossings``
     - closed: no change; the crossings pass in ``grade-signoff-1``
   * - G11
     - The reset bounds of one period hold (``rst_n`` +1.465 ns,
       ``s_axi_aresetn`` +3.008 ns at 7.50 ns in the ECO), and the core
       reset's recovery to 1,622 flops keeps +1.000 ns. The bound counts
       the clock insertion delay against the reset, since the input delay
       starts from the mean register arrival and the capture clock is
       ignored. Release 1.2's was 2.15 ns and the grade's routed tree has
       1.99 ns.
     - low
     - None. No exception is added or changed for the grade.
     - grade sign-off ``slack`` (path delay and recovery groups)
     - closed: no exception changed; the sign-off's path-delay and recovery
       groups pass in ``grade-signoff-1``
   * - G12
     - The pixel input keeps +0.991 ns and the east outputs +1.474 ns at
       7.50 ns in the ECO. Their hold at the fast corner (+0.160 and
       +0.198 ns) does not change with the period.
     - low
     - None.
     - grade sign-off ``ports`` and ``slack``
     - closed: the port checks pass in ``grade-signoff-1``
   * - G13
     - Hold at the fast corner thins as setup repair upsizes cells. The
       grade's tree repair inserted 128 hold buffers and routing 102 more,
       all drive 2 or more, and the routed layout has +0.073 ns at the
       fast corner and +0.108 ns at the SRAM inputs with 0.304 to 0.340 ns
       of advance. Release 1.2 held +0.068 ns in the frozen design, on a
       scan data input, and +0.109 ns in the ECO.
     - medium
     - None beyond the flow's repair, with no delay cell. Less advance at
       the tracker macros (G2) takes hold margin there, and their fast
       hold is checked with it.
     - grade sign-off ``slack`` (hold, both modes, fast corner)
     - closed: hold +0.091 ns at the fast corner in ``grade-signoff-1``, with
       no delay cell
   * - G14
     - Scan shift stays at 40 ns, and its hold depends only on the tree.
       The SRAMs are not in the chains, but their capture flops are, so a
       useful skew on register leaves would move hold along the chains.
     - low
     - Useful skew is applied at the SRAM clock pins only. Release 1.2
       held +0.068 ns in shift at the fast corner (+0.109 in the ECO).
     - grade sign-off ``slack`` in shift mode; scan shift simulation of
       the grade's netlist
     - closed: skew only at the SRAM clock pins; shift hold +0.091 ns in
       ``grade-signoff-1`` and the scan shift simulation of the grade's
       netlist passes
   * - G15
     - ``make signoff`` runs neither the grade's sign-off configuration
       nor its own checks. The floorplan check, clock report, scan shift
       simulation and four-state check run on release 1.2's layouts only,
       and the banned-cell count reads the ECO's DEF. The grade's limits
       have no banned-cell figure, so "0 banned cells" rests on the flow's
       ``Cells`` line.
     - medium
     - ``scripts/signoff.sh`` gains the grade's sign-off run and the same
       own checks on ``build/flow-133m``, with ``banned_cells`` on the
       grade's final DEF.
     - ``make signoff`` listing the grade's steps
     - closed: ``make signoff`` runs the grade's configuration and its own
       checks (floorplan, outline, clock report, scan shift, four-state reset,
       banned cells)
   * - G16
     - Power grows with the clock and with the update's wire capacitance.
       The ECO draws 50.8 mW at the workload with 0.317 mV of static drop
       (0.03%, run ``release-8``). Scaled by 8.50/7.50 it is about 57.5 mW
       and 0.36 mV, 1% of the 36 mV limit.
     - low
     - None.
     - grade sign-off ``ir`` and ``power``
     - closed: 58.6 mW at the workload and 0.73 mV (0.061%) of static drop
       in run ``release-9``

Review of the line time-out revision
------------------------------------

The revision of release 1.4 (specification, section Line time-out revision)
was reviewed before its RTL by one reviewer who had no part in it and got
only the requirements, the specification, the interface and the plan of the
ECO. The cases worked with no fault were the drain and a new frame at
periods of 560, 561, 635 and ``T``, marks at ``L0 + T`` and ``L0 + T + 1``,
the ignored stretch of early and orphan marks at ``T`` of 2,000, each reset
alone with long periods, flag latency with periods that change from line to
line, the lag cut and the bound on frames in flight, the extractor's read of
a sequence's last row, and the pixel input's budget at 7.50 ns.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 16 10

   * -
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - L1
     - With a count of 12 bits that saturates at 4095 and ``T`` at 4095, a
       mark at ``L0 + 4096`` reads the same count as one at ``L0 + 4095`` and
       is accepted where it should be an orphan or start a new sequence.
     - medium
     - The count is 13 bits and saturates at 8191. The drain's made lines
       are timed by the line sequencer's own counters from the sequence end,
       which the specification now states.
     - the pixel input's unit bench (the count held at 8191 and marks at
       ``L0 + T`` and ``L0 + T + 1`` with ``T`` at 4095) and the patched
       bench's ``line_timeout`` case (run ``bench-timeout-1``)
     - closed
   * - L2
     - The interface still gave release 1.2's rule without naming it: the
       next line exactly at ``L0 + 560``, 3,368 cycles for every pixel, and
       ``L0 + 560`` as the last cycle of a sequence. At ``T`` of 635 a pixel
       leaves 3,818 cycles after it enters.
     - medium
     - The three passages name the release they hold for, and the
       interface gives revision 1's latency.
     - the interface
     - closed
   * - L3
     - At 8.50 ns a 210 kHz camera gives 560.22 cycles a line, and so does a
       238 kHz camera at 7.50 ns. When its clock is not locked to the core,
       about a fifth of the periods are 561, and at ``T`` of 560 each such
       line is an orphan.
     - medium
     - The specification names the case, and the integration notes give
       ``T`` for it. The reset value stays 560 so that the block behaves as
       release 1.2 out of reset.
     - the ``line_timeout`` case, ``T`` of 561 and periods from 560 to
       1,200 (run ``bench-timeout-1``)
     - closed
   * - L4
     - The plan of the ECO did not say how new registers join the scan
       chains, or how the settings register takes the AXI reset.
     - medium
     - New registers are scan flops stitched into the nearest chain of
       their clock, and LINE_TIMEOUT takes the AXI reset synchronously with
       no clock gate.
     - scan shift through all eight chains of both ECO netlists and the
       ``line_resets`` case (run ``release-10``)
     - closed
   * - L5
     - The plan of the ECO did not name the banned cells, the timing repair,
       the hold of the new crossing from LINE_TIMEOUT to the core's copy, or
       the sign-off configurations. Unregistered, the sequence-end compare
       would sit in the grade's tightest group.
     - medium
     - The patch is synthesized with the update's banned cells left out,
       the ECO repairs setup and hold at the updated capacitance, the
       compares against ``T`` are registered a cycle ahead, and each ECO has
       its own sign-off configuration.
     - no banned cell and SIGNOFF PASS on both ECO layouts, setup +0.351 and
       +0.280 ns (run ``release-10``)
     - closed
   * - L6
     - A clamp applied at the load can compare one value of a metastable
       bit and store the other, so a load in the AXI reset window could give
       ``T`` of 528.
     - low
     - The core judges marks with the larger of the loaded register and
       560, taken after the register.
     - the pixel input's unit bench, which loads 0, 1, 528 and 559 and
       sees each judged as 560. No top-level input reaches the raise
     - closed
   * - L7
     - Out of reset the revised block differs from release 1.2 at 0x054 and
       0x058, which read 560 and 1 instead of 0, and a write to 0x054 now
       changes the line rule.
     - low
     - The specification and the interface state the exception. The locked
       bench reads no address but 0x0FC among the unmapped ones.
     - the locked bench on the patched RTL with ``T`` at 560, all 12 runs
       (run ``bench-timeout-1``)
     - closed
   * - L8
     - Writing LINE_TIMEOUT a byte at a time can clamp the first byte's
       result, so the value depends on the order of the writes.
     - low
     - The interface asks for both bytes in one access.
     - the interface
     - closed
   * - L9
     - It was not stated whether ``T`` loads at a frame mark that finds every
       settings copy in use.
     - low
     - ``T`` loads at every frame mark, as the radii do.
     - the register file's unit bench, a ninth frame mark with every copy
       in use
     - closed
   * - L10
     - The bounds on FRAME_DONE after a frame's end are in cycles and assume
       560-cycle lines. A sequence's last row is read only from ``T_L + T``.
     - low
     - The specification states that these times move by up to ``T - 560``.
     - the specification
     - closed

Review of the tape-out databases
--------------------------------

The plan of the tape-out databases (the note Tape-out databases) was
reviewed before its stage scripts were written, by one reviewer who had no
part in it and got only the requirements, the specification, the
kit-update note and the plan. The reviewer worked through eight cases: a
spare flop at a full clock leaf, the spares' tie cells, fill beside clock
nets, SRAM pins and the worst paths, TopMetal1 fill and IR drop, fill
against the routing trace and LVS, Activ fill where no device layer may lie
over a cell, the window rules at the die's edges and over the SRAM strips,
and a later metal-only ECO through the fill. The findings follow, with what
was done and the run that shows it. Runs ``tapeout-1`` and ``density-2``
hold the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 16 10

   * -
     - finding
     - severity
     - fix or reason for none
     - covered by
     - status
   * - D1
     - Activ cannot reach 35% of the die with fill drawn only outside cells;
       decap cells in place of fillers were proposed.
     - high
     - The reviewer's estimate of the cells' Activ was low: without fill
       the layouts hold 33.6% to 33.9% (run ``density-1``). Activ tiles of
       5, 2 and 1 um outside every cell and macro, in the core margin, the
       macro halos and the channels, add about 2.8 points. No decap cell
       is used.
     - run ``density-2``: Activ 36.69% and 36.76%, every Activ window
       passing
     - closed
   * - D2
     - TopMetal1 tiles of 5 um with 4.9 um to the stripes do not fit
       between the grid's stripes.
     - high
     - The stripes come in VDD and VSS pairs, so the gap between pairs is
       20.84 um and leaves 11.04 um at 4.9 um from each stripe: one column
       of 10 x 10 um tiles fits (run ``fill-1``). TopMetal1 reaches about
       39%.
     - runs ``fill-1`` and ``density-2`` (TM1.c)
     - closed
   * - D3
     - Metal1 tiles of 2 um with 1.0 um to wires do not fit between the
       rails over filler cells.
     - high
     - Metal1 to Metal5 take tiles down to 1 um wide and keep 0.6 um
       (Metal1 to Metal3) or 1.0 um (Metal4, Metal5) to wires, against
       MFil.c's 0.42 um. The densities were measured before the stage was
       accepted.
     - run ``density-2``: Metal1 to Metal5 35.66% to 40.93%
     - closed
   * - D4
     - How the density rules are signed off was not said, and the kit's
       TopMetal2 rule fails on any block.
     - high
     - The line time-out configurations keep the density deck off and say
       why. A configuration of its own for each grade includes them and
       switches it on (``make tapeout-density``); every rule but TM2.c must
       pass there. The integration notes give TopMetal2 and the block's
       edge to the chip.
     - run ``density-2``: TM2.c the one failing item on both grades
     - closed
   * - D5
     - New leaf buffers for spare flops change the clock tree, may land on
       full parents, and shift the 133.3 MHz SRAM windows.
     - high
     - Every cell of the spare stage is named ``spare_*`` and the frozen
       table excepts that prefix. A new leaf takes a parent with room
       within 150 um, or the flop is removed and counted. Only the flops
       of one group share a new leaf. Hold is repaired to 0.05 ns where
       the new leaves cost it.
     - sign-off ``frozen`` and ``clocks``; ``make
       grade-133m-sram_window`` on the tape-out database
     - closed
   * - D6
     - No configuration or own checks were named for the tape-out
       databases.
     - high
     - The two line time-out configurations now sign off the tape-out
       databases; ``make tapeout-checks`` runs the own checks on them.
     - release run
     - closed
   * - D7
     - Filler cells were not placed again after the spares.
     - high
     - A filler stage (the ECO's finishing script) runs between spares and
       fill.
     - sign-off ``placement``, ``drc``, ``lvs``
     - closed
   * - D8
     - The equivalence checks meet registers that neither the netlist nor
       the RTL has.
     - high
     - Tried on the first spare database before any other stage: ``equiv``
       and ``rtl`` passed with the spare flops in. A spare held in reset
       with an open output drives nothing that is compared.
     - sign-off ``equiv``, ``rtl``
     - closed
   * - D9
     - A spare flop may land behind a clock gate.
     - medium
     - A leaf is taken only where buffers alone lead back to ``clk`` or
       ``s_axi_aclk``.
     - the stage's log, flops by port
     - closed
   * - D10
     - Too few spare flops on ``axi_clk``.
     - medium
     - Groups within 150 um of an ``axi_clk`` leaf get four more flops,
       all but the first on ``axi_clk``.
     - the stage's log (28 and 30 flops on ``axi_clk``)
     - closed
   * - D11
     - No room is reserved on the reset and scan-enable trees for a spare
       flop that a later ECO uses.
     - medium
     - None. A spare flop's reset is tied low, and a metal-only ECO that
       uses it must join RESET_B and SCE to trees whose nets may be full.
       The kit-update note lists this among what such an ECO cannot always
       do.
     - the kit-update note
     - open
   * - D12
     - An allow list for constant outputs by pattern could hide a misused
       spare.
     - low
     - No allow list is needed: the structure check passed with the spares
       in and names none of them.
     - sign-off ``structure``
     - closed
   * - D13
     - The clock keep-out had no mechanism.
     - medium
     - The fill stage gives the clock wires a temporary special net grown
       to the keep-out, so that the fill tool stays off, and removes any
       fill shape still nearer than 2 um on the same layer. Layers above
       and below are not cleared.
     - the fill stage's log
     - closed
   * - D14
     - No keep-out at the SRAM pins or the worst paths.
     - medium
     - The fill's timing was measured first (D15). Where it bound, on two
       long LINE_TIMEOUT nets that the grounded fill took 0.01 pF over
       their limit, the cause was fixed: the spare stage holds slew and
       capacitance 15% under their limits. No keep-out was needed for the
       paths.
     - ``make tapeout-117m-fill_timing``, ``tapeout-133m-fill_timing``
     - closed
   * - D15
     - If the sign-off's extraction does not see fill, its pass does not
       cover fill, and neither does the hand-off SPEF.
     - medium
     - The sign-off's extraction gives the same SPEF with and without the
       fill. The project's fill timing extracts with the sign-off's
       extractor, with the fill left out and as grounded metal, times every
       mode at every corner and fails on any miss. The hand-off SPEF still
       leaves the fill out, which the integration notes say.
     - run ``tapeout-1``
     - partly open
   * - D16
     - Windows over the SRAM strips and the tracker stack may be beyond
       any block fill.
     - medium
     - The density run checks every window rule per layer. None gives a
       marker on either grade; the deck prints no figure for a passing
       window.
     - run ``density-2``
     - closed
   * - D17
     - Activ fill at the block's edge can break spacing to a neighbour.
     - low
     - Activ tiles keep 1.1 um inside the die's edge, the largest AFil
       distance. No abutment run with a neighbour was made.
     - the GDS step
     - closed
   * - D18
     - Fill might not stream on the filler data type, and Magic's LVS time
       with the fill was unknown.
     - low
     - The GDS step moves the database's fill into the top cell and stops
       unless it lies on data type 22. LVS ran with the fill in.
     - sign-off ``lvs``
     - closed
   * - D19
     - A later metal-only ECO through the fill was not tried.
     - medium
     - None in this release. The kit-update note gives the order: route,
       trim the fill within spacing of the new wires, fill that area
       again, time with the fill.
     - the kit-update note
     - open
   * - D20
     - Spare flops outside the chains lower test coverage.
     - low
     - They hold a constant and are not stitched; the chains keep the
       ECO's lengths.
     - ``make tapeout-117m-scan_shift``, ``tapeout-133m-scan_shift``
     - closed
   * - D21
     - Spare flops in reset still load the clock.
     - low
     - The sign-off's power figure includes them.
     - release run
     - closed
   * - D22
     - The kinds per grade did not reconcile, and every logic spare has
       drive 1.
     - low
     - The spare report gives both grades' kinds. Stronger drives were not
       added.
     - ``make tapeout-117m-spare_report``
     - closed
   * - D23
     - Tile sizes did not say which side is which.
     - low
     - The plan gives width x height in x and y.
     - the plan
     - closed
   * - D24
     - Groups in congested bins add wires there.
     - low
     - Not done. The spare stage routed clean at its first try on both
       grades.
     - the stage's log
     - open
   * - D25
     - Spares and fill are cells and shapes that do not serve the function.
     - low
     - The plan states why they are there and what they cost.
     - the plan
     - closed
