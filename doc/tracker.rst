Connectivity tracker design note
================================

The connectivity tracker links the runs of each row to the runs of the row
above and reports every component of a frame once, when it closes. Copper is
8-connected and bare 4-connected, as the specification states in section
Connectivity rules. The tracker takes the run stream from the run extractor,
processes one row at a time against the previous row's run list, and sends
one closure per component, of both colours, to the defect classifier.

We keep the memories busy in parallel and handle one op per cycle, which
may complete two runs (section Two runs an op):

* the run lists RL0 and RL1, one read and one written in each row,
* the parent table PT, with finds on port A and writes on port B,
* the statistics memory ST, behind its own request queue.

.. list-table:: Modules
   :header-rows: 1

   * - module
     - function
   * - ``connectivity_tracker``
     - row and frame control, the four SRAM wrappers
   * - ``tracker_sequencer``
     - overlap sweep, cut into ops
   * - ``tracker_op_buffer``
     - two-entry op buffer with a registered ready
   * - ``tracker_resolver``
     - union-find on PT, run list writes, label recycling
   * - ``tracker_forward``
     - newest value of a PT word, used by the finds and the label scan
   * - ``tracker_statistics``
     - ST requests and closure records

Rows and run lists
------------------

The runs of row ``m`` are written to one run list while the runs of row
``m - 1`` are read from the other, so each single-port run list takes one
kind of access per row. The words of a row sit at addresses 0 onwards, one
written for each op that completes runs. A word holds one run, or the two
runs of a paired op (section Packed run-list words), so the tracker keeps a
word count and a run count for each list. Runs tile the row with alternating
colours, so an entry needs no start column and no colour. The start is the
previous end plus one, and the colour alternates from a per-list register
written with the row's first run.

.. list-table:: Run list entry
   :header-rows: 1

   * - bits
     - field
   * - 63:51
     - last column of the run
   * - 50:42
     - label, a root when the entry was written
   * - 41:26
     - pending area, saturating at 65535
   * - 25:13
     - pending xmin
   * - 12:0
     - pending xmax

The pending fields carry the part of the component's area and extent that
has not yet reached ST. A run starts with its own length and columns and
takes in the pending fields of the previous-row runs that it is the first to
connect. While a component continues as a single run, its statistics
therefore travel in the run list and ST is not touched at all.

The sweep
---------

The sequencer keeps a window of up to eight previous-row entries, fetched one
run-list word per cycle, and its current run ``c`` is lane 0 of the run
stream. It keeps only the state of ``c``'s ops (an op issued, a connection
made), which a take clears, so a paired op that takes both lanes has the
next two runs in the lanes in the next cycle. Because both rows tile the
columns, the entries that a current run ``c`` must examine are consecutive,
and every examined entry of ``c``'s colour connects to it. For each examined
entry ``e`` the sequencer needs only two comparisons of last columns:

* ``e`` stays for the next run when it ends after ``c``, or when it ends
  with ``c`` and is copper while ``c`` is bare (the diagonal case),
* ``c`` is complete after ``e`` when ``e`` ends after ``c``, or ends with
  ``c`` and ``c`` is bare.

Entries that do not stay retire. An entry that is the first to be connected
is *taken*, and its pending fields move into ``c``. An entry that retires
without having been taken is an *end*. After the row's last run, every entry
left retires, and in the closing pass of a frame every entry retires as an
end.

Each cycle the sequencer examines one or two entries and issues one op into
the op buffer. A paired op completes lane 1 as well (section Paired ops). An
op holds at most one find, which is needed for two events only: the first
connection of an entry and the retirement of an untaken entry. Every
previous-row run therefore costs exactly one find. A connection to an entry
already taken needs no find, because that entry's root is always the root of
the last run of that colour (the runs between them lie over the same entry).
A run that ends its examination without any connection starts a new
component.

.. list-table:: Op contents
   :header-rows: 1

   * - field
     - meaning
   * - find, connect
     - find the label of one entry, which ``c`` connects or which ends
   * - touched connect
     - ``c``'s first connection is an entry already taken
   * - run first, run last
     - first and last op of ``c``; the last one writes the run list
   * - run new
     - ``c`` connects nothing and starts a component

Union-find on PT
----------------

.. list-table:: Parent table word
   :header-rows: 1

   * - kind
     - bits 15:14
     - other fields
   * - root
     - ``1x``
     - [13:10] terminals, [8:0] open-run count
   * - linked
     - ``01``
     - [13:9] row epoch of the merge, [8:0] parent
   * - free
     - ``00``
     -

The open-run count of a root is the number of its previous-row runs not yet
taken or retired, plus the number of its current-row runs. The component
closes when an end brings the count to zero.

.. list-table:: Open-run count and terminals by event
   :header-rows: 1

   * - event
     - count
     - terminals
   * - first connection of a run to an untaken entry
     - unchanged
     -
   * - first connection to an entry already taken (split)
     - plus one
     -
   * - later connection to an entry of the same root
     - minus one
     -
   * - later connection to another root (merge)
     - sum of both, minus one
     - sum of both
   * - end
     - minus one
     - plus one
   * - new run
     - one
     - one

Terminals saturate at 15. The op buffer gives the resolver ops from a
register, with a ready signal from a flop, so the sweep's comparisons and
the find loop never share a cycle. The resolver then has two stages. Stage 1
issues the op's find on port A, and in stage 2 the word comes out of the
wrapper's capture flop. The union-find loop closes in that cycle: the
registered word, a 9-bit compare and the address select feed port A again
when the word is linked. A find step therefore takes two cycles, and stage 2
holds its op while it chases. The op behind it re-reads its own word in the
cycles when stage 2 waits, so it arrives in stage 2 with a fresh word. An
op that arrives without one reads again before it resolves.

Each colour has an active root register, which holds the root of the last
run of that colour with its count and terminals. PT keeps an old copy of that
word until the active root is replaced and written back. The writes that an
op decides wait one cycle in registers and then join an eight-entry write
queue, which issues one write per cycle on port B. Every read of PT is
forwarded, newest first, from:

1. the two active roots,
2. the writes decided in the last cycle,
3. the write queue,
4. the writes issued in the last two cycles,
5. the memory word.

Port B writes whenever the queue holds a write. A read on port A of the word
that port B writes in that cycle waits instead, so the two ports never meet
on one address and the wrapper's collision check never fires.

At a merge, the root with more open runs becomes the parent, and on a tie
the root found first stays. The loser is written as linked, with the row
epoch of the merge. A find that chased two or more links writes the root
into its first label when the write queue has room. The rewritten word keeps
the merge epoch that the find read in its first step, so a label never reads
younger than its merge and is reclaimed on time. A four-entry alias
table remembers, for the rest of the row, the root that a chased label led
to, and later finds of that label start there. Runs of one component often
carry the same stale label, so in rows of random boundaries this removes
most chase steps. A stale alias is harmless, because the old root still
leads to the current one through PT.

Statistics on ST
----------------

.. list-table:: Statistics word
   :header-rows: 1

   * - bits
     - field
   * - 53:42
     - ymin, the component's first row in the frame
   * - 41:26
     - area, saturating at 65535
   * - 25:13
     - xmin
   * - 12:0
     - xmax

