=============================================================
018 Release 1.2: the 1.2 GHz grade's clean release run
=============================================================

1. Run
======

``make GRADE=1200 THREADS=8 TOP_SIGNOFF_JOBS=4 signoff`` was run once in a
fresh clone of commit ``136d75d`` (release 1.2), with an empty build
folder and no other run on the machine, followed by ``make GRADE=1200
handoff`` and ``make GRADE=1200 recovered-pictures`` in the same clone. A
second fresh clone of the same commit then built the 1.1 GHz grade's
layouts and views (section 3).

=====  ===========  ================================================================
Step   Ended (UTC)  What ran
=====  ===========  ================================================================
1      17:27:21     the tile from its RTL to GDS and its views, one corner a session
2      17:38:57     side by side: the top from its RTL to GDS; the closed tile's
                    extraction run, its Vt recovery, GDS and views, and the
                    recovered tile's whole sign-off with ``--release``
3      19:05:45     the closed top's extraction run, its Vt recovery against the
                    recovered tile's views and GDS (17:42:35), and the recovered
                    top's whole sign-off with ``--release``, four checks at once
                    (83 minutes, most of it in the DRC deck)
4      19:34:04     own checks on the recovered layouts: flat timing in OpenSTA
                    and in the router's timer, scan shift, reset from an unknown
                    state, clock measures, the IR drop at three shifted bump
                    alignments, the hold-repair cells against their bounds, the
                    Vt mix after the recovery and, from the extraction runs,
                    before it
=====  ===========  ================================================================

It started at 17:26:44 and ended at 19:34:04, after 2 h 7 min 19 s, with
status 2: every part ran, and one own check failed, the flat timing in the
router's timer (section 5). The largest single process held 25.6 GB
(``/usr/bin/time``), and the machine's used memory, sampled every 10 s,
peaked at 44.7 GB at 17:52, while the recovered top's sign-off ran its
first checks at ``-j 4``. ``make GRADE=1200 handoff`` and ``make GRADE=1200
recovered-pictures`` then ended with status 0 by 19:34:23.

A first attempt, started at 16:58:54 in a clone outside the project's
parent folder, was stopped in the recovered top's sign-off: there its
``lock`` check found no locked files to compare and was not applicable,
so the locked bench and cases were not applied. The run above was made in
a clone beside the project's checkout, where ``lock`` passed at both
levels.

2. Verdicts
===========

Both recovered levels under the release bars, with nothing pending for
them::

    SIGNOFF PASS corr_tile_1200_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS corr_top_1200_vt: 31 passed; not applicable: antenna, rebuilt, faults

The top's ``levels`` check read the recovered tile's run of this same
``make signoff``. Each level's ``record`` check compared its main figures
with its rows of ``runs/signoff.csv`` (written in run 017) and passed, 17
and 18 items. The closed levels ran their extraction runs
(``build/grade_1200/eco/LEVEL/ext``, ``--only parasitics``), which the
recoveries and the Vt records before the recovery read; their whole
sign-off runs are run 017's, on the same layouts (section 3). Excerpts
are in ``signoff/reports/corr_tile_1200_vt.txt``,
``corr_top_1200_vt.txt`` and ``corr_top_1200_vt_ir.txt``
(``scripts/report_excerpt.py``); the summary lines of the top:

.. code-block:: text

   setup_slack_ns                   0.0101
   hold_slack_ns                    0.0122
   clock_latency_ns                 0.5931
   clock_skew_ns                    0.0692
   port_skew_ns                     0.0306
   placed_cells                     56519
   utilisation_pct                  55.4698
   drc_violations                   0
   power_mw                         395.9493
   ir_drop_pct                      1.3257
   bench_count_words_per_kcycle     1000.0000
   bench_latency_cycles             9.0000

3. Checksums
============

The grade's DEFs and top GDS of this run are the same files as those
signed off in run 017. The 1.1 GHz grade's, built by ``make THREADS=8
top-finish eco-tile eco-top`` and its recovered levels' views in the
second clone (status 0, 8 min 2 s), are the same files as run 012's (runs
014 and 017 list those checksums). The tiles' GDS checksums of neither
grade were recorded before, so for them the table is the first record.
The grade's files lie under ``build/grade_1200`` and the 1.1 GHz grade's
under ``build``.

