Rule-check engine interface
===========================

The block ``rule_check_engine`` has a pixel input on its west edge, a pixel
and flag output and a defect record stream on its east edge, and an
AXI4-Lite slave with an interrupt on its south edge, next to the clock, reset
and scan ports. Every port except the AXI4-Lite ports and ``irq`` is timed
on ``clk``. This note gives what is seen at the ports and registers. The
rules that decide which lines are accepted, which pixels are flagged and
which components give records are in the *Rule-check engine
specification*, and this note cites them by section.

The top module has one parameter, ``RING_POINTS`` (20 by default, even, 16 to
32), the number of ring points of a probe.

Ports
-----

=====================  =====  ======  ============  =======================================================
port                   dir    width   clock         function
=====================  =====  ======  ============  =======================================================
``clk``                in     1                     core clock, 8.50 ns
``rst_n``              in     1                     core reset, active low, asserts asynchronously
``pix_in_data``        in     16      ``clk``       bit ``i`` is column ``16b + i`` of beat ``b``, 1 for copper
``pix_in_valid``       in     1       ``clk``       beat valid
``pix_in_line``        in     1       ``clk``       line mark, with ``pix_in_valid`` on beat 0 of every line
``pix_in_frame``       in     1       ``clk``       frame mark, with the line mark of a frame's first line
``pix_out_data``       out    16      ``clk``       centre-row pixels
``pix_out_valid``      out    1       ``clk``       output beat valid
``pix_out_line``       out    1       ``clk``       beat 0 of an output line
``pix_out_frame``      out    1       ``clk``       beat 0 of an output line whose centre row is row 0 of a frame
``pix_out_width``      out    16      ``clk``       width flag of pixel ``i`` on bit ``i``
``pix_out_spacing``    out    16      ``clk``       spacing flag of pixel ``i`` on bit ``i``
``defect_data``        out    64      ``clk``       defect record
``defect_valid``       out    1       ``clk``       record valid
``defect_ready``       in     1       ``clk``       record taken
``s_axi_aclk``         in     1                     AXI clock, ``clk`` divided by 2, rising edges aligned
``s_axi_aresetn``      in     1                     AXI reset, active low, asserts asynchronously
``s_axi_awaddr``       in     12      ``axi_clk``   write address (bytes)
``s_axi_awprot``       in     3       ``axi_clk``   ignored
``s_axi_awvalid``      in     1       ``axi_clk``   write address valid
``s_axi_awready``      out    1       ``axi_clk``   write address ready
``s_axi_wdata``        in     32      ``axi_clk``   write data
``s_axi_wstrb``        in     4       ``axi_clk``   byte strobes
``s_axi_wvalid``       in     1       ``axi_clk``   write data valid
``s_axi_wready``       out    1       ``axi_clk``   write data ready
``s_axi_bresp``        out    2       ``axi_clk``   always OKAY (00)
``s_axi_bvalid``       out    1       ``axi_clk``   write response valid
``s_axi_bready``       in     1       ``axi_clk``   write response ready
``s_axi_araddr``       in     12      ``axi_clk``   read address (bytes)
``s_axi_arprot``       in     3       ``axi_clk``   ignored
``s_axi_arvalid``      in     1       ``axi_clk``   read address valid
``s_axi_arready``      out    1       ``axi_clk``   read address ready
``s_axi_rdata``        out    32      ``axi_clk``   read data
``s_axi_rresp``        out    2       ``axi_clk``   always OKAY (00)
``s_axi_rvalid``       out    1       ``axi_clk``   read data valid
``s_axi_rready``       in     1       ``axi_clk``   read data ready
``irq``                out    1       ``axi_clk``   interrupt, level, registered
``test_mode``          in     1                     1 in scan, bypasses the reset synchronizers
``scan_en``            in     1                     scan shift enable, opens every clock gate
``scan_in``            in     8                     scan chain inputs, chain 7 on ``axi_clk``
``scan_out``           out    8                     scan chain outputs
=====================  =====  ======  ============  =======================================================

In functional use ``test_mode`` and ``scan_en`` are 0. The SDC clock names
are ``clk`` on port ``clk`` and ``axi_clk`` on port ``s_axi_aclk``.

Pixel input
-----------

