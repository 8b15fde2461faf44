==========================================================
012 Release 1.1: hold-repair recovery, clean release run
==========================================================

1. Run
======

``make signoff THREADS=8`` was run once in a fresh clone of commit
``526b2e0`` (release 1.1), with an empty build folder, followed by ``make
handoff``, ``make recovered-pictures`` and ``make hold-buffers`` in the
same clone. ``make ci`` on the same commit ran beside its first 20
minutes and passed (13 passed, 0 failed); no other run shared the machine.

=====  ===========  ================================================================
Step   Ended (UTC)  What ran
=====  ===========  ================================================================
1      00:42:45     the tile from its RTL to GDS and its views, one corner a session
2      00:54:09     side by side: the top from its RTL to GDS (00:45:42); the closed
                    tile's extraction run, its Vt recovery (00:44:26), GDS and views,
                    and the recovered tile's whole sign-off with ``--release``
3      02:44:30     the closed top's extraction run (00:56:27), its Vt recovery
                    against the recovered tile's views (00:56:56) and GDS, and the
                    recovered top's whole sign-off with ``--release``, three checks
                    at once (107 minutes, most of it in the DRC deck)
4      02:59:48     own checks on the recovered layouts: flat timing, scan shift,
                    reset from an unknown state, clock measures, the IR drop at
                    three shifted bump alignments (13 minutes), the hold-repair
                    cells against their bounds, the Vt mix after the recovery and,
                    from the extraction runs, before it
=====  ===========  ================================================================

It started at 00:42:11 and ended with status 0 at 02:59:48, after 137
minutes. ``make handoff``, ``make recovered-pictures`` and ``make
hold-buffers`` then ended with status 0 by 03:00:06.

The verdicts, both under the release bars with nothing pending::

    SIGNOFF PASS corr_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS corr_top_vt: 31 passed; not applicable: antenna, rebuilt, faults

The top's levels check read the recovered tile's run of this same ``make
signoff``. Each level's record check compared its main figures with its
rows of ``runs/signoff.csv`` (written by ``make record-vt`` on the layouts
of run 011, commit ``1293640``) and passed. The closed and recovered
levels' DEFs are the same files as those of run 011's last trial, so the
figures of run 011 hold for this run too; its records (the tile's whole
runs, SIGNOFF PASS for ``corr_tile`` and ``corr_tile_vt``, and the top's
runs of the figure-giving checks) were made on these layouts.

2. Hold-repair cells
====================

``make hold-buffers`` counts the cells that hold repair added, by the class
of the pins their chains end at. The recovery swaps masters only, so the
counts hold before and after it.

============================================  =============  =============
Class                                         1.0 (run 009)  1.1 (run 012)
============================================  =============  =============
``corr_top``: register-file and SRAM inputs   3,836          372
Sample capture registers                      3,044          1,375
Other flop inputs                             358            102
Other gate inputs                             51             5
Scan hops                                     1,540          247
Tile inputs                                   68             79
Output ports                                  68             42
Mixed                                         186            34
``corr_top`` total (bound 4,500)              9,151          2,256
``corr_top`` area                             736.9 um2      166.2 um2
``corr_tile``: west inputs                    377            194
Scan hops                                     183            97
``corr_tile`` total (bound 300)               560            291
``corr_tile`` area                            45.8 um2       18.6 um2
============================================  =============  =============

