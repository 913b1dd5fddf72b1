bench-2: short frames, tracker lag and group edges in the top-level bench, and the label age check
==================================================================================================

The RTL is that of commit 55f023f throughout. Only benches, cases, the case
generator, ``design.json`` and documents changed (commits c40fbdc to the commit of this
record).

Top-level runs
--------------

The case folders ``short_frames`` and ``track_lag`` were generated from the
model but were no run of the bench. Both are now in the plusargs list of
``design.json``, which the sign-off bench check and ``make bench`` run. The
bench needed no change, since it reads every case folder in the same way.

A new case, ``group_edges``, holds rows whose only colour changes lie in the
row's last 16 pixels, which are the last beat of the last 512-pixel group.
The run extractor flags that group only from beat 511. Each of its first two
frames has such changes in twelve consecutive rows, so that every row-buffer
slot holds one, and a run lost from any of those rows splits or shrinks an
island or a pinhole record. A third frame puts islands in the last and first
pixels of the other groups.

::

   make bench        # 10 passed, 0 failed; pixels_per_cycle 16, runs_per_line 280, flag_latency_extra_cycles 8

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - records
     - run time
     - on a mutated copy
   * - ``+test=short_frames``
     - 59,760
     - 747
     - 0.6 to 0.7 s
     - fails on the RTL of 1dd437a (two settings copies): 2,003 errors,
       first at line 0, beat 36, with spacing flags from another frame's
       radius
   * - ``+test=track_lag``
     - 142,620
     - 35
     - 1.4 to 2.0 s
     - fails on the RTL of 1dd437a (no lag drop): 5,809 errors, first
       ``record 4004004320191002 is not in frame 132``
   * - ``+test=group_edges``
     - 37,380
     - 27
     - 0.4 to 0.5 s
     - fails on the extractor with its group flags written at beat 510 in
       every slot (33 errors), and in each slot alone (33 to 36 errors for
       each of slots 0 to 11)

All ten runs together take 7 to 9 s. The mutated copies were made in the
build folder and not committed: the RTL of 1dd437a with the present bench,
and ``rtl/run_extractor.v`` with ``in_beat == 9'd510`` in the flag gate's
enable, for every slot and for one slot chosen at run time. On the first of
these copies, the whole-extractor mutant, ``+test=workload`` fails as well
(MAX_RUNS reads 279 against 280), and ``short_frames``, ``track_lag`` and
``runs`` pass.

The first version of ``group_edges`` (commit fca0320) put its last-beat rows
in slots 1 to 3, 6, 7, 9 and 10 only. It failed on the whole-extractor
mutant, but the sign-off mutants check drew the mutant for slot 5 alone
(survivor 24 below), which it passed. Commit 8bf1308 moved the changes into
twelve consecutive rows. The mutated bench that the mutants check built
(``build/signoff-function/mutants/bench0``) then fails the case with that
mutant (``+signoff_mutant=24``, 36 errors, first ``record 4004013fe1ff0004
is not in frame 0``), and passes the first version.

SETTINGS_HELD
-------------

No top-level case reaches SETTINGS_HELD. A copy of the bench in the build
folder, not committed, that watched the register file's copy count gave:

================================================  ===========  ===========
stimulus                                          most copies  held marks
================================================  ===========  ===========
``track_lag``                                     7            0
60 one-row frames of 280 random runs, with lag    7            0
60 one-row frames of 280 one-pixel runs           4            0
================================================  ===========  ===========

A row ``m`` must be read in full by the mark of line ``m + 6``, or it is
cut. After that mark, the tracker has at most the runs in the extractor's
FIFO and its own input (35) and the frame's closing pass (430 cycles at
most measured) left, about 510 cycles. A one-row frame is therefore done
before the seventh mark after its own, and takes at most seven copies. An
eighth needs more than 560 cycles of tracker work after the cutting mark,
such as a long wait for the sweep at the closing pass's row change, and no
case was built for that. The specification, section Settings by frame,
names a run of one-row frames of 280 runs as a way to reach the held state,
which these runs do not bear out.

