correlation-2: the grade's flow timer against the sign-off on the grade's final layout
======================================================================================

The 133.3 MHz grade's flow extracts each corner with its own rules of the
kit update (``rcx_patterns_max.rules`` at slow, ``_min`` at fast) and keeps
the technology LEF's 20 ohm vias, as the sign-off does. Its final stage
gives +0.281 ns of setup slack at the slow corner and +0.091 ns of hold
slack at the fast one, and the sign-off command gives +0.279 and +0.091 ns
on the same layout. We timed the named paths of ``correlation-1`` on that
layout, with the worst setup and hold path of each timer, to see whether
the two timers now agree path by path and not only at the worst endpoint.

Inputs
------

The layout is the grade's ``build/flow-133m/final`` of run ``grade-3``,
with its two SPEF files. The sign-off run is ``grade-signoff-1``, in
``build/signoff-133m-full``, whose timing was complete while its DRC step
still ran. Both are from the working checkout at commit 58fd3a5, with
uncommitted changes. The final stage last ran at that commit, and the
hashes in its ``final.inputs`` match the checkout's files. The sign-off was
started earlier, before the grade's sign-off configuration was committed
(commit 8bbdbc2). Its timing scripts read the same SDC with
``SIGNOFF_GRADE`` at 133m, but it also runs the density rules, which the
committed configuration no longer asks for. The commits that followed
58fd3a5, up to acebc41, change documents, pictures and run records only. The
sign-off exported the flow's final DEF, and its copy is the same file,
line for line.

Both sides now use the same rules and via resistance:

=====================  ===================================  ===================================
input                  flow (``finish.tcl``)                sign-off (``timing/func/CORNER``)
=====================  ===================================  ===================================
sessions               one, slow and fast corners           one a corner
parasitics             the router's extraction, one SPEF    OpenRCX, one SPEF a corner
                       a corner
rules                  the kit update's, max at slow and    same
                       min at fast
via resistance         20 ohm a cut (technology LEF)        20 ohm a cut, set explicitly
capacitance            ``*C_UNIT 1 PF``                     same
SDC order              SDC, then SPEF                       SPEF, SDC, SPEF again
``scan_en``            free, setup false path from the      held at 0 by the SDC
                       port
=====================  ===================================  ===================================

The standard cell and SRAM Liberty files, derates, uncertainty and clock
propagation are as in ``correlation-1``.

Method
------

``scripts/correlate_timing.sh`` now takes the grade as a fourth argument
and, when the final folder holds one SPEF a corner, runs the steps below
in place of those of ``correlation-1``::

   FLOW_THREADS=4 scripts/correlate_timing.sh build/flow-133m/final \
     build/signoff-133m-full OUT 133m

The build folder was that of the working checkout above. The steps keep
the letters of ``correlation-1``, where step c, an extraction of our own
at 2 ohm a via, has no counterpart now.

====  ================================================================
step  session
====  ================================================================
a     the flow's session, as ``finish.tcl`` times it: both corners, the
      flow's two SPEF files, SDC before SPEF, ``scan_en`` free
b     as a, with each SPEF's capacitance scaled to the sign-off's total
      at its corner (``*C_UNIT 0.9786`` at both)
d     as a, on the sign-off's two SPEF files
e     as d, with the SDC read as the sign-off reads it and ``scan_en``
      held at 0
f     one corner a session (f1 slow, f2 fast), the sign-off's explicit
      checks and its 1P SRAM view
====  ================================================================

Two endpoints joined the named lists of ``scripts/correlate_timing.tcl``:
``u_pt.a_read_data[7]`` (the worst setup endpoint of both timers) and
``u_row_buffer.g_macro[3].hold_even[29]`` (the worst hold endpoint of
both). The whole script took about 9 minutes at four threads. The
sign-off's figures below are taken from its ``sta.tsv`` at each corner.

Results
-------

Slack in ns, the worst path into each endpoint. The difference is the flow
less the sign-off, so a negative figure means that the flow is pessimistic.

======================================  ==================================  ======  =========  ==========
path                                    endpoint                            flow    sign-off   difference
======================================  ==================================  ======  =========  ==========
setup, slow corner
---------------------------------------------------------------------------------------------------------
worst of each, PT read data             ``u_pt.a_read_data[7]``             0.2814  0.2788     +0.0026
SRAM input into RL0                     ``u_rl0.u_macro/A_DIN[39]``         0.9913  1.0908     -0.0995
union-find loop into PT's address       ``u_pt.u_macro/A_ADDR[5]``          1.3868  1.4339     -0.0471
sequencer window                        ``g_window[3].stored_delta[41]``    1.5129  1.5793     -0.0664
resolver free list                      ``free_label[7][7]``                1.0602  1.1227     -0.0625
register file                           ``lag_frame[31]``                   0.9875  1.0658     -0.0783
input port into a clock gate            ``store[13].u_gate``                0.7275  0.7595     -0.0320
output port                             ``scan_out[0]``                     1.2393  1.2078     +0.0315
hold, fast corner
---------------------------------------------------------------------------------------------------------
worst of each, row buffer hold          ``g_macro[3].hold_even[29]``        0.0907  0.0905     +0.0002
scan input                              ``write_select[3]/SCD``             0.1875  0.1872     +0.0003
statistics                              ``comp_ymax[10]``                   0.1148  0.1153     -0.0005
SRAM input into ST                      ``u_st.u_macro/A_DIN[23]``          0.1878  0.1831     +0.0047
input port                              ``write_strobe[0]``                 0.1122  0.1110     +0.0012
output port                             ``defect_data[38]``                 0.1933  0.1926     +0.0007
======================================  ==================================  ======  =========  ==========

