tracker-rate-2: the extractor skips groups without a colour change
==================================================================

What binds
----------

In the stream bench at the baseline (``tracker-rate-0``) every slow row
waits for the run extractor. The extractor reads all 256 words of a row, and
a word with ``k`` run ends costs ``k + 1`` cycles, so a 280-run row costs it
about 540 cycles however its runs lie. Where a wide run ends late in the row
the tracker is starved for 229 to 251 cycles of the row before its phase of
entries under that run can start.

Change
------

- The extractor keeps one flag per group of 16 words (512 pixels) of each
  of the twelve slots, set from the incoming line's existing change logic
  and written once per line through a clock-gated register per slot. It
  reads group 0 (for the row's first colour) and then only the flagged
  groups, and each read word carries its index.
- A word is given up in the cycle of its last run end, so it costs one cycle
  per run end, and one cycle when it has none.
- The last run ends when no read is left, not at word 255.

The tracker is unchanged. Cell estimate: the extractor alone, synthesized
with yosys to the slow-corner library, goes from 3,190 to 3,833 cells
(+643, +17,100 um2 of the block's 744,800 um2). A first version with one
flag per eight words gave the same row times at +2,308 cells and was
dropped. Synthesis of the whole design (``make synth``, 4 threads, at commit
61c5ef6) gives 31,775 cells and 7,326 registers against 31,024 and 7,067 at
the frozen RTL, and its estimate still meets the clock.

Figures
-------

Stream bench, 1,000 rows a case (``build/unit/stream/obj/bench +rows=1000
+limit=9000000``), rows timed as in ``tracker-rate-0``. A row with no backlog
in front of it is timed from the extractor's start and takes up to 30 cycles
more than the figures below, which are the backlogged rows.

.. list-table:: Row times through the extractor, baseline and attempt 2
   :header-rows: 1

   * - case (row under row)
     - baseline worst
     - attempt 2 worst
     - attempt 2 pace
     - rows before TRACK_LAG
   * - zigzag: left under right (wide run last)
     - 798
     - 569
     - 568.5 for the pair
     - 285 (was 19)
   * - zigzag: right under left (wide run first)
     - 568
     - 568
     -
     -
   * - zigzag, narrow right row
     - 821
     - 569
     - 568.5
     - 267 (was 11)
   * - right, right, left
     - 829
     - 580
     - 560 (the third row is fast)
     - none in 1,000 (was 32)
   * - packed row under right (review finding 2)
     - 829
     - 582
     - 568.5
     - 286 (was 20)
   * - bridges under islands (review finding 3)
     - 744
     - 579
     - 560
     - none in 1,000 (was 20)
   * - one run per group then a wide run, under right
     - 829
     - 812
     - 677.9
     - 22 (was 20)
   * - random 280-run rows over 8,192 columns
     - 576
     - 494
     - 560
     - none
   * - random 280-run rows over 700 columns
     - 635
     - 462
     - 560
     - none (was 50)

The tracker unit bench does not include the extractor and gives the same
568 and 569 cycles as before. The image-path bench (``run_image_path.sh``,
17 of 17) and the top-level bench (``make bench``, 7 of 7) pass. The stream
bench's run check was seen to fail on a deliberately broken copy of the
extractor that skips every group but the first.

The function part of the sign-off (``make signoff-function`` on the RTL of
commit 0f421cf, with attempt 3) passes bench (11 of 11), coverage and mutants, and
fails lock only because the locked limits with the outline goal were not
copied into this branch. One of the five surviving mutants is new and sits
in this change: the flags written at beat 510 instead of 511, which loses a
colour change that only the last 16 pixels of a row hold. The top-level
bench does not reach it. The stream bench's ``edges`` case, added for it,
kills it (checked on a mutated copy of the extractor).

What failed
-----------

The split-then-wide rows, the right-right-left row and the finding-3 row
are now bound by the tracker itself, at 568 to 582 cycles, and a stretch of
the zigzag pattern still reaches TRACK_LAG after about 285 rows. The row
with its run ends in one word of each 512-pixel group and a wide run last
(case ``sparse``) is not helped: the extractor still reads 240 empty words
of the flagged groups before the wide run, reaches column 7904 after about
520 cycles, and the 279 finds under the wide run follow. Only a flag per
word (3,072 flops) would remove those reads, and even then the row needs
279 + 279 ops, as the split-then-wide rows do.