The inputs are sampled at the rising edge of ``clk``. A line mark is
``pix_in_line`` high together with ``pix_in_valid``, and ``pix_in_frame``
counts only together with a line mark. Beat ``b`` of an accepted line is the
cycle ``L0 + b``, where ``L0`` is the cycle of its mark, whatever
``pix_in_valid`` does in between. There is no back-pressure. A nominal line
looks like this, with the columns giving ``pix_in_valid``, ``pix_in_line``,
``pix_in_frame`` and ``pix_in_data``.

==============================  =====  =====  ====================  ==============
cycle                           valid  line   frame                 data
==============================  =====  =====  ====================  ==============
``L0``                          1      1      1 on a frame's first  beat 0
                                              line, else 0
``L0 + 1`` to ``L0 + 511``      1      0      0                     beats 1 to 511
``L0 + 512`` to ``L0 + 559``    0      0      0                     idle
``L0 + 560``                    1      1      0 or 1                next beat 0
==============================  =====  =====  ====================  ==============

In release 1.2 and 1.3 the next line of the sequence must start exactly at
``L0 + 560``. In revision 1 it may start at any cycle from ``L0 + 560`` to
``L0 + T``, where ``T`` is the frame's LINE_TIMEOUT, 560 out of reset
(specification, section Line time-out revision). The
*Rule-check engine specification*, section Lines and frames, states which
marks are accepted, how a gap, a long line, an early mark and an orphan line
are treated, and which status bits they set.

Pixel and flag output
---------------------

Every stored row leaves once, as the centre row of one output line. An output
line is 512 consecutive cycles with ``pix_out_valid`` high. Beat ``b`` leaves
in cycle ``S + 8 + b``, where ``S`` is the start of its slot (*Rule-check
engine specification*, section Output slots and the drain, which also gives
``S``). With lines 560 cycles apart, every pixel leaves 3,368 cycles after it
enters. In revision 1 a pixel leaves the six line periods that follow its
line's mark plus 8 cycles after it enters, and in the drain the period that
ends a sequence counts as ``T`` and each made line after the first as 560
(specification, section Line time-out revision).

The columns give ``pix_out_valid``, ``pix_out_line`` and ``pix_out_frame``.

==================================  =====  =====  ==============================
cycle                               valid  line   frame
==================================  =====  =====  ==============================
``S + 8``                           1      1      1 when the centre row is row 0
                                                  of a frame, else 0
``S + 9`` to ``S + 519``            1      0      0
other cycles                        0      0      0
==================================  =====  =====  ==============================

``pix_out_data`` carries the centre row's pixels, and ``pix_out_width`` and
``pix_out_spacing`` carry the flags of those pixels, bit ``i`` for column
``16b + i``. All three are 0 while ``pix_out_valid`` is low. The flag
rule is in the specification, section Probe rule.

Defect records
--------------

A record transfers at a rising edge of ``clk`` at which ``defect_valid`` and
``defect_ready`` are both high. While ``defect_valid`` is high and
``defect_ready`` low, ``defect_data`` and ``defect_valid`` hold.
``defect_data`` holds no meaning while ``defect_valid`` is low.

=======  ======  ==========================================================
bits     field   meaning
=======  ======  ==========================================================
63:62    type    1 island, 2 pinhole, 3 spur (0 is never sent)
61:50    ymin    first row of the component in its frame, saturated at 4095
49:38    ymax    last row of the component in its frame, saturated at 4095
37:25    xmin    lowest column
24:12    xmax    highest column
11:0     area    pixels, saturated at 4095
=======  ======  ==========================================================

The defect FIFO holds 16 records, the one presented on ``defect_data``
included. A record that finds the FIFO full is dropped, which sets
DEFECT_DROPPED and counts in DROPPED_COUNT, and the records already queued
are kept. ISLAND_COUNT, PINHOLE_COUNT and SPUR_COUNT count every defect
found, whether it was queued or dropped. Records leave in the order they were
queued. A row cut because the tracker fell behind makes the classifier drop
the closures of its frame near the cut, as the specification states in
section When the backlog runs out. Those give no record and count nowhere,
and LAG_FRAME and LAG_ROWS name the frame and the rows around which records
may be missing. The specification, section Connectivity rules, states which
components give records and by when.

AXI4-Lite
---------