ST is single-port, so the resolver sends it requests only on four events,
into an eight-entry ring. Every request carries the colour of its component.
The statistics unit holds one word per colour in registers (section Held
statistics words) and processes the ring in order, with reads returning two
cycles later.

.. list-table:: Statistics requests
   :header-rows: 1

   * - request
     - event
     - ST accesses
   * - new
     - a run starts a component
     - 1 write (ymin, empty extent), held words unchanged
   * - merge
     - a root is linked under another
     - winner held: 1 read of the loser. Loser held: 1 read of the winner,
       and the held word is relabelled. Neither: 1 write-back when the held
       word is dirty, then 1 read of the winner and 1 of the loser
   * - flush
     - an end whose component stays open
     - none when the root is held, else 1 read and 1 write
   * - close
     - an end that brings the count to zero
     - none when the root is held, else 1 read

A flush of a word that is not active is a read, an add and a write of the
same address two cycles later. That write cycle belongs to the flush, and
no other access to its address may be issued before it, so ST needs no
forwarding register. The closure record takes ymax from the row before the
one being processed, or the frame's last row in the closing pass. Once the
row number has saturated at 4095, a flag that the row follows a row
numbered 4095 keeps ymax at 4095. The frozen design lacks the flag and
gives 4094 there. Border is
set when xmin is 0, xmax is 8191, ymin is 0, or the component is closed by
the closing pass.

Labels
------

There are 512 labels. A linked label is still referenced by the run list
entries written before its merge, which are read during the next row, so it
becomes free two rows after its merge. The parent of a linked label was a
root when the link was written, so it is linked in the same row or later.

A root whose component closes has no reference left. The end that closes it
writes its PT word free, and the label enters the free list one cycle later
when the list has room. Otherwise the scanner finds the free word later,
which is the normal case in a closing pass of many closures. A label linked
under the closed root can still be live, and the root can be issued again
while that label still points to it. No find starts at such a label after
the closure, because every run list entry that carries it belongs to the
closed component and has already been retired, which is what brought the
count to zero.

At the closure the resolver drops the colour's active root when it holds the
label, and the statistics unit drops the held word of that colour when it
takes the close of that word. A merge takes its loser out of the held words.
A label issued again therefore starts from the word of its new request,
never from the closed component's word, and an assertion checks that no
held word names the label of a new request.

A scanner finds the other free labels. It reads PT words in turn on
whichever port is idle, forwards them like a find, and puts every free or
reclaimable label into the eight-entry free list. The scanner skips labels
already in the list and the two active roots. After
reset the resolver writes every PT word free, which takes 512 cycles, and
the tracker holds ``run_ready`` low until then.

The row epoch is a five-bit count of row changes, one for each row and one
for each closing pass. A linked word carries the epoch of its merge, and it
is reclaimable when that epoch is neither the current one nor the one
before, that is, when the merge is two or more row changes old. The age is
read modulo 32, so it is exact only while no linked word that is still to
be reclaimed is 32 or more row changes old. The sweep below keeps it so.

- The visits that the scanner completes run through the labels in address
  order, and none is passed over. A reclaimable linked word that finds the
  free list full is written free through the write queue, in the slot of
  path compression. When the queue has no room for it, the visit misses and
  the scanner goes back to that label.
- The scanner reads only while the free list has room, as long as the sweep
  epoch (below) is less than 16 row changes behind. Further behind, it reads
  in every idle port cycle.
- A completed visit of label 0, 128, 256 or 384, the first of a quarter,
  sets the sweep epoch ``S`` to the epoch at which the same visit was
  completed one lap, 512 visits, before.
- The row control advances the epoch ``E`` only while ``E - S`` is at most
  29, so ``E - S`` never exceeds 30.

A visit belongs to the epoch of the cycle in which it completes, which is
also the epoch that its age is compared with. Reset sets ``E``, ``S`` and
the four quarter epochs to 0, and the reset pass, which writes every word
free, counts as a lap at epoch 0.

The 512 visits of the last lap were all made at ``S`` or later and covered
every label. A word that was linked when it was visited at epoch ``V`` and
is still linked was not reclaimable then, so its merge epoch is at least
``V - 1``, and a word linked after its visit has a merge epoch of at least
``V``. Every linked word still to be reclaimed is therefore merged at
``S - 1`` or later, at most 31 row changes before ``E``, and its age is
read exactly. A label in the free list may read young, but it is skipped
and rewritten as a root when it is taken.

A row change waits while ``E - S`` is 30. The last quarter entry lies at
most 127 visits back, and the sweep epoch is the epoch of the visit 512
before it, so ``S`` is at least ``E - 29`` as soon as 640 visits have been
completed since epoch ``E - 29`` began. A row change therefore waits only
when the 30 row changes before it gave the scanner fewer than 640 visits,
and then only until they reach 640. Summed over any 30 consecutive row
changes, the waits come to at most 640 visits. During a wait the pipeline
is empty and the scanner reads on port A in every cycle, except for a
collision or a miss with each of the at most 11 writes left in the queue
and the decided-write registers (3 cycles each at most) and 2 cycles of
read latency, so a single wait lasts at most 675 cycles. In the unit bench
only the random frames, whose rows of a few runs follow each other with no
gap, make row changes wait, 44 times for at most 84 cycles (run
``tracker-labels``).

A label is live while it is a root, and while it is linked during the row
of its merge and the row after. We bound the live labels during row ``m``
of a frame, for rows of at most 280 runs. Let ``C`` be the components of
row ``m - 1``, ``M`` the merges made in row ``m - 1``, and ``N`` the runs
of a row that start components.

- The roots are the components of row ``m - 1`` that are still open, less
  the merges made so far in row ``m``, plus the components started so far
  in row ``m``. The live linked labels are ``M`` plus the merges so far. The
  live labels are therefore at most ``C + M + N(m)``.
- Each entry of row ``m - 2`` that a run of row ``m - 1`` connects costs one
  find, and that find starts a component of row ``m - 1``, makes a merge, or
  neither. With ``T`` such connected entries, ``C + M <= T + N(m - 1)``.
- When one run connects ``t`` entries of its own colour, the ``t - 1``
  entries of the other colour between them lie wholly under the run, and
  nothing connects them. With ``K`` connecting runs in row ``m - 1``, the
  unconnected entries number at least ``T - K``, so
  ``T <= (R(m - 2) + K) / 2``, where ``R`` is the run count of a row.
- A copper run and the bare run beside it cannot both miss the row above, so
  ``N <= 140`` in every row but a frame's first, and
  ``K = R(m - 1) - N(m - 1)``.

Together, ``T + N(m - 1) <= (R(m - 2) + R(m - 1) + N(m - 1)) / 2 <= 350``,
and at most ``350 + 140 = 490`` labels are live. In a frame's first row at
most 280 are live, and in its second at most ``280 + 140 = 420``. The unit
bench counts the live labels from the tracker's requests to ST and fails a
row above 490. The most it measures is 419, in the split-then-wide and
right-right-left rows (run ``tracker-bench``). The sweep changes only when a
dead label comes back, so the bound stands.

A run that starts a component waits while the free list holds fewer labels
than the new runs in flight need, at most three. Since reclaiming is now
exact, every label that is not live is free or reclaimable, and at least
``512 - 490 = 22`` of them exist at any time, at least 20 outside the list
during a wait. While a run waits the list has room, so no visit misses and
the first of them that the scanner reaches is put into the list, within 512
visits. The waiting op holds back every later op, so the scanner misses a
read only in a cycle in which port B issues a queued write, and at most 17
such writes remain: eight queued, three decided and six from the two ops
in flight. With three cycles from a read to the list, a wait lasts at most
``512 + 17 + 3 = 532`` cycles.

