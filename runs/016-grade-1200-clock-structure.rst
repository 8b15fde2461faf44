=============================================================
016 Speed grade of 1.2 GHz: trunk against stock tree
=============================================================

1. Runs
=======

This trial made the top's clock structure one setting, ``clock_structure``
in ``flow/corr_top/setup.tcl``, with make's ``CLOCK_STRUCTURE`` building
the other structure in a build folder of its own, and reworked the trunk.
Both structures were built from the floorplan to the finished top with
the flow of commit ``54c6ab2``, at ``THREADS=4``, with the same memory
clock feed, grid and repairs. That flow is kept in the history and was not
taken into the design (section 5); the commands below are those of that
commit:

================  ======================================================  ==========================================
Structure         Command                                                 Build folder
================  ======================================================  ==========================================
stock             ``make GRADE=1200 top-finish``                          ``build/grade_1200``
trunk             ``make GRADE=1200 CLOCK_STRUCTURE=trunk``               ``build/grade_1200_trunk``
                  ``BUILD_ROOT=build/grade_1200_trunk top-finish``
================  ======================================================  ==========================================

The tile and the top's netlist are run 014's. The finished layouts are:

===============================================  ==================================
File                                             MD5
===============================================  ==================================
``build/grade_1200/corr_top/6_final.def``        ``fb064b55d8c84d7dc98be9d69b260bec``
``build/grade_1200_trunk/corr_top/6_final.def``  ``1dd40535d75878d5bda27ac6dbc366d0``
===============================================  ==================================

The project's own checks read both finished tops through their own
extraction (``6_final.v`` and ``6_final.spef``) and the tile through its
``6_final.v`` and ``6_final.spef``, given as ``TOP_RUN`` and
``TILE_RUN``. The sign-off command's ``slack`` and ``clocks`` checks ran
on the stock top (``--only slack,clocks -j 2``).

2. Trunk changes
================

Run 014 left three causes in the trunk, and a fourth was found on the
way. They were changed as follows.

The trunk's cells were fixed on placed logic, which moved logic up to
50 um and cost 114 ps of setup at the tree. The sites of the root, the
feed, the H and the sixteen tile taps follow from the clock port, the
array's spans and its channels, so ``clock_trunk_reserve`` now holds them
with placement blockages before global placement, and
``clock_trunk_build`` lifts each blockage as its cell takes the site::

   clock_trunk: 33 trunk sites reserved
   clock_trunk: 32 of 33 trunk cells took a reserved site

The root lies on no row and is left to the legalizer, as before. The
register taps, their feeds and the delay buffers depend on the placed
registers and are still placed on the logic. At the tree 1,510 of the
top's 8,656 registers moved, 24 of them by more than 5 um (at most
82 um), where the stock tree moved 132 by at most 0.5 um. The reserved
sites also cost placement 19.7 ps of setup (capture into the heads).

The taps were balanced to the latest branch on placement estimates. They
are now balanced to the mean of the branches' mean register arrivals at
SS, first on the placement estimate and then on the global routes
(``rebalance_clock_branches`` in ``flow/corr_top/route.tcl``), where delay
buffers are added to or taken from each branch's chain, and the changed
cells are legalized and routed again. The target is fixed in the first
round, since a target taken anew in each round crept from 564 to 586 ps
with the delay of the early branches. ``5_1_grt_clock_balance.rpt``::

   round 0: target 553.6 ps, branch means 489.3 to 633.4 ps
   round 1: target 553.6 ps, branch means 528.5 to 633.5 ps
   round 2: target 553.6 ps, branch means 528.5 to 634.3 ps

The trunk now has 81 delay buffers (50 from the placement estimate and 31
from the global routes), against 241 in run 014, and 101 trunk buffers.

