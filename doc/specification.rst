.. ============================================================================
.. specification.rst : architecture, floorplan and clocking
.. ============================================================================

============================
Combahee-CORR Specification
============================

Combahee-CORR is the 64-element three-level complex correlator of a passive
millimetre-wave imaging radiometer. It correlates the I and Q samples of 64
receivers over all 2,016 baselines, and servoes the thresholds of the 128
quantizers that make those samples. It is a hard macro on ASAP7, clocked at
1.1 GHz by one clock, ``clk``, taken from the front end's sample rate. Each
receiver delivers two samples per cycle, so the block takes 2.2 GS/s per
receiver. A second speed grade of the same block runs at 1.2 GHz for a
front end of 2.4 GS/s (section 11).

What the ports show, cycle by cycle, is given in the Combahee-CORR Interface
Specification. This document gives the architecture behind it, the floorplan
and the clocking, with the main sizes and margins derived.

1 Design
========

The block has two levels, listed below.

=============  =========  =============  ================================================
Level          Instances  Planned cells  Contents
=============  =========  =============  ================================================
``corr_tile``  16         21,000         8 x 16 baseline cells, pre-accumulators, read mux
``corr_top``   1          20,000 own     capture, distribution, counters, servo, 16 sum
                                         banks, configuration, status, east output
=============  =========  =============  ================================================

The tile is hardened once and placed sixteen times. Logical tile *t* is the
instance ``g_tile[t].u_tile``. The tiles are identical but for the ``fold``
input, which is tied to 1 in tiles 0 to 3.

2 Pipeline
==========

Every sample bit passes the same registers on its way to every tile, so all
tiles see a pair in the same cycle. The table lists the registers that the
last pair of a window passes, and then its count word, by the edge after the
pair was on the west pins.

====  ============================  =========================================
Edge  Register                      Place
====  ============================  =========================================
1     capture                       west strip, at the ``smp_`` pins
2     distribution head             channel mouth (column 0: west strip)
3     tile input                    ``corr_tile`` west edge
4     pre-accumulator               baseline cell
5     row mux, 16 to 1              east end of each tile row
6     dump, 8 to 1                  ``corr_tile`` east edge
7     bank sum                      beside the bank, in the north or south strip
8     strip merge                   east end of the north or south strip
9     count output                  east strip, at the ``cnt_`` pins
====  ============================  =========================================

A count word leaves 9 cycles after the last pair of its window, against a
limit of 11, so two stages remain in reserve for distribution or merge.

The row mux reads a cell at the same edge at which the cell loads the next
pair, so edge 5 holds the sum that includes the pair of edge 4. The bank read
for edge 7 is issued at edge 6, because its address follows the rotation and
is known ahead. The write-back goes at edge 8. A bank word is revisited only
after 128 cycles, so no forwarding is needed.

3 Tile
======

3.1 Array and fold
------------------

Cell *b* = 16 *r* + *c* sits at row *r* (0 to 7) and column *c* (0 to 15).
A tile takes 8 row receivers on ``row_smp`` and 16 column receivers on
``col_smp``. With ``fold`` = 0, cell (*r*, *c*) correlates row *r* as *x*
with column *c* as *y*. With ``fold`` = 1, cells with *c* > *r* work as
normal, cells with *c* < *r* take column 8 + *c* as *x* and column 8 + *r* as
*y*, and the eight cells with *c* = *r* are idle, their products forced to
zero. A diagonal tile's row receivers are its first eight column receivers,
so the fold covers the group's 120 internal baselines.

Each cell holds two 11-bit pre-accumulators. A cell adds at most 4 in size
per pair, and integrates 128 pairs, so a sum stays within 512 in size.

3.2 Rotation
------------

A 7-bit phase counter runs in every tile. The pair of phase *b* is loaded
into cell *b* in place of being added, and the cell's old sum goes to the
row mux at that edge. The one-hot select for the load is registered, so the
add-and-clear loop is one 11-bit add of a 4-bit increment and a 2:1 choice.
Each cell therefore integrates the 128 pairs of phases *b* to *b* - 1, and
each cycle one cell's sum leaves on the dump port.

