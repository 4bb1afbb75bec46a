Release 1.7.3
=============

Release 1.7.3 is the build of commit ``f10aeda``.
It changes the chip's flow so that every planned bus keeps within the bus plan's repeaters, for the bus plan check's miss on release 1.7.2's chip; the RTL, the constraints, the tile, the SRAM diodes and the core ring's 5 um spacing are release 1.7.2's:

* ``flow/bus_guard.tcl`` holds the ways of the eight planned buses to the plan's Repeaters column in every stage that adds buffers: the placement, the clock tree stage's repair, both repairs of the global route stage and each ECO round (Bus plan page, Holding the plan in the flow; Design review, E8). It traces the ways with ``scripts/bus_ways.tcl``, the bus plan check's own trace, split out of ``scripts/bus_plan.tcl``, and reads the bounds from the plan by ``scripts/bus_plan.py --bounds``.
* The ECO buffers a slow driver only where every way through its net has room; where one has none, it upsizes a driving buffer, or moves a gate's one load buffer beside the gate a size larger. Release 1.7.2's first ECO round had put three buffers on a prompt way through the steering multiplexer, which carried five after routing, so two prompt ways (``u_core.prm_q[18]`` first) carried eight against the plan's six.
* ``make check-bus-guard-fault``, in ``make ci``, runs the guard on the placed chip and then with seven buffers in a row behind one tile's ``prm_q[0]`` pin, where it must stop.

The fix is in the flow; no separate ECO script or metal patch was made for it, and none of an earlier release is needed by this layout.

**Release 1.7.3 is not signed off.** The tile passes sign-off (``SIGNOFF PASS tlt_channel: 27 passed``), and its ``--release`` run passes too.
The chip passes every sign-off check but the mutant check, which stays open as a ``tool:`` row in ``signoff/pending``, so its verdict is ``SIGNOFF OPEN``: setup at the slow corner is +0.098 ns, hold +0.052 ns, and every pin meets its slew limit.
The bus plan check passes: every way of the eight buses is within the plan's lengths, layers and repeaters, the prompt ways carrying 0 to 6 repeaters against 6.
The layout rules check passes: no TM2.bR marker and no gate over an antenna limit.
Every other own check passes but the tile's utilization, which still reads 70.77% against the project's 70% bound.
Release 1.2 stays the last signed-off release.

That commit was cloned into ``/work/release173`` with an empty build folder, and built and judged there by one command::

   make -k signoff SIGNOFF_FLAGS=--record

The run started at 16:42:31 UTC on 2026-12-26 on 15 cores, with the thread counts that the level configurations pin.
For its first 27 minutes CI's run on a clean checkout of the same commit ran beside it, with an empty ``HOME`` (``ci: passed``, 1,587 s).
Before it, a development run of the ECO rounds of this commit's flow (``flow/chip_eco_rounds.py``) ran on release 1.7.2's routed chip, ``9_routed.odb`` of the main checkout's build, which has the same sha256 as this run's; it ended at 16:45 and gave this run's ECO databases bit for bit (below), and the bus plan check passed on its kept round.
The tile's GDS was written at 16:50 and its sign-off ended at 16:54.
The chip's clock tree ended at 17:02, its global route at 17:22 and its detailed route at 18:13; its ECO ran two rounds and kept the second (18:43), and its final stage and GDS with fill ended at 18:45 and 18:50.
The chip's sign-off ran from 18:50 to 19:44, its DRC check taking 2,954 s.
The tile's ``--release`` run and a reading of the clock pin slew ran beside the own checks (below).
The project's own checks, the bus plan, the status output delay, the latency checks, the flow's timing beside sign-off's and the ten-channel bench ran after the chip's sign-off, and ``make`` ended at 20:57:54 after 4 h 15 min with exit status 2, for the tile's utilization alone.

.. image:: images/tlt_chip_release_1.7.3.png
   :width: 560

The picture is drawn by ``scripts/layout_image.py --spares`` from this run's ``build/tlt_chip/final.def``; each red square marks a spare cluster.

Reproducibility
---------------

The tile's final DEF has the same sha256 as in releases 1.5 to 1.7.2.
The guard held no net before the ECO, so the chip's placement, global route and routed databases are release 1.7.2's bit for bit; its ECO databases are the development run's.

