mutants-3: the survivors of the sign-off mutants check after the rate run
========================================================================

The sign-off function check (``make signoff-function``) on the RTL of commit
2e93030 caught 27 of 30 mutants drawn over all modules and 17 of 20 in
control logic, with six survivors. The RTL is unchanged here. We added one
top-level run, ``backlog``, and give the reasons below for the survivors
that it does not kill.

Each kill was checked by hand. We applied the mutation to a scratch copy of
the RTL (never committed), built the bench from it, and ran the new case on
the mutated copy and on an unmutated copy built the same way. The mutated
netlist that the sign-off command built for the last check (every mutant
behind one plusarg, assertions removed) was run on the same case as a
second check.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - place and change
     - outcome
   * - 104
     - ``run_extractor.v:669``, ``next_frame_first`` stuck at 1 when lane
       1 moves to lane 0
     - Killed by the ``backlog`` run.
   * - 94
     - ``run_extractor.v:652``, ``read_even`` loaded in every cycle
     - Changes no port (reason below).
   * - 28
     - ``register_file.v:392``, copy 6 extended when ``newest_copy`` is 7
     - Unreachable within the specification's bound on frames in flight.
   * - 92
     - ``tracker_resolver.v:261``, a re-read waits on any PT write
     - Changes only how long the tracker takes (reason below).
   * - 7
     - ``tracker_resolver.v:276``, ``op_run_new`` inverted in the op's
       reservation
     - Still a survivor. No test found.
   * - 11
     - ``tracker_statistics.v:117``, the fold-data term of
       ``stage1_folds`` stuck at 0
     - Changes no port within the sweep's order of requests (reason
       below).

Mutant 104, lane shift at a row end
-----------------------------------

A lane shift moves lane 1 into lane 0 when lane 0 alone is taken. The
mutant marks the shifted run as a frame's first. The tracker and the
classifier read that mark only on a row's first run, so the mutant shows
only when lane 1 holds the next row's first run as the last run of a row
is taken. No earlier run did this in a multi-row frame. Rows that finish
before the next mark never have the next row's runs queued, and in
``track_lag`` the frames where it happens lie in the lag window, where
records and counters are not compared.

The ``backlog`` run (26,060 cycles, 836 records) has 24 one-row frames
of 280 runs, then one frame of right and packed rows in turn (the rows of
``rate``) and ten islands. A trace added to a scratch copy showed that the
one-row frames take about 577 cycles each, so the tracker falls about 17
cycles further behind the marks in each. With 16 frames no run is taken
with the next row's first run in lane 1. With 20 the packed rows' last
runs are, and 24 keeps a margin.

.. list-table::
   :header-rows: 1

   * - build
     - ``+test=backlog``
   * - unmutated scratch copy
     - BENCH PASS
   * - mutant 104 by hand
     - fails, assertion ``frame done with no frame in flight`` in
       ``register_file``
   * - sign-off mutated netlist, no mutant
     - BENCH PASS
   * - sign-off mutated netlist, mutant 104
     - fails, ``record 400800c0c8065004 is not in frame 24``, then ISLAND_COUNT
       reads 1 where 0x1a2 is expected

Mutant 94, read pointer of the even bank
----------------------------------------

``read_even`` always equals ``fifo_read[4:1] + fifo_read[0]``. Reset sets
both registers to 0, and every pop loads both from ``read_next``. In a
cycle without a pop ``read_next`` equals ``fifo_read``, so the mutant loads
the value that ``read_even`` already holds. The proof in the sign-off
command did not finish on the whole design within its time, so the mutant
stays a survivor there.

Mutant 28, settings copy 6
--------------------------

``extended`` is nonzero only while ``settings_held`` is high, that is, at
a frame mark that finds all eight settings copies in use. The interface
note (section Registers, the table of requests that meet) and the
specification (section Settings by frame) state that the bound on frames
in flight leaves this unreachable. The mutant changes the copy that such a
mark would extend, so no stimulus within the bound shows it.

Mutant 92, re-read of stage 1
-----------------------------

The mutant holds a re-read while PT port B writes any address, where the
design holds it only for a write to the label that it re-reads. Port A
stays claimed by the held re-read in both, and a find whose last read was
held is read again when it reaches stage 2 (``stage2_need``), so only the
cycle of the read changes. The ports can show this only
when the delay makes a row late enough to be cut for lag. The ``rate``
run passes with one extra stall before every 16th op (tests/cases README),
and how often re-reads occur in a row was not measured, so we wrote no
test for it.

Mutants 7 and 11
----------------

Mutant 7 under-reserves by one PT write and one ST request for an op that
starts a component, and over-reserves by one for an op that does not. The
write queue or the ST ring overflows only if ST, or PT port B, stalls for
the cycles between such an op's issue and its requests. A trace in a
scratch copy found issues that only the mutant allows in ``track_lag`` (186,
all in its lag window and all short of ST room, none of PT room), in three
lag-trap frames alone, and in random frames of 30 rows with 70% to 90%
copper over 800 to 1,500 columns. The mutated copy, with its overflow
assertions, passed each. A test needs a stall of the ST ring
right behind a run of new components, which we did not build.

Mutant 11 lets a write-back of a held word go out while a merge that folds
into that word is in the first completion stage. This needs two merges of
one colour issued by ST in consecutive cycles, the first one folding data
into the held word and the second with neither label held. A traced
scratch copy found no such pair in any existing run, nor in a comb frame
built for it (copper runs of 5 pixels over three one-pixel copper runs).
There a bare entry lies between every two copper entries that a copper
run merges, and its flush takes the issue cycle between the two merges, so
the second merge sees the first in stage 2, which the design still
checks.

The same holds for every row. A merge is a later connection of a run, never
its first, so a run ``c`` that merges entry ``Y`` of its colour connected
the entry ``X`` of that colour just before ``Y`` earlier, by a take, a
touch or a merge. The entry between ``X`` and
``Y`` has the other colour and lies wholly under ``c``, so no run of the
row connects it, and it retires as an end, with a find and a flush or
closure request in an op of its own between the op that connected ``X`` and
the op that merges ``Y``. An op holds one find, so a merge and that end
never share an op. Every earlier merge of the colour came no later than ``X``, so
the ring always holds a request of the other colour between two merges of
one colour, and ST issues one request a cycle in ring order. The second
merge therefore issues at least two cycles after the first, and the mutant
changes nothing that the ports can see. This is an argument from the
sweep's rules, not a proof run on the RTL.

None of the probe frames above is committed.

Result
------

``make signoff-function`` after the ``backlog`` run was added and main
merged (commit of this record, RTL unchanged):

::

   PASS  bench        16 of 16 items passed, 26 s
   PASS  coverage     3 of 3 items passed, 29 s
   PASS  mutants      2 of 2 items passed, 141 s

.. list-table::
   :header-rows: 1

   * - figure
     - before (2e93030)
     - after
   * - mutants caught, all modules
     - 27 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 17 of 20
     - 18 of 20 (104 caught by ``test=backlog``)
   * - survivors
     - 7, 11, 28, 92, 94, 104
     - 7, 11, 28, 92, 94
   * - RTL simulation of all runs
     - 8.1 s
     - 10.6 s, of the 40 s limit
