=========================================================
009 Release 1.0: the recovered design, clean release run
=========================================================

1. Run
======

``make signoff THREADS=8`` was run once in a fresh clone of commit
``9c28212`` (release 1.0), with an empty build folder and the machine to
itself, followed by ``make handoff``, ``make recovered-pictures`` and
``make hold-buffers`` in the same clone. ``make signoff`` is the release
flow since commit ``25813e6``:

=====  ===============  ================================================================
Step   Ended (UTC)      What ran
=====  ===============  ================================================================
1      17:13:34         the tile from its RTL to GDS and its views, one corner a session
2      17:23:58         side by side: the top from its RTL to GDS; the closed tile's
                        extraction run, its Vt recovery, GDS and views, and the
                        recovered tile's whole sign-off with ``--release``
3      19:10:35         the closed top's extraction run (17:26:03), its Vt recovery
                        against the recovered tile's views (17:26:31) and GDS, and the
                        recovered top's whole sign-off with ``--release``, three checks
                        at once (104 minutes, most of it in the DRC deck)
4      19:25:20         own checks on the recovered layouts: flat timing, scan shift,
                        reset from an unknown state, clock measures, the IR drop at
                        three shifted bump alignments (12 minutes), the Vt mix after
                        the recovery and, from the extraction runs, before it
=====  ===============  ================================================================

It started at 17:13:02 and ended with status 0 at 19:25:22, after 132
minutes. ``make handoff`` then ended with status 0 at 19:25:27, and the
other two with status 0.

The verdicts, both under the release bars with nothing pending::

    SIGNOFF PASS corr_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS corr_top_vt: 31 passed; not applicable: antenna, rebuilt, faults

The top's levels check read the recovered tile's run of this same ``make
signoff``. Each level's record check compared its main figures with its
rows of ``runs/signoff.csv`` (written by ``make record-vt`` on the same
layouts, commit ``9c28212``) and passed: 17 items at the tile, 18 at the
top. Both frozen checks found the ports, pins, outline, placement, logic and
every layer from M1 to M9 unchanged against the closed level of this run;
the tile has 4,551 cells resized and the top 10,112, none added, removed or
moved, and no net rerouted. Excerpts of both reports are in
``signoff/reports/corr_tile_vt.txt`` and ``corr_top_vt.txt``.

