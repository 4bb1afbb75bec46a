Release 1.7.1
=============

Release 1.7.1 is the build of commit ``5ad986e``.
It changes the chip's ECO stage and nothing else, so the RTL, the constraints and both levels' layouts up to the chip's detailed route are release 1.7's (the tile's final DEF and the chip's global route have the same sha256):

* The ECO's clock trim times the shift mode too, and puts one more buffer ahead of a test multiplexer's ``clk`` input where its tree's earliest register is clocked more than 0.55 ns before the latest register (Design review, E5). Release 1.7's shift-mode skew read 0.647 ns against the 0.6 ns limit, since the trim had left these trees out.

This change was first run on release 1.7's routed database (``chip_eco_1.7.rst``).

**Release 1.7.1 is not signed off.** The tile passes sign-off (``SIGNOFF PASS tlt_channel: 27 passed``), and its ``--release`` run passes too.
The chip passes every sign-off check but the mutant check, which stays open as a ``tool:`` row in ``signoff/pending``, so its verdict is ``SIGNOFF OPEN``: setup at the slow corner is +0.103 ns, hold +0.050 ns, and every pin meets its slew limit.
Every own check passes but the tile's utilization, which still reads 70.77% against the project's 70% bound; the chip's skew script, which failed in release 1.7 on the shift mode's skew (0.647 ns), passes with 0.569 ns.
Release 1.2 stays the last signed-off release.

That commit was cloned into ``/work/release171`` with an empty build folder, and built and judged there by one command::

   make -k signoff SIGNOFF_FLAGS=--record

The run started at 15:53:39 UTC on 2026-12-25 on 15 cores, with the thread counts that the level configurations pin.
For its first 24 minutes CI's run on a clean checkout of the same commit ran beside it, with an empty ``HOME`` (``ci: passed``, ``make ci`` 1,413 s).
The tile's GDS was written at 16:01 and its sign-off ended at 16:03.
The chip's clock tree ended at 16:11, its global route at 16:23 and its detailed route at 16:49; its ECO ran two rounds and kept the second (17:31), and its final stage and GDS with fill ended at 17:33 and 17:39.
The chip's sign-off ran from 17:39 to 18:25, its DRC check taking 2,753 s.
The tile's ``--release`` run (below) and a reading of the clock pin slew ran beside the own checks.
The project's own checks, the bus plan, the status output delay, the latency checks, the flow's timing beside sign-off's and the ten-channel bench ran after the chip's sign-off from 18:25, and ``make`` ended at 19:00:40 after 3 h 7 min with exit status 2, for the tile's utilization alone (below).

.. image:: images/tlt_chip_release_1.7.1.png
   :width: 560

The picture is drawn by ``scripts/layout_image.py --spares`` from this run's ``build/tlt_chip/final.def``; each red square marks a spare cluster.

Reproducibility
---------------

The tile's final DEF and the chip's global route DEF of this run have the same sha256 as release 1.7's, so the ECO began from release 1.7's routed chip, as in ``chip_eco_1.7.rst``.
The chip's kept ECO database and final DEF have the same sha256 as those of ``chip_eco_1.7.rst``.

