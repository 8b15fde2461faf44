=============================================================
011 Hold-repair recovery: trials of the flow, tile bound set
=============================================================

1. Runs
=======

The flow was changed in three ways, each judged on its own layouts before
the next was added (Combahee-CORR Architecture Plan, section 16):

- Hold repair at both levels may use the kit's delay cells (HB1 to HB4).
  Synthesis and setup repair still keep to the cells of release 1.0
  (``flow/lib/hold_repair.tcl``).
- Each memory clock pin of the top gets a buffer of its own, fed from the
  clock tree above the leaves of the registers that launch into the memory
  (``flow/lib/macro_clock.tcl``).
- The scan chains are reordered after the clock tree, each chain's leaves
  from the latest arrival at FF to the earliest (``flow/lib/scan_order.tcl``).

Each trial ran the tile and the top from their sources to GDS with
``THREADS=8`` in a work tree of its own. The last trial, with all three
changes (the flow of commit ``2a847b4``), then ran the Vt recovery at its
margins of release 1.0, and the sign-off command's ``slack``, ``clocks``,
``electrical`` and ``power`` checks on both recovered levels, with the
project's flat timing, scan shift and clock report on their outputs. Its
layouts are those from which the records of commit ``1293640`` and later
were made.

2. Memory clock
===============

Release 1.0 clocks the memories level with their launching registers, from
18 ps behind to 3 ps ahead of them at FF (run 010). The plan feeds each
memory from the net one level above its launching registers' leaf. The
trials below, with the delay cells free, show why the last one feeds it
two levels above. Offsets are at FF, from the flow's clock report at the
tree (``4_cts_macro_clock.rpt``, placement wires), a positive offset being
a memory clocked ahead of its registers.

=====  ================================  ============  ===========  ===============
Trial  Memory clock buffer               Offset (FF)   Hold cells   Memory class
=====  ================================  ============  ===========  ===============
1      one BUFx4 per memory, one level   -34 to -14    5,774        3,111
       above the leaf
2      one BUFx12f per memory, one       -8 to +3      4,706        2,024
       level above the leaf
3      one BUFx12f per clock pin, two    +11 to +26    2,406        292
       levels above the leaf
=====  ================================  ============  ===========  ===============

A register file's two clock pins load a buffer with about 50 fF. A BUFx4
then took 59 ps at FF, and even a BUFx12f was as slow as the registers'
leaf buffer, so one level above never clocked the memories ahead. Two
levels above with a buffer for each pin gives about one leaf stage of
advance. On the routed and recovered top of the last trial, the clock
report gives these figures:

======================================  ======================  ===============
Memory clock                            Release 1.0 (run 009)   Last trial
======================================  ======================  ===============
Ahead of launching registers, FF (ps)   -18.3 to +3.0           +13.7 to +34.2
Ahead of launching registers, SS (ps)   -29.1 to +5.4           +30.5 to +63.9
Clock pin slew, SS (ps)                 30.7 to 34.6            30.8 to 33.3
Worst hold into the pins, FF (ps)       +13.7                   +19.4
Worst hold from the outputs, FF (ps)    +182.4                  +152.6
Worst setup into the pins, SS (ps)      +327.2                  +409.9
Worst setup from the outputs, SS (ps)   +10.1                   +50.8
======================================  ======================  ===============

The offset moves slack as section 16 of the plan says: paths into the
memories' pins gain hold and lose setup, and the read paths gain setup and
lose hold. Both keep plenty, since the hold cells that no longer sit on the
input pins gave back more setup than the offset took. The port registers'
skew at SS, by the sign-off command's clocks check, is 40.0 ps against its
limit of 45.5 ps (release 1.0: 42.7 ps).

3. Hold-repair cells
====================

The table compares the hold-repair cells (``make hold-buffers``) of
release 1.0 with the last trial's closed levels.

=============================  ===========  =============
Class                          Release 1.0  Last trial
=============================  ===========  =============
``corr_top`` memory inputs     3,836        372
Sample capture registers       3,044        1,375
Other flop inputs              358          102
Other gate inputs              51           5
Scan hops                      1,540        247
Tile inputs                    68           79
Output ports                   68           42
Mixed                          186          34
``corr_top`` total             9,151        2,256 (2,166 delay cells)
``corr_tile`` west inputs      377          194
``corr_tile`` scan hops        183          97
``corr_tile`` total            560          291 (290 delay cells)
=============================  ===========  =============

Hold repair also sized 533 buffers of other steps into delay cells at the
top (420 of them at input ports) and 189 at the tile (all at input ports).
These are not new cells and are listed apart by the count.

The scan reorder took the top's hops that launch from an earlier leaf from
between 50 and 97 per chain to between 14 and 34. The first and last flop of
each chain stay beside its scan ports, so a few such hops remain. In the
tile all leaves arrive within 1.4 ps of each other, and the gain there
comes from grouping each chain's flops by leaf.

The tile's bound is set at 300 hold-repair cells from this trial's 291, and
the top's stays at 4,500.

4. Timing and power of the recovered levels
===========================================

The Vt recovery swapped 4,669 cells in the tile and 7,709 in the top. The
sign-off command's checks on the recovered levels and the project's flat
timing gave:

=============================  ======================  ==============
Figure                         Release 1.0 (run 009)   Last trial
=============================  ======================  ==============
Tile setup SS / hold FF (ps)   +20.0 / +12.7           +20.1 / +13.1
Top setup SS / hold FF (ps)    +9.9 / +10.5            +9.8 / +15.2
Flat setup SS / hold FF (ps)   +9.1 / +4.5             +8.9 / +7.0
Tile inputs, setup SS (ps)     +78.9                   +43.0
Tile power, SS workload (mW)   10.37                   10.23
Tile leakage, SS (mW)          0.1300                  0.1309
Top leakage, SS (mW)           2.376                   2.358
=============================  ======================  ==============

The top's worst setup path is now a capture register into a head
(``u_capture.cap_data[467]`` to ``u_head_d_south.held[58][3]``), at the
recovery's own margin. Release 1.0's worst path, the read address of
``g_bank[9]`` to its ``emit`` logic, no longer carries the seven hold
buffers, and the setup won there was spent by the recovery on slower cells.
The heads' paths into the tiles lost 36 ps of setup at SS to the delay
cells on them (about twice what they give at FF) and keep 43 ps.

The top's power check of this trial read no whole run of the recovered
tile, so it counted the tiles at zero and gave 193.0 mW. With each tile at
its own 10.23 mW the top comes to about 356.7 mW, under release 1.0's
360.4 mW. The release run gives the figure with the tiles' own runs.

5. Open
=======

- The tile's leakage at SS is 0.7% above release 1.0's (0.1309 against
  0.1300 mW), within the tile's own goal of 0.131 mW. The delay cells leak
  less than the buffers they replace, so the rest of the Vt mix after the
  recovery accounts for it.
- The memory feed is two levels above the leaf, not one as planned; the
  offset at FF is about 25 ps on average, not 45, and it already removes
  nine in ten of the memories' hold cells.
