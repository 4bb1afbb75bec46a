Release 1.7
===========

Release 1.7 is the build of commit ``fb25407``.
It changes the top's RTL and the chip's ECO stage; the tile's RTL and flow are release 1.6's:

* The steering loop holds an epoch in which the master or the own channel met a sample disabled, had its carrier phase written or its accumulators restarted by a disable, or in which ``CTRL.run`` was cleared, while the epoch ran (``tlt_core``, ``tlt_steering``; Design review, W6 and D1 to D8). On the RTL of release 1.6, ``test=steer_disturb`` fails with 32 errors: a 103-degree carrier phase step of the master before the middle sample read 38 degrees, and an enable after it up to 128 degrees, and the loop acted on both.
* The ECO rounds keep no round whose route summary counts a router violation (E4).

**Release 1.7 is not signed off.** The tile passes sign-off (``SIGNOFF PASS tlt_channel: 27 passed``), and its ``--release`` run passes too.
The chip passes every sign-off check but the mutant check, which stays open as a ``tool:`` row in ``signoff/pending``, so its verdict is ``SIGNOFF OPEN``: setup at the slow corner is +0.101 ns, hold +0.050 ns, and every pin meets its slew limit.
Of the project's own checks, the chip's skew script fails on the shift mode's clock skew at the slow corner, 0.647 ns against 0.6 ns, and the tile's utilization still reads 70.77% against the project's 70% bound; every other own check passes.
Release 1.2 stays the last signed-off release.

That commit was cloned into ``/work/release17`` with an empty build folder, and built and judged there by one command::

   make -k signoff SIGNOFF_FLAGS=--record

The run started at 12:43:38 UTC on 2026-12-25 on 15 cores, with the thread counts that the level configurations pin; the machine was new, so every stage ran from the committed files.
For its first 18 minutes CI's run on a clean checkout of the same commit ran beside it, with an empty ``HOME`` (``ci: passed``, ``make ci`` 1,065 s).
The tile's GDS was written at 12:49 and its sign-off ended at 12:52.
The chip's clock tree ended at 12:57, its global route at 13:04 and its detailed route at 13:20; its ECO ran two rounds and kept the second (13:56), and its final stage and GDS with fill ended at 13:56 and 14:01.
The chip's sign-off ran from 14:01 to 14:39, its DRC check taking 2,282 s.
The tile's ``--release`` run (below) ran beside the chip's flow from 13:08 to 13:11.
The project's own checks, the bus plan, the status output delay, the latency checks, the flow's timing beside sign-off's and the ten-channel bench ran after the chip's sign-off from 14:39, and ``make`` ended at 15:20:28 after 2 h 37 min with exit status 2, for the tile's utilization and the chip's skew script (below).

.. image:: images/tlt_chip_release_1.7.png
   :width: 560

The picture is drawn by ``scripts/layout_image.py --spares`` from this run's ``build/tlt_chip/final.def``; each red square marks a spare cluster.

Reproducibility
---------------

The tile's final DEF of this run has the same sha256 as release 1.5's and 1.6's, so the tile is theirs.
The chip's synthesis differs from release 1.6's in the top's new registers, so its layout is new from the floorplan on.

.. list-table::
   :header-rows: 1

   * - File
     - sha256, release run
   * - ``build/tlt_channel/final.def``
     - ``a979b78164649f390346c9518d12bf6fa5c84bfff6ce38b9acfe8247822bbb52`` (release 1.5's and 1.6's)
   * - ``build/tlt_chip/8_global_route.def``
     - ``c11f0611e0052dd6ea116fc05813ef1ebded2164f88f0a5ede1a9a74149813af``
   * - ``build/tlt_chip/final.def``
     - ``31b61fb5469dc30e6fcdfadc0b7a08d7fdcccd729111935755f770b8f358c75d``

A development build of commit ``a6bfe0f``, the same RTL and flow without row E4, gave the same global route figures (setup -0.00 ns, hold -0.06 ns), the same routed figures and the same first ECO round as this run; it was lost with its machine before it ended.

Chip ECO and final timing
-------------------------

