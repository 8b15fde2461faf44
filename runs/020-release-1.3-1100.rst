=====================================================
020 Release 1.3, 1.1 GHz grade: clean sign-off run
=====================================================

1. Run
======

A fresh clone of commit ``ae7acc6``, beside the project's checkout, with
an empty build folder and no other run on the machine, ran ``make
THREADS=8 TOP_SIGNOFF_JOBS=4 signoff``, then ``make handoff`` and ``make
recovered-pictures spare-picture`` in the same clone. The make built both
levels of the 1.1 GHz grade from their sources to GDS on the ECO-ready
base, ran the closed levels' extraction runs and Vt recoveries, signed off
the recovered tile and top under ``--release``, and ran the project's own
checks on the recovered layouts.

It started at 01:55:41 and ended at 04:14:47, after 2 h 19 min 6 s, with
status 0: every part passed. The largest single process held 26.2 GB
(``/usr/bin/time``), and the machine's used memory, sampled every 10 s,
peaked at 41.6 GB at 02:19, while the recovered top's sign-off ran four
checks at once. The hand-off and the pictures ended with status 0 at
04:15:10.

2. Verdicts
===========

Both recovered levels under the release bars, with nothing pending for
them::

    SIGNOFF PASS corr_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS corr_top_vt: 31 passed; not applicable: antenna, rebuilt, faults

The top's ``levels`` check read the recovered tile's run of this make;
each level's ``record`` check passed against the rows that run 019 wrote
(17 and 18 items); the leakage goals with the spares' share passed (tile
0.1310 of 0.1312 mW, top 2.371 of 2.402 mW). Excerpts are in
``signoff/reports/corr_tile_vt.txt``, ``corr_top_vt.txt`` and
``corr_top_vt_ir.txt``; the summary lines of the top:

.. code-block:: text

   setup_slack_ns                   0.0099
   hold_slack_ns                    0.0054
   clock_latency_ns                 0.5058
   clock_skew_ns                    0.0633
   port_skew_ns                     0.0339
   placed_cells                     58116
   utilisation_pct                  55.5021
   drc_violations                   0
   power_mw                         359.1837
   ir_drop_pct                      1.7803
   bench_count_words_per_kcycle     1000.0000
   bench_latency_cycles             9.0000

3. Own checks
=============

Every own check of ``make signoff`` passed:

* flat timing in OpenSTA, 0 of 4 sessions failed (setup +9.9 ps at SS,
  hold +6.2 ps at FF in mode ``func``), and in the router's timer, 0 of 4
  (+6.9 and +6.2 ps);
* scan shift through the tile's 8 chains (418 or 419 flops) and the top's
  148 (432 or 433 in its own 20), the 12 and 150 spare flops listed outside
  the chains;
* the four-state and two random-start reset runs (7,330 count words each);
* clock reports of both levels at SS, TT and FF, the spare flops left out;
* IR drop at the three shifted bump alignments: worst 1.79% on VSS
  (alignment x), against 1.78% at the nominal one and a limit of 2.0%;
* hold-repair cells: 2,063 at the top and 292 in the tile, against 4,500
  and 300;
* the pin plan: 0 of 4 layouts differ from their plan;
* the spares of both recovered levels against their placed stage, their
  reach (worst 23.6 and 38.0 um against 25 and 40 um) and the revision
  patch's need;
* the spares' leakage: 0.14 uW of 123.6 uW in the tile and 1.8 uW of
  227.9 uW in the top's own cells at SS;
* the Vt mix after the recovery (tile 5.0% SLVT and 76.3% RVT, top 2.5%
  and 96.2%) and before it (8.3% and 58.7%, 10.4% and 83.4%).

4. Checksums
============

The clean clone built the same files as run 019's layouts, whose checks
section 5 of that record gives:

==============================  ====================================
File under ``build``            MD5
==============================  ====================================
``corr_tile/6_final.def``       ``6d4e26e3c515c242c46d15371b842599``
``corr_tile/6_final.gds``       ``92e4aaa9027b92ae7af43985be3a192a``
``corr_top/6_final.def``        ``e8d601f290cda3b4e5eb64a769d74a9e``
``corr_top/6_final.gds``        ``4ad2575856b38ee67ea0309ef1bb7cc5``
``eco/corr_tile/6_final.def``   ``89692179935ffdfca2694e11fe2ff14a``
``eco/corr_tile/6_final.gds``   ``653f2859e1852040fc91db8382529336``
``eco/corr_top/6_final.def``    ``d4c46588afc8b7fc158553189f9c875d``
``eco/corr_top/6_final.gds``    ``306058d5167925a4266d49aa7c8f1a34``
==============================  ====================================

The spare picture drawn in the clone has the same pixels as
``doc/images/corr_top_spares.png`` (ImageMagick's pixel count of
differences 0).

5. Against release 1.1
======================

The table compares the recovered levels with release 1.1 (run 012).

=========================================  ==================  ==================
Figure                                     Release 1.1         Release 1.3
=========================================  ==================  ==================
Tile setup / hold, ps                      +20.1 / +13.1       +20.2 / +13.5
Top setup / hold, ps                       +9.8 / +15.2        +9.9 / +5.4
Port registers from the mean, SS, ps       40.0                33.9
Top power at SS with the workload, mW      356.7               359.2
Tile power, mW                             10.23               10.33
Leakage at SS, tile / top, mW              0.1309 / 2.358      0.1310 / 2.371
IR drop, nominal / worst alignment         1.77% / 1.79%       1.78% / 1.79%
Hold-repair cells, top / tile              2,256 / 291         2,063 / 292
Placed cells, tile / top                   22,938 / 53,175     22,915 / 58,116
=========================================  ==================  ==================

Placed cells count the spares and revision cells (84 and 1,226). The
top's hold at FF, +5.4 ps on ``smp_data[388]`` into its capture register,
is the thinnest margin of the release.

6. Not done
===========

The 1.2 GHz grade's release run was not made: its flat timing in OpenSTA
misses by 4.8 ps (``signoff/pending``, run 019, section 6). DRC ran on a
sample of each die's windows, the kit has no antenna rules, and the SRAM
views are typical only, as in earlier releases.
