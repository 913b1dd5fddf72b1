release-4: sign-off of the frozen design and its kit-update ECO
================================================================

Commit 8810c5e, ``SIGNOFF_RECORD=1 FLOW_THREADS=8 make signoff`` on
2026-12-21. The run rebuilt the changed RTL to GDS, ran the kit-update ECO on
the routed database, and then ran the sign-off command with ``--record`` and
the project's own checks on both layouts. This is the release run of
version 1.0.

What changed since release-3
----------------------------

- The run extractor skips 512-pixel groups without a colour change
  (``tracker-rate-2``), which took the worst rows through the extractor from
  829 to 812 cycles and the split-then-wide rows from 798 to 569.
- Label reclaim is exact, with five-bit row epochs and a label sweep
  (``tracker-labels``). Before it, a legal 25-row frame stalled the tracker.
- Every frame has its own settings: the radii travel with the row-buffer
  slots and the classifier has eight settings copies. A row cut for tracker
  lag drops only the closures that span the rows next to the cut.
- No RTL read lies past the end of an array, and the equivalence proof lets
  no x of the RTL match (``bounds-1``).
- Metal5 straps lie over the cell rows, each on a rail of its own net
  (``grid-1``).

An earlier start of this run, at commit f684c9a, failed the sign-off
command's ``rtl`` check and was stopped during the ECO's sign-off:

::

   FAIL  rtl  read_verilog: yosys exited with 1: rtl/sram_2p_512x32.v:70: ERROR: syntax error,
              unexpected TOK_ELSE, expecting ';'; read_slang: these cells are in no Liberty file
              and no [[macro]]: $mem_v2

The eight settings copies were one array written by eight gated clocks, which
the check's reader cannot turn into flops, and its second reader does not take
the wrappers' immediate assertions. Commit 8810c5e keeps each copy in a
register of its own. The check then passed, with 1 of 26,133 compare points
resting on random cycles.

Frozen design
-------------

``SIGNOFF PASS rule_check_engine: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``. The record check wrote the 16 figures of
``runs/signoff.csv``. Floorplan check, clock report, scan shift (8 chains,
2,224 shift cycles) and the four-state reset check passed.

================================  ==================  ==================
figure                            release-3           release-4
================================  ==================  ==================
synthesized cells                 31,014              33,088
registers                         7,067               7,690
cells after routing, area         40,054, 744,779     42,100, 802,845
                                  um2                 um2
utilization, final                53.8%               55.2%
setup slack, slow corner          +0.982 ns           +1.309 ns
hold slack, fast corner           +0.100 ns           +0.072 ns
power, workload                   58.8 mW             59.6 mW
IR drop, VDD and VSS              0.040%, 0.027%      0.035%, 0.035%
wire length                       2.75 m              2.95 m
delay cells                       28                  19
drive-1 buffers, inverters        4,819, 5,910        4,718, 6,004
SRAM clock advance, slow          0.91 to 0.97 ns     0.92 to 0.98 ns
SRAM clock advance, fast          0.37 to 0.40 ns     0.37 to 0.40 ns
coverage, lines and branches      98.8%, 98.7%        99.0%, 98.6%
mutants, all and control          passed              93.3%, 90.0%
DRC, LVS, antennas, routing       clean               clean
================================  ==================  ==================

The mutants check passed its bars with four survivors. Survivor 0 changes no
port (``tracker-bench``). Survivors 28, 92 and 108 are killed by the
register-file and tracker unit benches, which the sign-off command does not
run: 28 lies in the held-settings path, which the specification's bound on
frames in flight leaves unreachable at the top level, and 92 and 108 only
move the tracker's timing.

The fast-corner hold slack is +0.072 ns, against +0.100 ns in release-3.
The flow repairs hold to a margin of 0.1 ns at global route, and detailed
routing then took its own figure from +0.100 to +0.064 ns. Release-3 kept the
whole margin.

Not run or not judged: the kit's density rules (the sign-off DRC leaves them
out), and the tracker's row budget, which stays a listed miss of the unit and
stream benches (``signoff/pending``).

Clean checkout
--------------

``FLOW_THREADS=8 make signoff`` in a fresh clone of commit bd770ed (same RTL
and scripts as 8810c5e, with the records above), with an empty build folder
and HOME, took 78 minutes and ended ``11 passed, 0 failed``:

::

   SIGNOFF PASS rule_check_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rule_check_engine_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Both record checks passed, so the rebuilt layouts give figures within 2% of
``runs/signoff.csv``. The lock check had nothing to compare in the clone,
which has no locked limits beside it.
