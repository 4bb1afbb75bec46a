Release 1.6
===========

Release 1.6 is the build of commit ``b380178``.
It changes the chip's ECO stage and nothing else: the RTL, the constraints, the tile's flow and the chip's flow up to detailed routing are those of release 1.5.

* The ECO reroutes only the nets whose pins changed. A cell whose master and place stay counts only the nets that one of its pins left or joined; before, every net of a cell with one rewired pin was rerouted, all of an SRAM's nets for one buffered pin (Design review, E1).
* The ECO buffers a driver with an edge over 0.8 ns when its path is within 0.10 ns of a miss, not only when it misses (E2).
* The flow's timing reports count a fanout without the antenna diodes on the net, and note those pins apart (E3).

These come from release 1.5's logs, and were first run on release 1.5's routed database (``chip_eco_1.5.rst``).

**Release 1.6 is not signed off.** The tile passes sign-off (``SIGNOFF PASS tlt_channel: 27 passed``), and its ``--release`` run passes too.
The chip passes every sign-off check but the mutant check, which stays open as a ``tool:`` row in ``signoff/pending``, so its verdict is ``SIGNOFF OPEN``: setup at the slow corner is +0.067 ns and every pin meets its slew limit, where release 1.5 missed by 3.6 ps and 0.6 ps.
The tile's cells still fill 70.77% of its core against the project's own bound of 70%, as in release 1.5.
Release 1.2 stays the last signed-off release.

That commit was cloned into ``/work/release16`` with an empty build folder, and built and judged there by one command::

   make -k signoff SIGNOFF_FLAGS=--record

``-k`` lets ``make`` run every target of ``signoff`` past a failing one, so that the project's own checks, the bus plan, the status output delay, the latency checks, the flow's timing beside sign-off's and the ten-channel bench ran in the same command after the two sign-off runs; release 1.5's run gave them a second command instead.
The run started at 03:26:17 UTC on 2026-12-25 on 15 cores, with the thread counts that the level configurations pin.
For its first 32 minutes CI's run on a clean checkout of the same commit ran beside it (``ci: passed``, 1,897 s).
The tile's GDS was written at 03:37 and its sign-off ended at 03:41.
The chip's clock tree ended at 03:52, its global route at 04:22 and its detailed route, with one antenna repair, at 05:01; its ECO ran two rounds and kept the second (05:40), and its final stage and GDS with fill ended at 05:42 and 05:48.
The chip's sign-off ran from 05:48 to 06:46, its DRC check taking 3,451 s.
The tile's ``--release`` run (below) and a reading of the clock pin slew ran beside it, and ``make handoff`` ran in the same clone from 07:03 to 07:06, beside the own checks.
The project's own checks, the bus plan, the status output delay, the latency checks, the flow's timing beside sign-off's and the ten-channel bench ran after the chip's sign-off from 06:46, and ``make`` ended at 07:40:40 with exit status 2 after 4 h 14 min, for the tile's utilization alone (below).

.. image:: images/tlt_chip_release_1.6.png
   :width: 560

The picture is drawn by ``scripts/layout_image.py --spares`` from this run's ``build/tlt_chip/final.def``; each red square marks a spare cluster.

Reproducibility
---------------

The tile's final DEF and the chip's global route DEF of this run have the same sha256 as release 1.5's, so the ECO began from release 1.5's routed chip, as in ``chip_eco_1.5.rst``.

The chip's kept ECO database (``9_eco_2.odb``) has the same sha256 as the one of ``chip_eco_1.5.rst`` (``51f8a355...``).

