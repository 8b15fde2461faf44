=====================================================
008 Threshold-voltage recovery on the closed levels
=====================================================

1. Run
======

``make eco-tile eco-top`` ran the recovery of ``eco/vt_recover.tcl`` on the
closed tile and top of the working build, which are the same files as
those of run 007 (the top's final DEF was compared and is equal), at
commit ``9a92c02`` with 10 ps of setup margin on both levels, and again at
commit ``19df667`` with 20 ps on the tile (section 4). Sections 2 and 3
give the first pass. Each time the recovered tile was signed off whole and
the recovered top in part:

* ``make signoff-tile-vt`` with ``--record``: ``SIGNOFF PASS corr_tile_vt:
  28 passed``, the frozen check among them.
* ``signoff run signoff/corr_top_vt.toml --only
  frozen,slack,electrical,clocks,power,levels,goals``: frozen, slack,
  electrical, clocks, power and levels passed; goals could not be judged,
  since a partial run measures no bench or die figure. No whole run of the
  recovered top has been made, so it is **not signed off**.

Both levels' ECO changes masters only: the frozen check found the ports,
pins, outline, placement and logic unchanged and every layer's wires, vias
and fill those of the closed level; it counts 4,945 cells resized in the
tile and 10,112 in the top, and none added, removed or moved.

2. Method and margins
=====================

Each level is loaded with its closed DEF and the sign-off command's own
extraction of it at SS and FF (a parasitics-only run of the closed level's
configuration). SLVT and LVT cells that are not sequential and not on a
clock net are tried from the most setup slack at SS down to 10 ps: each goes
to RVT if every path through it keeps 10 ps of setup at SS in mode
``func`` after the swap, else an SLVT cell to LVT, else it stays. Swaps on
paths that end under 10 ps (a swapped cell's input pins load its driver a
little differently) and swaps that add a slew or load violation or take
hold at SS or FF under 10 ps (or the closed level's own, if lower) are
taken back. The top is recovered against the recovered tile's views.

How the margins were set:

* The ECO's timer read the closed tile's setup as 39.6 ps and hold as
  13.0 ps at FF, against 39.9 and 13.0 ps at sign-off, so 10 ps of setup
  margin is mostly margin, not correction.
* A first recovery timed on the levels' own flow extraction kept 10 ps
  there; the recovered top then missed setup by 5.7 ps at sign-off (on
  ``u_capture.cap_data[482]`` to ``u_head_c_south.held[60][2]``), and the
  recovered tile's view, written from the flow's extraction, gave the top a
  minimum period 6 ps over the clock's. The two extractions differ by up
  to about 16 ps on single paths. The ECO therefore times on the sign-off
  extraction, and the recovered levels' views are written from that same
  extraction, one corner a session: the recovered tile's view gives a
  minimum period of 899.0 ps against 909 ps.
* A cell's slower edge only adds hold slack, and mode ``shift`` has over
  850 ps of setup, so hold and shift are checked at the end, not per swap.

3. Results
==========

Cells swapped:

=============  ==========  ===========  ===========  ======
Level          LVT to RVT  SLVT to RVT  SLVT to LVT  Total
=============  ==========  ===========  ===========  ======
``corr_tile``  4,192       439          314          4,945
``corr_top``   3,999       5,612        489          10,112
=============  ==========  ===========  ===========  ======

(The top's row gives the swaps that the ECO made less the 71 it took back,
all from its own log, ``build/eco/corr_top/vt_recover.log``.)

Vt mix by the project's own check (``make vt-mix`` on run 007, ``make
vt-mix-vt`` on this run), share of the level's logic cells, limits SLVT at
most 28% and RVT at least 35%:

=============  ================  ================
Level          Closed            Recovered
=============  ================  ================
``corr_tile``  SLVT 7.7%,        SLVT 4.5%,
               LVT 33.0%,        LVT 16.3%,
               RVT 59.3%         RVT 79.2%
``corr_top``   SLVT 12.2%,       SLVT 2.4%,
               LVT 7.0%,         LVT 1.3%,
               RVT 80.8%         RVT 96.3%
=============  ================  ================

Leakage at TT of each level's own cells, by flavour (cells with a timing
view, ties and taps included; the SRAMs' 2,191 uW at the top are apart):

=============  =======  ======================  ======================
Level          Flavour  Closed: cells, uW       Recovered: cells, uW
=============  =======  ======================  ======================
``corr_tile``  SLVT     1,802 (7.7%), 15.44     1,049 (4.5%), 10.79
``corr_tile``  LVT      7,676 (33.0%), 5.28     3,798 (16.3%), 2.75
``corr_tile``  RVT      13,789 (59.3%), 1.64    18,420 (79.2%), 1.95
``corr_tile``  total    23,267, 22.36           23,267, 15.49
``corr_top``   SLVT     7,579 (12.0%), 89.76    1,478 (2.3%), 21.11
``corr_top``   LVT      4,322 (6.9%), 4.74      800 (1.3%), 1.24
``corr_top``   RVT      51,011 (81.1%), 6.09    60,634 (96.4%), 7.15
``corr_top``   total    62,912, 100.58          62,912, 29.50
=============  =======  ======================  ======================

The macro's own cells (16 tiles and the top) leak 458.3 uW at TT closed
and 277.3 uW recovered, 40% less. At the sign-off power corner (SS, on the
workload) the tile's leakage went from 0.176 to 0.126 mW and the top's,
tiles and SRAMs included, from 2.79 to 2.38 mW; total power from 10.65 to
10.34 mW and from 366.5 to 360.0 mW.

Slack in ps, closed (run 007) and recovered (this run), sign-off:

=============================  ================  ================
Check                          ``corr_tile``     ``corr_top``
=============================  ================  ================
Setup, func, SS                +39.9 / +10.1     +39.7 / +9.9
Setup, func, FF                +240.1 / +240.1   +291.5 / +280.8
Setup, shift, SS               +6,780 / +6,780   +850.9 / +850.9
Hold, func and shift, SS       +36.5 / +36.5     +33.3 / +33.3
Hold, func and shift, FF       +13.0 / +12.6     +10.5 / +10.5
=============================  ================  ================

Flat timing of the recovered top with the recovered tiles' own netlists and
parasitics (``make flat-timing`` on these runs): setup +2.5 ps at SS
(closed: +39.5 ps), on ``col_q[61]`` to cell (7, 7) ``acc_re[10]`` inside
tiles 0, 1 and 3, and hold +4.5 ps at FF (closed: +4.5 ps); mode
``shift`` +850.9 ps of setup.

4. Second pass: 20 ps on the tile
=================================

Flat, the first pass's recovered tiles kept only 2.5 ps on their worst
path, 7.6 ps less than the tile's own sign-off gives it (+10.1 ps), since
flat timing reaches each tile's clock through the top's tree with its
derates. The tile was recovered again with 20 ps of setup margin (commit
``19df667``), the top with 10 ps as before; everything else is as in
sections 2 and 3. The top's ECO swapped the same 10,112 cells, and its DEF
is the same file.

=====================================  ===================  ===================
Figure                                 First pass (10 ps)   Second pass (20 ps)
=====================================  ===================  ===================
Tile cells swapped                     4,945                4,551
Tile SLVT / LVT / RVT share            4.5 / 16.3 / 79.2%   4.7 / 17.8 / 77.5%
Tile leakage at TT                     15.49 uW             16.01 uW
Tile leakage at SS (sign-off)          0.126 mW             0.130 mW
Tile setup at SS (sign-off)            +10.1 ps             +20.0 ps
Tile hold at FF (sign-off)             +12.6 ps             +12.7 ps
Tile view's minimum period             899.0 ps             889.1 ps
Tile sign-off                          PASS, 28 passed      PASS, 28 passed
Top setup at SS (sign-off, partial)    +9.9 ps              +9.9 ps
Flat setup at SS, worst                +2.5 ps              +9.1 ps
Flat hold at FF, worst                 +4.5 ps              +4.5 ps
Macro's own cells' leakage at TT       277.3 uW             285.7 uW
=====================================  ===================  ===================

The second pass's flat worst path is ``row_q[10]`` to cell (1, 1)
``acc_re[10]`` inside tile 1, still 11 ps under the tile's own figure.
The macro's own cells leak 38% less at TT than closed (458.3 uW). The
recovered tile's leakage goal now stands at 0.131 mW. The rows of
``corr_tile_vt`` in ``runs/signoff.csv`` come from the second pass.

5. Open
=======

* The recovered top has no whole sign-off run, and the release run, which
  rebuilds both levels from a clean checkout and applies the ECOs, has not
  been made. Both are closed by run 009, the release run of
  commit ``9c28212``: ``SIGNOFF PASS`` at both levels under the release
  bars, with the same recovered layouts as this run's second pass.
* Flat timing inside the tiles reads 7 to 11 ps under the tile's own
  sign-off on the same path; the tile's 20 ps margin leaves +9.1 ps flat.
