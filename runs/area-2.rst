area-2: clock gates and the default register policy
===================================================

Release 1.2 builds cuts 1 and 2 of run ``area-1``, after the review of the
cut list (the *Design review*, section Review of the area cuts). The cells
at the floorplan fall from 819,944 to 777,075 um2, and the utilization from
55.6% to 54.6%, inside the floorplan check's band of 52% +- 3. No function
was cut, and the register file and row buffer are as they were.

Each step was built with ``make floorplan`` and four threads on its own
branch, and the whole with ``make gds`` and eight threads at the merge
(figures at commit 42bdbef, rebuilt at 824dcd0 with the same results).

====================================================  ==========  ===========  ===========
step                                                  synthesis   floorplan    utilization
                                                      (um2)       (um2)
====================================================  ==========  ===========  ===========
release 1.1                                           693,672     819,944      55.6%
default register policy alone                         676,676     802,342      55.2%
tracker gates alone                                   662,890     789,137      54.9%
stream unit gates alone                               689,484     815,749      55.5%
default policy and tracker gates                                  784,463      54.8%
release 1.2 (policy, tracker and stream unit gates)   651,447     777,075      54.6%
====================================================  ==========  ===========  ===========

The cuts overlap. The default policy alone gains 17,600 um2 at the
floorplan but only 4,700 on top of the tracker gates, because much of what
it restructures is the enable multiplexers that the gates remove.

What was built
--------------

* Cut 2: synthesis with the default register policy, so that registers
  that are constant or equal to another from reset on are dropped or merged
  (42 of them) and the logic between registers is shaped freely.
* Cut 1 in the tracker (gains at synthesis with the release 1.1 policy):
  the statistics request queue, one gate per entry, with the held words and
  the closure record (11,425 um2), the sweep window, one gate per entry
  (12,547), the op buffer slots (3,118) and entries 1 to 7 of the PT write
  queue (3,272).
* Cut 1 in the stream units: the line sequencer's slot radii, frames and
  due counts (2,591), the run extractor's line group flags, change word,
  tokens, lanes and last run end (2,849) and the classifier's lag rows
  (239).
* Left out, with the review's reasons: the register file (synchronous
  resets of crossing flops, the AXI clock), the row buffer's write
  registers and entry 0 of the PT write queue (SRAM input hold), and the
  resolver's groups whose enable comes from the same-cycle find and merge
  decision.

Every gate opens on the OR of every write of its group, and the register
behind it loads its next value with no hold leg. ``make equiv-previous``
proves the synthesized netlist equal to release 1.1's RTL, with ``scan_en``
and ``test_mode`` at 0 and registers unpaired (3,308 compare points). It
gave no answer (exit 2) on a copy whose closure record gate opened only for
copper closures. The proof takes the earlier design from whatever state
matches, so behaviour in and right after reset rests on the benches and the
four-state check.

The sign-off's RTL read failed first
------------------------------------

The first merged build failed the sign-off's ``rtl`` check before any
comparison::

   ERROR rtl          0 of 1 items passed, 37 s
        error run: read_verilog: yosys exited with 1: rtl/sram_2p_512x32.v:70: ERROR: syntax error, ...;
        read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Its reader leaves an array as a memory when the array is written under
several clocks, and seven arrays were now written entry by entry behind
their own gates: the statistics queue and held words, the window's ends,
labels and deltas, and the PT write queue's addresses and data. Each entry
is now a register of its own inside its generate block, and the array is a
net that the readers index as before. The logic is the same, and the
reader maps every array to flops.

Results
-------

=====================================  ==============  ==============
figure                                 release 1.1     release 1.2
=====================================  ==============  ==============
cells at synthesis                     37,995          33,457
flops                                  8,681           8,639
clock gates                            78              138
cells at the floorplan (um2)           819,944         777,075
utilization at the floorplan           55.6%           54.6%
placed setup, slow corner (ns)         +0.383          +0.874
cells after routing (um2)              920,826         877,402
setup, routed, slow (ns)               +1.045          +1.216
hold, routed, fast (ns)                +0.074          +0.074
power, workload (mW)                   62.3            50.3
=====================================  ==============  ==============

The placed slack is that of the flow's own timing at the slow corner, with
scan enable free, clock gates, 5% OCV and the specification's uncertainty.
A build of the same logic before the arrays were split placed at +0.490
ns, so placement moves it by some 0.4 ns from one netlist to the next.

The placement density ceiling stays 0.40 by the rule of the
specification's Floorplan section: 0.85 mm2 of placed cells over the
2.29 mm2 of rows between the strips is 0.37. The congestion map's peak at
placement moved from the probe array to below the pin edge of RB2, beside
the west end of RL0 (113% of what detailed routing can fill over 0.1% of
the die). Global routing after the clock tree cleared it, and detailed
routing ended with no violation.

All twelve runs of the locked top-level bench pass, as do the model's
self-test, the six unit benches and the stream bench (with its 58 listed
``tracker_row_budget`` lines, as in release 1.1), the equivalence proof of
the placed netlist, the scan shift simulation and the four-state reset
check. ``make tracker-budget`` gives the same 47 lines as release 1.1 (36
pass).

Weaknesses
----------

* A register with an asynchronous reset behind a closed gate takes its
  reset only at a reset edge or a clock edge. A two-state simulation that
  starts with the reset already low gives neither, and the register keeps
  its start value. The hardware resets by level. The gated registers with a
  reset all reset to 0 and are written before they are read. A gate opened
  during reset would close the gap but loads data at the release edge, and
  was not taken.
* The enables were checked by the equivalence proof against release 1.1,
  not by a property on each gate.
* Gains by group were measured by leaving one group out of a build, and
  vary by about 200 um2 between builds.
