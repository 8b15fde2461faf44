.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

==================================
Combahee-CORR Integration Notes
==================================

Combahee-CORR is delivered as one hard macro, ``corr_top``, which holds
sixteen instances of the hardened tile ``corr_tile``. The chip sees only
``corr_top``. This document lists the views, the pins, the clock, the reset,
the scan chains and the power figures that the chip needs. The cycle-level
behaviour at the pins is given in the Combahee-CORR Interface Specification.

1 Views
=======

The views handed over are those of the recovered design: the closed levels
after the threshold-voltage recovery, an ECO that only changes cells'
masters between threshold voltages of one footprint (``eco/``). ``make
signoff`` builds the closed levels, makes the recovered ones and signs them
off with the release bars; ``make handoff`` then gathers each level's views
into the grade's hand-off folder. Nothing in the table is committed.

Both speed grades are built from one checkout. The 1.1 GHz grade is the
default (``make signoff``, ``make handoff``, views in
``build/handoff/LEVEL/``), and ``GRADE=1200`` selects the 1.2 GHz grade
(views in ``build/grade_1200/handoff/LEVEL/``). The releases and the runs
that made their views are listed below.

=======  ========  ===========  ============  ===========================================
Release  Grade     Commit       Run           Views
=======  ========  ===========  ============  ===========================================
1.0      1.1 GHz   ``9c28212``  009           superseded by release 1.1
1.1      1.1 GHz   ``526b2e0``  012           ``build/handoff/LEVEL/``
1.2      1.1 GHz   ``136d75d``  012 (layouts  ``build/handoff/LEVEL/``
                                equal, 018)
1.2      1.2 GHz   ``136d75d``  018           ``build/grade_1200/handoff/LEVEL/``
1.3      1.1 GHz   ``ae7acc6``  020           ``build/handoff/LEVEL/``
=======  ========  ===========  ============  ===========================================

Release 1.3 puts both grades on the ECO-ready base (spare cells, revision
cells and the pin plan); its 1.1 GHz grade is released in run 020 and keeps
release 1.1's pins and outline exactly, and its 1.2 GHz grade is not yet
released, so that grade's views are still release 1.2's. Release 1.2 adds
the 1.2 GHz grade. Its 1.1 GHz grade is release 1.1's,
since the layouts that the release's checkout builds for it are the same
files as run 012's (run 018 gives the checksums). Release 1.0 has the same
pins, outline and constraints as release 1.1, which differs in its clock
tree, hold-repair cells and scan chain order inside the macro.

Each level's hand-off folder holds the files below, for either grade.

=====================  =========================  ==========  ===========================================
View                   File in the hand-off       Corner      Source
                       folder ``LEVEL/``
=====================  =========================  ==========  ===========================================
GDS                    ``6_final.gds``            none        the recovered layout, ``eco/LEVEL``
LEF abstract           ``LEVEL.lef``              none        written from the recovered layout
Liberty, SS            ``LEVEL_SS.lib``           SS          written from the recovered layout, SS alone
Liberty, FF            ``LEVEL_FF.lib``           FF          written from the recovered layout, FF alone
Netlist                ``LEVEL.v``                none        the recovered level's sign-off run
Parasitics, SS         ``LEVEL_SS.spef``          SS          the recovered level's sign-off run
Parasitics, FF         ``LEVEL_FF.spef``          FF          the recovered level's sign-off run
Constraints by mode    ``LEVEL.func.sdc``,        all         ``constraints/``, with the grade's period
                       ``LEVEL.shift.sdc``                    written in
=====================  =========================  ==========  ===========================================

The Liberty views' timing is at the sign-off corners (SS: 0.63 V, 100 C;
FF: 0.77 V, 0 C, as the kit's libraries give them); the Vt records' leakage
is at TT. The parasitics at SS and FF are the same file: the kit has one
set of RC rules, which serves the slow and the fast corner alike. The
constraints read the mission period from ``CLK_PERIOD_PS`` in the build,
so ``make handoff`` writes each copy with the grade's period in place
(909 or 833 ps) and fails if a reference to the environment is left. The
port budgets count from the mean clock arrival at the registers, which the
constraints take from the sign-off command's ``at_mean_arrival``
(``/opt/signoff/sdc.tcl``), so a tool that reads them needs that file or
its own procedure of that name.

