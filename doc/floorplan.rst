Floorplan
=========

The chip is a square die with 16 pads on each side around a square core.
Data flow from west to east, from the ADC pads on the west side to the DAC pads on the east side, and the core is laid out in five bands in that order.
The clock enters at the southwest corner.

Core and die size
-----------------

The core is sized for 52% utilization inside the ring.
Utilization is counted as the top sees it.
It is the area of the top's standard cells, the SRAMs and each tile's whole outline, divided by the core area, which is how sign-off counts it too (design review, R3).

.. list-table:: Area of the core's contents, placed chip
   :header-rows: 1

   * - Contents
     - Size
     - Area
   * - top-level standard cells after scan and placement repair
     - from the placed chip
     - 454,839 um2
   * - replica banks, ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 4 x 702.83 x 136.97 um
     - 385,067 um2
   * - result banks, ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2 x 784.48 x 118.78 um
     - 186,361 um2
   * - channel tiles
     - 6 x 397.44 x 396.90 um
     - 946,464 um2
   * - total
     -
     - 1,972,731 um2

The outline is fixed at RTL freeze, and the flow takes it as a constant: a core of 1,995.84 um square (66 times the 30.24 um grid of rows and sites) in a die of 2,721.60 um square.
It was sized from the netlist synthesized at RTL freeze, with the top's cells grown by 40% for scan, repair and the clock tree, for 52% utilization.
Every run prints the utilization that its netlist would give in this core, and the floorplan stage stops if that is over 54%.
The table above comes from an earlier placed chip of 1,965.6 um (run record ``chip_placed_6ch.rst``), and on release 1.0's chip (run record ``release_1.0.rst``) the contents fill 51.33% of the fixed core, and on release 1.1's 51.38% (run record ``release_1.1.rst``).
The plan's estimates were 360,000 um2 for the top's cells and 280 x 280 um for a tile, which gave about 1,640 um.
The tile grew to 397.44 x 396.90 um because its 869 flip-flops need about twice the plan's area, and 280 x 280 um asked global placement for 146% utilization (run record ``tile_outline.rst``).

Each side of the die adds the core ring, a pad cell 180 um deep, a 70 um bond pad outside it and the seal ring's 70 um offset, as in the kit's own pad placement.
The die is 2,721.60 um square, and the 16 pad cells of a side take 1,280 um of the 2,361.6 um between the corner cells.
The core therefore sets the die size.

Bands
-----

.. list-table::
   :header-rows: 1

   * - Band
     - Contents
   * - west edge
     - replica banks 0 and 1 in a column, turned so that their pins face east
   * - west
     - receive capture and FIFO, canceller, replica read and write stations
   * - centre
     - the six tiles in two columns of three, with the spine between them
   * - east
     - steering loop, transmit generator, and ``tlt_port_regs`` with the DAC data and ``dac_clk`` registers
   * - east edge
     - replica banks 2 and 3 in a column, turned so that their pins face west

Result bank 0 sits at the middle of the north edge with its pins facing south, and the registers and the dump collector are placed below it.
Result bank 1 sits at the south edge, east of the clock entry, with its pins facing north.

The signal pins of every SRAM lie on one long edge, on Metal2.
Turned 90 degrees, a replica bank is 136.97 um wide and 702.83 um tall, and its pins face a vertical edge.
A trial route of one turned bank's pins comes before the floorplan is frozen.

An area 300 um wide and 150 um tall at the southwest corner of the core stays free of macros, because ``clk`` and ``adc_clk`` enter there.
The west replica column starts above it and is 2 x 702.83 = 1,405.66 um tall, so it ends well below the north edge of the 1,995.84 um core.
A 300 um square keep-out in the first plan's 1,600 um core left only 1,300 um for that column (design review, R2).

Tile array and spine
--------------------

The six tiles stand in two columns of three.
The west column is mirrored, so that the pins of every tile face a 60 um spine between the columns.
A tile's pins are spread along its spine edge on Metal3 in one order, with ``dump_in`` at the south end and ``dump_out`` at the north end.

Channel numbers follow the rows in a snake, so that the dump chain runs across each row and then up one column to the next, and only one of its links runs along the spine at any height.

.. list-table:: Channel numbers in the tile array
   :header-rows: 1

   * - Row
     - West column
     - East column
   * - 3 (north)
     - 4
     - 5
   * - 2
     - 3
     - 2
   * - 1 (south)
     - 0
     - 1

Tile 5, the end of the chain, is then nearest the dump collector at the north edge.

