Rule-check engine specification
===============================

The rule-check engine is the part of an automated optical inspection
processor that checks a bare printed circuit board against its design rules
without CAD data. It takes the binarized image of one line-scan camera, 16
pixels a cycle, flags width and spacing faults pixel by pixel, and reports
islands, pinholes and spurs as 64-bit defect records. We build it as one flat
block on IHP SG13G2, closed at 8.50 ns (117.6 MHz), with about 31,000
standard cells and ten kit SRAMs.

Two pipelines share a row buffer. The probe pipeline keeps the twelve
previous rows of 8,192 pixels, forms a window of 13 rows around each centre
row and tests a ring of points around every pixel. The connectivity pipeline
reads each row back from the row buffer during the next line, cuts it into
copper and bare runs, links the runs into components with a union-find label
table, and classifies each component when it closes. An AXI4-Lite register
file holds the radii, thresholds and enables, and reads the core's counters
and status.

The ports, the stream protocols and the registers are given in the
*Rule-check engine interface*, and the design of the connectivity tracker in
the *Connectivity tracker design note*. This note gives the rules behind
them, the design of the rest of the block, and its floorplan, clocking and
timing plan.

We keep one level. At about 31,000 cells and ten macros the flat block
places in minutes, and a partition would add boundary budgets, abstract
views and a split of the IR-drop budget for no gain. The whole static IR-drop
budget therefore belongs to this level.

Units
-----

The plan column gives the counts that the floorplan was sized with. The
estimates come from yosys with the slow-corner library and the SRAMs as
black boxes, before scan insertion and timing repair. The last column is
the project's synthesis of release 1.2, also before scan, with each SRAM
wrapper's few cells counted in its unit.

==========================  ======  ================  ===========  ==============================================
unit                        plan    estimate (yosys,  synthesis,   function
                                    before scan)      release 1.2
==========================  ======  ================  ===========  ==============================================
``pixel_input``             600     226               170          registers the beat, applies the line and frame
                                                                   rules
``line_sequencer``                  1,664             1,342        row tags, output slots and the drain
``row_buffer``              1,500   2,785             1,675        RB0 to RB5, slot rotation, reads, read-data
                                                                   registers
``probe_window``            1,500   660               2,662        13 rows by 28 columns (16 plus 6 on each side)
``probe_array``             7,500   1,586 at 24       1,338 at 20  16 probes of ``RING_POINTS`` points, radius by
                                                                   centre
``flag_output``             400     101               109          centre-row pixels with their flags
``run_extractor``           1,500   3,151             5,803        reads the previous row back, cuts it into runs
``connectivity_tracker``    10,500  14,263            14,311       overlap, union-find, statistics, closure,
                                                                   labels
``defect_classifier``       3,500   3,379             2,808        island, pinhole and spur tests, defect FIFO
``register_file``           2,500   1,997             2,484        AXI4-Lite slave, settings, counters, interrupt
wrappers and top level      500                       755          clock gate, reset synchronizers, ports
==========================  ======  ================  ===========  ==============================================

The plan counted the output schedule in ``pixel_input``. The estimates add
up to 29,812 cells without the wrappers, against 30,000 planned. The probe
array is the only unit that depends on ``RING_POINTS``, and the same
synthesis gives it 1,084 cells at 16 points and 1,907 at 32.

The planned count is now 33,500 cells, the synthesis of release 1.2
(33,457 cells). Release 1.1 gave 37,995 and release 1.0 33,088. Release 1.1
added the tracker rate of section Throughput and the LAG_FRAME and LAG_ROWS
registers, and the outline fixed at RTL freeze then held 55.6% at the
floorplan. Release 1.2 keeps every function and cuts the area in two ways
(run ``area-2``). Groups of flops that share an enable are clocked through
clock gates, so they lose the multiplexer that held their value (section
Scan and clock gating), and synthesis may drop registers that are constant
or equal to another from reset on and shape the logic between registers
freely. The starting utilization is now 54.6% (section Floorplan).

Probe rule
----------