.. list-table::
   :header-rows: 1

   * - File
     - sha256, release run
   * - ``build/tlt_channel/final.def``
     - ``a979b78164649f390346c9518d12bf6fa5c84bfff6ce38b9acfe8247822bbb52`` (release 1.5's)
   * - ``build/tlt_chip/8_global_route.def``
     - ``af9757140a80446cc46a87430c73627a021d393a1ffde3d71e343afca40e73bf`` (release 1.5's)
   * - ``build/tlt_chip/final.def``
     - ``53ad80aa3931c79d8f4005532625290d67705a03a9b51a39b7964d7b6b3e6f71``

Chip ECO and final timing
-------------------------

From the chip's ECO log::

   eco: 9_routed         setup   -1.694 ns (TNS   -6.616)  hold  -0.017 ns  limit misses   18 (1.4 min)
   eco: 9_eco_1          setup    0.000 ns (TNS    0.000)  hold   0.000 ns  limit misses    1 (26.9 min)
   eco: 9_eco_2          setup    0.000 ns (TNS    0.000)  hold   0.000 ns  limit misses    0 (38.8 min)
   eco: timing and the slew, capacitance and fanout limits met (38.8 min)
   eco: kept 9_eco_2 (38.8 min)

The routed chip's 18 limit misses, against 24 in release 1.5's log, leave out the antenna diodes' fanout (E3); its setup and hold are release 1.5's.
The first round touched 474 nets and the second 23 (1,886 and 1,019 in release 1.5), and the first round's one miss was a replica bank's ``A_DIN[8]`` at its 0.60 ns slew limit, which the second round buffered.

The final stage's summary, one session a mode and corner::

   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns limit_misses
   func   slow      +0.0674    +0.0000    +0.1758    +0.0000            0
   func   typ       +0.7116    +0.0000    +0.1045    +0.0000            0
   func   fast      +0.7896    +0.0000    +0.0526    +0.0000            0
   shift  slow     +15.8778    +0.0000    +0.1758    +0.0000            0
   shift  typ      +18.5837    +0.0000    +0.1045    +0.0000            0
   shift  fast     +19.0835    +0.0000    +0.0526    +0.0000            0

The worst setup paths at the slow corner are in the CORDIC (``atan_even[4]`` to ``u_x_even.a[15]``, +0.07 ns) and the steering multiplexer (+0.12 ns); release 1.5's failing endpoint ``theta_e[10]`` is not among the clk group's five worst.

Sign-off
--------

The tile, its figures and verdict, equal to release 1.5's::

   N/A   record       12 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=5033 die_area_um2=1.5774e+05 core_area_um2=1.5287e+05 cell_area_um2=1.0819e+05 wire_length_um=2.8679e+05 power_mw=3.9526 period_ns=7.14 setup_slack_ns=0.05326 hold_slack_ns=0.10299 timed_endpoints=5600 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS tlt_channel: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The chip's open check, its longest checks, its figures and verdict (lock, design, size, structure, crossings, antenna, equiv, placement, bench, parasitics, electrical, slack, corners, coverage, clocks, constrained, sdc, exceptions, grid, power, macros, routing, gatesim, ir, levels and goals passed as well)::

   PASS  electrical   19 of 19 items passed, 153 s
           note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        36 of 36 items passed, 156 s
   PASS  lvs          24 of 24 items passed, 1784 s
   PASS  rtl          6 of 6 items passed, 1831 s
   OPEN  mutants      1 of 2 items passed, 2048 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 3451 s
   figures: bench_cycles_per_sample=4 bench_rx_latency_cycles=5 bench_steer_latency_cycles=18 bench_tx_latency_cycles=5 bench_cycles=1.2873e+05 synth_cells=27139 die_area_um2=7.4071e+06 core_area_um2=3.9834e+06 cell_area_um2=5.1336e+05 wire_length_um=3.066e+06 power_mw=62.948 period_ns=7.14 setup_slack_ns=0.067396 hold_slack_ns=0.05261 timed_endpoints=17991 exceptions=18 excepted_endpoints=252 max_delays_ns=7 multicycles=1
   SIGNOFF OPEN tlt_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Sign-off's setup (+0.067396 ns) and hold (+0.05261 ns) equal the final stage's summary to 0.2 ps.
Sign-off's electrical check counts antenna diodes as capacitance and not as fanout, as the flow now does (E3).
IR drop 0.69% on ``VDD`` (8.26 mV) and 0.55% on ``VSS`` (6.58 mV); the clocks check reads 116.56 ps at the typical corner, on ``u_replica.request_index[0]``, with no pin of 3,100 over 150 ps.
Power is 62.948 mW against release 1.5's 62.946 mW, and the chip's cell area 513,360 um2 against 513,160 um2, for the ECO's new buffers.
The mutant check catches 25 of 30, the figure of commit ``e47d4ec``'s bench, which this release is the first to carry into a release run; release 1.5's bench caught 23.

``signoff run signoff/tlt_channel.toml --release -j 4 --out build/signoff/tlt_channel.release``, the tile's half of ``make release-bars``, ran in the release clone from 05:56 to 06:00, beside the chip's sign-off, and gave ``SIGNOFF PASS tlt_channel: 28 passed`` with its record check passing on the figures just written.
The chip's half was not run: ``--release`` allows nothing open, so the open mutant row fails it, as in release 1.4.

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
     - pass, four chains of 2,118 to 2,122
   * - Four-state reset simulation
     - pass
     - pass
   * - Skew script (insertion, skew, port spread, chain links)
     - pass: 1.324 ns, 0.130 ns, 43 ps; worst link +0.103 ns, +0.049 ns derated
     - pass: 3.108 ns, 0.537 ns, 26 ps; worst link +0.076 ns, +0.023 ns derated
   * - Flat timing over both levels
     - pass, +0.053 ns setup, +0.103 ns hold
     - pass, +0.061 ns setup at the slow corner, +0.053 ns hold at the fast corner
   * - Current density
     - pass, worst ratio 0.4590
     - pass, worst ratio 0.6595 of 680,406 segments
   * - Utilization
     - **fail**, 70.77% against 70.0%
     - pass, 50.99% against 52%
   * - Spares
     - pass
     - pass, 39 clusters, 546 cells, 293.4 um at the farthest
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

Flat timing over both levels reads 6 ps less setup than sign-off (+0.061 against +0.067 ns), since it times the tiles' own paths at the boundary with the chip's wires where sign-off reads the tiles' timing views.

``make handoff`` built and read back 25 views into ``build/handoff``, listed in its ``manifest.sha256``::

   handoff: tlt_chip VDD static IR drop 8.26 mV, 0.69%
   handoff: tlt_chip VSS static IR drop 6.58 mV, 0.55%
   handoff: tlt_chip reports copied from a sign-off run with the verdict OPEN
   handoff: 25 views in build/handoff, listed in manifest.sha256

Clock pin slew
--------------

``scripts/clock_pin_slew.tcl``, one OpenSTA session a corner on this run's final chip and extracted wires (the reading that ``make clock-pin-slew`` gives, run by hand with the same settings), over the top's 3,149 register clock pins::

   clock_pin_slew: slow corner, 3149 register clock pins, 3 over 135 ps
   clock_pin_slew:  177.5 ps u_core.u_canceller.u_replica.request_index[0]$_DFF_PN0_/CLK
   clock_pin_slew:  177.1 ps u_core.u_canceller.u_replica.g_side[0].g_bank[0].u_bank.write_data[4]$_DFF_PN0_/CLK
   clock_pin_slew:  177.1 ps u_core.u_canceller.u_replica.g_side[0].g_bank[0].u_bank.write_data[6]$_DFF_PN0_/CLK
   clock_pin_slew:  130.7 ps u_core.u_steering.master_phase[5]$_DFF_PN0_/CLK
   clock_pin_slew: typ corner, 3149 register clock pins, 0 over 135 ps   (worst 116.6 ps, the same register)
   clock_pin_slew: fast corner, 3149 register clock pins, 0 over 135 ps  (worst 78.1 ps, the same register)

Sign-off's limit, 150 ps at the typical corner, is met; the 135 ps aim of review row T6 at the slow corner is not, on three registers, as in release 1.4 (161 ps) and release 1.5 (177.9 ps by the same reading on its final chip).
The ECO makes no clock edit here, so this is the clock tree of release 1.5's layout. The script fails on a missing input (a missing SPEF gave ``clock_pin_slew: FAIL``).

A mistaken command after the run
--------------------------------

At 07:44, after the run had ended, ``make clock-pin-slew BUILD=<the release build folder>`` was started from the development checkout to take the reading above.
With the build folder named by an absolute path, the stage stamps saw new input names, and ``make`` rebuilt the tile from its floorplan to its final database and abstract, and the chip from synthesis to its clock tree, in the release build folder, until it was stopped at 07:59.
The tile's rebuilt final DEF has the same sha256 as before (``a979b781...``); the chip's final database, DEF, GDS and SPEF, both sign-off folders, the own checks' outputs and the hand-off views were not touched, and every figure of this record was read before 07:44 except the clock pin slew, which reads the untouched final chip.

Not run or not met
------------------

* The chip's mutant check, 25 of 30, a ``tool:`` row in ``signoff/pending``, so the chip's verdict is ``SIGNOFF OPEN`` and the release is not signed off. It was tried again under signoff 1.6d before this run and inside it: survivor 16 stays undecided at sign-off's 20 s limit.
* The chip's ``--release`` run, not run, since the open mutant row fails it.
* The tile's utilization, 70.77% against the project's 70% bound. The tile is release 1.5's; its outline is fixed at RTL freeze, flip-flops take half its cell area, and no cell was taken out in this release.
* The slow-corner clock pin slew on three replica registers, 177.5 ps against the 135 ps aim (above).
* Each miss has a row in ``signoff/pending``.
