mutants-4: a tracker bench case for mutant 7
============================================

Mutant 7 inverts ``op_run_new`` in the write room that the resolver reserves
for the op it issues (``tracker_resolver.v:276``, ``{1'b0, op_run_new}``
becomes ``{1'b0, !op_run_new}``). An op that starts a component then
reserves one PT write and one ST request too few, and any other op one too
many. The record ``mutants-3`` found no input on which this overflows the
write queue or the ST request ring, and the sign-off's mutants check lists
it as a survivor. The RTL is unchanged here, and so is the top-level bench.

The case
--------

We added the case ``islands with ST held`` at the end of the tracker unit
bench's default set, after the random frames, so the earlier cases and
their random draws stay as they were. A bare row is followed by eight rows
of 139 one-pixel copper islands, four columns apart, that move two columns
from row to row, and then by a bare row. No island touches one above, even
diagonally, so every copper run starts a component and every copper entry
above closes. The rows hold 279 or 280 runs and give 139 paired ops and 978
ops with a new run and no find. No op of the case has both a find and a new
run, so it tests the reservation of zero instead of one.

The bench cannot slow ST through the tracker's ports, so in the rows marked
for it (bit 30 of ``rows.hex``) it forces the statistics unit's ``blocked``
signal high for 32 cycles (``HOLD_CYCLES``), starting in the cycle after an
op with a new run is issued, and then lets ST run for 16 cycles before the
next hold. ``blocked`` is the unit's own stall of an update write, so the
hold stops issue and keeps everything else as it was. The bench fails the
case when no hold fills the ring. With ``-DHOLD_CYCLES=0`` it printed
``FAIL ST held 0 times, but the request ring never filled (at most 0 of 8
entries)``.

Runs
----

On the unchanged RTL:

::

   python3 scripts/run_unit_benches.py tracker
   python3 scripts/run_unit_benches.py

The mutant was applied by sed to a scratch copy of the worktree outside the
repository, and the tracker bench was run from that copy. The case alone
was run from vectors of ``tracker_ref.py DIR 1 --set held`` with the bench
built as ``run_unit_benches.py`` builds it, plus ``-DHOLD_CYCLES=N``:

::

   sed -i "276s/{1'b0, op_run_new}/{1'b0, !op_run_new}/" rtl/tracker_resolver.v
   python3 scripts/run_unit_benches.py --build SCRATCH/build tracker

.. list-table::
   :header-rows: 1

   * - run
     - unmutated RTL
     - mutant 7
   * - tracker bench, default set
     - 65,092 passed, 0 failed (63,964 before the case)
     - stops in the new case at ``tracker_statistics: request queue
       overflow``, about cycle 580,000 of 587,120
   * - new case alone, 32-cycle holds
     - 1,128 passed, 0 failed. ST held 134 times, ring full in 2,839 held
       cycles, an op refused for ring room in 3,216 held cycles
     - stops at the same assertion in the first held row, about cycle 540
   * - new case alone, 2-cycle holds
     - not run
     - 1,128 passed, 0 failed (survives)
   * - new case alone, 3, 4, 8 and 16-cycle holds
     - not run
     - each stops at the same assertion
   * - all unit benches
     - 7 passed, 0 failed, with the stream bench's 58 listed
       ``tracker_row_budget`` lines as at commit a003fed
     - not run

The unmutated tracker bench gave the same figures before and after the
mutant runs, and the run of all unit benches came after them.

Before this case the default set already failed mutant 7, on a row time
rather than on the hazard. At commit a003fed with the mutant applied it
gave ``FAIL case nested traces ending in one row: row 284 takes 492 cycles,
above the 490 of the design note``, where the unmutated RTL takes 490. The
new case fails it on the ring overflow that the reservation is there to
prevent, and does not depend on two cycles of a row.

What the case does not show
---------------------------

A 32-cycle hold is longer than any stall that the statistics unit makes by
itself. From our reading of the RTL, an update write holds it for one cycle
and a merge that waits for a fold and writes back the held word for at most
three, which we did not measure. Holds of three cycles were enough to
overflow the ring, holds of two were not, so a stall of the unit's own
could be enough if it came right behind a full ring in rows of new
components. We neither found nor built such an input. The case therefore
shows that the reservation has no slack, not that the mutant overflows on an
input that the tracker can meet at its ports. Ops with both a find and a new
run are not exercised.

The sign-off mutants check runs only the top-level bench, which is locked,
so mutant 7 stays listed there as a survivor and the figures of
``mutants-3`` do not change. ``signoff``, the top-level bench and the
tracker bench's long set were not run.