The tile's own contract, at its ports, is as follows. Let *y0* be the first
cycle in which the tile's ``rst_n`` is 1 after being 0. The pair on
``row_smp`` and ``col_smp`` in cycle *y0* + *j* has phase *j* mod 128. If the
pair of phase *b* is on the ports in cycle *x*, the sum of the pairs of
cycles *x* - 128 to *x* - 1 in cell *b* is on ``dump_re`` and ``dump_im`` in
cycle *x* + 3. Only the phase counter and its one-hot ring are reset.

3.3 Tile ports and budgets
--------------------------

The tile's ports are listed below. Its inputs are registered at its west
edge and its outputs come from registers at its east edge.

=============  ====  =====  =====
Port           Dir   Width  Edge
=============  ====  =====  =====
``clk``        in    1      west
``rst_n``      in    1      west
``fold``       in    1      west
``row_smp``    in    64     west
``col_smp``    in    128    west
``dump_re``    out   11     east
``dump_im``    out   11     east
``scan_en``    in    1      south
``scan_in``    in    8      south
``scan_out``   out   8      north
=============  ====  =====  =====

The top drives the tile inputs from its distribution heads at the channel
mouths. The farthest tile input lies two tile heights (about 180 um) down its
channel from the head. At a repeated-wire delay of about 1.5 ps/um on M5 and
M7 at the slow corner, with a head's clock-to-output of about 60 ps, the wire
takes about 330 ps. The tile's input budget is therefore 550 ps after the
mean clock arrival, which leaves the top 550 ps and the tile 332 ps less
setup and uncertainty for an input register at its edge. The dump port runs
the same distance back to the bank beside the channel mouth, so the tile's
output budget is also 550 ps before the edge, and the tile keeps 332 ps from
clock to its east pins.

4 Top units
===========

4.1 Capture and distribution
----------------------------

The capture registers sit at the ``smp_`` pins in the west strip. Each array
column has a channel on its west side. The sample bits that the column's
tiles need run east along the north and south strips to the column's channel
mouth, where a head register drives them down the channel to the two nearer
tiles. Column 0's heads sit in the west strip. The reset pipeline delivers
each tile's ``rst_n`` so that the tile's phase equals the pair number modulo
128 (section 3.2), and all tiles start together.

4.2 Sum banks
-------------