The held state is covered by the register-file unit bench alone.

Label age check
---------------

The tracker unit bench now checks, at every scanner visit of a linked PT
word that is not in the free list, the five-bit age read from the word
against the row changes since the merge that the bench saw. It fails an age
above 31, a read age that differs from the true one, and a reclaim decision
that differs from "two or more". This is the check that was run as an
uncommitted probe for the exact label reclaim (``tracker-labels``), and it
gives the same counts.

=============================================  ==========  ======
build and vectors                              age checks  wrong
=============================================  ==========  ======
commit 55f023f, default set                    26,924      0
commit 55f023f, ``labels`` set                 516         0
commit 55f023f, long stretches (``--long``)    45,139      0
55f023f without the row-change wait, default   26,960      361
55f023f without the row-change wait, labels    516         0
=============================================  ==========  ======

The build without the row-change wait is ``rtl/tracker_resolver.v`` with
``epoch_ready`` tied to 1, in the build folder. Its first failures:

::

   FAIL row 1445: label 109 reads age 0, true age 32, kept
   FAIL row 1458: label 179 reads age 11, true age 43, reclaimed

Every closure still matches on that build, so before this check the unit
bench did not guard the sweep.

Stream bench
------------

``make unit-test`` failed on commit 55f023f, because the stream bench did
not build: the line sequencer's ``frame_parity`` and ``out_parity`` ports
had become ``line_radii`` and ``out_radii``. Commit 62d9220 connects the new
ports. The bench then passes with its 7 listed ``tracker_row_budget`` lines.

::

   make unit-test    # 6 passed, 0 failed; tracker, tracker_labels and stream with listed tracker_row_budget lines

Sign-off function
-----------------

::

   signoff run signoff/rule_check_engine.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff-function

On commit 62d9220 (the first ``group_edges``): lock 2 of 2, design 14 of 14,
bench 14 of 14 (56 s), coverage 3 of 3 (99.0% of lines, 98.5% of branches),
mutants 2 of 2 (119 s), SIGNOFF PARTIAL since the other checks were not
asked for. The lock check passed with the locked limits already in this
branch. The same command without the mutants check on commit 8bf1308 gave
the same results (bench 52 s, coverage 53 s). Six mutants survived:

==========  ===============================  =====================================================
survivor    place                            status
==========  ===============================  =====================================================
0 (all)     tracker_statistics.v:200         known, changes no port (``tracker-bench``)
24 (all)    run_extractor.v:130, slot 5      killed by ``group_edges`` since commit 8bf1308
27 (all)    register_file.v:380, copy 6      new; killed by the register-file unit bench
                                             (30 errors), needs SETTINGS_HELD at the top level
29 (all)    tracker_resolver.v:270           known, killed by the tracker unit bench
                                             (``tracker-bench``)
93 (ctrl)   tracker_resolver.v:255           new; killed by the tracker unit bench (``nested
                                             traces`` row 284 at 624 cycles against 490)
109 (ctrl)  tracker_resolver.v:786           known, killed by the tracker unit bench
                                             (``tracker-bench``)
==========  ===============================  =====================================================

Survivor 27 leaves copy 6 unextended at a held mark while it is the newest
copy, so it can be freed while the held frame still uses it, and extends it
when copy 7 is the newest. Survivor
93 makes a re-read of stage 1 wait for every write of the queue, not only
for a write of its own label, which moves the tracker's timing alone. Both
were applied by hand to copies in the build folder and run in the unit
benches named. The mutants check runs only the top-level bench, so these
kills do not change its count.

What was not run
----------------

- The mutants check was run once, before commit 8bf1308. The bench and
  coverage checks were run again on the final commit, the mutants check
  was not.
- No top-level case reaches SETTINGS_HELD or a row-change wait for the
  sweep, and no top-level test kills survivors 27 and 93.
- No flow step, equivalence or gate-level simulation was run, since the RTL
  did not change.
