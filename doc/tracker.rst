Connectivity tracker design note
================================

The connectivity tracker links the runs of each row to the runs of the row
above and reports every component of a frame once, when it closes. Copper is
8-connected and bare 4-connected, as the specification states in section
Connectivity rules. The tracker takes the run stream from the run extractor,
processes one row at a time against the previous row's run list, and sends
one closure per component, of both colours, to the defect classifier.

We keep the memories busy in parallel and handle one op per cycle:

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
kind of access per row. Entry ``j`` of a row sits at address ``j``. Runs tile
the row with alternating colours, so an entry needs no start column and no
colour. The start is the previous end plus one, and the colour alternates
from a per-list register written with the row's first run.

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

The sequencer keeps a window of up to six previous-row entries, fetched one
per cycle, and holds one current run. Because both rows tile the columns,
the entries that a current run ``c`` must examine are consecutive, and every
examined entry of ``c``'s colour connects to it. For each examined entry
``e`` the sequencer needs only two comparisons of last columns:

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
the op buffer. An op holds at most one find, which is needed for two events
only: the first connection of an entry and the retirement of an untaken
entry. Every previous-row run therefore costs exactly one find. A connection
to an entry already taken needs no find, because that entry's root is always
the root of the last run of that colour (the runs between them lie over the
same entry). A run that ends its examination without any connection starts
a new component.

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
     - [12] frame generation, [11:10] row epoch, [8:0] parent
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
epoch and frame generation. A find that took two or more steps writes the
root into its first label when the write queue has room. A four-entry alias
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
into an eight-entry ring. The statistics unit keeps one active word in
registers and processes the ring in order, with reads returning two cycles
later.

.. list-table:: Statistics requests
   :header-rows: 1

   * - request
     - event
     - ST accesses
   * - new
     - a run starts a component
     - 1 write (ymin, empty extent)
   * - merge
     - a root is linked under another
     - 1 read of the loser; 1 write-back and 1 read when the active word
       changes to the winner
   * - flush
     - an end whose component stays open
     - none when the root is active, else 1 read and 1 write
   * - close
     - an end that brings the count to zero
     - none when the root is active, else 1 read

A flush of a word that is not active is a read, an add and a write of the
same address two cycles later. That write cycle belongs to the flush, and
no other access to its address may be issued before it, so ST needs no
forwarding register. The closure record takes ymax from the row before the
one being processed, or the frame's last row in the closing pass. Border is
set when xmin is 0, xmax is 8191, ymin is 0, or the component is closed by
the closing pass.

Labels
------

There are 512 labels. A linked label is still referenced by the run list
entries written before its merge, which are read during the next row, so it
becomes free two rows after its merge, or at once after its frame ends. A
root whose component closes has no reference left, so it goes back to the
free list one cycle after its closure. A scanner finds the other free labels.
It reads PT words in turn on whichever port is idle, forwards them like a
find, and puts every free or reclaimable label into the eight-entry free
list. A word is reclaimable when it is linked and either its generation
differs from the current frame's or its epoch is two or three rows old. The
scanner skips labels already in the list and the two active roots. After
reset the resolver writes every PT word free, which takes 512 cycles, and
the tracker holds ``run_ready`` low until then.

Because an end is detected when the sweep passes the component's last
previous-row run, a component closes within the row after its last row, and
its label is reused in that same row. With the colours of a row inverted
below it, every bare component of the upper row closes while the bare runs
below take new labels, so about 140 plus 140 labels are live, and each
closed label serves the next new run.

Per-line access counts
----------------------

The table gives, for the slowest row of each directed case in the unit
bench, the accesses of each memory during that row. Every memory port has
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

A row takes about one cycle per op, two more per chase step, and ten cycles
of row change. The ops of a row are one per previous-row run, plus one for
each run that starts a component and one for each pure split. No two
neighbouring runs can both start components, since a copper run and the
bare run beside it cannot both miss the row above, and each pure split
follows a new run, so a row has at most 280 + 139 + 139 = 558 ops.

