Release 1.5
===========

Release 1.5 is the build of commit ``224ac07``.
It mends two function faults and lays both levels out again with the flow of release 1.4:

* The steering angle between two channels on one signal with still NCOs at different phases read up to 21 degrees, because the tile's wipe-off took a 22.5-degree sector's table angle while the steering loop's start angle carried the NCOs' own phases.
  The wipe-off now carries its angle error from sample to sample (Datapath page, Channel), so the angle that it applies over an epoch is the NCO's mean phase, which the start angle removes.
* A core with more than six channels stopped its result collection for good at short epochs (``CHANNELS`` = 10, ``EPOCH_LEN`` = 20), because each tile restarts its dump count at every epoch end.
  The epoch counter now takes a length below ``2.5 * CHANNELS``, rounded up, as that length. The six-channel chip keeps its least length of 16.

The tile's RTL changed for the first fault, and once more for timing (below).
The testbench and its cases are the project's own from this release on, and the specification's lock holds the limits alone, which are unchanged.

**Release 1.5 is not signed off.** The tile passes sign-off (``SIGNOFF PASS tlt_channel: 27 passed``).
The chip fails sign-off on two checks by a few picoseconds, setup at the slow corner by 3.6 ps on one endpoint and the slew at one SRAM data pin by 0.6 ps, besides the open mutant check, and the tile's cells fill 70.77% of its core against the project's own bound of 70%.
Release 1.2 stays the last signed-off release.

That commit was cloned into ``/work/release15`` with an empty build folder, and built and judged there by one command::

   make signoff SIGNOFF_FLAGS=--record

The run started at 21:48:26 UTC on 2026-12-24 on 15 cores, with the thread counts that the level configurations pin.
For its first 35 minutes CI's run on a clean checkout of the same commit ran beside it (``ci: passed``, 2,124 s), and later a development sign-off of the tile and a testbench run of the next commit.
The tile's GDS was written at 22:00 and its sign-off ended at 22:04.
The chip's clock tree ended at 22:16 and its detailed route, with one antenna repair, at about 23:35; its ECO ran two rounds and kept the first (00:08), and its final stage and GDS with fill ended at 00:09 and 00:18.
The chip's sign-off started at 00:18.
Because ``make signoff`` stops at a failing sign-off, the project's own checks, the bus plan, the status output delay, the latency checks and the ten-channel bench ran from 00:21 in the same clone by a second command, as the README gives, beside the chip's sign-off::

   make -k own-checks check-scan-chip check-scan-sdf-chip check-skew-chip check-flat-timing-chip \
     check-utilization-chip check-spares-chip check-bus-plan-chip output-delay netlist-latency bench-core

The chip's sign-off ended at 01:35:49 with ``SIGNOFF FAIL``, its DRC check taking 4,642 s, and ``make`` stopped there with exit status 2 after 3 h 47 min, so it ran no ``--release`` run and no hand-off.
The second command ended at 01:26:27 with exit status 2, on the netlist latency runs (below); ``make check-current-chip``, which needs the chip's sign-off, ran after it at 01:48.

.. image:: images/tlt_chip_release_1.5.png
   :width: 560

The picture is drawn by ``scripts/layout_image.py --spares`` from this run's ``build/tlt_chip/final.def``; each red square marks a spare cluster.

RTL changes and why
-------------------

