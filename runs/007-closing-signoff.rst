====================================================
007 Closing sign-off of the frozen design, clean run
====================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was run once in a fresh
clone of commit ``6853a2a``, with an empty build folder and no other
sign-off run of the top on the machine. It rebuilt the tile from its RTL
to GDS and views, ran the tile's whole sign-off beside the top's synthesis
and layout, ran the top's whole sign-off with three checks at once, and
then the project's own checks on the two routed levels, the bump
alignments among them. The RTL is the frozen RTL of commit ``adf4072``.

The verdicts::

    SIGNOFF PASS corr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS corr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's whole run took 114 minutes with three checks at once, most of
them in the DRC deck, which ran on 402 of the die's 2,009 windows; the
tile's run took 10 minutes with eight, its deck on 36 of its 72 windows.
The other windows are not checked, and the kit has no antenna rules.

The top's levels check read the tile's run of this same ``make signoff``,
``build/signoff/corr_tile/report.json``, which the top's configuration now
names for the tile. Excerpts of both reports are in ``signoff/reports/``
and the rows of ``runs/signoff.csv`` come from this run.

The project's own checks then ran on the two routed levels of this run
and all passed: flat timing of the top with the sixteen tiles' own
netlists and parasitics at SS and FF in both modes (worst setup +39.5 ps,
worst hold +4.5 ps at FF); the scan shift of 156 chains, the tile's 8 in
the tile alone (418 or 419 flops) and the top's 148 through its ports, 128
of them through the tiles and its own 20, every one of the 3,346 tile and
8,656 top scan flops on a chain; the four-state and two random-start reset
runs with no unknown output; the Vt mix (tile 7.7% SLVT and 59.3% RVT, top
12.2% and 80.8% of cells; typical leakage 22.4 uW and 100.6 uW of own
cells); the clock measures at SS, TT and FF; and the IR drop with the bump
array shifted by half a pitch in x, in y and in both (section 3). ``make
signoff`` ended with status 0 after 146 minutes.

Since the working build had been made from the same commit, the clean
top's final DEF was compared with it and is the same file.

2. Figures
==========

=================================  ==========================  ==========================
Figure                             ``corr_tile``               ``corr_top``
=================================  ==========================  ==========================
Setup WNS, SS, mode func           +39.9 ps                    +39.7 ps
Hold WNS, worst corner             +13.0 ps (FF)               +10.5 ps (FF)
Die                                70.416 x 84.240 um          405.216 x 486.000 um
Die area (goal)                    5,931.8 um2 (5,932)         196,935.1 um2 (196,935)
Cells placed (synthesis)           23,267 (21,150)             62,912 (32,393)
Utilization                        59.2%                       55.6%
Wire length                        117,278 um                  1,069,004 um
Router, DRC violations             0, 0                        0, 0
Power at SS, workload              10.65 mW                    366.5 mW
Leakage at SS                      0.176 mW                    2.79 mW
Static IR drop at SS               0.34% (limit 1.0%)          1.49% (limit 2.0%)
Clock latency, skew at SS          177.1 ps, 7.9 ps            490.9 ps, 69.2 ps
=================================  ==========================  ==========================

3. IR drop against the bump array's alignment
=============================================

The top's drop had been judged with one assumed bump array: 50 um pitch on
each rail, VSS half a pitch off VDD in both axes, a 16 um pad feeding one
point on each M9 strap of its rail under its centre. ``make
ir-alignments`` now writes that array shifted by half a pitch in x, in y
and in both (``scripts/bump_sources.py``), and runs the sign-off command's
ir check on each. On the layout of run 005 the x alignment failed: 2.21%
on VSS at the south-east register file ``g_bank[14]``, against the top's
2.0%.

