mutants-timeout-2: survivors of the draws at seeds 2 and 3, and LINE_TIMEOUT at a frame mark
============================================================================================

The sign-off's default mutant draw puts no mutant in the revised logic, and
the draws at seeds 2 and 3 missed the 85% bar in ``mutants-timeout-1``
without their survivors being analysed. We ran both draws on the revised
RTL of ``eco/line_timeout.patch``, analysed each survivor, and added three
cases to the revised bench. Two of them also close the gaps that the README
listed for the time-out: no bench wrote LINE_TIMEOUT in the cycle of a frame
mark, and the 634 and 635 workload alternated the two periods strictly. The
RTL part of the patch is unchanged, and ``make timeout-src`` gives RTL files
byte-identical to those of commit 4362ff0.

::

   signoff run signoff/rule_check_engine_timeout.toml --only mutants --seed 2 -j 4 --out build/mutants-seed2
   signoff run signoff/rule_check_engine_timeout.toml --only mutants --seed 3 -j 4 --out build/mutants-seed3

New cases
---------

All three are written by the patched ``tests/make_cases.py`` and checked
against the model, and each runs after a case of the frozen design by
``+then``, because the bench already has the twelve runs that the sign-off
allows. ``design_timeout.json`` and ``design_133m_timeout.json`` name them.

.. list-table::
   :header-rows: 1

   * - run
     - case and what it holds
   * - ``+test=short_frames +then=timeout_at_mark``
     - Four frame marks, each with a LINE_TIMEOUT write whose
       ``s_axi_bvalid`` rises at a chosen ``s_axi_aclk`` edge. A mark in
       cycle ``L0`` loads ``T`` at the edge that ends ``L0 + 1``, and
       ``s_axi_aclk`` edges end odd cycles. The writes land at the end of
       an odd mark's own cycle (the frame takes the new ``T``), at the load
       edge of an even mark (the frame keeps the old ``T``, the next frame
       takes the new one), one edge before an even mark (the frame takes it)
       and one edge after an odd mark (the frame keeps the old one). Each
       frame then runs lines at its ``T`` and ends with a line one cycle
       past it, which is an orphan.
   * - ``+test=rate +then=camera_drift``
     - ``T`` of 635 and line periods of a camera at 634.9 cycles a line,
       635 in nine lines of ten and 634 in the tenth: 40 rows of workload
       content with 280 runs in rows 16 to 23, a frame after a 634-cycle
       period in the same sequence, and at another phase two frames of 12
       rows.
   * - ``+test=radii +then=tall_frame``
     - A frame of 536 rows, bare to row 513, with PCB-like content in rows
       514 to 535, so that components carry bit 9 of ``ymin`` through the
       statistics word.

A timed write is a line ``<cycle> B <addr> <data> <strb>`` of ``axi.txt``.
The testbench starts it with both channels three cycles ahead and checks in
mid-cycle that ``s_axi_bvalid`` is low in that cycle and high in the next,
so a slave that answers at another edge fails the run instead of moving the
write. The model applies it at that edge, in the order that the interface
gives for settings. The testbench's arrays grew to 1<<19 stimulus cycles
and output beats for ``tall_frame``.

On a bad RTL
------------

Each change below was made to a copy of the patched RTL or bench in the
build folder, run with ``--only bench`` and a copy of
``design_timeout.json`` naming the copy, and not committed.

.. list-table::
   :header-rows: 1

   * - change
     - runs failed
     - first error
   * - ``frame_timeout`` loads one cycle late
     - 1 of 12
     - ``cycle 13790 (even_mark_load_edge): pix_out_valid 1, expected 0``
   * - ``frame_timeout`` loads the value of the cycle before
     - 1 of 12
     - ``cycle 4549 (odd_mark_same_cycle): pix_out_valid 1, expected 0``
   * - timed writes started five cycles ahead (bench)
     - 1 of 12
     - ``cycle 2721 (odd_mark_same_cycle): timed write: s_axi_bvalid high before the edge that ends cycle 2721``
   * - ST write data bit 51 at 0 (mutant 16 of seed 2)
     - 1 of 12
     - ``cycle 290775 (rows_past_512): record 4010812ba55d2001 is not in frame 0``

Both load changes pass ``line_timeout`` and every other run, so only the
new case tells a load one cycle off.

Survivors
---------

Each survivor was applied by hand to a copy of the patched RTL and run
through the unit benches of its unit (``scripts/run_unit_benches.py --root
COPY``), to tell a change of function from a change of timing. ``pass``
means no failure beyond the listed row-budget lines. Mutants 101 and 107 of
seed 3 have one effect, the alias roots that never follow a link, and were
run as one copy. In the table, mutant ``S: N`` is mutant N of the draw at
seed S.

