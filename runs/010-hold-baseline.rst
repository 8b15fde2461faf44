========================================================
010 Release 1.0 before hold repair: power and hold cells
========================================================

1. Run
======

This record measures release 1.0 (commit ``9c28212``) on the layouts of
run 009, before any change of the flow, as the baseline of the hold-repair
work. No layout was built.

The sign-off command's power check was run alone on each recovered level,
in a clone of ``9c28212`` whose build folder held the outputs of run 009::

    signoff run signoff/corr_tile_vt.toml -j 4 --only power -v --out <folder>
    signoff run signoff/corr_top_vt.toml -j 4 --only power -v --out <folder>

The DEFs that both runs read have the checksums of run 009's recovered
levels, and the top counted each tile with the recovered tile's whole
sign-off of run 009. The power check passed at both levels, with every pin
annotated (90,579 in the tile, 199,311 in the top), in 345 s and 203 s. A
run limited to one check signs nothing off, so both ended PARTIAL::

    SIGNOFF PARTIAL corr_tile_vt (not signed off): 1 passed; not run: lock, design, bench, ...
    SIGNOFF PARTIAL corr_top_vt (not signed off): 1 passed; not run: lock, design, bench, ...

``make hold-buffers`` then counted the hold-repair cells with
``scripts/hold_buffers.py`` of commit ``260374c``, on the closed levels of
run 009. The count holds for the recovered levels too. The recovery swaps
masters of one footprint, and the frozen check of run 009 found placement
and logic unchanged, with no cell added, removed or moved. Each hold cell
therefore keeps its name, its chain and its area. The target ended with
status 1, since the top is over the bound that commit ``260374c`` set for
the hold-repair work (section 3).

The hold slack of the memories' read paths (section 4) was measured in a
timing session of OpenROAD on the closed top's extraction run of run 009,
with the SDC of mode ``func`` at FF and SS. The session gives the same
worst slacks as that extraction run (setup +39.7 ps at SS and +291.5 ps at
FF, hold +10.5 ps at FF and +33.3 ps at SS).

2. Power at SS with the workload
================================

The figures below are those of the two power runs, in mW at SS in mode
``func``, on the case ``workload`` (clock at 0.909 ns, 10,498 ns long).

==============  ==================  ==================
Group           ``corr_tile_vt``    ``corr_top_vt``
==============  ==================  ==================
Total           10.37               360.38
Clock           1.50                5.26
Sequential      4.50                11.18
Combinational   4.37                26.86
Macro           0                   317.07
Internal        6.22                117.98
Switching       4.02                23.13
Leakage         0.130               2.376
==============  ==================  ==================

Clock, sequential, combinational and macro add up to the total at both
levels. Internal, switching and leakage add up to the total in the tile
only. In the top they add up to 143.48 mW, which is the power of the
top's own cells (43.31 mW) and of the 17 SRAMs from their Liberty
(100.17 mW). The tiles and the configuration's
addition for the SRAMs appear in the macro group alone, so the top's
leakage of 2.376 mW does not include the tiles' 16 x 0.130 mW.

The macro group of the top is made of four parts, taken from the run's
per-instance table (``power/instances.tsv``) and the notes of its log.

==============================  =========  ============  ========  ==========================================
Part                            Instances  Each (mW)     Sum (mW)  Source
==============================  =========  ============  ========  ==========================================
``corr_tile``                   16         10.37         165.90    The recovered tile's run. The tiles
                                                                   read 0 in the per-instance table.
``fakeregfile_128x64``          16         6.06 to 6.08  97.06     Liberty (internal 5.92, leakage 0.129)
``fakeram7_128x64`` (servo)     1          3.11          3.11      Liberty (internal 2.97, leakage 0.129)
Added to each SRAM              17         3.00          51.00     The configuration's setting ``macro_mw``
Macro group                                              317.07
==============================  =========  ============  ========  ==========================================

The log notes it for the tiles::

    note: each corr_tile counts with the 10.37 mW of its own run

The setting ``macro_mw`` is in the ``[power]`` section of
``signoff/corr_top.limits.toml``, which ``signoff/corr_top_vt.toml``
includes. The register files' and the SRAM's figures are estimates, because
the SRAM views are typical only and the power run knows no more of them
than the Liberty and this setting state.

3. Hold-repair cells
====================

The count takes every cell named ``hold<N>``, buffers and the kit's hold
delay cells alike, and puts each chain in a class by the pins it ends at
and the point it starts from. Areas are in um2. The top holds 9,151 cells
of 737 um2, 14.5% of its 62,912 placed cells, all of them buffers.