Where the drop lay: the north and south strips draw the most current per
area, and with a rail's bump row half a pitch inside the die's south edge
the strip's current runs up to 50 um along it. A trial with each pad
feeding its straps along the pad's whole length in place of one point gave
1.24% for the same alignment, so most of the drop sat where a bump's
current crowds into the few points under its pad, and where no M8 strap of
the rail lay under a point the current had to run along the M9 strap to the
next one, up to 6 um away. Three grids were tried, each through the whole
top flow and the sign-off ir check:

#. M7 pairs every 2.7 um across the north and south strips, in place of
   every 10.8 um (M7 carried about 2% of its tracks in signals there), with
   vias to the M6 and M8 straps they cross.
#. As 1, with the M8 and M9 straps 0.96 um wide at 0.5 um spacing, the same
   two thirds of the layer, so that a pad covers five or six straps of its
   rail. Each feed point then met only half the metal, and the drop grew.
#. As 1, with only the M8 straps 0.96 um wide at 0.5 um spacing: no gap
   between a rail's M8 straps is wider than 2 um, so an M8 strap of the
   rail runs under every feed point. This grid is kept.

Static drop at SS on the workload, in % of 0.63 V, worst of each rail
(VDD / VSS):

=========  ===========  ===========  ===========  ===========
Alignment  Run 005      Grid 1       Grid 2       Grid 3, kept
=========  ===========  ===========  ===========  ===========
nominal    1.34 / 1.91  1.32 / 1.83  1.40 / 1.90  1.27 / 1.49
x          1.39 / 2.21  1.45 / 2.07  1.37 / 2.22  1.29 / 1.80
y          1.86 / 1.31  1.70 / 1.41  1.80 / 1.37  1.80 / 1.18
x and y    1.52 / 1.55  1.52 / 1.51  1.49 / 1.29  1.47 / 1.18
=========  ===========  ===========  ===========  ===========

The run 005 column was measured again this session on that layout (run 005
itself read 1.39 / 1.95); the nominal row of grid 3 comes from the whole
sign-off run above and the other rows from ``make ir-alignments`` in the
same ``make signoff``. With grid 3 the worst alignment leaves 0.20% (1.3 mV)
of the 2.0% share. The worst points are the register file at the
south-east corner (VSS, x) and the same register file (VDD, y). The bump
pitch, pad size, rail offset and alignment are stated as a requirement on
the chip in the integration notes (section Power).

Grid 3 changed the top's routed timing a little: setup at SS went from
+14.8 ps (run 005) to +39.7 ps, with the worst path now in a bank rather
than at the sample inputs.

4. Worst paths at sign-off
==========================

From the timing tables of this run (``scripts/worst_paths.py``), mode
``func``. Shift mode has the same hold paths and over 850 ps of setup.

``corr_tile``, setup at SS:

=======  ================================  ==========================================
Slack    Start, end                        What limits it
=======  ================================  ==========================================
+39.9    ``row_q[57]`` to cell (7, 11)     The row sample register drives 20 loads
         ``acc_im[10]``                    through one INVx4 (136 ps), then the
                                           product gate and the 11-bit accumulator's
                                           ripple carry, eight FAx1 stages (365 ps).
+43.4    ``col_q[47]`` to cell (4, 5)      The same shape on a column register and
         ``acc_re[10]``                    the real accumulator.
+44.8    ``col_q[34]`` to cell (5, 4)      As above.
         ``acc_re[10]``
=======  ================================  ==========================================

Next, if these had to improve: a carry-select upper half in the cell's
accumulator, or a copy of each sample register for each half of its row or
column, which halves the broadcast load.