The slave follows AXI4-Lite with 32-bit data and 12-bit byte addresses.
Address bits 1:0 are ignored. It takes one write and one read at a time, and
both responses are always OKAY. A write to a read-only or unmapped address is
ignored, and a read of an unmapped address returns 0. Edges below are rising
edges of ``s_axi_aclk``.

* The write address and write data may arrive in either order or together.
  The register is written at the edge after both have been taken, and
  ``s_axi_bvalid`` rises at that same edge. The slave takes no new write
  address or data while ``s_axi_bvalid`` is high.
* A read takes the register's value at the edge after its address handshake,
  and ``s_axi_rvalid`` rises at that edge. A read whose address is taken at
  the edge of the write's last handshake therefore returns the old value, and
  one taken an edge later returns the new one.
* ``s_axi_wstrb`` selects the bytes written, in the RW registers and in
  CLEAR. A CLEAR bit acts only when the strobe of its byte is set
  (``s_axi_wstrb[0]`` for bits 7:0, ``s_axi_wstrb[1]`` for bits 9:8,
  ``s_axi_wstrb[3]`` for bit 31).
* A CLEAR acts once, at the ``clk`` edge in the middle of the first
  ``s_axi_aclk`` cycle in which its ``s_axi_bvalid`` is high. An event in the
  ``clk`` cycle that ends at that edge wins over the clear. A read whose
  address is taken at the edge where that ``s_axi_bvalid`` rises, or later,
  returns the cleared value unless an event has set the bit or counted since.
* The ready outputs are low while the AXI domain is in reset and in its first
  cycle after the reset, and rise from the second. When ``s_axi_aresetn`` is
  released in an even ``clk`` cycle ``t`` (the first half of an ``s_axi_aclk``
  cycle), the domain leaves reset at cycle ``t + 4``, requests can be
  presented from then, and the ready outputs rise at cycle ``t + 6``.
  Released in an odd cycle ``t``, it leaves reset at cycle ``t + 3``, and the
  ready outputs rise at cycle ``t + 5``.

Registers
---------

=======  ==============  ======  ==========  ==================================================
address  name            access  reset       fields
=======  ==============  ======  ==========  ==================================================
0x000    ID              RO      0x52434531  block identifier
0x004    CONTROL         RW      0x7         [0] ``island_en``, [1] ``pinhole_en``, [2] ``spur_en``
0x008    RADIUS          RW      0x0303      [2:0] width radius, [10:8] spacing radius
0x00C    ISLAND_AREA     RW      16          [11:0] largest island area
0x010    PINHOLE_AREA    RW      16          [11:0] largest pinhole area
0x014    SPUR_TERMINALS  RW      3           [3:0] fewest terminals of a spur
0x018    IRQ_ENABLE      RW      0           [9:0] one enable per STATUS bit
0x01C    STATUS          RO      0           [9:0] sticky event bits, below
0x020    CLEAR           WO                  [9:0] clear the STATUS bits written as 1, [31] clear every counter, reads 0
0x024    IRQ_STATUS      RO      0           [9:0] the STATUS bits whose enable is set
0x030    FRAME_COUNT     RO      0           frames started
0x034    ISLAND_COUNT    RO      0           islands found
0x038    PINHOLE_COUNT   RO      0           pinholes found
0x03C    SPUR_COUNT      RO      0           spurs found
0x040    DROPPED_COUNT   RO      0           records dropped at a full FIFO
0x044    OVERFLOW_COUNT  RO      0           cut events, by the 280-run rule or by tracker lag
0x048    MAX_RUNS        RO      0           [8:0] most runs in one processed row since the last counter clear
0x04C    LAG_FRAME       RO      0           frame of the latest lag cut, as FRAME_COUNT counted its mark
0x050    LAG_ROWS        RO      0           [11:0] first cut row, [27:16] last cut row of that frame, [31] cut held
0x054    LINE_TIMEOUT    RW      560         [11:0] line time-out ``T`` in ``clk`` cycles, at least 560 (revision 1)
0x058    REVISION        RO      1           revision of the line rule, 0 in release 1.2 and 1.3 (revision 1)
=======  ==============  ======  ==========  ==================================================