A row has at most one wait for each run that starts a component, at most
140, and the waits of a row are bounded together. At the start of a row at
most ``C + M <= 350`` labels are live, so at least 162 are dead, and the row
issues at most 140 of them. A dead label becomes live only when it is
issued. If the scanner's visits in one row covered a whole lap, each of the
162 or more dead labels would have passed through the free list, which in
one row takes at most the 140 issued and the 8 left in it. One lap of
visits therefore serves a row, except for dead labels that a visit finds
while the list is full (during an urgent sweep, or after closures have
filled it), and the next lap reaches those. The waits of a row therefore
take at most two laps, 1,024 scanner reads, plus at most 20 cycles for each
wait (17 writes that can meet the read and 3 cycles from a read to the
list), so ``1,024 + 140 x 20 = 3,824`` cycles. A frame's first row, with
up to 280 new runs, waits at most ``1,024 + 280 x 20 = 6,624`` cycles. Find
cycles of the ops ahead of a waiting op are counted as their chase steps.
This bound rests on the argument here, the unit bench does not check it,
and it is far above what we measure. The most label-wait cycles in one row
are 54 in the joined traces, 16 in the ladder and none in the other cases
and in 1,000 random 280-run rows (run ``tracker-labels``).

Before the change to five-bit epochs and the sweep, a two-bit epoch judged
the age, and the scanner stopped whenever the free list was full. A label
linked four rows before read as new again, and the ``labels`` set of the
unit bench, which merges 135 components every fourth row, stalled the
tracker for good at row 13 with 273 labels live (run ``tracker-bench``).
It now passes with no label wait (run ``tracker-labels``).

Per-line access counts
----------------------

The table gives, for the slowest row of each directed case in the unit
bench at commit 68b3b06, the accesses of each memory during that row. Every memory port has
560 cycles per line. The closing pass is the extra row that ends a frame.

.. list-table:: Accesses in the slowest rows
   :header-rows: 1

   * - case
     - runs above / row
     - cycles
     - ops
     - RL reads / writes
     - PT finds / writes
     - ST reads / writes
   * - vertical stripes, one component each
     - 280 / 280
     - 290
     - 281
     - 280 / 280
     - 280 / 2
     - 0 / 0
   * - colours inverted below
     - 280 / 280
     - 433
     - 420
     - 280 / 280
     - 280 / 420
     - 280 / 140
   * - brick, runs shifted by one
     - 280 / 280
     - 290
     - 281
     - 280 / 280
     - 280 / 0
     - 0 / 0
   * - 70 inverted-U traces joined
     - 280 / 140
     - 428
     - 281
     - 280 / 140
     - 418 / 138
     - 139 / 0
   * - nested traces ending in one row
     - 279 / 1
     - 490
     - 279
     - 279 / 1
     - 414 / 208
     - 210 / 70
   * - stripes merged in groups of 2 to 5
     - 280 / 159
     - 443
     - 360
     - 280 / 159
     - 280 / 278
     - 240 / 79
   * - random boundaries
     - 280 / 280
     - 435
     - 397
     - 280 / 280
     - 294 / 171
     - 99 / 97
   * - splits, then one run over many
     - 280 / 280
     - 569
     - 558
     - 280 / 280
     - 280 / 280
     - 139 / 139
   * - closing pass after 280 runs
     - 280 / 0
     - 291 to 430
     - 280
     - 280 / 0
     - 280 / 280
     - 280 / 139

A row takes at least one cycle per op, two more per chase step, and ten
cycles of row change. Rows with many merges take more than this floor: the
find chain takes 453 cycles against 373, and the merged stripes 443 against
370. There the ops wait for room in the PT write queue and in the ST request
ring, into which a merge that changes the statistics unit's active word
puts three ST accesses (a read of the loser, a write-back and a read of the
winner). We have not split the difference between the two.

The ops of a row are one per previous-row run, plus one for each run that
starts a component and one for each pure split. No two neighbouring runs
can both start components, since a copper run and the bare run beside it
cannot both miss the row above, so at most 140 runs start components. A
pure split directly follows a new run and needs an earlier run of its own
colour that took the entry, so the runs before the first pure split number
at least two, and a row has at most 139 pure splits. A row therefore has at
most
``280 + 140 + 139 = 559`` ops. A row with 279 one-pixel runs after a wide
copper run, under a row of 279 one-pixel runs from column 0 with a bare run
to the end, makes 280 finds, 140 new bare runs and 139 pure splits, and
reaches the bound (559 ops in the unit bench).

The split-then-wide rows reach or come within one op of that bound. Their
rows alternate between 279
one-pixel runs over a single wide run and one wide run over 279 one-pixel
runs, so the runs of a row and the finds of the row above cannot overlap in
time. Fed straight into the tracker it takes 569 cycles at commit 68b3b06.
The table above counts the tracker alone. Through the run extractor the same
rows took 798 to 829 cycles before the changes of section Rate changes
(run ``tracker-rate-0``).

Rate changes
------------

Rows through the extractor
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream testbench ``tests/unit/stream_tb.sv`` drives whole lines, one
every 560 cycles, through the pixel input, the line sequencer, the row
buffer, the run extractor and the tracker, and checks every run that the
tracker takes against its row. A row is timed from the later of the previous
row's finish and the extractor's start of the row to the tracker's
``run_count`` pulse. The bench also gives the pace, the mean interval between
row finishes before the first TRACK_LAG, and the number of rows until then.
Its ``WORST`` and ``BACKLOG`` lines hold these figures as ``key=value``
pairs.

At the frozen RTL the extractor read all 256 words of a row and spent one
cycle more on each word than it had run ends, so a 280-run row cost it about
540 cycles. Wherever a wide run ended late, the tracker waited for the
extractor to cross the run's empty words before its phase of entries under
that run could start. The split-then-wide rows took 798 to 829 cycles, the
packed row of the review's second finding 829, and rows of 280 random runs
over 700 columns 635, and a stretch of the worst pattern reached TRACK_LAG
after 11 to 32 rows (run ``tracker-rate-0``).

Attempts
~~~~~~~~

.. list-table:: Rate attempts
   :header-rows: 1

   * - attempt
     - change
     - kept
     - run
   * - 1
     - fold an entry whose label repeats the last of its colour into the op,
       with a deeper sweep window (tracker unit bench only)
     - no
     - experiment at commit 68b3b06
   * - 2
     - the extractor skips 512-pixel groups without a colour change and
       spends one cycle per run end
     - yes
     - ``tracker-rate-2``, commit 61c5ef6
   * - 3
     - the next tracker row starts in the cycle its predecessor finishes and
       reads its first entry at once
     - no, recorded only
     - ``tracker-rate-3``, commit 0f421cf
   * - 4
     - two runs an op: two run lanes, paired ops inside a taken entry, packed
       run-list words, groups of four words, a held statistics word per
       colour (section Two runs an op)
     - yes
     - ``tracker-rate-4``

