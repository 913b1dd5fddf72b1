grade-2: repair on fresh global routes
======================================

``make grade-133m-gds`` at eight threads with the fixes of ``grade-1``:
high synthesis effort, placement repair, global routes made anew after each
of up to three repair rounds, and no buffer removal on global routes. Pins
were still placed by the pin placer on the grade's own netlist.

===================  ===========  ==========  ================================
stage                setup        hold        note
===================  ===========  ==========  ================================
placement, repair    -0.765 ns    (ideal)     row-buffer reads, no advance
clock tree, repair   -0.879 ns    +0.101 ns   266 endpoints
global route         -0.756 ns    +0.046 ns
rerouted, 3 rounds   -0.504 to    +0.094 ns
                     -0.497 ns
detailed route       -0.910 ns    +0.074 ns   145 endpoints
===================  ===========  ==========  ================================

The estimate on fresh routes now stays within 0.4 ns of the extracted
timing, against 0.9 ns in ``grade-1``. The repair rounds stall at -0.5 ns.
The 266 failing endpoints after the tree fall into three groups (placement
estimate):

* The resolver's find loop, ``pending_address_bus`` into
  ``pending_data_bus``, ``free_label`` and ``active_count``: -0.879 ns.
  The path holds 7.3 ns of logic and repeaters, and its launch flop sits on
  a leaf 0.24 ns later than its capture flop.
* The row buffers' reads into their capture flops: down to -0.341 ns. The
  macro's clock-to-output is 6.95 ns with the derate, and the capture flop
  is 0.87 ns of repeaters away.
* PT's inputs: -0.841 ns, with +0.749 ns on PT's reads.

Per macro the two sides were lopsided: the row buffers' inputs had +0.05 to
+1.08 ns while their reads missed, and PT, RL0, RL1 and ST had the
opposite. One advance for all ten macros cannot serve both.

Fixes for the next run: an advance for each macro (useful skew at the SRAM
clock pins), and the pins of the 117.6 MHz floorplan, which the grade must
keep in any case. A parallel run with the per-macro advance alone
(``grade-2b``, pins still the placer's) ended at -0.743 ns.
