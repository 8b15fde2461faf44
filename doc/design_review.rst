.. ============================================================================
.. design_review.rst : review findings and the tests that cover them
.. ============================================================================

================================
Combahee-CORR Design Review
================================

The architecture plan was reviewed before design work by reviewers who had
only the requirements and the plan, and a second reading of the plan later
added six cases. The plans of release 1.1, of the 1.2 GHz speed grade and
of releases 1.3 and 1.4 were reviewed the same way before their work
(sections 3 to 5). Each finding below is given with its failing case, its
severity, the fix now in the Combahee-CORR Specification or the Interface
Specification, and the test or run that covers it. A row's state says
whether that test exists and passes.

1 Findings of the first review
==============================

The first review's findings are listed below.

=====  ========  ====================================================  ============================================  ==========================================  ===========
ID     Severity  Failing case                                          Fix                                           Covered by                                  State
=====  ========  ====================================================  ============================================  ==========================================  ===========
DR-1   medium    Flushing only the first rotation after reset gave     Tile *t* discards the rotations before the    bench runs ``workload`` and                 see 6
                 tile 0 a window 0 of 2,560 cycles and tile 15 one     one that starts at pair 128 *t*, so every     ``reset_traffic``: every word of window 0
                 of 4,480.                                             window 0 has the same length.                 of all 16 tiles against the model
DR-2   high      Unreset servo words could drive a code to 1023 at     Frame 0 after reset is an initialization      bench runs ``servo`` and ``servo_codes``    see 6
                 the first update, and X reached the ``thr_`` port.    pass that writes every word and drives the    (the 128 reset updates); gate-level runs
                                                                       port with the reset codes.                    from random starts; four-state reset run
DR-3   high      An unbounded reply queue let 300 reads overrun the    The reply queue holds 16 replies, and a       bench run ``config`` (more than 16 reads    see 6
                 next window's count stream.                           reply queued while it is full is dropped and  in one window)
                                                                       counted.
DR-4   high      Saturating raw counts drove a quantizer on target     Signed error sums with the step *D*\ (*f*).   model unit test of *D*\ (*f*); long-window  see 6
                 to opposite code extremes over a long window.         The second review (R2-2) showed that          run of the servo over 4,096 frames
                                                                       saturation could still flip a sign, so
                                                                       accumulation now stops after frame 4,095
                                                                       and never saturates.
DR-5   medium    Counter pair *q* is read at frame cycle 2 *q*, so a   Quantizer *q*'s window is offset by 2 *q*     bench run ``servo_codes`` (single +1        see 6
                 model written from "the window's last counts"         pairs from the frame boundaries, stated in    samples placed beside a close for several
                 disagreed for every *q* > 0.                          the Interface Specification, section 4.1.     quantizers)
DR-6   medium    At an interval of 256 the stream takes 4,096          The stagger and minimum window follow from    sizing record (interval stays 128); bench   see 6
                 cycles and two streams would overlap.                 the interval; the interval stays 128.         run ``workload`` with 9-frame windows
DR-7   low       No column assignment kept the channels at 400 bits.   Slot table with at most 320 sample bits per   top floorplan script and the placed         see 6
                                                                       array column (Specification, section 7.2).    design's channel check
DR-8   medium    The top's units count about 27,000 cells against an   Unit-by-unit estimate; the first synthesis    first synthesis count by unit; FF hold      see 6
                 estimate of 20,000.                                   gives the real count.                         slack at the SRAM pins
DR-9   medium    IR drop budgeted at TT fails the top's 2.0% share     Power and IR drop are taken at SS with the    sign-off ``ir`` check at both levels        see 6
                 at SS.                                                workload's activity.
=====  ========  ====================================================  ============================================  ==========================================  ===========

2 Cases of the second reading
=============================

The second reading worked six cases through the plan. Each held for the
plan, and each is now settled as listed below.

=====  ========  ====================================================  ============================================  ==========================================  ===========
ID     Severity  Failing case                                          Fix                                           Covered by                                  State
=====  ========  ====================================================  ============================================  ==========================================  ===========
R2-1   high      A CODE write waits up to 256 cycles for its slot,     An access queue of 8 entries matched by       bench run ``servo_codes`` (nine             see 6
                 and back-to-back writes to several quantizers had     quantizer index, with merges, and a ninth     quantizers in quick succession, merges)
                 nowhere to wait.                                      quantizer dropped and counted.
R2-2   high      A saturated error could change sign over a long       Accumulation stops after frame 4,095 of a     model unit test; long-window run of the     see 6
                 window and move both codes the wrong way.             window, so the errors never saturate, and     servo over 4,096 frames
                                                                       the header flags the limit.