.. list-table::
   :header-rows: 1
   :widths: 8 34 22 36

   * - mutant
     - place and change
     - unit benches
     - answer
   * - 2: 5
     - ``tracker_statistics.v:118``, ``stage1_done`` compared with
       DONE_NONE instead of DONE_LOAD in ``stage1_folds``
     - tracker, labels, stream: pass
     - A write-back waits on any stage-1 op of its colour, and a load one
       cycle ahead of a write-back cannot occur, since the word becomes
       dirty only by a fold. Timing only. Stays a survivor.
   * - 2: 6
     - ``clock_gate.v:9``, the clock of slot 10's tag gate in the line
       sequencer inverted
     - image path, stream: pass
     - The slot's radii and frame tag load half a cycle early. Its readers
       were not traced further. Stays a survivor.
   * - 2: 9
     - ``defect_classifier.v:61``, bit 0 of the classifier's row count
       inverted
     - classifier: fail (``lag_first_row``, ``ev_island``)
     - The row count serves only the lag drop rule. The model cannot know
       which row lag cuts, so a lagging frame must hold no record, and no
       port-level case can check the drops. Stays a survivor.
   * - 2: 10
     - ``tracker_sequencer.v:87``, the occupancy sum one too high
     - tracker: fail (3 rows over the design note's times, 359 against
       290 cycles)
     - Fewer run-list reads in flight, so some rows take longer, all well
       below 560 cycles. Timing only. Stays a survivor.
   * - 2: 13
     - ``register_file.v:483``, bit 2 of LAG_ROWS' last cut row at 0
     - register file: fail (``cut at rows 5 to 7``)
     - The bench checks only that the first cut row is not after the last
       one, and every cut that the bench makes falls in a frame's row 0,
       the frame change. Eighteen tries with 100 to 160 one-row frames
       before a frame of right, cluster, packed or dense rows gave TRACK_LAG
       twice, both times in a frame's row 0. Stays a survivor.
   * - 2: 16
     - ``sram_1p_512x64.v:14``, ST write data bit 51 (``ymin`` bit 9) at 0
     - not run
     - Caught by ``tall_frame``.
   * - 2: 23
     - ``tracker_statistics.v:128``, ``closures_pending`` low with one
       close queued
     - tracker, labels: fail (closures one row late)
     - Closures come a row later, within the four line periods by which a
       frame is done. A case that read the status at the earliest cycle
       that the model allows after three frames of islands passed. Timing
       only. Stays a survivor.
   * - 2: 28
     - ``connectivity_tracker.v:255``, runs offered to the sequencer
       outside STATE_ROW
     - tracker, labels, stream: pass
     - The sequencer takes runs only while busy, which it is only in a
       row. No effect found. Stays a survivor.
   * - 2: 91
     - ``tracker_resolver.v:712``, queue entry 2's clock enabled in every
       cycle
     - tracker, labels, stream: pass
     - The entry reloads from entry 3 when no write is issued. No case
       filled the queue past three entries with a stall. Stays a survivor.
   * - 2: 94
     - ``tracker_statistics.v:288``, ``stage1_valid`` without reset
     - tracker, labels, stream: pass
     - A core reset can leave one stage-1 op valid. Stage 1's other
       registers have no reset and load the idle op while the clock runs in
       reset, so that op does nothing (read of the RTL). Stays a survivor.
   * - 2: 103
     - ``defect_classifier.v:184``, no direct load into the output
       register
     - classifier: fail (``defect_valid`` a cycle late)
     - A record leaves one cycle later when the FIFO is empty. The drops
       stay the same, and the interface gives no record latency. Stays a
       survivor.
   * - 3: 2
     - ``tracker_sequencer.v:368``, ``current_connected`` loaded without
       ``current_valid``
     - tracker, labels, stream: pass
     - No effect found. Stays a survivor.
   * - 3: 7
     - ``defect_classifier.v:257``, ``defect_data`` without reset
     - classifier: pass
     - Only ``defect_data`` differs, while ``defect_valid`` is low, where
       the interface gives it no meaning. No test may judge it. Stays a
       survivor.
   * - 3: 13
     - ``clock_gate.v:9``, the clock of the extractor's group flags of
       slot 8 held at 1
     - extractor, stream: fail (runs to column 8191)
     - The flags of slot 8 keep their start value. From zeros, as in the
       unit benches, runs are lost. The sign-off's bench starts with every
       bit at 1, so every group of those rows is read and only the
       extraction is slower. Stays a survivor.
   * - 3: 21
     - ``tracker_resolver.v``, alias entry 3 marked valid at every insert
     - stream: fail (``find reached free label 240``)
     - A stale alias can send a find to a freed label, after the stream
       bench's earlier cases. Two cases of 120 random rows of 280 runs
       did not reach it at the ports. Stays a survivor.
   * - 3: 29
     - ``line_sequencer.v:35``, bit 3 of the frame number at 0
     - image path, stream: pass
     - Frame numbers are compared only between rows of the twelve slots
       whose lap matches, at most six rows from the centre row, whose
       frames differ by at most 6, so numbers modulo 8 decide the same.
       The proof below did not finish. Stays a survivor.
   * - 3: 96
     - ``tracker_resolver.v:914``, ``released_valid`` without reset
     - tracker, labels, stream: pass
     - Matters only for a core reset in the cycle after a closure. Stays a
       survivor.
   * - 3: 101, 107
     - ``tracker_resolver.v:887`` and ``:888``, alias roots never follow a
       link
     - tracker, labels, stream: pass
     - A stale alias root still leads to the root through PT, so a find
       takes more steps. Timing only. Stay survivors.
   * - 3: 110
     - ``tracker_statistics.v:128``, ``closures_pending`` held low
     - tracker, labels: fail (closures one row late)
     - As mutant 23 of seed 2. Stays a survivor.