Each tile has a bank of 128 words of 64 bits, word *b* holding cell *b*'s
real and imaginary sums. Each cycle the top adds the tile's dump, sign
extended, into the word of the cell that was dumped, or into zero in the
first rotation of a window. In the last rotation of a window the sum goes to
the stream as well. A tile's window closes 128 *t* pairs after the frame
boundary, so a close token passes from tile to tile every 128 cycles. After
reset the top behaves as if a window had closed at pair 0 without a count
block, so every tile's window 0 starts with the first rotation that holds
only counted pairs (tile *t*'s rotation that starts at pair 128 *t*).

4.3 Merge and east output
-------------------------

At most one tile is in its last rotation in any cycle. Each strip ORs its
eight banks' stream words into one merge register at its east end, and the
east strip ORs the two strip merges with the status block into the count
output registers at the ``cnt_`` pins.

4.4 Window control
------------------

A frame counter in the top counts pairs. It judges each strobe against the
window's first frame, counts ignored strobes, counts the window's frames
(saturating at 2\ :sup:`22` - 1) and its sequence number, and issues the close
at the frame boundary. The close starts the bank tokens, the servo's closing
slots, the register update and, 2,056 cycles later, the status block.

4.5 Quantizer counters
----------------------

Each of the 128 quantizers has a +1 counter and a -1 counter of 10 bits,
which count its two samples of every pair. Counter pair *q* is read and
cleared at frame cycle 2 *q*, so neither count exceeds 512. The read goes
through a two-stage mux, 16 to 1 in eight groups and then 8 to 1.

4.6 Servo
---------

The single-port SRAM holds one 64-bit word per quantizer: *e*\ :sub:`off`
(22 bits), *e*\ :sub:`lvl` (22 bits), ``code_hi`` and ``code_lo`` (10 bits
each). The servo reads word *q* in one cycle and writes it back two cycles
later, and the next quantizer's read falls between them, so the SRAM is
busy in every cycle. Configuration accesses to the codes join the access
queue and are served in their quantizer's slot, and never take a slot of
their own. *D*\ (*f*) is computed once per frame from the window's *L*, by
adding *L* to a 7-bit remainder. The arithmetic is given in the Interface
Specification, section 4.

The errors of a slot are 22 bits wide. A frame adds at most 512 to either
error in size, and accumulation stops after frame 4,095, so an error never
exceeds 4,095 x 512 = 2,096,640 in size, within the 22-bit range of
2,097,151. No saturation is needed.

4.7 Configuration, status and replies
-------------------------------------

The packet decoder, the registers, the access queue of 8 entries and the
reply queue of 16 entries are the block's low-activity logic and sit behind
clock gates. The status unit snapshots the window's counts at the close and
sends the header and the replies after the stream.

5 Memories
==========

The block has 17 SRAMs, each behind a wrapper. The platform's views of these
macros are typical-only and ship no usable model, so the project holds its
own behavioural models. The table lists them.

===========  =====  =======================  ===================  =====================
Use          Count  Macro                    Wrapper              Word
===========  =====  =======================  ===================  =====================
sum banks    16     ``fakeregfile_128x64``   ``ram_2p_128x64``    {real, imaginary}
servo state  1      ``fakeram7_128x64``      ``ram_1p_128x64``    {e_off, e_lvl, hi, lo}
===========  =====  =======================  ===================  =====================

Both Liberty views give a clock-to-data of 218 ps and a setup and hold of
50 ps on every input, and take a 10% derate, so figures that rest on them are
estimates. The hold requirement of about 63 ps at FF with uncertainty exceeds
a flop's clock-to-output. Each SRAM clock pin is therefore driven by a clock
buffer of its own, fed two levels above the leaves of the registers that
launch into that SRAM, so the SRAMs are clocked 14 to 34 ps (FF) and 31 to
64 ps (SS) ahead of those registers. Their inputs then need few hold delay
cells, while the read paths keep over 150 ps of hold at FF (run 011).

6 Clocks, resets and modes
==========================

6.1 Clock
---------

``clk`` has a period of 0.909 ns in mode ``func`` and 10 ns in mode
``shift``, where ``scan_en`` is 1. Uncertainty is 27 ps for setup and 8 ps
for hold, with 5% OCV. Setup and hold are timed at SS (0.63 V, 100 C), and
hold also at FF. Power is taken at SS, with the sustained workload's
activity.

6.2 Reset
---------

``rst_n`` is asynchronous at the pin. A two-stage synchronizer behind the
``sync_2ff`` wrapper turns it into a synchronous reset, which one register
stage then distributes to the top's control logic. No flop has an
asynchronous reset, because the ASAP7 scan flops have none. The tiles get
their ``rst_n`` from a further pipeline that aligns their phase.

The minimum reset length is 8 cycles. A reset must reach every control
register at one edge at least. The synchronizer needs two edges to pass the
low level and one more to reach the distribution register, so 3 cycles
would suffice at the top, and the tile's pipeline needs 2 more. The 8 cycles
leave 3 in reserve for a synchronizer that samples the first low cycle late.

6.3 Clock gates
---------------

Clock gates use the ``clock_gate`` wrapper around the ICG cell, with its test
enable on ``scan_en``. They gate the configuration registers, the queues and
the status snapshot. The tile array, the counters, the servo pipeline and the
banks update in every cycle and are not gated.

7 Floorplan, layers and power
=============================

7.1 Tile
--------

The tile's outline is 1.2:1 with west and east as the long edges, and its
standard cells fill 58% of the core. The array lies as 8 rows of 16 cells.
Row buses run east along their rows, and column buses enter at the west edge
and turn into 16 vertical lanes. The row muxes sit at the east end of each
row and the dump stage at the east edge. The tile routes on M1 to M6, with
M1 and M2 rails, straps on M5 and M6, and supply pins on M6.

The outline is derived from the synthesized cell area with each flop counted
at the size of its scan twin, since the swap follows the floorplan. The
first synthesis gives 3,200 um2 of cells with scan, so the core is 5,766 um2
and the tile measures 70.416 x 84.240 um (run 001).

7.2 Top
-------

The top places the 16 tiles in a 4 x 4 array in orientation R0 with plain
channels of 9.984 um, within the limit of 10 um, so that the macros stay on
the 0.048 um track grid. A west strip holds the capture registers, column 0's
heads, the counters, the servo with its SRAM, the decoder and the threshold
port. North and south strips carry the sample buses east to the channel
mouths, hold the heads and the eight banks of the nearer tiles with their
read-add-write logic, and carry the merge bus east. A narrow east strip
holds the final merge and the ``cnt_`` registers. The die is 1.2:1, with
the tiles, the SRAMs and the top's standard cells covering 54% of the core.
With the tile above, the 17 SRAMs and 5,328 um2 of the top's cells, the die
measures 405.216 x 486.000 um (run 002). Its strips are 59.0 um (west),
58.6 um (north), 58.3 um (south) and 32.4 um (east) wide.

Logical tiles are assigned to array columns as below, which keeps each
column's channel to at most 320 distinct sample bits (40 receivers).

=============  ===============  ====================  ===========
Array column   Logical tiles    Receiver groups       Sample bits
=============  ===============  ====================  ===========
A (west)       0, 1, 4, 5       0, 1                  256
B              2, 6, 7, 10      0, 1 (half 0), 2      320
C              3, 8, 9, 12      0, 1 (half 0), 3      320
D (east)       11, 13, 14, 15   1 (half 1), 2, 3      320
=============  ===============  ====================  ===========

Top signals route on M1 to M7, and over the tiles on M7 only. M8 and M9
carry power, and the top's supply pins are on M9. Signal pins sit on M4 and
M6 at the west and east edges and on M5 and M7 at the north and south edges.

7.3 Power
---------

The static IR drop limit of 3% per rail is shared as 1.0% in the tile and
2.0% at the top, because the drops of the two levels add. Each SRAM is taken
at 3 mW.

8 Scan
======

Chains hold at most 500 flops and stay within their partition. The tile has
8 chains and the top 20, and every tile chain has its own ``scan_in`` and
``scan_out`` at the top. Scan flops (SDFH, with an inverted output only, so
every stage inverts) replace plain flops after the floorplan and are
stitched by location after global placement. Once the clock tree is built, each chain is
reordered so that its clock leaves run from the latest arrival at FF to the
earliest, leaves within 10 ps keeping the placement order, and every hop
between leaves launches from the later leaf. The first and last flop of a
chain stay beside its ports. No chain ends on a synchronizer's first stage.

9 Sizing
========

9.1 Plan
--------

The planned sizes are 21,000 cells per tile, 336,000 for the sixteen tiles
and 20,000 at the top, 356,000 in all with 17 SRAMs. Counted unit by unit,
the top comes nearer 27,000 cells.

9.2 First synthesis
-------------------

The first synthesis of the full design at 0.909 ns, at SS with all three Vt
flavours allowed, gives the counts below. The tile's figure is that of its
own synthesis (run 001) and the top's that of the top with the tiles and
SRAMs as black boxes (run 002). The top's units were also synthesized alone,
which gives the split of its cells.

=============================================  ========  =========
Unit                                           Cells     Registers
=============================================  ========  =========
``corr_tile``                                  21,150    3,346
``corr_top``, own cells                        32,426    8,656
of which quantizer counters and read mux       12,357    2,868
of which servo                                 1,680
of which configuration and access queue        1,837
of which reply queue                           2,154
of which status                                377
of which capture, heads, banks, window, east   14,021
Whole block, 16 tiles and the top              370,826   62,192
=============================================  ========  =========

The whole block comes to 4% over the planned 356,000 cells. The tile is
within 1% of its estimate. The top is 62% over its estimate of 20,000, and
most of the difference lies in the quantizer counters: 2,560 counter bits,
each with its increment logic and an inverter, because the kit's flops have
only an inverted output. The planned size of the top is therefore corrected
to 32,500 cells, and the die follows from the measured areas (section 7).

9.3 Pre-accumulator interval
----------------------------

The interval stays at 128 cycles. At 256 cycles every pre-accumulator would
grow to 12 bits, which adds 4,096 flops and their adders across the sixteen
tiles, while the top would save only half its 16 bank adders and keep the
same SRAM count. The block would then move further from 356,000 cells, not
nearer.

10 RTL freeze
=============

The RTL is frozen at commit ``adf4072``. The first full pass took both
levels to GDS and through the sign-off command (runs 004 and 005), and none
of its findings called for an RTL change. From freeze on, an RTL change
needs a reason from a report, a review or a failing test, and continuous
integration also measures coverage.

The measured areas at freeze are listed below.

==============================================  ================  ==============================
Quantity                                        Area (um2)        Source
==============================================  ================  ==============================
Tile standard cells with scan and taps          3,343             placed tile, run 001
Tile core at 58%                                5,766             run 001
Tile outline, 70.416 x 84.240 um                5,932             run 001
Sixteen tile outlines                           94,910
Sixteen sum banks and the servo SRAM            4,855             macro outlines
Top standard cells with scan (synthesis)        5,328             run 002
Top core at 54%                                 195,015           403.056 x 483.840 um
Die, 405.216 x 486.000 um at 1.2:1              196,935
==============================================  ================  ==============================

The die area is therefore 196,935 um2. After routing the top's standard
cells grow to 7,930 um2, with the clock tree, the hold buffers at the SRAMs
and the repeaters in the channels, and the core is 55.6% covered.

11 Speed grade of 1.2 GHz
=========================

11.1 Grade
----------

A second speed grade of the block serves a front end that samples at
2.4 GS/s. Its ``clk`` runs at 1.2 GHz (0.833 ns) in mode ``func`` and at
10 ns in mode ``shift``. The function is that of sections 1 to 10 cycle for
cycle at every port, so one testbench with its cases serves both grades and
the count words leave 9 cycles (7.5 ns) after their window's last pair.
The ports keep their delays (360 ps in, 450 ps and 400 ps out), since the
neighbours' own timing does not change, and the kit, layers, uncertainties,
IR shares, Vt limits and scan rules are those of the 1.1 GHz grade, which
stays the default build. The differences are listed below.

================================  ==========================  ==============================
Item                              1.1 GHz grade               1.2 GHz grade
================================  ==========================  ==============================
``clk`` in mode ``func``          0.909 ns                    0.833 ns
Build                             ``make``                    ``make GRADE=1200``
Build folder                      ``build/``                  ``build/grade_1200/``
Sign-off configurations           ``corr_tile``,              ``corr_tile_1200``,
                                  ``corr_top`` and ``_vt``    ``corr_top_1200`` and ``_vt``
Top clock                         tree from the pin           placed trunk with taps
                                                              (section 11.4)
Memory clock buffers              beside the clock pin        where the grid feeds both
                                                              rails
M9 straps of the top              2.0 um at a 6 um pitch      4.0 um at a 10 um pitch
Vt recovery of the tile           every logic cell a          the dump outputs' drivers
                                  candidate                   kept (section 11.5)
Tile's minimum input delays       0 ps                        17, 11 and 19 ps on
                                                              ``row_smp``, ``col_smp``,
                                                              ``rst_n`` (section 11.5)
Power goal of the recovered top   none                        400 mW at SS
================================  ==========================  ==============================

The constraints of both modes take the mission period, and with it the
bound on ``rst_n``, from ``CLK_PERIOD_PS``, which make and each sign-off
configuration's modes set per grade.

11.2 Budgets
------------

From the port registers' mean clock arrival, the outputs keep 833 - 450 -
27 = 356 ps (``thr_``) and 833 - 400 - 27 = 406 ps (``cnt_``) at SS, and
the inputs 833 - 360 - 27 = 446 ps less the capture registers' setup time.
The registers on port paths must lie within 5% of the period of their mean
arrival, 41.7 ps. The tile's own port budgets stay at 550 ps each way,
and its minimum input delays are set per port group (section 11.5).

The power goal of the recovered top is 400 mW at SS with the workload.
Release 1.1's 356.7 mW, less its 2.4 mW of leakage and the 51 mW taken
for the 17 SRAMs, scales with the clock to 331 mW, which gives 384 mW in
all, and the rest is left for the clock trunk, repeaters and low-Vt
leakage. The top's drop of 1.79% at the worst bump alignment scales to
about 2.0% at 400 mW, the top's whole share, so the grade's M9 straps are
wider.

11.3 Outline
------------

Synthesized at 0.833 ns, the tile has 21,298 cells of 2,955.9 um2 (1.1 GHz:
21,150 and 2,956.2 um2) and the top's own cells take 5,337 um2 with scan
(5,313 um2), so both fit the outline of the 1.1 GHz grade at 58% and 54%
(run 013). The grade keeps that outline, and integration has one footprint
for both grades: the tile is 70.416 x 84.240 um (5,932 um2) and the die
405.216 x 486.000 um (196,935 um2).

11.4 Clock at the top
---------------------

The grade's top is clocked over a placed trunk (``flow/lib/clock_trunk.tcl``).
BUFx16f buffers on the row grid carry ``clk`` from its west pin along the
channel between array rows that is nearest the pin, and then as an H over
the four column channels, with the same length and number of buffers to
every column end. Taps hang from the trunk: one for each tile beside its
clock pin, one for each column for the registers in its channel, one for
each group of at most 400 registers outside the array, and one for the
eight clock gates. The tree builder makes only the leaves below the taps.
After the memories' own clock buffers are in, every branch is brought to
the latest branch's mean register arrival at SS by delay buffers beside
it, a tile counted at its clock pin plus its own tree delay from its slow
view, and the tree's cells are then fixed in place. The port registers
hang on the taps of their strips like any other register.

The table gives the arrival at the top's 8,656 registers on the routed top
(sign-off extraction), for the grade's stock tree (run 013) and its trunk
(run 014).

=============================================  =====================  =====================
Figure                                         Stock tree (run 013)   Trunk (run 014)
=============================================  =====================  =====================
Insertion delay at SS, mean (ps)               528.4                  610.0
Spread of the registers at SS (ps)             508.7 to 544.8         577.5 to 658.2
Insertion delay at FF, mean (ps)               287.6                  351.6
Spread of the registers at FF (ps)             277.1 to 312.9         332.4 to 386.2
Port registers from their mean, SS / FF (ps)   11.8 / 23.4            19.7 / 22.4
Tiles' clock pins at SS, mean (ps)             397.7                  470.2
Memories ahead of their registers, FF (ps)     9.9 to 23.4            4.8 to 20.1
=============================================  =====================  =====================

Release 1.1's stock tree at 0.909 ns has an insertion delay of 518.7 ps
and a skew of 81.9 ps at SS. The trunk is balanced on placement estimates
and lifts every branch to the latest one, the far ends of the north and
south strips, so its insertion delay is about 80 ps higher than the stock
tree's.

The grade keeps this trunk. A trial (run 016) built the stock tree with
the grade's present flow, and a reworked trunk whose sites were held
before global placement and whose taps were balanced to the branches'
mean on the global routes. The table compares them with the sign-off
command's figures where it measured them.

==================================  ==================  ==================  ==================
Figure                              Stock tree          Reworked trunk      Trunk (run 017)
==================================  ==================  ==================  ==================
Hold-repair cells of the top        4,946               3,072               4,290
of which on the tiles' inputs       1,460               25                  37
Port registers from their mean, SS  17.1 ps             67.4 ps             30.6 ps
Insertion delay at SS               529.4 ps            494.1 ps            593.1 ps
Clock skew at SS                    38.7 ps             121.0 ps            69.2 ps
Memories ahead at FF, least         10.1 ps             6.6 ps              3.1 ps
Clock power, SS, default activity   6.41 mW             8.13 mW             not compared
==================================  ==================  ==================  ==================

The stock tree clocks the tiles' input registers 11 ps after the heads at
FF, so the top needs 1,460 hold-repair cells on the tiles' inputs and
4,946 in all, over the bound of 4,500, and the tile could not take its
minimum input delays of section 11.5. The reworked trunk's taps in the
east halves of the north and south strips sit two feed repeaters from
the H's end, and balancing to the mean leaves the port registers 67.4 ps
apart, which fails the sign-off command's port-register limit. The trunk
of this section meets both, and its insertion delay, spread and memory
lead are the grade's open weaknesses.

11.5 Tiles' clock offset and input delays
-----------------------------------------

The tile's registers sit behind its one clock pin, so their clock offset S
from the top's registers moves slack between the heads' paths into the
tiles and the tiles' dumps into the bank sums. Flat timing of the grade's
closed levels (run 017, OpenSTA) gives:

==============================================  ===============  ===============
Figure                                          SS               FF
==============================================  ===============  ===============
Tile input registers after the heads (ps)       0.6              -7.1
Heads into the tiles, worst slack (ps)          +123.8 setup     +28.3 hold
Tile dump registers after the bank sums (ps)    1.6              -9.5
Dumps into the bank sums, worst slack (ps)      +45.3 setup      +33.4 hold
==============================================  ===============  ===============

The trunk clocks the tiles a few picoseconds ahead of the heads at FF, so
the top's data reaches the tiles' pins after the tiles' own mean clock
arrival, by an amount that differs by port group. The tile's SDC takes
each group's minimum input delay from the earliest arrival over the
sixteen tiles at FF in the grade's first full pass (run 014), less 5 ps,
in both modes. ``fold`` is tied at the top, and the scan inputs reach the
tiles about at their mean, so both keep 0 ps. The table gives the SDC's
values and the flat arrivals on the grade's layouts, each tile's pins
against that tile's own mean register clock, and the worst hold through
each group, both from the router's timer, since OpenSTA keeps no arrival
at the tiles' pins. Flat hold as a whole meets in both timers.

===========  ========  =======================  =======================  ==================
Group        Tile SDC  Earliest, run 014 at FF  Earliest, run 017 at FF  Flat hold, run 017
===========  ========  =======================  =======================  ==================
``row_smp``  17 ps     22.3 ps                  14.3 ps                  +28.3 ps
``col_smp``  11 ps     16.2 ps                  19.3 ps                  +46.6 ps
``rst_n``    19 ps     24.4 ps                  35.4 ps                  +60.9 ps
``scan_in``  0 ps      0.4 ps                   -5.0 ps                  +25.9 ps
``fold``     0 ps      tied                     tied                     none
===========  ========  =======================  =======================  ==================

The tile closes hold with 15 ps of margin beyond these delays, and the
top's hold repair times the tiles' pins against the tiles' views, so
flat hold through the pins decides, and an arrival a few picoseconds
under the tile's assumption is absorbed there. Run 014 gave the earliest
input as 2.4 ps after the tiles' mean clock; that figure was taken at the
tiles' input cells against the input registers' own mean, which the
tile's tree reaches about 20 ps after the tile's mean, and it included
the scan inputs. With 0 ps the tile placed 205 hold-repair cells on its
west inputs; with the values above it places 141, and 284 in all against
its bound of 300.

The dump side is the one that binds at SS, and the tile's Vt recovery
leaves the drivers of its dump outputs alone in this grade, since
recovered they reached the bank sums 20 to 50 ps later (run 013).

11.6 RTL and outline freeze
---------------------------

The grade's RTL and outline are frozen after its first full pass (run 014).
The RTL is that of the 1.1 GHz grade, unchanged since commit ``adf4072``,
since no report of the trial or the full pass called for a change. The
outline is that of section 11.3: the die is 405.216 x 486.000 um, an area
of 196,935 um2, and the tile 70.416 x 84.240 um, 5,932 um2, measured in
runs 013 and 014. From this freeze on, an RTL change for the grade needs a
reason from a report, a review or a failing test, and either leaves the
1.1 GHz grade's netlists unchanged or is carried through that grade too.

12 ECO-ready base
=================

From release 1.3 on, both grades are built on one base that a later change
of function can reach by metal only. Each level holds clusters of spare
cells and the top holds 32 revision cells, and every pin stands where a
committed plan puts it, so that both grades share one footprint. The RTL,
pipeline, outline, regions, clock structure and margins stay as in
sections 10 and 11.

12.1 Pin plan
-------------

Each level's pins come from its plan, ``flow/corr_tile/pin_plan.txt`` and
``flow/corr_top/pin_plan.txt``, which ``scripts/pin_plan.py`` wrote from the
closed layouts of release 1.1 (run 012). A plan line gives a pin's name,
layer, edge, centre and size, and the floorplan places every pin from it in
place of the pin placer. The plans hold the following pins.

=============  =====  =====  =====  =====  =====  =====  =====  =====  =====
Level          Pins   M4 W   M4 E   M5 S   M5 N   M6 W   M6 E   M7 S   M7 N
=============  =====  =====  =====  =====  =====  =====  =====  =====  =====
``corr_tile``  234    195    22     9      8      0      0      0      0
``corr_top``   940    342    40     93     95     234    27     56     53
=============  =====  =====  =====  =====  =====  =====  =====  =====  =====

The top's own 20 chains keep the pins that release 1.1 gave them beside
their end flops. Chain *k* is still cut from the top's flops as the *k*-th
stripe from the west, and its planned ``scan_in[128+k]`` and
``scan_out[128+k]`` lie in that order too, so the stitch starts and ends
each chain at its planned pins and no pin moves after stitching.

``make pin-plan-check`` compares the pins and outline of every closed and
recovered layout, and of the tile's and the recovered top's abstracts, with
the plan, and fails on any pin missing, added or moved. It runs in
``make signoff`` for both grades, and CI holds the placed tile and top of
both grades to their plans.

12.2 Spare cells
----------------

A cluster holds the cells below, all RVT, with a TIEHI and a TIELO of its
own. Every input is tied: the NAND2 and AOI22 inputs high, the rest low,
so that both tie cells drive loads. The flops' clock and data pins are
tied low, their outputs and those of the gates are open, and they are on
no scan chain.

=======  ========  =====  ============
Kind     Master    Count  Inputs
=======  ========  =====  ============
inv      INVx2     2      low
nand2    NAND2x1   2      high
nor2     NOR2x1    2      low
aoi22    AOI22x1   1      high
oai22    OAI22x1   1      low
xor2     XOR2x1    1      low
buf      BUFx4     1      low
dff      DFFHQNx1  2      low (CLK, D)
=======  ========  =====  ============

Clusters are created after global placement on a grid over the level's
core. Each grid cell's half diagonal is at most the reach less 2.5 um,
which a cluster spreads over when legalized. A grid cell with no free area
gets no cluster, a centre inside a macro or its 2 um halo moves to the
nearest free point, and any free point still out of reach gets a cluster
of its own. The spares are legalized once, while the channels are still
free of repair buffers, and then kept in place. The gates and tie cells are
kept from removal, resizing and buffering. The flops are left free of that,
since a kept flop stops the tree builder.

The reach is the distance from a cell's centre to the nearest spare of each
kind. Every standard cell of the level's own logic lies within it. The
table gives the 1.1 GHz grade's figures (run 019); the 1.2 GHz grade has
the same clusters.

=============  =====  ========  ================  ==========================
Level          Reach  Clusters  Spare cells       Area
=============  =====  ========  ================  ==========================
``corr_tile``  25 um  6         84                10.2 um2, 0.3% of the cells
``corr_top``   40 um  75        1,162             138.4 um2, 1.8% of the own cells
=============  =====  ========  ================  ==========================

Four of the top's clusters stand beside the configuration decoder and the
reply queue and are sized from the revision register's patch, which is
synthesized onto spare kinds before the base is frozen (make
revision-count). The patch takes 32 OAI22, 5 NAND2, 3 NOR2 and 14
inverters in the 1.1 GHz grade and 26 in the 1.2 GHz grade
(``eco/revision/patch_count.txt`` holds the larger). Each of the four holds
14 INVx2, 3 NAND2x1, 2 NOR2x1, 1 AOI22x1, 16 OAI22x1, 1 XOR2x1, 1 BUFx4 and
2 DFFHQNx1, so that they alone hold twice the patch and more than four
flops.

The spare flops are the only registers whose clocks the timers see tied, so
the stage checks (``flow/lib/check_stage.tcl``) accept exactly those as
unclocked and fail on any other. The hold-repair count leaves spares and
revision cells out and says how many, the Vt mix counts them, the scan
report lists the spare flops as outside the chains, and the cell counts,
utilization, power and leakage include them, with their leakage given
apart by ``make spare-leakage``.

``make spare-check`` reads both levels' finished layouts and fails on a
hole in the reach, a spare input off its cluster's tie nets, a spare output
on a net, near clusters short of twice the patch, and any spare or revision
cell whose master or place differs from the placed stage.

12.3 Revision cells
-------------------

Beside the configuration decoder and the reply queue, at the centre of
their cells, stand 32 revision cells in four rows of eight. Each is a
TIEHIx1 and a TIELOx1 side by side with both outputs open, kept and placed
like the spares. A later metal-only change connects one of the pair to each
bit of a register value, and a change of that value moves one connection
per changed bit.