R2-3   medium    Register writes taken at the close reached some of    Values taken at a close apply to the window   bench run ``servo`` (SERVO_LEVEL and        see 6
                 the old window's closing slots.                       that starts there; all 128 closing slots      SERVO_CTRL written just before a close)
                                                                       use the old values.
R2-4   medium    It was open whether a disabled servo's errors         Both errors restart in every closing slot,    bench run ``servo`` (windows with the       see 6
                 restart at each close.                                enabled or not.                               servo disabled, then enabled)
R2-5   medium    A CODE write and the closing update in one slot had   The written codes are stored and driven       bench run ``servo_codes`` (writes served    see 6
                 three possible outcomes.                              once, and the errors still restart.           by a closing and an initialization slot)
R2-6   medium    A window of exactly 2\ :sup:`21` frames can wrap a    The safe length is 2\ :sup:`21` - 1 frames,   not coverable by simulation (2\ :sup:`29`   see 6
                 real sum to -2\ :sup:`31` without a flag.             and the header flags every window of          cycles); the flag's compare is listed
                                                                       2\ :sup:`21` frames or more.                  as unchecked in section 6
=====  ========  ====================================================  ============================================  ==========================================  ===========

3 Findings on the hold-repair plan
==================================

The plan for release 1.1, which removes the causes of most hold-repair
cells (Combahee-CORR Architecture Plan, section 16), was reviewed before the
work. Its five findings are listed below.

=====  ========  ====================================================  ============================================  ==========================================  ===========
ID     Severity  Failing case                                          Fix                                           Covered by                                  State
=====  ========  ====================================================  ============================================  ==========================================  ===========
DR-10  high      The tree builder ignores ``set_clock_latency`` on     Each memory clock pin gets a clock buffer of  the clock report of the memories' pins      see 6
                 pins, so an offset built with delay on leaf nets      its own, fed above its launching registers'   against their launching registers at SS
                 clocks the launching registers later instead of the   leaf; no register is re-clocked.              and FF; worst paths into and out of the
                 memories earlier.                                                                                   memories
DR-11  high      An insertion delay on the SRAM views puts SRAMs and   The tiles stay balanced as in release 1.0;    the clock measures and flat timing of the   see 6
                 tiles on one tree, which costs the tiles' paths       the offset is stated at FF with its SS        recovered top
                 about 85 ps and raises the port skew.                 value, and clock-pin slew, port skew and
                                                                       flat timing are checked.
DR-12  medium    The closing run put the offset's setup cost on the    Both sides are stated: the paths into the     the worst paths on both sides of the        see 6
                 read paths.                                           memories lose setup, the read paths gain it   memories
                                                                       and lose hold.
DR-13  medium    The tile's hold cells come from its 15 ps hold        Hold delay cells in the tile's repair too,    the hold-repair cells by class at both      see 6
                 margin on scan hops and the 0 ps minimum delay of     the tile's bound set from a trial, and the    levels; setup at SS into the tiles
                 its west inputs, which a reorder does not touch.      heads' setup into the tiles checked again.
DR-14  medium    Reordering by leaf alone leaves half of the hops      Each chain's leaves run from the latest       the scan-hop class of the hold-repair       see 6
                 between leaves launching from the earlier leaf.       arrival at FF to the earliest.                count; the scan shift simulation
=====  ========  ====================================================  ============================================  ==========================================  ===========

4 Findings on the 1.2 GHz grade's plan
======================================

The plan of the 1.2 GHz speed grade (Combahee-CORR Architecture Plan,
section 17) was reviewed before the work, by one reading of the whole plan
that worked cases through the layouts of release 1.1 at 0.833 ns. Its four
findings are listed below.

=====  ========  ====================================================  ============================================  ==========================================  ===========
ID     Severity  Failing case                                          Fix                                           Covered by                                  State
=====  ========  ====================================================  ============================================  ==========================================  ===========
DR-15  high      The heads' paths into the tiles (+43.0 ps in 1.1)     S is stated with both sides' slacks; the      the tiles' offset S and the worst paths     see 6
                 were left out of the plan. The tile's registers sit   head side gets faster channel drivers and a   on both sides in flat timing at SS and
                 behind one clock pin, so an offset S moves slack      tile minimum input delay from the top's       FF; the earliest tile input at FF
                 between the dump side and the head side, which sum    earliest arrival at FF, if that allows one.   (runs 013 and 014)
                 to about -97 ps at 0.833 ns whatever S is.
DR-16  high      The tile's cells take 58.6% of its locked core, and   A trial synthesis and placement at 0.833 ns   the grade's trial synthesis and placement   see 6
                 a faster carry for the 256 accumulators costs about   decides the outline; the grade keeps 1.1's    (run 013); the floorplan check; power by
                 145 um2, so the grade could not both keep the         only if its cells fit at 58% and 54%. The     group against 1.1 (run 014)
                 outline and reach 58%; the 390 mW target left no      power goal is built from each lever's cost:
                 room for it.                                          400 mW.
