Release 1.7.2
=============

Release 1.7.2 is the build of commit ``68a78f6``.
It changes the chip's layout for two faults against the kit's layout rules that sign-off's checks did not show on release 1.7.1's GDS, and adds a check of both; the RTL, the constraints and the tile are release 1.7.1's:

* A diode stands beside each SRAM input, its clock and tied pins included, placed with the tiles' diodes before global routing (``flow/chip_clock_balance.tcl``; Design review, E6). Release 1.7.1's GDS, measured with the SRAMs' own layout and with a diode or driver counted only from the metal level that joins it, had a net to a result bank's ``A_BIST_ADDR[5]`` at 248 on Metal2 against 200.
* The core ring's lines stand 5 um apart (``ring_spacing``). Its TopMetal2 lines, 10 um wide, stood 2 um apart, where the layout rules recommend 5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um (TM2.bR, section 5.25; E7).
* ``scripts/layout_rules.py`` measures both rules on the chip's GDS, run by ``make check-layout-rules-chip`` in ``make signoff``; ``make check-layout-rules-fault``, in ``make ci``, fails it on a small layout that breaks both. The second commit of the job, ``68a78f6``, passes KLayout whole paths, after CI's first run of the fault test on ``118fbbe`` found no report: KLayout takes a relative report path from the layout's folder.

**Release 1.7.2 is not signed off.** The tile passes sign-off (``SIGNOFF PASS tlt_channel: 27 passed``), and its ``--release`` run passes too.
The chip passes every sign-off check but the mutant check, which stays open as a ``tool:`` row in ``signoff/pending``, so its verdict is ``SIGNOFF OPEN``: setup at the slow corner is +0.096 ns, hold +0.053 ns, and every pin meets its slew limit.
The layout rules check passes: no TM2.bR marker and no gate over an antenna limit.
Every other own check passes but two: the tile's utilization, which still reads 70.77% against the project's 70% bound, and the chip's bus plan, where two prompt ways (``u_core.prm_q[18]`` first) carry 8 repeaters against the plan's 6.
Release 1.2 stays the last signed-off release.

That commit was cloned into ``/work/release172`` with an empty build folder, and built and judged there by one command::

   make -k signoff SIGNOFF_FLAGS=--record

The run started at 10:57:22 UTC on 2026-12-26 on 15 cores, with the thread counts that the level configurations pin.
For its first 27 minutes CI's run on a clean checkout of the same commit ran beside it, with an empty ``HOME`` (``ci: passed``, 1,590 s).
A development run of the first commit, ``118fbbe``, whose flow is the same, ran in the main checkout about 25 minutes ahead of it and gave the same databases (below); its GDS was measured by the layout rules check and two probes while the release ran.
The tile's GDS was written at 11:06 and its sign-off ended at 11:09.
The chip's clock tree ended at 11:18, its global route at 11:34 and its detailed route at 12:30; its ECO ran two rounds and kept the second (13:01), and its final stage and GDS with fill ended at 13:03 and 13:09.
The chip's sign-off ran from 13:09 to 14:00, its DRC check taking 3,033 s.
The tile's ``--release`` run (below) and a reading of the clock pin slew ran beside the own checks.
The project's own checks, the bus plan, the status output delay, the latency checks, the flow's timing beside sign-off's and the ten-channel bench ran after the chip's sign-off from 14:00, and ``make`` ended at 15:19:25 after 4 h 22 min with exit status 2, for the tile's utilization and the chip's bus plan (below).

.. image:: images/tlt_chip_release_1.7.2.png
   :width: 560

The picture is drawn by ``scripts/layout_image.py --spares`` from this run's ``build/tlt_chip/final.def``; each red square marks a spare cluster.

Reproducibility
---------------

The tile's final DEF has the same sha256 as in releases 1.5 to 1.7.1.
The chip's global route DEF and final DEF of this run have the same sha256 as those of the development run of ``118fbbe``.

