tracker-labels: exact label reclaim in the tracker
==================================================

The ``labels`` vector set of the tracker unit bench (``tracker_labels``) is a
legal frame of 25 rows of at most 273 runs. Every fourth row starts 135 bare
components in one half and merges the 135 started four rows before in the
other. On commit 3d70cdf (the frozen tracker RTL) it stalled the tracker for
good:

::

   python3 scripts/run_unit_benches.py --build build/unit-before tracker tracker_labels
   FAIL row 13: stalled for 20000 cycles, 0 free labels listed, a new component waits for a free label
   FAIL tracker_labels: 10 passed, 3 failed

Cause
-----

A merge loser's PT word carried a two-bit row epoch, and the scanner took a
linked label back only if it read the word while the epoch said two or three
rows old. The scanner ran only while the free list had room, and in this
frame the rows between the merge rows take at most one label each, so the
list stayed full and the losers were not visited in those two rows. Four
rows after its merge a loser read as new again, and the next time the list
emptied, at row 13, all 239 labels that were not live read as too young,
with 273 live. Inside a row the epoch does not advance, so the wait never ended.

Change
------

Commit 36fd402 changes ``rtl/tracker_resolver.v`` and
``rtl/connectivity_tracker.v``. The design note, section Labels, gives the
argument in full (commit 5839611).

- The row epoch is five bits, and a linked word carries it in bits 13:9,
  where the frame generation and the two-bit epoch were. A word is
  reclaimable when its epoch is neither the current nor the last one.
- The scanner never passes a label over. A reclaimable linked word that
  finds the free list full is written free through the compression slot of
  the write queue. Without room in the queue the visit misses and the
  scanner goes back to that label.
- Every completed visit of label 0, 128, 256 or 384 sets a sweep epoch to the
  epoch of the same visit one lap before. Every linked word still to be
  reclaimed is at most one row change older than the sweep epoch.
- The row control advances the epoch only while it is at most 29 ahead of
  the sweep epoch. Ages are then at most 31 and are read exactly.
- The scanner still stops while the free list is full, so that it waits near
  the next free labels, but not once the sweep lags 16 row changes or more.

A first version, not committed, scanned in every idle port cycle. It took the right-right-left
row from 570 to 1,064 cycles, with 494 label-wait cycles, because the scanner
ran past the free labels while the list was full and needed nearly a lap to
come back to them. The threshold of 16 removed that.

The cost of a row change that waits for the sweep is at most 640 scanner
visits in any 30 consecutive row changes and at most 675 cycles for one
wait. A wait for a free label lasts at most 532 cycles, and a row has at
most one for each run that starts a component. The live-label bound of 490
is unchanged.

Figures
-------

Unit benches on commit 36fd402, against the same benches on commit 3d70cdf.
Cycles are those of each case's slowest row, and wait is the most
label-wait cycles in any row of the case.

::

   python3 scripts/run_unit_benches.py --build build/unit tracker tracker_labels
   python3 scripts/run_unit_benches.py --build build/unit --long tracker_long

=====================================  =============  =============
case                                   before         after
                                       cycles, wait   cycles, wait
=====================================  =============  =============
vertical stripes                       290, 0         290, 0
colours inverted below                 433, 0         433, 0
brick, shifted by one                  290, 0         290, 0
70 inverted-U traces joined            428, 56        428, 54
comb of islands                        180, 0         180, 0
ladder                                 266, 71        211, 16
nested traces ending in one row        490, 0         490, 0
stripes merged in groups of 2 to 5     443, 26        443, 0
split-then-wide, wide run first        568, 0         568, 0
split-then-wide, wide run last         569, 0         569, 0
right-right-left                       570, 0         570, 0
right-right-left, other rows           568, 0         568, 0
merges beside new components           690, 0         690, 0
find chain                             453, 0         453, 0
alias table                            137, 76        127, 0
random 280-run rows (seed 1)           472, 45        448, 0
``labels`` set, merge rows             stalled        690, 0
``labels`` set, other rows             283, 0         283, 0
=====================================  =============  =============

- ``tracker``: 50,700 passed and the same 40 listed ``tracker_row_budget``
  rows as before, deepest find 45, most live labels 419, 549 finds from the
  alias table. Every closing pass takes the same cycles as before but the
  slowest one of the random frames, 63 before and 83 after, 69 of which are
  a wait for the sweep before the pass starts.
