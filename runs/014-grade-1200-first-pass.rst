=============================================================
014 Speed grade of 1.2 GHz: first full pass
=============================================================

1. Runs
=======

The grade's first full pass used the flow of commit ``94f0b97``: the top's
clock from a placed trunk (``flow/lib/clock_trunk.tcl``), the memories'
clock buffers on rail columns that the grid feeds, M9 straps of 4.0 um at
a 10 um pitch, every clock cell fixed once the tree is repaired, and the
two changes to the Vt recovery of run 013. ``make GRADE=1200 THREADS=8``
built both levels from their sources to GDS and applied the recovery at
release 1.1's margins (20 ps of setup in the tile, 10 ps at the top, 10 ps
of hold). The sign-off command then ran on each of the four
configurations with its own output folder, the tiles' and the recovered
top's whole runs with ``--record``. The project's own checks read the
closed levels through the extraction runs of the recovery
(``build/grade_1200/eco/LEVEL/ext``) and the recovered levels through
their sign-off runs.

The first attempt ran both tops' whole sign-off side by side, two checks
at a time each, while the IR alignments and CI ran too. The machine ran
out of memory and killed a 16 GB and then a 13 GB process of the two runs
(at 07:59 and 08:16), so both runs were lost. The recovered top then ran
alone with three checks at a time, and the closed top afterwards without
its ``drc`` check (section 4).

A fresh clone of commit ``b9e54ca`` with an empty build folder then ran
``make GRADE=1200 THREADS=8 top-finish eco-tile eco-top`` (9 min 19 s,
status 0) and gave the same files as the layouts that were signed off:

============================================  ==================================
File under ``build/grade_1200``               MD5
============================================  ==================================
``corr_tile/6_final.def``                     ``a05d39a6040f99afef306dcc2997c0c8``
``corr_tile/6_final.gds``                     ``02199de0e1bfe6b13f3571f4aef6ced9``
``corr_top/6_final.def``                      ``c05186c838389d3c7807ffbbfd1495be``
``corr_top/6_final.gds``                      ``2b40bee86244c331ba1db4e3c5f7704b``
``eco/corr_tile/6_final.def``                 ``580be71b889098eff033fb7900b16509``
``eco/corr_top/6_final.def``                  ``feeb5bbff5c1ac93c9364bb1277b8330``
``eco/corr_top/6_final.gds``                  ``5a3b4b8eaa3bdb067f1e8b000713d0f3``
============================================  ==================================

2. Layout
=========

The closed top's stages, from the flow's own timing, are given below
beside the trial's stock tree (run 013).

==========================  ====================  ====================
Stage, setup SS / hold FF   Stock tree (run 013)  Trunk (this run)
==========================  ====================  ====================
Placed (ideal clocks)       +28.4 / -7.0          +28.4 / -7.0
Clock tree and repair       +8.5 / +6.1           -114.1 / +9.5
Global route and repair     +22.2 / -15.4         +15.3 / +10.8
Routed and finished         +10.1 / +13.0         +12.7 / +13.1
==========================  ====================  ====================

The trunk's cells are fixed in the channels before legalization, which
moved logic up to about 50 um and left the status path from
``u_control.u_replies.read_pointer[1]`` to ``u_status.stat_data[35]``
behind eleven buffers at the tree (-114.1 ps). Repair after global routing
took it back, and the routed top closes in the flow at +12.7 ps. The worst
class after routing is the tiles' dumps into the bank sums (+12.7 ps);
the bank reads keep +21.5 ps and the count outputs +79.2 ps
(``make path-classes``).

The routed closed top is drawn below (``make GRADE=1200
top-picture-routed``): the trunk's buffers stand in the middle channel
and up the four column channels, and the tiles, the register files and
the strips keep the 1.1 GHz grade's floorplan.

.. image:: ../doc/images/corr_top_1200_routed.png
   :width: 480

The recovery swapped 4,849 cells in the tile, keeping its 26 dump drivers,
and ended at +20.0 ps. The top started at +10.6 ps with the recovered
tile, swapped 11,976 of its 14,636 SLVT and LVT cells, took back 89 for
setup, and ended at +10.0 ps.

3. Sign-off of the tile
=======================

Both tile configurations signed off whole, with their rows written to
``runs/signoff.csv``::

   SIGNOFF PASS corr_tile_1200: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS corr_tile_1200_vt: 27 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults, record

==============================  =====================  =====================  =====================
Figure                          1.1 GHz recovered      1.2 GHz closed         1.2 GHz recovered
                                (run 012)
==============================  =====================  =====================  =====================
Setup SS / hold FF (ps)         +20.1 / +13.1          +31.3 / +13.3          +20.0 / +13.3
Power at SS, workload (mW)      10.23                  12.04                  11.54
Leakage at SS (mW)              0.131                  0.320                  0.214
Static IR drop                  0.36%                  0.47%                  0.46%
Placed cells                    22,938                 23,106                 23,106
Bench latency, words/kcycle     9 cycles, 1,000        9 cycles, 1,000        9 cycles, 1,000
==============================  =====================  =====================  =====================