Every pixel of a centre row is tested against a ring of ``N`` points, where
``N`` is the parameter ``RING_POINTS`` (20 by default, even, 16 to 32; the
plan's 24 gave 31,422 cells and 20 gives 31,024, nearest the planned 31,000). For a
centre pixel at column ``x`` of row ``y`` with value ``v`` (1 for copper, 0
for bare), the radius ``r`` is the width radius when ``v`` is 1 and the
spacing radius when ``v`` is 0. Both radii lie between 3 and 6 and come from
the settings of the centre row's frame.

Ring point ``k`` (0 to ``N - 1``) lies at ``(x + dx_k(r), y + dy_k(r))``,
with positive ``dy`` toward later rows and positive ``dx`` toward higher
columns. Points ``k`` and ``k + N/2`` form an opposite pair. Let ``p(k)`` be
the pixel at point ``k``. A point outside the image reads as bare, which
covers a column below 0 or above 8191 and a row that does not exist, lies
outside the centre row's frame or belongs to another frame. The flags are::

   width   = v     and  OR over k < N/2 of ( not p(k)  and  not p(k + N/2) )
   spacing = not v and  OR over k < N/2 of (     p(k)  and      p(k + N/2) )

Ring offsets
~~~~~~~~~~~~

The offsets are computed in integers, so that the reference model and the
RTL agree bit for bit. The RTL evaluates the routine as a constant function
at elaboration. All intermediate values are signed 64-bit integers, and
``div`` is integer division of non-negative values.

#. Reduce the angle to quarter turns, with ``m = (4k) mod (4N)``, quadrant
   ``q = m div N`` and remainder ``e = m mod N``.
#. Scale the angle within the quadrant to radians in Q30, with
   ``x = (6746518852 * e) div (4N)``, where 6746518852 is
   ``round(2 pi 2^30)``.
#. Let ``x2 = (x * x) >> 30``. Sum the Taylor series in Q30. Cosine starts
   at ``2^30`` and takes terms up to ``x^14``, sine starts at ``x`` and takes
   terms up to ``x^15``. Each term is
   ``t_n = ((t_(n-2) * x2) >> 30) div ((n - 1) n)``, and the terms are added
   with alternating signs, the first one subtracted.
#. Rotate by the quadrant. With ``(c0, s0)`` the sums, quadrant 0 gives
   ``(c0, s0)``, quadrant 1 ``(-s0, c0)``, quadrant 2 ``(-c0, -s0)`` and
   quadrant 3 ``(s0, -c0)``.
#. Shift arithmetically right by 10 to Q20, giving ``C`` and ``S``.
#. ``dx = (r C + 2^19) >> 20`` and ``dy = (r S + 2^19) >> 20``, with
   arithmetic shifts (rounding half up).

For the default 20 points the routine gives these offsets ``(dx, dy)``
(``python3 -m model.ring --points 20`` prints them).

====  ========  ========  ========  ========
k     r = 3     r = 4     r = 5     r = 6
====  ========  ========  ========  ========
0     3, 0      4, 0      5, 0      6, 0
1     3, 1      4, 1      5, 2      6, 2
2     2, 2      3, 2      4, 3      5, 4
3     2, 2      2, 3      3, 4      4, 5
4     1, 3      1, 4      2, 5      2, 6
5     0, 3      0, 4      0, 5      0, 6
6     -1, 3     -1, 4     -2, 5     -2, 6
7     -2, 2     -2, 3     -3, 4     -4, 5
8     -2, 2     -3, 2     -4, 3     -5, 4
9     -3, 1     -4, 1     -5, 2     -6, 2
10    -3, 0     -4, 0     -5, 0     -6, 0
11    -3, -1    -4, -1    -5, -2    -6, -2
12    -2, -2    -3, -2    -4, -3    -5, -4
13    -2, -2    -2, -3    -3, -4    -4, -5
14    -1, -3    -1, -4    -2, -5    -2, -6
15    0, -3     0, -4     0, -5     0, -6
16    1, -3     1, -4     2, -5     2, -6
17    2, -2     2, -3     3, -4     4, -5
18    2, -2     3, -2     4, -3     5, -4
19    3, -1     4, -1     5, -2     6, -2
====  ========  ========  ========  ========

Note that opposite points are not exact mirrors where ``r C`` or ``r S`` is
exactly half a pixel, because rounding half up moves both toward higher
values. At 20 points no offset falls on a half pixel, so the pairs above are
exact mirrors. At 24 points and radius 3, point 2 lies at (3, 2) and point
14 at (-3, -1), since 3 sin(30 degrees) is 1.5. Every offset stays within 6 in both directions, so
a window of 13 rows and 6 columns on each side of a beat holds every ring
point at every radius.

Pixel pipeline
--------------

The window is always built for radius 6, so the radius changes no stage and
no latency. An output line is a slot that starts at cycle ``S`` (see Output
slots and the drain). Its centre row and the eleven other stored rows come
from the row buffer, and the newest window row, when it is the line being
received, comes from the input. Beat ``b`` of the slot passes these stages.

=====================  ===================  ======================================
stage                  cycle                work
=====================  ===================  ======================================
pins                   ``S + b``            input beat ``b`` of the line that
                                            owns the slot
input register         ``S + b + 1``        beat registered, gaps filled with
                                            bare, row buffer reads requested
SRAM read              ``S + b + 2``,       macro read, capture flop, hold
                       ``S + b + 3``        register
row alignment          ``S + b + 4``        13 rows of beat ``b`` presented, the
                                            input row delayed three cycles to
                                            match
look-ahead             ``S + b + 5``        beat ``b`` held while beat ``b + 1``
                                            brings the 6 columns east of it
window                 ``S + b + 6``        13 by 28 window registered
probe                  ``S + b + 7``        width and spacing flags of 16 pixels
                                            registered
output register        ``S + b + 8``        ``pix_out_*`` driven
=====================  ===================  ======================================

The pipeline delay is therefore D = 8 cycles, the whole of the 8 cycles
that the latency limit allows (see Output slots and the drain), so the probe
path has no spare stage. The row buffer's reads start with the slot, from
``S + 1``, so their three cycles lie in the pixel path, and the input row is
delayed to meet them.

The window and probe stages advance on every beat of a line and on one more,
a bare pad beat inserted in the cycle after beat 511. The last beat of a
line therefore needs no following input, and its east neighbours read as
bare. The west neighbours of beat 0 are cleared at the start of each line.

Lines and frames
----------------

A line is 512 beats of 16 pixels, and bit ``i`` of beat ``b`` is column
``16b + i``. The lines of a sequence start exactly 560 cycles apart, the
camera's line period, which leaves 48 idle cycles between lines. The
``pixel_input`` unit decides for every line mark whether the line is
accepted, and it keeps the beat positions by cycle, not by a count of valid
beats.

* Beat ``b`` of an accepted line is the cycle ``L0 + b``, where ``L0`` is the
  cycle of its line mark (``pix_in_line`` with ``pix_in_valid``).
* Each cycle from ``L0 + 1`` to ``L0 + 511`` without ``pix_in_valid`` gives a
  bare beat and sets LINE_GAP. A short line thus reads as bare after its
  last beat.
* ``pix_in_valid`` without a line mark outside the cycles ``L0`` to
  ``L0 + 511`` of an accepted line is ignored and sets LINE_LONG, provided a
  line has been accepted since the last core reset. A long line is the usual
  cause.
* A line mark less than 560 cycles after the previous accepted mark is
  ignored with its beats and sets LINE_EARLY.
* When no mark is accepted at ``L0 + 560``, the sequence of lines ends there,
  the frame ends and the drain starts. A later line must start a new frame,
  and a line mark without ``pix_in_frame`` is ignored with its beats and sets
  LINE_ORPHAN. After a core reset, lines are ignored in the same way until a
  line with a frame mark arrives.
* A line mark with ``pix_in_frame`` starts a new frame, and its row is row 0
  of that frame. Rows are numbered 0, 1, 2 within a frame, in 12 bits,
  saturating at 4095. A frame mark at ``L0 + 560`` also ends the previous
  frame, and the two frames share one sequence.

An ignored mark (early or orphan) takes with it the valid beats of the next
511 cycles. Those beats set no LINE_LONG, and those that fall in an accepted
line's cycles ``L0 + 1`` to ``L0 + 511`` stay that line's beats. An ignored
mark in those cycles is itself that line's beat, with its data. A mark inside
the ignored stretch is judged by the same rules.

Every accepted line gets a row index ``n`` that counts all accepted lines of
all frames and wraps. The row buffer and the tracker use ``n``, and the frame
row number is used for the records and the frame edge.

The period is exact because of the drain. A new frame that starts after a
sequence has ended is received while the drain's made lines still read the
rows before it (see Output slots and the drain). With every period at 560
cycles, line ``j`` of the new frame arrives at least one cycle after made
line ``j + 1`` starts, and made line ``j + 1`` is the last one that reads the
row which line ``j`` overwrites. The new line therefore writes each word at
least two cycles after the made line has read it. A shorter period would let
the new lines overtake the drain and overwrite rows that made lines still
have to read.

Output slots and the drain
--------------------------

Each stored row is output exactly once as a centre row ``c``, with window
rows ``c - 6`` to ``c + 6``. An output line is one slot of 512 beats, and
beat ``b`` of the centre row leaves in cycle ``S + b + 8``, where ``S`` is the
cycle at which the slot starts. ``pix_out_valid`` is high in exactly those
512 cycles.

* When the input lines ``c + 1`` to ``c + 6`` all continue the sequence of row
  ``c``, row ``c`` is output in the slot of input line ``c + 6``, so ``S`` is
  that line's mark.
* Otherwise the sequence ends with some row ``L`` whose mark is at ``T_L``,
  and the block makes its own lines. The drain's made line ``k`` starts at
  ``T_L + 560 k``, for ``k`` from 1 to 6, and outputs row ``L - 6 + k``. A
  made line whose centre row is not a row of the ending sequence outputs
  nothing.

Flags must leave six line periods plus at most 8 cycles after their pixel
enters. Since every period is 560 cycles, every pixel leaves exactly
6 x 560 + 8 = 3,368 cycles after it enters, beats 0 and 511 and the last six
rows of a frame included.

A new frame may start while a drain runs. Its lines are written into the row
buffer as they arrive and are only stored, and the window follows the
drain's made lines until the drain ends. The new frame's first
row leaves from ``T_L + 561 + 3,368`` on, while the drain's last beat leaves
at ``T_L + 3,360 + 519``, so the outputs never overlap. A new sequence that
ends while an earlier drain still runs starts its own drain, and its rows
keep the same latency of 3,368 cycles.

A core reset discards every pending row and stops a drain. Those rows are
never output.

Settings by frame
-----------------

Settings written over AXI4-Lite land in the ``axi_clk`` register file at
once. At every frame mark the core loads them for the new frame, and that
frame's rows and components use them, whatever the frame's height and
however far the tracker lags. A setting loaded at a frame mark therefore
applies to the new frame only, and the last rows and closures of earlier
frames keep their own frames' settings.

The probe path keeps the radii with the rows. Each of the twelve row-buffer
slots holds the radii of its row's frame, written with the row, and an
output line takes the radii of its centre row when its slot starts. A row
leaves before its slot is written again, so every row is probed with the
radii of its own frame.

The classifier keeps eight copies of the other settings (the enables,
ISLAND_AREA, PINHOLE_AREA and SPUR_TERMINALS), which the frames take in
turn. A frame is in flight from its mark until the tracker has closed its
last component (``frame_done``). A frame mark loads the next copy, and the
copy is free again when its frame is done. The tracker closes the frames in
order, so the classifier always uses the oldest copy in use. Without a
tracker backlog a frame is done within four line periods of its end, so at
most six frames are in flight, one-row frames included, and two copies are
left for about two line periods of backlog.

A copy changes hands only after the frame's last closure has been
classified. The tracker sends a frame's last closure at least one cycle
before ``frame_done``, and it takes runs only while it works on a row, which
it starts from idle after ``frame_done``, so no closure of frame ``F + 1``
reaches the classifier before the ``frame_done`` of frame ``F``. The
classifier classifies a closure in the cycle in which it arrives, with the
copy and the lag drop window of that cycle. The copy is freed, and the drop
window ends, at the edge that ends the ``frame_done`` cycle. A copy freed at
that edge is not yet free for a frame mark that loads at the same edge: the
mark still finds the copy in use.

Frames in flight are bounded under backlog too. A frame's last row ``m`` is
read in full or cut by the mark of line ``m + 6``, 3,360 cycles after the
row's own mark ``M`` (section When the backlog runs out). At most 37 of its
runs then wait in the extractor's FIFO, token registers and run lanes and
the tracker's input, and the closing pass takes at most about 430 cycles, so with the
tracker's measured row times and label waits (*Connectivity tracker design
note*, sections Labels and Rate changes) the frame is done by about
``M + 4,100``. Frame marks come
at least 560 cycles apart, so the eighth mark after row ``m`` comes at
``M + 4,480`` at the earliest, when the frame is done. At most eight frames
are therefore in flight, and no frame mark finds every copy in use. The
bound rests on the measured tracker figures, not on a proof: one find takes
at most 278 steps and one wait for a free label at most 532 cycles, but the
chase steps and label waits of a whole row have no useful bound.

A frame mark that finds all eight copies in use, outside that bound, loads
no copy. The new frame keeps the classifier settings of the frame before it
and SETTINGS_HELD is set. Its radii load as at every mark, since each
row-buffer slot keeps its own. Both frames then use the one copy, which is
freed when the later of them is done. No bench run can reach this path, and
the register file asserts that it is not taken; only the register file's
unit bench, which drives the frame marks and frame ends directly, takes it.
A copy counts up to 63 frames. At most 50 frames can be in flight, since a
frame that is not done has a row waiting in the row buffer (at most 12), a
run in the extractor's FIFO, token registers or run lanes or the tracker's
input (at most 37), or is being closed.

A core reset frees every copy. The register file keeps its values, and the
next frame mark loads them.

Connectivity rules
------------------