The split-then-wide row reaches that bound. Its rows alternate between 279
one-pixel runs over a single wide run and one wide run over 279 one-pixel
runs, so the runs of a row and the finds of the row above cannot overlap in
time. It takes 569 cycles, 9 more than a line, so a long stretch of such
rows builds a backlog of about 9 cycles a line. The 2,250 cycles of backlog
margin in the specification, section Throughput, cover about 250 such rows.
Every other case, and every row of 280 random runs that we have run, stays
below 500 cycles.

The op slot is not alone in binding these rows. Traces show that the run
list gives one entry a cycle, the stream gives one run a cycle and ST takes
one access a cycle, and each of these sets a floor near 560 together with
the op slot (section Rate changes gives the phases):

- with the wide run first, the last entries above are read only after about
  cycle 280, and each of the 279 short runs that follow needs its own
  run-list write, so the row takes at least 560 cycles even with no head
  latency;
- with the wide run last, 279 runs stream in while the sweep holds only
  about five of the entries that the wide run needs;
- a third 280-run row of the pattern right, right, left, whose wide run
  meets 279 entries with distinct roots, needs 139 merges and 139 closures
  after about cycle 281, which is 278 ST reads on a single port, and takes
  570 cycles.

Folding repeated labels into one op and a deeper sweep window brought the
second case to 541 cycles in an experiment, but not the first or the third.
Reaching 560 for every legal row needs more memory bandwidth (a third run
list, run lists split by entry, two runs a cycle from the extractor, or an
ST prefetch). We keep the miss listed until the changes of section Rate
changes are built.

Rate changes
------------

The rows above 560 cycles are not limited by one memory. Cycle traces of
the unit bench at commit 68b3b06 show that each of them runs in two phases
of about 280 cycles, one after the other. In each phase the op slot issues
an op in every cycle, and one other resource is also busy in every cycle.
The two phases use disjoint resources, so the row costs their sum plus the
row change. The traces used the split-then-wide rows of the bench and rows
of the pattern right, right, left built from the same two rows.

.. list-table:: Phases of the slow rows, commit 68b3b06
   :header-rows: 1

   * - case
     - cycles
     - first phase
     - second phase
   * - wide run last (left row under right row)
     - 569
     - 279 short runs under one entry, one run a cycle: stream, RL write
       and op slot busy in every cycle
     - 280 entries under the wide run: RL read, PT port A and op slot busy
       in every cycle, ST and PT port B half busy
   * - wide run first (right row under left row)
     - 568
     - 280 entries under the wide run: RL read, PT port A and op slot busy
     - 279 short runs under one entry: stream, RL write and op slot busy
   * - right, right, left (left row under two right rows)
     - 569 to 570
     - as for the wide run last
     - as for the wide run last, and ST busy in every cycle with 279 reads
       (139 merges of stripes into the wide bare run, 140 closures of the
       copper stripes)

In every one of these rows the stall counters of the bench (write queue,
ST requests, labels, pipeline) and the chase count stay at zero. The
remaining 10 or 11 cycles are the row change: 2 for the resolver to drain
after the last op, 4 until the row is finished, 2 until the next run is
taken and 4 until the window holds the first entry.

It follows that a faster op slot alone gains nothing, and that hiding the
row change alone gives 557 to 559 cycles, with no room for a chase step or
a label wait. A row reaches 560 with margin only when one of its two phases
runs at two items a cycle in all of its busy resources. ST has one port and
carries 279 reads in the second phase of the third case, so that phase
cannot be halved. We therefore halve the phase of short runs first.

Packed run-list words
~~~~~~~~~~~~~~~~~~~~~

Both attempts below need two run-list entries in one access, and the run
lists must stay one per row, on alternating rows. We use the idle bits of
the run-list word for this. A run that needs no find either starts a
component or connects only entries already taken, so it takes in no
pending fields, and its pending area and extent are its own length and
columns. Its entry is fully given by its last column and its label, and two
such consecutive runs share one word.