.. list-table::
   :header-rows: 1

   * - File
     - sha256, release run
   * - ``build/tlt_channel/final.def``
     - ``a979b78164649f390346c9518d12bf6fa5c84bfff6ce38b9acfe8247822bbb52`` (releases 1.5 to 1.7)
   * - ``build/tlt_chip/8_global_route.def``
     - ``c11f0611e0052dd6ea116fc05813ef1ebded2164f88f0a5ede1a9a74149813af`` (release 1.7's)
   * - ``build/tlt_chip/9_eco_2.odb``
     - ``2a50e5aa9a9487e8f8abef372044a9810715719850f0ba655f9ed5d429934a45`` (``chip_eco_1.7.rst``)
   * - ``build/tlt_chip/final.def``
     - ``584ab5ba6419153813cc617c9f9845728a931884ca9a73e1075647bc31c86af5`` (``chip_eco_1.7.rst``)

Chip ECO and final timing
-------------------------

From the chip's ECO log and its rounds' logs::

   eco: 9_routed         setup   -0.683 ns (TNS   -2.232)  hold  -0.103 ns  limit misses   14 (1.0 min)
   [INFO FLW-0178] The adc_clk tree's earliest register is clocked at 2.598 ns in the shift mode, before 2.676 ns: one buffer put ahead of u_core.u_adc_clock_mux.u_cell/A1.
   [INFO FLW-0178] The spi_sclk tree's earliest register is clocked at 2.628 ns in the shift mode, before 2.676 ns: one buffer put ahead of u_core.u_spi_clock_mux.u_cell/A1.
   [INFO FLW-0110] The ECO touched 593 nets.
   eco: 9_eco_1          setup    0.000 ns (TNS    0.000)  hold   0.000 ns  limit misses    1 (27.6 min)
   [INFO FLW-0177] The adc_clk tree's earliest register is clocked at 2.753 ns in the shift mode.
   [INFO FLW-0177] The spi_sclk tree's earliest register is clocked at 2.777 ns in the shift mode.
   [INFO FLW-0110] The ECO touched 55 nets.
   eco: 9_eco_2          setup    0.000 ns (TNS    0.000)  hold   0.000 ns  limit misses    0 (42.5 min)
   eco: timing and the slew, capacitance and fanout limits met (42.5 min)
   eco: kept 9_eco_2 (42.5 min)

The first round put one buffer ahead of each test multiplexer's ``clk`` input; the second found both trees' earliest registers after the threshold.
Both rounds' route summaries read ``router violations 0``.

The final stage's summary, one session a mode and corner::

   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns limit_misses
   func   slow      +0.1027    +0.0000    +0.1793    +0.0000            0
   func   typ       +0.7226    +0.0000    +0.1026    +0.0000            0
   func   fast      +0.8015    +0.0000    +0.0505    +0.0000            0
   shift  slow     +15.7250    +0.0000    +0.1793    +0.0000            0
   shift  typ      +18.6049    +0.0000    +0.1026    +0.0000            0
   shift  fast     +19.0451    +0.0000    +0.0505    +0.0000            0

Sign-off
--------

The tile, its figures and verdict, equal to release 1.7's::

   N/A   record       12 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tlt_channel: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The chip's open check, its longest checks, its figures and verdict (lock, design, size, structure, crossings, antenna, equiv, placement, bench, parasitics, electrical, slack, corners, coverage, clocks, constrained, sdc, exceptions, grid, power, macros, routing, gatesim, ir, levels and goals passed as well)::

   PASS  gatesim      24 of 24 items passed, 729 s
   PASS  rtl          6 of 6 items passed, 1284 s
   PASS  lvs          24 of 24 items passed, 1644 s
   OPEN  mutants      1 of 2 items passed, 1944 s
   PASS  drc          3 of 3 items passed, 2753 s
   figures: bench_cycles_per_sample=4 bench_rx_latency_cycles=5 bench_steer_latency_cycles=18 bench_tx_latency_cycles=5 bench_cycles=1.2873e+05 synth_cells=27146 die_area_um2=7.4071e+06 core_area_um2=3.9834e+06 cell_area_um2=5.1848e+05 wire_length_um=3.1077e+06 power_mw=63.952 period_ns=7.14 setup_slack_ns=0.10273 hold_slack_ns=0.050463 timed_endpoints=18109 exceptions=18 excepted_endpoints=288 max_delays_ns=7 multicycles=1
   SIGNOFF OPEN tlt_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Sign-off's setup (+0.10273 ns) and hold (+0.050463 ns) equal the final stage's summary to 0.1 ps.
The mutant check catches 25 of 30 over all modules and 17 of 20 in control logic, with release 1.7's survivors; sign-off's proof of 17 again stops at its 20 s limit.
IR drop 0.72% on ``VDD`` (8.69 mV) and 0.58% on ``VSS`` (6.96 mV); the clocks check reads 88.1 ps at the typical corner, on ``u_steering.u_cordic.u_y_even.a[19]``, with no pin of 3,120 over 150 ps.
Power is 63.952 mW against release 1.7's 63.946 mW, and the chip's cell area 518,480 um2 against 518,639 um2.

``signoff run signoff/tlt_channel.toml --release -j 4 --out build/signoff/tlt_channel.release``, the tile's half of ``make release-bars``, ran in the release clone from 18:26 to 18:29 and gave ``SIGNOFF PASS tlt_channel: 28 passed`` with its record check passing.
The chip's half was not run: ``--release`` allows nothing open, so the open mutant row fails it.

``scripts/clock_pin_slew.tcl``, one OpenSTA session a corner on this run's final chip (the reading that ``make clock-pin-slew`` gives, run by hand with the same settings), reads 128.7 ps at the slow corner on ``u_cordic.u_y_even.a[19]``, 88.1 ps typical and 64.6 ps fast, with no pin of 3,168 over the 135 ps aim.

Own checks
----------

Inside ``make -k signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Tile
     - Chip
   * - Scan shift, zero delay and both corners' SDF
     - pass, one chain of 897
     - pass, four chains of 2,123 to 2,127
   * - Four-state reset simulation
     - pass
     - pass
   * - Skew script (insertion, skew, port spread, chain links)
     - pass: 1.324 ns, 0.130 ns, 43 ps; worst link +0.103 ns, +0.049 ns derated
     - pass: 3.261 ns, 0.569 ns in both modes at the slow corner, 22 ps; worst link +0.080 ns, +0.014 ns derated
   * - Flat timing over both levels
     - pass, +0.053 ns setup, +0.103 ns hold
     - pass, +0.062 ns setup at the slow corner, +0.051 ns hold at the fast corner
   * - Current density
     - pass, worst ratio 0.4590
     - pass, worst ratio 0.7037 of 682,741 segments
   * - Utilization
     - **fail**, 70.77% against 70.0%
     - pass, 51.12% against 52%
   * - Spares
     - pass
     - pass, 38 clusters, 532 cells, 293.4 um at the farthest
   * - Bus plan
     - n/a
     - pass
   * - Status output delay
     - n/a
     - done (three corners)
   * - Netlist latency (``make netlist-latency``)
     - n/a
     - pass on the RTL and both final netlists (``LATENCY PASS``)
   * - Flow's timing beside sign-off's (``make flow-against-signoff``)
     - n/a
     - pass, all twelve slacks within 0.1 ps
   * - Ten-channel core bench
     - n/a
     - pass, ``test=ten_channels``

The chip's skew script reads, at the slow corner in the shift mode, the core clock at 2.692 to 3.261 ns and the ADC and SPI trees at 2.753 to 2.771 ns and 2.779 to 2.824 ns, so the shift mode's skew is the core tree's own, 0.569 ns, as in the functional mode; release 1.7 read 0.647 ns from the ADC tree's 2.615 ns.
The two links into the multiplexed trees without a lockup latch hold by +0.332 ns (ADC) and +0.384 ns (SPI) at the fast corner, against +0.390 ns and +0.440 ns in release 1.7.

``make handoff`` ran in the same clone from 19:00 to 19:02, after the run, and built and read back 25 views into ``build/handoff``, listed in its ``manifest.sha256``; it rebuilt no stage::

   handoff: tlt_chip VDD static IR drop 8.69 mV, 0.72%
   handoff: tlt_chip VSS static IR drop 6.96 mV, 0.58%
   handoff: tlt_chip reports copied from a sign-off run with the verdict OPEN
   handoff: 25 views in build/handoff, listed in manifest.sha256

Not run or not met
------------------

* The chip's mutant check, 25 of 30, a ``tool:`` row in ``signoff/pending``, so the chip's verdict is ``SIGNOFF OPEN`` and the release is not signed off; survivor 17 stays undecided at sign-off's 20 s limit in this run too.
* The chip's ``--release`` run, not run, since the open mutant row fails it.
* The tile's utilization, 70.77% against the project's 70% bound, as in releases 1.5 to 1.7.
* Each miss has a row in ``signoff/pending``.