Copper components are 8-connected and bare components 4-connected, within
one frame. The tracker sees each row as runs, the maximal stretches of one
colour, which tile the row with alternating colours.

* Copper runs ``[a, b]`` in row ``y`` and ``[c, d]`` in row ``y + 1`` connect
  when ``c <= b + 1`` and ``d >= a - 1``.
* Bare runs connect when ``c <= b`` and ``d >= a``.
* A row with more than 280 runs is cut. Run 280 (counting from 1) is extended
  to column 8191 with its own colour, and RUN_OVERFLOW is set. Connectivity
  sees the cut row, while the probe path sees the real pixels.
* A row ``m`` that the run extractor has not read in full when line
  ``m + 6`` starts writing its SRAM is cut at its last read run in the same
  way, and TRACK_LAG is set. This needs a tracker backlog of about four line
  periods, and the records of the row's frame that reach from the row below
  the cut to the row above it are dropped (see Throughput, section When the
  backlog runs out).

Each component carries these statistics.

=============  ======  ====================================================
statistic      bits    rule
=============  ======  ====================================================
area           16      pixels, saturating at 65535
xmin, xmax     13      lowest and highest column
ymin, ymax     12      lowest and highest row of the frame, saturating at
                       4095
border         1       touches column 0, column 8191, row 0 or the frame's
                       last row
terminals      4       starts plus ends, saturating at 15
=============  ======  ====================================================

A start is a run with no connected run of its colour in the previous row of
the frame, so every run of row 0 is a start. An end is a run with no connected
run of its colour in the next row of the frame, so every run of the frame's
last row is an end. A straight trace has two terminals, and each branch adds
about one more.

A component closes when no later row of its frame can continue it, which is
after the row following its last row has been processed, or at the end of its
frame. At closure the classifier tests it once with the settings of its
frame.

* An island is a copper component off the border with an area of at most
  ISLAND_AREA, while ``island_en`` is set.
* A copper component that is not an island is a spur when it has at least
  SPUR_TERMINALS terminals, while ``spur_en`` is set. A spur may touch the
  border.
* A pinhole is a bare component off the border with an area of at most
  PINHOLE_AREA, while ``pinhole_en`` is set.

A component gives at most one record. Within its frame's bound below, the
time at which each record is queued is free, and so is the order of records
within a frame. Every record of a frame leaves before any record of a later
frame. A frame ends at its sequence end or at the next
frame's mark. Its records are queued or dropped, FRAME_DONE is set and the
counters are final no later than four line periods (2,240 cycles) after
that, provided the tracker has no backlog. The longest we measured in the
bench runs is 1,585 cycles. Under backlog the bound is about 4,100 cycles
after the mark of the frame's last row (section Settings by frame). The *Rule-check engine interface*, section
Defect records, gives the record's fields and the FIFO's rules.

Memories
--------

=========  =================================  ===============  ======================
instance   kit macro                          size (um)        use
=========  =================================  ===============  ======================
RB0..RB5   RM_IHPSG13_2P_512x32_c2_bm_bist    685.49 x 219.77  row buffer, two rows
                                                               each
RL0, RL1   RM_IHPSG13_1P_512x64_c2_bm_bist    784.48 x 191.34  run lists, alternate
                                                               rows
PT         RM_IHPSG13_2P_512x16_c2_bm_bist    402.61 x 219.77  union-find parents,
                                                               512 labels
ST         RM_IHPSG13_1P_512x64_c2_bm_bist    784.48 x 191.34  component statistics
=========  =================================  ===============  ======================

The macros cover 1.443 mm2. Each sits behind a wrapper (``sram_2p_512x32``,
``sram_2p_512x16``, ``sram_1p_512x64``) that ties ``*_DLY`` high and the BIST
pins off. A request (enable, write, address, data) presented in cycle ``k``
is taken at the edge that ends cycle ``k``, and its read data is valid from
cycle ``k + 2`` until the next read replaces it. The macro's clock-to-output
delay is 6.45 to 6.86 ns at the slow corner, so its data goes straight into
the wrapper's capture flop with no logic in front of it.

The two-port macros have no collision handling, and the kit's model returns
the old word on a collision, which would hide the fault in simulation. Each
two-port wrapper therefore asserts that no port writes an address that the
other port accesses in the same cycle.

Row buffer
~~~~~~~~~~

Row ``n`` is kept in macro RB(``n mod 6``), slot ``(n div 6) mod 2``, so the
twelve buffered rows fill the twelve slots and row ``n`` replaces row
``n - 12``. Word ``w`` of a row holds beats ``2w`` (bits 15:0) and ``2w + 1``
(bits 31:16), at address ``256 slot + w``. A row is 256 words.

During line ``n`` the ports are used as follows, with ``L0`` the line's mark
and ``S`` the start of the output slot in progress.

====  ======================  ==================================================
port  macro                   access
====  ======================  ==================================================
A     every RB                request ``t`` (0 to 511) in cycle ``S + 1 + t``
                              reads word ``t div 2`` of slot ``t mod 2``, up to
                              512 reads
B     RB(``n mod 6``)         word ``w`` of row ``n`` written over row ``n - 12``
                              in cycle ``L0 + 2w + 3``, after beat ``2w + 1`` is
                              registered, 256 writes
B     the other five          the run extractor reads one earlier row at the
                              tracker's pace, up to 256 reads for a row
====  ======================  ==================================================

Port A reads one word per row every two beats, which matches the 32 pixels
that two beats bring, and it is busy in 512 of the 560 cycles of a line. In
a continuing sequence ``S`` is ``L0``, so port A reads the old word at an
address one or two cycles before port B writes the new row there. During a
drain ``S`` is at least one cycle before ``L0``, which adds that cycle. The
two ports never meet on one address.

The run extractor reads row ``m`` through port B of RB(``m mod 6``) once it
knows whether ``m`` is its frame's last row, at the next accepted mark or the
sequence end. It must finish before line ``m + 6`` starts writing that port
again.

The extractor reads only the words of 128-pixel groups that hold a colour
change, with group 0 always read, and finds up to two run ends of a word in
one cycle. It hands the tracker its two oldest runs at once, and the tracker
takes one or both.

Connectivity tracker
~~~~~~~~~~~~~~~~~~~~

The tracker owns RL0, RL1, PT and ST. The *Connectivity tracker design note*
gives its design, and the points that the budgets rely on are these.

* The runs of row ``m`` are written to one run list while the runs of row
  ``m - 1`` are read from the other. An entry holds the run's last column,
  its label and the area and extent of its component that have not yet
  reached ST. A component that continues as one run per row therefore never
  touches ST.
* A sweep compares each run with the previous row's entries and issues one
  operation a cycle. Every previous-row run costs exactly one find. Two
  runs that lie inside one previous-row run already taken share an
  operation and a run-list word.
* PT holds one word per label (a root with its count of open runs and its
  terminals, a linked label with its parent, or free). Port A serves the
  finds and port B a queue of writes. Every read is forwarded from the
  pending writes, and a read of the word that port B writes in that cycle
  waits.
* A find step takes two cycles. At a merge the root with more open runs
  becomes the parent, and a find of two or more steps writes the root back
  into its first label.
* ST is accessed only for a new component, a merge, the end of a run whose
  component stays open, and a closure. The statistics unit holds one word
  per colour, and a merge, flush or closure of a held word costs one access
  or none. An update holds its address from the read to the write two
  cycles later, so ST needs no forwarding.
* A component closes when an end brings its count of open runs to zero,
  within the row after its last row. Its label is free one cycle later, and
  a linked label two rows after its merge.

Every memory port has 560 cycles per line. A row asks of them at most the
figures below, with ``P`` the runs of the row above (*Connectivity tracker
design note*, section Two runs an op).

==========================  ==============================================
resource                    most in one row
==========================  ==============================================
op slot, one op a cycle     ``P + 187 <= 467`` ops
run lists                   280 words read, 280 words written
PT port A                   ``P`` finds plus the chase steps
PT port B                   ``P + 140 <= 420`` writes, plus path compression
ST                          ``2P + 140 <= 700`` accesses
run extractor               364 cycles for the row's words
row change                  10 cycles
==========================  ==============================================

These do not add up to 560 for every legal row. ST allows 700 accesses, a
find may walk 278 steps, and a row may wait for labels up to 3,824 cycles
(section Labels of the design note), and the extractor's reach to a late
wide run and the finds under it follow each other (*Design review*,
finding A2). The own check ``tracker_row_budget`` (``make tracker-budget``)
measures the rows that come near these bounds, section Throughput gives its
figures, and the row budget stays an open item in ``signoff/pending``.