4. Sign-off of the top
======================

The recovered top ran whole, alone, with three checks at a time, and the
closed top afterwards with every check but ``drc``. Both wrote their rows
to ``runs/signoff.csv``::

   SIGNOFF FAIL corr_top_1200_vt (not signed off): 29 passed; failed: ir; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PARTIAL corr_top_1200 (not signed off): 28 passed; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

The recovered top's ``ir`` check could not run::

   error drop/VDD: power.sources: ['M9', 26.08, 25] lies on no wire of VDD

Its configuration had been copied from the closed one before the grade's
M9 straps were widened, and kept the feed points of the 1.1 GHz grade's
straps. ``scripts/bump_sources.py --update`` wrote the points of the
grade's layout into it (``--compare`` then agreed, commit ``5b7c0cb``),
and the ``ir`` check ran again alone on the recovered top: it passed, with 1.48% on VDD at ``rebuffer6765`` and 1.42% on VSS at ``rebuffer36958``. Every other check of
the recovered top passed, ``drc``, ``frozen``, ``levels`` and the goals
among them (power 394.2 mW against the grade's 400 mW).

The figures of both tops beside release 1.1's recovered top:

================================  =================  =================  =================
Figure                            1.1 GHz recovered  1.2 GHz closed     1.2 GHz recovered
                                  (run 012)          (this run)         (this run)
================================  =================  =================  =================
Setup SS / hold FF (ps)           +9.8 / +15.2       +8.0 / +12.6       +9.9 / +12.6
Insertion delay at SS (ps)        518.7              609.8              609.8
Clock skew at SS (ps)             81.9               80.5               80.5
Port registers from mean, SS      40.0 ps of 45.5    20.3 ps of 41.7    20.3 ps of 41.7
Clock pin slew, TT (ps)           26.9               25.6               25.6
Placed cells                      53,175             56,008             56,008
Cell area (um2)                   7,428.9            7,682.9            7,682.9
Wire length (um)                  1,063,226          1,100,663          1,100,663
Power at SS, workload (mW)        356.67             404.25             394.17
of which clock                    4.91               8.67               8.67
of which sequential               11.36              12.44              12.44
of which combinational            25.56              30.49              28.39
of which macros                   314.84             352.64             344.67
of which leakage                  2.36               2.89               2.44
Static IR drop, nominal bumps     1.77%              1.49%              1.48%
DRC violations                    0                  not run            0
================================  =================  =================  =================

The top's power rose by 37.5 mW. The macro group, which holds the sixteen
tiles (16 x 11.54 mW) and the SRAMs' Liberty power, gives 29.8 mW of it,
the clock 3.8 mW (the trunk's buffers and its 241 delay cells), and the
logic the rest; the recovery took 10.1 mW off the closed top.

5. Own checks
=============

The project's own checks gave the results below, closed levels read
through their extraction runs and recovered levels through their sign-off
runs.

==========================  =========================================  =========================================
Check                       Closed levels                              Recovered levels
==========================  =========================================  =========================================
Flat timing, SS setup       fails: -17.4 ps, 60 endpoints              fails: -49.2 ps, 152 endpoints
Flat timing, SS / FF hold   +31.1 / +12.6 ps                           +31.1 / +12.6 ps
Flat timing, mode shift     passes, setup +766.9 ps, hold +12.6 ps     passes
Scan shift                  passes: 8 tile chains alone, 148 through   passes: 8 tile chains alone, 148 through
                            the top's ports                            the top's ports
Reset from unknown state    passes: four-state and two random starts   (the RTL's, one run for both)
Clock report                passes, 6 sessions                         passes, 6 sessions
Hold-repair cells           top 4,055 (bound 4,500), tile 313          top 4,055, tile 313 (the recovery
                            (bound 300): fails                         adds none): fails
Vt mix, tile SLVT / RVT     22.2% / 52.5% of cells                     11.6% / 69.2% of cells
Vt mix, top SLVT / RVT      15.8% / 72.9% of cells                     4.1% / 93.1% of cells
TT leakage, own cells       tile 45.2 uW, top 113.2 uW                 tile 28.7 uW, top 38.5 uW
==========================  =========================================  =========================================

Flat setup fails inside the tiles' accumulators, as in run 013: the
worst recovered path runs from tile 0's ``row_q[41]`` into
``g_row[5].g_column[5].u_cell.acc_re[10]``. The tile alone signs off with
+31.3 ps (closed) and +20.0 ps (recovered), and the flat session's timer
adds 8 to 10 ps to each full adder of the carry for inputs that switch at
once, which the sign-off timer does not. Every other path of the flat
sessions meets: the heads into the tiles keep +76.2 ps (closed) and
+10.0 ps (recovered) of setup, and the dumps into the bank sums +11.9 ps
and +10.8 ps.

The clock report gives the top's registers at 610.0 ps mean at SS, 577.5
to 658.2 ps, and at 351.6 ps mean at FF, 332.4 to 386.2 ps (specification,
section 11.4). The port registers are at most 19.7 ps from their mean at
SS, against the limit of 41.7 ps. The memories are clocked 4.8 to 20.1 ps
ahead of their launching registers at FF, and 6.7 to 40.9 ps at SS.

The hold-repair cells of the top by class, against the trial's stock tree
(run 013):

=============================  ==============  ==============
Class                          Run 013         Run 014
=============================  ==============  ==============
Memory inputs                  653             978
Sample capture registers       1,375           1,195
Other flop inputs              529             909
Other gate inputs              66              161
Scan hops                      400             596
Tile inputs                    897             23
Output ports                   176             53
Mixed                          57              140
Total                          4,153           4,055
=============================  ==============  ==============

The trunk clocks the tiles ahead of the heads at FF, so the top's delay
cells on the tiles' inputs fell from 897 to 23. The memories are clocked
less far ahead of their registers than with the stock tree, and the
branches' spread added cells on other flops and on scan hops. The tile's
313 are 205 on its west inputs and 108 on scan hops, as in run 013.

The closed top's drop at SS, by the sign-off command's ir check with the
workload's power, at the four alignments of the bump array (its sign-off
run for the nominal one, ``make ir-alignments`` for the three shifted
ones):

=========  ===================================  ===================================
Alignment  VDD                                  VSS
=========  ===================================  ===================================
nominal    1.49% at ``rebuffer6765``            1.48% at ``rebuffer36958``
x          1.41% at ``rebuffer36958``           1.78% at g_bank[14]'s register file
y          1.73% at g_bank[14]'s register file  1.45% at ``rebuffer36958``
xy         1.52% at ``rebuffer36958``           1.42% at ``rebuffer36958``
=========  ===================================  ===================================

Every alignment keeps within the top's share of 2.0%. The worst points are
local rail problems at the ends of channel rows and at g_bank[14], not the
grid: at the trial's nominal alignment the VSS drop was 1.94% at the
memory clock buffer ``macro_clkbuf_22`` (its recovered top's run), and
with the memories' clock buffers on fed columns and the wider M9 straps no
clock buffer is among the worst points.

6. Open items
=============

The misses that remain stand in ``signoff/pending`` under keys of the
project's own checks:

==========================  ===================================================
Key                         Figure and cause
==========================  ===================================================
``flat-timing-1200``        flat setup at SS -17.4 ps (closed) and -49.2 ps
                            (recovered) on the tiles' accumulator carry, from
                            the timer's term for inputs that switch at once
``hold-buffers-1200``       313 hold-repair cells in the tile against 300,
                            205 of them on its west inputs
==========================  ===================================================

These are weaknesses of the pass that no check fails on:

- The trunk has an insertion delay of 609.8 ps at SS, 82 ps more than the
  grade's stock tree, and spreads the top's registers over 80.7 ps where
  the stock tree spread them over 36.1 ps. It is balanced on placement
  estimates, and the routed feeds moved its taps apart by up to 61 ps.
- The trunk's fixed cells push logic aside in the channels, and at the
  tree the status path missed setup by 114 ps before repair on the routed
  wires recovered it.
- The memories are clocked 4.8 to 20.1 ps ahead of their registers at FF
  (release 1.1: 13.7 to 34.2 ps), and their input delay cells rose from
  653 to 978. The bank reads keep +21.5 ps of setup in the flow.
- The dump side binds at the top (+10.8 ps flat, recovered), with the
  tile's dump drivers kept out of its recovery.
- The grade's top leaks 2.44 mW at SS after the recovery, against release
  1.1's 2.36 mW, and its own cells 38.5 uW at TT against 28.3 uW.

7. The 1.1 GHz grade
====================

The 1.1 GHz grade was built again from the same commits, with the trunk,
the grid, the memory buffers' placement and the recovery's changes in the
flow, all of which it leaves out. Its netlists and final layouts equal
release 1.1's (run 012) byte for byte:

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

8. Not checked
==============

The closed top's ``drc`` check was not run (section 1). The recovered
levels' own checks did not include the IR alignments, which ran on the
closed top, whose wires and straps are the recovered top's. The release
bars (``--release``) were not applied to any of the grade's runs, and no
hand-off views of the grade were written. The tiles' timing views at the
top are written one corner a session, as before. The DRC deck runs on a
sample of the die's windows, and the SRAM views are typical only, so the
figures at the SRAM pins and the SRAMs' power are estimates.
