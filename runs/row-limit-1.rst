row-limit-1: ymax past row 4095 in the tape-out databases
=========================================================

The revision's RTL gave ymax 4094 to a component whose last row is row
4,095 or later when the component closed in the row after its last row,
since the resolver took the closure's row as the row number less one and
the row number saturates at 4095. The mend is a second patch of the
revision, ``eco/row_limit.patch``, applied after the line time-out patch.
The connectivity tracker registers whether the row number read 4095 a cycle
before each row start, and a row that follows a row numbered 4095 closes
its components in row 4095. Runs in the working checkout on 2026-12-22,
from commit 6e00367 to commit 470688d, ``FLOW_THREADS=8 make -j2
eco-timeout tapeout`` for each layout try.

Tests
-----

The tracker unit bench gained a frame of 4,100 rows, bare but for
two-pixel islands whose last rows are 4,094 to 4,097, two pinholes in a
copper block that end in rows 4,095 and 4,096, and a trace from row 4,090
to row 4,096. Its reference saturates ymin and ymax at 4095 and keeps the
true last row for the deadline. On the revised RTL without the mend the
bench fails 14 checks, 7 missing and 7 extra records of that frame::

   FAIL missing frame 104 copper 1 border 0 area 2 x 6..6 y 4095..4095 terminals 2
   FAIL extra frame 104 copper 1 border 0 area 2 x 6..6 y 4095..4094 terminals 2
   FAIL tracker: 69194 passed, 14 failed

With the mend it passes, 69,201 checks. The other 104 frames' vectors are
byte for byte those of the bench before. ``make check`` now runs the
tracker bench on the revised sources.

The issue's own input was run once at the ports, not committed: 4,098
lines 560 cycles apart from one frame mark, with islands of area 2 ending
in rows 4,094, 4,095 and 4,096, written by the revised model through
``tests/make_cases.py``'s builder and run in a copy of the revised bench
whose stimulus, pixel and slot arrays were enlarged to hold 2,299,240
cycles. The model gives ymax 4094, 4095 and 4095. The RTL without the mend
gave two records with ymin 4095 and ymax 4094 and failed, and the mended
RTL passed. The committed top-level bench holds 524,288 cycles, under the
2.3 million that such a frame needs, so it has no such case.

Layout tries
------------

Worst setup slack at the slow corner after the ECO's routing and repair,
in the flow's timer:

===============================================  ===========  ===========
try                                              117.6 MHz    133.3 MHz
===============================================  ===========  ===========
1. compare with 4095 at the row start            +0.819       -0.540
2. compare taken a cycle ahead                   +0.315       +0.281
3. repair down to the start's worst slack        +0.660       +0.281
4. endpoints that read a new register changed    +0.515       -0.453
5. new cells drawn to their innermost unit       +0.576       +0.284
===============================================  ===========  ===========

1. The flag's compare with 4095 shared the end of the row counter's carry
   chain with the next row number, and its new load slowed that chain's last
   gate. The flag's flop and the 12 row-number flops missed by up to
   0.54 ns at 133.3 MHz, which the locked repair could not mend.
2. Taking the compare a cycle ahead cleared the tracker. At 117.6 MHz the
   patch now reused the frame mark's inverted net for the pixel input's new
   cones, and the fanout repair left its old load, the register file's
   frame counter 800 um east, behind a drive-2 buffer. The path was still
   met, so nothing repaired it.
3. The ECO now repairs setup down to the start's worst slack, at most
   0.5 ns (0.281 and 0.5 ns here). The sign-off of the 133.3 MHz layout
   then failed its equivalence check: 94 registers of the statistics queue,
   row bits 2 to 13 of all eight entries, kept the old function. The cone
   patch had found the flag's effect by random simulation in only 2 of the
   96 row bits, since a queue entry sees it only when a closure request
   meets the flag. The 117.6 MHz run was stopped before that check, and its
   patch log showed the same 2 bits.
4. The cone patch now counts as changed every endpoint that reads a
   register which the old netlist lacks, 96 queue endpoints. Their new
   cones were drawn toward the middle of the whole tracker and one gate
   drove 0.119 pF of wire to its flop.
5. New cells are drawn to the middle of their innermost unit, here the
   statistics queue. Both grades meet the start's figures again.

The reroute stage found no net to reroute at 117.6 MHz and its make rule
then failed on a log without figures. The stage now reports its cell
figures.

Final layouts
-------------

The sign-off command, ``--only`` not given, ``-j 4``, on both tape-out
configurations, and ``make tapeout-117m-fill_timing`` and
``tapeout-133m-fill_timing``:

=================================  ===========  ===========
figure                             117.6 MHz    133.3 MHz
=================================  ===========  ===========
patch: endpoints changed           161          161
patch: registers added             31           31
patch: cells added, removed        600, 519     597, 485
setup, slow, without fill (ns)     +0.658       +0.282
setup, slow, grounded fill (ns)    +0.505       +0.212
hold, fast, without fill (ns)      +0.094       +0.066
hold, fast, grounded fill (ns)     +0.091       +0.058
=================================  ===========  ===========

At 117.6 MHz the worst path with fill is again the frame counter's, from
the pixel input's frame mark. At 133.3 MHz it is a new cone of the
statistics queue, from the resolver's closure address into row bit 9 of
queue entry 2, which the fill costs 0.07 ns.

The sign-off command on both configurations, at the layouts of try 5,
passed 30 checks and failed one, ``record``::

   SIGNOFF FAIL rule_check_engine_timeout (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL rule_check_engine_133m_timeout (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   fail excepted_endpoints: 4132, recorded as 4128 (within 0.02)

The record holds release 1.5's figures. The only exceptions are the reset
ports' maximum delays and hold false paths, and the patch adds two
registers with a reset, the two flags, which would account for four more
endpoints; this was not traced further. The release run renews the
record. Its other
figures here: setup +0.658 and +0.283 ns, hold +0.094 and +0.066 ns,
synthesized cells 34,083 and 33,960, power 52.2 and 57.2 mW.

Rebuilding the ECO, spare, reroute, filler and fill stages after a comment
change in the ECO script gave DEF files byte for byte equal to the ones
before, at both grades.

Not run here: the frozen design, the kit-update ECO and the 133.3 MHz
grade, which this change leaves as they were, and ``make check``, which ran
in the release run's checkout.
