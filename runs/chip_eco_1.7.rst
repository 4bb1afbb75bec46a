Chip ECO of commit 5ad986e on release 1.7's routed chip
=======================================================

Release 1.7's own skew script failed on the shift mode's clock skew at the slow corner, 0.647 ns against 0.6 ns (``release_1.7.rst``), and commit ``5ad986e`` makes the ECO's clock trim see the test-multiplexed trees (Design review, E5).
This record is a development run of that ECO on release 1.7's routed chip, before the commit's own release run.

Release 1.7's build folder (its ``tlt_chip`` and ``tlt_channel`` folders) was copied into a development checkout of the same flow, the ECO rounds of release 1.7 were deleted, and the rounds were run again from the routed database ``9_routed.odb`` by the ECO stage's own command, with the chip's stage settings::

   python3 flow/chip_eco_rounds.py

followed by the final stage (``flow/final.tcl``, then ``flow/final_reports.py``) and the chip's skew script (``scripts/clock_skew.py chip``, as ``make check-skew-chip`` calls it), each by hand with the settings that ``make`` gives it.
``make`` was not used, because the changed flow files stand in the stamps of every chip stage, and it would have redone them all.
The run started at 15:24 UTC on 2026-12-25; the ECO ended at 16:03, the final stage at 16:05 and the skew script at 16:07.
Sign-off, DRC and LVS were not run on this database; the release run of ``5ad986e`` does that.

.. image:: images/tlt_chip_eco_1.7.png
   :width: 560

The picture is drawn by ``scripts/layout_image.py --spares`` from this run's final DEF.

The ECO
-------

From the ECO log and the rounds' logs::

   eco: 9_routed         setup   -0.683 ns (TNS   -2.232)  hold  -0.103 ns  limit misses   14 (0.8 min)
   [INFO FLW-0178] The adc_clk tree's earliest register is clocked at 2.598 ns in the shift mode, before 2.676 ns: one buffer put ahead of u_core.u_adc_clock_mux.u_cell/A1.
   [INFO FLW-0178] The spi_sclk tree's earliest register is clocked at 2.628 ns in the shift mode, before 2.676 ns: one buffer put ahead of u_core.u_spi_clock_mux.u_cell/A1.
   [INFO FLW-0110] The ECO touched 593 nets.
   eco: 9_eco_1          setup    0.000 ns (TNS    0.000)  hold   0.000 ns  limit misses    1 (24.6 min)
   [INFO FLW-0177] The adc_clk tree's earliest register is clocked at 2.753 ns in the shift mode.
   [INFO FLW-0177] The spi_sclk tree's earliest register is clocked at 2.777 ns in the shift mode.
   [INFO FLW-0110] The ECO touched 55 nets.
   eco: 9_eco_2          setup    0.000 ns (TNS    0.000)  hold   0.000 ns  limit misses    0 (38.8 min)
   eco: kept 9_eco_2 (38.8 min)

Both rounds' route summaries read ``router violations 0``.
Release 1.7's own ECO touched 599 and 66 nets in its two rounds, and kept its second round with the same figures.

The first try of this ECO stopped in its first round with ``invalid command name "NULL"``: the multiplexer's functional input carries an antenna diode after repair, and the lookup took the diode for the multiplexer. The committed lookup takes the instance on the input's ``A0`` pin, and ``feeding_tree`` skips loads without an output.

Final timing and skew
---------------------

The final stage's summary, one session a mode and corner::

   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns limit_misses
   func   slow      +0.1027    +0.0000    +0.1793    +0.0000            0
   func   typ       +0.7226    +0.0000    +0.1026    +0.0000            0
   func   fast      +0.8015    +0.0000    +0.0505    +0.0000            0
   shift  slow     +15.7250    +0.0000    +0.1793    +0.0000            0
   shift  typ      +18.6049    +0.0000    +0.1026    +0.0000            0
   shift  fast     +19.0451    +0.0000    +0.0505    +0.0000            0

The chip's skew script::

   clock_skew: shift slow arrivals by tree: adc_clk 2.753 to 2.771 ns, clk 2.692 to 3.261 ns, spi_sclk 2.779 to 2.824 ns
   clock_skew: func   slow    clk            8295         3.261    0.569              22
   clock_skew: shift  slow    clk            8510         3.261    0.569               -
   clock_skew: shift  typ     clk            8510         2.171    0.442               -
   clock_skew: shift  fast    clk            8510         1.522    0.349               -
   clock_skew: link u_core.u_rx.rx_i[6]$_DFF_PN0_ (clk) to u_core.u_rx.sample_i[3]$_DFF_PN0_ (adc_clk), no latch: +1.000, +0.570, +0.332
   clock_skew: fast          8502             4        2          2          0.080                  0.014
   clock_skew: PASS

The shift mode's skew at the slow corner falls from 0.647 ns to 0.569 ns, now set by the core tree alone, as in the functional mode.
The two links into the multiplexed trees without a lockup latch lose hold as their capture clock comes later, the ADC one from +0.390 ns to +0.332 ns at the fast corner and the SPI one from +0.440 ns to +0.384 ns, and stay well clear.
Setup and hold equal release 1.7's to within 1.3 ps.

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``build/tlt_chip/9_eco_2.odb``
     - ``2a50e5aa9a9487e8f8abef372044a9810715719850f0ba655f9ed5d429934a45``
   * - ``build/tlt_chip/final.def``
     - ``584ab5ba6419153813cc617c9f9845728a931884ca9a73e1075647bc31c86af5``

The release run of ``5ad986e`` starts from an empty build; if it repeats release 1.7's routed chip, its ECO should repeat this one.