The startpoints are the same on both sides for every row (the SRAM input
now from the resolver's ``stage2_run_start[1]``, the union-find path from
``init_done``). Step a gives the flow log's +0.281 and +0.091 ns, and its
hold at the slow corner is +0.283 against the log's +0.282 ns. Its setup at
the fast corner, a port path into a clock gate, is +2.415 against the log's
+2.409 ns, a gap of the same kind as in ``correlation-1``. Steps d and e
give the sign-off's figures on every internal path within 0.0001 ns, and
f1 and f2 give them to the last printed digit on every path.

Before and after
----------------

The gap, flow less sign-off in ns, on release 1.2's frozen layout
(``correlation-1``, one nominal SPEF for both corners) and on the grade's
layout (this run):

======================================  ===========  ==========
path                                    release 1.2  grade
======================================  ===========  ==========
worst setup                             +0.227       +0.003
SRAM input into RL0                     +0.227       -0.100
union-find loop into PT's address       +0.220       -0.047
sequencer window                        +0.222       -0.066
resolver free list                      +0.199       -0.063
register file                           +0.042       -0.078
input port into a clock gate            +0.131       -0.032
output port                             +0.197       +0.032
worst hold                              +0.007       +0.000
hold paths, largest gap                 -0.044       +0.005
======================================  ===========  ==========

On release 1.2 the flow was optimistic on every setup path by 0.04 to
0.23 ns, mostly from the sign-off's capacitance factor. That factor now
sits in the grade's rules, and the worst setup and hold of the two timers
agree within 0.003 ns.

Paths outside 0.05 ns
---------------------

Every hold path, the worst setup path and the union-find, port and
clock-gate paths are within 0.05 ns. Four setup paths are not, and on all
of them the flow is pessimistic:

- the SRAM input into RL0 (-0.100 ns)
- the register file's ``lag_frame[31]`` (-0.078 ns)
- the sequencer window (-0.066 ns)
- the resolver's ``free_label[7][7]`` (-0.063 ns)

The cause is the router's extraction. Steps a and d differ in the SPEF
files alone, and step d gives the sign-off's figures on all four. The
router's files carry 2.2% more capacitance than OpenRCX's on the nets that
both hold (682.9 against 668.3 pF at slow, 536.6 against 525.1 pF at fast),
and the same resistance within 0.5%, with 20 ohm vias in both. The excess is
not spread evenly. Sorted by the sign-off's capacitance of each net at the
corner (``scripts/compare_spef.awk``, which the correlation script runs on
the two files of each corner), the router's capacitance against OpenRCX's
is:

======================  ==========  ==========
net capacitance         slow        fast
(sign-off)
======================  ==========  ==========
up to 1 fF              +26.4%      +23.7%
1 to 2 fF               +13.0%      +8.9%
2 to 4 fF               +6.0%       +5.8%
4 to 8 fF               +5.2%       +4.9%
8 to 16 fF              +4.3%       +3.9%
16 to 32 fF             +2.6%       +1.9%
32 to 64 fF             +1.0%       +0.5%
over 64 fF              +0.1%       +0.1%
======================  ==========  ==========

The router adds 0.2 to 0.6 fF to a net under 64 fF and almost nothing to
the larger ones. A deep logic path therefore loses a little at every
stage. On the SRAM input path the launching clock arrives 0.014 ns later in
the flow and RL0's clock 0.004 ns later, and the flop with the 35 cells
after it adds another 0.089 ns (cap in pF, times in ns)::

               Cap      Slew     Delay      Time
   step a   0.0131    0.2426    0.2530    3.7221 ^ u_connectivity_tracker._7114_/Y (sg13g2_o21ai_1)
   step d   0.0128    0.2382    0.2492    3.6885 ^ u_connectivity_tracker._7114_/Y (sg13g2_o21ai_1)
   step a   0.0118    0.1455    0.1988    7.1765 v u_connectivity_tracker._7227_/Y (sg13g2_o21ai_1)
   step d   0.0116    0.1437    0.1960    7.0805 v u_connectivity_tracker._7227_/Y (sg13g2_o21ai_1)

The worst path is an SRAM read into a flop close to the macro, whose delay
is nearly all the macro's, so it moves by 0.003 ns. Scaling the router's
capacitance down to OpenRCX's total (step b) closes only about a third of
each gap (the SRAM input path to -0.070 ns, the register file to
-0.056 ns), because it takes the same 2.2% from every net. The two port
paths, both within 0.05 ns, owe most of their gap to the SDC's order and
``scan_en``, which move them by 0.026 ns between steps d and e, as in
``correlation-1``.

The gap is on the safe side. The flow reads up to 0.1 ns less slack than
the sign-off on deep logic paths, and the worst setup and hold of the two
agree within 0.003 ns.

Not checked
-----------

The router's extraction was not traced to the source of its extra
capacitance on short nets (pin shapes, via capacitance or the fill).
Only the functional mode was timed. The shift mode and the typical corner
were not, and neither were the other checks of ``grade-signoff-1`` (DRC was
still running).
