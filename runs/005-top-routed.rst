===========================
005 corr_top routed to GDS
===========================

1. Run
======

The top of run 002 was taken from placement through the clock tree,
global and detailed routing, fill and the GDS merge by ``make
top-finish``, with the sixteen tiles seen through the views written from
the routed tile of run 004. The GDS holds all sixteen tile instances as
the tile's own GDS, and the seventeen SRAMs as empty cells. Every stage
saves a database, and a content stamp on its scripts, constraints and the
tile's views decides whether it runs again. The whole flow from the
floorplan to the GDS takes about five minutes on eight threads. The table
gives the main figures of the final database.

==================================  ===========================================================
Figure                              Value
==================================  ===========================================================
Placed cells, taps and fill aside   62,216
Cell area, macros                   8,359 um2 of cells, 99,765 um2 of macros
Core covered                        55.8%
Clock tree                          675 buffers, 12 levels, 8,705 sinks
Hold buffers                        8,729
Wire length, vias                   1,109,124 um, 561,313
Overflow, router violations         0, 0
Setup WNS in mode func, SS, TT, FF  +14.8 ps, +188.3 ps, +279.2 ps
Hold WNS in mode func, SS, TT, FF   +35.5 ps, +22.4 ps, +10.9 ps
Clock slew at the registers, TT     27.1 ps (limit 60 ps)
Port registers from the mean, func  32.7 ps at SS, 18.3 ps at TT, 10.6 ps at FF (limit 45.5 ps)
Power at SS on the workload         369.0 mW, 321.5 mW of it in the tiles and SRAMs
Static IR drop at SS                1.39% on VDD, 1.95% on VSS (limit 2.0%)
==================================  ===========================================================

Slacks, slews and drops are those of the sign-off run of section 8. Mode
``shift`` has the same hold figures and at least 850 ps of setup.

2. Clock tree
=============

The tree is built with the SRAM clock pins left on the clock net. The tree
builder in use balanced them with the registers, whereas the method of run
003, which takes the pins off the net and hangs each on the leaf net of a
nearby flop of its unit, loaded those leaves with the SRAM pin and a long
wire. The table compares both on the same placement, timed on the
placement estimate at SS, with the tiles' clock pins counted with their
views' insertion delay.

======================================  ===================  ================
Figure at SS, placement estimate        Pins hung on leaves  Pins on the net
======================================  ===================  ================
Register clock pins, mean (range)       647 (634 to 751)     644 (629 to 676)
Register file clock pins, mean (range)  747 (729 to 775)     642 (634 to 654)
Port registers off the mean, worst      99.1 ps              22.1 ps
Setup WNS after repair                  -44.0 ps             +5.7 ps
Hold buffers                            8,043                5,692
======================================  ===================  ================

A bound on skew (``-max_skew``) made the tree deeper and later, up to 18
levels and about 80 ps more latency, and was not kept. The tiles are
balanced by the ``max_clock_tree_path`` of their views, 167 ps at SS and
92 ps at FF. The table gives the late clock arrival in the final
database, on its extracted wires.

===============================  ================  ================
Sinks                            SS, mean (range)  FF, mean (range)
===============================  ================  ================
Top registers                    492 (465 to 545)  286 (273 to 313)
Tiles, pin plus insertion delay  512 (481 to 559)  296 (280 to 330)
Bank register files              488 (480 to 533)  284 (276 to 303)
Servo SRAM                       478               279
===============================  ================  ================

``build/corr_top/reports/4_cts_skew.rpt`` and ``_latency.rpt`` and their
``6_final`` twins hold the tree's own reports at SS and FF, with the
tiles' insertion delay added at their pins.

3. Floorplan for routing
========================

The first detailed route stopped at once, because the macro pins of run
002 lay off the routing tracks, and then left 2,960 violations. Three
changes to the floorplan cleared them.

The tiles and SRAMs now stand on the 0.048 um grid of the M4 and M5 tracks.
The tile is a whole number of tracks in both sizes, so the channels are
9.984 um, the widest gap within the plan's 10 um.

