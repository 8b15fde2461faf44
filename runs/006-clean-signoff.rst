======================================
006 make signoff from a clean checkout
======================================

1. Run
======

``make signoff THREADS=8`` was started in a fresh clone of commit
``bdfb3d2``, with an empty build folder, and again after commit ``de23085``
and ``0e4afc2`` for the top. It rebuilt the tile from its RTL to GDS and
views, ran the sign-off command on it, rebuilt the top on the tile's views
to GDS, and started the sign-off command on the top.

The tile came out identical to the one of run 004: the same DEF, GDS and
views, byte for byte. Its whole sign-off run gave ``SIGNOFF PASS corr_tile:
27 passed`` both times. The top's final DEF and netlist equal those of the
working build of run 005, and its GDS differs only in the dates of its
header records.

2. What failed
==============

The top's sign-off run was killed twice by the kernel's out-of-memory
killer, at 16 GB and 10 GB of its own, while another sign-off run of the
top shared the machine. The mutant draw's equivalence proofs take about
12 GB each at the top, and two ran at once. The runs before the kill had
found two faults, both in the configuration, which commit ``0e4afc2`` and
the next one mend.

::

    FAIL  crossings    2 of 4 items passed, 158 s
            fail unlisted/func: 128 crossings with no [[crossing]] entry: scan_in[79]
            (asynchronous) to g_tile[9].u_tile.scan_in[7] (clk).
    FAIL  electrical   9 of 13 items passed, 195 s
            fail slew/func/SS: 22 pins over; worst load_slew38154/A 0.4131 ns (at most 0.32)

The project's own checks ran on the routed levels in the same run and
passed: flat timing at SS and FF in both modes (worst setup 35.1 ps, worst
hold 6.4 ps at FF), the scan shift of 156 chains (the tile's 8 in the tile
alone, and the top's 148 through its ports: 128 through the tiles and its
own 20), the four-state and random-start reset runs, the Vt mix and the
clock measures.

3. Lesson
=========

A whole sign-off run of the top needs the machine to itself, with about
25 GB free. ``make signoff`` runs the two levels one after the other for
that reason, and no other sign-off run should share the machine with it.