From the chip's ECO log::

   eco: 9_routed         setup   -0.683 ns (TNS   -2.232)  hold  -0.103 ns  limit misses   14 (0.7 min)
   eco: 9_eco_1          setup    0.000 ns (TNS    0.000)  hold   0.000 ns  limit misses    1 (19.5 min)
   eco: 9_eco_2          setup    0.000 ns (TNS    0.000)  hold   0.000 ns  limit misses    0 (35.7 min)
   eco: timing and the slew, capacitance and fanout limits met (35.7 min)
   eco: kept 9_eco_2 (35.7 min)

The first round touched 599 nets and the second 66. The first round's one miss was a result bank's ``A_DIN[59]`` at 0.61 ns against its 0.60 ns slew limit, which the second round buffered.
Both rounds' route summaries read ``router violations 0``, so the guard of row E4 kept both; the second round's detailed route had held one violation from its 14th to its 47th pass before it cleared, and then repaired two antenna faults with one more route.

The final stage's summary, one session a mode and corner::

   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns limit_misses
   func   slow      +0.1014    +0.0000    +0.1786    +0.0000            0
   func   typ       +0.7225    +0.0000    +0.1023    +0.0000            0
   func   fast      +0.8015    +0.0000    +0.0504    +0.0000            0
   shift  slow     +15.7244    +0.0000    +0.1786    +0.0000            0
   shift  typ      +18.6779    +0.0000    +0.1023    +0.0000            0
   shift  fast     +19.0935    +0.0000    +0.0501    +0.0000            0

The worst setup paths at the slow corner are a register read (``u_regs.cfg_addr[4]`` to ``rd_data[10]``, +0.10 ns), the CORDIC (``atan_even[9]`` to ``theta_e[13]``, +0.10 ns) and the code loop (``code_diff[18]`` to ``code_freq[16]``, +0.12 ns).

Sign-off
--------

The tile, its figures and verdict, equal to release 1.6's::

   N/A   record       12 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tlt_channel: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The chip's open check, its longest checks, its figures and verdict (lock, design, size, structure, crossings, antenna, equiv, placement, bench, parasitics, electrical, slack, corners, coverage, clocks, constrained, sdc, exceptions, grid, power, macros, routing, gatesim, ir, levels and goals passed as well)::

   PASS  gatesim      24 of 24 items passed, 650 s
   PASS  rtl          6 of 6 items passed, 1030 s
   PASS  lvs          24 of 24 items passed, 1347 s
   OPEN  mutants      1 of 2 items passed, 1645 s
   PASS  drc          3 of 3 items passed, 2282 s
   figures: bench_cycles_per_sample=4 bench_rx_latency_cycles=5 bench_steer_latency_cycles=18 bench_tx_latency_cycles=5 bench_cycles=1.2873e+05 synth_cells=27146 die_area_um2=7.4071e+06 core_area_um2=3.9834e+06 cell_area_um2=5.1864e+05 wire_length_um=3.1078e+06 power_mw=63.946 period_ns=7.14 setup_slack_ns=0.10136 hold_slack_ns=0.050068 timed_endpoints=18109 exceptions=18 excepted_endpoints=288 max_delays_ns=7 multicycles=1
   SIGNOFF OPEN tlt_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Sign-off's setup (+0.10136 ns) and hold (+0.050068 ns) equal the final stage's summary to 0.1 ps.
