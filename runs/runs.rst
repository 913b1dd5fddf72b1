Runs
====

One row per run of the flow that decided something. Slack is at the slow
corner in the functional mode, with 5% derates and the specification's
uncertainty; hold is at the fast corner once the clock tree exists, and with
ideal clocks before it. Cell area counts standard cells, without macros or
fill.

=========  ==========  ========  ===========  ========  ========  ==========  ========  =====  ============
run        date        commit    stage        WNS (ns)  TNS (ns)  hold (ns)   overflow  DRC    area (um2)
=========  ==========  ========  ===========  ========  ========  ==========  ========  =====  ============
place-1    2026-12-20  eca43ee   placement    +0.880    0         -0.428 (i)  0         n/a    670,256 (s)
=========  ==========  ========  ===========  ========  ========  ==========  ========  =====  ============

(i) ideal clocks. (s) after scan swap, before placement repair.

Records
-------

- place-1 (``place-1.rst``): first placement of the full RTL on the designed floorplan.