Bits outside the fields read 0 and are not stored. A RADIUS field written
below 3 is stored as 3, and one above 6 as 6, and the core clamps the radii
to 3 to 6 again when a frame mark loads them. The counters are 32 bits wide
and wrap. OVERFLOW_COUNT adds one in each ``clk`` cycle in which a row is cut
at 280 runs or for tracker lag. The run count that decides the 280-run cut
is taken from the pixels as the line is written, and RUN_OVERFLOW is set
when the reading of such a row ends, at run 280 or at a lag cut before it.
A row whose run 280 has been extended is read in full, so no lag cut can
hit it after that. A row of more than 280 runs that is cut for lag before
run 280 gives both events, TRACK_LAG at the line mark that cuts and
RUN_OVERFLOW when its reading ends, which count twice unless they fall in
one cycle. MAX_RUNS counts the runs that the tracker processed, so a row cut
at 280 runs counts 280 and a row cut for lag counts the runs up to the cut.

LAG_FRAME and LAG_ROWS describe the latest row cut for tracker lag. Both are
written in the ``clk`` cycle in which the tracker takes the cut row's last
run, when the classifier starts to drop closures near the cut, and hold
until the next cut, a CLEAR with bit 31 or a core reset, which set both to
0. LAG_ROWS gives the first and the last row of the frame cut so far, the
bounds of the drop rule, so the closures of that frame with ``ymax + 1`` at
or above the first cut row and ``ymin`` at or below the last cut row plus 1
give no record (specification, section When the backlog runs out). A later
cut in the same frame replaces only the last cut row. Bit 31 is 1 while a
cut is held, and the row fields read 0 while it is 0.

LAG_FRAME is the value that FRAME_COUNT reached when it counted the cut
frame's mark, so the first frame after a reset or a counter clear is 1. A
frame marked before the last counter clear is numbered back from the clear,
the frame marked last before it as 0 and the one before that as
0xFFFFFFFF. LAG_FRAME can therefore read 0 with a cut held, and bit 31 of
LAG_ROWS tells that case from no cut.

The settings (CONTROL, RADIUS, ISLAND_AREA, PINHOLE_AREA, SPUR_TERMINALS)
read back at once but take effect at the next frame mark, for that frame's
rows and components (specification, section Settings by frame).

Release 1.4 is revision 1 of the block. LINE_TIMEOUT and REVISION exist
only there. Release 1.2 and 1.3 read both as 0, which tells them apart. A
LINE_TIMEOUT written below 560 is stored as 560, and the value is a setting
that takes effect at the next frame mark (specification, section Line
time-out revision). Since each write is clamped, both bytes of LINE_TIMEOUT
are written in one access with ``s_axi_wstrb[1:0]`` set. Out of reset
LINE_TIMEOUT is 560, so the revised block accepts lines exactly 560 cycles
apart, as release 1.2 does, and differs from it only in the two new
addresses.

============  ==================  ============================================
STATUS bit    name                set when
============  ==================  ============================================
0             FRAME_DONE          every component of a frame has been
                                  classified
1             DEFECT              a record is produced, queued or dropped
2             RUN_OVERFLOW        a row is cut at 280 runs
3             DEFECT_DROPPED      a record is dropped at a full FIFO
4             LINE_EARLY          a line mark comes less than 560 cycles
                                  after the previous accepted mark
5             LINE_GAP            a beat of an accepted line is missing,
                                  set again by every missing beat
6             LINE_LONG           a valid beat falls outside every line,
                                  once a line has been accepted since the
                                  last core reset
7             LINE_ORPHAN         a line without a frame mark comes after a
                                  sequence end or a core reset
8             TRACK_LAG           a row is cut because the tracker fell
                                  behind, and records of its frame that
                                  reach from the row below the cut to the
                                  row above it are dropped (LAG_FRAME and
                                  LAG_ROWS)
9             SETTINGS_HELD       a frame mark finds every settings copy in
                                  use, and the new frame keeps the
                                  classifier settings of the frame before
                                  it (unreachable within the
                                  specification's bound on frames in
                                  flight)
============  ==================  ============================================