``corr_tile``, hold at FF: +13.0 ps on two scan hops inside cells (``acc_im``
QN to the next flop's SI) and +13.3 ps on ``row_q[42]`` to ``phase[1]`` SI.
These are direct flop-to-flop scan hops that hold repair took to its 10 ps
margin. Next: nothing is needed; a larger hold margin in the flow would add
buffers to every such hop.

``corr_top``, setup at SS:

=======  =================================  ==========================================
Slack    Start, end                         What limits it
=======  =================================  ==========================================
+39.7    ``g_bank[9]`` ``read_address[0]``  The read address also feeds the register
         to ``g_bank[9]`` ``emit``          file's pins, whose 50 ps hold put seven
                                            hold buffers (300 ps) on the net before it
                                            splits to the address compare and emit
                                            logic.
+44.2    tile 14 ``dump_re[0]`` to          The tile's clock to output (367 ps at SS
         ``g_bank[14]`` ``sum[53]``         in its view), two repeaters across the
                                            channel mouth, then the bank's 64-bit
                                            accumulate with a ripple carry, already in
                                            SLVT.
+52.3    tile 11 ``dump_re[0]`` to          As above.
         ``g_bank[11]`` ``sum[53]``
=======  =================================  ==========================================

Next: for the first, hold buffers placed on the register file's branch
alone (or the register file clocked earlier, section 5) would take the
300 ps off the logic's path; for the others, a carry-select accumulate in
the bank, or the dump registered once more inside the tile's budget.

``corr_top``, hold at FF: +10.5, +12.2 and +12.4 ps on scan hops between
``held`` registers of the heads (``u_head_d_south``, ``u_head_d_north``),
which hold repair took to its 10 ps margin. Next: nothing is needed.

5. Hold buffers
===============

``make hold-buffers`` counts the layout's hold buffers by the pins their
chains end at, following later hold buffers and plain inverters (a scan
flop has only an inverted output). On the top of this run:

=====================================  ========  =======  =========
Class                                  Buffers   Share    Area
=====================================  ========  =======  =========
Register file and SRAM inputs          3,836     41.9%    311 um2
Tile inputs                            68        0.7%     6 um2
Scan hops                              1,540     16.8%    121 um2
Output ports                           68        0.7%     5 um2
Other (flops' data, mostly capture)    3,454     37.7%    278 um2
Mixed                                  185       2.0%     15 um2
Total                                  9,151     100%     737 um2
=====================================  ========  =======  =========

The tile has 560: 183 on scan hops and 377 on other paths.

The largest class, 3,836 buffers on 16 register files and the servo SRAM,
about 2.8 on each of some 1,350 address, data and enable pins: the
register file's view asks 50 ps of hold at every corner, and its clock pin
is clocked a little after the registers that launch into it (287.2 ps
against 279.1 ps for the registers at FF, this run's clock measures), so
each input needs about 40 ps at FF more than a flop's clock to output and
its wire give. Clocking the register files some 45 ps earlier than now
would save nearly all of them, about 3,800 cells, 311 um2 and 6% of the
top's placed cells. The cost is 45 ps on the register files' read paths,
whose worst setup slack at SS in this run is +54.5 ps (``g_bank[3]``
``rdata_out[0]`` to ``sum[31]``), so they would keep about 10 ps. The second class, 3,050
buffers on the 512 sample capture registers, comes from the sample inputs'
zero minimum input delay against the capture flops' hold; the platform's
delay cells, barred in the flow, would do each bit's 45 ps with one or two
cells in place of six buffers. Neither change is made: it waits for a power
and area job, and sign-off passes without it.

.. note::

   Correction: the cost above is stated in the wrong direction. Clocking the
   memories earlier costs setup on the paths from registers into the
   memories' input pins, which then capture earlier, and gains hold there.
   The read paths from the memories' outputs gain setup and lose hold, which
   their hold slack at FF (at least 181 ps on this layout) can pay for. Run
   010, "Release 1.0 before hold repair: power and hold cells", gives the
   figures (section 4).

6. Records made to agree
========================

Run 005 said that the top had not been timed flat; run 006 did so on the
same layouts, and run 005 now says so. The scan shift flushes 156 chains:
the tile's 8 in the tile alone and the top's 148 through its ports, 128 of
them through the tiles and its own 20. The README now says this, and what
went unchecked or is estimated: the DRC deck runs on a sample of the die's
windows, the kit has no antenna rules, and figures at the SRAM pins rest on
typical-only views.
