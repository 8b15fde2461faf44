=============================================================
021 Figures of the hand-off views of both grades
=============================================================

1. Runs
=======

The integration notes describe the views that are handed over: release
1.3's for the 1.1 GHz grade and release 1.2's for the 1.2 GHz grade. Some
of their boundary figures had been read from other releases' views, so
both sets of recovered views were built again and read. No sign-off run,
``make handoff`` or power run was made.

==========  ==============================================  ==================================
Grade       Commit and build                                Targets, ``THREADS=8``
==========  ==============================================  ==================================
1.1 GHz     ``ac76045`` in the project's checkout, whose    ``finish views``, ``top-finish``,
            layout and view sources are ``ae7acc6``'s       ``eco-tile``, ``eco-top`` and the
                                                            recovered top's SS and FF Liberty
1.2 GHz     ``136d75d`` in a clone beside it                the same, with ``GRADE=1200``
==========  ==============================================  ==================================

Both builds started from an empty build folder, and each make call built
one stage group, in the order of the table's last column. The 1.1 GHz build took 9 min 50 s and the 1.2 GHz build 9 min
45 s.

2. Checksums
============

Both builds gave the files of their release runs, run 020 (section 4) and
run 018 (section 3):

==============================  ====================================  ====================================
File under the grade's build    1.1 GHz grade, as run 020             1.2 GHz grade, as run 018
==============================  ====================================  ====================================
``corr_tile/6_final.def``       ``6d4e26e3c515c242c46d15371b842599``  ``70f0f765b5e51b790b0a9553c13fee9a``
``corr_top/6_final.def``        ``e8d601f290cda3b4e5eb64a769d74a9e``  ``8c906396bdb993d920e1b76af782af40``
``eco/corr_tile/6_final.def``   ``89692179935ffdfca2694e11fe2ff14a``  ``da0d10c83a62201f959e0e4d7ec37fdc``
``eco/corr_top/6_final.def``    ``d4c46588afc8b7fc158553189f9c875d``  ``2f54503269c20742549c707b6dcea75c``
``eco/corr_top/6_final.gds``    ``306058d5167925a4266d49aa7c8f1a34``  ``7b1ec0cfda5724b82a3446c279f9b6d4``
==============================  ====================================  ====================================

3. Figures
==========

The clock tree paths are the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of each recovered level's Liberty view at
``clk``, rising, at the lowest input slew. The hold requirement is the
``hold_rising`` arc of ``row_smp[3]`` in the tile's FF view, rising, at
the lowest slews.

=====================================  ====================  ====================
Figure                                 1.1 GHz, release 1.3  1.2 GHz, release 1.2
=====================================  ====================  ====================
Top clock tree path, SS, min to max    422.0 to 537.5 ps     524.3 to 630.0 ps
Top clock tree path, FF, min to max    239.7 to 315.5 ps     307.1 to 371.1 ps
Tile clock tree path, SS, min to max   139.6 to 159.2 ps     139.2 to 161.3 ps
Tile clock tree path, FF, min to max   77.0 to 89.6 ps       76.9 to 91.0 ps
Tile hold at ``row_smp[3]``, FF        34.9 ps               44.6 ps
=====================================  ====================  ====================

The 1.2 GHz figures equal those that run 018 gave for its hand-off views.
The integration notes had carried release 1.1's top clock tree paths for
the 1.1 GHz grade (412.4 to 571.1 ps at SS, 239.9 to 326.4 ps at FF) and
the 1.1 GHz tile's hold requirement of release 1.2, 28.3 ps.

``scripts/pin_plan.py check`` held the 1.2 GHz recovered DEFs and LEFs of
release 1.2 to the pin plans of release 1.3. It fails, as expected of
views whose pins were placed anew in their own build. The lines of the LEF
checks, cut at the first example:

.. code-block:: text

   corr_top
   PASS  LEF size                 405.216 by 486.000, planned 405.216 by 486.000
   PASS  LEF pins missing         none
   PASS  LEF pins unplanned       none
   FAIL  LEF pins moved           783: cnt_data[0] at M4 405.132 282.912 405.216 282.936, planned M6 ...
   corr_tile
   PASS  LEF size                 70.416 by 84.240, planned 70.416 by 84.240
   PASS  LEF pins missing         none
   PASS  LEF pins unplanned       none
   FAIL  LEF pins moved           164: clk at M4 0.000 42.144 0.084 42.168, planned M4 0.000 41.568 ...

The pins' centres, measured from the same LEF and plan files, lie 10.1 um
from their planned place in the median of the top's 783 moved pins (7.1 um
over all 940) and 106.1 um at most, and 333 of them are on another layer.
The tile's 164 moved pins lie 2.7 um away in the median and 12.7 um at
most, all on their planned layers.

4. Not done
===========

The views were only built and read. The sign-off command was not run on
them, since runs 020 and 018 signed off the same layouts, and the power
and port-register figures of the integration notes are those runs'.
