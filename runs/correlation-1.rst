correlation-1: the flow's timer against the sign-off on release 1.2's frozen layout
===================================================================================

The flow's final stage gives release 1.2's frozen layout +1.216 ns of setup
slack at the slow corner, while the sign-off command gives +0.989 ns, both
on the path from the resolver's ``stage2_run_first`` into RL0's
``A_DIN[39]``. We timed the same layout in OpenROAD sessions of our own,
first exactly as ``flow/finish.tcl`` times it and then with one input at a
time changed to the sign-off's, until the sign-off's figures came back.

Inputs
------

The layout is ``build/flow/final`` of run ``release-7`` (commit 824dcd0),
the one that run ``release-8`` rebuilt from a clean checkout. The
sign-off's scripts, logs and SPEF files are those of ``release-7`` in
``build/signoff/rule_check_engine``; ``release-8`` gave the same figures.
The two sessions differ in these inputs:

=====================  ===================================  ===================================
input                  flow (``finish.tcl``)                sign-off (``timing/func/CORNER``)
=====================  ===================================  ===================================
sessions               one, slow and fast corners           one a corner
parasitics             the router's extraction, one SPEF    OpenRCX with the kit's rules, then
                       read into both corners               one SPEF a corner
capacitance            nominal at both corners              ``*C_UNIT 1.12 PF`` at slow,
                                                            ``0.88 PF`` at fast
via resistance         about 2 ohm a cut (the figures of    20 ohm a cut (the technology LEF)
                       ``setRC.tcl``)
standard cells         slow 1p08V 125C, fast 1p32V m40C     same
SRAMs                  slow 1p08V 125C, fast 1p32V m55C,    same corners, 1P view with its
                       from the PDK                         ``max_capacitance`` unit mended
SDC order              SDC, then SPEF                       SPEF, SDC, SPEF again
``scan_en``            case analysis removed, setup false   held at 0 by the SDC
                       path from the port
clocks                 propagated                           propagated
derates, uncertainty   the SDC's 5% and 0.25/0.05 ns        same
checks                 OpenSTA defaults                     OCV, recovery and removal, gated
                                                            clock checks set explicitly
=====================  ===================================  ===================================

The sign-off's three SPEF files are one extraction written three times.
They differ in the ``*C_UNIT`` line alone, so the wire capacitance is
scaled and resistance is not::

   *C_UNIT 1.12 PF      parasitics/slow_1p08V_125C.spef
   *C_UNIT 1 PF         parasitics/typ_1p20V_25C.spef
   *C_UNIT 0.88 PF      parasitics/fast_1p32V_m40C.spef

The sign-off's 1P SRAM Liberty differs from the PDK's in one line
(``max_capacitance : 0.064`` for ``"6.4e-14"``) and in no table.

Method
------

``scripts/correlate_timing.sh`` runs every step below with four threads
(``scripts/correlate_timing.tcl`` for the timing, and
``scripts/extract_openrcx.tcl`` for one extraction of our own), in
OpenROAD 26Q2, reading the frozen DEF with the platform's LEF files::

   FLOW_THREADS=4 scripts/correlate_timing.sh build/flow/final \
     build/signoff/rule_check_engine OUT

The build folder was that of run ``release-7``. Each step leaves
``slacks.txt`` and the reports of the SRAM input path (``max.rpt``) and of
the scan input hold path (``min.rpt``) in a folder of its own under OUT. Step (f) is two sessions, ``f1`` at the slow corner and ``f2`` at the
fast one. The whole script took about 11 minutes.

Step (c) needs an OpenRCX extraction with the flow's via resistance. The
script writes a copy of the technology LEF with every ``RESISTANCE`` at a
tenth (20 to 2 ohm a cut, as ``setRC.tcl`` sets them), and extracts the
DEF with it and the kit's ``rcx_patterns.rules``. Its SPEF totals 2,335
kohm of resistors on the common nets against 2,296 in the flow's SPEF, and
8,595 in the sign-off's. The capacitance factors are applied by rewriting
the ``*C_UNIT`` line, as the sign-off does.

