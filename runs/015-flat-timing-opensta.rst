=============================================================
015 Flat timing in OpenSTA
=============================================================

1. Runs
=======

Flat timing times the top with every tile instance's own netlist and
parasitics (``scripts/flat_timing.tcl``). Until now it ran in the router's
timer only, whose delay calculation adds a term where several inputs of a
cell switch together. OpenSTA, the timer of the sign-off command, has no
such term. The same script now runs in both: ``make flat-timing`` runs it
in OpenSTA and gives the verdict, and ``make flat-timing-pnr`` keeps the
router's timer as a second figure, which must pass too.

Both targets read three sets of sign-off runs of the current layouts, with
``CHECK_THREADS=4``:

==========================  ===========  ==================================================
Level set                   Grade        Runs under ``build/`` of the main checkout
==========================  ===========  ==================================================
1.2 GHz closed              ``1200``     ``grade_1200/signoff/corr_tile``, ``corr_top``
1.2 GHz recovered           ``1200``     ``grade_1200/signoff/corr_tile_vt``, ``corr_top_vt``
1.1 GHz recovered           ``1100``     ``signoff/corr_tile_vt``, ``signoff/record_corr_top_vt``
==========================  ===========  ==================================================

The 1.1 GHz recovered top is the record run of ``make record-vt``, whose
inputs name the current recovered layout (``eco/corr_top/6_final.def``).
The router's timer reproduces release 1.1's flat figures on it (+8.9 ps
setup, +7.0 ps hold), as in run 012.

An OpenSTA session of the flat top (about 370,000 cells) took 340 to 414 s
with the two corners of a mode side by side, and peaked at 6.9 GB of
resident memory. The four sessions of ``make flat-timing`` took 693 to
741 s in all. The router's timer takes about 17 s a session.

2. Figures
==========

The table gives the worst slack in ps of each check in both modes, from
OpenSTA and then from the router's timer. The number of endpoints below
zero is given where it is not zero.

=========================  ===================  ===============  ===============  ===============
Level set, mode            Setup SS             Hold FF          Hold SS          Setup FF
=========================  ===================  ===============  ===============  ===============
1.2 GHz closed, func       +11.9 / -17.4 (60)   +12.6 / +12.6    +31.1 / +31.1    +239.4 / +220.8
1.2 GHz closed, shift      +767.0 / +766.9      +12.6 / +12.6    +31.1 / +31.1    +800.3 / +800.3
1.2 GHz recovered, func    +9.9 / -49.2 (152)   +12.6 / +12.6    +31.1 / +31.1    +235.3 / +201.6
1.2 GHz recovered, shift   +767.0 / +766.9      +12.6 / +12.6    +31.1 / +31.1    +800.3 / +800.3
1.1 GHz recovered, func    +9.8 / +8.9          +13.1 / +7.0     +34.6 / +11.4    +286.7 / +250.1
1.1 GHz recovered, shift   +851.7 / +851.7      +13.1 / +7.0     +34.6 / +11.4    +879.7 / +879.7
=========================  ===================  ===============  ===============  ===============

OpenSTA passes all three sets in every session. The router's timer fails
setup at SS in mode func on both 1.2 GHz sets, and passes the 1.1 GHz set.

The worst paths of mode func are listed below. Where the two timers name
the same path, one line is given.

======================  ========  ==============================================================================
Level set, check        Timer     Worst path
======================  ========  ==============================================================================
1.2 closed, setup SS    OpenSTA   ``g_tile[7].u_tile/dump_im[0]`` to ``g_bank[7].u_bank.sum[22]``
1.2 closed, setup SS    router    ``g_tile[1].u_tile/col_q[13]`` to ``g_tile[1]...g_row[1].g_column[1].u_cell.acc_re[10]``
1.2 recov., setup SS    OpenSTA   ``u_window.frames[18]`` to ``u_window.mature``
1.2 recov., setup SS    router    ``g_tile[0].u_tile/row_q[41]`` to ``g_tile[0]...g_row[5].g_column[5].u_cell.acc_re[10]``
1.2 both, hold          both      ``u_control.u_counters.count_minus[0]`` to ``count_plus[2]`` (SS and FF)
1.2 closed, setup FF    OpenSTA   input ``smp_data[3]`` to ``u_capture.cap_data[3]``
1.2 both, setup FF      router    ``u_east.cnt_data[3]`` to output ``cnt_data[3]`` (OpenSTA, recovered, too)
1.1 recov., setup SS    OpenSTA   ``u_capture.cap_data[467]`` to ``u_head_d_south.held[58][3]``
1.1 recov., setup SS    router    ``g_tile[3].u_tile/row_q[33]`` to ``g_tile[3]...g_row[4].g_column[4].u_cell.acc_re[9]``
1.1 recov., hold FF     OpenSTA   ``g_tile[3].u_tile/clear_ring[73]`` to ``g_tile[3].u_tile/rst_n_q``
1.1 recov., hold SS     OpenSTA   ``g_tile[13].u_tile/col_q[27]`` to ``g_tile[13].u_tile/col_q[9]``
1.1 recov., hold        router    ``u_control.u_servo.thr_hi[6]`` to output ``thr_hi[6]`` (SS and FF)
1.1 recov., setup FF    both      ``u_east.cnt_data[24]`` to output ``cnt_data[24]``
======================  ========  ==============================================================================