The wipe-off error and the wipe-off phase are registers of the tile's NCO bank.
A first version added the error to the carrier phase in the sample's cycle, ahead of the table, and a routed development tile read -1.54 ns at the slow corner from the wipe-off phase through that add and the error's subtraction back into itself.
The error is now taken in the sample's cycle and the wipe-off phase is formed with the carrier's low carry in the cycle after it, so that samples two cycles apart still see it complete (``a_wipe_phase`` in the tile's RTL).

With those registers in place, the routed development tile read -0.45 ns on ``product_keep`` to the accumulators: one register masked all 168 accumulator bits ahead of the adders' carry chains, through two ``sg13g2_buf_1`` (1.5 ns before the first adder gate).
A wider setup margin at global routing (0.35 ns) made it worse (-0.63 ns), and the mask moved behind the adders overflowed global routing.
The accumulators are now cleared in the sample's own cycle, a cycle ahead of the add, so the clear's fanout is off the adders' path; the previous sample's sums are final by then, since samples are at least two cycles apart.

.. list-table::
   :header-rows: 1

   * - Tile build (development, same flow)
     - Setup, slow, final
     - Worst path
   * - Release 1.4 RTL (release 1.4 run)
     - +0.235 ns
     -
   * - Wipe-off add in the sample's cycle
     - -1.540 ns
     - ``carrier_index[0]`` to ``wipe_phase[11]``
   * - Wipe-off registers, mask on ``product_keep``
     - -0.446 ns
     - ``product_keep`` to ``accumulator[110]``
   * - The same with a 0.35 ns margin at global routing
     - -0.627 ns
     - ``product_keep`` to ``accumulator[110]``
   * - Clear a cycle ahead (commit ``224ac07``)
     - +0.053 ns
     - ``product_chips[1]`` to ``accumulator[107]`` at global routing

Testbench and model
-------------------

``test=steer_still`` runs four phase pairs of two channels on the chip's own transmission, looped back from the DAC pins.
The wipe-offs' share of the angle is 0.15 degrees at worst, and ``STEER_PHASE`` equals the Datapath page's arithmetic and reads 2.44 degrees at worst against a bound of 5.5 degrees.
On the tile RTL of release 1.4 the same run fails::

   505378.5 ns ERROR: wipe-off share 20.00 degrees with phases 20.0 and 0.0 degrees, more than 1 degree

``make bench-core`` runs a core with ten channels at ``EPOCH_LEN`` 20 (``test=ten_channels``), in CI and in ``make signoff``; on the earlier RTL it fails with ``STATUS 00001200 lacks result_ready with EPOCH_LEN 20``.
The reference model's ``test_steering_same_signal`` reads 0.60 degrees at worst, and 14.0 degrees with the earlier rule.

The changed phases of ``test=steer`` let two mutants of the chip's draw survive, so the mutant check of this commit catches 23 of 30 in CI's run (survivors 3 and 4 beside 8, 14, 16, 23 and 24).
Commit ``e47d4ec``, after this release, chooses the steering run's phases again and catches both (25 of 30 in ``signoff run --only bench,mutants``); it changes no RTL and no layout, and is not part of this release's run.

Reproducibility
---------------

The tile's final DEF of this run has the same sha256 as the development tile built from the same RTL and flow in ``/work/main`` (``a979b781...``), and that development tile's sign-off (``signoff run signoff/tlt_channel.toml -j 4 --out build/signoff/tlt_channel.dev``) passed 27 checks and failed only ``record``, whose figures it compares with release 1.4's without ``--record``.

.. list-table::
   :header-rows: 1

   * - File
     - sha256, release run
   * - ``build/tlt_channel/final.def``
     - ``a979b78164649f390346c9518d12bf6fa5c84bfff6ce38b9acfe8247822bbb52``
   * - ``build/tlt_chip/final.def``
     - ``f5af23aaab73b68007039a53e9afed2f5858938672101dfa4c821dbef0cba3e1``

Chip ECO and final timing
-------------------------

From the chip's ECO log::

   eco: 9_routed         setup   -1.694 ns (TNS   -6.616)  hold  -0.017 ns  limit misses   24 (1.3 min)
   eco: 9_eco_1          setup   -0.004 ns (TNS   -0.004)  hold   0.000 ns  limit misses   10 (22.9 min)
   eco: 9_eco_2          setup   -0.389 ns (TNS   -0.389)  hold   0.000 ns  limit misses    9 (40.6 min)
   eco: round 2 gained nothing, keeping 9_eco_1 (40.6 min)

The final stage's summary, one session a mode and corner, which equalled sign-off within 0.4 ps in release 1.4::

   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns limit_misses
   func   slow      -0.0036    -0.0036    +0.1732    +0.0000            4
   func   typ       +0.7164    +0.0000    +0.1139    +0.0000            3
   func   fast      +0.7918    +0.0000    +0.0569    +0.0000            3

The one failing endpoint is in the CORDIC's angle, ``u_cordic.stage[3]`` to ``u_steering.theta_e[10]``, the path family that bound release 1.4 (+0.095 ns).
The limit misses, besides the output pads' board side, are three fanout misses present since the routed stage, before the ECO (``u_regs.steer_min_mag[9]`` 11 loads, ``u_regs.canc_delay[9]`` 9, and the placement's buffer ``place12467`` 9, against 8), and a replica bank's ``A_DIN[1]`` at its 0.60 ns slew limit at the slow corner.
Placement repaired 30 fanout misses, and these three were left by the later repairs; their cause was not traced in this run.
The tile's release 1.4 flow and the chip's flow are unchanged, so these misses come from the new tile's timing views and the placement that followed.

Sign-off
--------

