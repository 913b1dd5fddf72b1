Design review
=============

The plan was reviewed, before any design work, by engineers who had no part
in it and who had only the requirements and the plan. They worked concrete
cases through it and reported faults with their failing cases (R1 to R7). A
second review of the line, frame, configuration and tracker rules found six
more (S1 to S6). Working the drain's schedule through for the specification
found S7, and the tracker's unit bench found T1. Each fix is in the
*Rule-check engine specification* or the *Connectivity tracker design note*.

A fix counts as fixed once the tests that cover it pass. A ``+test=`` name is
a run of the top-level testbench, which has seven (``workload``, ``radii``,
``runs``, ``merge``, ``frames``, ``resets`` and ``backpressure``), and all of
them pass on the current RTL. The unit benches are
``tests/unit/register_file_tb.sv``, ``tests/unit/classifier_tb.sv``,
``tests/unit/tracker_tb.sv`` and ``tests/unit/image_path_tb.sv``. The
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
     - ``+test=resets``, register-file unit bench, the sign-off crossings
       check
     - open, the crossings check has not run, and the hazard at assertion
       remains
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
       their path. The comb then needs no chase step. No bound on the depth
       of a find is proved, and the most measured is 69 extra steps in a
       row.
     - tracker unit bench, ``+test=merge``
     - fixed for the comb, open in general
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
       label is reused in that row. About 280 labels are then live. No bound
       for every image is proved.
     - tracker unit bench, ``+test=merge``
     - fixed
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
       against 560. A long stretch of them builds about 9 cycles of backlog
       a line, and TRACK_LAG follows after about 250 rows.
     - medium
     - None yet. The sweep and the find share one issue slot in this
       pattern, and a second operation per cycle for the operations without
       a find would bring it under 560.
     - tracker unit bench (its timed-row check fails on these rows)
     - open, listed in ``signoff/pending`` as ``tracker_row_budget``