==============================  ====================================  ====================================
File under the build folder     1.2 GHz grade                         1.1 GHz grade
==============================  ====================================  ====================================
``corr_tile/6_final.def``       ``70f0f765b5e51b790b0a9553c13fee9a``  ``6a7a2b7e1b99dcd573cca063f55d1afd``
``corr_tile/6_final.gds``       ``a9709725408010a94f35ab60d2c43b6b``  ``aa1a351fdc0740bdd884dcf1db93b251``
``corr_top/6_final.def``        ``8c906396bdb993d920e1b76af782af40``  ``cfca070f212112168ec238248656bfc1``
``corr_top/6_final.gds``        ``d8ad72816a713100cc7b9fc4079dde93``  ``011ceb8caeda325059e0fed55243c571``
``eco/corr_tile/6_final.def``   ``da0d10c83a62201f959e0e4d7ec37fdc``  ``402a4fc2ce838de7da740a820235bb80``
``eco/corr_tile/6_final.gds``   ``250681df70e61a0d1ebe9999ebf6bb6c``  ``5d84b0d877bb7173150c4b5ce9e7f264``
``eco/corr_top/6_final.def``    ``2f54503269c20742549c707b6dcea75c``  ``90a172a7d69190042ac8610738ca6bdb``
``eco/corr_top/6_final.gds``    ``7b1ec0cfda5724b82a3446c279f9b6d4``  ``514ad989d8b6d4c1b2788e659752e955``
==============================  ====================================  ====================================

