Metal2 density over the correlator
==================================

The kit's density deck, run on ``meilen_bd_chip.gds`` of the last routed
layout, failed only M2Fil.h, which asks for at least 25% Metal2 and Metal2
filler in every 800 by 800 um window. Two windows were under it::

   window_bbox_um    : (400.000,400.000) - (1200.000,1200.000)
   ratio_percent     : 23.031
   window_bbox_um    : (400.000,800.000) - (1200.000,1600.000)
   ratio_percent     : 22.794

Both cover the correlator, and the upper one also the two lowest SRAM macros.
The whole layer held 38.86%.

Cause
-----

The windows were split by what lies in them, with a KLayout Python script
that is not part of the repository. It reads the deck's windows (400 um steps
from the die's corner, and a top row at y = 2,012 um) and gave the deck's
ratios for both windows to the third decimal. Figures are percent of the
window's area.

.. list-table::
   :header-rows: 1

   * - Part
     - (400, 400)
     - (400, 800)
   * - Area inside SRAM outlines
     - 0
     - 16.49
   * - Metal2 inside SRAM outlines
     - 0
     - 5.94
   * - Drawn Metal2 outside the SRAMs
     - 10.24
     - 10.08
   * - Kit's fill
     - 8.37
     - 2.98
   * - Fill of ``flow/metal_fill.py``
     - 4.42
     - 3.79
   * - Total
     - 23.03
     - 22.79

The SRAMs are not the cause, since they hold 36% Metal2 inside their
outlines. Standard cell rows take the rest of both windows, and the channels
between them are too small to matter. Read in 50 um tiles, these rows held
mostly 16 to 22% Metal2 against 35 to 49% in the periphery.

In a 100 um tile of the correlator at (500, 600), 46% of the area lies 0.42 um
clear of all Metal2, and routing covers 10%. The free area is broken up by the
Via1 landing pads of the pin access and by short jogs. Few of the kit's 1 um
squares, spaced 1.5 um, fit there (1.3% of the tile). The old fine fill cut
the free area by a 5 um grid, sliced each piece at every vertex along the
routing direction and dropped every slice under 1.42 um wide, which left 6.7%
of the tile.

Fix
---

``flow/metal_fill.py`` now places rectangles with KLayout's
``fill_region_multi`` in tiles of 100 um. There are 16 sizes, every pair of
sides out of 4.5, 3, 2 and 1 um, with the larger ones first and the longer
side along the layer's routing direction. Each rectangle is placed with a
footprint 0.21 um larger on every side, and footprints do not overlap. The
footprints keep 0.21 um from all metal, kit fill included, and from the
keep-outs of the old script (macro and pad outlines plus 1 um, TRANS plus
1 um, NoMetFiller, 10 um inside the seal ring). The layer's own no-fill
datatype (23) is kept out as well. Every rectangle is therefore 1 to 4.5 um
wide and at least 0.42 um from other fill and from metal. The same tile now
holds 21.5% of own fill in place of 6.7%, and 33.0% Metal2 in all.

A first version filled every gap on every layer. Metal4 and Metal5 then held
60.88% and 61.37% over the whole layer, above the deck's maximum of 60% (M4.k
and M5.k). A tile is now filled up to 35% of its area only, and tiles above
that get no own fill. The step takes 7 min 12 s on one thread, against about
3 min before.

Results
-------

The layout was made from the last ``6_metal_fill.gds`` with the new
``flow/metal_fill.py`` and then ``flow/front_fill.py``, as ``make chip`` does.

.. list-table::
   :header-rows: 1

   * - Layer
     - Own fill before (mm2)
     - Own fill after (mm2)
     - Whole layer before
     - Whole layer after
     - Lowest window before
     - Lowest window after
   * - Metal1
     - 0.347
     - 0.229
     - 47.15%
     - 44.99%
     - 38.15%
     - 34.07%
   * - Metal2
     - 0.114
     - 0.235
     - 38.86%
     - 41.08%
     - 22.79%
     - 31.42%
   * - Metal3
     - 0.219
     - 0.292
     - 47.79%
     - 49.12%
     - 27.11%
     - 34.43%
   * - Metal4
     - 0.254
     - 0.209
     - 50.64%
     - 49.81%
     - 34.94%
     - 34.93%
   * - Metal5
     - 0.131
     - 0.061
     - 50.25%
     - 48.97%
     - 32.50%
     - 33.43%

Whole-layer figures are the deck's and window figures are from the script.
The highest window on any layer held 55.70% before and 54.59% after, both on
Metal4.
The two windows that failed now hold 32.25% and 31.42%, with own fill of
13.64% and 12.41%. The rows of the correlator read mostly 27 to 34% in 50 um
tiles, with a few at the core's south edge down to 22%. Metal1, Metal4 and
Metal5 get less own fill than before, because tiles above 35% are left as the
kit's fill leaves them.

The density deck, run with the command and settings of the failing run
(``-rd thr=1 -rd threads=1 -rd run_mode=deep``), wrote no marker in any
category.

Fill rules
----------

The kit's ``run_drc.py`` was run with ``--mp=1 --density_thr=1 --no_density``
(main and maximal decks, one thread) on two cuts of the new layout, (350,
1050) to (750, 1450) and 3 um larger on every side. They contain correlator
rows, the south-west corner of the lowest SRAM and the rows beside it.

* No M1Fil to M5Fil .b, .c, .d or .a2 marker was written.
* M2Fil.a1 and the other .a1 markers lie within 1 um of a cut's edge, where
  fill shapes were cut. The same edges in the old layout gave more of them.
  No fill marker lies more than 1 um inside the larger cut, which covers the
  edge band of the smaller one.
* The other markers inside the cuts (Act.b, M1.b, pSD.b and pSD.c along
  y = 1,361 um, the lower edge of the lowest SRAM) are the same in number
  on the old layout, and are not caused by fill.

On the whole chip the main deck ran the tables ``metalnfiller`` and
``offgrid`` (9 min 32 s, one thread). It wrote no M1Fil.c to M5Fil.c, no
.a2 and no filler offgrid marker. The only markers were 6,788 of
metal1_pin_Offgrid, on the Metal1 pin layer, which the fill scripts do not
draw.

Not checked
-----------

The full main and maximal decks were not run on the whole chip, and neither
were LVS or the sign-off. The new placement was not filled. The 35% target
does not depend on this placement, but its row densities will differ.