Results
-------

Setup slack at the slow corner, in ns, for the worst endpoint and for seven
named endpoints (the worst path into each):

====  =================================  ======  ======  ======  ======  ======  ======  ======  ======
step  input changed                      worst   SRAM    union-  window  resol-  regis-  input   output
                                                 input   find                    ver     ter     port    port
                                                                                 file
====  =================================  ======  ======  ======  ======  ======  ======  ======  ======
a     none (the flow's session)          1.2162  1.2163  1.5584  1.2162  1.3612  1.3088  1.9178  2.1309
b     capacitance x1.12 slow, x0.88      0.9559  0.9559  1.3001  0.9724  1.0982  1.1736  1.8152  1.9477
      fast, on the flow's SPEF
c     OpenRCX at 2 ohm a via, same       1.0284  1.0284  1.3908  1.0368  1.1656  1.2631  1.8267  1.9471
      factors
d     the sign-off's own SPEF files      0.9894  0.9894  1.3380  0.9938  1.1626  1.2664  1.8018  1.9191
      (20 ohm a via)
e     SDC as the sign-off: after the     0.9894  0.9894  1.3381  0.9938  1.1626  1.2665  1.7864  1.9345
      SPEF, ``scan_en`` held at 0
f     one corner a session, the          0.9894  0.9894  1.3381  0.9938  1.1626  1.2665  1.7867  1.9342
      sign-off's checks and 1P view
--    sign-off, ``release-7``            0.9894  0.9894  1.3381  0.9938  1.1626  1.2665  1.7867  1.9342
====  =================================  ======  ======  ======  ======  ======  ======  ======  ======

The endpoints are ``u_rl0.u_macro/A_DIN[39]``, ``u_pt.u_macro/A_ADDR[5]``
(from the resolver's ``stage2_address[3]``), the sequencer's
``g_window[3].stored_delta[41]``, the resolver's ``free_label[7][7]``,
``u_register_file.lag_frame[31]``, the clock gate
``u_defect_classifier.store[13].u_gate`` from ``defect_ready``, and
``scan_out[0]``.

Hold slack at the fast corner, in ns:

====  =================================  ======  ======  ======  ======  ======  ======
step  input changed                      worst   scan    stati-  SRAM    input   output
                                                 input   stics   input   port    port
====  =================================  ======  ======  ======  ======  ======  ======
a     none (the flow's session)          0.0751  0.0850  0.0784  0.0780  0.1050  0.1468
b     capacitance factors                0.0770  0.0873  0.0806  0.0816  0.1061  0.1434
c     OpenRCX at 2 ohm a via             0.0776  0.0889  0.0811  0.0791  0.1042  0.1423
d     the sign-off's own SPEF files      0.0677  0.0677  0.0905  0.1217  0.1030  0.1484
e     SDC as the sign-off                0.0677  0.0677  0.0905  0.1217  0.0992  0.1296
f     one corner a session               0.0677  0.0677  0.0905  0.1217  0.1001  0.1295
--    sign-off, ``release-7``            0.0677  0.0677  0.0905  0.1217  0.1001  0.1295
====  =================================  ======  ======  ======  ======  ======  ======

The endpoints are ``u_defect_classifier.write_select[3]/SCD`` (from
``store[1].data[1]``), ``u_statistics.comp_ymax[10]/D``,
``u_st.u_macro/A_DIN[23]``, ``u_register_file.write_strobe[0]`` from
``s_axi_wstrb[0]``, and ``defect_data[38]``.

Step (f) gives the sign-off's figures to the last printed digit on every
named path at both corners, and its worst setup slack at the fast corner
(+3.4105 against +3.410485 ns). Step (a) gives the flow's +1.216 ns setup
and its +0.225 ns hold at the slow corner; its hold at the fast corner is
+0.0751 against the flow log's +0.074 ns, and its setup at the fast corner,
a port path into a clock gate, +3.441 against +3.421 ns.

Cause
-----

The capacitance factor is the cause. The flow times both corners on the
nominal extraction, while the sign-off times the slow corner at 1.12 times
that capacitance and the fast one at 0.88 times. On the flow's own SPEF the
factor alone moves the worst setup slack from +1.216 to +0.956 ns (step b).
On the SRAM input path most of it is the drive-1 AND gate that fans the
merged word out (``_6938_``, 134 fF at nominal)::

   step a   0.1337    0.8447    0.7996    8.4010 ^ u_connectivity_tracker._6938_/X (sg13g2_and2_1)
   step b   0.1495    0.9431    0.8739    8.6672 ^ u_connectivity_tracker._6938_/X (sg13g2_and2_1)
   step d   0.1501    0.9504    0.8540    8.6326 ^ u_connectivity_tracker._6938_/X (sg13g2_and2_1)

The two extractions then differ in two ways that partly cancel:

- The router's extraction carries 2% more capacitance (522.6 pF against
  511.4 pF on the common nets). OpenRCX at the same via resistance gives
  0.072 ns more setup slack (steps b to c).
- Its vias have a tenth of the LEF's resistance, about 2 ohm a cut, which
  matches the ``set_layer_rc -via`` lines of ``setRC.tcl`` that
  ``read_constraints`` loads before the extraction. The LEF's 20 ohm costs
  0.039 ns of setup (steps c to d). At the fast corner it moves the clock
  arrivals enough to change the worst hold endpoint, because the scan path
  into ``write_select[3]`` loses 0.021 ns and the SRAM input of ST gains
  0.043 ns.

The most frequent resistor values of the two files (count, ohms)::

   flow final SPEF          12803 1.98692    4732 3.98692    3991 2
   sign-off typical SPEF    42400 20        15415 40         6351 40.2728

At nominal capacitance the same split holds: the flow's SPEF +1.216,
OpenRCX at 2 ohm a via +1.274 (step ``n1`` of the script), the sign-off's
typical SPEF +1.234 ns (step ``n2``).

Neither the Liberty files, the derates, the clock propagation nor the
input slew and loads differ in effect. The SDC's order and ``scan_en``
move only the port paths, by up to 0.019 ns, because the port budgets'
reference pins are picked on the wires present when the SDC is read. One
corner a session, the sign-off's explicit checks and its 1P Liberty view
move nothing by more than 0.001 ns.

What the flow needs
-------------------

Reading one SPEF a corner with the sign-off's factors (``*C_UNIT 1.12`` at
slow, ``0.88`` at fast, on the nominal extraction) brings the worst setup
slack to within 0.034 ns of the sign-off, on the pessimistic side, and the
worst hold to within 0.010 ns, on the optimistic side (step b). The named
paths then still differ by up to 0.093 ns in setup (the register file's
``lag_frame[31]``) and 0.040 ns in hold (ST's ``A_DIN[23]``), and the scan
input hold is 0.020 ns optimistic, because of the extraction itself. To track the
sign-off within about 0.05 ns on every path, the final extraction must
also take the LEF's via resistance (20 ohm a cut, not the 2 ohm of
``setRC.tcl``). The sign-off's own route, OpenRCX on the exported layout,
gave the same figures in step (d) to 0.001 ns on every register path.

The flow built on the kit update (``FLOW_KIT`` in ``flow/parasitics.tcl``)
already extracts each corner with its factor, from rules that
``eco/kit_update.py`` writes for each. Without ``FLOW_KIT``, as for
releases 1.0 to 1.2, the flow extracts once and reads that file into both
corners.

Not checked
-----------

The router's extraction was not rerun with the LEF's via resistance
(``extract_parasitics -lef_res``), so its residual against the sign-off
after that change is unmeasured. Whether the kit-update flow's extraction
also carries 2 ohm vias was not checked. The 0.020 ns of fast-corner setup between
step (a) and the flow log, on a port path, was not traced. Only the
functional mode was timed; the shift mode and the typical corner were not.
