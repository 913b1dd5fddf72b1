bench-timeout-1: the patched testbench on the line time-out revision
=====================================================================

The RTL, testbench, model and cases are those of ``eco/line_timeout.patch``
as commit e3b004d adds it, the line time-out revision (13-bit count since
the mark, held at 8191, and ``T`` raised to 560 after its register). The
runs were made on the same sources before they were gathered into the
patch. We laid them out
as make lays out the patched copies: the frozen ``rtl/``, ``model/``, ``tb/``
and ``tests/`` at the root, the revised ones in ``build/line-timeout/src``,
and ``design_timeout.json`` and ``design_133m_timeout.json`` naming the
copies. The sign-off configurations were scratch copies of
``signoff/rule_check_engine.toml`` and ``signoff/rule_check_engine_133m.toml``
with only ``design`` and ``name`` changed.

::

   signoff run timeout.toml --only lock,design,bench -j 4        # 117.6 MHz, 12 runs
   signoff run timeout_133m.toml --only lock,design,bench -j 4   # 133.3 MHz, 12 runs

====================  =====================  =====================
check                 117.6 MHz              133.3 MHz
====================  =====================  =====================
lock                  PASS, 96 files         PASS, 96 files
design                PASS, 14 of 14         PASS, 14 of 14
bench                 PASS, 16 of 16         PASS, 16 of 16
simulation time       12.9 s of 40 s         13.6 s of 40 s
====================  =====================  =====================

The locked testbench of ``tb/``, unchanged, also passed its 12 runs on the
same RTL with ``T`` at its reset value (a copy of ``design.json`` naming the
revised RTL, ``--only design,bench``: 14 of 14 and 16 of 16), so the
revision changes nothing that it reads.

New runs
--------

The bench still has 12 runs. The new cases follow an existing case in the
same run (``+then``), from both resets.

.. list-table::
   :header-rows: 1

   * - run
     - what it adds
   * - ``+test=group_edges +then=line_timeout``
     - the reset value, each bound of ``T`` (560, 561, 700, 4095), a frame
       mark at ``L0 + T`` and at ``L0 + T + 1``, the slow camera at 2,000
       cycles, periods from 560 to 1,200, ``T`` written in mid-frame and
       during a drain, and the ignored stretch at long periods (67,584
       beats, 522 records)
   * - ``+test=backlog +then=line_resets``
     - each reset alone in mid-traffic with periods of 1,000 to 1,500
       cycles, and a write or a frame mark in the first cycle after each
       reset ends (21,504 beats, 228 records)
   * - ``+test=workload +line_cycles=634,635``
     - 133.3 MHz only: the workload's 40 lines at periods alternating 634
       and 635, after LINE_TIMEOUT is written to 635

Every run now also checks LINE_TIMEOUT and REVISION in its register checks:
the field, both byte strobes, the clamp, the reset value after each reset
alone, and a write in the first cycle after an AXI reset.

Workload at 634 and 635 cycles
------------------------------

The 133.3 MHz workload printed:

::

   40 lines played with periods 634,635 and LINE_TIMEOUT 635, 29345 cycles
   sustained 12.911 pixels a cycle over 39 line periods, 634.49 cycles a line
   pixel latency 3443 to 3815 cycles
   FIGURE pixels_per_cycle 16
   FIGURE flag_latency_extra_cycles 8
   FIGURE pixel_latency_cycles 3815

A pixel leaves six line periods plus 8 cycles after it enters (3 x 634 + 3 x
635 + 8 = 3,815), and a row of the drain ``T + 2,800 + 8 = 3,443`` cycles
after it enters, as the specification's section Line time-out revision
gives. The testbench times these slots from the marks it played, not from
the model.

On a bad RTL
------------

Each deliberate bug below was put into a copy of the RTL in the build folder
and run against the patched testbench. None was committed.

.. list-table::
   :header-rows: 1

   * - bug
     - change
     - runs failed
     - first error
   * - accept_late
     - with ``T`` above 560 the time-out is compared as ``T + 1``, so a
       mark at ``L0 + T + 1`` is accepted
     - 2 of 12
     - ``(bounds): pix_out_valid 0, expected 1 (line 8 beat 0)``
   * - accept_late, 133.3 MHz
     - the same
     - 3 of 12
     - ``(workload): pix_out_valid 0, expected 1 (line 34 beat 0)``
   * - drain_at_560
     - the sequence ends at ``L0 + 560`` as in release 1.2
     - 2 of 12
     - ``(bounds): pix_out_valid 1, expected 0 (line 6 beat -459)``
   * - load_at_once
     - the core's ``T`` follows the register at once, not at the frame mark
     - 2 of 12
     - ``(write_mid_frame): pix_out_valid 1, expected 0 (line 79 beat -1200)``
   * - no_clamp
     - a write below 560 is stored as written
     - 12 of 12
     - ``LINE_TIMEOUT byte 1 written below 560: read 00000001``
   * - whole_word
     - a write of byte 0 alone writes bits 11:8 too
     - 12 of 12
     - ``LINE_TIMEOUT byte 0: read 00000a01``
   * - revision_0
     - REVISION reads 0
     - 12 of 12
     - ``REVISION after s_axi_aresetn: read 00000000``

The first three pass every run of the frozen design's cases, since ``T``
stays 560 there, and fail only the new runs. The register bugs fail every
run through the register checks at its end.

Not checked
-----------

- The gate-level runs (gatesim) and power were not run. The 634 and 635
  workload is the 133.3 MHz configuration's power run.
- The register file's unit bench and the pixel input's unit bench belong to
  the RTL and were not run here.
- A load of LINE_TIMEOUT in the AXI reset window, which can leave a value
  below 560 in the core, cannot be made at the ports, so the raise to 560
  after the register is not tested by this bench.