The tile, its figures and verdict::

   N/A   record       12 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=5033 die_area_um2=1.5774e+05 core_area_um2=1.5287e+05 cell_area_um2=1.0819e+05 wire_length_um=2.8679e+05 power_mw=3.9526 period_ns=7.14 setup_slack_ns=0.05326 hold_slack_ns=0.10299 timed_endpoints=5600 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS tlt_channel: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The chip's failing and open checks, its figures and verdict (lock, design, size, structure, antenna, equiv, crossings, bench, parasitics, corners, grid, constrained, clocks, exceptions, sdc, coverage, power, gatesim, macros, routing, ir, rtl, lvs, drc, levels and goals passed)::

   FAIL  electrical   17 of 19 items passed, 285 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_canceller.u_replica.g_side[1].g_bank[1].u_bank.u_macro/A_DIN[1] 0.5958 ns (at most 0.5952)
           fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_core.u_canceller.u_replica.g_side[1].g_bank[1].u_bank.u_macro/A_DIN[1] 0.5958 ns (at most 0.5952)
   FAIL  slack        35 of 36 items passed, 287 s
           fail setup/func/slow_1p08V_125C: -0.003554 ns (at least 0), u_core.u_steering.u_cordic.stage[3]$_DFF_PN0_/Q to u_core.u_steering.theta_e[10]$_DFF_PN0_/D; 1 of 7434 endpoints miss, by 0.003554 ns in all
   PASS  lvs          24 of 24 items passed, 2378 s
   OPEN  mutants      1 of 2 items passed, 2608 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 4642 s
   figures: bench_cycles_per_sample=4 bench_rx_latency_cycles=5 bench_steer_latency_cycles=18 bench_tx_latency_cycles=5 bench_cycles=1.2873e+05 synth_cells=27139 die_area_um2=7.4071e+06 core_area_um2=3.9834e+06 cell_area_um2=5.1316e+05 wire_length_um=3.0656e+06 power_mw=62.946 period_ns=7.14 setup_slack_ns=-0.003554 hold_slack_ns=0.056861 timed_endpoints=17991 exceptions=18 excepted_endpoints=252 max_delays_ns=7 multicycles=1
   SIGNOFF FAIL tlt_chip (not signed off): 27 passed; failed: slack, electrical; open: mutants; not applicable: frozen, rebuilt, faults, record

IR drop 0.69% on ``VDD`` and 0.55% on ``VSS``; the clocks check reads 116.85 ps at the typical corner, on ``u_replica.request_index[0]``, with no pin of 3,100 over 150 ps.
Power rose from 61.038 mW to 62.946 mW, of which the six tiles give 2.0 mW (3.9526 mW each against 3.6195 mW): the wipe-off's registers and the accumulators' clock, which now also ticks at each clear.

Own checks
----------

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
     - pass: 3.108 ns, 0.537 ns, 27 ps; worst link +0.076 ns, +0.020 ns derated
   * - Flat timing over both levels
     - pass, +0.053 ns setup, +0.103 ns hold
     - **fail**, -0.004 ns setup at the slow corner, +0.057 ns hold
   * - Current density
     - pass, worst ratio 0.459
     - pass, worst ratio 0.659
   * - Utilization
     - **fail**, 70.77% against 70.0%
     - pass, 50.99% against 52%
   * - Spares
     - pass
     - pass, 39 clusters, 293.4 um at the farthest
   * - Bus plan
     - n/a
     - pass
   * - Status output delay
     - n/a
     - done (three corners)
   * - Ten-channel core bench
     - n/a
     - pass, ``test=ten_channels``
   * - Netlist latency (``make netlist-latency``)
     - n/a
     - **fail** on the RTL and both netlists, ``a_rx_hold``

The latency runs fail with::

   netlist_sim: netlist: 2 error lines, the first: [185626000] %Error: tlt_latency_checks.sv:138: Assertion failed in tlt_chip_tb.u_latency_checks.failed: a_rx_hold: an accumulator changed, and 5 cycles ...

The checker holds that no accumulator changes except five cycles after a sample at the FIFO output register.
The tile now clears its accumulators four cycles after a restarting sample and adds its terms in the fifth, so the check fails on the clear; the three latencies, 5, 18 and 5 cycles, are unchanged in sign-off's bench, which measures them on the RTL.
The change to the tile was judged on the tile's benches and its own assertions, and the latency runs were not run before the release.
Commit ``f28ab2b``, after this record, lets the checker allow exactly that clear: with it ``make netlist-latency`` passes on this release's RTL and final netlists of both levels (``LATENCY PASS``, rx 5, steer 18 and tx 5 cycles), and ``netlist-latency-fault`` fails all nine assertions on their late events. That run is outside the release run.

Not run or not met
------------------

* The chip's setup, -0.0036 ns on one CORDIC endpoint at the slow corner, the same in flat timing over both levels. The ECO's first round reached it from -1.694 ns; its second round read -0.389 ns and was dropped.
* One replica bank data pin's slew, 0.6 ps over its limit at the slow corner.
* The tile's utilization, 70.77% against the project's 70% bound, since the wipe-off registers and the accumulator clear grew its cells inside the fixed outline.
* ``make netlist-latency``, whose checker does not allow the accumulator clear (above).
* No ``--release`` run and no hand-off, since ``make signoff`` stops at the chip's failing sign-off.
* The chip's mutant check, 23 of 30 with this commit's bench (25 of 30 at ``e47d4ec``), a ``tool:`` row.
* Three fanout misses in the flow's own report (11 and 9 loads against 8) that sign-off's electrical check does not count, left by the repairs after placement; cause not traced.
* The slow-corner clock pin slew of release 1.4's three registers (161 ps) was not read again on this layout; sign-off's typical reading is 116.85 ps on the same bank's registers.
* Each miss has a row in ``signoff/pending``. A scripted ECO on this routed database is the next job; no fix was tried in this run.
