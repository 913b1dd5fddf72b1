mutants-timeout-1: coverage and mutants of the patched testbench on the line time-out revision
===============================================================================================

The RTL, testbench, model and cases are those of ``eco/line_timeout.patch``
at commit e3b004d, laid out as in ``bench-timeout-1``. The configuration names
``design_timeout.json`` and includes the locked limits.

::

   signoff run timeout.toml --only coverage,mutants -j 4       # 43 s and 226 s

Figures
-------

==================================  ====================  ========  =========
figure                              result                bar       verdict
==================================  ====================  ========  =========
lines                               99.234% (1554 of      90%       PASS
                                    1566)
branches                            98.878% (617 of 624)  90%       PASS
mutants over all modules            28 of 30, 93.3%       85%       PASS
mutants in control logic            18 of 20, 90.0%       70%       PASS
==================================  ====================  ========  =========

Mutant 26 (``run_extractor.v:537``, ``token_cut`` stuck at 0) was proved to
change no output and replaced.

Every uncovered point lies in logic that the revision did not change: the
row count held at 4095 in the tracker and the classifier, a frame's first
run that finds the tracker busy, the clear of MAX_RUNS in the same cycle as
a row count, the synchronizers' test-mode bypass, a scan miss in the
resolver, and one arm of the sequencer's entry select. The new lines of the
pixel input and the register file are all covered.

Survivors
---------

The four survivors are those of release 1.2 (record ``mutants-5``), at the
same places and with the same changes. The draw follows each expression's
text, which the revision left as it was.

=========  ============================================  ==================================
mutant     place and change                              reason, from ``mutants-5``
=========  ============================================  ==================================
28         ``register_file.v:428``, copy 6 extended      unreachable within the bound on
           when ``newest_copy`` is 7                     frames in flight
29         ``tracker_resolver.v:277``, ``op_run_new``    caught by the tracker unit bench
           inverted in the op's reservation              (``mutants-4``), no input at the
                                                         ports known
93         ``tracker_resolver.v:262``, a re-read waits   changes only how long the tracker
           on any PT write                               takes
95         ``run_extractor.v:656``, ``read_even`` and    changes no register after a reset
           ``read_odd`` loaded in every cycle
=========  ============================================  ==================================

No new test was written for them, since none lies in the revised logic and
each already has its reason.

The draw and the revised logic
------------------------------

Of the 50 mutants drawn, only mutant 14 (``pixel_input.v:47``, the orphan
decision, caught by the workload) lies in the pixel input, and none in the
lines that the revision added to the pixel input or the register file. The
check's figures therefore say little about the revision. The new logic was
tested instead by six bugs made by hand, each caught by the patched
testbench (record ``bench-timeout-1``), and by another draw:

::

   signoff run timeout.toml --only mutants --seed 2 -j 4       # 347 s

=================  ===============================  ========  =========
draw               result                           bar       verdict
=================  ===============================  ========  =========
seed 2, all        22 of 30, 73.3%                  85%       FAIL
seed 2, control    17 of 20, 85.0%                  70%       PASS
=================  ===============================  ========  =========

That draw put two mutants in the revised pixel input, both caught: mutant 0
(``pixel_input.v:65``, ``~accept`` inverted in the flag that opens the
period, caught by the workload) and mutant 106 (``pixel_input.v:97``,
``accept`` stuck at 1 in the clear of the ignored stretch, caught by
``+test=backlog +then=line_resets``). Its eleven survivors all lie in logic
of the frozen design:

======  ======================================================================
mutant  place and change
======  ======================================================================
5       ``tracker_statistics.v:118``, a constant bit in ``stage1_done ==
        DONE_LOAD``
6       ``clock_gate.v:9``, the clock of a line sequencer tag gate inverted
9       ``defect_classifier.v:61``, bit 0 of the row count held at 4095
10      ``tracker_sequencer.v:87``, a constant bit in the occupancy sum
13      ``register_file.v:483``, ``lag_last_shown[2]`` stuck at 0
16      ``sram_1p_512x64.v:14``, ST write data bit 51 stuck at 0
23      ``tracker_statistics.v:128``, ``close_count[0]`` stuck at 0 in
        ``closures_pending``
28      ``connectivity_tracker.v:255``, ``state == STATE_ROW`` stuck at 1
91      ``tracker_resolver.v:712``, ``queue_issue`` stuck at 1 in a queue
        entry's clock gate enable
94      ``tracker_statistics.v:288``, ``stage1_valid`` never reset
103     ``defect_classifier.v:184``, ``accept`` stuck at 0 in ``load_direct``
======  ======================================================================

The same draw on the frozen design (RTL and testbench of commit 4540f40,
``signoff/rule_check_engine.toml``, ``--seed 2``) gave the same 22 of 30
and 17 of 20, with the same eleven survivors, in 332 s. The miss is
therefore the frozen testbench's, and the revision neither adds to it nor
removes any of it.

A third draw gave the same picture:

::

   signoff run timeout.toml --only mutants --seed 3 -j 4       # 364 s

=================  ===============================  ===============================  ========
draw               revised RTL, patched bench       frozen design                    bar
=================  ===============================  ===============================  ========
seed 3, all        25 of 30, 83.3%, FAIL            25 of 30, 83.3%, FAIL            85%
seed 3, control    16 of 20, 80.0%, PASS            16 of 20, 80.0%, PASS            70%
=================  ===============================  ===============================  ========

Its one mutant in the revised logic, mutant 8 (``pixel_input.v:66``,
``accept`` stuck at 0 in the flag that ends the sequence at ``T``), passed the
nine runs before ``+test=group_edges +then=line_timeout``, which caught it. The survivors are
the frozen design's on both sides (``tracker_sequencer.v:368``,
``defect_classifier.v:257``, a clock gate of the extractor's group flags,
``alias_valid`` and ``alias_root`` in the resolver, ``line_sequencer.v:35``,
``released_valid`` and ``closures_pending``), except that the control draw
of the frozen design has ``row_buffer.v:104`` (``data_valid_1`` never reset)
where the revised one has ``tracker_statistics.v:128`` (``closures_pending``
stuck at 0), because the revision changed the text of the pixel input's
expressions.

Open
----

- The default draw passes, but the draws of seeds 2 and 3 miss their bar
  over all modules, on the frozen design as on the revision. Its survivors are in
  the frozen design's tracker, classifier and register file, which the
  revision's cases do not aim at. They were not analysed and have no test
  yet.
- Gate-level runs and the RTL's own unit benches were not run.