.. list-table::
   :header-rows: 1

   * - File
     - sha256, release run
   * - ``build/tlt_channel/final.def``
     - ``a979b78164649f390346c9518d12bf6fa5c84bfff6ce38b9acfe8247822bbb52`` (releases 1.5 to 1.7.1)
   * - ``build/tlt_chip/8_global_route.def``
     - ``4848195086daf1b9e8f03da5f4d40ecb1849d43f121b671bb24a373ed3f01ab3`` (the development run's)
   * - ``build/tlt_chip/9_eco_2.odb``
     - ``2c692a232ff2c89b282ee9c2c56085cc3c53c5d5f2c0de31b35d7bb2f90d0c79``
   * - ``build/tlt_chip/final.def``
     - ``eebd929707d9c56ae2b4ffeb3c2f2958216b1bf5fb425f43c0a37ca2bf4b4be2`` (the development run's)

Diodes, global and detailed route
---------------------------------

From the chip's clock tree log::

   [INFO FLW-0098] Placed 1499 diodes at the tiles' pins and the gates they drive.
   [INFO FLW-0189] Placed 1796 diodes at the SRAMs' inputs.
   average displacement        2.3 u
   max displacement           97.0 u

Each SRAM diode came to rest 21.1 to 63.4 um from its pin (median 26.0 um, 130 beyond 40 um), just outside the bank's 20 um halo, measured on the clock tree's database of the development run.
The legalization after the diodes moved cells 2.3 um on average; the stage's estimate then read setup +0.09 ns and hold +0.05 ns.
Global route read setup -0.07 ns (TNS -0.46 ns) and hold -0.01 ns before the ECO, with no antenna violation.

The detailed route took 56 minutes, where release 1.7.1's took 26: its router held 6 violations (18 before) from the 18th to the 42nd iteration and cleared them in the 43rd; its antenna repair then fixed 36 nets, and the second route ended with 0 violations and one antenna violation, which the ECO's rounds cleared.
The cause of the stubborn violations was not looked into beyond the log, which names no place.

Chip ECO and final timing
-------------------------

From the chip's ECO log and its rounds' logs::

   eco: 9_routed         setup   -1.045 ns (TNS   -3.505)  hold  -0.069 ns  limit misses    3 (1.0 min)
   [INFO FLW-0178] The adc_clk tree's earliest register is clocked at 2.562 ns in the shift mode, before 2.719 ns: one buffer put ahead of u_core.u_adc_clock_mux.u_cell/A1.
   [INFO FLW-0178] The spi_sclk tree's earliest register is clocked at 2.606 ns in the shift mode, before 2.719 ns: one buffer put ahead of u_core.u_spi_clock_mux.u_cell/A1.
   [INFO FLW-0116] Buffered 25 SRAM inputs over their slew limit or near it.
   [INFO FLW-0120] Delayed 1 SRAM inputs short of hold.
   [INFO FLW-0110] The ECO touched 741 nets.
   eco: 9_eco_1          setup    0.000 ns (TNS    0.000)  hold   0.000 ns  limit misses    1 (18.4 min)
   [INFO FLW-0178] The adc_clk tree's earliest register is clocked at 2.718 ns in the shift mode, before 2.738 ns: one buffer put ahead of u_core.u_adc_clock_mux.u_cell/A1.
   [INFO FLW-0177] The spi_sclk tree's earliest register is clocked at 2.763 ns in the shift mode.
   [INFO FLW-0116] Buffered 3 SRAM inputs over their slew limit or near it.
   [INFO FLW-0110] The ECO touched 19 nets.
   eco: 9_eco_2          setup    0.000 ns (TNS    0.000)  hold   0.000 ns  limit misses    0 (31.6 min)
   eco: timing and the slew, capacitance and fanout limits met (31.6 min)
   eco: kept 9_eco_2 (31.6 min)

Both rounds' route summaries read ``router violations 0`` and ``antenna violations 0``.
The routed chip read 0.36 ns worse than release 1.7.1's (-0.683 ns) before the ECO, and the rounds met every limit as before.
The ECO's SRAM buffers stand beside their pins, so 30 SRAM inputs end with a buffer's output and no diode on their own net (28 buffered for slew and one for hold in the ECO, one by the global route's slew repair), counted on the final database; the layout rules check passes them.

The final stage's summary, one session a mode and corner::

   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns limit_misses
   func   slow      +0.0965    +0.0000    +0.1643    +0.0000            0
   func   typ       +0.7306    +0.0000    +0.1007    +0.0000            0
   func   fast      +0.8033    +0.0000    +0.0528    +0.0000            0
   shift  slow     +15.9716    +0.0000    +0.1643    +0.0000            0
   shift  typ      +18.6293    +0.0000    +0.1007    +0.0000            0
   shift  fast     +19.0657    +0.0000    +0.0528    +0.0000            0

Sign-off
--------

The tile, its figures and verdict, equal to release 1.7.1's::

   N/A   record       12 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tlt_channel: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The chip's open check, its longest checks, its figures and verdict (lock, design, size, structure, crossings, antenna, equiv, placement, bench, parasitics, electrical, slack, corners, coverage, clocks, constrained, sdc, exceptions, grid, power, macros, routing, ir, levels and goals passed as well)::

   PASS  gatesim      24 of 24 items passed, 516 s
   PASS  rtl          6 of 6 items passed, 1099 s
   PASS  lvs          24 of 24 items passed, 1329 s
   OPEN  mutants      1 of 2 items passed, 1601 s
   PASS  drc          3 of 3 items passed, 3033 s
   figures: bench_cycles_per_sample=4 bench_rx_latency_cycles=5 bench_steer_latency_cycles=18 bench_tx_latency_cycles=5 bench_cycles=1.2873e+05 synth_cells=27146 die_area_um2=7.4071e+06 core_area_um2=3.9834e+06 cell_area_um2=5.3078e+05 wire_length_um=3.1313e+06 power_mw=64.538 period_ns=7.14 setup_slack_ns=0.096464 hold_slack_ns=0.052804 timed_endpoints=18109 exceptions=18 excepted_endpoints=288 max_delays_ns=7 multicycles=1
   SIGNOFF OPEN tlt_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Sign-off's setup (+0.096464 ns) and hold (+0.052804 ns) equal the final stage's summary to 0.1 ps.
The mutant check catches 25 of 30 over all modules and 17 of 20 in control logic, with release 1.7's survivors; sign-off's proof of 17 again stops at its 20 s limit.
IR drop 0.73% on ``VDD`` (8.75 mV) and 0.58% on ``VSS`` (7.02 mV); the clocks check reads 86.0 ps at the typical corner, on ``u_steering.u_cordic.u_y_even.a[19]``, with no pin of 3,120 over 150 ps.
Power is 64.538 mW against release 1.7.1's 63.952 mW, and the chip's cell area 530,780 um2 against 518,480 um2: the 1,796 SRAM diodes are 9,776 um2 of it, at 5.44 um2 each.
Sign-off's DRC ran 863 of the kit's rules, TM2.bR among them, which marked nothing here, and its DRC check had passed release 1.7.1's ring as well (Design review, E7); the 843 markers where each bond pad meets its I/O cell stay uncounted inside the kit's cells, as before.

``signoff run signoff/tlt_channel.toml --release -j 4 --out build/signoff/tlt_channel.release``, the tile's half of ``make release-bars``, ran in the release clone from 14:03 to 14:08 and gave ``SIGNOFF PASS tlt_channel: 28 passed`` with its record check passing.
The chip's half was not run: ``--release`` allows nothing open, so the open mutant row fails it.

``make handoff``, run in the release clone after ``make`` ended, built its 25 views and checked them (exit status 0).

``scripts/clock_pin_slew.tcl``, one OpenSTA session a corner on this run's final chip (the reading that ``make clock-pin-slew`` gives, run by hand with the same settings), reads 119.9 ps at the slow corner on ``u_cordic.u_y_even.a[19]``, 86.0 ps typical and 65.8 ps fast, with no pin of 3,168 over the 135 ps aim.

Layout rules
------------

``make check-layout-rules-chip`` in this run::

   layout_rules: TM2.bR: 0 markers
   layout_rules: antenna: no gate over a ratio limit
   layout_rules: PASS

The same check on the development run's GDS, which has the same final DEF, gave the same lines in 31 min 20 s.
Two probes on that GDS, run by hand, show that the measures read the chip:

* The TopMetal2 measure with its threshold at 5.5 um in place of 5.0 um marks 58 gaps: the core ring's two 5 um gaps along the north and south sides (348.38 to 2,373.22 um) and 56 gaps of 5 um inside the pad cells' own TopMetal2.
* The stricter antenna deck with the kit's metal limit set to 50 in place of 200 marks 2,755 gates: 691 at 100 or more, 186 at 150 or more, 48 at 180 or more, the worst at 198.1 (Metal4, on a standard cell at 1,477.66, 2,023.46 um). The 224 of them inside an SRAM's outline reach at most 115.1.

No gate reaches 200, so none stands on the 220 allowance.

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
     - pass: 3.287 ns, 0.578 ns in both modes at the slow corner, 85 ps; worst link +0.057 ns, +0.021 ns derated
   * - Flat timing over both levels
     - pass, +0.053 ns setup, +0.103 ns hold
     - pass, +0.062 ns setup at the slow corner, +0.053 ns hold at the fast corner
   * - Current density
     - pass, worst ratio 0.4590
     - pass, worst ratio 0.6985 of 685,611 segments
   * - Utilization
     - **fail**, 70.77% against 70.0%
     - pass, 51.43% against 52%
   * - Spares
     - pass
     - pass, 38 clusters, 532 cells, 293.4 um at the farthest
   * - Layout rules (antenna, TM2.bR)
     - n/a
     - pass: no gate over 200, no TM2.bR marker (31 min)
   * - Bus plan
     - n/a
     - **fail**: two prompt ways, ``u_core.prm_q[18]`` first, with 8 repeaters against the plan's at most 6; every length, layer and crossing as planned
   * - Status output delay
     - n/a
     - done (three corners)
   * - Netlist latency (``make netlist-latency``)
     - n/a
     - pass on the RTL and both final netlists
   * - Flow against sign-off
     - n/a
     - pass, all twelve slacks within 0.4 ps
   * - Ten-channel bench
     - n/a
     - pass

The chip's skew at the slow corner rose from 0.569 ns to 0.578 ns against the 0.6 ns limit, and its port register spread from 22 ps to 85 ps against 300 ps; the clock tree was built anew on the new placement.

The bus plan's miss is new in this release: the repair on the new placement put 8 repeaters on two of the prompt bus's ways, where the plan (Bus plan page) allows 6, and timing is met on them. It is left as a listed miss; nothing in this job changed the prompt bus's repair.

Time
----

The run took 4 h 22 min, against release 1.7.1's 3 h 7 min: the chip's detailed route took 30 minutes more, its sign-off 5 minutes more with a DRC check of 3,033 s, and the layout rules check adds 31 minutes to the own checks. The development run and its probes ran beside the release run until 13:31.
