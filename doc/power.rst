Power
=====

The core runs from ``VDD`` and the pad ring from ``IOVDD``, each with its own ground.
A core ring inside the pad ring feeds a grid on the two top metals, and the grid reaches the cells, the SRAMs and the tiles from above.

Supply pads
-----------

The west side holds only ADC pads, so the core supply pads stand on the other three sides and the ring carries their current to the west band.
The I/O supply pads stand beside the DAC outputs, which switch the most current.

.. list-table::
   :header-rows: 1

   * - Side
     - ``VDD``
     - ``VSS``
     - ``IOVDD``
     - ``IOVSS``
   * - south
     - 4
     - 3
     - 2
     - 2
   * - west
     - 0
     - 0
     - 0
     - 0
   * - east
     - 1
     - 1
     - 2
     - 1
   * - north
     - 2
     - 2
     - 1
     - 1
   * - total
     - 7
     - 6
     - 5
     - 4

The pad positions are in the Interface page's pad list.

Ring and straps
---------------

The core ring sits inside the pad ring, on TopMetal1 along the east and west sides and on TopMetal2 along the north and south sides.
Each side has a ``VDD`` and a ``VSS`` line 10 um wide, 5 um apart: the kit's layout rules recommend 5 um of space beside a TopMetal2 line wider than 5 um over a parallel run of more than 50 um (TM2.bR, section 5.25), and the kit's deck, which sign-off runs, did not mark the ring's 2 um gap of earlier releases, so ``scripts/layout_rules.py`` measures the rule on the chip's GDS (Design review, E7).
Every core supply pad is joined to it.
TopMetal1 straps run north to south and TopMetal2 straps east to west across the core.
The standard-cell rows have ``VDD`` and ``VSS`` rails on Metal1, reached from the TopMetal1 straps through via stacks.
Outside the SRAMs no strap is drawn on Metal2 to Metal5, so those layers stay free for signals apart from the vias.

SRAM grids
----------

Each SRAM has supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) as Metal4 stripes 4.42 um wide on an 8.84 um pitch, each running across the macro's short side.
``VDDARRAY!`` is joined to ``VDD``.
Each macro gets a grid of Metal5 straps joined to these stripes, and TopMetal1 straps reach the Metal5 straps from above.

On the result banks the stripes run north to south, so the Metal5 straps cross them with a via at each crossing.
On the turned replica banks the stripes run east to west, parallel to Metal5.
A Metal5 grid that crossed them would run north to south and fence off the ADC and DAC crossings (design review, R4).
The Metal5 straps therefore lie on top of chosen Metal4 stripes with vias along the overlap, TopMetal1 straps cross them, and the Metal5 tracks between the straps carry the crossings.

Tile grid
---------

Each tile carries its own grid of Metal1 rails and TopMetal1 straps, and its supply pins are those TopMetal1 straps.
The top's TopMetal1 straps stop at each tile's outline.
Its TopMetal2 straps cross every tile and drop onto the tile's TopMetal1 pins with a via at each crossing.

IR drop
-------

The static IR drop limit is 3% per rail, 36 mV of the 1.2 V core supply.
The drops of the two levels add, so the limit is shared as 2% (24 mV) at the chip level, from the supply pads to every top cell, SRAM pin and tile pin, and 1% (12 mV) inside a tile, from its pins to its cells.
Sign-off checks each level against its share, with the supply pads as the chip's sources and the activity of the testbench's sustained workload.

Sign-off's drop analysis of the routed chip of commit 4beacd5 (``build/signoff/tlt_chip``) gives 9.22 mV (0.77%) on ``VDD`` and 7.66 mV (0.64%) on ``VSS``.
The tile's sign-off run (``build/signoff/tlt_channel``) gives 0.57 mV and 0.39 mV.

Current density
---------------

DC current density is checked by the project's own script, which you run with ``make check-current`` on the tile and ``make check-current-chip`` on the chip.
It takes the current of every segment of sign-off's drop analysis (``ir/VDD.current.csv`` and ``ir/VSS.current.csv``, in amperes) and holds it to the ``DCCURRENTDENSITY`` limits of the technology LEF, in mA per um of width on a metal and, as the LEF standard defines it for a cut layer, in mA per um2 of cut area on a via layer.