.. list-table:: Packed run-list word
   :header-rows: 1

   * - bits
     - field
   * - 63:51
     - last column of the first run
   * - 50:42
     - label of the first run
   * - 41:29
     - last column of the second run
   * - 28:26
     - zero
   * - 25:13
     - 8191, which marks the word as packed
   * - 12:0
     - label of the second run, zero-extended

A plain entry always holds pending xmin no greater than pending xmax, so a
word whose xmin field is 8191 and whose xmax field is below 8191 is packed.
The run lists are read and written in order only, so a word's address is
its index in the row, not the index of its entry. A row has at most 280
words, and a row of 280 runs whose runs need no find has about 140. The
reader gives the sequencer one or two entries a read, and fills in the
pending fields of a packed entry from its columns.

First attempt: two runs a cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The extractor's change search finds the first and the second colour change
of its 32-bit word in one cycle, and emits two runs when both ends lie in
that word. Its run FIFO takes and gives up to two runs a cycle, and the
stream carries a second run end with its own valid. The sequencer holds two
current runs.

An op may complete a second run, the run after its own, when neither run
needs a find. Such a run starts a component or connects only entries
already taken. An op still holds at most one find, so stage 2, the
union-find loop and PT port A are unchanged. The two runs of an op have
opposite colours, so each active root gets at most one change from the
second run: plus one open run for a touched connection, or a new root for
a new run. Two neighbouring runs cannot both be new, so an op allocates at
most one label.

.. list-table:: Added op fields
   :header-rows: 1

   * - field
     - meaning
   * - second run
     - the op also completes the next run
   * - second new
     - that run starts a component
   * - second touched
     - that run's first connection is an entry already taken

The resolver writes both runs as one packed word, and can decide two PT
writes in one op (a new root and a first-run write). Both
enter the eight-entry write queue through their own decided-write
registers, and port B still issues one write a cycle. When the queue is
full the op buffer holds, as today. In a phase of short runs port B is busy
in about every cycle, so the label scanner reads on port A, which that
phase leaves idle. Every ST request of a new component still takes one ST
write, now up to one a cycle.

Every previous-row entry still costs one op with a find. Runs without a
find are completed two to an op, so a block of ``k`` such runs between
runs with finds costs ``(k + 1) / 2`` ops, and the blocks of a row cost at
most ``(280 + 1) / 2`` ops together. A row therefore has at most 280 + 141
= 421 ops. With the row
change this leaves about 129 cycles of the line for chase steps, label
waits and ST back-pressure.

.. list-table:: Expected accesses in the slow rows, first attempt (estimates)
   :header-rows: 1

   * - case
     - ops
     - cycles
     - RL word reads / writes
     - PT finds / writes
     - ST reads / writes
   * - wide run last
     - 420
     - about 431
     - 141 / 141
     - 280 / 280
     - 139 / 139
   * - wide run first
     - 420
     - about 431
     - 141 / 141
     - 280 / 280
     - 139 / 139
   * - right, right, left
     - 420
     - about 433
     - 280 / 141
     - 280 / 417
     - 279 / 139

We estimate about 2,500 more cells: the extractor's second search and FIFO
port (about 500), the sequencer's second run (about 700), the op fields
(about 80 flops), the resolver's second write paths (about 600) and the
packing and unpacking of run-list words (about 400). The
union-find loop keeps its registered word, 9-bit compare and address
select. The new logic sits on the resolver's decided-write path, which is
the worst path today at 7.0 ns of 8.25 ns, so the second run's PT write
gets its own register rather than a wider mux into the existing one.

Second attempt: two entries a cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This attempt halves the phase of entries instead, and keeps one run a
cycle. The resolver packs two runs into one word by holding the first for a
cycle, so the window fills with two entries a read where the row above was
packed, and the sequencer examines two entries a cycle. An op holds one find and may fold in one more
entry of the same colour whose stored label equals that of the last entry
of that colour examined in the row. Both labels lead to the same root, so
the folded entry needs no find. It counts as a later connection to that
root (open runs minus one), or as an end of it when it retires untaken
(open runs minus one, terminals plus one).