The recovered top's picture and Vt map that this run drew have the same
pixels as the committed ones (ImageMagick's image signature), so
``doc/images/corr_top_1200_recovered.png`` and
``corr_top_1200_vt_map.png`` stand for this run.

.. image:: ../doc/images/corr_top_1200_recovered.png
   :width: 480

.. image:: ../doc/images/corr_top_1200_vt_map.png
   :width: 480

4. Figures
==========

The worst paths of both recovered levels, by ``scripts/worst_paths.py``
on their sign-off runs (mode ``shift`` gives the same hold paths as mode
``func``):

.. code-block:: text

   corr_tile, func setup at SS:
        +19.9 ps  col_q[118]$_DFF_P_/QN -> g_row[3].g_column[14].u_cell.acc_im[9]$_DFF_P_/D
        +20.0 ps  col_q[122]$_DFF_P_/QN -> g_row[3].g_column[15].u_cell.acc_re[10]$_DFF_P_/D
   corr_tile, func hold at FF:
        +12.4 ps  col_smp[86] -> col_q[86]$_DFF_P_/D
        +13.7 ps  clear_ring[76]$_DFF_P_/QN -> g_row[4].g_column[12].u_cell.acc_re[2]$_DFF_P_/SI
   corr_top, func setup at SS:
        +10.1 ps  g_tile[6].u_tile/dump_im[1] -> g_bank[6].u_bank.sum[23]$_DFF_P_/D
        +10.1 ps  g_bank[5].u_bank.u_ram.u_macro/rdata_out[4] -> g_bank[5].u_bank.sum[15]$_DFF_P_/D
   corr_top, func hold at FF:
        +12.2 ps  u_control.u_counters.count_minus[2]$_DFF_P_/QN -> u_control.u_counters.count_minus[0]$_DFF_P_/SI
        +12.9 ps  u_control.u_counters.load[27]$_DFF_P_/QN -> u_control.u_counters.plus_count[27][1]$_DFF_P_/SI

The table sets the grade's recovered levels of this run beside release
1.1's (run 012). Power is at SS with the workload at each grade's clock;
the top's macro group holds the sixteen tiles at their own runs' power,
the register files and the servo SRAM at their Liberty power and the
3 mW added to each SRAM.

=============================  ========  ========  =========  =========
Figure                         Tile 1.1  Tile 1.2  Top 1.1    Top 1.2
=============================  ========  ========  =========  =========
Setup, func, SS (ps)           +20.1     +19.9     +9.8       +10.1
Hold, func, FF (ps)            +13.1     +12.4     +15.2      +12.2
Placed cells                   22,938    23,046    53,175     56,519
Utilization (%)                58.6      58.65     55.3       55.47
Power, SS workload (mW)        10.23     11.66     356.67     395.95
Clock power (mW)               1.49      1.74      4.91       8.49
Sequential power (mW)          4.51      4.94      11.36      12.39
Combinational power (mW)       4.23      4.98      25.56      28.45
Macro power (mW)               0.00      0.00      314.84     346.62
Leakage, SS (mW)               0.1309    0.222     2.3578     2.386
Clock latency, SS (ps)         177       166       519        593
Clock skew, SS (ps)            7.1       8.7       81.9       69.2
IR drop, worst rail (%)        0.36      0.44      1.77       1.33
Hold-repair cells              291       284       2,256      4,290
=============================  ========  ========  =========  =========

The top's IR drop at the four bump alignments (the whole run gives the
nominal one, ``make ir-alignments`` the others, each the sign-off
command's ``ir`` check):

=========  ========  ========  ==========================================
Alignment  VDD       VSS       Worst place
=========  ========  ========  ==========================================
nominal    1.27%     1.33%     VSS at ``_36563_``, south edge
x          1.21%     1.78%     VSS at ``g_bank[14]``'s register file
y          1.73%     1.22%     VDD at ``g_bank[14]``'s register file
xy         1.39%     1.33%     VDD at ``g_bank[9]``'s register file
=========  ========  ========  ==========================================

The worst, 1.78%, leaves 0.22% of the top's 2.0% share; the tile's own
drop is 0.43% and 0.44% of its 1.0%.

5. Own checks
=============

* Flat timing in OpenSTA, the gate, 0 of 4 sessions failed: setup +10.1 ps
  at SS and hold +12.2 ps at FF in mode ``func``, +772.6 ps and +12.2 ps in
  mode ``shift``.
* Flat timing in the router's timer, 1 of 4 sessions failed: setup
  -50.2 ps at SS in mode ``func``, 140 endpoints, from
  ``g_tile[3].u_tile/row_q[45]`` into the accumulator carry of
  ``g_row[5].g_column[5]``; hold and mode ``shift`` pass. This is the open
  item ``flat-timing-1200`` of ``signoff/pending`` (run 017, section 2),
  the same figure as in run 017.
* Scan shift: the tile's 8 chains (418 or 419 flops) alone, and the top's
  148 through its ports, 128 of them through the tiles and its own 20
  (432 or 433 flops); all 3,346 tile and 8,656 top scan flops on a chain.
* Reset: the four-state run and two random-start runs, no unknown output.
* Clock measures, 0 of 6 sessions failed: mean insertion at SS 593.3 ps
  (FF 340.3 ps) over the top's 8,656 registers; the memories 3.1 to
  20.5 ps ahead of their launching registers at FF; worst hold into the
  tiles' inputs +28.1 ps at FF.
* Hold-repair cells: ``PASS 4290 hold cells in corr_top (buffers 130,
  delay cells 4160, other masters 0), bound 4500`` and ``PASS 284 hold
  cells in corr_tile (buffers 3, delay cells 281, other masters 0), bound
  300``; by class as in run 017.
* IR drop at the shifted alignments: section 4, all passed.
* Vt mix after and before the recovery, both levels pass both shares
  (``runs/018-vt-records.txt``, written by ``scripts/vt_records.py``): the
  tile 12.8% SLVT and 69.9% RVT (closed 25.0% and 52.1%), the top 2.7% and
  95.5% (17.2% and 74.8%); TT leakage of the own cells 49.4 to 30.1 uW in
  the tile and 131.6 to 30.1 uW in the top.

6. Hand-off
===========

``make GRADE=1200 handoff`` wrote each recovered level's views into
``build/grade_1200/handoff/`` as ``doc/integration.rst`` lists them: GDS,
LEF abstract, Liberty at SS and FF (each from a session with that corner
alone, from the constraints without ``set_driving_cell``), netlist,
parasitics at SS and FF, both modes' constraints with the period written
in, and the Vt records with their summary. The fast views are faster
than the slow ones throughout: the top's clock tree path is 524.3 to
630.0 ps at SS and 307.1 to 371.1 ps at FF, the tile's 139.2 to 161.3 ps
and 76.9 to 91.0 ps.

7. Open
=======

* Flat timing in the router's timer fails (section 5), so ``make
  GRADE=1200 signoff`` ends with status 2, and the grade is not signed
  off as a whole until that check passes or is settled otherwise; both
  levels' sign-off runs pass.
* The trunk's insertion delay and skew, and the memories' lead at FF, as
  run 017 lists them.
* ``row_smp`` and ``scan_in`` reach some tiles 2.7 and 5.0 ps before the
  tile's assumed minimum input delay (run 017, section 3).
* The pins' positions differ from the 1.1 GHz grade's, so each grade has
  its own LEF (``doc/integration.rst``, section 2).
* The closed levels were not signed off whole inside this run; their
  whole runs are run 017's, on the same layouts by checksum.
* The DRC deck ran on 36 of the tile's 72 windows and 402 of the top's
  2,009, with the SRAMs taken as black boxes; the kit has no antenna
  rules. SRAM figures rest on typical-only views and are estimates.