Attempt 1 brought the wide-run-last row to 541 cycles in the unit bench but
not the other two cases, because the entry phase of the wide-run-first row
is bound by one run-list read a cycle.

Attempt 2 keeps one flag per group of 16 row-buffer words in each of the
twelve slots, set from the incoming line's change logic and written through
one clock-gated register per slot. The extractor reads group 0, for the
row's first colour, and then only the flagged groups. A word is given up in
the cycle of its last run end. The extractor alone grows from 3,190 to
3,833 cells in a yosys estimate, and synthesis of the whole design gives
31,775 cells against 31,024 at the frozen RTL, with the estimated clock
still met (run ``tracker-rate-2``). A flag per eight words gave the same row
times for 2,308 more cells.

The change logic compares every pixel with the one before it, the first
pixel of a beat with the last pixel of the beat before, and a change between
pixels ``p`` and ``p + 1`` sets the flag of group ``floor((p + 1) / 512)``
(``floor((p + 1) / 128)`` since attempt 4). A change at a group edge
therefore flags the group to its right, and a change at a beat boundary
inside a group flags that group. The stream
bench's ``changes`` case holds one change at ``512g - 1 | 512g`` for every
``g`` from 1 to 15, one at the beat boundary ``1039 | 1040`` inside group 2,
and a single bare pixel at column 511, in both colours. Every run of its
rows matches (commit 31f689a), and an extractor that compares no pixels
across a beat boundary fails it from its first row.

The extractor ends a row in one of three ways. Normally the row's last run
is emitted when every flagged group has been read, no read is in flight and
the last word holds no further change, and it ends at column 8191. Since
attempt 4 it shares the cycle of the last word's last change when that
change is the first run end of the cycle. In a row marked for cutting (280
or more colour changes), the 280th run is emitted at once as the last run,
ending at column 8191, also when it is the second run end of a cycle, and
the reads still left are dropped. In a row cut for tracker lag, the last
run is emitted at once, ending at column 8191 and marked as a lag cut,
whether reads are left or not. Before the next row starts, the reads in
flight are dropped and the prefetch buffer is emptied.

Attempt 3 removed the idle state between rows of a frame and read the first
previous-row entry in the row-start cycle. It saved 2 of the 10 cycles in
which the op slot is idle at a row change, and synthesis of the whole design
with attempts 2 and 3 gave 31,877 cells (run ``tracker-rate-3``). The rest
of the row change is the resolver's two stages, the finished-row decision
and the run list's read latency, which cannot be overlapped without the
next row's ops reaching the resolver while it still uses the previous row's
number, epoch and banks. Two cycles a row did not bring any row class to
560, so the RTL keeps the frozen row change, and the figures below are of
attempt 2 alone.

.. list-table:: Worst backlogged row through the extractor, 1,000 rows a case
   :header-rows: 1

   * - case
     - frozen RTL
     - attempt 2, worst / mean
     - rows before TRACK_LAG, frozen / attempt 2
   * - left row under right row (wide run last)
     - 798
     - 569 / 569
     - 19 / 285
   * - right row under left row (wide run first)
     - 568
     - 599 / 568
     - (same stretch)
   * - packed row under right row (review finding 2)
     - 829
     - 582 / 569
     - 20 / 286
   * - left row under two right rows
     - 829
     - 580 / 579
     - 32 / none
   * - bridges under islands (review finding 3)
     - 744
     - 579 / 578
     - 20 / none
   * - one cluster of run ends per 512-pixel group, wide run last
     - 829
     - 812 / 777
     - 20 / 22
   * - 280 random runs over 8,192 columns
     - 576
     - 494 / 459
     - none / none
   * - 280 random runs over 700 columns
     - 635
     - 461 / 426
     - 50 / none

The attempt 2 figures come from ``+rows=1000`` at commit 31f689a, whose
tracker and extractor RTL is that of the adopted design. The right row here
is copper from column 0 to 7912 and 279 one-pixel runs after it, and the
left row 279 one-pixel runs from column 0 with a bare run to 8191. The
599-cycle row is the first right row of the stretch, right after the
frame's first row. Every later one takes 568 cycles. With narrow right rows
(copper to column 278) the stretch reaches TRACK_LAG after 267 rows.

In the tracker unit bench at the same commit, the split-then-wide rows take
568 (wide run first) and 569 (wide run last) cycles, and the third row of
right, right, left rows 570. Over 1,000 split-then-wide rows the pace is
568.5 cycles a row, and the 2,250-cycle margin lasts 264 consecutive rows.
Right, right, left rows average 475.6 cycles and never use the margin up.

No legal row class is brought to 560. What binds now:

- The split-then-wide rows and the packed row need up to 559 ops, one a
  cycle, plus 10 cycles of row change. The pace of the zigzag stretch is
  568.5 cycles a row, and the margin carries 264 rows in the unit bench and
  285 in the stream bench before TRACK_LAG.
- In the rows after two right rows and in the finding-3 rows, ST binds,
  with 279 accesses after the wide run.
- The shortest failing pattern is a row with one cluster of 17 to 20 run
  ends in the first word of each 512-pixel group and a wide run from column
  7904, under a right row. Every group is flagged, so the extractor reads
  240 empty words and reaches the wide run after about 520 cycles, and the
  finds of the 279 entries over it follow. It takes 812 cycles, and a
  stretch of such pairs reaches TRACK_LAG after 22 rows. Only a flag per
  word (3,072 flops) would remove those reads, and the row would still need
  559 ops.
- Label waits come on top of every figure above, and short frames add a
  closing pass per frame (section Back-pressure, lag and frame ends).

Reaching 560 on every row needs both halves of a split-then-wide row to run
at two items a cycle in the op slot and its memory, and the extractor to keep
pace with them. Section Two runs an op builds one way to do it.

Review of the plan
~~~~~~~~~~~~~~~~~~

.. list-table:: Findings of the review of the rate plan
   :header-rows: 1

   * - finding
     - answer
   * - 1, the rate model leaves out the extractor
     - confirmed by the stream bench (798 to 829 cycles). Attempt 2 brings
       the split-then-wide rows to 568 and 569 through the extractor. The
       rows with a run-end cluster in every group stay at 812, listed above
   * - 2, the entry phase waits for the extractor to reach the entries
     - confirmed (829 cycles). One cycle per run end gets the extractor to
       column 7904 of that row after about 280 cycles, and the row takes
       582. With two runs an op and two run ends a cycle it takes 558
       (run ``tracker-rate-4``)
   * - 3, one ST port cannot carry the finding-3 row
     - confirmed (744, then 578 cycles, ST busy after the wide run). The
       held statistics word per colour is built (section Two runs an op),
       and the row still takes 578 cycles, listed in ``tracker_row_budget``
   * - 4, label supply when the run phase is halved
     - applies to two runs an op, now built: paired rows wait 44 to 48
       cycles a row for free labels and stay within 560. A free map is not
       built
   * - 5, two neighbouring new runs in a frame's first row
     - a pair needs a taken entry, so two new runs are never paired
   * - 6, the overlapped row change reads a word still being written
     - attempt 3 read the first entry only after every write of the
       finished row had left the pipeline, so the read never met a write.
       Attempt 3 is recorded but not adopted
   * - 7, window slots for packed words
     - a read in flight reserves two window entries (section Two runs an
       op)
   * - 8, the second decided PT write
     - a paired op makes at most one PT write, the write-back of the new
       run's colour (section Two runs an op)
   * - 9, arithmetic of the plan
     - the row change is measured as 10 idle cycles of the op slot (8 with
       attempt 3, which is not adopted). The op bound of two runs an op is
       ``P + 187 <= 467`` (section Two runs an op), not 421

