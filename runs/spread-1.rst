spread-1: placement density ceiling
===================================

Commit bd029f5 (before) and commit ce1953c (after), ``make place`` with four
threads from the synthesis and floorplan of release 1.0, which the flow
reused unchanged. The floorplan is the same in both runs. Each placed
database was then timed with the flow's own timing setup
(``flow/timing_setup.tcl``, both corners, scan enable free, 5% derates and
the specification's uncertainty) and routed globally with the route stage's
layer adjustments, in a scratch session that changed nothing. The run
decided the placer's density ceiling.

In release 1.0 the cells sit in a cluster in the middle of the core, the
west third of the band is nearly empty and the congestion map has its hot
spot at the centre-left. We found three causes.

* The data flow puts little logic in the west. The window reads all six
  row-buffer macros and the pixel input, so it lies near the middle of the
  strips' pin edges (centroid x = 848 um), with the probe array (998 um) and
  run extractor (1,031 um) beside it and the tracker logic (1,370 to
  1,600 um) toward its macros. The west third holds only the 19 input pins
  and the capture flops along RB0 and RB3.
* A ceiling of 0.60 is twice the cell area over the free rows (0.30), so the
  placer fills about half of the rows, packed to 0.6 round that centre.
* The hot spot is the probe array itself. The tightest global-route area
  lies on or beside its centroid at both ceilings, and moves with it.

Timing-driven weighting is not a cause. Without it, at 0.60, the cells
clustered the same way (window at 978 um, probe array at 1,114 um) and the
tightest area rose to 110%, with 0.2% of the die above 100%.

We derived the ceiling from the floorplan. The rows between the strips hold
2.29 mm2, the placed cells take 0.77 mm2, and 0.12 mm2 is kept for the
tracker and extractor to grow, which gives 0.39 and a ceiling of 0.40. At
0.40 the logic fills the band from the west edge to the tracker stack. The
window moves to 499 um, the probe array to 493 um and the extractor to
669 um, and cells also go into the corners beside RB2 and RB5 and behind
the tracker stack.

::

   before  [INFO GRT-9011] Tightest area (993.6, 705.6) (1022.4, 734.4) um: 100% of what detailed routing can fill; 0.0% of the die is above 100%.
   after   [INFO GRT-9011] Tightest area (417.6, 734.4) (446.4, 763.2) um: 98% of what detailed routing can fill; 0.0% of the die is above 100%.

At today's size the peak hardly moves, since the probe array's own wires
set it. The gain shows on a larger design. We padded the 19,773 tracker and
extractor cells by three sites each (0.10 mm2, about 5,000 cells) and ran
global placement, detailed placement and global routing alone, without
scan stitching or repair after global placement, at both ceilings. The
same steps without the padding gave a tightest area of 98% at 0.60 and 93%
at 0.40.

=========================================  =======================  =======================
figure                                     0.60 (before)            0.40 (after)
=========================================  =======================  =======================
cell area, global placement                754,362 um2              758,853 um2
cell area, placed                          774,253 um2              779,577 um2
wire length (HPWL), global placement       2,494,519 um             2,929,165 um
setup, slow, placed (WNS, TNS)             +0.884 ns, 0             +0.758 ns, 0
setup, slow, global route (WNS, TNS)       +0.885 ns, 0             +0.827 ns, 0
first-route overflow, global route         8,285 tracks             7,946 tracks
overflow, global route                     1 (Metal1)               0
routing use, global route                  13.12%                   15.12%
tightest area, global route                100%                     98%
tightest area, the stage's own route       100%                     97%
estimated congestion (RUDY), peak          82%                      80%
28.8 um tiles over 70% (RUDY)              12                       7
padded design, tightest area               114%, 0.1% of the die    96%
                                           above 100%
padded design, overflow, global route      1 (Metal1)               0
padded design, estimated congestion peak   86%                      75%
=========================================  =======================  =======================

The stage's own route is the one that ``flow/place.tcl`` ends with, without
layer adjustments. The estimated congestion is the mean of 28.8 um tiles
that touch no macro, from the placed DEF. With the padding at 0.60 the
tightest area moved 150 um west, between the window and the probe array
(849.6 to 878.4 um), while at 0.40 the probe array's tiles stayed under 75%
and the tightest area lay in the channel east of RL0.

The lower ceiling costs 17% more wire and 0.13 ns of placed setup slack.
The worst endpoints are SRAM capture flops in both runs, whose path is the
macro's clock-to-output and its wire to the flop, and which the clock
tree's SRAM advance relieves. Between flops of ``clk`` the worst slack is
+1.109 ns before and +1.094 ns after. Hold at ideal clocks is no worse
(slow corner -0.308 ns against -0.345 ns). ``make check_floorplan`` passes,
with 53.2% utilization, and the scan chains hold the same counts. Two runs
at 0.40 wrote the same placed DEF.

Not run: the clock tree, routing, repair after global routing and the
sign-off checks, so the wire's cost in power and setup after routing is not
known. The padded design stands in for the larger RTL by area alone and
carries none of its new wires. A ceiling other than 0.40 was not tried. The
pictures in ``doc/images`` are of release 1.0 and are redrawn from the final
layout.
