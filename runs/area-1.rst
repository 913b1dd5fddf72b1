area-1: where the cell area is
==============================

Release 1.1 (commit c2d6041, RTL as at commit a003fed) fills 55.6% of the
frozen core at the floorplan, against the 52% of the requirements' outline
and the floorplan check's band of +- 3. We measured where the area lies, in
release 1.1 and in release 1.0 (commit 8810c5e), and ranked the cuts that
could bring it to 55.0% or below. At 55.0% the cells at the floorplan may
take 794,700 um2, so release 1.1 needs a cut of at least 25,200 um2.

The tables are the output of ``make area-report`` (``scripts/area_report.py``)
on each release's synthesized netlist and its floorplan after the scan swap,
built with ``make floorplan`` and four threads in a checkout of each commit.
Areas are the slow-corner Liberty's. The floorplan's own figure, from the
cell outlines, is 99 um2 higher for release 1.1 (819,944 um2).

What we found
-------------

* Flops are two thirds of the cell area. Release 1.1 has 8,681, each an
  ``sg13g2_dfrbpq_1`` of 48.99 um2 at synthesis and an ``sg13g2_sdfrbpq_1``
  of 63.50 um2 after the scan swap: 551,000 of 819,845 um2. The scan swap
  alone adds 126,173 um2 (15.4%).
* The kit has no flop without a reset pin. A flop without reset is the same
  cell with its reset tied high, and one tie cell serves all of them, so
  removing a reset saves no area.
* 3,608 flops have an enable (1,268 of them with a reset), and each keeps its
  value through a multiplexer in its data input. 3,660 plain flops already
  sit behind the 78 instantiated clock gates.
* From release 1.0 to 1.1 the cells after the scan swap grew by 98,576 um2
  and 991 flops. The run extractor took 62,573 um2 of it (its group flags
  grew from 180 to 756 flops, twelve row slots of 63 groups), the sequencer's
  window of eight entries 22,571, the tracker's top level 4,581 and the
  register file 4,542 (LAG_FRAME and LAG_ROWS).
* The largest cones feed the window's look-ahead (18,558 um2), the
  resolver's pending write bus and free-label scan (12,000 to 14,600 um2
  each), the op buffer slots and the statistics request queue (11,000 to
  12,400 um2 each).

=======================================  ===========  ===========  =======  =========  =========
unit, after the scan swap (um2)          release 1.0  release 1.1  change   flops 1.0  flops 1.1
=======================================  ===========  ===========  =======  =========  =========
``u_run_extractor``                      101,919      164,492      +62,573  1,211      1,922
``u_connectivity_tracker.u_resolver``    92,641       95,119       +2,478   877        905
``u_defect_classifier``                  90,354       90,608       +254     1,164      1,164
``u_connectivity_tracker.u_statistics``  90,987       89,575       -1,412   963        1,028
``u_connectivity_tracker.u_sequencer``   50,831       73,402       +22,571  463        589
``u_register_file``                      56,421       60,963       +4,542   669        702
``u_row_buffer``                         60,817       60,886       +69      837        837
``u_probe_window``                       52,554       52,823       +269     532        532
``u_line_sequencer``                     34,840       34,766       -74      352        352
``u_connectivity_tracker``, own          26,351       30,932       +4,581   58         58
``u_connectivity_tracker.u_op_buffer``   18,318       20,389       +2,071   192        220
``u_probe_array``                        15,768       15,828       +60      58         58
all others                               26,362       26,429       +67      169        169
total                                    721,269      819,845      +98,576  7,690      8,681
=======================================  ===========  ===========  =======  =========  =========

The full tables of both releases, with flop kinds, clock-gate coverage,
feedback cells and scan cost by unit, follow at the end.

Trials
------

Each trial is a synthesis of release 1.1's RTL with one setting changed in
a scratch copy of the synthesis script, four threads, compared at synthesis
(before the scan swap).

========================================================  ======  =========  ==========
trial                                                     flops   cells      change
                                                                             (um2)
========================================================  ======  =========  ==========
release 1.1 as built                                      8,681   37,995     0
area-first mapping (``-goal area``)                       8,681   38,013     -101
every register kept, without the keep-registers setting   8,637   37,896     -2,567
default register policy                                   8,639   36,326     -16,996
default register policy, inferred clock gating            8,639   36,261     -17,066
inferred clock gating, registers kept                     8,681   37,958     +1,080
statistics request queue behind eight gates (RTL)         8,681   37,090     -7,876
========================================================  ======  =========  ==========