Two runs an op
--------------

Attempt 4 builds the first of the two plans that the rows above call for.
The run stream carries two runs a cycle, and an op completes two runs when
neither needs a find. Every previous-row entry still costs one op with its
find, so the entry phase under a wide run keeps one find a cycle, and the
phase of narrow runs over a wide entry is halved.

Run stream
~~~~~~~~~~

The extractor finds the first two colour changes of its word in one cycle
and pushes up to two run ends into its run FIFO. The FIFO presents its two
oldest runs to the tracker as lanes 0 and 1, and the tracker takes lane 0
alone or both lanes in one cycle.

.. list-table:: Run lanes
   :header-rows: 1

   * - signal
     - meaning
   * - ``run_valid``, ``run_start``, ``run_end``, ``run_copper`` and the row
       tags
     - lane 0, the oldest run, as before
   * - ``run_next_valid``, ``run_next_end``
     - lane 1, the run after lane 0. Its start is ``run_end + 1`` and its
       colour the opposite of lane 0
   * - ``run_ready``
     - the tracker takes lane 0
   * - ``run_next_ready``
     - the tracker takes lane 1 as well, only together with ``run_ready``

Lane 1 is taken only in a paired op, whose second run ends before the
window's first entry and therefore before column 8191. It is never the
first or the last run of a row, so the row tags that the classifier reads
at a take (row first, frame first, lag) belong to lane 0. Lane 1 may hold
the next row's first run while lane 0 holds the last run of a row. The
pairing rule below never takes it then.

The group flags now cover four words (128 pixels) each, 64 flags a slot. A
change between pixels ``p`` and ``p + 1`` flags group ``floor((p + 1) /
128)``, group 0 is always read, and the extractor reads only the words of
flagged groups. A word with ``e`` run ends costs ``max(1, ceil(e / 2))``
cycles, and the first word is searched 4 cycles after the row starts. Every
group after group 0 needs a change of its own to be read, so of the 279
changes that a row's runs need, at most 216 are left to share words. Seven
words of 31 changes and one each of 5 and 3, with one change in each other
group, cost 108 cycles above the 256 of one a word. A row therefore costs
the extractor at most 364 cycles of words, and far fewer when its changes
cluster. The row's 280th run is still cut to end at column 8191, also when
it is the second run end of a cycle.

The extractor unit bench ``tests/unit/extractor_tb.sv`` checks every run of
random and directed rows, taken at random on none, one or both lanes, and
times rows taken on both lanes every cycle against this cost. At commit
8c1a462 it measures these rows, from the row start to the last run.

.. list-table:: Extractor cycles a row, both lanes taken every cycle
   :header-rows: 1

   * - row
     - runs
     - cycles
   * - one change in each of the 256 words
     - 257
     - 260
   * - 17 to 20 run ends at the start of every 512-pixel group, wide run
       from column 7904 (stream bench case ``sparse``)
     - 280
     - 202
   * - five run ends in the first word of each of 55 groups, then a wide
       bare run
     - 276
     - 334
   * - the costliest row described above
     - 280
     - 368
   * - four changes in each of 69 words
     - 277
     - 145, 1.98 runs a cycle at the lanes
   * - 279 random changes, 20 rows
     - 280
     - 282 mean, 291 worst

Paired ops
~~~~~~~~~~

The sequencer pairs lane 0 (``c1``) and lane 1 (``c2``) into one op when

* ``c1`` has issued no op yet,
* ``c2`` ends after ``c1``,
* the window's first entry ``e`` is taken, and
* ``e`` ends after ``c2``.

The second condition keeps a row's last run, which ends at column 8191,
from pairing with the next row's first run in lane 1.

Both runs then lie inside ``e`` and examine only ``e``. The run of ``e``'s
colour connects ``e``, which is already taken, so it is a pure split and
adds one open run to its colour's active root. The other run connects
nothing and starts a component. Neither needs a find, and the entries beside
``e`` cannot touch either run diagonally. A run of ``e``'s colour took
``e`` before, so a copper run of the other colour starts after ``e`` does,
and a copper ``e`` taken diagonally can only have a bare run beside it.
``c2`` ends before ``e`` does. Two new runs are never paired: a frame's
first row has no taken entry.

A paired op uses the resources of one op that starts a component: one label
from the free list, one PT write when the new run's colour has a dirty
active root, and one ST request (new). The resolver applies the split to
one colour's active root and the new run to the other's in the same stage
2 cycle, so the reservations of the op buffer and the resolver are
unchanged.

.. list-table:: Op fields added
   :header-rows: 1

   * - field
     - meaning
   * - pair
     - the op completes ``c2`` as well, after ``c1``
   * - second end
     - last column of ``c2``

A paired op sets both ``run new`` and ``touched connect``, and its entry
colour is that of ``e``, which names the run that splits. The plan set only
the flag of ``c1``. With both set, the op buffer and the resolver reserve a
label, a PT write and an ST request for a paired op from ``run new`` alone,
as for any op that starts a component. The run index of an op is now the
address of the word that its last run is written to.

Packed run-list words
~~~~~~~~~~~~~~~~~~~~~

The two runs of a paired op share one run-list word, so a row still writes
the run list at most once a cycle. Their pending fields are their own
length and columns, since a pure split and a new run take no pending
fields, and the sequencer recomputes them from the last columns when it
reads the word.

.. list-table:: Packed run-list word
   :header-rows: 1

   * - bits
     - field
   * - 63:51
     - last column of ``c2``
   * - 50:42
     - label of ``c2``
   * - 41:26
     - zero, which marks the word as packed
   * - 25:13
     - last column of ``c1``
   * - 12:4
     - label of ``c1``
   * - 3:0
     - zero

A single entry never has a pending area of zero, because its area is at
least its own length and saturates at 65535. A row's run list therefore
holds up to 280 runs in fewer words, and the tracker keeps a word count and
a run count for each list. The word count limits the fetch and the run
count is the row's ``run_count``. A read of a packed word puts two entries
into the window (the window grows to eight entries, with two reserved for
each read in flight). The first entry starts one column after the entry
fetched before it, or at column 0, and the second one column after the
first.

Bounds per row
~~~~~~~~~~~~~~

Let ``P`` be the runs of the previous row and ``R`` those of the row, both
at most 280. The table gives what one row can ask of each resource.

.. list-table:: Per-row bounds with two runs an op
   :header-rows: 1

   * - resource
     - bound
     - argument
   * - op slot
     - ``P + 187 <= 467`` ops
     - below
   * - run list, read side
     - ``P`` entries in at most ``P`` words, one a cycle, ahead of use
     - window of eight
   * - run list, write side
     - at most ``R`` words, one per completing op
     -
   * - PT port A
     - ``P`` finds plus the chase steps
     - one find per entry
   * - PT port B
     - ``P + N <= 420`` writes that an op must make, plus path compression,
       which waits for room
     - a connection or an end writes at most once, a new run once
   * - ST
     - ``2P + N <= 700`` accesses
     - section Held statistics words
   * - extractor
     - 364 cycles of words, 368 from the row start
     - two run ends a cycle, 256 words
   * - chase steps
     - 278 a find, ``278 P`` a row
     - section Find depth
   * - label waits
     - 3,824 cycles a row, 6,624 in a frame's first row
     - section Labels
   * - row change
     - 10 cycles
     - measured, fixed by the control