==============================  =======  ===========  =====  ======  =====  ============================
Class                           Buffers  Delay cells  Total  Share   Area   Chains start at
==============================  =======  ===========  =====  ======  =====  ============================
Register file and SRAM inputs   3,836    0            3,836  41.9%   311.3  register 3,836
Sample capture registers        3,044    0            3,044  33.3%   246.8  input port 3,044
Other flop inputs               358      0            358    3.9%    27.6   gate 197, register 161
Other gate inputs               51       0            51     0.6%    4.0    register 46, gate 5
Scan hops                       1,540    0            1,540  16.8%   120.7  register 1,459, input port 81
Tile inputs                     68       0            68     0.7%    5.8    input port 68
Output ports                    68       0            68     0.7%    5.3    register 68
Mixed                           186      0            186    2.0%    15.3   register 186
Total                           9,151    0            9,151  100.0%  736.9
==============================  =======  ===========  =====  ======  =====  ============================

Of the memory inputs, 3,639 cells are at the register files in
``g_bank[*]`` and 197 at the servo SRAM in ``u_control``. The scan hops are
mostly in ``u_control`` (824) and ``g_bank[*]`` (213).

The tile holds 560 cells of 45.8 um2, 2.4% of its 23,267 placed cells.

==============================  =======  ===========  =====  ======  =====  ============================
Class                           Buffers  Delay cells  Total  Share   Area   Chains start at
==============================  =======  ===========  =====  ======  =====  ============================
West inputs                     377      0            377    67.3%   32.0   input port 377
Scan hops                       183      0            183    32.7%   13.8   register 164, input port 19
Other                           0        0            0      0.0%    0.0
Total                           560      0            560    100.0%  45.8
==============================  =======  ===========  =====  ======  =====  ============================

The 16 tiles hold 16 x 560 = 8,960 more (732 um2), so the macro holds
18,111 hold-repair cells in all. The count's check reads::

    FAIL 9151 hold cells in corr_top (buffers 9151, delay cells 0, other masters 0), over the bound of 4500
    PASS 560 hold cells in corr_tile (buffers 560, delay cells 0, other masters 0), bound 560

The script differs from the one behind the table of run 007 in two ways.
The sample capture registers now have a class of their own, 3,044 chains
that start at the ``smp_*`` input ports and are traced back through the
ports' input buffers. The class "other" is split into flop inputs and gate
inputs, and one cell that it held now reads as mixed. Run 007's 3,454
"other" cells are thus 3,044 + 358 + 51 + 1 here, and mixed reads 186 where
run 007's table said 185.

4. What the counts point at
===========================

The register files and the SRAM ask 50 ps of hold at every input in their
views, and in the clock measures of run 007 their clock pins were reached
about 8 ps after the registers that launch into them at FF (287.2 ps
against 279.1 ps). Each input therefore needs some 40 ps more than a
flop's clock to output and its wire give, about 2.8 buffers a pin. The
planned fix clocks the memories ahead of their registers. That gains hold
at the memories' inputs and costs setup there, while the read paths from
the memories' outputs gain setup and lose hold. At FF their hold slack is
at least +181.5 ps from the servo SRAM (to ``s4_level[14]``) and +186.6 ps
from the register files (``g_bank[3]`` ``rdata_out[62]`` to ``sum[62]``),
and at SS at least +170.0 ps.

The sample capture registers and the tile's west inputs are timed with a
minimum input delay of 0 ps, so hold repair builds each bit's margin from
buffers alone. The planned fix frees the kit's hold delay cells (HB1 to
HB4), barred in release 1.0's flow, for hold repair only. The scan hops are
direct links from one flop to the next whose clocks arrive apart. The
planned fix reorders the chains after the clock tree by the leaves'
arrival.

The top's worst setup path at sign-off in run 007, ``g_bank[9]``
``read_address[0]`` to ``g_bank[9]`` ``emit`` at +39.7 ps (SS), carries
seven hold buffers on the read address before it splits to the register
file's pins and the emit logic. From the timing session::

     90.76  600.40 v g_bank[9].u_bank.read_address[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     45.05  645.44 v rebuffer15672/Y (BUFx2_ASAP7_75t_R)
     43.23  688.67 v hold37142/Y (BUFx4_ASAP7_75t_R)
     ...
     31.22  898.90 v hold44107/Y (BUFx2_ASAP7_75t_R)
     53.14  952.04 ^ _35624_/Y (INVx1_ASAP7_75t_R)

The seven take 253 ps at SS, and 298 ps with the repair buffer ahead of
them. The Vt recovery spends spare setup down to its own margins, so the
next release's record will state where the setup won back on this path
goes.

5. Open
=======

* The SRAM figures of section 2 are estimates, and the activity comes from
  a run without cell delays, so glitch power is left out.
* The read-path hold slacks come from a timing session outside the
  sign-off command, on the closed top of run 009.
* ``make hold-buffers`` fails at the top until the hold-repair work brings
  it under 4,500 cells. The tile's bound is release 1.0's count until a
  trial run of the flow sets it.
