mutants-5: the survivors of the sign-off mutants check in release 1.2
=====================================================================

The sign-off mutants check of run ``release-7`` (commit 824dcd0) caught 28
of 30 mutants drawn over all modules (93.3%) and 18 of 20 in control logic
(90.0%), above its bars of 85% and 70%. The draw follows the RTL, so the
numbers differ from those of release 1.1. Every survivor is one that
``mutants-3`` already gives:

=========  ============================================  =====================  ==========================
release    place and change                              ``mutants-3``          outcome
1.2
=========  ============================================  =====================  ==========================
28         ``register_file.v:392``, copy 6 extended      28                     unreachable within the
           when ``newest_copy`` is 7                                            bound on frames in flight
29         ``tracker_resolver.v:277``, ``op_run_new``    7                      caught by the tracker unit
           inverted in the op's reservation                                     bench (``mutants-4``), no
                                                                                input at the ports known
93         ``tracker_resolver.v:262``, a re-read waits   92                     changes only how long the
           on any PT write                                                      tracker takes
95         ``run_extractor.v:656``, ``read_even`` and    94                     changes no register after
           ``read_odd`` loaded in every cycle                                   a reset (below)
=========  ============================================  =====================  ==========================

Mutant 95 in the equivalence checker
------------------------------------

The reset sets ``fifo_read``, ``read_even`` and ``read_odd`` to 0, and every
pop loads all three from ``read_next``, so ``read_even`` and ``read_odd``
always equal their functions of ``fifo_read``. In a cycle without a pop
``read_next`` equals ``fifo_read``, and the mutant loads the values that the
registers already hold. We tried to prove this with the equivalence checker
on the whole design, with the mutation applied by ``sed`` to a scratch copy
of the RTL outside the repository and the synthesized netlist of the real
RTL as the other side (``tools/equiv.sh --design`` on the copy):

============================================  ===========================  ===========================
job                                           mutant 95                    mutant 29 (the bad input)
============================================  ===========================  ===========================
no reset named, registers unpaired, 900 s     no answer (exit 2), 487 s    different (exit 1), 482 s
both resets held 4 cycles, 1,200 s            no answer (exit 2), 1,000 s  different (exit 1)
============================================  ===========================  ===========================

With no reset named, the claim is false: from a power-up state where
``read_even`` does not match ``fifo_read``, the mutant corrects it in the
next cycle and the design does not. With the resets, the checker stopped
on the registers that no reset sets. Mutant 95 therefore rests on the
reasoning above and stays a listed survivor.