A find takes at most 278 steps, and at most 490 labels are live in a row of
at most 280 runs (*Connectivity tracker design note*, sections Find depth
and Labels). The unit bench fails a row that exceeds either, and fails a
row with more than 278 chase steps for each run above it or more than 3,824
cycles of label waits (6,624 in a frame's first row). Each check was seen to
fire on a weakened build. The most measured in one row are 107 chase steps
and 54 cycles of label waits, and the deepest find is 45 steps.

Throughput
----------

Every line is 512 beats of 16 pixels, one beat a cycle, in a period of 560
cycles. The block therefore takes 16 pixels a cycle during a line and 8,192
pixels per line period, which is 1.72 Gpixel/s at the camera's 210 kHz line
rate. The probe pipeline has no stall, so its rate is fixed.

The tracker must take 280 runs in a 560-cycle line, one every two cycles.
Runs wait in the row buffer, not in flops, since the extractor reads them
back at the tracker's pace. Row ``m`` can be read from 560 cycles after its
mark, and line ``m + 6`` starts writing its SRAM 3,360 cycles after that
mark. A backlog of about 2,240 cycles, four line periods, is therefore
absorbed before a row is cut and TRACK_LAG is set.

A frame change adds a closing pass, one find and up to one ST access for
each run of the frame's last row, and the next frame's first row pairs no
runs. Back-to-back frames of one or two rows of 280 runs therefore build a
backlog (*Design review*, finding L4). The ``track_lag`` run of the
testbench reaches TRACK_LAG with one-row frames of 280 runs.

The own check ``tracker_row_budget`` times rows through the run extractor
and the tracker in the stream bench, 1,000 rows a case and 1,000 frames of
each height from one to six rows, and runs the tracker unit bench's long
set. With two runs an op, two run ends a cycle and the held statistics
words (run ``tracker-rate-4``), 36 of its 47 cases keep every row within
560 cycles. A right row here is copper from column 0 to 7912 followed by
279 one-pixel runs.

.. list-table::
   :header-rows: 1

   * - rows
     - worst row, release 1.0
     - worst row
     - rows before TRACK_LAG
   * - 17 to 20 run ends at the start of every 512-pixel group and a wide
       run from column 7904, under a right row (alternating)
     - 812
     - 492
     - none in 1,000
   * - splits, then one wide run (alternating)
     - 568, 569
     - 482
     - none in 1,000
   * - right, right, left
     - 580
     - 492
     - none in 1,000
   * - 280 random runs over 8,192 columns
     - 494
     - 454
     - none in 1,000
   * - five run ends in each of 55 groups ahead of a wide run over 279
       one-pixel runs (*Design review*, finding A2)
     - 766
     - 634
     - none in 1,000
   * - bridges under islands under a bare row
     - 579
     - 578
     - none in 1,000
   * - merges beside new components
     - 700
     - 564
     - none in 1,000
   * - frames of one row of 280 runs
     - 578
     - 577 a frame
     - 153 frames
   * - frames of two rows
     - 717
     - 716
     - 180 rows
   * - op-bound rows in frames of two rows
     - 672
     - 668
     - 168 rows

Three limits bind. At a frame change the single ST port takes one access a
run for the closing pass and one for the next frame's first row, whose new
runs cannot pair. Under a late wide run the finds, one a cycle, follow the
extractor's reach. In the bridges and merges rows ST is busy after the
wide run. Four recorded attempts led here (*Connectivity tracker design
note*, section Rate changes; runs ``tracker-rate-0`` to ``tracker-rate-4``).

When the backlog runs out
~~~~~~~~~~~~~~~~~~~~~~~~~

From the mark of line ``m + 6`` the run extractor may no longer read the
SRAM of row ``m``, since the line writes it. A row ``m`` that the extractor
has not finished reading by then is cut, and TRACK_LAG is set.

* A row that the extractor has not started becomes one bare run from column
  0 to 8191. In a row that it is reading, the run in progress is extended to
  column 8191 with its own colour, and the runs already sent stay.
* OVERFLOW_COUNT counts the cut, and MAX_RUNS counts the runs that the
  tracker processes, the extended run included. The probe path reads the
  row through its own port and is not affected.
* The tracker links the cut row like any other row. Let ``r`` be the cut
  row's number in its frame. A component that ends in row ``r - 2`` or
  above, or starts in row ``r + 2`` or below, is decided by rows that were
  read in full, so its record is exact. A component that reaches from row
  ``r + 1`` or above to row ``r - 1`` or below may have lost pixels or links
  in the part that was cut.
* From the cycle in which the tracker takes the cut row's last run until the
  frame is done, the classifier drops every closure of that frame with
  ``ymax + 1 >= r`` and ``ymin <= r + 1``. Both compares are made without
  wrap, so a cut in row 0 drops the closures that start in row 0 or 1,
  whatever their ymax. With several cuts in a frame, ``r`` is the first cut
  row in the first compare and the last cut row taken so far in the second.
  A dropped closure gives no record, counts in none of ISLAND_COUNT,
  PINHOLE_COUNT, SPUR_COUNT and DROPPED_COUNT, and sets neither DEFECT nor
  DEFECT_DROPPED. A component that ends in row ``r - 1`` and closed before
  that cycle was ended against runs that were read in full, so its record
  is exact and stays.
* Every record that leaves is therefore exact. What is lost is the cut part
  of row ``r`` and the records of the frame's components that reach from
  row ``r + 1`` or above to row ``r - 1`` or below.
* The frame ends as usual. The tracker's closing pass closes every
  component of the frame, the dropping ends with the frame's ``frame_done``,
  and FRAME_DONE is set. The tracker takes no run of the next frame before
  the cut frame's ``frame_done`` (section Settings by frame), so the drop
  window is open for one frame at a time, and the next frame starts with no
  component of the cut frame open and loses records only to a cut in its
  own rows. Under backlog the frame is done by about 4,100 cycles after the
  mark of its last row, by the bound of section Settings by frame.

TRACK_LAG is set at the line mark that cuts, before the cut frame is done.
LAG_FRAME and LAG_ROWS then tell which frame was cut and give its first and
last cut rows, the bounds of the drop rule above, so software can tell which
of its records may be missing (*Rule-check engine interface*, section
Registers). The register file writes them when the tracker takes the cut
row's last run, the cycle in which the drop window opens, and keeps the
latest cut until the next one or a counter clear.

LAG_FRAME numbers the cut frame as FRAME_COUNT counted its mark, not by a
count of the frames that the tracker has started. The two agree until a
counter clear falls while frames wait for the tracker, and from then on only
FRAME_COUNT's numbering matches the count that software has read. The
tracker takes runs only of the oldest frame in flight, so the register file
forms the number from FRAME_COUNT and the frames in flight, which it counts
already for the settings copies, and needs no second 32-bit count. Frames
marked before a counter clear are numbered back from it, down from 0, and
bit 31 of LAG_ROWS tells a held cut from none.

A cut row costs the tracker one operation per run of the row above it, and
a row after it little more, so cuts let the backlog fall. The extractor must
still read every row before line ``m + 12`` writes the row's slot, which
would need a backlog of more than ten line periods. The run extractor
asserts that a line never finds its slot still waiting to be read.

We cut at the mark of line ``m + 6`` although row ``m`` stays in its slot
until line ``m + 12`` (*Design review*, finding F1). Line ``m + 6`` writes
through port B of RB(``m mod 6``) in every second cycle. The extractor now
leaves that macro for the whole line, and a read in a write cycle would lose
the port to the write, which the row buffer asserts against. Reading on
would need the extractor to place its reads between the line's writes, in
step with its beats. A backlog of up to ten line periods would also keep a
frame in flight until about 7,460 cycles after the mark of its last row, so
about 14 frames could be in flight, against the classifier's eight settings
copies. A sustained overload such as the split-then-wide rows would still be
cut, only later.

The workload run of the testbench measures these rates and prints
``FIGURE pixels_per_cycle`` and ``FIGURE runs_per_line``, with
``FIGURE flag_latency_extra_cycles`` for D. The current RTL gives 16, 280
and 8.

Clocks and resets
-----------------

===========  ==============  ===========  ============  =========================
clock        port            functional   scan shift    domain
===========  ==============  ===========  ============  =========================
``clk``      ``clk``         8.50 ns      40 ns         pixel path, row buffer,
                                                        probes, runs, tracker,
                                                        classifier
``axi_clk``  ``s_axi_aclk``  17.0 ns      40 ns         AXI4-Lite register file,
                                                        interrupt
===========  ==============  ===========  ============  =========================

The chip divides ``axi_clk`` from the core clock, and both clocks arrive at
the block's ports with aligned rising edges. Every AXI4-Lite port is timed
against ``axi_clk`` itself. Paths between the two domains are synchronous and
timed in full, with no exception.

An ``axi_clk`` flop samples only every second ``clk`` edge, so no ``clk``
pulse may cross to the AXI side. Counters, sticky status bits and interrupt
causes live in the ``clk`` domain, and the register file reads them as
levels, each 32-bit value sampled at one edge. A write to CLEAR raises a
level for exactly one ``axi_clk`` cycle, and the core acts once on its rising
edge. Settings reach the core only through the frame-mark load described in
Settings by frame.

Each domain has its own active-low reset port, ``rst_n`` and
``s_axi_aresetn``. A ``reset_synchronizer`` of two stages in each domain
asserts at once and releases on the domain's clock. With ``test_mode`` high
the synchronizers are bypassed, and every flop takes its reset from the
port.

Flops whose outputs cross to the other domain take their own domain's
synchronized reset as a synchronous input, so their outputs change only on
their own clock's edge, reset assertion included. These are the settings and
the CLEAR levels on the AXI side, and the status bits, counters, MAX_RUNS,
LAG_FRAME, LAG_ROWS and the classifier's cut rows on the core side. A reset of one domain thus never reaches the other
domain's flops by an untimed path. One hazard remains. The synchronized reset
still asserts asynchronously, so at assertion such a flop can see its reset
input change close to its clock edge and go metastable at that edge.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset alone
     - effect
   * - ``rst_n``
     - Every ``clk`` flop resets. Pending rows are discarded and never
       output, and a running drain stops. The pixel input ignores lines until
       a line with a frame mark, ``pix_out_valid`` and ``defect_valid`` stay
       low, and queued records are lost. Counters and STATUS read 0. The
       register file keeps its values, and the next frame mark loads them.
   * - ``s_axi_aresetn``
     - Every ``axi_clk`` flop resets. The registers return to their reset
       values, the bus is idle and ``irq`` is low. The core keeps its loaded
       settings, counters and status, and no clear is sent. A frame mark
       that loads after the second ``s_axi_aclk`` edge that follows the
       assertion loads the reset values. One that loads at or before that
       edge may load, for each setting bit, the old or the reset value,
       since the settings take the reset at an ``s_axi_aclk`` edge and may
       go metastable at the first. That window lasts at most four ``clk``
       cycles. The core clamps the loaded radii to 3 to 6, so such a mix
       still gives radii between 3 and 6.

No port accepts a transfer while the logic behind it is in reset. A core
reset port released in ``clk`` cycle ``t`` leaves the core in reset through
cycle ``t + 1``, and from cycle ``t + 2`` the pixel input accepts a line mark.
An AXI reset port released in an even ``clk`` cycle ``t``, the first half of
an ``axi_clk`` cycle, leaves the AXI domain in reset until cycle ``t + 4``,
and requests are taken from then on. The *Rule-check engine interface*,
section AXI4-Lite, gives the ready signals around a reset.

Floorplan
---------

The die is a rectangle of about 1.6:1 with its long side west to east, at a
starting utilization of 52% (cells and macros over the core). We expect about
0.65 mm2 of cells after scan insertion, so the core area is::

   (0.65 + 1.443) / 0.52 = 4.02 mm2,  about 2,530 um by 1,580 um

The outline is fixed at RTL freeze from the measured cell area. The macros
block Metal1 to Metal4, so the floorplan follows the data flow. The
floorplan check holds the utilization at the floorplan within 52% +- 3.
Release 1.0 held 53.2%, release 1.1 55.6%, and release 1.2 holds 54.6%
(0.777 mm2 of cells after the scan swap, run ``area-2``).

* The north strip along the north core edge holds RB0, RB1 and RB2 from the
  west, with their pins facing south (R0).
* The south strip along the south core edge holds RB3, RB4 and RB5 from the
  west, with their pins facing north (MX).
* The middle band between the strips holds the pixel input at the west edge,
  the window, probe array and run extractor centred between the strips, and
  the flag output toward the east edge.
* The tracker macros lie in the east half of the middle band, stacked as two
  facing pairs. RL0 (R0) lies over RL1 (MX) around the run-list channel, and
  ST (R0), back to back with RL1, lies over PT (MX) around the channel of the
  statistics and parent table.
* The register file lies in the south-east corner, behind the AXI4-Lite
  pins.

Every macro's pin edge faces logic, with a channel of at least 40 um in
front of it, and no macro is rotated by 90 degrees. The main sizes follow.

======================================  ==========================================
item                                    size
======================================  ==========================================
strip length                            3 x 685.49 = 2,056 um of the 2,530 um core
middle band                             1,580 - 2 x 219.77 = 1,140 um high
band after the two strip channels       1,140 - 2 x 40 = 1,060 um
tracker stack                           3 x 191.34 + 219.77 = 794 um, 874 um with
                                        its two 40 um channels
tracker stack width                     784.48 um (RL and ST), 402.61 um (PT)
free height outside the stack           about 186 um, north or south of it
south edge east of RB5                  about 470 um for 135 pins
======================================  ==========================================

Nothing crosses a strip north to south on the lower layers, and only Metal5
crosses a macro. The 186 um left north or south of the stack carry the flag
pipeline and the defect records to the east edge. Signals route on Metal1 to
Metal5, and the pins are placed by edge.

======  ==================================================  ======
edge    ports                                               pins
======  ==================================================  ======
west    ``pix_in_*``                                        19
east    ``pix_out_*``, ``defect_*``                         117
south   ``s_axi_*``, ``irq``, ``clk``, ``rst_n``,           135
        ``test_mode``, ``scan_en``, ``scan_in``,
        ``scan_out``, east of RB5
======  ==================================================  ======

The placer puts the logic where its wires are shortest, and little of the
logic has a reason to be in the west third of the band. The window reads all
six row-buffer macros and the pixel input, so its wires are shortest near
the middle of the strips' pin edges. The probe array and run extractor sit
beside it, and the tracker logic lies between them and the tracker stack.
West of the window lie only the 19 input pins and the capture flops along
the pin edges of RB0 and RB3. The probe array has the densest wiring of the
block, since each of its 16 probes takes taps from across the 13-row window,
and it sets the tightest global-route area wherever it is placed.

The placer's density ceiling (``PLACE_DENSITY``) is 0.40, the mean density
of the rows between the strips rounded up. These rows hold 2.29 mm2, against
0.77 mm2 of placed cells in release 1.0 and 0.12 mm2 kept for the tracker and
extractor to grow. Release 1.1 placed 0.88 mm2 and release 1.2 places
0.85 mm2, which the same rule keeps at 0.40. The logic fills the band from
the west edge to the tracker stack, with the window and probe array next
to the pixel input, and the tracker's overflow takes the rows north and
south of its stack. In release 1.2 the congestion map's peak at placement
lies below the pin edge of RB2, beside the west end of RL0, with the probe
array next. A ceiling of 0.60
packed the logic into the middle half of the band, where the probe array's peak
reached the router's capacity and, with the growth, passed it (run
``spread-1``). The ceiling is derived again once the placed cells pass the
0.89 mm2 that it allows for, since above 0.99 mm2 the 2.48 mm2 of free rows
cannot hold them at 0.40.