DR-17  medium    The port-register skew limit is 41.7 ps at 0.833 ns.  No registers beside the banks; the read       the sign-off command's clocks check; the    see 6
                 Read-ahead registers beside the banks move the mean   paths gain from the memories' own clock       memories' offset in the clock report
                 of all registers by about 3.7 ps, and                 pins, and the port registers sit on leaves    (run 014)
                 ``cnt_data[24]`` fails at 43.6 ps.                    at the registers' mean.
DR-18  medium    The period also stands in the SDCs and in the         The grade has its own design files; the       the grade's sign-off runs, ``sdc`` and      see 6
                 design files that give the bench its period. With     SDCs' period and ``rst_n`` bound come from    ``power`` checks (run 014)
                 only the SDC changed, the workload's activity is      one variable per grade; the Interface
                 taken at 1.1 GHz and the power check fails its 1%     Specification's ``clk`` row gives both
                 match.                                                periods.
=====  ========  ====================================================  ============================================  ==========================================  ===========

5 Findings on the plans of releases 1.3 and 1.4
===============================================

The plans of the ECO-ready base and of the revision register by metal only
(Combahee-CORR Architecture Plan, sections 18 and 19) were reviewed before
the work, by one reading of the whole plan against the layout scripts, the
sign-off configurations, the bench and the records of releases 1.1 and
1.2. Its five findings are listed below.

=====  ========  ====================================================  ============================================  ==========================================  ===========
ID     Severity  Failing case                                          Fix                                           Covered by                                  State
=====  ========  ====================================================  ============================================  ==========================================  ===========
DR-19  high      The spares are legalized into the placed tile that    The stage checks name exactly the spare       CI's placement check in both grades; the    see 6
                 CI's placement check reads, which fails on any        flops as the expected unclocked registers,    check seen to fail on one flop that is
                 warning of the timer's setup check, and 12 spare      with the reason, and fail on any other.       not a spare (make check-place-selftest)
                 flops with tied clocks give one, so CI would fail
                 on every landing.
DR-20  high      Keeping every spare from resizing, flops included,    Only the gates and tie cells are kept; the    the clock stage of both levels and          see 6
                 stops the tree builder in all four builds.            flops are left free, and the record shows     grades; the spare check against the
                                                                       each spare flop's master and place after      placed stage (make spare-check)
                                                                       the last stage.
DR-21  medium    The top's place stage moved ``scan_in[128..147]``     The plan holds the 40 scan pins, the stitch   the pin plan check in both grades'          see 6
                 and ``scan_out[128..147]`` beside their chains' end   starts and ends each chain at its planned     release runs (make pin-plan-check); the
                 flops after stitching, so those pins would leave      pins, and the project's pin check runs        two grades' abstracts
                 the plan on every build, and no release run           inside ``make signoff`` for every level and
                 compared pins with the plan.                          grade.
DR-22  medium    Run 017 measured ``row_smp`` 8.0 ps earlier in one    The delays are derived again on a top built   the tile's hold-repair cells by class;      see 6
                 build of the top than in the next, and the tile had   with the pin plan, with margin and drift      flat hold in both timers; the drift table
                 305 hold-repair cells at a 10 ps margin against its   stated and flat hold gating them; the bound   in the closure record
                 bound of 300, so a margin of the drift and the        stays, and the input registers are clocked
                 bound could not both be assumed.                      ahead inside the tile if both cannot be met.
DR-23  medium    The locked ``config`` case reads 0x03 as an unknown   Each grade's change has its own design file   the change's configurations' bench,         see 6
                 address, the bench reads only the locked cases, and   with the grade as a define for RTL and        gatesim, mutants and ``rtl`` checks at
                 REVISION differs by grade, so a grade set by make     bench, naming the patched copy's RTL, bench   both grades; the lock check
                 alone fails ``rtl`` in the 1.2 GHz configuration.     and cases; the locked files stay unchanged.
=====  ========  ====================================================  ============================================  ==========================================  ===========

6 State of the coverage
=======================

The states below are those of commit ``0e4afc2`` and later, with the bench
and the model tests run by ``make ci`` and the long case by ``make
test-long``. Those of DR-10 to DR-14 are the figures of run 011, whose
layouts release 1.1 (commit ``526b2e0``, run 012) built again byte for
byte, and those of DR-15 to DR-18 the 1.2 GHz grade's runs 013, 014 and
017. Release 1.2's run 018 built the grade's closed and recovered layouts
again from a clean checkout, byte for byte as in run 017, and signed off
the recovered levels under the release bars, so the grade's figures below
hold for release 1.2 (run 018 repeats the sign-off and own checks that
give them). Those of DR-19 to DR-23 are run 019's, on the ECO-ready base
of both grades.