In release 1.1, 2,166 of the top's cells and 290 of the tile's are delay
cells. Hold repair also sized 533 buffers that other steps had placed (420
of them at the top's input ports) and 189 at the tile's inputs into delay
cells; these are no new cells.

3. Figures, release 1.0 and 1.1
===============================

The figures of both recovered levels, each from its release run:

=============================  ========  ========  =========  =========
Figure                         Tile 1.0  Tile 1.1  Top 1.0    Top 1.1
=============================  ========  ========  =========  =========
Placed cells                   23,267    22,938    62,912     53,175
Cell area (um2)                3384.6    3353.6    8024.0     7428.9
Utilization (%)                59.2      58.6      55.6       55.3
Wire length (um)               117,278   117,221   1,069,004  1,063,226
Power, SS workload (mW)        10.37     10.23     360.38     356.67
Clock power (mW)               1.50      1.49      5.26       4.91
Sequential power (mW)          4.50      4.51      11.18      11.36
Combinational power (mW)       4.37      4.23      26.86      25.56
Macro power (mW)               0.00      0.00      317.07     314.84
Internal power (mW)            6.22      6.10      117.98     116.34
Switching power (mW)           4.02      4.00      23.13      23.31
Leakage, SS (mW)               0.1300    0.1309    2.3759     2.3578
Setup, func, SS (ps)           +20.0     +20.1     +9.9       +9.8
Setup, func, FF (ps)           +238.9    +222.3    +278.5     +271.3
Setup, shift, SS (ps)          +6766.7   +6730.4   +850.9     +851.7
Setup, shift, FF (ps)          +6879.9   +6863.3   +879.0     +879.7
Hold, func, SS (ps)            +36.5     +34.6     +33.3      +41.8
Hold, func, FF (ps)            +12.7     +13.1     +10.5      +15.2
Hold, shift, SS (ps)           +36.5     +34.6     +33.3      +41.8
Hold, shift, FF (ps)           +12.7     +13.1     +10.5      +15.2
Clock latency, SS (ps)         177       177       491        519
Clock skew, SS (ps)            7.9       7.1       69.2       81.9
Clock slew (ps)                25.7      25.6      25.2       26.9
IR drop, worst rail (%)        0.33      0.36      1.49       1.77
Cells resized by the recovery  4,551     4,666     10,112     7,641
=============================  ========  ========  =========  =========

The top's macro group holds the sixteen tiles at their own runs' power
(16 x 10.23 mW, 163.7 mW), the register files and the servo SRAM at their
Liberty power and the 3 mW added to each SRAM, as run 010 shows for
release 1.0. The top lost 9,737 placed cells and 595 um2 of cell area, and
its clock power fell by 0.35 mW. The DRC deck ran on 36 of the tile's 72
windows and 402 of the top's 2,009, as in run 009. The top's mean clock
latency at SS grew by 28 ps and its skew by 12.7 ps, with the memories' own
buffers on the tree. Its worst IR drop moved to the VSS rail at
``macro_clkbuf_22``, the clock buffer of ``g_bank[5]``'s register file,
which stands in the channel beside it (section 6).

The Vt mix and leakage by flavour before and after the recovery are in
``runs/012-vt-records.txt`` (``scripts/vt_records.py``). The recovered
tile has 4.9% SLVT and 77.2% RVT cells (release 1.0: 4.7% and 77.5%), the
recovered top 2.6% and 96.3% (2.4% and 96.3%). The macro's own cells leak
287.3 uW at TT recovered (16 tiles at 16.19 uW and the top's 28.30 uW),
against 285.5 uW in release 1.0; at the sign-off corner, the sixteen tiles
and the top together leak 4.452 mW against 4.456 mW.

4. Where the setup went
=======================

Release 1.0's worst setup path at sign-off, the read address of
``g_bank[9]`` (``read_address[0]``) to its ``emit`` register, had +39.7 ps
at SS on the closed top, with seven hold buffers (253 ps at SS) on the
address before it splits to the register file's pins and the ``emit``
logic. In release 1.1 the register file is clocked ahead of that register,
and the path carries no hold cell: a timing session on this run's layouts
(OpenROAD, the SS libraries, each level's extraction, mode ``func``) gives
+294.8 ps on the closed top and +284.4 ps on the recovered one, where every
cell of the path is RVT. The recovery has no slower flavour to spend that
slack on, so it stays on the path. The top's worst setup path after the
recovery is ``u_capture.cap_data[467]`` to ``u_head_d_south.held[58][3]``,
at +9.8 ps, the recovery's own margin of 10 ps.

5. Memory clock
===============

The clock report (``make clock-report``) of the recovered top measures
each memory's clock pins against the registers that launch into it, and the
worst slack on both sides of the memory. Release 1.0's figures are the same
report on run 009's outputs.

=====================================  =====================  =====================
Figure                                 Release 1.0 (run 009)  Release 1.1 (run 012)
=====================================  =====================  =====================
Ahead of launching registers, FF (ps)  -18.3 to +3.0          +13.7 to +34.2
Ahead of launching registers, SS (ps)  -29.1 to +5.4          +30.5 to +63.9
Clock pin slew, SS (ps)                30.7 to 34.6           30.8 to 33.3
Worst hold into the pins, FF (ps)      +13.7                  +19.4
Worst hold from the outputs, FF (ps)   +182.4                 +152.6
Worst setup into the pins, SS (ps)     +327.2                 +409.9
Worst setup from the outputs, SS (ps)  +10.1                  +50.8
Setup into the tiles' inputs, SS (ps)  +78.9                  +43.0
Hold into the tiles' inputs, FF (ps)   +35.2                  +44.5
=====================================  =====================  =====================

The offset is stated at FF as +25 ps on average (13.7 to 34.2 ps) and at
SS as +48 ps (30.5 to 63.9 ps), about half of the 45 ps at FF that the plan
asked for, since each memory is fed two levels above its registers' leaf
(run 011, section 2). Paths into the memories' pins lost setup and gained
hold, and the read paths gained setup and lost hold, with plenty left on
both sides; the hold cells removed from the memories' inputs gave back
more setup than the offset took. The heads' paths into the tiles keep
+43.0 ps at SS against +78.9 ps, since their delay cells cost about twice at
SS what they give at FF.

The port registers' skew at SS by the sign-off command's clocks check is
40.0 ps against its limit of 45.5 ps (release 1.0: 42.7 ps), at
``u_east.cnt_data[24]``, 39.9 ps after the registers' mean. The
project's clock report, which takes the port registers' own mean as its
reference, reads that register 54.2 ps after them at SS; the report only
notes this figure, and the sign-off command's measure against the mean of
all registers is the one that the port budgets use.

6. Own checks on the recovered layouts
======================================

* Flat timing of the recovered top with the recovered tiles' own netlists
  and parasitics, 0 of 4 sessions failed: setup +8.9 ps at SS in mode
  ``func`` (in the tiles; +10.0 ps in the top's own paths), hold +7.0 ps at
  FF (in the top's own paths; +13.1 ps in the tiles); mode ``shift``
  +851.7 ps setup, +7.0 ps hold. Release 1.0: +9.1 and +4.5 ps.
* Scan shift: the tile's 8 chains (418 or 419 flops) in the tile alone, and
  the top's 148 through its ports, 128 of them through the tiles and its
  own 20; every one of the 3,346 tile and 8,656 top scan flops on a chain,
  in the reordered chains.
* Reset: the four-state run and two random-start runs of the RTL, no
  unknown output, one output signature over the three runs.
* Clock measures, 0 of 6 sessions failed: mean insertion at SS 176.6 ps in
  the tile and 518.8 ps in the top (release 1.0: 491.0 ps), and the
  memories of section 5.
* Hold-repair cells: ``PASS 2256 hold cells in corr_top ..., bound 4500``
  and ``PASS 291 hold cells in corr_tile ..., bound 300``.
* IR drop at the shifted bump alignments (the sign-off command's ir check
  on copies of ``signoff/corr_top_vt.toml``), all passed:

  =========  ========  ========  ==============================================
  Alignment  VDD       VSS       Worst place
  =========  ========  ========  ==============================================
  nominal    1.27%     1.77%     VSS at ``macro_clkbuf_22`` (``g_bank[5]``)
  x          1.07%     1.79%     VSS at bank 14's register file, south-east
  y          1.79%     1.54%     VDD at bank 14's register file
  xy         1.45%     1.52%     VSS at ``macro_clkbuf_22``
  =========  ========  ========  ==============================================

  The worst, 1.79% at alignments x and y, leaves 0.21% of the top's 2%
  share (release 1.0: 1.80%). At the nominal alignment the new clock
  buffer of ``g_bank[5]``'s register file, a BUFx12f beside the macro,
  raised the VSS drop from 1.49% to 1.77%.
* Vt mix after and before the recovery: section 3; both levels pass both
  shares.

7. Hand-off
===========

``make handoff`` wrote each level's views from the recovered design of
this run, as listed in ``doc/integration.rst``, and the Vt records with
their summary (``runs/012-vt-records.txt``). ``make recovered-pictures``
drew ``doc/images/corr_top_recovered.png`` and
``doc/images/corr_top_vt_map.png``. Report excerpts are in
``signoff/reports/corr_tile_vt.txt`` and ``corr_top_vt.txt``
(``scripts/report_excerpt.py``).

8. Open
=======

* The memory offset at FF is about 25 ps on average, not the plan's 45 ps
  (run 011, section 2); it removes nine in ten of the memories' hold cells.
* The tile's own leakage at SS is 0.7% above release 1.0's (0.1309 against
  0.1300 mW, within its goal of 0.131 mW): 91 more SLVT logic cells stay
  on the tile's accumulator paths after the recovery (power check's
  instance table). The delay cells leak less than the buffers they
  replace. At TT the macro's own cells leak 0.6% more than in release 1.0.
* The closed top of release 1.1 was not signed off as a whole; its records
  come from runs of the figure-giving checks (``make record-frozen``). The
  closed tile passed a whole sign-off there.
* The nominal IR drop on VSS rose to 1.77% at ``g_bank[5]``'s memory clock
  buffer; the worst alignment keeps 0.21% of the 2% share.
* The port register ``u_east.cnt_data[24]`` is clocked 39.9 ps after the
  registers' mean at SS, 5.5 ps inside the sign-off limit.
* DRC runs on a sample of windows and antennas are not checked; the SRAM
  views are typical only, so figures at the SRAM pins are estimates.