The register files' signal pins are 0.024 um deep on M4, and their supply
bars start 0.048 um inside the edge. Where an M5 track crossed a pin, the
router dropped a via onto it whose pad reached the bars. All 2,949 faults
left at the eight SRAMs of columns C and D were of this kind, and those of
columns A and B had pins between tracks. Every SRAM now stands with the
middle of its pins halfway between two M5 tracks.

One pin of a tile, ``scan_out[7]`` of tile 14, was shut in by an M5 strap
that started 0.1 um above the tile's edge. The core grid now keeps 1 um
off the tiles. The top's own scan pins were also placed on the same track
as a tile chain's pin (``scan_in[140]`` on ``scan_in[39]``), which global
routing refused, so each now takes the nearest track at least two tracks
from any other pin on its edge.

4. Routing
==========

The repairs of the router buffer nets that neighbours may disturb, over
and into the tiles too, unless told not to. No limit of the project asks
for that, so the repair of the top turns it off through a hook of the tool
layer. The table compares one global route with and without it, from the
same clock tree.

=======================  =========  =========
Global route and repair  Cures on   Cures off
=======================  =========  =========
Instances                113,529    88,116
Buffers added            139,411    20
Setup WNS at SS          -837.8 ps  -6.4 ps
Run time                 222 s      16 s
=======================  =========  =========

Global routing holds 25% of each layer back. It ends with no overflow,
with 87 gcell edges over the held-back capacity by 124 tracks in all, each
with free tracks left. The tightest place is the south mouth of the
channel between columns A and B, at 100% of what detailed routing can
fill. Detailed routing on M2 to M7 leaves three violations at most, at a
register file pin that lies level with a supply bar. The finishing stage
takes up the wires of every net within 1.5 um of such a marker and routes
them again with another seed, after which the router's checker finds none
before and after the fill.

The timer gives a net under case analysis no real slew, while sign-off
holds the ``scan_en`` tree to the limit like any net. The first sign-off
found 22 pins over 320 ps at SS, up to 413 ps. The repairs now lift the
case of ``scan_en`` for the electrical repair, at 25% margin on global
routes, and the layout is repaired once more on its own extracted wires,
which took setup at SS from -13.8 ps to +10.5 ps.

5. Power grid and IR drop
=========================

The top's supply pins are its M9 straps. Fed over the whole of every strap,
the grid shows no drop along M9. Sign-off is therefore given bumps 50 um
apart on each rail, with the VSS bumps half a pitch off the VDD bumps, and
a point on each strap under a bump's 16 um pad, as ``[power]`` sources of
``signoff/corr_top.toml``. Each tile counts with the 10.65 mW of its own
run and each SRAM with 3 mW. The table follows the drop through the
changes to the grid, from the experiments on the routed layout with the
tiles' power.

====================================  ===============  ====================
Grid                                  Fed over all M9  Bumps 50 um apart
====================================  ===============  ====================
Run 002, M8 and M9 1.6 um at 21.6 um  2.57%            4.95%
M8 and M9 2.0 um at 6.0 um            1.81%            2.13%
and M7 and denser M5 over each SRAM   not run          2.05% VDD, 1.87% VSS
and no rows in the channel mouths     not run          1.39% VDD, 1.95% VSS
====================================  ===============  ====================

The last row is sign-off's own reading. Until the stubs of rows at the
channel mouths were removed, the worst point was a clock buffer at such a
stub, fed through a single strap. The worst point is now a clock buffer
in the south strip, 24 um from its nearest VSS bump, which leaves 0.05% of
margin. A bump array set half a pitch off this one would read a different
figure.

6. Timing through the stages
============================

The table follows the worst slacks from placement to sign-off. The flow's
own figures come from a session with both corners loaded.

