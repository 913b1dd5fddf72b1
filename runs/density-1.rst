density-1: the kit's density rules on both grades
=================================================

One run of the sign-off's DRC with the kit's density deck switched on
(``[decks] density = true`` in the project's configuration, not in the
locked limits), on two layouts:

* release 1.2's frozen layout (``build/flow/final`` of run ``release-7``),
  ``signoff run signoff/rule_check_engine.toml --only drc``, out
  ``build/signoff-density-frozen``, in the working checkout of commit
  454d6c3;
* the 133.3 MHz grade's layout of run ``grade-3``, in the whole sign-off run
  ``grade-signoff-1``: ``signoff run signoff/rule_check_engine_133m.toml``,
  out ``build/signoff-133m-full``, in the working checkout of commit 8f4ec4e
  with the configuration as commit 8bbdbc2 has it, and the density rules on.

Both fail. Neither layout carries fill on any layer, and the deck finds the
global density of every layer but GatPoly under its minimum:

===========  ===========  ==========  ==========
layer        minimum      frozen,     133.3 MHz
                          117.6 MHz   grade
===========  ===========  ==========  ==========
Activ        35%          33.33%      33.62%
GatPoly      15%          23.72%      23.59%
Metal1       35%          26.91%      27.23%
Metal2       35%          18.50%      18.62%
Metal3       35%          21.34%      21.68%
Metal4       35%          20.47%      20.60%
Metal5       35%          14.45%      14.64%
TopMetal1    25%          14.18%      14.18%
TopMetal2    25%          0.00%       0.00%
===========  ===========  ==========  ==========

The window rules ask for 25% of metal and metal fill in any 800 x 800 um
window, stepped by 400 um. The frozen layout misses them in 6 windows on
Metal1, 20 on Metal2, 15 on Metal3, 15 on Metal4 and 24 on Metal5, and the
grade in 3, 20, 15, 15 and 24. The
Metal1 windows lie in the west, between x = 0 and 1,600 um, and those of
Metal2 to Metal5 cover most of the die. The cause in each window was not
analysed further, since no layer has fill anywhere.

Reasons and what follows:

* The missing density is fill that the block does not draw. The flow places
  filler cells, which add no metal above the rails, and no step adds metal
  or active fill. The cure is a fill step on the GDS for Activ, Metal1 to
  Metal5 and TopMetal1 in tiles outside the wiring's spacing, which then
  needs the main and extra DRC decks and LVS again. That step was not
  written in this release.
* TopMetal2 belongs to the chip (the specification's routing limits), so
  the block can never meet TM2.c by itself. The chip's own TopMetal2 and
  its fill decide that rule.
* Fill adds capacitance that the sign-off does not extract, since it
  extracts from the DEF. The timing margin for fill is therefore unknown.

The density rules stay off in both configurations until the block draws
fill. On the frozen layout the main deck and the extra rules passed in the
same run. Run ``grade-signoff-1`` was stopped by hand while its main deck and
extra rules were still running, after its density deck had finished, to
leave the cores to the release run ``release-9``, which runs them on the
grade's layout without the density rules.