Power grid
----------

The grid uses Metal1 rails along the cell rows, horizontal Metal5 straps and
vertical TopMetal1 straps. TopMetal2 belongs to the chip. The block's VDD and
VSS pins are its TopMetal1 straps, 84 of each net, 2.2 um wide, a VDD and a
VSS strap every 30.24 um. Over each SRAM, Metal5 straps 2.0 um wide, a VDD
and a VSS strap every 15.12 um, cross the macro's Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins and connect to them, which forms the macro
grids.

Each rail joins every TopMetal1 strap of its net that it crosses through a
via stack (Via1 to Via4 with five cuts each, TopVia1 with two). Over the
rows, every ninth rail also carries a 1.0 um Metal5 strap of its own net, so
VDD and VSS straps alternate, 34.02 um apart. The stacks of that rail pass
through its strap and join it to the rail and to TopMetal1. No strap lies
over a rail of the other net, since it would cut that rail's stacks.

Static IR drop is at most 3% of the supply on each rail, 36 mV at 1.20 V.
The block is one level, so the whole budget is spent here, measured from the
TopMetal1 straps with the activity of the workload run.

Grid sizing
~~~~~~~~~~~

The sign-off's power check on the layout of ``release-3`` gives 58.8 mW at
1.20 V with the workload's activity, so each rail carries 49.0 mA (run
``grid-1``). The SRAMs take 23.8 mW (19.8 mA) through their own grids. The
cells take 35.1 mW (29.2 mA) over 2.48 mm2 of rows, 11.8 mA/mm2 on average.
Split into the 84 columns of one VDD and one VSS pin, the cells draw 0.35 mA
a column on average and up to 1.18 mA in the busiest column. The sheet
resistances and DC current limits below are those of the kit's technology
LEF, which gives 20 ohm for each Via1 to Via4 cut and 4 ohm for each TopVia1
cut.

===============  =============================  ============  ========  ==========
part             size                           resistance    DC limit  largest
                                                                        current
===============  =============================  ============  ========  ==========
Metal1 rail      0.44 um                        0.135 ohm/sq  0.44 mA   38 uA
via stack        Via1 to Via4 5 cuts, TopVia1   18 ohm        2.0 mA    20 uA
                 2 cuts
Metal5 strap     1.0 um, 68.04 um pitch         0.103 ohm/sq  2.0 mA    22 uA
TopMetal1 strap  2.2 um, 30.24 um pitch         0.021 ohm/sq  33 mA     1.18 mA
                                                                        (column)
===============  =============================  ============  ========  ==========

