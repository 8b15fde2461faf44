=============================================================
013 Speed grade of 1.2 GHz: trial at 0.833 ns
=============================================================

1. Runs
=======

Both levels were synthesized, placed, given their clock trees and routed at
0.833 ns with the flow of release 1.1 unchanged, by ``make GRADE=1200``
with ``THREADS=8`` (commits ``9bf8c82`` to ``f52f8f2``). The tile's views
and the Vt recovery of both levels followed, with the two recovery changes
of section 5. The sign-off command then ran whole on both tile
configurations, on ``corr_top_1200`` with ``--only slack,clocks,sdc,constrained``,
and on ``corr_top_1200_vt`` with every check but the bench groups and
``drc``. The project's flat timing read the closed levels. Figures of
release 1.1 come from run 012 and from the path report of commit
``eaede04`` on run 012's layouts.

2. Synthesis and outline
========================

Synthesis at 0.833 ns maps the same RTL to nearly the same area, so the
grade keeps the outline of release 1.1 at both levels. The floorplan
scripts derive the outline from the synthesized cells at 58% (tile) and
54% (top), and give the same die for both grades.

==============================  ===================  ===================
Figure                          1.1 GHz (0.909 ns)   1.2 GHz (0.833 ns)
==============================  ===================  ===================
Tile cells, synthesis           21,150               21,298
Tile cell area (um2)            2,956.2              2,955.9
Tile outline (um)               70.416 x 84.240      70.416 x 84.240
Top cells, synthesis            32,265               32,478
Top cell area with scan (um2)   5,313                5,337
Die (um)                        405.216 x 486.000    405.216 x 486.000
Tile placed, SS setup (ps)      +45.4                +43.6
Top placed, SS setup (ps)       +31.2                +28.4
==============================  ===================  ===================

Placed timing at SS is positive at both levels, well inside the bound of
-42 ps (5% of the period) that the grade sets before routing, and no RTL
change was needed to reach it.

3. Path classes
===============

The worst setup slack at SS and hold slack at FF of each class of the plan
is given below (``make path-classes``), from the flow's own timing at
placement (ideal clocks), after the tree and after routing. At the top the
tiles and memories are seen through their views.

===================================  ===============  ===============  ===============
Class, setup SS / hold FF (ps)       placed           tree             routed
===================================  ===============  ===============  ===============
Tile inputs to pre-accumulators      +43.6 / +11.8    +18.0 / +9.0     +26.3 / +14.7
  (1.1 GHz)                          +48.2 / +15.3    +22.7 / +10.6    +31.9 / +14.5
Capture to heads                     +65.8 / +49.8    +22.8 / +26.9    +40.7 / +31.8
  (1.1 GHz)                          +58.2 / +24.2    +145.7 / +27.5   +120.7 / +26.6
Heads to tile inputs                 +162.4 / +81.8   +121.5 / +19.0   +100.9 / +41.7
  (1.1 GHz)                          +177.9 / +82.6   +145.4 / +51.6   +137.9 / +45.9
Tile dumps to bank sums              +38.1 / +87.6    +16.3 / +21.1    +12.5 / +45.6
  (1.1 GHz)                          +31.2 / +95.9    +35.8 / +42.8    +12.2 / +47.8
Into the memories                    +456.5 / -7.0    +381.2 / +14.0   +320.7 / +20.4
Bank reads                           +53.2 / +206.7   +40.3 / +164.6   +36.8 / +162.9
  (1.1 GHz)                          +52.0 / +206.6   +84.4 / +154.8   +107.7 / +156.2
Count outputs                        +62.1 / +56.2    +26.6 / +14.8    +10.1 / +52.5
===================================  ===============  ===============  ===============

Synthesis at the tighter clock maps the pre-accumulator's 11-bit add with
more low-Vt cells, and the tile keeps +26.3 ps after routing, where the
plan expected it to lack about 40 ps from release 1.1's netlist. Its carry
is still a ripple of full adders. The top closes at +10.1 ps in the flow,
its worst classes being the count outputs and the dumps into the bank sums
(a 32-bit ripple add behind about 120 ps of buffering from the tile's
pin). The bank reads keep +36.8 ps, so the memories' clock pins were not
moved further ahead.

4. Sign-off of the trial layouts
================================