- ``tracker_labels``: 162 passed, with 143 of 143 closures. The five listed
  lines are its merge rows 5, 9, 13, 17 and 21, at 681 to 690 cycles, which
  are bound by ST as in the merges-beside-new case of the default set.
- ``tracker_long``: 233,471 passed and the same 2,000 listed rows. The three
  stretches give the same cycles as before, 568.5, 475.6 and 416.8 a row.

The whole default set takes 544,526 cycles against 543,754. The difference
is in the random frames, whose rows of a few runs follow each other with no
gap. Their row changes waited 44 times for the sweep, 1,646 cycles in all
and at most 84 at once, with the 30 row changes before each wait taking
580 to 880 cycles. No timed row, no row of the ``labels`` set and no row of
the long stretches waited, and the sweep lagged at most 16 and 15 row
changes there.

The top-level bench and the unit tests pass, and so do the sign-off
command's design and bench checks:

::

   make bench        # 7 passed, 0 failed; runs_per_line 280, flag_latency_extra_cycles 8
   make unit-test    # 5 passed, 0 failed (tracker and tracker_labels with listed row-budget lines only)
   signoff run signoff/rule_check_engine.toml --only design,bench --out build/signoff-labels
   # design 14 of 14, bench 11 of 11, SIGNOFF PARTIAL

Check of the ages
-----------------

The unit bench cannot be changed for this fix, so the ages were checked with
a copy of it, built in ``build/probe`` and not committed. It adds one block
that, at every scanner visit of a linked word not in the free list, takes
the true age from the bench's own shadow of merges and fails when it exceeds
31, when the five-bit age differs from it, or when the reclaim decision
differs from "two or more". It also counts the sweep's waits and misses.

=========================================  ============  ======  ===========
build and vectors                          age checks    errors  misses
=========================================  ============  ======  ===========
commit 36fd402, default set                26,924        0       0
commit 36fd402, ``labels`` set             516           0       0
commit 36fd402, long stretches             45,139        0       0
36fd402 without the row-change wait        26,960        361     0
36fd402 with 3 of 4 free writes refused    72,873        0       26,001
commit 3d70cdf (two-bit ages), ``labels``  16,121        10,800  n/a
=========================================  ============  ======  ===========

The default set with the vector seeds 2 to 6 gives no age error either, and
only the 40 listed row-budget lines for each seed. Its row changes wait 13
to 25 times for the sweep, at most 102 cycles at once, always after the
last timed row (1,388), in the random frames.

The check fires on the frozen RTL (``AGE FAIL label 1 reads age 0, true age
8``) and on a build whose row control never waits for the sweep (``AGE FAIL
label 179 reads age 11, true age 43``), whose default set otherwise passes.
The build that refuses three of four free writes at random and scans in
every idle cycle misses 26,001 times, and every closure still matches, no
label is taken while live and no age is wrong. Its only other failure is
the stripes-merged row at 447 cycles against the design note's 443, from the
extra scanning.

Size
----

Synthesis with 4 threads (``make synth FLOW_THREADS=4``) of commit 36fd402,
and of commit 3d70cdf in the same way for the comparison.

=========================================  ===========  ===========
figure                                     3d70cdf      36fd402
=========================================  ===========  ===========
cells, whole block                         31,024       31,285
registers                                  7,067        7,101
``tracker_resolver`` cells, registers      4,521, 848   4,772, 877
``connectivity_tracker`` registers         57           59
clock met by the layout estimate, by       0.005 ns     0.07 ns
worst slack, ideal, before repair          -1.459 ns    -1.964 ns
=========================================  ===========  ===========

The change costs about 260 cells (0.8%) against 31,024, and 31,285 against
the 31,014 of ``release-3``. The registers are the five-bit sweep epoch, four
quarter epochs and three more epoch bits, less the frame generation. The
worst ideal path before repair lies in the register file's event counters in
both runs, which did not change, so that figure moves with synthesis alone.
The resolver's worst such path, through the find forwarding into the free
list, went from -1.022 to -1.211 ns.

What was not run
----------------

- Placement, routing, timing after placement and the rest of the sign-off
  command were not run on the changed RTL, nor equivalence, coverage, the
  scan shift or the four-state simulation. The mutants check was started
  and stopped, since it runs about fifteen processes at once, so whether
  the new sweep logic adds survivors is not known.
- The age check is not in the committed bench. The committed unit bench
  passes without the row-change wait as well, so it does not guard the
  sweep.
- No top-level case reaches a row-change wait, and no run measured the power
  of the added scanning.
- The review of a changed tracker that the requirements ask for was not held
  for this change.
