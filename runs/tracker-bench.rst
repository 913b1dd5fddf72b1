tracker-bench: row rates, find depth, labels and mutants in the tracker unit bench
===================================================================================

The tracker unit bench of commit 4a4772a on the frozen RTL (unchanged since
commit 1da2e9d). The bench times every row from its first run offered, or
from the completion of the row before when that is later, to its
``run_count`` pulse, and counts in the same window the chase steps (extra
find steps) and the cycles in which a run that starts a component waits for
a free label. These two, the find depth and the label traffic are read by
hierarchical reference, since no port shows them. Rows of 280 runs or fewer
above 560 cycles print ``FAIL row N: C cycles for R runs``, listed as
``tracker_row_budget``.

::

   python3 scripts/run_unit_benches.py --build build/unit                      # tracker, tracker_labels and the other benches
   python3 scripts/run_unit_benches.py --build build/unit --long tracker_long  # the 1,000-row stretches, 22 s

Each bench's full output, with its ``CASE``, ``CLOSING`` and ``STRETCH``
lines, is kept in ``build/unit/NAME/bench.log``. The default tracker set runs
in about 16 s with its build and the ``labels`` set in about 12 s.

Rows
----

The slowest row of each case in the default set. The ops, chase steps and
label-wait cycles are those of that row. The last columns give the most chase
steps and wait cycles of any row of the case, the deepest single find and
the most live labels.

=====================================  =====  ======  =====  ====  =====  ====  =============  =====  ====
case                                   rows   cycles  runs   ops   chase  wait  most chase,    depth  live
                                                                                wait
=====================================  =====  ======  =====  ====  =====  ====  =============  =====  ====
vertical stripes                       23     290     280    281   0      0     0, 0           0      280
colours inverted below                 23     433     280    420   0      0     0, 0           0      281
brick, shifted by one                  23     290     280    281   0      0     0, 0           0      280
70 inverted-U traces joined            23     428     140    281   69     0     69, 56         1      211
comb of islands                        23     180     134    168   0      0     0, 0           0      69
ladder                                 23     266     185    186   0      71    0, 71          0      139
nested traces ending in one row        143    490     1      279   68     0     68, 0          1      140
stripes merged in groups of 2 to 5     23     443     159    360   0      0     0, 26          0      320
split-then-wide, wide run first        12     568     280    559   0      0     0, 0           0      280
split-then-wide, wide run last         11     569     280    558   0      0     0, 0           0      419
right-right-left                       8      570     280    558   0      0     0, 0           0      419
right-right-left, other rows           15     568     280    559   0      0     0, 0           0      280
merges beside new components           2      690     272    543   0      0     0, 0           0      273
find chain                             5      453     3      273   45     0     45, 0          45     137
alias table                            7      137     99     100   0      28    9, 76          1      52
random 280-run rows (seed 1)           1000   472     280    399   6      45    12, 45         2      300
=====================================  =====  ======  =====  ====  =====  ====  =============  =====  ====

The slowest closing pass is 430 cycles, after a split-then-wide row. Every
closure of the 74 frames matches the reference and is on time.

The worst row is no longer the split-then-wide one. A row of 272 runs that
starts 135 bare components in one half and, in the other half, merges 135
bare components started four rows before takes 690 cycles with 543 ops and
no chase step or label wait. Each merge reads ST and each new component
writes it, so about 147 cycles go to waits for room in the ST request ring.

Stretches
---------

The split-then-wide orders can only alternate, and the other two patterns
repeat every three rows, so each stretch repeats the shortest sequence of
rows that holds its pattern. The backlog is carried from row to row against
560 cycles a row and never drops below zero.

=====================================  =====  =====  =====  =======  ==========================
stretch                                rows   mean   worst  backlog  2,250-cycle margin lasts
=====================================  =====  =====  =====  =======  ==========================
split-then-wide, both orders           1,000  568.5  569    8,500    264 rows (measured)
right, right, left                     1,001  475.6  570    9        never used up (peak 18)
merges beside new, three-row period    1,002  416.8  690    0        never used up (peak 130)
=====================================  =====  =====  =====  =======  ==========================

Only the split-then-wide stretch builds a backlog, 8.5 cycles a row, and it
sets TRACK_LAG after about 264 rows in a row.

Find depth and live labels
--------------------------

The design note, sections Find depth and Labels, bounds a find at 278 steps
and the live labels at 490 for rows of at most 280 runs. The bench fails a
find above ``FIND_DEPTH_BOUND`` (278) and a row with more live labels than
``LIVE_LABEL_BOUND`` (490), and also a label allocated while still live, a
closure or merge loser that is not a root, and a frame that ends with a root
open. The deepest find is 45 steps (find chain) and the most live labels
419, and none of these checks fires on the frozen RTL.

Both checks were seen to fire on a build with the bounds lowered by a
bench-only define: the tracker bench's build command of
``scripts/run_unit_benches.py`` with the define added, run on the default
vectors.

::

   -DFIND_DEPTH_BOUND=40, bench +vectors=build/unit/tracker/vectors
   FAIL row 377: find from label 166 took 45 steps, above the bound of 40
   tracker_tb: deepest find 45 steps (bound 40), most live labels 419 (bound 490), 549 finds started from an alias

   -DLIVE_LABEL_BOUND=400, bench +vectors=build/unit/tracker/vectors
   FAIL row 314: 401 live labels, above the bound of 400
   FAIL row 338: 401 live labels, above the bound of 400

The live-label bound holds, but the free labels can still run out. The
``labels`` set (``tracker_labels``) is the same merge-beside-new pattern
with a four-row period. Its merged labels always read as young to the
scanner in the rows that allocate, and the tracker stalls for good at the
fourth merge row with 273 labels live:

::

   FAIL row 5: 681 cycles for 272 runs after 273 runs, 0 chase steps, 0 label-wait cycles (merges beside new components)
   FAIL row 9: 690 cycles for 272 runs after 273 runs, 0 chase steps, 0 label-wait cycles (merges beside new components)
   FAIL row 13: stalled for 20000 cycles, 0 free labels listed, a new component waits for a free label
   FAIL tracker_labels: 10 passed, 3 failed

The stall line is a miss under the key ``tracker_label_starvation``, for
which ``signoff/pending`` holds no row yet, so ``tracker_labels`` fails.
What the whole block does after such a stall was not simulated.

Surviving mutants
-----------------

``signoff run signoff/rule_check_engine.toml --only mutants --out
build/signoff-mutants`` on commit 68b3b06, whose RTL is that of
``release-3``, drew the same five survivors and passed its bars (26 of 30,
19 of 20, in 136 s):

::

   survivor 0 (all): rtl/tracker_statistics.v:200: bit 0 of a constant inverted in 'if (head_active) begin', in the logic of u_connectivity_tracker.u_statistics.next_active_valid
   survivor 9 (all): rtl/run_extractor.v:217: u_run_extractor.emitted is never reset
   survivor 26 (all): rtl/tracker_resolver.v:271: u_connectivity_tracker.u_resolver.op_run_new inverted in '{1'b0, op_find} + {1'b0, op_run_new}', in the logic of u_connectivity_tracker.u_resolver.op_writes
   survivor 29 (all): rtl/tracker_resolver.v:773: bit 3 of 'or' inverted in 'if (alias_insert) begin', in the logic of u_connectivity_tracker.u_resolver.alias_valid (Yosys's $mux, pin B, bit 3 of 4)
   survivor 106 (control): rtl/tracker_resolver.v:753: u_connectivity_tracker.u_resolver.alias_next[0] inverted (Yosys's $aldff, pin Q, bit 0 of 2)

Each was applied by sed to a copy of ``rtl/`` in ``build/mutants-sed/N``, and
the tracker bench was built from that copy and run on the default vectors:

::

   sed -i "s/op_writes = {1'b0, op_find} + {1'b0, op_run_new};/op_writes = {1'b0, op_find} + {1'b0, !op_run_new};/" 26/tracker_resolver.v
   sed -i "/alias_valid\[alias_next\] <= 1'b1;/a\        alias_valid[3] <= !((alias_next == 2'd3) || alias_valid[3]);" 29/tracker_resolver.v
   sed -i "/if (alias_insert) begin/,/alias_next <= alias_next/{s/\[alias_next\]/[alias_next ^ 2'b01]/;s/alias_next <= alias_next + 2'd1/alias_next <= (alias_next ^ 2'b01) + 2'd1/}" 106/tracker_resolver.v
   sed -i "202s/next_active_valid = 1'b0;/next_active_valid = 1'b1;/" 0/tracker_statistics.v

Mutant 26 reserves write-queue and ST-ring room for an op's new run when it
has none and none when it has one. That moves rows by a few cycles either
way. It is killed by the check of each case's slowest row against the
design note's table, section Per-line access counts:

::

   FAIL case nested traces ending in one row: row 284 takes 492 cycles, above the 490 of the design note
   FAIL case stripes merged in groups of 2 to 5: row 291 takes 446 cycles, above the 443 of the design note

Mutants 29 and 106 break the four-entry alias table. Mutant 29 loses the
entry written into slot 3 and inverts slot 3's valid bit whenever another
slot is written, and 106 uses only slots 1 and 3. Both are killed by the bench's model of the
table, which holds the start labels of the last four chased finds of the
row and checks that every find starts from the table exactly when its label
is held. The alias case nests components so that a label is found again
after three and after four other chased finds:

::

   mutant 29:  FAIL row 393: find of label 336 started at 336, but the alias table holds it   (202 failures)
   mutant 106: FAIL row 385: find of label 304 started at 304, but the alias table holds it   (2 failures)

With the frozen RTL none of these checks fires: the bench gives 50,700
passed and the 40 listed ``tracker_row_budget`` rows, with 549 finds started
from the table.

The other two change no port.

- Mutant 0 leaves the statistics unit's active word valid after the closure
  of its component. Its dirty flag is cleared as before, so no merge writes
  it back. A closed label comes back to the head of the ST queue only as a
  new component, and that request clears the active word itself. Every other
  request names another label and takes the path that it takes with no valid
  active word. The tracker bench output with this mutant equals the frozen
  RTL's line for line.
- Mutant 9 drops the reset of the run extractor's ``emitted`` count. The
  count is cleared at every row start, which is also the only place where
  ``busy`` rises, and every use of it (the row cut, its increment and
  ``run_count``) is gated by ``busy``, which is reset. Its reset value never
  reaches a port.

The sign-off mutants check runs only the top-level bench, with the runs of
``design.json``, and extra benches of the same top, so the unit-bench kills
do not change its figures. Mutants 26, 29 and 106 move only the timing of
the tracker by a few cycles, which at the block's ports stays within every
bound the specification states, so no top-level run was added for them.

What failed or was not run
--------------------------

- ``tracker_row_budget``: 40 rows of the default set, 2,000 of the long
  stretches and 2 of the ``labels`` set are over 560 cycles (568 to 690).
- ``tracker_label_starvation``: the ``labels`` frame stalls the tracker for
  good. It needs a row in ``signoff/pending`` to be listed.
- No bound on the chase steps of a whole row, or on the wait for a free
  label, was proved.
- No top-level run was added or run, and the block's behaviour after a
  label stall is unknown.