Registers outside the array had been halved into groups of up to 400
without regard to the strips, and a group round the south-east corner had
a tree of up to 240 ps at SS, where the west strip's compact groups had
95 ps. The groups are now formed within each strip, and a column
channel's registers are split by array row, since one channel tap over a
whole column had left a tree of 170 ps. Three limits on a group's span
were built to the tree, with the memories still inside the trees. The
branch means on the placement estimate spread as follows before the
balance and after its three rounds:

==========================  ======  ===============  =====================  ======================
Groups within each strip    Taps    Target (ps)      Spread before (ps)     Spread after (ps)
==========================  ======  ===============  =====================  ======================
up to 400, any span         52      531.0            298.8                  151.2
up to 400, within 120 um    60      530.9            338.9                  189.9
up to 400, within 40 um     120     558.0            387.7                  214.7
==========================  ======  ===============  =====================  ======================

Every tap is fed from its column's end, so more taps load the H's ends
with more feeds and make every branch later. The flow keeps the limit of
120 um, which splits the east strip's single group (a tree of up to
300 ps). It did not narrow the spread at the tree against groups of any
span, and only the 120 um variant was carried through global routing.

With that grouping the north and south strips' trees still took 154 to
199 ps at SS on the global routes, against 94 to 146 ps in the west
strip. The memories' clock pins were sinks of those trees, and the tree
builder gave them five levels where the west strip's have three.
The memories' pins now stay on the port's net, outside every tree, until
``macro_clock_feed`` gives each its own buffer. The north and south trees
came down to 126 to 160 ps, and the balance's target from 564.2 to
553.6 ps:

==============================================  ================  ================
Figure, trunk with 120 um groups                Memories in tree  Memories outside
==============================================  ================  ================
Branch means at the tree, before / after (ps)   338.9 / 189.9     278.4 / 129.5
Branch means on global routes, after (ps)       548.0 to 708.5    528.5 to 634.3
Registers at SS, routed (ps)                    432.4 to 610.7    435.2 to 536.8
Memories ahead at FF, routed (ps)               0.9 to 18.5       6.6 to 18.8
Port registers from mean, SS (ps)               15.9              53.4
Hold-repair cells at the top                    3,366             3,072
==============================================  ================  ================

The flow keeps the memories outside the trees. The port registers now
miss their limit, because the capture registers, the heads' thresholds
and ``u_east``'s count registers lie in branches up to 100 ps apart,
which the balance to the mean leaves as they are.

3. Clock figures
================

The clock report (``make clock-report``) gives the top's own registers on
the routed tops as follows:

=================================  ===================  ===================  ===================
Figure                             Stock tree           Trunk (this run)     Trunk (run 014)
=================================  ===================  ===================  ===================
Insertion at SS, mean (ps)         517.9                486.2                610.0
Registers at SS (ps)               496.7 to 536.0       435.2 to 536.8       577.5 to 658.2
Spread at SS (ps)                  39.3                 101.6                80.7
Insertion at FF, mean (ps)         279.8                281.5                351.6
Registers at FF (ps)               266.8 to 302.8       246.3 to 324.5       332.4 to 386.2
Memories ahead at FF (ps)          10.1 to 23.3         6.6 to 18.8          4.8 to 20.1
Port registers from mean, SS (ps)  17.8 of 41.7         53.4 of 41.7         20.3 of 41.7
Port registers from mean, FF (ps)  19.6 of 41.7         48.6 of 41.7         not given
Clock power at SS (mW)             6.41                 8.13                 8.67 (workload)
=================================  ===================  ===================  ===================

Clock power is the clock group of the flow's ``report_power`` at SS on the
finished layout with its extracted wires and the timer's default
activity, so it is comparable between the first two columns only.

The sign-off command's ``slack`` and ``clocks`` checks (``--only
slack,clocks -j 2``) measure the two tops as follows:

=====================================  ===================  ===================
Sign-off figure                        Stock tree           Trunk
=====================================  ===================  ===================
Setup SS / hold FF (ps)                +8.8 / +13.4         +34.4 / +13.0
Insertion delay at SS (ps)             529.4                494.1
Clock skew at SS (ps)                  38.7                 121.0
Port registers from mean, SS (ps)      17.1 of 41.65        67.4 of 41.65
Clock pin slew, TT (ps)                26.8                 36.1
Checks                                 both pass            clocks fails
=====================================  ===================  ===================

The sign-off's insertion delay is taken over all 8,689 clock pins, the
tiles' and the memories' included, and the project's clock report over
the top's 8,656 registers alone. The trunk's ``clocks`` check fails on
the port registers at every corner of mode ``func``, worst at
``u_east.cnt_data[21]``, 67.4 ps after the mean at SS. Its largest slew
is at ``u_window.frames[20]``, the register that legalization moved
82 um at the tree.

The trunk meets the insertion target of 528.4 ps, and misses the spread
of 40 ps, the memories' 13.7 ps and the port registers' 41.7 ps. The late
branches are the groups of the north and south strips east of the array's
middle and the east strip's south corner. Four of the five latest taps
lie two feed repeaters from the H's east end, 480 to 520 ps after the
port, and the north and south trees below them take up to 160 ps.
Balancing to the mean cannot make them earlier, so the latest branch
stays 81 ps above the target. The memories are fed two levels above their
registers' leaves, which in these shallow trees is often the tap's first
level, and ``g_bank[7]`` is clocked 6.6 ps ahead.

4. Timing and hold
==================

The flow's own worst slacks (setup at SS and hold at FF) at each stage
are given below:

==========================  ================  ================  ================
Stage                       Stock tree        Trunk (this run)  Trunk (run 014)
==========================  ================  ================  ================
Placed (ideal clocks)       +28.4 / -7.0      +8.7 / -6.6       +28.4 / -7.0
Clock tree and repair       +8.5 / +7.9       -62.8 / +6.0      -114.1 / +9.5
Global route and repair     +11.2 / +1.3      +23.1 / +10.3     +15.3 / +10.8
Routed and finished         +11.3 / +13.4     +26.0 / +13.1     +12.7 / +13.1
==========================  ================  ================  ================

The trunk's worst path at the tree is now the count output
``u_east.cnt_data[19]``, whose register hangs on a late east tap, and no
longer the status path of run 014. Repair after global routing takes it
back. The worst path of each class (``make path-classes``) after the tree
and on the finished tops:

=========================  =================  =================  =================  =================
Class, setup / hold (ps)   Stock, tree        Trunk, tree        Stock, finished    Trunk, finished
=========================  =================  =================  =================  =================
Capture to heads           +27.8 / +26.9      -8.0 / +40.1       +18.5 / +29.7      +77.1 / +42.3
Heads to tile inputs       +114.8 / +19.0     +70.5 / +22.8      +91.7 / +49.8      +105.0 / +36.2
Tile dumps to bank sums    +13.4 / +21.9      -11.5 / +29.7      +13.8 / +48.7      +26.0 / +34.0
Into the memories          +381.8 / +14.0     +328.5 / +13.5     +334.5 / +20.2     +305.3 / +20.2
Bank reads                 +60.3 / +165.5     +37.4 / +148.1     +79.5 / +163.4     +57.3 / +153.7
Count outputs              +28.2 / +12.9      -79.3 / +42.5      +12.6 / +53.5      +98.1 / +31.6
=========================  =================  =================  =================  =================

The flat session (``make flat-timing``) gives the tiles' clock offset S
on both sides:

=====================================  ===============  ===============
Figure                                 Stock tree       Trunk
=====================================  ===============  ===============
Tile inputs after the heads, SS (ps)   26.4             2.5
Tile inputs after the heads, FF (ps)   11.0             -5.5
Dumps after the bank sums, SS (ps)     30.0             -7.7
Dumps after the bank sums, FF (ps)     11.1             -13.4
Earliest tile input at SS / FF (ps)    -4.6 / -2.2      +38.4 / +14.6
Flat setup SS / hold FF (ps)           -24.0 / +13.4    -24.0 / +13.1
=====================================  ===============  ===============

