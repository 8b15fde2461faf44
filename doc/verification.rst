.. ============================================================================
.. verification.rst : test plan and verification results
.. ============================================================================

==============================
Combahee-CORR Verification
==============================

Combahee-CORR is verified at its ports against a bit-exact reference model
written from the Combahee-CORR Interface Specification. The model
(``model/corr_model.py``) writes, for each case, the stimulus and every word
that the east port and the threshold port must carry, cycle by cycle. The
self-checking testbench (``tb/corr_tb.sv``) drives the stimulus, compares
both ports in every cycle and checks the stream timing, the status headers
and the servo slots against its own reading of the interface. The sign-off
command runs the bench on the RTL and on the netlists, measures coverage and
draws mutants.

1 Bench runs
============

The bench has eight runs, one for each case, which the sign-off command runs
together in about 15 s of simulation. It takes the clock period from the
design file of the configuration, so the same runs check both speed
grades, at 0.909 ns and at 0.833 ns, and the 1.2 GHz grade's workload
gives that grade's power activity. The table lists what each run shows.

=================  ======  =====================================================================
Case               Cycles  What it shows
=================  ======  =====================================================================
``workload``       11,549  sustained random traffic over four windows of 9 to 10 frames, every
                           one of the 2,048 words of each; the throughput and latency figures;
                           window 0 of all 16 tiles after reset (DR-1); the power activity
``reset_traffic``   7,070  a reset of 8 cycles in mid-window with a packet under way, sideband
                           and strobes before pair 0 ignored, a packet in the first cycle after
                           the reset, read-back of reset values
``reset_stream``   11,778  resets of 8 cycles inside a count stream and inside a status block
``strobes``        11,293  early, repeated and held strobes, a strobe in frame 8 of window 0,
                           strobes inside a status block and in the header's cycle
``config``          8,989  every register written and read, every malformed packet kind, the
                           c + 4 rule on both sides of a close, 20 reads in one window (DR-3)
``servo``          11,551  closing updates moving both ways and clamping, disabled windows
                           (R2-4), settings written before a close and inside windows (R2-3)
``servo_codes``     8,987  CODE writes served by closing and initialization slots (R2-5, DR-2),
                           merges, nine quantizers in the access queue (R2-1), single samples
                           placed beside a close for several quantizers (DR-5)
``extremes``        8,995  constant +1 and -1 samples (largest sums, idle words, the fold), zero
                           samples with sign 1
=================  ======  =====================================================================

A ninth case, ``servo_limit``, runs a window of 4,100 frames (1,056,284
cycles), which the sign-off bench cannot hold in its time limit. ``make
test-long`` runs it in the simulator in about 40 s. Its closing codes differ
in 96 to 112 of 128 quantizers if accumulation stops one frame early or
late, so it covers the limit of 4,095 frames (DR-4, R2-2).

2 Model tests
=============

``python3 -m pytest model`` runs 39 unit tests of the model's own parts:
the baseline map (each of the 2,016 pairs once, 32 idle words), the sums of
*D*\ (*f*), hand-computed small cases, the generator's jump over constant
stretches, and one test that shows a wrong expected word is caught. The
continuous integration also regenerates every case and compares it byte for
byte with the committed files.

3 Mutants and coverage
======================

The sign-off command's draw gives 30 of 30 mutants caught over all modules
and 19 of 20 in control logic at the top, and passes at the tile. The one
survivor, ``new_window`` stuck at 1 in the servo's copy of the shift, cannot
be seen at any port. The shift taken at a close changes only in the cycle in
which a close starts a frame, so a copy made at every frame start holds the
same value as one made one frame after the close, except in frame 0 after a
reset, where no closing update uses it. A mid-window settings stimulus was
added to the ``servo`` case to answer it, and the mutant still passes, as the
reasoning predicts. Coverage of lines and branches passes the 90% bars.

4 Runs of the 1.2 GHz grade
===========================

The 1.2 GHz grade has the same RTL, model, bench and cases as the 1.1 GHz
grade. Its design files give the sign-off command a period of 0.833 ns, so
every bench run, gate-level run, coverage measure and mutant draw of the
grade's configurations is made at that clock. The table lists the runs
that cover the grade (``runs/``).

============================================  ===================================================
Check                                         Runs of the grade
============================================  ===================================================
Bench on the RTL, coverage, mutants, lock     whole runs of all four configurations (run 017);
                                              the recovered levels under the release bars, with
                                              the locked bench and cases (run 018)
Bench on the netlists (gate level)            runs 017 and 018, both levels
Equivalence of the final netlists             runs 017 and 018, both levels
Scan shift through every chain                closed and recovered layouts (run 017), recovered
                                              layouts (run 018)
Four-state and random-start reset             runs 017 and 018 (the RTL is that of the 1.1 GHz
                                              grade)
Flat timing, OpenSTA                          runs 015, 017 and 018, both modes, SS and FF
Flat timing, the router's timer               runs 017 and 018; fails inside the tiles, listed
                                              as open in ``signoff/pending``
Throughput and latency                        bench ``workload`` at 0.833 ns: 9 cycles, 1,000
                                              words per 1,000 cycles (runs 017 and 018)
Tile through placement, early sign-off        every landing (CI), with the floorplan check
============================================  ===================================================

5 Checks of the ECO-ready base
==============================

Release 1.3 keeps the RTL, bench and cases, and adds spare cells, revision
cells and the pin plan to the layouts of both grades (Combahee-CORR
Specification, section 12). The project's own checks below cover them, and
each is seen to fail on a bad input by its self-test. CI runs the
self-tests of the pin plan, the spare report and the stage check; the
clock report's needs a routed tile and runs outside CI.

=====================================  ==========================================  =====================================================
Check                                  What it holds                               Self-test (fails on)
=====================================  ==========================================  =====================================================
``make pin-plan-check``                every closed and recovered layout and       a pin moved by one track in a DEF and in an
                                       abstract against its level's pin plan       abstract; a missing DEF (``pin-plan-selftest``)
``make spare-check``                   reach of every spare kind, ties and open    a cluster or one spare left out, a spare output on
                                       outputs, near clusters against the          a net, a changed spare flop master, a patch larger
                                       revision patch's count, spare and           than the near clusters, a cell without a LEF, a
                                       revision cells' masters and places since    truncated, unparsed or missing DEF
                                       placement                                   (``spare-report-selftest``)
Stage check, ``make check-place``      exactly the spare flops unclocked, every    one scan flop's clock tied low
                                       other register clocked                      (``check-place-selftest``)
Clock report, ``make clock-report``    exactly the spare flops without a clock,    a tile without its clock root; a missing SPEF
                                       every other register behind the tree        (``clock-report-selftest``)
Scan report, ``make scan-shift``       spare flops listed outside the chains, any  a stray flop off the chains
                                       other flop off the chains a failure         (``spare-report-selftest``)
``make spare-leakage``                 the spare and revision cells' share of the  none: it measures and fails only on a missing input
                                       leakage at SS and TT
=====================================  ==========================================  =====================================================

6 Not covered
=============

The items below are not covered by simulation, and are listed here with
their reason.

* The long-window flag for windows of 2\ :sup:`21` frames or more (R2-6)
  needs 2\ :sup:`29` cycles. It is bit 21 of the saturating window-length
  count, and only the model's unit test exercises it.
* Random start states are exercised by the sign-off command's gate-level
  runs and by the simulator's two-state random start of the reset bench, not
  by the RTL bench runs themselves.
