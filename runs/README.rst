Runs
====

Each row is a run that decided something, and its record is the file named in the first column.
Timing is setup at the slow corner (``slow_1p08V_125C``) with 5% derates and 0.21 ns uncertainty, and hold at the fast corner.
Up to placement both use ideal clocks on parasitics estimated from the placement, and hold before the clock tree says little.
From the clock tree on, clocks are propagated, parasitics are estimated from the placement or the global routes, and after detailed routing they are extracted.
DRC is the router's own count in the flow's rows, and the kit's deck in a sign-off row.
Area is the placed standard cells, or, for the chip, standard cells and macros at their outlines.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - ``tile_outline.rst``
     - tile, 280 um
     - global placement, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 109,757 requested
   * - ``tile_synthesis.rst``
     - tile
     - placement
     - -1.10
     - -63.03
     - +0.11
     - n/a
     - n/a
     - 96,602
   * - ``tile_synthesis.rst``
     - tile, ``-noabc``
     - placement, trial global route
     - +0.29
     - 0
     - +0.11
     - 0 (33% usage)
     - n/a
     - 98,199
   * - ``tile_placed.rst``
     - tile
     - placement, abstract
     - +0.45
     - 0
     - +0.16
     - n/a
     - n/a
     - 95,944
   * - ``tile_cts.rst``
     - tile
     - clock tree
     - +0.20
     - 0
     - +0.10
     - n/a
     - n/a
     - 102,347
   * - ``tile_route.rst``
     - tile, Metal3 adjustment 0.50
     - global route, stopped
     - n/a
     - n/a
     - n/a
     - 752
     - n/a
     - 103,098
   * - ``tile_route.rst``
     - tile
     - global route
     - +0.08
     - 0
     - +0.11
     - 0
     - n/a
     - 103,149
   * - ``tile_route.rst``
     - tile
     - detailed route, final
     - +0.55
     - 0
     - +0.11
     - 0
     - 0
     - 103,149
   * - ``tile_signoff.rst``
     - tile
     - sign-off, SIGNOFF PASS
     - +0.64
     - 0
     - +0.11
     - 0
     - 0
     - 103,149
   * - ``chip_replica_grid.rst``
     - chip
     - power grid, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``chip_global_place.rst``
     - chip
     - global placement, aborted
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``chip_constraints.rst``
     - chip
     - placement
     - -39.80 (clk -0.55)
     - -137.51
     - -0.61
     - n/a
     - n/a
     - 2,285,653
   * - ``chip_floorplan.rst``
     - chip
     - power grid
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,517,891 of macros
   * - ``chip_placed.rst``
     - chip, tiles down and up the columns
     - placement
     - -39.72 (clk -0.24)
     - -41.35 (clk -1.63)
     - -0.53
     - n/a
     - n/a
     - 1,970,190
   * - ``chip_placed.rst``
     - chip, tiles in a snake along the rows
     - placement
     - -39.64 (clk -0.35)
     - -40.47 (clk -0.82)
     - -0.50
     - n/a
     - n/a
     - 1,975,436
   * - ``chip_trial_route.rst``
     - chip, replica bank 0
     - detailed route of 297 nets
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
   * - ``chip_placed_6ch.rst``
     - chip, six channels, chip select through a SPI-domain register
     - placement
     - -0.36
     - -1.16
     - -0.52
     - n/a
     - n/a
     - 1,972,386
   * - ``chip_placed_6ch.rst``
     - chip, port registers in a region during global placement
     - placement
     - -2.59
     - -204.68
     - -0.46
     - n/a
     - n/a
     - 2,011,834
   * - ``chip_placed_6ch.rst``
     - chip, port registers held beside the dac_clk pad, delay line kept
     - placement
     - -0.55
     - -3.21
     - -0.51
     - n/a
     - n/a
     - 1,974,066
   * - ``chip_steering_rework.rst``
     - chip, steering loop reworked for area, not committed
     - placement
     - -0.98
     - -77.85
     - -0.57
     - n/a
     - n/a
     - 1,929,143
   * - ``chip_placed_steering.rst``
     - chip, phase subtraction moved to cycle 8
     - placement
     - -1.21
     - -38.37
     - -0.47
     - n/a
     - n/a
     - 1,987,072
   * - ``chip_placed_steering.rst``
     - chip, one-hot selects, CORDIC start without negation
     - placement
     - -1.66
     - -29.36
     - -0.48
     - n/a
     - n/a
     - 1,990,403
   * - ``chip_placed_steering.rst``
     - chip, register region, timing-driven placement
     - global placement, stopped (RSZ-2008)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``chip_placed_steering.rst``
     - chip, register region, placement not timing-driven
     - placement
     - -3.32
     - -468.00
     - -0.40
     - n/a
     - n/a
     - n/a
   * - ``chip_placed_steering.rst``
     - chip, steering loop moved east after the initial placement
     - placement
     - -0.22
     - -3.88
     - -0.52
     - n/a
     - n/a
     - 1,984,522
   * - ``chip_clock.rst``
     - chip, own trunk and H-tree
     - clock tree
     - -0.50
     - -1.45
     - +0.05
     - n/a
     - n/a
     - 2,006,551
   * - ``chip_global_route.rst``
     - chip, tile's stage script, tiles as blocks
     - global route, stopped
     - n/a
     - n/a
     - n/a
     - 42,485 (3 iterations)
     - n/a
     - n/a
   * - ``chip_global_route.rst``
     - chip, tiles as core cells while routing, low adjustments
     - global route
     - -2.09
     - n/a
     - -3.75 (DAC)
     - 0
     - n/a
     - 2,020,959
   * - ``chip_global_route.rst``
     - chip, DAC outputs out of repair, rebuffer strings removed
     - global route
     - -2.32
     - -24.74
     - +0.07
     - 0
     - n/a
     - 2,018,852
   * - ``chip_global_route.rst``
     - chip, tiles fed one trunk buffer earlier, taken back
     - global route
     - -2.24
     - -26.70
     - +0.05
     - 0
     - n/a
     - 2,018,640
   * - ``chip_route.rst``
     - chip, one-hot CORDIC step
     - clock tree
     - +0.04
     - 0
     - +0.05
     - n/a
     - n/a
     - n/a
   * - ``chip_route.rst``
     - chip, one-hot CORDIC step
     - global route
     - -0.00
     - -0.00
     - +0.05
     - 0
     - n/a
     - 2,029,688
   * - ``chip_route.rst``
     - chip, access points cleared
     - detailed route
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (3 antenna)
     - 2,029,873
   * - ``chip_route.rst``
     - chip, whole sign-off run
     - sign-off, SIGNOFF FAIL
     - -3.05
     - n/a
     - -2.61 (shift), -0.06 (func)
     - n/a
     - density only
     - 2,029,873
   * - ``chip_route_eco.rst``
     - chip, tiles blocked in global routing, core 1,995.84 um
     - placement
     - -0.14
     - -1.00
     - -0.48
     - n/a
     - n/a
     - 1,997,573
   * - ``chip_route_eco.rst``
     - chip, trunk step 600 um, double-width trunk
     - global route
     - -0.52
     - -1.62
     - +0.06
     - 0
     - n/a
     - 2,048,803
   * - ``chip_route_eco.rst``
     - chip, ECO on the extracted wires
     - detailed route and ECO
     - -1.22 (ECO estimate)
     - -4.9
     - +0.05
     - 0
     - 0
     - 2,051,613
   * - ``chip_route_eco.rst``
     - chip, whole sign-off run
     - sign-off, SIGNOFF FAIL, OPEN with ``signoff/pending``
     - -1.95
     - -40.5
     - met
     - n/a
     - density, 12 on the clock nets
     - 2,051,613
   * - ``chip_route_plain.rst``
     - chip, plain trunk, select registers with the steering loop
     - global route
     - -0.33
     - -0.72
     - +0.05
     - 0
     - n/a
     - n/a
   * - ``chip_route_plain.rst``
     - chip, ECO on the extracted wires
     - detailed route and ECO
     - -0.99 (ECO estimate)
     - -2.3
     - +0.05
     - 0
     - 0
     - 2,052,617
   * - ``chip_route_plain.rst``
     - chip, whole sign-off run
     - sign-off, OPEN with ``signoff/pending``
     - -2.15
     - -4.78
     - -0.46
     - n/a
     - density only
     - 2,052,617
   * - ``chip_closure.rst``
     - chip, fourth, one clock tree and fitted wire RC
     - whole sign-off run
     - -0.77
     - -5.70
     - -0.45 (shift mode)
     - n/a
     - clean with the flow's fill
     - n/a
   * - ``release_1.0.rst``
     - tile, release 1.0, clean checkout
     - whole sign-off run, SIGNOFF PASS
     - +0.368
     - 0
     - +0.097
     - 0
     - clean
     - 103,321
   * - ``release_1.0.rst``
     - chip, release 1.0, clean checkout
     - global route
     - -0.21
     - -0.64
     - +0.05
     - 0
     - n/a
     - 2,044,347
   * - ``release_1.0.rst``
     - chip, release 1.0, clean checkout
     - whole sign-off run, SIGNOFF FAIL (a stale pending row and clock pin slew); OPEN once ``signoff/pending`` is updated
     - -0.309
     - -2.047
     - +0.0155
     - n/a
     - clean, density included
     - 2,044,782
   * - ``chip_closure.rst``
     - chip, release placement with a second slew repair after the antenna repair
     - detailed route and ECO, no sign-off
     - -0.314
     - -2.111
     - met
     - 0
     - 0
     - n/a
   * - ``chip_closure.rst``
     - chip, the same, ECO sized on extracted wires, two rounds
     - ECO, no sign-off
     - -0.015
     - -0.015
     - met
     - 0
     - 0
     - 2,045,898
   * - ``chip_closure.rst``
     - chip, the same, a third round run by hand
     - ECO, no sign-off
     - +0.013
     - 0
     - +0.028
     - 0
     - 0
     - 2,045,922
   * - ``release_1.1_candidate.rst``
     - chip, clean checkout of ``b205033``, stopped at fill
     - ECO, no sign-off
     - -0.468
     - -0.533
     - met
     - 0
     - 0
     - n/a
   * - ``release_1.1_candidate.rst``
     - chip, that run's routed chip with the ECO of ``acb7cd4``
     - sign-off without DRC, open on hold
     - +0.001
     - 0
     - -0.0033
     - 0
     - not run
     - n/a
   * - ``release_1.1_candidate.rst``
     - chip, the same with the last round of ``3512d34``
     - 22 sign-off checks, all passed; DRC and LVS not run
     - +0.0028
     - 0
     - +0.0189
     - 0
     - not run
     - 2,046,509
   * - ``release_1.1.rst``
     - tile, release 1.1, clean checkout of ``ec6b563``
     - whole sign-off run, SIGNOFF PASS
     - +0.368
     - 0
     - +0.097
     - 0
     - clean
     - 103,321
   * - ``release_1.1.rst``
     - chip, release 1.1, the same run: routed, extracted
     - detailed route, ECO stage's timing
     - -0.614
     - -5.878
     - +0.0027
     - 0
     - 0
     - n/a
   * - ``release_1.1.rst``
     - chip, release 1.1, the same run after two ECO rounds
     - whole sign-off run, SIGNOFF PASS
     - +0.0028
     - 0
     - +0.0189
     - 0
     - clean, density included
     - 2,046,509
   * - ``release_1.1.1.rst``
     - tile, release 1.1.1, clean checkout of ``a6b31d5``
     - whole sign-off run and ``--release`` run, SIGNOFF PASS
     - +0.368
     - 0
     - +0.097
     - 0
     - clean
     - 103,321
   * - ``release_1.1.1.rst``
     - chip, release 1.1.1, the same run, the design of release 1.1 unchanged
     - whole sign-off run and ``--release`` run, SIGNOFF PASS; latency checks on both final netlists
     - +0.0028
     - 0
     - +0.0189
     - 0
     - clean, density included
     - 2,046,509
   * - ``shift_mode.rst``
     - chip, development run of the shift-mode stitch and clock (flow at ``0f5533f``), not a release
     - whole sign-off run, SIGNOFF FAIL on three slew pins, and on LVS, levels and the record for a missing tile run, which passed when run again
     - +0.1028
     - 0
     - +0.0323
     - 0
     - clean, density included
     - 2,044,635
   * - ``release_1.2.rst``
     - tile, release 1.2, clean checkout of ``84a3699``, the netlist of release 1.1.1
     - whole sign-off run and ``--release`` run, SIGNOFF PASS
     - +0.368
     - 0
     - +0.097
     - 0
     - clean
     - 103,321
   * - ``release_1.2.rst``
     - chip, release 1.2, the same run: lockup latches, balanced shift clock
     - whole sign-off run and ``--release`` run, SIGNOFF PASS; own checks with the shift simulations, latency checks and the flow against sign-off
     - +0.1017
     - 0
     - +0.0324
     - 0
     - clean, density included
     - 2,044,640

   * - ``power_1.2.rst``
     - chip, release 1.2's sign-off database
     - power split by unit, group and register bank; the clock gating plan
     - +0.1017
     - 0
     - +0.0324
     - 0
     - clean, density included
     - 2,044,640
   * - ``chip_gating.rst``
     - chip, the top's clock gates (RTL of ``cf80b5c``), gates fed by the flow
     - global route
     - -1.11
     - -7.17
     - +0.05
     - 0
     - n/a
     - 2,020,756
   * - ``chip_gating.rst``
     - chip, the same build of ``7625573``, routed with the ECO rounds
     - sign-off's power, slack, clocks and electrical checks; electrical FAIL
     - +0.0472
     - 0
     - +0.0461
     - 0
     - n/a
     - n/a
   * - ``release_1.3_candidate.rst``
     - chip, clean checkout of ``14c1eaa``
     - whole sign-off run, SIGNOFF OPEN (mutants); skew script FAIL, 0.690 ns
     - +0.113
     - 0
     - +0.051
     - 0
     - clean, density included
     - 2,023,557
   * - ``release_1.3_candidate.rst``
     - chip, clean checkout of ``48ae249``, the ECO's clock trim
     - whole sign-off run, SIGNOFF FAIL (electrical: two SRAM inputs over their slew limit)
     - +0.0446
     - 0
     - +0.0078
     - 0
     - clean, density included
     - 2,023,272
   * - ``release_1.3_candidate.rst``
     - tile and chip, clean checkout of ``3fe8c4e``, SRAM inputs buffered near their slew limit
     - whole sign-off runs and ``--release`` runs: tile SIGNOFF PASS, chip SIGNOFF OPEN (mutants); own checks pass but the bus plan (one DAC way); latency checks, flow against sign-off and hand-off pass
     - +0.1066
     - 0
     - +0.0465
     - 0
     - clean, density included
     - 2,023,922
   * - ``release_1.3.rst``
     - tile, release 1.3, clean checkout of ``1e57f9d``, the netlist of release 1.2
     - whole sign-off run and ``--release`` run, SIGNOFF PASS
     - +0.368
     - 0
     - +0.097
     - 0
     - clean
     - 103,321
   * - ``release_1.3.rst``
     - chip, release 1.3, the same run: the top's clock gates, the DAC test multiplexers in the port box
     - whole sign-off run and ``--release`` run, SIGNOFF OPEN (mutants), not signed off; own checks with the shift simulations, latency checks, the flow against sign-off and hand-off pass
     - +0.0978
     - 0
     - +0.0510
     - 0
     - clean, density included
     - 2,025,517
   * - ``release_1.4.rst``
     - tile, release 1.4, clean checkout of ``2707d39``: four spare clusters
     - whole sign-off run and ``--release`` run, SIGNOFF PASS
     - +0.235
     - 0
     - +0.098
     - 0
     - clean
     - 104,041
   * - ``release_1.4.rst``
     - chip, release 1.4, the same run: 39 spare clusters, chain links delayed to hold with a 10% derate, the final summary one session a mode and corner
     - whole sign-off run and ``--release`` run, SIGNOFF OPEN (mutants, a ``tool:`` row), not signed off; own checks with the shift simulations and the spare check, latency checks, the flow against sign-off and hand-off pass
     - +0.0953
     - 0
     - +0.0502
     - 0
     - clean, density included
     - 2,031,945
   * - ``release_1.5.rst``
     - tile, release 1.5, clean checkout of ``224ac07``: the wipe-off's error registers, the accumulator clear
     - whole sign-off run, SIGNOFF PASS; own utilization 70.77% over 70%
     - +0.053
     - 0
     - +0.103
     - 0
     - clean
     - 108,187
   * - ``release_1.5.rst``
     - chip, release 1.5, the same run: the new tile, the epoch counter's least length
     - whole sign-off run, slack and electrical fail (-0.0036 ns, one SRAM pin 0.6 ps over), mutants open, not signed off
     - -0.0036
     - -0.0036
     - +0.057
     - 0
     - clean, density included
     - not read; sign-off's cell_area_um2 513,160
   * - ``chip_eco_1.5.rst``
     - chip, ECO rounds of commit ``b380178`` on release 1.5's routed database
     - ECO, two rounds, flow's timing on the extracted chip; no sign-off
     - +0.0674
     - 0
     - +0.0526
     - n/a
     - 0 (router)
     - 2,031,252 (flow's design area)
   * - ``release_1.6.rst``
     - tile, release 1.6, clean checkout of ``b380178``: release 1.5's tile, the same final DEF
     - whole sign-off run, SIGNOFF PASS, and its ``--release`` run; own utilization 70.77% over 70%
     - +0.053
     - 0
     - +0.103
     - 0
     - clean
     - 108,187
   * - ``release_1.6.rst``
     - chip, release 1.6, the same run: the ECO of ``chip_eco_1.5.rst``
     - whole sign-off run, SIGNOFF OPEN on the mutant check alone (a ``tool:`` row), not signed off
     - +0.0674
     - 0
     - +0.0526
     - 0
     - clean, density included
     - not read; sign-off's cell_area_um2 513,360
   * - ``release_1.7.rst``
     - tile, release 1.7, clean checkout of ``fb25407``: release 1.5's tile, the same final DEF
     - whole sign-off run, SIGNOFF PASS, and its ``--release`` run; own utilization 70.77% over 70%
     - +0.053
     - 0
     - +0.103
     - 0
     - clean
     - 108,187
   * - ``release_1.7.rst``
     - chip, release 1.7, the same run: the top's steering hold, a new layout
     - whole sign-off run, SIGNOFF OPEN on the mutant check alone (a ``tool:`` row), not signed off; own skew script fails on the shift-mode skew, 0.647 ns over 0.6 ns
     - +0.1014
     - 0
     - +0.0501
     - 0
     - clean, density included
     - not read; sign-off's cell_area_um2 518,639
   * - ``chip_eco_1.7.rst``
     - chip, development: the ECO of ``5ad986e`` on release 1.7's routed chip
     - ECO, final stage and own skew script; shift-mode skew 0.569 ns, the script passes; no sign-off run
     - +0.1027
     - 0
     - +0.0505
     - 0
     - router 0
     - not read
   * - ``release_1.7.1.rst``
     - tile, release 1.7.1, clean checkout of ``5ad986e``: release 1.5's tile, the same final DEF
     - whole sign-off run, SIGNOFF PASS, and its ``--release`` run; own utilization 70.77% over 70%
     - +0.053
     - 0
     - +0.103
     - 0
     - clean
     - 108,187
   * - ``release_1.7.1.rst``
     - chip, release 1.7.1, the same run: the ECO of ``chip_eco_1.7.rst``, the same kept database
     - whole sign-off run, SIGNOFF OPEN on the mutant check alone (a ``tool:`` row), not signed off; own skew script passes, 0.569 ns
     - +0.1027
     - 0
     - +0.0505
     - 0
     - clean, density included
     - not read; sign-off's cell_area_um2 518,480
   * - ``release_1.7.2.rst``
     - tile, release 1.7.2, clean checkout of ``68a78f6``: release 1.5's tile, the same final DEF
     - whole sign-off run, SIGNOFF PASS, and its ``--release`` run; own utilization 70.77% over 70%
     - +0.053
     - 0
     - +0.103
     - 0
     - clean
     - 108,187
   * - ``release_1.7.2.rst``
     - chip, release 1.7.2, the same run: a diode beside each SRAM input and the core ring's lines 5 um apart, a new layout; a development run of ``118fbbe`` gave the same databases
     - whole sign-off run, SIGNOFF OPEN on the mutant check alone (a ``tool:`` row), not signed off; own layout rules check passes (no antenna gate over 200, no TM2.bR marker); own bus plan fails, two prompt ways with 8 repeaters over 6
     - +0.0965
     - 0
     - +0.0528
     - 0
     - clean, density included
     - not read; sign-off's cell_area_um2 530,780
   * - ``release_1.7.3.rst``
     - tile, release 1.7.3, clean checkout of ``f10aeda``: release 1.5's tile, the same final DEF
     - whole sign-off run, SIGNOFF PASS, and its ``--release`` run; own utilization 70.77% over 70%
     - +0.053
     - 0
     - +0.103
     - 0
     - clean
     - 108,187
   * - ``release_1.7.3.rst``
     - chip, release 1.7.3, the same run: the repeater guard of the planned buses; release 1.7.2's routed database, a new ECO, whose rounds a development run on that database gave bit for bit
     - whole sign-off run, SIGNOFF OPEN on the mutant check alone (a ``tool:`` row), not signed off; own bus plan passes (prompt ways 0 to 6 repeaters against 6), own layout rules check passes
     - +0.0984
     - 0
     - +0.0523
     - 0
     - clean, density included
     - not read; sign-off's cell_area_um2 530,805

The chip's worst slack in the rows from ``chip_constraints.rst`` to ``chip_placed.rst`` is the chip select crossing, which no layout could meet as the constraints stood; its clk group is given beside it.
From ``chip_placed_6ch.rst`` on, the chip select reaches only SPI-domain registers, and the worst slack is the clk group's.

The project's own check scripts are recorded in ``own_checks.rst`` rather than in the table, because they check a finished database and do not build one.
On the routed tile every one of them passed, and each failed on its bad input.
On the first routed chip they ran on its final database and netlist, and their results are in ``chip_route.rst``.
The scan shift with the layout's delays passed on the tile at both corners (``scan_sdf.rst``) on the development chip of ``shift_mode.rst`` at both corners, and on the release 1.2 and release 1.3 chips at both corners inside ``make signoff`` (``release_1.2.rst``, ``release_1.3.rst``).