``N`` is the runs that start components, at most 140 in a row with a row
above and 280 in a frame's first row.

Ops. Every entry costs one op with its find, and a run that takes a find
completes in the op of its last find. The other runs (pure splits and new
runs) form blocks of consecutive runs between runs with finds. In a block
of ``L`` such runs, every run but the last lies inside the window's first
entry, which a run of its colour took before. The block's last run may
retire that entry, and the run after it must then take an untaken entry.
Each pair inside the block therefore takes one op, and a block costs at
most ``min(L, floor(L / 2) + 1)`` ops. With ``X`` such runs in ``B``
blocks, ``B`` is at most one more than the runs with finds, ``280 - X``,
and blocks of one or two runs cost one op a run, so the block ops are at
most 187. A row of 46 eight-column periods (two finds and four runs that
cannot pair in each) over one-pixel entries reaches 464 ops.

These bounds do not add up to 560 or less for every legal row:

* The extractor's reach and the finds under the last run follow each other.
  A row with five run ends in the first word of each of 55 groups ahead of
  a wide bare run over 279 one-pixel entries of a right row takes the
  extractor about 346 cycles to reach that run, and its 279 finds follow,
  about 635 cycles in all. Under a right row such rows alternate with rows
  of about 430 cycles, so a stretch of them keeps pace on average.

* ST alone allows 700 accesses in a row, with a held word per colour.
* Chase steps are bounded only per find. A row whose components were
  chained by merges can walk a long chain once for each of their entries.
* A one-row frame of 280 runs makes no pair, because its row has no taken
  entry, and its closing pass needs one find and one ST read per run. The
  frame takes ``280 + 280 + 20 = 580`` cycles of op slot and ST against its
  560-cycle line.
* Label waits keep the bounds of section Labels.

We therefore have no bound of 560 cycles for every row and no argument that
the backlog stays within its margin. The benches measure the rows that
reach these bounds: the op-bound blocks, merges that alternate colours, a
long merge chain, a change in every group ahead of a wide run over 279
entries, and back-to-back frames of one to six rows.

Held statistics words
~~~~~~~~~~~~~~~~~~~~~

With two runs an op, the rows over 560 cycles that remain in the stream
bench were held up by ST. The statistics unit kept one active word for both
colours, so merges that alternate between colours cost three accesses each
(a write-back, a read of the winner and a read of the loser). The unit
now holds one word per colour, and a merge keeps its word where it can.

* Every request carries its colour. A new component's request carries the
  new run's colour, which in a paired op is the opposite of the entry's.
  Merges, flushes and closures use the held word of their colour.
* A new component is one ST write (ymin, empty extent), as before, and
  leaves both held words alone. A label is issued again only after its
  closure or two rows after its link, and either has taken it out of the
  held words, so an assertion checks that no held word names the label of
  a new request.
* A merge whose winner is held reads the loser, as before. A merge whose
  loser is held reads the winner, folds it into the held word and relabels
  the held word as the winner, one access in place of three. The loser's
  ST word is dead from then on, because its label is linked.
* A merge with neither label held writes the held word back when it is
  dirty, clears the held word, names it the winner and folds in the
  winner's word and then the loser's.
* The held word takes its new label when the read is issued, and the word
  that returns is folded into the register, never loaded over it, so a
  flush of the new label that arrives during the read is kept. A closure or
  a write-back of a held word waits until every read that folds into it
  has returned.
* A flush or closure of a held word needs no access, and a closure drops
  it. A flush of a word that is not held is still a read and a write two
  cycles apart, and no access to its address may pass it.

