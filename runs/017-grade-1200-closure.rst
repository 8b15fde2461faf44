=============================================================
017 Speed grade of 1.2 GHz: closure by class
=============================================================

1. Runs
=======

The grade's closure changed the tile's constraints and sign-off budgets,
the flat timing check and the Vt recovery's options, and left the RTL,
the outline and the layout scripts as in run 014. The design of this run
is commit ``5991e08`` for the layouts and ``b81b74d`` for the tile's
sign-off budgets. ``make GRADE=1200 THREADS=8`` built the tile, the top
and both recoveries; the sign-off command then ran whole on each of the
four configurations, the tiles side by side and the tops one at a time
(``-j 4``), each with ``--record`` and its own output folder. The
project's own checks read the closed levels through the recoveries'
extraction runs (``build/grade_1200/eco/LEVEL/ext``) and the recovered
levels through their sign-off runs.

A fresh clone of commit ``dfaf224`` with an empty build folder then ran
``make GRADE=1200 THREADS=8 top-finish eco-tile eco-top`` (8 min 8 s,
status 0) and gave the same files as the layouts that were signed off:

============================================  ==================================
File under ``build/grade_1200``               MD5
============================================  ==================================
``corr_tile/6_final.def``                     ``70f0f765b5e51b790b0a9553c13fee9a``
``corr_top/6_final.def``                      ``8c906396bdb993d920e1b76af782af40``
``corr_top/6_final.gds``                      ``d8ad72816a713100cc7b9fc4079dde93``
``eco/corr_tile/6_final.def``                 ``da0d10c83a62201f959e0e4d7ec37fdc``
``eco/corr_top/6_final.def``                  ``2f54503269c20742549c707b6dcea75c``
``eco/corr_top/6_final.gds``                  ``7b1ec0cfda5724b82a3446c279f9b6d4``
============================================  ==================================

2. Flat timing
==============

2.1 What brings the router's term in
------------------------------------

Run 014 put the flat loss inside the tiles' accumulator carry down to the
router's term for inputs that switch together, grown by the clock's early
and late spread at the tiles. ``make clock-window`` times one carry path,
tile 0's ``row_q[41]`` into ``acc_re[10]`` of ``g_row[5].g_column[5]``, on
run 014's recovered levels in the router's timer:

==============================================  ===============  ====================
Session                                         Path slack (ps)  Carry arc of
                                                                 ``_30671_`` (ps)
==============================================  ===============  ====================
Tile alone, no source latency                   +23.43           22.28
Tile alone, clock at 413.8 early, 474.1 late    +23.43           22.28
Tile alone, clock at 443.95 ps both             +23.43           22.28
Flat, as signed off                             -49.17           32.69
Flat, ``scan_en`` left free                     +23.44           22.28
==============================================  ===============  ====================

The clock's spread does not bring the term back: the tile alone reads the
same in all three, and the path's six carry arcs keep their delays. The
flat session loses 72.6 ps on the path, 8 to 11 ps on each full adder and
majority cell of the carry, and gets all of it back once the top's
``scan_en`` is no longer held at 0. The term follows the scan-enable
constant that reaches the tiles through the top's scan-enable tree; the
tile alone, which holds its own ``scan_en`` port at 0, shows none. The
tools' notes (``tools/README.rst``) give what else was tried. OpenSTA,
the sign-off command's timer, has no such term, and reads the tile's
carry flat within 0.1 ps of the tile's own sign-off (run 015).

2.2 The gate
------------

Flat timing now runs in OpenSTA as the project's gate (``make
flat-timing``, run 015), and the router's session stays as a second
figure (``make flat-timing-pnr``). On this run's levels:

==========================  ===================  ===================  ===================  ===================
Level set, mode             Setup SS             Hold FF              Hold SS              Setup FF
==========================  ===================  ===================  ===================  ===================
Closed, func                +25.7 / -9.7 (28)    +12.4 / +12.4        +31.1 / +31.2        +241.8 / +226.9
Closed, shift               +772.6 / +772.6      +12.4 / +12.4        +31.1 / +31.2        +802.8 / +802.8
Recovered, func             +10.1 / -50.2 (140)  +12.2 / +12.2        +30.9 / +30.9        +241.8 / +214.6
Recovered, shift            +772.6 / +772.6      +12.2 / +12.2        +30.9 / +30.9        +802.8 / +802.8
==========================  ===================  ===================  ===================  ===================

The table gives OpenSTA's worst slack in ps, then the router's, with the
endpoints below zero in brackets. OpenSTA passes every session on both
level sets, and its worst flat setup paths are the top's own (the
recovered top's +10.1 ps is the top's sign-off figure); the tiles'
accumulator carry reads +33.3 ps closed and +19.9 ps recovered in OpenSTA,
the tiles' own sign-off figures. The router's timer fails setup at SS in
mode func on both sets inside the accumulators, as in run 014 (-17.4 and
-49.2 ps).

On the recovered levels ``make clock-window`` repeats section 2.1: tile 0's
carry path reads +32.55 ps alone in all three clock settings, -39.50 ps
flat, and +32.56 ps flat with ``scan_en`` free, with the carry arc of
``_30671_`` at 22.66 ps alone and 33.12 ps flat.

2.3 A design change for the router's figure
-------------------------------------------

The recovery was tried with the accumulators' fan-in kept at its closed
flavour (``ECO_TILE_KEEP_PINS='*acc_re*/D *acc_im*/D'``), on a tile closed
with minimum input delays 5 ps lower than this run's. It kept 10,473 of
the tile's cells and swapped only 198, so the recovered tile stays near
the closed one (+24.8 ps). Flat in the router's timer with run 014's
recovered top it read -12.2 ps (20 endpoints), against -49.2 ps with the
recovery as it is, so it does not meet the router's figure either, while
giving up nearly all of the recovery's leakage. It was not taken, and
``flat-timing-1200`` stays open in ``signoff/pending`` with the cause of
section 2.1.

3. Hold-repair cells of the tile
================================

Run 014 held the tile's west inputs to a minimum input delay of 0 ps
against the tile registers' mean clock, and reported the earliest top
data as 2.4 ps after the tiles' mean. Read port group by port group over
all sixteen tiles (run 014's recovered levels, flat in the router's
timer), the earliest data reaches each tile's pins later than that:

===========  ====================  ====================  ====================
Group        Earliest at FF (ps)   Earliest at SS (ps)   Flat hold at FF (ps)
===========  ====================  ====================  ====================
``row_smp``  22.3                  52.1                  +58.2
``col_smp``  16.2                  42.5                  +47.9
``rst_n``    24.4                  59.8                  +62.4
``scan_in``  0.4                   24.3                  +26.7
``fold``     tied at the top       tied at the top       none
===========  ====================  ====================  ====================

The 2.4 ps of run 014 was taken at the tiles' input cells against the
mean clock of the input registers, which the tile's tree reaches about
20 ps after the tile's own mean, and it included the scan inputs. The
flat hold of +47.9 ps into ``col_q`` holds the tile's own hold-repair
cells on those inputs, which its repair placed for an arrival at 0 ps.

The tile's SDC now sets each group's minimum input delay to that
earliest arrival less a margin, in both modes, for the 1.2 GHz grade
only (the 1.1 GHz grade keeps 0 ps), and the tile's sign-off budgets
allow it:

===================  ===========================  ===========================
Margin below the     Minimum delays (ps),         Tile's hold-repair cells
earliest arrival     row / col / rst_n / scan     (west inputs, scan hops)
===================  ===========================  ===========================
none (run 014)       0 / 0 / 0 / 0                313 (205, 108)
10 ps                12 / 6 / 14 / 0              305 (167, 138)
5 ps (this run)      17 / 11 / 19 / 0             284 (141, 143)
===================  ===========================  ===========================