Status bits, counters, MAX_RUNS, LAG_FRAME, LAG_ROWS and interrupt causes
live in the ``clk`` domain and are read as levels. Each 32-bit value read is sampled at one edge, so it is
consistent. A line error or a frame mark sampled in cycle ``t`` is an event
of cycle ``t + 1``: its STATUS bit or FRAME_COUNT changes at the edge that
ends cycle ``t + 1``. ``irq`` is the OR of IRQ_STATUS, registered on ``s_axi_aclk``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests
     - outcome
   * - AXI read whose address is taken at the edge of the last handshake of
       a write to the same register
     - The read returns the value before the write. A read whose address is
       taken one edge later returns the new value.
   * - A CLEAR of a bit or counter and an event on it in one ``clk`` cycle
     - The event wins. The sticky bit stays 1 and the counter reads 1 after.
   * - A CLEAR with bit 31 and a lag cut in one ``clk`` cycle
     - The cut wins. LAG_ROWS holds the cut with bit 31 set, and LAG_FRAME
       numbers the frame as FRAME_COUNT counted it before the clear.
   * - Reads of LAG_FRAME and LAG_ROWS with a lag cut between them
     - The two values can belong to different cuts. When LAG_FRAME reads
       the same before and after the read of LAG_ROWS, the rows belong to
       that frame.
   * - Events of different kinds in one cycle
     - Each takes effect. A cut at 280 runs and a cut for lag in one cycle
       count once in OVERFLOW_COUNT. The classifier gives at most one record
       a cycle.
   * - Write of a setting in mid-frame
     - The register changes at once and the running frame keeps its loaded
       copy. A frame mark in ``clk`` cycle ``L0`` loads the settings at the
       edge that ends cycle ``L0 + 1``. A write whose ``s_axi_bvalid`` rises
       at or before the edge that ends cycle ``L0`` applies to the new frame,
       and a later one to the frame after it.
   * - A frame mark while all eight settings copies are in use
     - The frame keeps the classifier settings (enables and thresholds) of
       the frame before it and loads its own radii, and SETTINGS_HELD is
       set. The specification's bound on frames in flight leaves this
       unreachable (specification, section Settings by frame).
   * - A frame done and a frame mark whose load falls at the same edge,
       with all eight settings copies in use
     - The copy freed by the frame done is not yet free for the mark, which
       is held as above.
   * - A row cut for tracker lag while its frame's records are queued
     - Records of that frame queued before the tracker takes the cut row's
       last run stay. From then on, until the frame is done, closures of the
       frame with ``ymax + 1 >= r`` and ``ymin <= r + 1``, where ``r`` is the
       cut row, are dropped (specification, section When the backlog runs
       out).
   * - ``defect_ready`` held low with the FIFO full
     - The 16 queued records hold, and each new record is dropped and
       counted. When ``defect_ready`` rises, the held records leave in order.
       A record that arrives in the cycle in which the full FIFO's head
       transfers is dropped.
   * - A line arriving during a drain
     - The line is stored only. The drain's made lines keep their own times,
       and the line's row leaves in its own sequence six lines later
       (specification, section Output slots and the drain).
   * - Records of one frame
     - The order within a frame is free. Every record of a frame leaves
       before any record of a later frame.
   * - In release 1.2 and 1.3, and in revision 1 with ``T`` at 560, a line
       mark in the cycle ``L0 + 560``, the last cycle of a sequence
     - The mark is accepted and the sequence continues, with a new frame when
       it carries a frame mark. A mark from ``L0 + 561`` on starts a new
       sequence if it carries a frame mark, while the old sequence drains,
       and is an orphan otherwise.
   * - In revision 1, a line mark from ``L0 + 560`` to ``L0 + T``, where
       ``T`` is the frame's LINE_TIMEOUT
     - The mark is accepted and the sequence continues, as at ``L0 + 560``
       above. A mark from ``L0 + T + 1`` on starts a new sequence if it
       carries a frame mark, while the old sequence drains, and is an orphan
       otherwise.
   * - In revision 1, a write of LINE_TIMEOUT in mid-frame, during a drain
       or together with a frame mark
     - The register changes at once. The running frame and a running drain
       keep their ``T``, and a frame mark loads the register with the other
       settings, as for a write of a setting in mid-frame above.
   * - An early line mark that carries a frame mark
     - The early rule holds. The line is ignored, no frame starts and
       LINE_EARLY is set.
   * - ``s_axi_aresetn`` asserted during an AXI transfer
     - The transfer is abandoned without a response, and a write not yet
       taken changes nothing.
   * - ``rst_n`` asserted while a record is presented
     - ``defect_valid`` falls at once and the record is lost.
   * - A CLEAR write while the core is in reset
     - No effect, since every core count and status bit is held at 0.