Inferred clock gating put four gates on 16 bits. The synthesis log gives
the reason: enables of kept registers keep their multiplexer, and 275 bits
had a late or untimed enable. It also cannot connect a gate's scan test
enable. The statistics queue trial clocks each of the eight 81-bit entries
through a ``clock_gate`` that opens on either write, and saved 12.3 um2 a
flop.

The default register policy dropped 42 registers that are constant or equal
to another from reset on (the fixed ymin field of the statistics stage words,
upper bits of the extractor's second token position, six touched flags of
the window, three bits of the resolver's pending write bus and the first
group flag of ``groups_left``), and let synthesis shape the logic between
registers. The equivalence proof of its placed netlist against the RTL
passed with registers unpaired, and so did the scan shift simulation and
the four-state reset check. Its floorplan held 55.2%.

Cut list
--------

Ranked by estimated gain at synthesis, before the review.

#. Clock gates, in the RTL, for groups of 8 bits and more with a common
   enable, with the existing ``clock_gate`` and ``scan_en`` as its test
   enable: 25,000 to 32,000 um2. Largest groups: the statistics request
   queue (640 flops), the sequencer window (528), the resolver's queues and
   stage registers (470), the line sequencer's row slots (318), the op
   buffer slots (218) and the extractor's run registers (about 250).
#. The default register policy: 17,000 um2, if the sign-off comparison of
   netlist and RTL still passes.
#. Area-first mapping: 101 um2. Rejected.
#. Clock gating inferred by synthesis: 16 bits. Rejected in favour of 1.
#. Resets taken off datapath flops: no area on this kit. Rejected.
#. Registers held twice in the extractor's lanes and the tracker's window:
   merged by 2 where they are equal from reset on.
#. Narrower comparators and multiplexers in the two-lane extractor: to be
   found in the RTL.

The list was reviewed before the RTL (the *Design review*, section Review
of the area cuts).

Not run
-------

The trials were not placed, except the default register policy. No trial
was timed after placement. The tables do not count the repair buffers and
clock tree that placement adds.

Release 1.0, by unit
--------------------

Output of ``make area-report`` at commit 8810c5e.

::

   ===================================  =====  ========  =====  =====  ========  =====  ======  =====  =====  ============  ========  ==============
   unit                                 cells  area um2  flops  reset  reset+en  plain  enable  gated  gates  feedback um2  scan um2  after scan um2
   ===================================  =====  ========  =====  =====  ========  =====  ======  =====  =====  ============  ========  ==============
   u_run_extractor                       3805     84341   1211     53       209    884      65    884     48           726     17578          101919
   u_connectivity_tracker.u_resolver     4929     79839    877    171       230      0     476      0      0          1673     12802           92641
   u_connectivity_tracker.u_statistics   4310     76987    963     18        11    168     766      0      0           477     14000           90987
   u_defect_classifier                   2832     73458   1164     68        72   1024       0   1088     17           243     16896           90354
   u_row_buffer                          1698     48668    837     19        44    726      48    288      2            51     12149           60817
   u_register_file                       2219     46703    669      8       154    461      46    248      8           352      9718           56421
   u_probe_window                        2644     44832    532      4         0    528       0    528      2             0      7722           52554
   u_connectivity_tracker.u_sequencer    2711     44031    463      5        68      0     390      0      0          2861      6800           50831
   u_line_sequencer                      1737     29731    352     12       340      0       0      0      0           310      5109           34840
   u_connectivity_tracker                2501     25509     58      3        55      0       0      0      0            87       842           26351
   u_connectivity_tracker.u_op_buffer     888     15517    192      2         0      0     190      0      0            64      2801           18318
   u_probe_array                         1347     14926     58      2         8     48       0     48      1            25       842           15768
   (top level)                            553      4435      0      0         0      0       0      0      0             0         0            4435
   u_connectivity_tracker.u_st            246      4284     54      0         0     54       0      0      0             0       784            5068
   u_pixel_input                          176      3696     54     33        21      0       0      0      0            18       784            4480
   u_connectivity_tracker.u_rl1           118      3552     64      0         0     64       0      0      0             0       929            4481
   u_connectivity_tracker.u_rl0           118      3552     64      0         0     64       0      0      0             0       929            4481
   u_flag_output                          109      3028     51     51         0      0       0      0      0             0       740            3769
   u_connectivity_tracker.u_pt            143      2165     23      0         0     23       0      0      0             0       334            2499
   u_axi_reset_sync                         2        98      2      2         0      0       0      0      0             0        29             127
   u_core_reset_sync                        2        98      2      2         0      0       0      0      0             0        29             127
   total                                33088    609451   7690    453      1212   4044    1981   3084     78          6887    111818          721269
   ===================================  =====  ========  =====  =====  ========  =====  ======  =====  =====  ============  ========  ==============

   Largest cones, by register word

   =========  =====  ============================================================
   area um2   cells  register
   =========  =====  ============================================================
       18335   2063  u_probe_window.ahead
       14956   1499  u_connectivity_tracker.u_resolver.pending_valid_bus
       13064   1261  u_connectivity_tracker.u_resolver.scan_pointer
       12710   1223  u_connectivity_tracker.u_resolver.scan_stage1_valid
       12026   1250  u_connectivity_tracker.u_op_buffer.slot0
       12024   1278  u_connectivity_tracker.u_resolver.pending_data_bus
       11347   1255  u_connectivity_tracker.u_statistics.queue[7]
       11343   1254  u_connectivity_tracker.u_statistics.queue[6]
       11319   1266  u_connectivity_tracker.u_statistics.queue[2]
       11287   1254  u_connectivity_tracker.u_statistics.queue[3]
   =========  =====  ============================================================