The largest currents of the rails, stacks and straps are those of the
sign-off's IR run on ``grid-1``. The rails and their stacks set the drop. On
average a rail carries 1.35 uA between two stacks 30.24 um apart, which
loses about 2 uV along the rail and 24 uV in the stack. The worst points lie
under large clock buffers, at 0.31 mV on VDD and 0.28 mV on VSS in
``grid-1``, under 1% of the limit. A TopMetal1 strap carries at most its
column's current plus its share of an SRAM's, far below its 33 mA, and it
adds under 0.1 mV when the chip feeds it at points up to 200 um apart, as
the integration notes ask.

The rows need no Metal5 for the drop itself. The Metal5 straps tie the
TopMetal1 straps of each net together across the rows, so that the rows of
a column whose pin is not fed still reach the pins 30.24 um away. A strap
that carries the busiest column alone at the 2 mA/um limit of Metal5 must be
0.59 um wide. We make it 1.0 um, which also covers the 0.62 um Metal5 pad of
the stacks that it joins. With a strap every 68.04 um such an unfed column
loses at most about 0.3 mV more, by hand estimate.

The pitch is set by Metal5 routing, since Metal5 is the only layer that
crosses the SRAM strips west to east, and the strips' own grids already take
26% of Metal5 over the macros. A 1.0 um strap with 0.24 um spacing on each
side blocks four 0.42 um tracks, so a VDD and a VSS strap every 68.04 um
take 8 of 162 tracks (4.9%) over the rows. Half the pitch is nine rows, an
odd number, so that VDD and VSS straps each fall on a rail of their own net.

Scan and clock gating
---------------------

Every flop is a scan flop. There are eight chains. Chains 0 to 6 hold the
``clk`` flops and chain 7 holds the ``axi_clk`` flops, so no chain crosses a
domain and no lockup latch is needed. The chains are stitched by location
after global placement. The SRAMs are not in the chains, but their capture
flops are.

Register groups with a common enable (row buffer hold registers, look-ahead
and window, probe outputs, run extractor buffers, defect FIFO, settings
copies) are clocked through ``clock_gate``, an ``sg13g2_slgcp_1`` whose test
enable (SCE) is ``scan_en``. Every gate is open during shift. Release 1.2
gates more groups the same way: in the tracker, the statistics request queue
and the sweep window (one gate per entry), the held statistics words, the
closure record, the op buffer slots and entries 1 to 7 of the PT write
queue; the line sequencer's slot radii, frames and due counts; the run
extractor's line group flags, change word, tokens, lanes and last run end;
and the defect classifier's lag rows. The lag rows' gates also open while
the core reset is asserted, because those rows take it synchronously.

=======  =============  ===========  ==========================================
mode     ``test_mode``  ``scan_en``  clocks
=======  =============  ===========  ==========================================
func     0              0            ``clk`` 8.50 ns, ``axi_clk`` 17.0 ns
shift    1              1            both at 40 ns, in phase
=======  =============  ===========  ==========================================

Timing plan
-----------

The budgets are a setup uncertainty of 250 ps and a hold uncertainty of
50 ps, with 5% OCV on cells and nets, at the slow corner (1.08 V, 125 C) and
with hold also at the fast corner. Placed timing is held within 5% of the
period (0.43 ns) before routing.

The SRAMs set the clock plan. At the slow corner, with 0.1 to 0.2 ns of clock
slew, their inputs need a hold of 1.03 to 1.07 ns on DIN and BM and 0.89 to
0.99 ns on ADDR (0.38 ns on DIN at the fast corner). Setup is negative on
ADDR and DIN but up to +0.97 ns on MEN and WEN. Hold repair with delay cells
would add some 550 cells at the pins, and the kit update bans delay cells.
The clock tree therefore drives the SRAM clock pins ahead of the register
leaves, by about 0.9 ns at the slow corner and 0.4 ns at the fast one.

=======================  ==================================================
path (slow corner)       budget with a 0.9 ns advance
=======================  ==================================================
register to DIN (hold)   launch path needs ``1.07 + 0.05 - 0.9 = 0.22`` ns,
                         met by a flop's clock-to-output alone
register to MEN, WEN     ``8.50 - 0.9 - 0.97 - 0.25 = 6.38`` ns
SRAM to capture flop     data at ``6.86 - 0.9 = 5.96`` ns, about 2.1 ns of
                         slack, 0.9 ns more than without the advance
=======================  ==================================================

At the fast corner the 0.4 ns advance covers the 0.38 ns hold with the same
reasoning. The tree is built for 0.95 ns slow and 0.42 ns fast. Release
1.2's frozen layout measures 0.83 to 0.88 ns slow and 0.34 to 0.37 ns fast
(run ``release-8``), because the tree's repair retimes the SRAM branches
after the trim, and every SRAM path meets with that. The advance is measured at every corner by the project's
clock-arrival script, which compares the SRAM clock pins with the register
leaves. The ``axi_clk`` tree is balanced to ``clk`` at the crossing registers.

No multicycle path is planned. The reset ports are asynchronous on
assertion and are timed by the recovery and removal checks of the
synchronizer flops. Each reset port has a maximum delay of one period of its
own clock to those flops, so that an assertion reaches the synchronizer
within one cycle, and no hold check, since its assertion is asynchronous.
These are the only exceptions in the constraints, each with its reason.

Kit update
----------

After the frozen design closes, the foundry's update is applied as an ECO.
A build step copies the installed kit's views and changes the copy. It marks
the delay gates (``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd3_1``) and the drive-1 buffer and inverter
(``sg13g2_buf_1``, ``sg13g2_inv_1``) as banned, and raises the capacitance per
unit length of Metal1 to Metal5 by 12%.

The ECO script works on the frozen database, with macros, pins and outline
unchanged. Every drive-1 buffer and inverter becomes its drive-2 size. A
delay gate gives 0.5 to 0.7 ns at the slow corner and takes a chain of about
four drive-2 buffers to replace, so the clock plan above keeps hold repair
small, and the frozen design's run records count delay gates and drive-1
cells. The script then repairs timing at the new capacitance and routes the
changes. The ECO has its own sign-off configuration with the same limits.

133.3 MHz grade
---------------

The same RTL is also built as a faster grade, for cameras of up to 238 kHz
line rate. Its core clock is 7.50 ns, so a line still takes 560 cycles
(238 kHz times 560 is 133.3 MHz). Function, throughput per cycle, flag
latency in cycles, outline, macro places, pin sides and order, power grid and
the floorplan target of 52% +- 3 are those of the 117.6 MHz grade. The grade
has its own sign-off configuration, and both grades are signed off from one
checkout.

==============================  ===============  ===============
item                            117.6 MHz grade  133.3 MHz grade
==============================  ===============  ===============
``clk`` period                  8.50 ns          7.50 ns
``axi_clk`` period              17.0 ns          15.0 ns
scan shift                      40 ns            40 ns
pixel input delay               3.4 ns           3.4 ns
east outputs, ``defect_ready``  3.8 ns           3.8 ns
AXI4-Lite inputs and outputs    9.3 ns           9.3 ns
kit                             as installed,    the update, from
                                update by ECO    synthesis on
==============================  ===============  ===============

The neighbours are unchanged, so every port budget stays in absolute time,
and the block's own share of a port path shrinks by the whole difference in
period. A pixel input has 4.1 ns to its first flop less the uncertainty, an
east output 3.7 ns from its last flop, and an AXI4-Lite port 5.7 ns.
``defect_ready`` is budgeted like the east outputs, so it has 3.7 ns. The
``axi_clk`` is still divided by two from ``clk`` with aligned rising edges,
so a path between the domains has one ``clk`` period, 7.50 ns.

The grade is built on the kit update from synthesis on. Synthesis and every
step of the flow leave out the banned cells listed in Kit update, and the
layout holds none. Every estimate and extraction takes the update's
capacitance on Metal1 to Metal5, times 1.12 again at the slow corner and
0.88 at the fast one, as the sign-off extracts the corners. The same build
step writes these views from the installed kit for the ECO and for the grade.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

The SRAM hold times do not scale with the period, so the advance keeps the
lower bound of Timing plan. The shorter period takes the 1.0 ns from the
setup paths on both sides of the macros, and each 0.1 ns of advance moves
0.1 ns between the paths into a macro and its read paths. The read paths
of the row buffers bind, because the macro's clock-to-output is 6.92 ns at
the slow corner with the 5% derate, and with the capture flop's setup
(0.32 ns) and the uncertainty it leaves only the advance for the wire to
the flop. The tracker's macros are the other way round. Their inputs end
the union-find loop (PT) and the resolver's writes (RL0, RL1, ST), and
their reads have about 0.7 ns to spare.

The grade therefore gives each macro its own advance, as useful skew. The
SRAM tree is built for the largest advance, 1.20 ns slow and 0.53 ns fast,
and a chain of buffers in front of a macro's clock pins brings it down to
its target. The tree's repair may move a pin again afterwards. The table
gives the targets and the figures that the clock report measures on the
grade's final layout (commit and run in the README).

=======  ===========  ===============  ===============
macro    target,      measured, slow   measured, fast
         slow