Flat setup fails inside a tile in both, on ``col_q[13]`` into
``g_row[1].g_column[1].u_cell.acc_re[10]``, the open item
``flat-timing-1200`` of run 014. The trunk clocks the tiles' input
registers ahead of the heads at FF.

The hold-repair cells of the top by class (``make hold-buffers``):

=============================  ==============  ==============  ==============
Class                          Stock tree      Trunk           Trunk (run 014)
=============================  ==============  ==============  ==============
Memory inputs                  670             906             978
Sample capture registers       1,431           1,252           1,195
Other flop inputs              690             256             909
Other gate inputs              13              34              161
Scan hops                      419             387             596
Tile inputs                    1,460           25              23
Output ports                   206             99              53
Mixed                          57              113             140
Total (bound 4,500)            4,946           3,072           4,055
=============================  ==============  ==============  ==============

The tile's own count is 313 in both, as in run 014.

5. Decision
===========

The grade keeps run 014's trunk, the flow of main from commit ``94f0b97``
on. Neither structure of this trial meets every target that binds the
grade:

==================================  ==================  ==================  ==================
Target                              Stock tree          Reworked trunk      Run 014's trunk
==================================  ==================  ==================  ==================
Hold-repair cells at the top, 4500  4,946, misses       3,072               4,055 (4,290 with
                                                                            run 017's tile)
Port registers within 41.7 ps       17.1, passes        67.4, ``clocks``    20.3, passes
                                                        fails
Insertion at SS, at most 528.4 ps   529.4               494.1               609.8
Spread at SS, at most 40 ps         38.7                121.0               80.5
Memories ahead at FF, 13.7 ps       10.1                6.6                 4.8
==================================  ==================  ==================  ==================

The sign-off figures are given where the sign-off command measured them.
The stock tree wins on spread, memory lead and clock power (1.7 mW), but
it puts 4,946 hold-repair cells into the top against the bound of 4,500,
1,460 of them on the tiles' inputs, because it clocks the tiles' input
registers 11.0 ps after the heads at FF. With the grade's tile of run
017, whose minimum input delays rest on the trunk's offset, the stock tree
would need more there still (its earliest tile input at FF is -2.2 ps).
The reworked trunk fails the sign-off command's ``clocks`` check on the
port registers. Run 014's trunk passes both, and its insertion delay,
spread and memory lead stay open as weaknesses of the grade.

6. Open items
=============

- Run 014's trunk has 80 ps more insertion delay than the stock tree and
  spreads the top's registers over about 81 ps at SS, and the memories
  are clocked only 4.8 ps ahead of their registers at FF at the least.
  The reworked trunk's late branches sit two feed repeaters from the H's
  east end, and balancing to the mean cannot make them earlier; a
  different H or feed was not tried.
- With the stock tree, the tiles' clock offset would have to be moved by
  other means (the tiles' clock pins fed ahead of the heads) before it
  could meet the top's hold bound. That was not tried.

7. The 1.1 GHz grade
====================

The 1.1 GHz grade refuses the trunk, and every new step is behind the
trunk setting. ``make THREADS=8 top-finish`` redid the top from the
floorplan on the changed flow and gave the files of release 1.1:

============================================  ==================================
File                                          MD5
============================================  ==================================
``build/corr_top/6_final.def``                ``cfca070f212112168ec238248656bfc1``
``build/corr_top/6_final.gds``                ``011ceb8caeda325059e0fed55243c571``
============================================  ==================================

8. Not checked
==============

Neither top ran the sign-off command's whole run, only its ``slack`` and
``clocks`` checks, and the Vt recovery and the scan, reset and IR checks
were not run on either. Clock power is the timer's estimate with default
activity, not the workload's. The trunk's grouping limits and the
memories' place outside the trees were compared at the tree or on one
routed build each, and the trunk's H and feeds were not changed.