.. list-table::
   :header-rows: 1

   * - File
     - sha256, release run
   * - ``build/tlt_channel/final.def``
     - ``a979b78164649f390346c9518d12bf6fa5c84bfff6ce38b9acfe8247822bbb52`` (releases 1.5 to 1.7.2)
   * - ``build/tlt_chip/6_place.def``
     - ``ebb0beec244f8c952f251fdaf2f2c676544b75f5918fe31723565786f932cf25`` (release 1.7.2's)
   * - ``build/tlt_chip/8_global_route.def``
     - ``4848195086daf1b9e8f03da5f4d40ecb1849d43f121b671bb24a373ed3f01ab3`` (release 1.7.2's)
   * - ``build/tlt_chip/9_routed.odb``
     - ``377e8d149a875dabce8544f6d50792da868bd31d8cef2b6c9460586270c31950`` (release 1.7.2's)
   * - ``build/tlt_chip/9_eco_2.odb``
     - ``f27ff5478d27ffbe2cd27fe182f7d55517074ff58d9c121ab749c87d8fc4f873`` (the development run's)
   * - ``build/tlt_chip/final.def``
     - ``f236905665be558032c1288fb80aba53163ed7ed9afc28e2b5dc42ae3f6aedf0``

The repeater guard
------------------

From the stage logs of the chip::

   6_place.log          [INFO FLW-0193] Held 0 nets of planned way stages at their repeater bound.
   6_place.log          [INFO FLW-0195] Every way of the planned buses keeps within the plan's repeaters after 6_place (3552 way stages).
   7_cts.log            [INFO FLW-0193] Held 0 nets of planned way stages at their repeater bound.
   7_cts.log            [INFO FLW-0195] Every way of the planned buses keeps within the plan's repeaters after 7_cts (3552 way stages).
   8_global_route.log   [INFO FLW-0193] Held 0 nets of planned way stages at their repeater bound.
   8_global_route.log   [INFO FLW-0195] Every way of the planned buses keeps within the plan's repeaters after 8_global_route_repair (3552 way stages).
   8_global_route.log   [INFO FLW-0193] Held 0 nets of planned way stages at their repeater bound.
   8_global_route.log   [INFO FLW-0195] Every way of the planned buses keeps within the plan's repeaters after 8_global_route (3552 way stages).

After global route the fullest prompt, replica read and DAC ways each had room for one more repeater (``reports/8_global_route_bus_repeaters.txt``: prompt 5 of 6, replica read 0 of 1, DAC 1 of 2), and no way stage was full; after the ECO the fullest prompt ways carry 6 of 6 (``reports/9_eco_2_bus_repeaters.txt``).

Chip ECO and final timing
-------------------------

From the chip's ECO log and its rounds' logs::

   eco: 9_routed         setup   -1.045 ns (TNS   -3.505)  hold  -0.069 ns  limit misses    3 (1.1 min)
   [INFO FLW-0118] Buffered 18 gates that drive a failing path with a slow edge or a pin over its slew limit.
   [INFO FLW-0196] On planned ways at their repeater bound: upsized 1 buffers, moved 1 buffers beside their driving gates, and left 0 drivers as they were.
   [INFO FLW-0116] Buffered 25 SRAM inputs over their slew limit or near it.
   [INFO FLW-0120] Delayed 1 SRAM inputs short of hold.
   [INFO FLW-0193] Held 32 nets of planned way stages at their repeater bound.
   [INFO FLW-0195] Every way of the planned buses keeps within the plan's repeaters after 9_eco_1 (3552 way stages).
   [INFO FLW-0110] The ECO touched 740 nets.
   eco: 9_eco_1          setup    0.000 ns (TNS    0.000)  hold   0.000 ns  limit misses    1 (19.1 min)
   [INFO FLW-0118] Buffered 0 gates that drive a failing path with a slow edge or a pin over its slew limit.
   [INFO FLW-0116] Buffered 4 SRAM inputs over their slew limit or near it.
   [INFO FLW-0193] Held 40 nets of planned way stages at their repeater bound.
   [INFO FLW-0195] Every way of the planned buses keeps within the plan's repeaters after 9_eco_2 (3552 way stages).
   [INFO FLW-0110] The ECO touched 22 nets.
   eco: 9_eco_2          setup    0.000 ns (TNS    0.000)  hold   0.000 ns  limit misses    0 (29.6 min)
   eco: timing and the slew, capacitance and fanout limits met (29.6 min)
   eco: kept 9_eco_2 (29.6 min)

The first round buffered 18 drivers where release 1.7.2's buffered 20.
On the two prompt ways with no room it upsized ``place11149`` from ``sg13g2_buf_1`` to ``sg13g2_buf_4``, a buffer that drives the steering multiplexer's ``sg13g2_a221oi_1``, and moved ``wire15601``, the one load of the multiplexer's next gate, 172.6 um to that gate as an ``sg13g2_buf_8`` (from the first round's database against the routed one).
The ECO's SRAM buffers stand beside their pins, so 31 SRAM inputs end with a buffer's output and no diode on their own net (26 in the first round, 4 in the second and one from the global route's slew repair), counted on the final database; the layout rules check passes them.

The final stage's summary, one session a mode and corner::

   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns limit_misses
   func   slow      +0.0984    +0.0000    +0.1707    +0.0000            0
   func   typ       +0.7357    +0.0000    +0.1041    +0.0000            0
   func   fast      +0.8060    +0.0000    +0.0523    +0.0000            0
   shift  slow     +15.9714    +0.0000    +0.1707    +0.0000            0
   shift  typ      +18.6410    +0.0000    +0.1041    +0.0000            0
   shift  fast     +19.0685    +0.0000    +0.0523    +0.0000            0

Sign-off
--------

The tile, its figures and verdict, equal to release 1.7.2's::

   N/A   record       12 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tlt_channel: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The chip's open check, its longest checks, its figures and verdict (lock, design, size, structure, crossings, antenna, equiv, placement, bench, parasitics, electrical, slack, corners, coverage, clocks, constrained, sdc, exceptions, grid, power, macros, routing, ir, levels and goals passed as well)::

   PASS  gatesim      24 of 24 items passed, 587 s
   PASS  rtl          6 of 6 items passed, 1189 s
   PASS  lvs          24 of 24 items passed, 1410 s
   OPEN  mutants      1 of 2 items passed, 1700 s
   PASS  drc          3 of 3 items passed, 2954 s
   figures: bench_cycles_per_sample=4 bench_rx_latency_cycles=5 bench_steer_latency_cycles=18 bench_tx_latency_cycles=5 bench_cycles=1.2873e+05 synth_cells=27146 die_area_um2=7.4071e+06 core_area_um2=3.9834e+06 cell_area_um2=5.308e+05 wire_length_um=3.1322e+06 power_mw=64.551 period_ns=7.14 setup_slack_ns=0.098363 hold_slack_ns=0.052308 timed_endpoints=18109 exceptions=18 excepted_endpoints=288 max_delays_ns=7 multicycles=1
   SIGNOFF OPEN tlt_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Sign-off's setup (+0.098363 ns) and hold (+0.052308 ns) equal the final stage's summary to 0.1 ps.
The mutant check, tried again under signoff 1.6d in this run, catches 25 of 30 over all modules and 17 of 20 in control logic, with release 1.7's survivors; sign-off's proof of 17 again stops at its 20 s limit.
IR drop 0.75% on ``VDD`` (8.96 mV) and 0.58% on ``VSS`` (7.01 mV); the clocks check reads 86.0 ps at the typical corner, on ``u_steering.u_cordic.u_y_even.a[19]``, with no pin of 3,120 over 150 ps.
Power is 64.551 mW against release 1.7.2's 64.538 mW, and the chip's cell area 530,805 um2 against 530,785 um2 (``runs/signoff.csv``), with the ECO's own cells as the only difference.
Sign-off's DRC ran the kit's rules with TM2.bR among them and marked nothing; the 843 markers where each bond pad meets its I/O cell stay uncounted inside the kit's cells, as before.

``signoff run signoff/tlt_channel.toml --release -j 4 --out build/signoff/tlt_channel.release``, the tile's half of ``make release-bars``, ran in the release clone from 19:45 to 19:49 and gave ``SIGNOFF PASS tlt_channel: 28 passed`` with its record check passing.
The chip's half was not run: ``--release`` allows nothing open, so the open mutant row fails it.

``make handoff``, run in the release clone after ``make`` ended, built its 25 views and checked them (exit status 0, 21:03 to 21:05).

``scripts/clock_pin_slew.tcl``, one OpenSTA session a corner on this run's final chip (the reading that ``make clock-pin-slew`` gives, run by hand with the same settings), reads 119.9 ps at the slow corner on ``u_cordic.u_y_even.a[19]``, 86.0 ps typical and 65.8 ps fast, with no pin of 3,168 over the 135 ps aim.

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
     - pass: 3.287 ns, 0.580 ns in both modes at the slow corner, 85 ps; worst link +0.057 ns, +0.021 ns derated
   * - Flat timing over both levels
     - pass, +0.053 ns setup, +0.103 ns hold
     - pass, +0.062 ns setup at the slow corner, +0.052 ns hold at the fast corner
   * - Current density
     - pass, worst ratio 0.4590
     - pass, worst ratio 0.6986 of 685,632 segments
   * - Utilization
     - **fail**, 70.77% against 70.0%
     - pass, 51.43% against 52%, 530,804.5 um2 of cells
   * - Spares
     - pass
     - pass, 293.4 um at the farthest
   * - Layout rules (antenna, TM2.bR)
     - n/a
     - pass: no gate over 200, no TM2.bR marker
   * - Bus plan
     - n/a
     - pass: prompt ways 0 to 6 repeaters against 6, 4,829 um at the longest against 5,000 um; every other bus as in release 1.7.2
   * - Status output delay
     - n/a
     - done (three corners)
   * - Netlist latency (``make netlist-latency``)
     - n/a
     - pass on the RTL and both final netlists
   * - Flow against sign-off
     - n/a
     - pass, all twelve slacks within 0.5 ps
   * - Ten-channel bench
     - n/a
     - pass

From ``make check-bus-plan-chip`` in this run::

   bus_plan: prompt         6 x 49           0             4,829         0 to 6        309,243  Metal1,Metal2,Metal3,Metal4,Metal5
   bus_plan:   ways from 556 um (u_core.prm_phase[82]) to 4,829 um (u_core.prm_i[2])
   bus_plan: PASS

On release 1.7.2's chip the same check read ``0 to 8`` on the prompt bus and failed on two ways (``u_core.prm_q[18]`` first).
The skew at the slow corner moved from 0.578 ns to 0.580 ns with the ECO's cells, against the 0.6 ns limit.

Time
----

The run took 4 h 15 min, against release 1.7.2's 4 h 22 min: the chip's detailed route took 51 minutes, and the ECO 30.