The per-row ST bound drops to ``2P + N <= 700`` accesses. Each
previous-row entry gives at most one request and each new run one. A flush
of a word that is not held costs two, a closure at most one, a new
component one, and a merge one, or three when neither label is held. After
a merge the held word of its colour is the winner, which is that colour's
active root, so a merge with neither label held must follow a take (a
run's first connection to an untaken entry, which costs nothing) since the
last merge of that colour. Each take thus pays for at most one such merge,
and two entries cost at most four. A frame's first row and the closing
pass before it still need one ST access per run each, so back-to-back
one-row frames stay above the line period.

What stays as before: one find a cycle on PT port A, one ST port with its
eight-entry ring, the label scanner and its sweep, and the union by open
runs.

The RTL (commit b9c7a74) differs from this plan in three details.

* A merge with neither label held loads the winner's word into the held
  word when the read returns, in place of clearing the register at issue.
  Completions land in issue order, so nothing has folded into the new word
  before the load, and a flush of the winner behind the merge folds in
  after it.
* A closure of a held word does not wait. It reads the held word in its
  completion, after every earlier fold has landed. A write-back waits only
  for folds into the held word of its own colour (a load, a read of the
  other label or a flush) in either completion stage.
* Every completion goes through one fold of 54 bits, whose inputs are the
  held word of the stage's colour or the read word, and the read word or
  the request's own word.

.. list-table:: Held statistics words, tracker_statistics
   :header-rows: 1

   * - register
     - bits per colour
     - meaning
   * - ``held_valid``
     - 1
     - the colour has a held word
   * - ``held_label``
     - 9
     - its label, changed when a load or a relabel is issued
   * - ``held_dirty``
     - 1
     - ST is older than the word
   * - ``held_word``
     - 54
     - ymin, area, xmin and xmax, written by completions

Merges now set the colour bit (bit 14) of their request, which was 0
before.

The own check (``make tracker-budget BUDGET_JOBS=4``) passes 36 of its 47
cases with held words against 32 at commit 072aafe. The cases that change
are these, worst row in cycles and rows before TRACK_LAG out of about 1,000.

.. list-table:: Own check cases changed by the held words
   :header-rows: 1

   * - bench, case
     - one active word
     - held word per colour
   * - stream, ``op_bound``
     - 672, fails
     - 488, passes
   * - stream, ``merges_alternate``
     - 572, fails
     - 389, passes
   * - stream, ``op_bound_frames``
     - 672, TRACK_LAG after 22
     - 668, TRACK_LAG after 168
   * - stream, ``finding3``
     - 579, fails
     - 578, fails
   * - stream, ``find_chain``, ``distances``
     - 465, 413
     - 384, 373
   * - tracker, ``op_bound``
     - 664, fails
     - 480, passes
   * - tracker, ``merges_alternate``
     - 564, fails
     - 381, passes
   * - tracker, ``op_bound_frames``
     - 664, TRACK_LAG after 18
     - 480, TRACK_LAG after 134

The other failing cases (``extractor_slow``, ``merges_new``, frames of one,
two, four and six rows) are unchanged. In the finding-3 rows ST is busy with
flushes of words that are not held, which still cost a read and a write.

The tracker unit bench counts, by case, the sequences that the review of the
held words raised (commit 2b89724, seed 1).

.. list-table:: Held-word sequences in the tracker unit bench
   :header-rows: 1

   * - sequence
     - cases and count
   * - merge that relabels a held word, then at once a flush of the winner
       while the winner's read is in flight
     - 39 in the directed case of a held word relabelled and then flushed,
       72 in the random 280-run rows
   * - closure of a relabelled held word while the read is in flight
     - 14 in the random frames, 1 each in the directed held-word and
       compressed-link cases and the random rows
   * - closure of a new component that a paired op started in the other
       colour
     - 1,656 in the split-then-wide rows (wide run first), 1,104 in the
       right, right, left rows, and most directed cases

In the directed case, each merged component must close with the first row
of the U trace as its ymin, which only the loser's ST word carries. A
scratch build whose relabel keeps the loser's label fails all 20 of them,
and 134 closure checks in the rest of the bench. One whose closure keeps
the held word fails 61 closure checks. Both stop at the assertion on new
requests when it is armed.

Synthesis of ``tracker_statistics`` alone with yosys (``synth -flatten``,
abc to the slow-corner library) gives 5,378 cells with 1,015 flops against
5,399 with 950 at commit 072aafe. The second word's 65 flops are paid for by
the single fold. OpenSTA on the tracker synthesized the same way, with
``repair_design -pre_placement`` and no placement, gives the latest arrival
through the statistics unit as 5.06 ns (4.67 ns before) against 8.01 ns
required, through a held word 4.59 ns (4.30 ns), and into ST's enable
3.85 ns (3.46 ns). These are estimates before scan, placement and sizing.

Measured
~~~~~~~~

The tracker unit bench drives both lanes directly. Its driver shows the next
queued run on lane 1 when no idle cycles come before it. For every row the
bench also applies the pairing rule to the runs of the row and the row above,
and fails a row whose paired ops or packed words differ from it. The table
gives the slowest timed row of the cases that were over 560 cycles, at
commit 16e8d3a (one run an op) and at commit a12ebec (two runs an op),
seed 1.

.. list-table:: Slowest rows with one and two runs an op
   :header-rows: 1

   * - case
     - one run an op, cycles / ops
     - two runs an op, cycles / ops
     - most paired ops in a row
     - label-wait cycles
   * - split-then-wide, wide run first
     - 568 / 559
     - 430 / 421
     - 138
     - 0
   * - split-then-wide, wide run last
     - 569 / 558
     - 475 / 420
     - 138
     - 44
   * - right, right, left (third row)
     - 570 / 558
     - 434 / 420
     - 138
     - 3
   * - right, right, left (other rows)
     - 568 / 559
     - 475 / 420
     - 138
     - 46
   * - merges beside new components
     - 690 / 543
     - 556 / 409
     - 134
     - 0

Each of the 23 timed split-then-wide rows pairs 276 of its 280 runs. No timed
row of the bench is over 560 cycles, against 40 before, and every closure,
row count and pairing matches, also for seeds 2 to 7. In the long set, 1,000
split-then-wide rows average 430.8 cycles (568.5 before), right, right, left
rows 383.8 (475.6) and merges beside new components 372.4 (416.8), with no
backlog left. The bench check of the pairing was seen to fail 1,213 rows with
pairing switched off, and a sequencer without the test that ``c2`` ends after
``c1`` (review finding A1) fails the run count and the pairing of the rows
from row 25 on.

The label waits are new. A row of paired ops asks for a label in every
cycle, and the scanner finds them more slowly, which the review of the rate
plan raised as its fourth finding. The rows above stay within 560 cycles
with them.

Since commit 81a149f the run extractor drives lane 1, and the top level and
the stream bench connect it. The stream bench checks the runs of both lanes
against their rows, and every one matches. Its worst rows, 40 of each base
case and 24 of each file case, change as below, and the top-level bench
passes its eleven tests.

.. list-table:: Worst stream-bench rows, lane 1 tied low and connected
   :header-rows: 1

   * - case
     - tied low
     - connected
   * - split-then-wide (``zigzag``)
     - 583
     - 482
   * - right, right, left
     - 578
     - 492
   * - packed row (review of the rate plan, finding 2)
     - 579
     - 558
   * - a run-end cluster in every 512-pixel group (``sparse``)
     - 578
     - 492
   * - merges beside new components
     - 698
     - 564
   * - frames of four or six rows
     - 716
     - 597
   * - bridges (finding 3), ``op_bound``, ``extractor_slow``, frames of two
       rows
     - 579, 672, 634, 716
     - unchanged

Find depth
----------

A label in the run list was a root when it was written, so a find walks
only the merges made since then, in the rest of that row and in the current
row. A merge links two roots of one colour, and each is decided by the find
of a previous-row entry of that colour. The first such find of every
component of the new row links nothing, and a row of 280 runs has at most
140 entries of one colour, so a row makes at most 139 merges of each colour.
A find therefore takes at most ``2 x 139 = 278`` steps. Path compression and
the alias table only shorten a walk, and compression is skipped when the
write queue has little room, so the bound holds without them. The unit bench
fails a find of more than 278 steps.

Union by open runs does not halve the depth at each level as union by size
would, because the count of the active root falls again as its own entries
are taken. In the bench's find chain a
wide run first takes a U-shaped component's left leg, with two open runs
(the wide run and the right leg), and then the teeth of 45 components of
three teeth each. Each component outnumbers the active root and wins, and
its last two teeth bring the count back to two. The run under the right leg
then finds the first label at the bottom of a 45-step chain. The row takes
453 cycles for 273 ops, 90 of them for the chase (run ``tracker-bench``).
The deepest single find of a legal row thus lies between 45 and 278 steps.
At two cycles a step, a find of 278 steps alone would take 556 cycles.

The chase steps of a whole row are not bounded by this argument. The most
measured are 69 in a row of the joined traces, 68 in the nested traces, 45
in the find chain and 12 in 1,000 random 280-run rows.

Back-pressure, lag and frame ends
---------------------------------

The tracker takes a run only when its sequencer is ready, so a slow row
holds the run stream and the rows wait in the row buffer. A row is finished
when the sweep, the op buffer and the resolver are empty and no closure is
still queued, and ``run_count`` then pulses with the row's run count. After
a row marked as the frame's last, the tracker runs the closing pass over
that row's run list. Every entry retires as an end, so every open component
closes with the last row as ymax and border set. ``frame_done`` and
``ev_frame_done`` pulse when the last closure has left. A pass takes about
one cycle per run of the last row, plus one per flush of a word that is not
active, plus ten cycles of row change, because ST then takes one read per
closure and a read and a write per flush. After a 280-run row a pass takes
291 to 430 cycles (section Per-line access counts), so back-to-back frames
add up to about 430 cycles of backlog at each frame change. A row that
starts a frame while the previous frame is still open runs the closing pass
first.

Frames never overlap in the tracker. It takes runs only while it works on a
row, which it starts from idle, and it returns to idle after a frame's
closing pass only with ``frame_done``. No run of frame ``F + 1`` is
therefore taken, and no closure of it sent, before the ``frame_done`` of
frame ``F``. The pass ends only when no closure is pending, and
``comp_valid`` is registered from the close, so a frame's last closure
leaves at least one cycle before its ``frame_done``. The classifier relies
on both: it frees the frame's settings copy and ends a lag drop window at
``frame_done``, after the frame's last closure has been classified.

A new run that finds no free label waits for the scanner, and a row change
waits while the label sweep lags 30 row changes behind, as section Labels
bounds. In the stream bench at commit 31f689a a row of 140 new copper
islands under an all-bare row takes at most 306 cycles with no label wait.
With attempt 3 the same row waited 215 cycles for labels and took 511
(run ``tracker-rate-3``).

The tracker keeps the line rate only on average, and the 2,250-cycle
backlog margin of the specification absorbs the rest until TRACK_LAG. These
add backlog:

- rows over 560 cycles, of which section Rate changes lists the legal
  classes and the rows that the margin survives,
- label waits, at most 3,824 cycles in a row by the argument of section
  Labels, and at most 54 measured,
- row changes held by a lagging label sweep, at most 640 scanner visits
  over any 30 row changes,
- a closing pass at every frame change, 291 to 430 cycles after a 280-run
  row.

Short frames make the last one bind, because the pass comes once per frame
and the frame's lines bring only 560 cycles each. From the figures above we
estimate that one-row frames of 280 runs need about 290 cycles for the row
and 290 for the pass, 580 against 560, and reach TRACK_LAG after about 112
frames. Two-row frames whose second row is a split-then-wide row need about
``290 + 569 + 430 = 1,289`` cycles against 1,120 with one op a cycle and
reach it after about 13 frames. The own check of section Verification runs
these stretches, and the tracker sets no minimum frame length of its own.

Size and timing
---------------

Synthesis with yosys (``read_slang``, ``synth -flatten``) to the
slow-corner SG13G2 library, with the SRAM wrappers as black boxes, gives the
figures below for one run an op (commit 16e8d3a) and two runs an op (commit
a12ebec). They are estimates, before scan insertion, placement and sizing.
An earlier run of this estimate gave 14,263 cells and 2,703 flops for one run
an op.

.. list-table:: Cell estimate
   :header-rows: 1

   * - part
     - one run an op
     - two runs an op
   * - whole tracker, flattened
     - 14,441 (2,551 flops, 0.249 mm2)
     - 16,543 (2,733 flops, 0.275 mm2)
   * - ``tracker_statistics``
     - 5,353
     - 5,353
   * - ``tracker_resolver`` with two ``tracker_forward``
     - 6,519
     - 6,733
   * - ``tracker_sequencer``
     - 2,620
     - 4,591

The sequencer takes most of the growth. Its window has eight entries, each
of which can be loaded from two places further along or from either run of a
packed word.

For timing we keep the wrappers and read the macros' slow-corner Liberty
views. OpenSTA on that netlist, with high-fanout nets buffered by
``repair_design -pre_placement`` and no placement, gives a worst
register-to-register arrival of 7.18 ns against 8.25 ns available (7.11 ns
for one run an op). The worst path runs from stage 2's pair flag through the
lane select and the active roots into the decided-write registers. The find
loop is unchanged. Its path into PT's port A address has 4.03 ns of slack in
both builds, and into the enable 3.32 ns (3.26 ns). With the run lanes
driven from flops 0.5 ns after the clock, the pair decision reaches the
window registers at 5.31 ns and ``run_ready`` leaves at 2.97 ns.

Verification
------------

The unit testbench ``tests/unit/tracker_tb.sv`` drives the full-size RTL
with runs from ``tests/unit/tracker_ref.py``, whose images are narrow but
whose last run of every row reaches column 8191. The script computes every
component of each frame directly from the rules, and the bench checks every
closure (fields, frame, and that it leaves before the row after the
component's last row is finished), the frame parity of ``frame_done`` and
each row's ``run_count``. It also checks that each timed 280-run row of the
directed cases takes at most 560 cycles. The kit SRAM models run with the
wrapper's collision assertion armed.

The directed cases are the ones in the table above, plus a comb of islands,
a one-row frame, two cases of label reclaim and a held word that is
relabelled and then flushed (section Held statistics words). In the first, 44 finds walk
two links in the row after their merge and rewrite their first word, and
the bench checks that every rewritten word carries its label's merge
epoch. In the second, a label closed from the statistics unit's active word
is issued again to a one-pixel island, with no merge in between. The bench
counts such reissues, and each island must close with its own fields. A
build whose compression writes the current epoch fails 44 compression and
44 age checks, and a statistics unit that keeps a closed active word reports
two islands with the old component's ymin and border.

Sixty random frames of 1 to 30 rows, with random gaps in the run stream,
follow the directed cases, and every seventh of them ends without its
last-row mark, so that the next frame's first row closes it. One run takes
about one second.

After them, a last case has eight rows of one-pixel islands, each of which
starts a component. In these rows the bench holds the statistics unit for 32
cycles after an op with a new run is issued, so the request ring fills up to
what the resolver reserved for the ops in flight. The hold forces the unit's
own ``blocked`` signal, which the unit raises itself for a few cycles at
most, so the case checks that reservation rather than a load that the ports
can bring (run ``mutants-4``).

With seeds 1 to 7 at commit 31f689a, every closure matches and is on time,
every row count matches, and every label age and compressed epoch is right.
Each seed makes 47 to 62 compressions and issues 44 to 56 labels again after
a closure from the active word. Every timed row passes except 40: the 23
split-then-wide rows at 568 or 569 cycles, 15 right, right, left rows at up
to 570, and 2 rows of merges beside new components at 690 cycles, which
load ST with a read for every merge and a write for every new component. In
the long set, with the halves swapped every three rows, 1,002 such rows
average 416.8 cycles and never use the margin up.

The stream testbench ``tests/unit/stream_tb.sv`` (section Rate changes)
times rows through the extractor. It runs 40 rows of each of its ten
patterns in the unit benches, and ``+rows=1000`` gives the stretches of
section Rate changes. It checks every run against its row, and fails on a
row over 560 cycles and on TRACK_LAG. The run check was seen to fail on an
extractor that skips every group but the first. The bench does not check
closures, which the unit and top-level benches do.

The own check ``tracker_row_budget`` (``make tracker-budget``, a step of
``make signoff``) runs both benches on the rows of table Per-row bounds with
two runs an op. ``tracker_ref.py`` draws each case once, as run frames for
the tracker bench and, with ``--stream``, as 8192-pixel rows for the stream
bench. The stream bench runs its own patterns, the new cases and the
directed cases above for 1,000 rows each, and the frames of one to six rows
for 1,000 frames each. The tracker bench runs its long set one stretch at a
time. Both benches fail a find of more than 278 steps, a row or closing pass
with more than 278 chase steps for each run of the row above, and a row with
more than 3,824 label-wait cycles, or 6,624 in a frame's first row. The check
prints the worst row, the pace and the rows before TRACK_LAG of every case,
and passes only when no row takes more than 560 cycles and no case reaches
TRACK_LAG.

The new cases are these.

* Op-bound rows, in which each run with a find is followed by a new run and
  a pure split that ends the taken entry, so that no two runs pair. The row
  takes 466 ops (commit 0f29e68), the most that the pairing rule allows. The
  table's 490 counts a block of ``L`` runs as ``L / 2 + 1`` ops, which a
  block of one run never reaches.
* Merges that alternate colours, 93 in a row, each moving the statistics
  unit's active word.
* A merge chain of 11 roots under nine nested U traces, walked once for each
  trace's right leg, 107 chase steps in one row.
* A colour change at the start of every 128-pixel group ahead of a wide last
  run over 279 one-pixel entries.
* Back-to-back frames of one to six split-then-wide rows, and dense random
  rows.
