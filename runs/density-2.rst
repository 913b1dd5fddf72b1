density-2: the kit's density rules on both tape-out databases
=============================================================

Part of the release run ``release-12``: ``make signoff`` runs each grade's
density configuration (``signoff/rule_check_engine_timeout_density.toml``,
``signoff/rule_check_engine_133m_timeout_density.toml``), which includes the
line time-out configuration and switches on the density deck, with the
extra rules left to the configuration's own run:

::

   signoff run signoff/rule_check_engine_timeout_density.toml --only drc -j 5 --out build/signoff-density-117m       # 1,451 s
   signoff run signoff/rule_check_engine_133m_timeout_density.toml --only drc -j 5 --out build/signoff-density-133m  # 1,057 s

Both fail on one item, as they must:

::

   FAIL  drc          3 of 4 items passed, 1451 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1285.20, 808.92) in rule_check_engine

The main deck passed in the same runs, and the extra rules passed in the
configurations' own runs. Global densities from the deck's log, against run
``density-1`` on the layouts without fill:

===========  =======  =======  ===============  ===============  ===============
layer        rule     minimum  without fill     117.6 MHz        133.3 MHz
                               (density-1)      tape-out         tape-out
===========  =======  =======  ===============  ===============  ===============
Activ        AFil.g   35%      33.33%           36.69%           36.76%
GatPoly      GFil.g   15%      23.72%           23.13%           23.15%
Metal1       M1.j     35%      26.91%           40.93%           40.80%
Metal2       M2.j     35%      18.50%           36.53%           35.66%
Metal3       M3.j     35%      21.34%           37.21%           36.87%
Metal4       M4.j     35%      20.47%           37.01%           37.50%
Metal5       M5.j     35%      14.45%           37.82%           38.13%
TopMetal1    TM1.c    25%      14.18%           38.83%           38.83%
TopMetal2    TM2.c    25%      0%               0%               0%
===========  =======  =======  ===============  ===============  ===============

No layer reaches its maximum (Activ 55%, Metal1 to Metal5 60%, TopMetal1
70%). The window rules ran on every 800 um window stepped by 400 um and gave
no marker: AFil.g2 and AFil.g3 (Activ 25% to 65%), and M1Fil.h to M5Fil.h
and M1Fil.k to M5Fil.k (metal and fill 25% to 75%). The deck prints no
figure for a window that passes, so the windows' margins are not known.

TM2.c belongs to the chip, whose TopMetal2 straps and fill decide it
(integration notes, section Fill). The smallest margin on a layer that the
block owns is Metal2 at 133.3 MHz, 0.66 points over its minimum.