Release 1.1, by unit
--------------------

Output of ``make area-report`` at commit a003fed.

::

   ===================================  =====  ========  =====  =====  ========  =====  ======  =====  =====  ============  ========  ==============
   unit                                 cells  area um2  flops  reset  reset+en  plain  enable  gated  gates  feedback um2  scan um2  after scan um2
   ===================================  =====  ========  =====  =====  ========  =====  ======  =====  =====  ============  ========  ==============
   u_run_extractor                       6393    136572   1922     52       283   1460     127   1460     48          1083     27920          164492
   u_connectivity_tracker.u_resolver     5011     81867    905    171       230      0     504      0      0          1359     13252           95119
   u_connectivity_tracker.u_statistics   3849     74646   1028     18        22    168     820      0      0           428     14929           89575
   u_defect_classifier                   2872     73712   1164     68        48   1024      24   1088     17           205     16896           90608
   u_connectivity_tracker.u_sequencer    4419     64838    589      6        63      0     520      0      0          3963      8564           73402
   u_register_file                       2496     50773    702      8       154    461      79    248      8           417     10190           60963
   u_row_buffer                          1700     48730    837     19        44    726      48    288      2            51     12156           60886
   u_probe_window                        2681     45101    532      4         0    528       0    528      2             0      7722           52823
   u_connectivity_tracker                2980     30090     58      3        55      0       0      0      0           105       842           30932
   u_line_sequencer                      1722     29656    352     12       340      0       0      0      0           278      5109           34766
   u_connectivity_tracker.u_op_buffer     979     17196    220      2         0      0     218      0      0            25      3193           20389
   u_probe_array                         1363     14986     58      2         8     48       0     48      1             0       842           15828
   u_connectivity_tracker.u_st            272      4687     54      0         0     54       0      0      0             0       784            5471
   (top level)                            584      4668      0      0         0      0       0      0      0             0         0            4668
   u_pixel_input                          170      3652     54     33        21      0       0      0      0            18       784            4436
   u_connectivity_tracker.u_rl0           118      3558     64      0         0     64       0      0      0             0       929            4487
   u_connectivity_tracker.u_rl1           119      3554     64      0         0     64       0      0      0             0       929            4483
   u_flag_output                          109      3028     51     51         0      0       0      0      0             0       740            3769
   u_connectivity_tracker.u_pt            144      2162     23      0         0     23       0      0      0             0       334            2495
   u_axi_reset_sync                         2        98      2      2         0      0       0      0      0             0        29             127
   u_core_reset_sync                        2        98      2      2         0      0       0      0      0             0        29             127
   total                                37985    693672   8681    453      1268   4620    2340   3660     78          7932    126173          819845
   ===================================  =====  ========  =====  =====  ========  =====  ======  =====  =====  ============  ========  ==============

   Largest cones, by register word

   =========  =====  ============================================================
   area um2   cells  register
   =========  =====  ============================================================
       18558   2093  u_probe_window.ahead
       14583   1468  u_connectivity_tracker.u_resolver.pending_valid_bus
       12682   1236  u_connectivity_tracker.u_resolver.scan_pointer
       12391   1332  u_connectivity_tracker.u_op_buffer.slot0
       12346   1199  u_connectivity_tracker.u_resolver.scan_stage1_valid
       11877   1273  u_connectivity_tracker.u_resolver.pending_data_bus
       11665   1185  u_run_extractor.groups_left
       11171   1252  u_connectivity_tracker.u_statistics.queue[1]
       11118   1187  u_connectivity_tracker.u_op_buffer.slot1
       11115   1239  u_connectivity_tracker.u_statistics.queue[5]
   =========  =====  ============================================================