The mutant check catches 25 of 30 over all modules and 17 of 20 in control logic. Its survivors are 8, 15, 17, 24 and 25 and 92, 102 and 108 of the control draw, release 1.6's five and three at new numbers, since the top's new registers added mutation sites; the new logic's mutants in the draw are caught. Sign-off's proof of 17 (16 in release 1.6's draw) again stops at its 20 s limit.
IR drop 0.72% on ``VDD`` (8.69 mV) and 0.58% on ``VSS`` (6.96 mV); the clocks check reads 88.2 ps at the typical corner, on ``u_steering.u_cordic.u_y_even.a[19]``, with no pin of 3,120 over 150 ps.
Power is 63.95 mW against release 1.6's 62.95 mW (clock 9.30 mW, macros 24.26 mW, pads 20.12 mW, each tile at its own 3.95 mW), and the chip's cell area 518,640 um2 against 513,360 um2; the top has 20 more flip-flops and 7 more cells in synthesis, and a new layout.

``signoff run signoff/tlt_channel.toml --release -j 4 --out build/signoff/tlt_channel.release``, the tile's half of ``make release-bars``, ran in the release clone from 13:08 to 13:11 and gave ``SIGNOFF PASS tlt_channel: 28 passed`` with its record check passing.
The chip's half was not run: ``--release`` allows nothing open, so the open mutant row fails it.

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
     - **fail**: shift-mode skew 0.647 ns at the slow corner against 0.6 ns; functional 3.262 ns insertion and 0.570 ns skew, 22 ps spread; worst link +0.081 ns, +0.014 ns derated
   * - Flat timing over both levels
     - pass, +0.053 ns setup, +0.103 ns hold
     - pass, +0.062 ns setup at the slow corner, +0.050 ns hold at the fast corner
   * - Current density
     - pass, worst ratio 0.4590
     - pass, worst ratio 0.7037 of 682,788 segments
   * - Utilization
     - **fail**, 70.77% against 70.0%
     - pass, 51.13% against 52%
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
     - pass, all twelve slacks within 0.5 ps
   * - Ten-channel core bench
     - n/a
     - pass, ``test=ten_channels``

The chip's skew script reads, at the slow corner in the shift mode, the core clock at 2.692 to 3.262 ns, and the ADC and SPI trees, which the core clock reaches through their test multiplexers, at 2.615 to 2.633 ns and 2.645 to 2.692 ns; the latest register is ``u_collector.write_address_q[2]``.
The spread of 0.647 ns is thus the core clock's latest register against the ADC tree.
The clock stage delayed each multiplexer's test input until the trees' middle arrivals met the core tree's, and the ECO's clock trim then raised the core tree's early registers to within 0.55 ns of its latest (from 2.517 ns before the first round), but leaves the ADC and SPI trees out, which the functional mode clocks apart; so the trim does not see this spread.
Release 1.6's layout read 0.537 ns in both modes, with its latest register at 3.108 ns.
The functional mode's skew, 0.570 ns, is within its limit, and no chain link is short of hold, so the shift itself is not at risk: the scan shift with the slow corner's SDF passes.

Flat timing over both levels reads 39 ps less setup than sign-off (+0.062 against +0.101 ns), since it times the tiles' own paths at the boundary with the chip's wires where sign-off reads the tiles' timing views.

``make handoff`` ran in the same clone from 15:21 to 15:23, after the run, and built and read back 25 views into ``build/handoff``, listed in its ``manifest.sha256``; it rebuilt no stage::

   handoff: tlt_chip VDD static IR drop 8.69 mV, 0.72%
   handoff: tlt_chip VSS static IR drop 6.96 mV, 0.58%
   handoff: tlt_chip reports copied from a sign-off run with the verdict OPEN
   handoff: 25 views in build/handoff, listed in manifest.sha256

Clock pin slew
--------------

``scripts/clock_pin_slew.tcl``, one OpenSTA session a corner on this run's final chip and extracted wires (the reading that ``make clock-pin-slew`` gives, run by hand with the same settings, in the release clone), over the top's 3,168 register clock pins::

   clock_pin_slew: slow corner, 3168 register clock pins, 0 over 135 ps
   clock_pin_slew:  128.8 ps u_core.u_steering.u_cordic.u_y_even.a[19]$_DFF_PN0_/CLK
   clock_pin_slew:  122.2 ps u_core.u_canceller.u_replica.g_side[0].g_bank[0].u_bank.write_lane[0]$_DFF_PN0_/CLK
   clock_pin_slew: typ corner, 3168 register clock pins, 0 over 135 ps   (worst 88.2 ps, the same register)
   clock_pin_slew: fast corner, 3168 register clock pins, 0 over 135 ps  (worst 64.7 ps, the same register)

The 135 ps aim of review row T6 at the slow corner is met on this layout, where release 1.6's read 177.5 ps on three replica registers; the clock stage is unchanged, so the new placement, not a fix, made the difference.

Not run or not met
------------------

* The chip's mutant check, 25 of 30, a ``tool:`` row in ``signoff/pending``, so the chip's verdict is ``SIGNOFF OPEN`` and the release is not signed off. It was tried again under signoff 1.6d before this run and inside it: survivor 17 stays undecided at sign-off's 20 s limit.
* The chip's ``--release`` run, not run, since the open mutant row fails it.
* The chip's shift-mode clock skew at the slow corner, 0.647 ns against the 0.6 ns limit (above).
* The tile's utilization, 70.77% against the project's 70% bound. The tile is release 1.5's; its outline is fixed at RTL freeze, and no cell was taken out in this release.
* Each miss has a row in ``signoff/pending``.