The script rebuilds each rail's metal as the analysis sees it.
This metal is the rail's special wires and vias and its pins in the DEF that sign-off used, together with the supply pins of every instance on the rail (standard cells, SRAMs, tiles, I/O cells and bond pads) from their LEF views.
A wire segment is judged by the narrowest width of that merged metal across it, along its whole length.
For a segment that runs in the layer's direction this is also the width that the analysis gives it.
The analysis splits a via that is larger than its node pitch (ten times the layer's track pitch, at most 10 um) into single cuts, and it moves each via's ends onto nodes up to half that pitch away.
The script therefore groups every via segment with the vias and cuts that lie within a node pitch of both of its ends, and judges each group by its total current over the total area of its cuts, as if the cuts shared the current evenly.
The cut sizes come from the DEF's via definitions (``CUTSIZE`` of a generated via) and from the fixed vias of the technology LEF.
In both DEFs every cut is 0.19 x 0.19 um (0.0361 um2) on Via1 to Via4 and 0.42 x 0.42 um on TopVia1, and the chip's TopVia2 cuts are 0.9 x 0.9 um.
Nearly every group is one via array, and on the chip only 12 of the 39,456 groups, all on Via4, span two.
A segment that leaves the rail's metal, a via segment with no via in reach, a via with no segment, or a cut whose size is not found makes the check fail.

The figures below come from the tile's sign-off run and from the chip's sign-off run on the routed chip of commit 4beacd5.
Each cell gives the worst ratio of density to limit and the number of segments judged.
Every segment of both rails was matched, 62,799 in the tile and 696,894 in the chip.

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit
     - Tile ``VDD``
     - Tile ``VSS``
     - Chip ``VDD``
     - Chip ``VSS``
   * - Metal1
     - 1 mA/um
     - 0.126 (29,521)
     - 0.081 (27,369)
     - 0.280 (211,748)
     - 0.174 (200,200)
   * - Via1
     - 0.4 mA/um2
     - 0.409 (468)
     - 0.295 (520)
     - 0.610 (19,242)
     - 0.441 (20,100)
   * - Metal2
     - 2 mA/um
     -
     -
     - 0.020 (6,791)
     - 0.013 (7,224)
   * - Via2
     - 0.4 mA/um2
     - 0.409 (468)
     - 0.295 (520)
     - 0.610 (10,578)
     - 0.441 (11,040)
   * - Metal3
     - 2 mA/um
     -
     -
     - 0.076 (7,273)
     - 0.053 (7,710)
   * - Via3
     - 0.4 mA/um2
     - 0.409 (468)
     - 0.295 (520)
     - 0.610 (10,578)
     - 0.441 (11,040)
   * - Metal4
     - 2 mA/um
     -
     -
     - 0.076 (14,919)
     - 0.057 (15,608)
   * - Via4
     - 0.4 mA/um2
     - 0.409 (468)
     - 0.295 (520)
     - 0.610 (29,589)
     - 0.441 (30,458)
   * - Metal5
     - 2 mA/um
     -
     -
     - 0.076 (17,123)
     - 0.053 (17,610)
   * - TopVia1
     - 1.4 mA/um2
     - 0.060 (468)
     - 0.043 (520)
     - 0.129 (11,577)
     - 0.195 (11,832)
   * - TopMetal1
     - 15 mA/um
     - 0.000 (459)
     - 0.000 (510)
     - 0.058 (4,867)
     - 0.050 (4,992)
   * - TopVia2
     - 10 mA/um2
     -
     -
     - 0.046 (1,331)
     - 0.045 (2,392)
   * - TopMetal2
     - 16 mA/um
     -
     -
     - 0.058 (5,250)
     - 0.057 (5,822)

The worst ratio of the chip is on a via stack of 14-cut arrays (0.505 um2 on each layer) in the channel between the tile columns, which carries 0.123 mA between Metal5 and Metal1 (0.244 mA/um2, 0.61 of the limit on Via1 to Via4).
It feeds a Metal1 rail 0.44 um wide, the worst wire segment of the chip at 0.28 mA/um.
In the tile the worst ratio is on a stack of 5-cut arrays under a TopMetal1 strap, 0.030 mA over 0.181 um2 (0.163 mA/um2, 0.41 of the limit), and the worst wire segment is the 0.26 um supply pin of a cell, 0.033 mA (0.126 mA/um).
The largest currents, up to 15.6 mA, run in the I/O cells' own supply bars (15.8 to 18 um wide on Metal3 to TopMetal1) beside the supply pads, and up to 5.5 mA in the TopMetal2 straps at the east end of the core.
The tile's TopMetal1 straps carry no current in the tile's run, because sign-off feeds the tile over those straps, which are its supply pins.
Their load appears in the chip's run instead.