=======  ===========  ===============  ===============
PT       0.45 ns      0.46 ns          0.16 ns
RL0      0.70 ns      1.04 ns          0.41 ns
RL1      0.70 ns      0.79 ns          0.31 ns
ST       0.75 ns      0.72 ns          0.27 ns
RB0      1.10 ns      1.08 ns          0.44 ns
RB1      0.90 ns      0.83 ns          0.33 ns
RB2      1.00 ns      0.97 ns          0.38 ns
RB3      tree, 1.20   1.14 ns          0.48 ns
RB4      tree, 1.20   1.13 ns          0.48 ns
RB5      1.10 ns      1.09 ns          0.43 ns
=======  ===========  ===============  ===============

RL0 ends 0.34 ns above its target, because the tree's repair rebuffered its
branch after the trim, and its paths still meet. With the lowest advance,
PT's inputs need a launch path of ``1.07 + 0.05 - 0.46 = 0.66`` ns for DIN
hold at the slow corner and ``0.38 + 0.05 - 0.16 = 0.27`` ns at the fast
one, which hold repair provides. The 117.6 MHz grade keeps one advance for
every macro, measured at 0.83 to 0.88 ns slow against the tree's target of
0.95 ns, because the tree's repair retimes the SRAM branches after the
trim.

SRAM clock windows
~~~~~~~~~~~~~~~~~~

A target is only where the trim aims. Each SRAM clock pin may end anywhere
inside a window of advance at each corner, bounded by the paths into the
macro and by its reads. With ``a`` the advance over the mean ``clk`` register
leaf, as the clock report measures it, and ``T`` the 7.50 ns period:

=====================  =======================================  ========
path                   bound                                    side
=====================  =======================================  ========
into the macro, hold   ``a >= h + 0.05 - l_min``                lower
into the macro, setup  ``a <= T - s - 0.25 - l_max``            upper
read, setup            ``a >= t_co + w_max + s_f + 0.25 - T``   lower
read, hold             ``a <= t_co + w_min - h_f - 0.05``       upper
=====================  =======================================  ========

Here ``h`` and ``s`` are the macro's Liberty hold and setup at an input pin
(``ADDR``, ``BM``, ``DIN``, ``MEN``, ``REN``, ``WEN``), ``t_co`` the macro's
clock-to-output at ``DOUT``, and ``s_f`` and ``h_f`` the capture flop's setup
and hold. ``l`` is the launch path from the mean register edge to the input
pin, which holds the launching flop's clock offset, its clock-to-output and
the logic and wire after it. ``w`` is the path from ``DOUT`` to the capture
flop, with that flop's clock offset. Every path at a macro port moves with
its clock pin, so each bound is also the measured advance less or plus the
worst slack of its kind. We take the bounds that way from the grade's final
layout of run ``grade-3``, with the extracted corners, the 5% derate and the
uncertainty (run ``sram-window-1``). Lower bounds are rounded up and upper
bounds down to 0.01 ns.

The Liberty figures below are those at the worst path of each kind, so at
the slews of the layout. Clock-to-output includes the derate and the load.

=========================  ====================  ===============  ====================
figure, slow / fast (ns)   2P 512x32 (RB0-RB5)   2P 512x16 (PT)   1P 512x64 (RL0, RL1,
                                                                  ST)
=========================  ====================  ===============  ====================
``DIN`` hold               0.90-0.98 /           0.65 / 0.25      0.98-1.02 /
                           0.35-0.37                              0.38-0.40
``ADDR`` hold              0.75-0.79 /           0.77 / 0.31      not binding
                           0.31-0.32
setup of the worst input   ``MEN`` 0.35-0.58     ``ADDR`` -0.48,  ``DIN`` -0.67 to
path                                             ``MEN`` 0.48     -0.80
``t_co``, latest           6.91-6.95 /           6.72 / 2.46      6.78 / 2.48-2.49
                           2.52-2.53
``t_co``, earliest, fast   2.25                  2.19             2.21
=========================  ====================  ===============  ====================

These bounds bind:

* Slow corner, lower: the reads of the row buffers and PT. Clock-to-output,
  the flop's 0.32 ns setup and the 0.25 ns uncertainty leave 0.0 to 0.2 ns
  of the period, so read paths ``w`` of 0.14 to 0.37 ns ask for 0.01 to
  0.26 ns of advance. The input hold binds instead at RB0's B port and both
  ports of RB3 (0.34 to 0.67 ns), and at RL0, RL1 and ST, where a ``DIN``
  hold of 0.98 to 1.02 ns against launch paths of 0.76 to 0.90 ns asks for
  0.14 to 0.31 ns.
* Slow corner, upper: setup into the macro. The resolver's ``DIN`` into
  RL0, RL1 and ST and PT's address and ``MEN`` stop the tracker's macros at
  1.23 to 1.66 ns. The row buffers' ``MEN`` stops them at 2.42 to 3.22 ns.
* Fast corner, lower: the input hold at every macro, -0.16 to 0.29 ns. The
  reads have more than 4.6 ns of slack there.
* Fast corner, upper: the read hold, since the earliest clock-to-output of
  about 2.2 ns reaches the capture flop's hold after 2.11 to 2.22 ns of
  advance (2.11 to 2.21 ns after rounding). Setup into the macros leaves
  4.4 ns or more.

For RL0 at the slow corner, ``A_DIN[21]`` has a hold of 0.984 ns and a
shortest launch path of 0.897 ns, so ``a >= 0.984 + 0.05 - 0.897 = 0.137``
ns. ``A_DIN[49]`` has a setup of -0.665 ns and a longest launch path of
6.248 ns from the resolver, so ``a <= 7.50 + 0.665 - 0.25 - 6.248 = 1.667``
ns.

=======  ======  =============  ========  =============  ========
macro    clock   window, slow   measured  window, fast   measured
         pin                    slow                     fast
=======  ======  =============  ========  =============  ========
RB0      A_CLK   0.26 to 2.86   1.08 ns   0.01 to 2.21   0.44 ns
RB0      B_CLK   0.54 to 3.05   1.08 ns   0.24 to 2.21   0.44 ns
RB1      A_CLK   0.23 to 2.79   0.83 ns   -0.12 to 2.21  0.33 ns
RB1      B_CLK   0.24 to 2.74   0.83 ns   0.10 to 2.21   0.33 ns
RB2      A_CLK   0.20 to 2.43   0.97 ns   -0.16 to 2.17  0.38 ns
RB2      B_CLK   0.19 to 3.11   0.97 ns   -0.08 to 2.16  0.38 ns
RB3      A_CLK   0.34 to 3.21   1.14 ns   0.16 to 2.20   0.48 ns
RB3      B_CLK   0.67 to 3.11   1.14 ns   0.29 to 2.20   0.48 ns
RB4      A_CLK   0.26 to 2.57   1.13 ns   0.10 to 2.19   0.48 ns
RB4      B_CLK   0.26 to 3.22   1.13 ns   0.12 to 2.18   0.48 ns
RB5      A_CLK   0.15 to 2.42   1.09 ns   -0.07 to 2.17  0.43 ns
RB5      B_CLK   0.15 to 3.05   1.09 ns   -0.04 to 2.17  0.43 ns
RL0      A_CLK   0.14 to 1.66   1.04 ns   0.10 to 2.15   0.41 ns
RL1      A_CLK   0.15 to 1.65   0.79 ns   0.10 to 2.14   0.31 ns
PT       A_CLK   0.18 to 1.24   0.46 ns   -0.09 to 2.11  0.16 ns
PT       B_CLK   0.01 to 1.29   0.46 ns   0.02 to 2.13   0.16 ns
ST       A_CLK   0.31 to 1.23   0.72 ns   0.16 to 2.14   0.27 ns
=======  ======  =============  ========  =============  ========

RL0 stays inside its window. Its 1.04 ns at the slow corner lies 0.62 ns
below the upper bound that its ``DIN`` setup sets, and its 0.41 ns at the
fast corner 0.31 ns above the lower bound that its ``DIN`` hold sets. The
0.34 ns over its target costs RL0's write paths that much setup slack and
fails no path.

The grade's own checks hold every SRAM clock pin of a layout of the grade to
these windows at both corners, and fail outside them. A window holds for the
paths of ``grade-3``. An ECO that changes the paths at a macro (the line
sequencer addresses the row buffers) moves its bounds, which the sign-off's
timing then decides, so such an ECO's record gives the window check and the
slacks at the macros together.

Binding paths
~~~~~~~~~~~~~

The 117.6 MHz layouts kept about 1 ns of setup slack that no requirement
asked for, so at 7.50 ns the groups below are expected to bind. The slacks
at 8.50 ns are the sign-off's on the frozen layout of release 1.2 (run
release-8), the union-find loop's the flow's at placement.

================================  ==============  =========================
group                             slack at 8.50   budget at 7.50 ns
================================  ==============  =========================
into the SRAMs (resolver to RL0   +0.99 ns        7.25 ns less the
``A_DIN``)                                        macro's advance
SRAM reads (row buffers)          +1.66 ns        the macro's advance less
                                                  the wire to the flop