The Vt mix and leakage records of both levels, before and after the
recovery, are gathered into ``vt_records/closed`` (``make vt-mix`` on the
closed levels' extraction runs) and ``vt_records/recovered`` (``make
vt-mix-vt`` on the recovered levels' sign-off runs) beside the levels'
folders, with leakage at TT; ``vt_records/summary.txt`` adds the slacks at
SS and FF in both modes before and after, and the recovered top's flat
timing. Runs 020 and 018 in ``runs/`` give their figures.

Each Liberty view is written in a session of its own with one corner loaded,
from the constraints without ``set_driving_cell``, so that its hold arcs
carry the fast corner's delays and no driver's delay. The top's views see
the tiles through the recovered tile's own views, so the top's arcs
through a tile rest on an abstract of it and are estimates against flat
timing; ``make flat-timing`` times the top flat with the tiles' own
netlists and parasitics. The SRAM views of the platform are typical only,
so every figure that rests on them (the SRAM pins' slacks, the register
files' 3 mW) is an estimate.

2 Speed grades
==============

The 1.2 GHz grade is the same design as the 1.1 GHz grade, cycle for cycle
at every port, with ``clk`` at 0.833 ns in mode ``func``. The table gives
what differs at the macro's boundary in the views that section 1 hands
over, release 1.3's for the 1.1 GHz grade and release 1.2's for the 1.2 GHz
grade, with the run that measured each figure. The clock figures are those
of the recovered top: the Liberty views' clock tree path to the registers
(rising, at the lowest input slew), and the sign-off command's mean clock
latency over the top's registers, which the port budgets count from.

=========================================  ==========================  ==========================
Item                                       1.1 GHz grade, release 1.3  1.2 GHz grade, release 1.2
=========================================  ==========================  ==========================
``clk`` period in mode ``func``            0.909 ns                    0.833 ns
Outline, ``corr_top``                      405.216 x 486.000 um        405.216 x 486.000 um
Outline, ``corr_tile``                     70.416 x 84.240 um          70.416 x 84.240 um
Pin names, edges                           as section 3                the same
Pin positions and layers                   the pin plan                the release's own (below)
M9 supply straps                           2.0 um, every 3 um          4.0 um, every 5 um
Clock tree path, SS, min to max            422.0 to 537.5 ps (021)     524.3 to 630.0 ps (018)
Clock tree path, FF, min to max            239.7 to 315.5 ps (021)     307.1 to 371.1 ps (018)
Mean clock latency, SS                     505.8 ps (020)              593.1 ps (018)
Port registers from the mean, SS           33.9 ps of 45.5 (020)       30.6 ps of 41.7 (018)
Input delay, ``smp_*``                     360 ps                      360 ps
Output delay, ``thr_*`` / ``cnt_*``        450 ps / 400 ps             450 ps / 400 ps
``rst_n`` low                              8 cycles                    8 cycles
Power at SS with the workload              359.2 mW (020)              395.9 mW (018)
=========================================  ==========================  ==========================

The numbers in parentheses name runs in ``runs/``. Run 021 built both
grades' recovered views again from the releases' sources, with the same
layouts as runs 020 and 018 by checksum, and read the 1.1 GHz grade's clock
tree paths and both grades' pins from them.

Release 1.3's views take the outline and every pin's name, layer, edge and
rectangle from each level's pin plan (Combahee-CORR Specification, section
12.1), which holds release 1.1's pins. Release 1.2 placed the pins anew in
each build, so its 1.2 GHz grade has its own LEF. At the top 783 of its 940
signal pins lie elsewhere than the plan, by 10.1 um in the median and at
most 106 um, and 333 of them on another layer. In the tile 164 of the 234
lie elsewhere, by 2.7 um in the median (run 021). The sources of release
1.3 build the 1.2 GHz grade from the same plans, but that grade's views
from them are not yet released. The port delays are the same absolute
figures in both grades, since the neighbours' timing does not change, so
the 1.2 GHz grade leaves the logic behind each port 76 ps less.

The tile's views of the two grades differ in the tile's minimum input
delays. In the 1.2 GHz grade the top clocks the tiles a few picoseconds
ahead of the heads, so the tile's constraints take each input group's
minimum delay from the earliest arrival over the sixteen tiles at FF, less
5 ps (Combahee-CORR Specification, section 11.5): ``rst_n`` 19 ps,
``row_smp`` 17 ps, ``col_smp`` 11 ps, the scan inputs and ``fold`` 0 ps. The
1.1 GHz grade's tile takes 0 ps for all of them. The tile's hold repair
counted on these delays, so the hold arcs of its Liberty views at those
pins ask for later data than the 1.1 GHz grade's tile does (at FF and the
lowest slews, a hold requirement of 44.6 ps in release 1.2's 1.2 GHz tile
against 34.9 ps in release 1.3's 1.1 GHz tile at ``row_smp[3]``, run 021).
This matters to a user of the tile alone, not to the chip, which sees
``corr_top``.

3 Pins
======

Signal pins sit on M4 and M6 on the west and east edges and on M5 and M7 on
the north and south edges. The supply pins ``VDD`` and ``VSS`` are straps on
M9. The macro uses M1 to M7 for signals and M8 and M9 for its power grid, so
the chip must route over it on M10 and above only, or around it. The pin
groups are listed below.

==============================================  =====  ===========================
Pins                                            Edge   Budget in mode ``func``
==============================================  =====  ===========================
``clk``, ``rst_n``                              west   clock, asynchronous reset
``smp_data``, ``smp_strobe``, ``smp_side*``     west   input delay 360 ps
``thr_*``                                       west   output delay 450 ps
``cnt_*``                                       east   output delay 400 ps
``scan_en``, ``scan_in``                        south  3.0 ns in mode ``shift``
``scan_out``                                    north  3.0 ns in mode ``shift``
==============================================  =====  ===========================

The budgets count from the mean clock arrival at the macro's
registers, so the chip's clock must reach ``clk`` with the latency that the
Liberty view gives.

4 Clock, reset and modes
========================

``clk`` runs at 1.1 GHz (0.909 ns) in mode ``func`` and at up to 100 MHz in
mode ``shift``, with ``scan_en`` at 1. The 1.2 GHz grade runs ``clk`` at
0.833 ns in mode ``func`` (section 2). ``rst_n`` is asynchronous at the
pin and must stay low for at least 8 cycles of a running clock. After a scan
shift a reset must follow before functional use.

5 Scan
======

The macro has 148 scan chains, each at most 500 flops long, between
``scan_in[k]`` and ``scan_out[k]``. Chains 0 to 127 lie in the tiles (chain
8 *t* + *j* is chain *j* of logical tile *t*) and chains 128 to 147 in the
top. Every stage inverts, because the scan flops have only an inverted
output. The order of the flops along a chain follows the clock tree
(Combahee-CORR Specification, section 8), so it can differ from one
release to the next; the chains' ports and lengths stay the same.

6 Power
=======

The static IR drop limit of 3% per rail is shared as 1.0% inside the tile
and 2.0% in the top's grid, so the chip's grid must deliver the supply at
the M9 pins with no further drop counted against the macro. Each SRAM is
taken at 3 mW. Power figures come from the sign-off runs at SS with the
sustained workload's activity, and are recorded in ``runs/``.

6.1 Bumps
---------

The top's drop is judged with the supply fed through flip-chip bumps, and
the chip must feed the macro at least as well. The requirement on the chip:

=========================  =====================================================
Item                       Requirement
=========================  =====================================================
Bump array                 one square array for each rail, pitch 50 um or less
Rails against each other   the VSS array half a pitch off the VDD array in x and y
Pad                        16 um square or larger, joined to every M9 strap of its
                           rail that lies under it, at least over the pad's centre
Alignment                  any: the macro is judged at four alignments, below
=========================  =====================================================

The macro's M9 straps are 2.0 um wide, alternate VDD and VSS every 3 um,
and run north to south over the whole core, so a 16 um pad covers two or
three straps of its rail. In the 1.2 GHz grade they are 4.0 um wide and
alternate every 5 um, so a pad covers two straps of its rail. In the
analysis each such strap is fed at one point under the pad's centre; bumps
whose centre falls outside the die feed nothing.

The nominal alignment puts VDD bumps at (25 + 50 *i*, 25 + 50 *j*) um and
VSS bumps at (50 + 50 *i*, 50 + 50 *j*) um from the macro's lower left
corner. ``make ir-alignments`` runs the sign-off command's IR check with
the array shifted by half a pitch in x, in y and in both, and the whole
sign-off run covers the nominal one. The worst drops of each alignment are
recorded in ``runs/`` with the run that made them.