The spine holds the sample-bus station (``tlt_sample_station``), the configuration bus, the dump chain and the test signals, all running north to south on Metal2 and Metal4.
Each of these layers has a vertical track every 0.48 um, so the spine has 2 x 60 / 0.48 = 250 vertical tracks, of which about 150 are usable.

.. list-table:: Vertical tracks used in the spine at any height
   :header-rows: 1

   * - Signals
     - Tracks
   * - sample bus
     - 35
   * - configuration bus (``cfg_valid``, ``cfg_addr``, ``cfg_wdata``)
     - 41
   * - one dump chain link (``dump_out``, ``dump_out_valid``)
     - 49
   * - ``rst_n``, ``test_mode``, ``scan_en`` and the two scan links from tile c to tile c + 4
     - 5
   * - total
     - 130

The design review counted 129 before ``smp_mid`` joined the sample bus, with fewer test wires.

The prompt ports take no spine tracks.
Each tile's prompt port (49 wires) goes east to the steering input register on Metal5, over the east tile column (design review, R12).
A row of the east column carries the prompts of both tiles in that row, 98 wires, against 280 / 0.42 = 666 horizontal Metal5 tracks, less those that the tile's grid vias block.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Region
     - Signal layers
   * - standard-cell area
     - Metal1 to Metal5
   * - spine
     - Metal2 and Metal4 along it, Metal3 to the tile pins
   * - over a tile
     - Metal5 only, because the tile routes on Metal1 to Metal4 and its abstract leaves Metal5 open apart from its grid vias
   * - over an SRAM
     - Metal5 only, between the straps of the SRAM's grid

TopMetal1 and TopMetal2 carry only the core ring and the power grid.
No repeater can stand over an SRAM or a tile, so every crossing is short and is listed in the bus plan.
The ADC data cross replica banks 0 and 1 and the DAC wires cross banks 2 and 3, each over the 136.97 um width of a turned bank.

Pad ring
--------

The pad list in the Interface page is binding, and the Power page counts the supply pads.
The ring is arranged around the data flow as follows.

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pads
     - Reason
   * - south
     - ``clk`` and ``adc_clk`` in the first two positions from the southwest corner, then ``rst_n``, ``test_mode`` and ``scan_en``
     - the previous part's QFN-64 pinout fixes the clock entry
   * - west
     - ``adc_i`` and ``adc_q``, all 16 positions
     - the receive interface is in the west band
   * - east
     - ``dac_data`` with ``dac_clk`` in the middle, between I/O supply pads
     - the forwarded clock stands among its data, next to the east leaf group
   * - north
     - the SPI pads at the west end, ``fe_gain``, ``pps``, ``lock`` and ``irq`` at the east end
     - no north-south wire crosses result bank 0, and the slow outputs' registers share the east leaf group

Spare cells
-----------

Both levels carry spare cells, so that a late functional fix can be made in metal alone, on the release's base layers.
The flow places them after global placement and before repair and the clock tree (``flow/spares.tcl``, with ``flow/spare_lib.tcl``), holds them firm, and the clock tree, repair and the chip's timing ECO then build around them.

Each cluster holds 14 cells in four rows of at most 16.8 um, so that it also fits the spine's 19.68 um rows between the tile columns:

* the flip-flop: ``sg13g2_sdfrbpq_1``, a scan flip-flop with asynchronous reset, the type that every register of both levels becomes at scan insertion;
* ``sg13g2_mux2_1``, ``sg13g2_xor2_1`` and two ``sg13g2_nand2_1``;
* two ``sg13g2_nor2_1``, two ``sg13g2_inv_1``, ``sg13g2_buf_2`` and ``sg13g2_a21oi_1`` (the and-or-invert gate);
* one ``sg13g2_tiehi`` and two ``sg13g2_tielo``.

Every spare input is on a tie cell of its own cluster, and no tie holds more than the kit's fanout limit of 8: the high tie holds the flip-flop's ``RESET_B`` (inactive) and the NAND and and-or-invert inputs, one low tie the NOR, inverter, buffer and one XOR input, and the other the second XOR input, the multiplexer's inputs and the flip-flop's ``D``, ``SCD``, ``SCE`` and ``CLK``, so that the flip-flop is held in reset's inactive state with no clock and no scan path.
Every spare output is open.
Cells are named ``spare_K_CELL`` (``spare_12_nand2_0``), and the tie nets ``spare_K_TIE_out``.
Two sites stand between neighbouring cells of a cluster, so that the placement padding of one site each side holds among them.
The gates, the ties and the tie nets are marked do-not-touch, so that tie repair and timing repair leave them alone; the flip-flop is not, because OpenROAD's clock tree builder stops on a do-not-touch register (ODB-0370), and its tied clock and firm placement keep it out of the tree.
The chip's flow and its checks leave the spares out of the scan chains, and the flow's check for unclocked registers leaves out only the spare flip-flops' tied clock pins.