With the stock clock tree, the closed tile signs off apart from its record
row (26 passed, ``record`` failed for want of a row), and so does the
recovered tile (27 passed). The closed top passes ``slack``, ``clocks``,
``sdc`` and ``constrained``: setup +7.8 ps at SS, hold +12.9 ps at FF,
insertion delay 528.4 ps at SS (release 1.1: 518.7 ps), skew 36.1 ps and
port-register skew 21.1 ps of the 41.7 ps limit. The recovered top passes
22 checks and fails ``levels`` (the tile's run failed its record) and
``goals`` (the bench was not run); its power at SS is 391.7 mW against the
grade's goal of 400 mW, and its drop at the nominal bump alignment is
1.94% of the 2.0% share.

5. Vt recovery
==============

The first recovery of the grade failed at the top. The recovered tile's
dump outputs left the tile later than the closed tile's (clock to
``dump_re[0]`` at SS, from the tile's timing view):

=====================  =========================  ==========================
Output load            Closed tile (ps)           Recovered tile (ps)
=====================  =========================  ==========================
smallest               255.8                      274.7
largest                495.6                      575.2
=====================  =========================  ==========================

With the recovered tile the top started at -21.2 ps, on tile 7's
``dump_re[0]`` into bank 7's ``sum[54]``::

   345.2  762.3 ^ g_tile[7].u_tile/dump_re[0] (corr_tile)
    60.7  823.0 ^ load_slew22175/Y (BUFx3_ASAP7_75t_L)
   ...
          -21.2   slack (VIOLATED)

The recovery now leaves alone the cells that drive the outputs named for
it, and the grade names the tile's dump ports (26 cells, commit
``b1905b8``). The top then started at +6.7 ps, and its recovery ended
0.9 ps lower on the same path, although no swapped cell lay on it: the
slew at the first AND3 of the add rose from 30.6 to 31.7 ps, because the
timer carries the slowest slew over a cell's inputs and a swapped cell
drove a side input. The recovery now also takes back the swapped drivers
of the slowed paths' cells when no swap lies on them (commit ``eaede04``),
and the top ends at its start of +6.7 ps, with 10,315 cells swapped and 68
taken back. The tile swapped 4,849 cells and kept +20.0 ps.

6. Flat timing and the tiles' clock offset
==========================================

The flat session (``scripts/flat_timing.tcl``) gives the tiles' registers
against the heads and the bank sums, for release 1.1's recovered levels and
the grade's closed ones:

=======================================  =================  ================
Figure                                   1.1 GHz (run 012)  1.2 GHz trial
=======================================  =================  ================
Tile inputs after the heads, SS (ps)     24.4               27.2
Worst setup, heads to tile inputs (ps)   +42.7              +102.7
Dumps after the bank sums, SS (ps)       19.1               30.1
Worst setup, dumps to bank sums (ps)     +11.1              +10.7
Earliest tile input at FF (ps)           not measured       -3.6
Flat setup SS / hold FF (ps)             +8.9 / +7.0        -17.4 / +12.9
=======================================  =================  ================

The earliest data at the tiles' inputs arrives 3.6 ps before the mean
clock of the tiles' input registers at FF, so the tile's minimum input
delay of 0 ps cannot be raised with this tree, and the tile keeps its
delay cells on the west inputs.

Flat setup fails at SS inside tile 1, on ``col_q[13]`` into the
pre-accumulator ``g_row[1].g_column[1].u_cell.acc_re[10]`` (-17.4 ps, 60
endpoints). The same path has +43.4 ps in the tile alone with the same
netlist and parasitics. The project's timer adds a delay where several
inputs of a cell can switch at once, that is where their arrival windows
overlap, and in the flat session, whose tile clocks come through the top's
tree with its early and late spread, it adds 8 to 10 ps to each full adder
of the carry chain (the delay calculation's lines are kept in the tools'
notes, tools/README.rst, section 3.2). The sign-off command's timer has no
such term, and release 1.1's flat timing lost about 30 ps in the tiles the
same way. This is open for the grade's closure.

7. Hold-repair cells
====================

The hold-repair cells (``make hold-buffers``) of the closed levels:

=============================  =================  ===============
Class                          1.1 GHz (run 012)  1.2 GHz trial
=============================  =================  ===============
``corr_top`` memory inputs     372                653
Sample capture registers       1,375              1,375
Other flop inputs              102                529
Other gate inputs              5                  66
Scan hops                      247                400
Tile inputs                    79                 897
Output ports                   42                 176
Mixed                          34                 57
``corr_top`` total             2,256              4,153
``corr_tile`` west inputs      194                205
``corr_tile`` scan hops        97                 108
``corr_tile`` total            291                313
=============================  =================  ===============

The top stays under its bound of 4,500, and the tile is 13 over its bound
of 300. The top's 897 cells into the tiles' inputs follow from the tiles
being clocked after the heads.

8. Not checked
==============

The trial ran no ``drc`` check and no bench on the top, no scan shift,
reset or IR alignment scripts, and no Vt mix measure; section 4's top
figures are those of the stock tree, which the grade replaces (run 014).
