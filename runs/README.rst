==============
Run records
==============

1. Runs
=======

Each run that decided something has a record in this folder, named by its
number. The table gives the stage that each run reached and its main figures.
Slacks are at the SS corner in mode ``func``, with 5% OCV derates and 27 ps
of setup uncertainty. Hold is the worse of SS and FF.

===  ========================  ==============  ==============  =============  ==========  ==========  ==============================================
Run  Block, stage reached      Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Overflow    DRC count   Area
===  ========================  ==============  ==============  =============  ==========  ==========  ==============================================
001  ``corr_tile``, placed     +45.4           0               +0.5 (FF)      not routed  not routed  3,343 um2 of cells, 58.0% of core
002  ``corr_top``, placed      +58.0           0               -7.0 (FF)      not routed  not routed  107,743 um2 of cells and macros, 55.2% of core
003  ``corr_top``, clock tree  +12.7           0               +6.4 (FF)      not routed  not routed  108,469 um2 of cells and macros, 55.6% of core
004  ``corr_tile``, routed     +39.9           0               +13.0 (FF)     0           0           3,385 um2 of cells, 59.2% of core
005  ``corr_top``, routed      +14.8           0               +10.9 (FF)     0           0           108,124 um2 of cells and macros, 55.8% of core
006  both, clean checkout      +35.1 (flat)    0               +6.4 (FF)      0           0           as runs 004 and 005
007  both, signed off          +39.7 (top)     0               +10.5 (FF)     0           0           107,789 um2 of cells and macros, 55.6% of core
008  both, Vt recovered        +9.9 (top)      0               +10.5 (FF)     0           0           as run 007: masters swapped only
009  both, release 1.0         +9.9 (top)      0               +10.5 (FF)     0           0           as run 007: masters swapped only
010  both, hold baseline       +9.9 (top)      0               +10.5 (FF)     0           0           as run 009: 9,151 hold cells in the top
011  both, hold trial          +9.8 (top)      0               +13.1 (FF)     0           0           2,256 hold cells in the top, 291 in the tile
012  both, release 1.1         +9.8 (top)      0               +13.1 (FF)     0           0           7,429 um2 of top cells (1.0: 8,024), 53,175 placed
013  both, 1.2 GHz trial       +7.8 (top)      0               +12.9 (FF)     0           not run     outline of 1.1 kept; 4,153 hold cells in the top
014  both, 1.2 GHz first pass  +9.9 (top)      0               +12.6 (FF)     0           0           7,683 um2 of top cells, 56,008 placed; flat -49.2
015  both, flat in OpenSTA     +9.9 (flat)     0               +12.6 (FF)     as run 014  as run 014  1.2 GHz recovered; the router's timer -49.2 flat
016  top, clock trial          +11.3 (stock)   0               +13.4 (FF)     0           not run     stock tree 4,946 hold cells; reworked trunk fails port skew
017  both, 1.2 GHz closure     +10.1 (top)     0               +12.2 (FF)     0           0           7,732 um2 of top cells, 56,519 placed; flat +10.1
018  both, release 1.2         +10.1 (top)     0               +12.2 (FF)     0           0           as run 017, same files; 1.1 GHz grade = run 012
019  both, ECO-ready base      +9.9 / +2.1     0               +5.4 / +12.9   0           0 (tile)    1.1 / 1.2 GHz; 7,795 um2 of 1.1 top cells with 1,226 spare
                                                                                                       and revision cells; 1.2: flat OpenSTA -4.8
020  both, release 1.3, 1.1    +9.9 (top)      0               +5.4 (FF)      0           0           as run 019, same files; both levels SIGNOFF PASS
021  both, views re-read       not run         not run         not run        not run     not run     views of runs 020 and 018 built again, same files
===  ========================  ==============  ==============  =============  ==========  ==========  ==============================================
