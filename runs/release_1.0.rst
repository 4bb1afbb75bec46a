Release 1.0
===========

Release 1.0 is commit ``4ae0d2e``.
It was cloned into an empty folder outside the working tree, with an empty build folder, and built and judged there by one command::

   make signoff

The run started at 09:32 UTC on 2026-12-21 on 15 cores, with the thread counts that the level configurations pin (4 to 8 a tool).
The tile's flow and sign-off were done by 09:45, and the chip's flow by 11:48, when its sign-off started.

.. image:: images/tlt_chip_release_1.0.png
   :width: 560

The picture is drawn by ``scripts/layout_image.py`` from this run's ``build/tlt_chip/final.def``.

Verdicts
--------

The tile::

   SIGNOFF PASS tlt_channel: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults

The chip, its lines that did not pass (shortened) and its verdict::

   FAIL  drc          3 of 4 items passed, 5332 s
           fail pending/*: nothing fails under the pending row tlt_chip:drc: remove the row
           note: not counted: 843 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   FAIL  clocks       14 of 16 items passed, 272 s
           fail slew/func/typ_1p20V_25C: 158.5 ps (at most 150), u_core.u_steering.u_cordic.u_x_even.a[11]$_DFFE_PN0P_/CLK; 4 of 3094 pins over
   OPEN  electrical   13 of 19 items passed, 168 s
           fail slew/func/slow_1p08V_125C: 6 pins over; worst u_core.u_collector.u_bank1.u_macro/A_DIN[26] 0.9025 ns (at most 0.5952), ...
   OPEN  slack        35 of 36 items passed, 176 s
           fail setup/func/slow_1p08V_125C: -0.30882 ns (at least 0), u_core.u_regs.own_select[1]$_DFFE_PN1P_/Q to u_core.u_steering.own_phase[7]$_DFF_PN0_/D; 17 of 7387 endpoints miss, by 2.047 ns in all
   OPEN  record       0 of 1 items passed, 0 s
   figures: bench_cycles_per_sample=4 bench_rx_latency_cycles=5 bench_steer_latency_cycles=18 bench_tx_latency_cycles=5 bench_cycles=1.2873e+05 synth_cells=28938 die_area_um2=7.4071e+06 core_area_um2=3.9834e+06 cell_area_um2=5.2689e+05 wire_length_um=3.182e+06 power_mw=78.92 period_ns=7.14 setup_slack_ns=-0.30882 hold_slack_ns=0.015491 timed_endpoints=17887 exceptions=18 excepted_endpoints=464 max_delays_ns=7 multicycles=1
   SIGNOFF FAIL tlt_chip (not signed off): 25 passed; failed: drc, clocks; open: slack, electrical, record; not applicable: lock, frozen, rebuilt, faults

The electrical, slack and record lines were open because ``signoff/pending`` listed them, with the figures of an earlier chip.
The 25 checks that passed include LVS, routing, antennas, parasitics, macros, grid, placement, structure, equivalence with the synthesized netlist and with the RTL, crossings, corners, constraints, exceptions, SDC, gatesim, power, IR drop, bench, coverage, mutants, levels and goals.

DRC found nothing in the chip, fill density included.
It failed only on the pending row ``tlt_chip:drc``, which held the density faults of the third chip and which nothing now fails under; the row is removed in the commit after the release.
The 843 markers that it left out are the kit's recommended rule ``Pad.fR`` (a metal exit of 7 um from a pad opening), one for each metal at each bond pad where it meets its I/O cell, and more on Metal2 and TopMetal2; they lie in the kit's own pad and bond pad cells as the flow abuts them.

The clock pin slew miss is new.
The four pins are on one leaf net of the steering loop's CORDIC, ``clknet_7_110__leaf_clk_centre_regs``, whose driver, a ``sg13g2_buf_16``, and five registers span 570 um by 582 um, so the wire itself gives the slew.
It is added to ``signoff/pending`` with the setup and slew misses, each with its figure, cause and the three attempts that missed it.

The same databases were signed off once more after the run, in the release clone, with the new pending list and ``--record``, which wrote the chip's 19 figures into ``runs/signoff.csv``::

   signoff run signoff/tlt_chip.toml -j 6 --record --out build/signoff/tlt_chip_record

   PASS  drc          3 of 3 items passed, 4670 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tlt_chip (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, faults, record

Its figures equal the release run's.

All three runs report ``lock`` as not applicable, because the clone lay in a folder without the specification's lock files beside it.
``signoff run signoff/LEVEL.toml --only lock`` was run for each level from the working tree, whose lock copies equal those of the release commit: both gave ``PASS  lock  2 of 2 items passed``.
``signoff run --release`` was not run, because the chip does not pass.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Tile
     - Chip
   * - synthesis to placement
     - 1 min
     - 8 min (09:45 to 09:53)
   * - clock tree
     - 0.5 min
     - 1.5 min
   * - global route, with repair and antennas
     - 0.5 min
     - 23 min
   * - detailed route
     - 5 min
     - 46 min
   * - ECO rounds (one round, dropped)
     - none
     - 34 min
   * - final reports, GDS, seal ring and fill
     - 0.5 min
     - 10 min
   * - timing views (tile)
     - 2 min
     - none
   * - sign-off
     - 5 min
     - 91 min, of which DRC took 89

Flow figures of the chip
------------------------

Setup and hold at the slow and fast corners, from the flow's own reports; the routed row and the ECO row are the ECO stage's extraction and timing, one session per corner and mode, as sign-off times them.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk setup WNS / TNS (ns)
     - Hold (ns)
     - Notes
   * - placement
     - -0.22 / -0.56
     - -0.49, ideal clocks
     - utilization 50%
   * - clock tree
     - +0.08 / 0
     - +0.05
     - top registers 2.400 to 3.054 ns late at the slow corner
   * - global route
     - -0.21 / -0.64
     - +0.05
     - no overflow; top registers 2.890 to 3.326 ns; 2 SRAM pins over the slew limit
   * - routed, extracted
     - -0.309 / -2.047
     - met
     - 0 router violations, 0 antenna violations; 41 slew, capacitance and fanout misses over the three corners
   * - ECO round 1
     - -0.604 / -5.744
     - met
     - 55 buffers and 41 resized cells, 1,924 nets rerouted; dropped, the routed database kept

The final stage's own summary (setup -4.98 ns, hold -2.88 ns) loads the three corners in one session, where ``dac_clk`` takes the fast corner's latency against the slow corner's data; sign-off times one corner at a time.

Worst paths
-----------

The tile's worst setup path at the slow corner, from sign-off's ``timing/func/slow_1p08V_125C/setup.rpt``, shortened to the data path::

   Startpoint: product_keep$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: accumulator[110]$_DFF_PN0_
        1.2276 ^ product_keep$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
        1.8023 ^ product_keep$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
        3.5920 ^ place1140/X (sg13g2_buf_1)          four buffers of the fanout tree
        7.3414 ^ accumulator[110]$_DFF_PN0_/D         through the 28-bit adder
        7.7099   data required time
        0.3685   slack (MET)

The tile's worst hold path is the removal check of ``rst_n`` to ``epoch_sum[166]`` at the fast corner, +0.529 ns; the worst register-to-register hold is +0.097 ns.

The chip's worst setup path at the slow corner, from sign-off's ``timing/func/slow_1p08V_125C/setup.rpt``, without the clock tree::

   Startpoint: u_core.u_regs.own_select[1]$_DFFE_PN1P_
   Endpoint: u_core.u_steering.own_phase[7]$_DFF_PN0_
   Fanout       Cap      Slew     Delay      Time   Description
                       0.0422    0.0014    2.9851 ^ u_core.u_regs.own_select[1]$_DFFE_PN1P_/CLK (sg13g2_sdfrbpq_1)
        2   50.7457    0.3316    0.5480    3.5331 ^ u_core.u_regs.own_select[1]$_DFFE_PN1P_/Q (sg13g2_sdfrbpq_1)
        2  112.3889    0.1643    0.1794    3.7125 v u_core.u_regs.cell_23/Y (sg13g2_inv_8)
        7  200.3183    0.5250    0.5351    4.2476 v place13811/X (sg13g2_buf_2)
        8  132.6175    0.3551    0.5818    4.8295 v place13810/X (sg13g2_buf_2)
        1    4.5963    0.1282    0.1849    5.0143 ^ u_core.u_steering.cell_513/Y (sg13g2_nand2_1)
        1   79.2014    0.7729    0.6686    5.6830 v u_core.u_steering.cell_514/Y (sg13g2_o21ai_1)
        1   29.4270    0.6645    0.7757    6.4587 ^ u_core.u_steering.cell_515/Y (sg13g2_a221oi_1)
        1  232.8643    0.3842    0.6192    7.0779 ^ wire15506/X (sg13g2_buf_4)
        1  242.5736    1.5296    1.3546    8.4325 ^ place12726/X (sg13g2_buf_1)
        1   28.8586    0.6827    1.0101    9.4426 v u_core.u_steering.cell_518/Y (sg13g2_nand3_1)
                       0.6827    0.0030    9.4456 v u_core.u_steering.own_phase[7]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                 9.1367   data required time
                                -0.3088   slack (VIOLATED)

Capacitance is in fF and times in ns.
The path is one bit of the own channel's prompt multiplexer (Bus plan, Prompt bus): the select register, its buffer tree, the multiplexer's ``o21ai`` and ``a221oi`` gates, and two buffers that carry the selected bit about 1.5 mm to the loop's register.
Its weak cells drive long routed wires: ``place12726``, an ``sg13g2_buf_1``, drives 243 fF at 1.35 ns, and ``cell_514`` drives 79 fF at 0.67 ns.
Of the 17 failing endpoints (2.047 ns in all), 13 are of this kind, from the ``own_select`` and ``master_select`` registers through the multiplexers to ``own_phase``, ``master_phase`` and ``own_i`` bits; three run from ``own_i`` through the loop's filter products to ``k2_carry[25]``, ``k3_sum[13]`` and ``k3_sum[14]`` (-0.149 ns at worst), and one lies inside the CORDIC (``u_x_even.a[7]`` to ``a[15]``, -0.016 ns).

The chip's worst hold path is +0.0155 ns at the fast corner, from a replica bank's write lane register to its SRAM's ``A_BM[24]``; every mode and corner meets hold.

IR drop and power
-----------------

Sign-off's static analysis, at the activity of the testbench's workload and the typical corner, feeds each core rail at its supply pads' pin shapes on TopMetal2 (seven for ``VDD``, six for ``VSS``).

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - ``VDD`` worst drop
     - ``VSS`` worst rise
     - Limit
   * - tile
     - 3.60 mW
     - 0.047% (0.57 mV)
     - 0.03% (0.38 mV)
     - 1%
   * - chip
     - 78.9 mW
     - 0.79% (9.47 mV)
     - 0.72% (8.60 mV)
     - 2%

The pads' own current and the ``IOVDD`` and ``IOVSS`` rails are not analysed by sign-off.

Own checks
----------

``make signoff`` stops at the chip's sign-off, whose verdict is not a pass, so the project's own checks did not run inside it.
They were run afterwards in the same clone, on the same databases, with::

   make own-checks own-checks-chip check-bus-plan-chip

The first command stopped at the chip's flat timing check, so the last three were run again with ``make -k check-current-chip check-utilization-chip check-bus-plan-chip``.
Their closing lines::

   scan_shift: PASS, 1 chains of 869 registers
   four_state: PASS, no output of the tile is unknown after reset
   four_state: PASS, no output of the chip is unknown after reset
   clock_skew: PASS                                   (tile)
   flat_timing: PASS                                  (tile)
   current_density: PASS, 62799 segments, worst ratio 0.4087
   utilization: 67.59% of the core, limit 70.0%
   utilization: PASS
   scan_shift: PASS, 4 chains of 2077, 2077, 2077, 2077 registers
   clock_skew: PASS                                   (chip)
   flat_timing: negative slack: func slow setup -0.309 ns
   flat_timing: FAIL
   current_density: PASS, 689469 segments, worst ratio 0.6664
   utilization: 51.33% of the core, limit 52.0%
   utilization: PASS
   bus_plan:   DAC: core_dac_data[9]: 1,631 um, plan at most 1,570 um
   bus_plan: 1 mismatches with the plan
   bus_plan: FAIL

.. list-table:: Clock arrivals over both levels, ``clk``, late arrival with the 5% derate
   :header-rows: 1

   * - Level and corner
     - Clock pins
     - Insertion
     - Skew
     - Port register spread
   * - tile, slow
     - 869
     - 1.301 ns
     - 0.113 ns
     - 46 ps
   * - chip, slow
     - 8,103
     - 3.171 ns
     - 0.450 ns
     - 79 ps
   * - chip, typical
     - 8,103
     - 2.016 ns
     - 0.281 ns
     - 64 ps
   * - chip, fast
     - 8,103
     - 1.362 ns
     - 0.186 ns
     - 54 ps
   * - limit
     -
     - 3.5 ns
     - 0.6 ns
     - 300 ps

The chip's latest clock pin is a replica SRAM's ``A_CLK``; the tiles' registers count at their pins plus their views' internal latency.
Flat timing over both netlists gives the sign-off figures: setup -0.309 ns (TNS -2.048 ns) at the slow corner, hold +0.015 ns at the fast corner, and at least 15.46 ns of setup in the shift mode.
The worst current density is 0.666 of the limit, at a Via3 and Via4 stack of ``VSS`` at (1015.25, 718.20), 14 cuts carrying 0.135 mA; the straps on TopMetal1 and TopMetal2 stay under 0.06 of theirs.
The bus plan check holds every other bus within its bounds, with no signal shape over an SRAM or a tile off Metal5 and none above Metal5; the one bit over its bound, ``core_dac_data[9]`` at 1,631 um against 1,570 um, meets every DAC budget (0.85 ns of setup margin at worst).

Latency checks and hand-off views
---------------------------------

The testbench's sustained workload with the latency checks passed on the RTL (``make netlist-latency-rtl``, 2.9 s) and on the released netlists of both levels, with the same four figures: 4.000 core cycles per sample, 5 cycles from the FIFO output to every accumulator, 18 from the epoch end to the new transmit carrier frequency and 5 from the transmit NCO to the DAC pad register.
The netlist run first ran out of the script's 3,600 s limit on the loaded machine and passed when run again with a limit of 5,400 s, in 5,161 s; ``netlist_latency.rst`` has the commands and lines.
The same run wrote the switching activity of the workload on the netlist (``workload.saif``); sign-off's power figure above comes from its own activity run.

``make handoff`` then built the views from the same databases and sign-off runs in 228 s, with the machine shared with other runs, and ended::

   handoff: tlt_chip VDD static IR drop 9.47 mV, 0.79%
   handoff: tlt_chip VSS static IR drop 8.60 mV, 0.72%
   handoff: tlt_chip reports copied from a sign-off run with the verdict FAIL
   handoff: 25 views in build/handoff, listed in manifest.sha256

Each mode's constraints read back on the hand-off netlists with the hand-off views alone, and the pad list equals the Interface page's pad table.

What failed or was not checked
------------------------------

* ``make signoff`` ended with an error at the chip's sign-off (SIGNOFF FAIL), so it did not reach the project's own checks; they were run afterwards by hand on the same build, as above.
* The chip is not signed off: setup -0.309 ns, six SRAM data pins over their slew limit and four clock pins over theirs, each in ``signoff/pending`` with its cause and the attempts that missed it. DRC's only failure was the stale pending row.
* Own checks: flat timing fails on the same setup miss, and the bus plan check on ``core_dac_data[9]``.
* ``signoff run --release`` was not run at either level, since the chip does not pass.
* The lock was not compared inside the clone, which has no lock files beside it, and was compared from the working tree instead.
* Five mutants of the chip survive its bench; four are proved equivalent by ``make formal`` (not run again on this commit, whose RTL and proofs are those of the proofs' run), and one has neither a test nor a proof (Verification page).
* Sign-off's antenna check does not see the inputs of the tile and the output pads, whose LEFs carry no gate area, and the stricter antenna deck of the kit's closing notes was not run on this GDS.
* LVS treats the tile, the SRAMs and the kit's pad cells as black boxes; the tile passed its own LVS in this run.
* Power leaves out glitches, since the activity comes from a simulation without cell delays, and the IR drop leaves out the pads' own current and the ``IOVDD`` and ``IOVSS`` rails.
* The flow's own final-stage summary (-4.98 ns, -2.88 ns) mixes corners on ``dac_clk`` and is not a sign-off figure.

Earlier attempts at this release
--------------------------------

Three earlier clean runs of ``make signoff`` stopped in the chip's flow, and each stop was fixed in the commit named:

* placement stopped on overlapping cells (DPL-0033) where the replica read registers were held in place beside cells already fixed (``fa0ffec``);
* global route stopped with overflow it could not clear over the tiles (GRT-0116), after Metal5 over them was offered at less capacity (``aa95aac``, taken out again);
* global route crashed in repair (GRT-0183, heap underflow) when allowed to finish with that overflow (``65ec352``, taken out again).

A fourth run, of commit ``3228820``, had reached the chip's detailed route when its machine was shut down; the release commit adds only the closure record to it.