Proof
-----

``scripts/prove_mutant.sh`` builds a miter of one module and a copy with
one text change (read by Yosys, registers and latches from zero, the clock
a shared input) and model checks it with SymbiYosys.

===========================================  =========================  ==============================
mutant of ``line_sequencer``                 engine and limit           result
===========================================  =========================  ==============================
seed 3 mutant 29, frame number bit 3 at 0    PDR, 900 s                 undecided
seed 3 mutant 29                             k-induction, 900 s         undecided, base case at step 17
frame number bit 0 at 0 (changes outputs)    k-induction, 600 s         undecided, base case at step 21
``out_base`` six slots changed to five       k-induction                counterexample at step 1, 2 s
===========================================  =========================  ==============================

The script fails on an output change, but it proved no survivor. A PDR run
on the bit 0 change was stopped after a few minutes without an answer. With
the clock a free input, every line of the sequencer takes several solver
steps, and a counterexample needs seven lines before a window is compared.

Figures
-------

Before is commit 4362ff0 (the draws of the first two commands above), after
is commit 6479525, both on this machine with ``-j 4``. After the time-out
cases alone (commit 9733db7) both draws gave the before figures.

::

   signoff run signoff/rule_check_engine_timeout.toml --only mutants --seed 2 -j 4 --out build/mutants-final-seed2   # 454 s
   signoff run signoff/rule_check_engine_timeout.toml --only mutants --seed 3 -j 4 --out build/mutants-final-seed3   # 443 s

===================  ====================  ====================  ========
draw                 before                after                 bar
===================  ====================  ====================  ========
seed 2, all          22 of 30, 73.3% FAIL  23 of 30, 76.7% FAIL  85%
seed 2, control      17 of 20, 85.0%       17 of 20, 85.0%       70%
seed 3, all          25 of 30, 83.3% FAIL  25 of 30, 83.3% FAIL  85%
seed 3, control      16 of 20, 80.0%       16 of 20, 80.0%       70%
default draw, all    28 of 30, 93.3%       28 of 30, 93.3%       85%
default, control     18 of 20, 90.0%       18 of 20, 90.0%       70%
===================  ====================  ====================  ========

::

   note: survivor 5 (all): tracker_statistics.v:118: bit 0 of a constant inverted in 'stage1_done == DONE_LOAD'
   ...
   mutants.csv: 16,all,caught,test=radii,then=tall_frame

Coverage stays at 99.234% of lines and 98.878% of branches. The steps of
``make check`` that run the revised bench, timed with ``-j 4`` before and
after:

==============================  ===========  ===========  ====================
step                            before       after        bench simulation
==============================  ===========  ===========  ====================
``timeout_function``            259 s        283 s        15.3 s to 20.1 s
``timeout_grade_function``      24 s         27 s         13.6 s to 20.3 s
==============================  ===========  ===========  ====================

The three cases add about half a minute to ``make check``, which starts
these steps without ``-j``. Every run of both grades passes, and the bench
stays within the sign-off's 40 s.

Not checked
-----------

- No survivor was proved to change no output. The answers above that say
  timing only rest on reading the RTL and on the unit benches.
- Gate-level runs of the new cases were not made. The patched RTL is
  byte-identical, so the ECO netlists and their frozen lists stand, and
  the ECO was not run again.
- The locked bench on the revised RTL was not run again, since neither its
  bench nor the RTL changed. The model's self-test (23 of 23, with a new
  test of timed writes) and the revised bench at both grades were run.

On the release's RTL
--------------------

After these runs the patch's RTL changed: the loaded line time-out moved
from the register file into the pixel input (specification, section Line
time-out revision, Loading ``T``). Both draws were run again on the merged
patch of commit 0ec1126, in a clean clone with a build folder of its own:

::

   signoff run signoff/rule_check_engine_timeout.toml --only mutants --seed 2 -j 3 --out build/mutants-seed2   # 521 s
   signoff run signoff/rule_check_engine_timeout.toml --only mutants --seed 3 -j 3 --out build/mutants-seed3   # 586 s

=================  ====================  ========  =========
draw               result                bar       verdict
=================  ====================  ========  =========
seed 2, all        23 of 30, 76.7%       85%       FAIL
seed 3, all        25 of 30, 83.3%       85%       FAIL
=================  ====================  ========  =========

The control-logic bars passed in both. The survivors are the same mutants
as above, at the same places (seed 2: 5, 6, 9, 10, 13, 23, 28, 91, 94 and
103; seed 3: 2, 7, 13, 21, 29, 96, 101, 107 and 110), so the answers above
hold. No mutant of either draw lies in the lines that the move changed.
Both draws still miss the 85% bar, and that stays listed in the README.