union-find loop into PT's         +1.3 ns         one period, 7.25 ns after
address                                           uncertainty
sequencer window (``read_bank``   +0.99 ns        7.25 ns
to ``stored_delta``)
register file (``lag_frame``      +1.27 ns        7.25 ns
from ``copies_used``)
``defect_ready`` to the           +1.79 ns        3.7 ns, less the gate's
classifier's clock gates                          setup and its early clock
pixel input, east outputs         +2.06 ns,       4.1 ns and 3.7 ns
                                  +2.28 ns
AXI4-Lite reset and ``irq``       +5.04 ns,       5.7 ns
                                  +6.70 ns
================================  ==============  =========================

Placed timing is held within 5% of the period (0.38 ns) before routing.
Power grows with the clock and the update's capacitance, to 58.6 mW at the
workload against 50.8 mW for the 117.6 MHz ECO, and the static IR drop to
0.73 mV (0.061%), far below the 3% limit (run ``release-9``).

Line time-out revision
----------------------

Release 1.4 revises the line rule of both grades by a functional ECO on
their released layouts. The frozen design above, whose lines must start
exactly 560 cycles apart, stays as it is and rebuilds as before. The
revision accepts any line period from 560 cycles up to a line time-out
``T`` set in the register LINE_TIMEOUT, so that a camera whose period is
not exactly 560 core cycles keeps every line. The 133.3 MHz grade on the
210 kHz camera sees lines 634 or 635 cycles apart, 634.9 on average, because
the camera's clock is not locked to the core. A slower camera, or one whose
line trigger follows the stage's encoder, gives longer periods that can
change from line to line. Even the nominal cameras need it when their clock
is not locked to the core: 8.50 ns times 560 is 4.760 us against the 210 kHz
camera's 4.762 us, so such a camera gives periods of 560 and 561 cycles
(560.22 on average), and so does a 238 kHz camera at 7.50 ns.

Out of reset ``T`` is 560, and the revised block then behaves exactly as
release 1.2. The rest of the specification holds with the changes below.
The RTL, model and bench changes are two patches that make applies in
order to copies of the frozen sources: ``eco/line_timeout.patch`` for the
line rule and ``eco/row_limit.patch`` for the rows past 4095 below.

Line rule
~~~~~~~~~

``L0`` is the cycle of the last accepted line mark, and ``T`` is the
time-out of that line's frame (see Loading ``T`` below).

* A line mark from ``L0 + 560`` to ``L0 + T`` is accepted and continues the
  sequence. A frame mark in that range starts a new frame in the same
  sequence, as a frame mark at ``L0 + 560`` did before.
* A line mark before ``L0 + 560`` is early. It is ignored with its beats
  and sets LINE_EARLY, as before.
* When no mark has been accepted by ``L0 + T``, the sequence ends there and
  the drain starts. A mark from ``L0 + T + 1`` on starts a new sequence if it
  carries a frame mark, and is an orphan otherwise, which is ignored with its
  beats and sets LINE_ORPHAN.
* An ignored mark (early or orphan) still takes with it the valid beats of
  the next 511 cycles, and a mark inside that stretch is judged by the same
  rules. The stretch does not depend on ``T``.
* ``pix_in_valid`` without a line mark outside the cycles ``L0`` to
  ``L0 + 511`` of an accepted line sets LINE_LONG, as before. A longer
  period only adds idle cycles in which such beats are judged.

The cycle count since the last accepted mark is 13 bits wide and saturates
at 8191, so a mark at ``L0 + T + 1`` is told from one at ``L0 + T`` for every
``T`` up to 4095.

Drain and row buffer
~~~~~~~~~~~~~~~~~~~~

The sequence of row ``L``, whose mark is at ``T_L``, ends at ``T_L + T``.
The drain's made line ``k`` then starts at ``T_L + T + 560 (k - 1)``, for
``k`` from 1 to 6, and outputs row ``L - 6 + k``. The made lines stay 560
cycles apart for every ``T``, and with ``T`` at 560 they start at
``T_L + 560 k`` as before. They are timed from the sequence end by the line
sequencer's own counters, not by the count since the last mark.

The row buffer's argument holds for every period from 560 to ``T``. A new
frame that starts after the sequence end has its first mark at
``T_L + T + 1`` or later, and its line ``j`` at ``T_L + T + 1 + 560 j`` or
later, since its periods are at least 560. Made line ``j + 1`` starts at
``T_L + T + 560 j``, so line ``j`` still arrives at least one cycle after the
made line that last reads the row which line ``j`` overwrites. The new
frame's first row leaves from ``T_L + T + 1 + 3,368`` on at the earliest, and
the drain's last beat at ``T_L + T + 2,800 + 519``, so the outputs never
overlap. A longer period of the new frame only moves its writes later.

Latency
~~~~~~~

Row ``c`` still leaves in the slot of input line ``c + 6``, whose mark is the
slot's start ``S``. Beat ``b`` of row ``c`` enters at ``M + b``, where ``M`` is
row ``c``'s mark, and leaves at ``S + b + 8``. Its flags therefore leave the
six line periods between the marks of lines ``c`` and ``c + 6`` plus 8
cycles after it enters, whatever each period between 560 and ``T``, and
the review block downstream aligns them by the line count as before. At
periods of 635 a pixel leaves 6 x 635 + 8 = 3,818 cycles after it enters. In
the drain, the periods that end a sequence count as ``T`` for the first made
line and as 560 for each made line after it, so row ``L`` leaves
``T + 2,800 + 8`` cycles after it enters.

The tracker, the 280-run cut and TRACK_LAG are unchanged. The tracker works
on row ``n - 1`` from the mark of line ``n``, or from the sequence end for a
sequence's last row, and a row is cut for lag by the mark of line
``m + 6``. A longer line therefore gives the tracker more cycles, never
fewer. Frame marks still come at least 560 cycles apart, and a frame mark
inside a sequence comes no earlier than before, so the bound of eight
frames in flight holds. The times in cycles that follow a sequence's end
move with ``T``. The last row of a sequence is read from ``T_L + T`` on, so
its frame is done, and FRAME_DONE set, up to ``T - 560`` cycles later than
the figures of Settings by frame and Throughput give.

Loading ``T``
~~~~~~~~~~~~~

LINE_TIMEOUT is an ``axi_clk`` register like the other settings, and the
core loads it at each accepted frame mark, with them, at the edge that ends
cycle ``L0 + 1``. It loads at every frame mark, also when SETTINGS_HELD is
set, as the radii do. The loaded value judges the marks that follow each
line of that frame, up to and including the next frame mark. The core
judges marks with the larger of the loaded value and 560, taken from the
loaded register, so that a load that goes metastable in the AXI reset window
of Clocks and resets still gives a time-out of at least 560.

The loaded copy is held in the pixel input, beside the mark logic that is
its only reader, and the register file passes LINE_TIMEOUT to it as written.
The frame mark then drives no wire across the core. In release 1.4 the copy
was held in the register file, with the same timing at the ports.

* A write takes effect at the next frame mark. A write in mid-frame changes
  the register at once and leaves the running frame's ``T`` as loaded.
* A write during a drain changes neither the drain nor the sequence that
  ended. The next frame mark loads it.
* A write of less than 560 is stored as 560. The bytes are written by their
  strobes (``s_axi_wstrb[0]`` for bits 7:0, ``s_axi_wstrb[1]`` for bits
  11:8), and the clamp applies to the value that results. A write of one
  byte can therefore be clamped before the other byte is written, so
  software writes both bytes in one access.
* A core reset alone sets the core's ``T`` to 560 and keeps the register,
  which the first frame mark after the reset loads. The first line accepted
  after a core reset must carry a frame mark, so the core's reset value of
  ``T`` is never used to judge a mark.
* An AXI reset alone sets the register to 560 and keeps the core's ``T``
  until the next frame mark, which loads 560, with the window of at most four
  ``clk`` cycles of Clocks and resets.
* An access in the first cycle after either reset ends is handled as any
  other. The AXI ready outputs rise in the domain's second cycle after reset,
  as the *Rule-check engine interface* states, and the pixel input accepts a
  frame mark from the core's cycle ``t + 2``.

The revised block reads 1 in the word REVISION, where release 1.2 and 1.3
read 0, and ID is unchanged. Out of reset it differs from release 1.2 only at
the two new addresses, which read 560 and 1 instead of 0, and a write to
LINE_TIMEOUT, which release 1.2 ignored, now sets ``T``.

Rows past 4095
~~~~~~~~~~~~~~

A component whose last row is row 4095 or a later row of its frame gets
ymax 4095 (section Connectivity rules). The frozen design and the
133.3 MHz grade give such a component ymax 4094 when it closes in the row
after its last row, while one closed by its frame's end gets 4095. The lag
drop rule compares the same ymax.

Choosing ``T``
~~~~~~~~~~~~~~

``T`` must be at least the longest line period that the camera gives, in
core cycles. A larger ``T`` costs only the time from a sequence's last line
to its drain, since the last six rows of a sequence leave ``T - 560`` cycles
later than with ``T`` at 560. Software writes ``T`` before the first frame and
again after every AXI reset. The integration notes give ``T`` for each grade
and camera.
