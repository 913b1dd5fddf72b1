Runs
====

One row per run of the flow that decided something. Slack is at the slow
corner in the functional mode, with 5% derates and the specification's
uncertainty; hold is at the fast corner once the clock tree exists, and with
ideal clocks before it. Cell area counts standard cells, without macros or
fill.

================  ==========  ========  ===========  ========  ========  ==========  ========  =====  ============
run               date        commit    stage        WNS (ns)  TNS (ns)  hold (ns)   overflow  DRC    area (um2)
================  ==========  ========  ===========  ========  ========  ==========  ========  =====  ============
place-1           2026-12-20  eca43ee   placement    +0.880    0         -0.428 (i)  0         n/a    670,256 (s)
route-1           2026-12-20  d2b302a   GDS          +1.370    0         +0.088      0         0 (r)  743,920
release-1         2026-12-20  99ec8c7   sign-off     +0.711    0         +0.100      0         4      744,786
release-2         2026-12-20  a662be2   sign-off     +0.982    0         +0.100      0         0      744,779
release-3         2026-12-20  64e7110   sign-off     +0.982    0         +0.100      0         0      744,779
bounds-1          2026-12-20  a01a9cf   placement    +0.686    0         -0.336 (i)  0         n/a    694,860 (s)
grid-1            2026-12-20  6c66750   GDS (t)      +0.578    0         +0.096      0         0      748,514
eco-1             2026-12-20  e40ce06   ECO, GDS     +0.877    0         +0.112      0         0      769,131
release-4         2026-12-21  8810c5e   sign-off     +1.309    0         +0.072      0         0      802,845
eco-2             2026-12-21  8810c5e   ECO, sign-   +1.190    0         +0.109      0         0      829,105
                                           off
spread-1          2026-12-21  ce1953c   global       +0.827    0         n/a         0         n/a    n/a
                                           route
release-5         2026-12-21  dc94019   sign-off     +1.045    0         +0.074      0         0      920,826
eco-3             2026-12-21  dc94019   ECO, sign-   +0.916    0         +0.115      0         0      957,096
                                           off
release-6         2026-12-21  c2d6041   sign-off     +1.045    0         +0.074      0         0      920,826
area-2            2026-12-21  42bdbef   placement    +0.874    0         -0.468 (i)  n/a       n/a    777,075 (s)
release-7         2026-12-21  824dcd0   sign-off     +0.989    0         +0.068      0         0      877,402
eco-4             2026-12-21  824dcd0   ECO, sign-   +0.872    0         +0.109      0         0      912,574
                                           off
release-8         2026-12-21  7148a4f   sign-off     +0.989    0         +0.068      0         0      877,402
correlation-1     2026-12-21  824dcd0   timing (c)   +0.989    0         +0.068      n/a       n/a    877,402
grade-1           2026-12-21  70fb9d4   GDS          -0.802    -1.260    +0.073      0         0 (r)  932,974
grade-2           2026-12-21  70fb9d4   GDS          -0.910    -66.711   +0.074      0         0 (r)  942,330
grade-3           2026-12-21  d58ecfc   GDS          +0.281    0         +0.091      0         0 (r)  921,198
correlation-2     2026-12-21  58fd3a5   timing (c)   +0.279    0         +0.091      n/a       n/a    921,198
release-9         2026-12-21  06d9132   sign-off     +0.989    0         +0.068      0         0      877,402
release-9 ECO     2026-12-21  06d9132   sign-off     +0.872    0         +0.109      0         0      912,574
release-9 133     2026-12-21  06d9132   sign-off     +0.279    0         +0.091      0         0      921,198
eco-timeout-1     2026-12-21  0a89739   ECO (p),     +0.351    0         +0.083      0         0      916,179
                                           sign-off
eco-timeout-1     2026-12-21  0a89739   133 ECO (p)  +0.280    0         +0.065      0         0      924,713
                                           sign-off