=====  ==========  ============================================================
ID     State       Evidence
=====  ==========  ============================================================
DR-1   passes      ``workload`` and ``reset_traffic`` match every word of
                   window 0 of all 16 tiles
DR-2   passes      ``servo`` and ``servo_codes`` pass; the sign-off
                   command's gate-level runs from random starts pass at the
                   tile (run 004); the four-state and random-start reset
                   runs pass (``make reset-x``, run 006)
DR-3   passes      ``config`` drops and counts 4 of 20 reads in one window
DR-4   passes      model unit test of *D*\ (*f*); ``servo_limit`` passes
DR-5   passes      ``servo_codes``
DR-6   passes      interval 128 (Specification, section 9.3); ``workload``
DR-7   passes      the floorplan check of the placed top (channels, columns)
DR-8   passes      counts by unit in the Specification, section 9.2; hold
                   at FF, the SRAM pins included, meets by 10.9 ps on the
                   routed top (run 005)
DR-9   passes      the sign-off ``ir`` check at SS: 0.34% in the tile, 1.95%
                   at the top (runs 004, 005)
R2-1   passes      ``servo_codes``
R2-2   passes      ``servo_limit`` and the model's unit tests
R2-3   passes      ``servo``
R2-4   passes      ``servo``
R2-5   passes      ``servo_codes``
R2-6   unchecked   no simulation reaches 2\ :sup:`21` frames; only the
                   model's unit test checks the flag
DR-10  passes      the memories are clocked 14 to 34 ps (FF) and 31 to 64 ps
                   (SS) ahead of their launching registers, with 372 hold
                   cells on their inputs against 3,836 (run 011, section 2)
DR-11  passes      clock-pin slew 31 to 33 ps at SS, port skew 40.0 of
                   45.5 ps, flat timing +8.9 ps setup and +7.0 ps hold (run
                   011, sections 2 and 4)
DR-12  passes      into the memories: setup +409.9 ps (SS), hold +19.4 ps
                   (FF); from them: setup +50.8 ps, hold +152.6 ps (run 011,
                   section 2)
DR-13  passes      the tile has 291 hold cells (bound 300), and the heads'
                   paths into the tiles keep +43.0 ps of setup at SS (run
                   011, sections 3 and 4)
DR-14  passes      247 scan-hop cells at the top against 1,540, and every
                   chain flushed (run 011, section 3)
DR-15  passes      S is stated with both sides' slacks (specification,
                   section 11.5): tile inputs 0.6 ps after the heads
                   and dumps 1.6 ps after the bank sums at SS, with
                   +10.2 ps and +11.0 ps of setup recovered; the
                   tile's minimum input delays are set per port group
                   from the earliest arrival at FF less 5 ps, flat hold
                   through every group meets in both timers, and the tile
                   has 284 hold-repair cells against 300 (run 017,
                   sections 2 and 3)
DR-16  passes      the grade's cells fit the 1.1 GHz outline at 58% and
                   54% (run 013, section 2); the tile's floorplan check
                   passes in CI; power by group in run 014, section 4,
                   and run 017, section 6: 395.9 mW against the goal of
                   400 mW
DR-17  passes      no register beside the banks; port registers 30.6 ps
                   from their mean at SS by the sign-off command's clocks
                   check, limit 41.7 ps; memories 3.1 to 20.5 ps ahead
                   at FF (run 017, section 4)
DR-18  passes      the grade's design files and the CLK_PERIOD_PS
                   variable; the ``sdc`` and ``power`` checks pass in all
                   four of the grade's sign-off runs (runs 014, 017)
DR-19  passes      the stage check accepts exactly the spare flops (12 in
                   the tile, 150 at the top) as unclocked and fails on one
                   scan flop with its clock tied low (``make
                   check-place-selftest``); CI's placement check of both
                   grades' tiles passes with the spares in (run 019)
DR-20  passes      the clock stage ran in both levels and grades with the
                   spare flops free; every spare and revision cell has its
                   placed master and place in the recovered layouts of
                   both grades (``make spare-check``, run 019)
DR-21  passes      the plan holds the top's 40 own scan pins and the stitch
                   ends its chains at them; ``make pin-plan-check`` passes
                   on every closed and recovered layout and abstract of
                   both grades (run 019) and runs in ``make signoff``
DR-22  open        re-derived on the top built with the pin plan: margins
                   +1.9 (``row_smp``), +10.1, +19.2 and +22.0 ps over the
                   assumed delays, flat hold passes in both timers, 175
                   hold-repair cells in the tile (run 019, section 6.2);
                   the drift between two builds is not yet measured
DR-23  open        the patch's bench runs pass at both grades and fail on
                   the other grade's word (``make revision``); the
                   change's sign-off configurations are release 1.4's work
=====  ==========  ============================================================