The west inputs keep cells because the input registers are clocked about
20 ps after the tile's mean and the tile's flow repairs hold to 15 ps;
the scan hops vary between builds. The sign-off command's ``sdc`` check
held every minimum input delay to 0 ps until the tile's configurations
named the three groups (commit ``b81b74d``).

On this run's top, rebuilt against the new tile's views, the arrivals
moved by a few picoseconds (the router's timer, closed levels, FF):

===========  ==============  ==============  =========================
Group        Tile's delay    Earliest (ps)   Worst hold through (ps)
===========  ==============  ==============  =========================
``row_smp``  17 ps           14.3            +28.3
``col_smp``  11 ps           19.3            +46.6
``rst_n``    19 ps           35.4            +60.9
``scan_in``  0 ps            -5.0            +25.9
===========  ==============  ==============  =========================

``row_smp`` and ``scan_in`` now receive data 2.7 and 5.0 ps before the
delay that the tile was closed with, and hold through them still meets by
28.3 and 25.9 ps, because the tile repairs hold with 15 ps beyond its
delays and the top's repair times the tiles' pins against the tiles'
views. Flat hold as a whole meets in both timers (section 2.2). The top
places 37 cells on the tiles' inputs (run 014: 23). The margin of 5 ps is
thus smaller than the arrivals' drift between two builds of the top;
that drift is absorbed by the tile's own hold margin, not by the
constraint.

4. Clock at the top
===================

The trunk question was decided on figures in run 016: the stock tree
leaves the top with 4,946 hold-repair cells against its bound of 4,500,
and a reworked trunk fails the port-register limit of the sign-off
command's ``clocks`` check. The grade keeps run 014's trunk. Its figures
on this run's closed top (``make clock-report``):

=============================================  =====================  =====================
Figure                                         Trunk (run 014)        Trunk (this run)
=============================================  =====================  =====================
Insertion delay at SS, mean (ps)               610.0                  593.3
Registers at SS (ps)                           577.5 to 658.2         557.4 to 626.5
Insertion delay at FF, mean (ps)               351.6                  340.3
Registers at FF (ps)                           332.4 to 386.2         319.3 to 365.2
Port registers from their mean, SS / FF (ps)   19.7 / 22.4            28.6 / 18.7
Memories ahead of their registers, FF (ps)     4.8 to 20.1            3.1 to 20.5
Sign-off insertion / skew at SS (ps)           609.8 / 80.5           593.1 / 69.2
Sign-off port registers from mean, SS (ps)     20.3 of 41.7           30.6 of 41.7
=============================================  =====================  =====================

The insertion delay and spread stay well above the stock tree's (run
016), and 13 of the 17 memories are clocked less than 13.7 ps ahead of
their launching registers at FF, the least being ``g_bank[9]`` at 3.1 ps. The
memory inputs' hold is met by delay cells (1,027, section 7).

5. Classes
==========

The worst path of each class by stage (``make path-classes``, the flow's
own timing, setup at SS and hold at FF), run 014 against this run:

=============================  ==================  ==================  ==================  ==================
Class, setup SS / hold FF      Run 014, tree       This run, tree      Run 014, routed     This run, routed
=============================  ==================  ==================  ==================  ==================
Tile: inputs to accumulators   +18.0 / +9.0        +23.3 / +7.6        +26.3 / +14.7       +28.2 / +15.3
Tile: accumulators to row mux  +340.6 / +17.4      +344.8 / +18.2      +345.5 / +17.7      +350.3 / +17.9
Tile: row mux to dump          +114.7 / +13.2      +205.4 / +12.1      +161.7 / +16.3      +179.4 / +26.0
Top: capture to heads          -12.2 / +25.5       +14.6 / +20.6       +49.9 / +40.1       +85.0 / +33.2
Top: heads to tile inputs      +13.1 / +51.1       +133.5 / +36.1      +71.2 / +46.4       +121.7 / +30.7
Top: dumps to bank sums        -85.7 / +31.6       +46.1 / +34.6       +12.7 / +32.9       +42.3 / +40.3
Top: into the memories         +332.4 / +13.0      +326.4 / +14.8      +206.3 / +19.8      +224.8 / +19.8
Top: bank reads                +11.7 / +139.0      +61.9 / +142.5      +21.5 / +133.4      +54.1 / +142.6
Top: count output              -35.2 / +40.7       +67.6 / +32.3       +79.2 / +32.0       +53.3 / +41.2
=============================  ==================  ==================  ==================  ==================