In mode shift the worst setup is the reset input ``rst_n`` into
``u_reset.u_sync.meta`` in both timers, bounded to one mission period,
and the worst hold is that of mode func.

3. Accumulator carry
====================

The tiles' input registers (``row_q``, ``col_q``) into their accumulators
(``acc_re``, ``acc_im``) hold the tiles' longest paths. The flat session
now reports the worst of them on its own line. The table gives it at SS
in mode func beside the tile's own sign-off (run 014 and run 012).

=====================  ===================  =====================  ==================
Level set              OpenSTA, flat        Router's timer, flat   Tile's sign-off
=====================  ===================  =====================  ==================
1.2 GHz closed         +31.4                -17.4                  +31.3
1.2 GHz recovered      +20.0                -49.2                  +20.0
1.1 GHz recovered      +20.1                +8.9                   +20.1
=====================  ===================  =====================  ==================

In OpenSTA the flat accumulator slack equals the tile's own within
0.1 ps, so the top's clock tree does not move the tiles' internal paths.
The router's timer loses 11 to 69 ps on the same class. At hold, both
timers give the accumulators' scan inputs +14.4 to +14.5 ps.

The two timers were then run on the same two paths of one tile with
identical inputs (SS, mode func, 1.2 GHz closed top). The grade's tile
runs had been renewed by then, so the slacks are those of the renewed
tile and not of the table above.

=================================================  ===========  ===============
Path in the tile                                   OpenSTA      Router's timer
=================================================  ===========  ===============
``g_tile[1]``: ``col_q[13]`` to ``acc_re[10]``     +91.5        +33.0
``g_tile[10]``: ``col_q[44]`` to ``acc_im[10]``    +68.9        +68.9
=================================================  ===========  ===============

The first path ends at ``g_row[1].g_column[1]`` and the second at
``g_row[1].g_column[5]``. On the first path the clock paths agree within 0.4 ps, and the router's
timer adds 8.4 to 9.3 ps to each of six full adders and majority cells of
the carry chain (``_26273_`` to ``_26290_``) and 6.3 ps to one more. The
second path has no such adders with overlapping inputs and reads the same
in both.

4. Other differences
====================

Setup at FF in mode func differs at the top's ports by 19 to 37 ps, where
the router's timer is again the more pessimistic. On the 1.1 GHz set the
router's timer gives the output ``thr_hi[6]`` a hold of +7.0 ps at FF and
+11.4 ps at SS. OpenSTA gives the top's worst hold as +15.2 ps at FF,
which is the top's own sign-off figure of run 012.

Timed on its own at FF, the port's path shows the cause. The router's
timer takes the reference pin's late clock arrival as the output's required time at hold (314.1 ps, after 17.7 ps of
reconvergence credit), and OpenSTA the early one (289.8 ps), so OpenSTA
gives ``thr_hi[6]`` +31.2 ps against +7.0 ps.

5. Self-test
============

``make GRADE=1200 flat-timing-selftest`` on the closed 1.2 GHz levels
failed on both bad inputs in both timers, and the target passed. At a
period of 724 ps (833 ps less 109 ps) the OpenSTA session failed setup at
SS, and with the tile SPEF missing it failed the inputs before reading a
file::

   FAIL  setup func SS                worst -99.5 ps, 13630 endpoints below 0, total -506499.0 ps, ...
   FAIL  inputs                       missing: build/grade_1200/own/flat_timing_selftest/missing.spef

The router's timer gave -118.6 ps with 13,691 endpoints, and the same
missing input. The self-test of the 1.1 GHz grade (800 ps) was not run.

6. Open items
=============

* The router's timer still fails flat setup on both 1.2 GHz sets. As a
  second figure it fails ``make signoff`` for the grade until its term for
  inputs that switch together is settled, or its failure is made a note.
* The SDC's port reference pin is chosen in each timer from its own clock
  arrivals, so the two name different registers at nearly the same
  arrival (within 0.2 ps).
* An OpenSTA session takes about 20 times as long as one in the router's
  timer, so ``make signoff`` takes about 12 minutes longer.
* The 1.2 GHz tile's sign-off runs were renewed after the figures of
  section 2 were taken, so those figures hold for the earlier tile runs.
  The top's runs were unchanged. Both targets should be run again on the
  renewed levels.