The rule is a distance from every row site of a level's standard-cell area, which is its rows outside the macros and their 20 um halos: a cluster's centre must lie within 300 um (Manhattan) at the top and within 200 um in the tile.
A square lattice of pitch p, with a cluster at each point, leaves a site at most p from one (half the pitch in x and in y at a lattice square's centre).
The alternate points of a square grid of pitch p (a quincunx) also leave every point within p, with one cluster to 2 p\ :sup:`2` of area in place of p\ :sup:`2`.

* Tile: the core is 392.64 x 389.34 um with no macro, and a square lattice of two by two at a pitch of 196 um, 98 um in from the core's south-west corner, leaves every site within 196 um, 4 um inside the rule for the snap of each cluster to the row and site grid. That is 4 clusters and 56 cells, about 1% of the tile's placed cells.
* Chip: a quincunx of pitch 280.8 um, 15 um in from the core's edges, leaves every site within 280.8 um, and within 295.8 um at the core's edges. A lattice point inside a macro or a keep-out moves to the nearest free place within 150 um, or is dropped there and where it would stand within 120 um of another cluster. The flow then adds a cluster at the site farthest from any while that site is more than 300 um from one, and stops if the last check, at every row site, finds one further.

The chip's count is set by the distance rule and not by the 1% aim: its standard-cell area is about 2.4 mm\ :sup:`2` in a ring round the tile array and the SRAMs, and the spine and the channels between macros ask for clusters of their own.
The counts of this release are in the spare maps below and in the run record of release 1.4.

Clusters keep clear of the macros' halos, of the cells that the flow holds in place (the port box and the replica banks' read registers, with a margin of 10 um at the chip and 5 um in the tile, the port box as a whole) and of the bus plan's stations (the registers of ``u_station`` and of the replica banks' write and read stations, by name, with the same margin).
The spine holds the sample bus station, so the clusters in the spine stand clear of its registers.

Checks and scripts
~~~~~~~~~~~~~~~~~~

* ``scripts/check_floorplan`` (in CI, on each level's global placement) and ``scripts/check_spares`` (``make check-spares`` and ``make check-spares-chip``, in ``make signoff``, on the final databases) count the clusters, check that every spare is whole and held in place, that each unused one has its inputs on its cluster's ties, that none stands in a macro's keep-out, and that every row site lies within the level's distance of a cluster's centre, sampled at every site. ``make check-floorplan-fault`` removes a tile's first cluster and takes an inverter's input off its tie, and the check fails on both.
* ``scripts/spare_map.tcl`` writes a level's spare map from its final database (``make spare-map``), below.
* ``scripts/spare_nearest LEVEL DATABASE FUNCTION X Y`` prints the nearest unused spare of a function (``nand2``, ``nor2``, ``inv``, ``buf``, ``aoi21``, ``mux2``, ``xor2`` or ``flop``) from a point in um, and the next four; a spare counts as used once its output drives a load.

Spare maps
~~~~~~~~~~

.. include:: spare_map_tlt_channel.rst

.. include:: spare_map_tlt_chip.rst

Fill
----

The chip GDS gets its fill from ``flow/fill.py`` after the seal ring, in the top cell and on the kit's filler datatypes, and the same sealed GDS always gives the same filled GDS.
Activ and GatPoly fill stand only in the gaps between cells, outside every standard cell, SRAM, tile, pad and bond pad outline, 5 um inside the seal ring and at the deck's distances from device shapes (0.42 um from Activ, 1.1 um from GatPoly and Cont, 1.0 um from NWell).
Each of their fill cells holds a 3.0 x 4.0 um Activ square beside a 2.2 x 4.0 um GatPoly bar on a 6.6 x 4.8 um pitch, so that one pattern meets both global minimums (35% and 15%).
Metal fill on Metal1 to TopMetal2 also covers the standard cells and the tiles, because the tile's own routing leaves Metal2 to Metal5 far below 35%, but it stays out of the pad ring and, below Metal5, out of the SRAMs.
It is placed 0.43 to 0.6 um from the wires of its layer (3 um on the top metals), in squares first and then in bars along the routing direction and in 1 um squares, and Metal3 to Metal5 take sparser squares in open areas to stay under the 60% global maximum.
Note that the extracted parasitics come from the database, so timing sign-off does not see the coupling to the fill.