Every class of the top gained setup after routing but the count outputs.
The tile's inputs into its pre-accumulators keep about 28 ps in the flow
(the sign-off command reads +33.3 ps); the top's 4_cts stage no longer
shows run 014's -114.1 ps on the status path, since the top's placement
came out otherwise with the new tile's views. The top's worst path after
routing is +42.3 ps in the flow, and its recovery ended at +10.1 ps.

6. Sign-off
===========

The recovered top of this run is drawn below (``make GRADE=1200
recovered-pictures``).

.. image:: ../doc/images/corr_top_1200_recovered.png
   :width: 480

All four configurations ran whole with ``--record``; the excerpts are in
``signoff/reports/`` and the rows in ``runs/signoff.csv``::

   SIGNOFF PASS corr_tile_1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS corr_tile_1200_vt: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS corr_top_1200_vt: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS corr_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first runs of both tiles failed the ``sdc`` check (18 of 20 items),
which held every input's minimum delay to 0 ps; the tiles' configurations
then named the three port groups with their minimums, and both runs
passed whole. The tops ran one at a time with ``-j 4``: the recovered top
took 83 min and the closed top 86 min, each ending with its ``drc``
check. Memory peaked at about 39 GB during the recovered top's ``rtl``
check while two flat sessions ran beside it, which were stopped and run
later between the two tops.

=================================  =============  =============  =============  =============
Figure                             Tile closed    Tile recov.    Top closed     Top recov.
=================================  =============  =============  =============  =============
Setup SS / hold FF (ps)            +33.3 / +12.4  +19.9 / +12.4  +34.6 / +12.4  +10.1 / +12.2
Clock insertion / skew at SS (ps)  166.2 / 8.7    166.2 / 8.7    593.1 / 69.2   593.1 / 69.2
Port registers from mean, SS (ps)  3.8            3.8            30.6           30.6
Placed cells                       23,046         23,046         56,519         56,519
Utilization                        58.65%         58.65%         55.47%         55.47%
Power at SS, workload (mW)         12.23          11.66          407.58         395.95
Leakage at SS (mW)                 0.345          0.222          2.965          2.386
Static IR drop, nominal bumps      0.45%          0.44%          1.34%          1.33%
DRC violations                     0              0              0              0
=================================  =============  =============  =============  =============

The recovered top's power by group is 8.49 mW clock, 12.39 mW sequential,
28.45 mW combinational, 346.62 mW macros (the sixteen tiles at 11.66 mW
each and the SRAMs' Liberty power) and 2.39 mW leakage, 395.95 mW in all
against the goal of 400 mW (run 014: 394.2 mW). The closed top's
407.58 mW is 11.6 mW higher, 9.1 mW of it in the tiles (12.23 against
11.66 mW each) and 2.5 mW in the top's own combinational logic.

7. Own checks
=============

The project's own checks gave the results below, the closed levels read
through the recoveries' extraction runs and the recovered levels through
their sign-off runs.

==========================  =========================================  =========================================
Check                       Closed levels                              Recovered levels
==========================  =========================================  =========================================
Flat timing, OpenSTA        passes: setup +25.7 ps at SS, hold         passes: setup +10.1 ps at SS, hold
                            +12.4 ps at FF, both modes                 +12.2 ps at FF, both modes
Flat timing, router's       fails: setup -9.7 ps at SS (28             fails: setup -50.2 ps at SS (140
timer                       endpoints); hold +12.4 ps at FF            endpoints); hold +12.2 ps at FF
Scan shift                  passes: 8 tile chains alone, 148 through   passes: 8 tile chains alone, 148 through
                            the top's ports                            the top's ports