The closed levels of this run are the same files as those of run 007 (the
final DEFs and the top's GDS were compared with the working build, whose
DEFs equal run 007's), and the recovered levels' DEFs and GDS are the same
files as those of run 008's second pass. The closed levels were not signed
off in this run; their sign-off is run 007 (``make signoff-frozen``).

2. Figures of the recovered design
==================================

=================================  ==========================  ==========================
Figure                             ``corr_tile_vt``            ``corr_top_vt``
=================================  ==========================  ==========================
Setup WNS, SS, mode func           +20.0 ps                    +9.9 ps
Hold WNS, worst corner             +12.7 ps (FF)               +10.5 ps (FF)
Die                                70.416 x 84.240 um          405.216 x 486.000 um
Die area (goal)                    5,931.8 um2 (5,932)         196,935.0 um2 (196,935)
Cells placed (synthesis)           23,267 (21,150)             62,912 (32,393)
Utilization                        59.2%                       55.6%
Wire length                        117,278 um                  1,069,004 um
Router, DRC violations             0, 0                        0, 0
Power, SS, workload                10.37 mW                    360.38 mW
Leakage, SS (goal)                 0.130 mW (0.131)            2.376 mW (2.40)
IR drop, VDD / VSS                 0.33% / 0.33% (limit 1%)    1.27% / 1.49% (limit 2%)
Clock latency, skew                177 ps, 7.9 ps              491 ps, 69.2 ps
Bench                              1,000 words a kcycle,       1,000 words a kcycle,
                                   latency 9 cycles            latency 9 cycles
=================================  ==========================  ==========================

The DRC deck ran on 36 of the tile's 72 windows and 402 of the top's 2,009;
the other windows are not checked, and the kit has no antenna rules.

3. Before and after the recovery
================================

``scripts/vt_records.py`` gathered these figures into the hand-off
(``build/handoff/vt_records/summary.txt``); the file is committed as
``runs/009-vt-records.txt``. "Closed" is each closed level of this run, as
the sign-off command's extraction run times it and as ``make vt-mix``
measures it; "recovered" is each recovered level's sign-off run and ``make
vt-mix-vt``.

Cells swapped (the ECO's logs):

=============  ==========  ===========  ===========  ======  ==========
Level          LVT to RVT  SLVT to RVT  SLVT to LVT  Total   Taken back
=============  ==========  ===========  ===========  ======  ==========
``corr_tile``  3,847       390          314          4,551   4
``corr_top``   4,011       5,612        489          10,112  71
=============  ==========  ===========  ===========  ======  ==========

Vt mix, share of logic cells, limits SLVT at most 28% and RVT at least 35%:

=============  ==================  ==================
Level          Closed              Recovered
=============  ==================  ==================
``corr_tile``  SLVT 1,802 (7.7%)   SLVT 1,098 (4.7%)
               LVT 7,676 (33.0%)   LVT 4,143 (17.8%)
               RVT 13,789 (59.3%)  RVT 18,026 (77.5%)
``corr_top``   SLVT 7,579 (12.2%)  SLVT 1,478 (2.4%)
               LVT 4,322 (7.0%)    LVT 800 (1.3%)
               RVT 49,971 (80.8%)  RVT 59,594 (96.3%)
=============  ==================  ==================

Leakage at TT of each level's own cells by flavour, in cells and uW (cells
with a timing view, ties and taps among them, so the top counts 62,912
here against 61,872 logic cells above; the top's SRAMs leak 2,191.3 uW
apart):

=============  =======  ====================  ====================  ======
Level          Flavour  Closed                Recovered             Share
=============  =======  ====================  ====================  ======
``corr_tile``  SLVT     1,802, 15.44          1,098, 11.10          69%
``corr_tile``  LVT      7,676, 5.28           4,143, 2.98           19%
``corr_tile``  RVT      13,789, 1.64          18,026, 1.92          12%
``corr_tile``  total    23,267, 22.36         23,267, 16.00         100%
``corr_top``   SLVT     7,579, 89.76          1,478, 21.11          72%
``corr_top``   LVT      4,322, 4.74           800, 1.24             4%
``corr_top``   RVT      51,011, 6.09          60,634, 7.15          24%
``corr_top``   total    62,912, 100.60        62,912, 29.50         100%
=============  =======  ====================  ====================  ======

(Share: each flavour's part of the recovered level's TT leakage.) The
macro's own cells, 16 tiles and the top, leak 458.4 uW at TT closed and
285.5 uW recovered, 38% less. At the sign-off power corner (SS, workload)
the tile's leakage went from 0.176 to 0.130 mW and the top's, tiles and
SRAMs included, from 2.79 to 2.38 mW.

.. note::

   Correction: the top's leakage figure holds the top's own cells and the
   17 SRAMs (2.19 mW of it from the SRAMs' Liberty), not the tiles' cells,
   which the power check counts in each tile's own run (run 010, section 2).

Worst slack in ps, closed and recovered, by the sign-off command's timing:

=============  =====  ======  ====================  ====================
Check          Mode   Corner  ``corr_tile``         ``corr_top``
=============  =====  ======  ====================  ====================
Setup          func   SS      +39.9 / +20.0         +39.7 / +9.9
Setup          func   FF      +240.1 / +238.9       +291.5 / +278.5
Setup          shift  SS      +6,779.8 / +6,766.7   +850.9 / +850.9
Setup          shift  FF      +6,881.1 / +6,879.9   +879.0 / +879.0
Hold           func   SS      +36.5 / +36.5         +33.3 / +33.3
Hold           func   FF      +13.0 / +12.7         +10.5 / +10.5
Hold           shift  SS      +36.5 / +36.5         +33.3 / +33.3
Hold           shift  FF      +13.0 / +12.7         +10.5 / +10.5
=============  =====  ======  ====================  ====================

The recovery spends setup at SS down to its margins (20 ps in the tile,
10 ps in the top) and leaves hold where it was, within 0.3 ps.

4. Own checks on the recovered layouts
======================================

* Flat timing of the recovered top with the recovered tiles' own netlists
  and parasitics, 0 of 4 sessions failed: setup +9.1 ps at SS in mode
  ``func`` (in the tiles; +10.0 ps in the top's own paths), hold +4.5 ps
  at FF (in the top's own paths; +12.7 ps in the tiles); mode ``shift``
  +850.9 ps setup, +4.5 ps hold. Closed (run 007): +39.5 and +4.5 ps.
* Scan shift: the tile's 8 chains (418 or 419 flops) in the tile alone, and
  the top's 148 through its ports, 128 of them through the tiles and its
  own 20; every one of the 3,346 tile and 8,656 top scan flops on a chain.
  The LVT and SLVT cells run on the kit's RVT models (cell_flavours.py).
* Reset: the four-state run and two random-start runs of the RTL, no
  unknown output, one output signature over the three runs.
* Clock measures, 0 of 6 sessions failed: mean insertion at SS 177.0 ps in
  the tile and 491.0 ps in the top; port-register skew 7.0 ps in the tile
  and 42.7 ps in the top at SS, within 45.5 ps.
* IR drop at the shifted bump alignments (the sign-off command's ir check
  on copies of ``signoff/corr_top_vt.toml``), all passed; the unshifted
  array's points equal the configuration's:

  =========  ========  ========  ==============================================
  Alignment  VDD       VSS       Worst place
  =========  ========  ========  ==============================================
  nominal    1.27%     1.49%     VSS at bank 14's register file, south-east
  x          1.20%     1.80%     VSS at the same register file
  y          1.79%     1.16%     VDD at the same register file
  xy         1.46%     1.18%     VDD at bank 12's register file, south
  =========  ========  ========  ==============================================

  The worst, 1.80% at alignment x, leaves 0.20% of the top's 2% share.
* Vt mix after and before the recovery: section 3; both levels pass both
  shares.

5. Hand-off
===========

``make handoff`` wrote for each level, from the recovered design of this
run: the GDS, the LEF abstract, Liberty at SS and at FF (each written in a
session of its own), the netlist and the parasitics at SS and FF of the
recovered level's sign-off run, the SDC of modes ``func`` and ``shift``;
and the Vt records of both levels before and after, with the summary of
section 3. The parasitics at SS and FF are the same file, since the kit
has one set of RC rules for the slow and the fast corner (the sign-off
command notes it). ``doc/integration.rst`` lists each view.

``make recovered-pictures`` drew ``doc/images/corr_top_recovered.png``
(the routed top, the same geometry as the closed top's) and
``doc/images/corr_top_vt_map.png`` (every standard cell by threshold
voltage, the tiles' own cells in each tile). ``make hold-buffers`` counted
9,151 hold buffers in the top, as in run 007, since the recovery adds none.

6. Open
=======

* DRC runs on a sample of windows (36 of 72 in the tile, 402 of 2,009 in
  the top), and antennas are not checked: the kit has no antenna rules.
* The SRAM views are typical only, so the slacks at the SRAM pins and the
  SRAMs' 3 mW are estimates, as are the top's arcs through a tile, which
  rest on the tile's abstract in the top's sign-off.
* Flat hold is +4.5 ps at FF, against +10.5 ps that the top's sign-off
  reads through the tile's views; the IR margin at the worst bump alignment
  is 0.20%.