In both split-then-wide cases every other entry of the entry phase carries
the label of the run it was split from, so the entry phase takes 140 ops
and each row about 430 cycles. In the third case the 280 entries are
stripes with distinct labels. It keeps 280 finds and 279 ST reads after
the wide run, and stays at about 570 cycles, or about 565 with a second
find port, because ST binds. We estimate about 1,300 more cells, and the
sequencer's comparison path gets deeper, since the decisions for two
entries are chained in one cycle.

Order and tests
~~~~~~~~~~~~~~~

We build the first attempt first, because it is the only one whose
estimate brings all three cases below 560 and it leaves the union-find loop
as it is. Overlapping the row change (taking the next row's first run and
filling its window while the resolver drains) saves up to 11 cycles in
either attempt and is added last. The unit bench gets the right, right,
left pattern as a directed case, a stretch of 1,000 consecutive rows of each
slow pattern and random 280-run rows, and its timed-row check counts chase
steps and label waits. We have no bound yet on the ST accesses of a row.
The largest measured is 418, in the third case.

Find depth
----------

A label in the run list was a root when it was written, so a find walks
only the merges made since then, in the rest of that row and in the current
row. Union by open runs keeps the growing component as the parent. The
traces case (each trace joined to the next, labels in any order) gives
depth one, and a comb whose teeth each join a new island, which builds a
chain of 46 when the first-found root is kept, gives no chase at all. Path
compression and the alias table then bound the repeated cost of a deep
label to about one walk. We have no closed-form bound on a single find. The
largest count that we measured is 69 chase steps in a row, in the traces
and nested cases, and it costs about 140 cycles of those rows' margin.

Back-pressure, lag and frame ends
---------------------------------

The tracker takes a run only when its sequencer is ready, so a slow row
holds the run stream and the rows wait in the row buffer. A row is finished
when the sweep, the op buffer and the resolver are empty and no closure is
still queued, and ``run_count`` then pulses with the row's run count. After
a row marked as the frame's last, the tracker runs the closing pass over
that row's run list. Every entry retires as an end, so every open component
closes with the last row as ymax and border set. ``frame_done`` and
``ev_frame_done`` pulse when the last closure has left. A pass takes one
cycle per run of the last row, plus two per flush, so back-to-back frames
add up to about 430 cycles of backlog at each frame change. A row that
starts a frame while the previous frame is still open runs the closing pass
first.

If no label were free, a new run would wait for the scanner. In every case
above the wait stayed below 80 cycles in a row, and no row ran out of
labels. We have not proved a bound on the live labels for every legal image.

Size and timing
---------------

Synthesis with yosys to the slow-corner SG13G2 library, with the SRAMs as
black boxes, gives the figures below. They are estimates, before scan
insertion, placement and sizing.

.. list-table:: Cell estimate
   :header-rows: 1

   * - part
     - cells
   * - whole tracker, flattened
     - 14,263 (2,703 flops, 0.25 mm2)
   * - ``tracker_statistics``
     - about 5,400
   * - ``tracker_resolver`` with two ``tracker_forward``
     - about 6,200
   * - ``tracker_sequencer``
     - about 2,550
   * - ``tracker_op_buffer`` and row control
     - about 830

OpenSTA on that netlist, with high-fanout nets buffered but no placement,
gives a worst register-to-register arrival of 7.0 ns against 8.25 ns
available. The worst path runs from stage 2's address through the
forwarding and the merge arithmetic into the decided-write registers. The
find loop into PT's address and enable pins has at least 3.2 ns of slack.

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

The directed cases are the ones in the table above, plus a comb of islands
and a one-row frame. Sixty random frames of 1 to 30 rows, with random gaps
in the run stream, follow them, and every seventh of them ends without its
last-row mark, so that the next frame's first row closes it. One run takes
about one second.

With seeds 1 to 14, every closure matches and is on time, every row count
matches, and every timed row passes except the 23 split-then-wide rows,
which take 568 or 569 cycles each as described above.