Reset from unknown state    passes: four-state and two random starts   (the RTL's, one run for both)
Clock report                passes                                     passes
Hold-repair cells           top 4,290 (bound 4,500), tile 284          top 4,290, tile 284 (the recovery adds
                            (bound 300): passes                        none): passes
Vt mix, tile SLVT / RVT     25.0% / 52.1% of cells                     12.8% / 69.9% of cells
Vt mix, top SLVT / RVT      17.2% / 74.8% of cells                     2.7% / 95.5% of cells
TT leakage, own cells       tile 49.4 uW, top 131.6 uW                 tile 30.1 uW, top 30.1 uW
IR drop at shifted bumps    not run                                    passes: 1.78% at the worst (x, VSS)
==========================  =========================================  =========================================

The hold-repair cells of the top by class, against run 014:

=============================  ==============  ==============
Class                          Run 014         This run
=============================  ==============  ==============
Memory inputs                  978             1,027
Sample capture registers       1,195           1,470
Other flop inputs              909             834
Other gate inputs              161             68
Scan hops                      596             620
Tile inputs                    23              37
Output ports                   53              94
Mixed                          140             140
Total (bound 4,500)            4,055           4,290
=============================  ==============  ==============

The recovered top's drop at SS at the four alignments of the bump array
(its sign-off run for the nominal one, ``make ir-alignments`` for the
others), against the top's share of 2.0%:

=========  ===================================  ===================================
Alignment  VDD                                  VSS
=========  ===================================  ===================================
nominal    1.27% at a tap's first clock buffer  1.33% at ``_36563_``
x          1.21% at a tap's first clock buffer  1.78% at g_bank[14]'s register file
y          1.73% at g_bank[14]'s register file  1.22% at ``rebuffer6100``
xy         1.39% at g_bank[9]'s register file   1.33% at g_bank[13]'s register file
=========  ===================================  ===================================

8. The 1.1 GHz grade
====================

The 1.1 GHz grade was built again at commit ``df67fcc``, after the tile's
constraints and the recovery's options had changed (both leave that
grade's settings as they were), with ``make THREADS=8 top-finish eco-tile
eco-top`` (5 min 10 s). The tile, its recovery and the top's recovery ran
again, and every file equals release 1.1's (run 012):

============================================  ==================================
File                                          MD5 (run 012 and this build)
============================================  ==================================
``build/corr_tile/6_final.def``               ``6a7a2b7e1b99dcd573cca063f55d1afd``
``build/corr_top/6_final.def``                ``cfca070f212112168ec238248656bfc1``
``build/eco/corr_tile/6_final.def``           ``402a4fc2ce838de7da740a820235bb80``
``build/eco/corr_top/6_final.def``            ``90a172a7d69190042ac8610738ca6bdb``
``build/corr_top/6_final.gds``                ``011ceb8caeda325059e0fed55243c571``
``build/eco/corr_top/6_final.gds``            ``514ad989d8b6d4c1b2788e659752e955``
============================================  ==================================

9. Not checked
==============

The grade's release bars (``--release``) were not applied, and no
hand-off views of the grade were written; both belong to release 1.2. The
flat timing of the 1.1 GHz grade in OpenSTA rests on run 015 and was not
run again, since its layouts are unchanged. The DRC deck runs on a sample
of the die's windows, the SRAM views are typical only, so the figures at
the SRAM pins and the SRAMs' power are estimates, and clock power of the
stock tree and the reworked trunk (run 016) was taken with the timer's
default activity.