==============================  ===================  ========  ========  =======
Stage                           Parasitics           Setup SS  Hold SS   Hold FF
==============================  ===================  ========  ========  =======
Placed                          placement estimate   -74.4     +20.4     -6.6
Clock tree                      placement estimate   +19.4     +25.7     +7.0
Global route, after repair      global routes        +26.7     +30.4     +10.1
Detailed route, before repair   repair's extraction  -13.8     not read  +4.1
Detailed route, after repair    repair's extraction  +10.5     +36.7     +11.2
Final database, filled          extracted            +10.4     +36.7     +11.2
Sign-off, one corner a session  extracted            +14.8     +35.5     +10.9
==============================  ===================  ========  ========  =======

The placed miss is a scan hop between the heads of column B, from
``u_head_b_south`` to ``u_head_b_north``, which the repairs behind the tree
buffer. The table compares the clock tree trial of run 003 with this run,
both on the placement estimate.

==============================  ============  ========
Figure                          Run 003       Run 005
==============================  ============  ========
Clock buffers, levels           606, 13       675, 12
Latest register clock at SS     676 ps        597 ps
Setup WNS at SS after the tree  +12.7 ps      +19.4 ps
Hold buffers after the tree     7,018         4,990
Routed, router violations       not routed    0
Static IR drop at SS            not analyzed  1.95%
==============================  ============  ========

7. Threshold voltage mix
========================

The routed top uses the flavours below, counted over its logic cells, with
taps, fillers and decaps left out. Most hold buffers are RVT.

=======  ======  =====  ==========  =====
Flavour  Cells   Share  Area (um2)  Share
=======  ======  =====  ==========  =====
SLVT     6,808   11.1%  766.7       9.2%
LVT      4,621   7.6%   595.3       7.2%
RVT      49,747  81.3%  6,951.5     83.6%
=======  ======  =====  ==========  =====

8. Sign-off
===========

The first whole run, ``signoff run signoff/corr_top.toml -j 4 --out
build/signoff_top`` on the configuration of commit ``0e4afc2``, passed 29
checks and failed two.

::

    FAIL  crossings    2 of 4 items passed
          fail unlisted/func: 128 crossings with no [[crossing]] entry: scan_in[79]
          (asynchronous) to g_tile[9].u_tile.scan_in[7] (clk).
          fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for corr_top: run once with --record

The tile chains' scan inputs carry no input delay in mode ``func``, so the
command took them as asynchronous. They are now listed as static, and the
reset entry of mode ``shift`` is dropped, since that mode is not searched
and the entry matched nothing.

The second whole run, with ``--record`` on the same layout and a GDS now
written without timestamps, passed every check but the record check. It
wrote the top's rows into ``runs/signoff.csv`` and then failed only on the
row of ``signoff/pending`` that waited for them. The levels check found the
tile's whole run PASS on the same GDS and RTL. Coverage reached 99.6% of
lines and 97.7% of branches.

::

    PASS  crossings    4 of 4 items passed, 593 s
    PASS  slack        36 of 36 items passed, 737 s
    PASS  clocks       10 of 10 items passed, 1339 s
    PASS  ir           2 of 2 items passed, 1380 s
    PASS  routing      6 of 6 items passed, 1863 s
    PASS  drc          3 of 3 items passed, 5304 s
    PASS  levels       1 of 1 items passed, 0 s
            pass corr_tile: build/signoff_tile/report.json says PASS
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row corr_top:record: remove the row
    SIGNOFF FAIL corr_top (not signed off): 29 passed; failed: record

With the row removed, ``--only slack,clocks,record`` passed the record
check against the new rows (4 of 4 items). The whole run took 89 minutes
on four threads, most of it in the DRC deck, and peaked at 24.9 GB.

9. Not checked
==============

No whole run has been made since the pending row was removed, so the top
is not yet signed off, though every check of its last whole run passed but
that row. This run did not time the top flat with the tiles' own netlists
and parasitics; run 006 did so later on the same layouts (worst setup
+35.1 ps, worst hold +6.4 ps at FF). The SRAM views are typical only, so the slacks at the SRAM pins
and their 3 mW are estimates. The static drop rests on the assumed bump
array of section 5, and leaves 0.05% of margin on VSS. Antenna rules do not
exist in the kit and were not checked. The DRC deck ran on a fifth of the
die's windows.