release-10        2026-12-21  54d941f   sign-off     +0.989    0         +0.068      0         0      877,402
release-10 ECO    2026-12-21  54d941f   sign-off     +0.872    0         +0.109      0         0      912,574
release-10 133    2026-12-21  54d941f   sign-off     +0.279    0         +0.091      0         0      921,198
release-10 T117   2026-12-21  54d941f   sign-off     +0.351    0         +0.083      0         0      916,179
release-10 T133   2026-12-21  54d941f   sign-off     +0.280    0         +0.065      0         0      924,713
release-11        2026-12-22  c79661f   sign-off     +0.989    0         +0.068      0         0      877,402
release-11 ECO    2026-12-22  c79661f   sign-off     +0.872    0         +0.109      0         0      912,574
release-11 133    2026-12-22  c79661f   sign-off     +0.279    0         +0.091      0         0      921,198
release-11 T117   2026-12-22  c79661f   sign-off     +0.351    0         +0.083      0         0      916,179
release-11 T133   2026-12-22  c79661f   sign-off     +0.280    0         +0.065      0         0      924,713
tapeout-1         2026-12-22  0ec1126   tape-out     +0.524    0         +0.098      0         0      998,384
tapeout-1 133     2026-12-22  0ec1126   tape-out     +0.280    0         +0.068      0         0      1,009,100
release-12        2026-12-22  3022351   sign-off     +0.989    0         +0.068      0         0      877,402
release-12 ECO    2026-12-22  3022351   sign-off     +0.872    0         +0.109      0         0      912,574
release-12 133    2026-12-22  3022351   sign-off     +0.279    0         +0.091      0         0      921,198
release-12 T117   2026-12-22  3022351   sign-off     +0.526    0         +0.098      0         0      998,384
release-12 T133   2026-12-22  3022351   sign-off     +0.282    0         +0.068      0         0      1,009,100
row-limit-1       2026-12-22  470688d   tape-out     +0.658    0         +0.094      0         0      998,326
row-limit-1 133   2026-12-22  470688d   tape-out     +0.282    0         +0.066      0         0      1,009,601
release-13        2026-12-22  470688d   sign-off     +0.989    0         +0.068      0         0      877,402
release-13 ECO    2026-12-22  470688d   sign-off     +0.872    0         +0.109      0         0      912,574
release-13 133    2026-12-22  470688d   sign-off     +0.279    0         +0.091      0         0      921,198
release-13 T117   2026-12-22  470688d   sign-off     +0.658    0         +0.094      0         0      998,326
release-13 T133   2026-12-22  470688d   sign-off     +0.283    0         +0.066      0         0      1,009,601
================  ==========  ========  ===========  ========  ========  ==========  ========  =====  ============

