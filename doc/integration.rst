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
into ``build/handoff/LEVEL/``. Nothing in the table is committed. Release
1.1 is commit ``526b2e0``; its views come from run 012 (``runs/``), that
commit's ``make signoff`` and ``make handoff`` from a clean checkout, for
both ``corr_tile`` and ``corr_top``. Release 1.0 (commit ``9c28212``, run
009) has the same pins, outline and constraints; release 1.1 differs in
its clock tree, hold-repair cells and scan chain order inside the macro.

=====================  =========================  ==========  ====================================================
View                   File in                    Corner      Source (run 012, commit ``526b2e0``)
                       ``build/handoff/LEVEL/``
=====================  =========================  ==========  ====================================================
GDS                    ``6_final.gds``            none        the recovered layout, ``build/eco/LEVEL``
LEF abstract           ``LEVEL.lef``              none        written from the recovered layout
Liberty, SS            ``LEVEL_SS.lib``           SS          written from the recovered layout, SS alone
Liberty, FF            ``LEVEL_FF.lib``           FF          written from the recovered layout, FF alone
Netlist                ``LEVEL.v``                none        the recovered level's sign-off run
Parasitics, SS         ``LEVEL_SS.spef``          SS          the recovered level's sign-off run (its extraction)
Parasitics, FF         ``LEVEL_FF.spef``          FF          the recovered level's sign-off run (its extraction)
Constraints by mode    ``LEVEL.func.sdc``,        all         ``constraints/``, modes ``func`` and ``shift``
                       ``LEVEL.shift.sdc``
=====================  =========================  ==========  ====================================================

The Liberty views' timing is at the sign-off corners (SS: 0.63 V, 100 C;
FF: 0.77 V, 0 C, as the kit's libraries give them); the Vt records' leakage
is at TT. The parasitics at SS and FF are the same file: the kit has one
set of RC rules, which serves the slow and the fast corner alike.

The Vt mix and leakage records of both levels, before and after the
recovery, are gathered into ``build/handoff/vt_records/closed`` (``make
vt-mix`` on the closed levels' extraction runs) and
``build/handoff/vt_records/recovered`` (``make vt-mix-vt`` on the recovered
levels' sign-off runs), with leakage at TT; ``vt_records/summary.txt``
adds the slacks at SS and FF in both modes before and after, and the
recovered top's flat timing. Run 012 in ``runs/`` gives their figures.

Each Liberty view is written in a session of its own with one corner loaded,
from the constraints without ``set_driving_cell``, so that its hold arcs
carry the fast corner's delays. The top's views see the tiles through the
recovered tile's own views, so the top's arcs through a tile rest on an
abstract of it and are estimates against flat timing; ``make flat-timing``
times the top flat with the tiles' own netlists and parasitics. The SRAM
views of the platform are typical only, so every figure that rests on them
(the SRAM pins' slacks, the register files' 3 mW) is an estimate.

2 Pins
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

The budgets count from the mean clock arrival at the macro's port
registers, so the chip's clock must reach ``clk`` with the latency that the
Liberty view gives.

3 Clock, reset and modes
========================

``clk`` runs at 1.1 GHz (0.909 ns) in mode ``func`` and at up to 100 MHz in
mode ``shift``, with ``scan_en`` at 1. The 1.2 GHz grade runs ``clk`` at
0.833 ns in mode ``func`` with the same pins, outline and budgets; its
four configurations are signed off (run 017) and it has no hand-off views
yet. ``rst_n`` is asynchronous at the pin
and must stay low for at least 8 cycles of a running clock. After a scan
shift a reset must follow before functional use.

4 Scan
======

The macro has 148 scan chains, each at most 500 flops long, between
``scan_in[k]`` and ``scan_out[k]``. Chains 0 to 127 lie in the tiles (chain
8 *t* + *j* is chain *j* of logical tile *t*) and chains 128 to 147 in the
top. Every stage inverts, because the scan flops have only an inverted
output. The order of the flops along a chain follows the clock tree
(Combahee-CORR Specification, section 8), so it can differ from one
release to the next; the chains' ports and lengths stay the same.

5 Power
=======

The static IR drop limit of 3% per rail is shared as 1.0% inside the tile
and 2.0% in the top's grid, so the chip's grid must deliver the supply at
the M9 pins with no further drop counted against the macro. Each SRAM is
taken at 3 mW. Power figures come from the sign-off runs at SS with the
sustained workload's activity, and are recorded in ``runs/``.

5.1 Bumps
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