(i) ideal clocks. (s) after scan swap, before placement repair. (r) the
router's own checker; the kit's deck was first run in ``release-1``. (t) the
sign-off command's timing, routing and DRC checks alone. (c) OpenROAD's timer
with the sign-off's inputs, on the frozen layout of ``release-7`` (with the
flow's own inputs +1.216 and +0.075) and on the 133.3 MHz grade's layout of
``grade-3`` (with the flow's own inputs +0.281 and +0.091). (p) the sign-off
command's logic, timing, layout and decks groups, on a working patch.
In the rows of ``release-10`` and ``release-11``, T117 and T133 are the line time-out ECOs at
117.6 and 133.3 MHz.

Records
-------

- place-1 (``place-1.rst``): first placement of the full RTL on the designed floorplan.
- route-1 (``route-1.rst``): clock trees with the SRAM clock advance, routing and GDS.
- release-1 (``release-1.rst``): the whole sign-off run on the frozen RTL.
- release-2 (``release-2.rst``): the Metal1 keep-out along the SRAM edges clears DRC.
- release-3 (``release-3.rst``): SIGNOFF PASS from the sign-off command.
- bounds-1 (``equivalence-bounds.rst``): no read past the end of an array, and the
  equivalence proof with no x of the RTL allowed to match.
- tracker-rate-0 (``tracker-rate-0.rst``): row times through the run extractor, the baseline of the rate attempts.
- tracker-rate-2 (``tracker-rate-2.rst``): the extractor skips 512-pixel groups without a colour change.
- tracker-rate-3 (``tracker-rate-3.rst``): the next row starts without an idle cycle and reads its first entry at once
  (recorded, not adopted).
- grid-1 (``grid-1.rst``): Metal5 straps over the cell rows, each on a rail of its own net.
- eco-1 (``eco-1.rst``): the kit-update ECO on the layout of ``release-3``,
  and the update's impact before it.
- bench-2 (``bench-2.rst``): the short-frame, tracker-lag and group-edge runs of the testbench, and the
  tracker bench's label age check.
- tracker-bench (``tracker-bench.rst``): row rates, bounds on find depth and live labels, the
  label stall, and the tests that kill the tracker's surviving mutants.
- tracker-labels (``tracker-labels.rst``): exact label reclaim with five-bit epochs and a label sweep.
- release-4 (``release-4.rst``): release 1.0, SIGNOFF PASS of the frozen design and its ECO.
- eco-2 (``eco-2.rst``): the kit-update ECO on the layout of ``release-4``, with the note of timing
  before and after.
- handoff-1 (``handoff-1.rst``): hand-off SDC files that stand alone, with their port-path
  slacks against the constraints file.
- spread-1 (``spread-1.rst``): a placement density ceiling of 0.40, the mean density of the rows between
  the strips, spreads the logic over the band.
- tracker-rate-4 (``tracker-rate-4.rst``): two runs an op, two run ends a cycle and held statistics
  words; the own check tracker_row_budget before and after.
- release-5 (``release-5.rst``): sign-off of release 1.1's frozen design and its ECO, in the working
  checkout.
- eco-3 (``eco-3.rst``): the kit-update ECO on the layout of ``release-5``, with the note of timing
  before and after.
- mutants-3 (``mutants-3.rst``): the survivors of the sign-off mutants check after the rate run, the
  ``backlog`` run that kills one of them, and the reasons for the others.
- release-6 (``release-6.rst``): release 1.1, ``make signoff`` from a clean checkout.
- mutants-4 (``mutants-4.rst``): a tracker bench case that holds ST behind rows of new components and
  fails mutant 7 on a request ring overflow.
- area-1 (``area-1.rst``): cell area by unit at synthesis and after scan for releases 1.0 and 1.1, and
  the ranked cut list.
- area-2 (``area-2.rst``): clock gates on groups of flops and the default register policy bring the
  floorplan from 55.6% to 54.6%.
- release-7 (``release-7.rst``): sign-off of release 1.2's frozen design and its ECO, in the working
  checkout.
- eco-4 (``eco-4.rst``): the kit-update ECO on the layout of ``release-7``, with the note of timing
  before and after.
- mutants-5 (``mutants-5.rst``): the survivors of the sign-off mutants check in release 1.2.
- release-8 (``release-8.rst``): release 1.2, ``make signoff`` from a clean checkout with the locked
  files beside it.
- grade-review-1 (``grade-review-1.rst``): release 1.2's ECO timed at 7.50 ns, and the first flow of the
  133.3 MHz grade as far as routing, for the grade's review.
- correlation-1 (``correlation-1.rst``): the flow's timer against the sign-off's on release 1.2's
  frozen layout, one input at a time.
- correlation-2 (``correlation-2.rst``): the 133.3 MHz grade's flow timer against the sign-off
  on the grade's final layout, path by path, and the gap before and after.
- tracker-budget-634 (``tracker-budget-634.rst``): the own check's 47 cases against a 634-cycle line
  (133.3 MHz clock, 210 kHz camera) on bench copies of the pixel input and line sequencer with that
  period, which all pass, the A2 row at exactly 634 cycles; the RTL accepts only 560-cycle lines.
- grade-1 (``grade-1.rst``): first flow of the 133.3 MHz grade, -0.802 ns after routing on
  stale incremental routes.
- grade-2 (``grade-2.rst``): repair on global routes made anew, -0.910 ns, with the SRAM margins
  lopsided by macro.
- grade-3 (``grade-3.rst``): the grade closes at 7.50 ns with the 117.6 MHz pins and an advance per
  SRAM.
- handoff-2 (``handoff-2.rst``): hand-off views of the 133.3 MHz grade.
- density-1 (``density-1.rst``): the kit's density rules on both grades' layouts.
- grade-signoff-1 (in ``grade-3.rst`` and ``density-1.rst``): the sign-off on the grade's layout of
  ``grade-3`` with the density rules on, stopped by hand in its DRC.
- release-9 (``release-9.rst``): release 1.3, SIGNOFF PASS of the 117.6 MHz frozen design, its ECO
  and the 133.3 MHz grade from a clean checkout.
- sram-window-1 (``sram-window-1.rst``): each SRAM clock pin of the 133.3 MHz grade against its advance
  window at both corners, all inside, RL0 included, and the check's failing inputs.
- bench-timeout-1 (``bench-timeout-1.rst``): the patched testbench on the line time-out revision at
  both grades, the 634 and 635 workload, and the new runs failing on six bad copies of the RTL.
- mutants-timeout-1 (``mutants-timeout-1.rst``): coverage and mutants of the patched testbench on the
  revised RTL, and the survivors.
- mutants-timeout-2 (``mutants-timeout-2.rst``): the draws at seeds 2 and 3 on the revised RTL, each
  survivor with its answer, LINE_TIMEOUT written at a frame mark, a 634.9-cycle camera and a
  536-row frame in the revised bench.
- tracker-budget-timeout-634 (``tracker-budget-timeout-634.rst``): the own check's 47 cases on the
  revised RTL itself with lines alternating 634 and 635 cycles, which all pass.
- eco-timeout-1 (``eco-timeout-1.rst``): the line time-out ECO on the kit-update ECO's and the
  133.3 MHz grade's routed databases, with a working patch of the RTL alone; the sign-off's
  logic, timing, layout and decks groups and the own checks pass on both.
- handoff-3 (``handoff-3.rst``): hand-off views of both line time-out ECO layouts.
- release-10 (``release-10.rst``): release 1.4, SIGNOFF PASS of the three configurations of release
  1.3 and both line time-out ECOs from a clean checkout, two of them run again after the kernel killed
  them for want of memory.
- release-11 (``release-11.rst``): release 1.4 again at commit c79661f, at most three sign-off runs at
  a time, SIGNOFF PASS on all five configurations in one run with release-10's figures.
- fill-1 (``fill-1.rst``): metal and Activ fill on both line time-out layouts before spares, with
  DRC, LVS and routing clean and TM2.c the one density miss, and the sign-off's extraction blind to fill.
- tapeout-1 (``tapeout-1.rst``): the line time-out ECO with the copy moved, spare cells, reroute, fill
  and the fill's timing on both grades, with the earlier tries.
- handoff-4 (``handoff-4.rst``): hand-off views of both tape-out databases, fill in the GDS.
- density-2 (``density-2.rst``): the kit's density rules on both tape-out databases, TM2.c alone
  failing.
- release-12 (``release-12.rst``): release 1.5, SIGNOFF PASS on all five configurations with the
  tape-out databases from a clean checkout.
- row-limit-1 (``row-limit-1.rst``): the revision's row-limit patch, its unit bench frame and port
  probe, five layout tries of the ECO, and the sign-off and fill timing of both new tape-out databases.
- handoff-5 (``handoff-5.rst``): hand-off views of both tape-out databases with the row-limit patch.
- release-13 (``release-13.rst``): release 1.6, SIGNOFF PASS on all five configurations from a clean
  checkout, the size limit of 31,000 cells judged.
