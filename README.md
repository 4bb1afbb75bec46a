# Chenille-TLT

Chenille-TLT is the baseband of a time-locking pseudolite, which tracks a master transmitter while it hears its own transmission and steers its own carrier until the two phases agree.
It is a full IHP SG13G2 chip with 64 pads, a 140 MHz core clock, six SRAMs and six hardened correlator channel tiles, taken from SystemVerilog RTL to GDS with the project's own Yosys and OpenROAD flow.

<img src="runs/images/tlt_chip_release_1.7.3.png" width="480" alt="Release 1.7.3 of the chip, routed, with its pad ring and its spare clusters marked">

## Release 1.7.3, not signed off

Release 1.7.3 is the build of commit f10aeda by one `make -k signoff SIGNOFF_FLAGS=--record` on a clean checkout of that commit, started at 16:42 UTC on 2026-12-26 and ended at 20:57 UTC, 4 h 15 min later; its record is [runs/release_1.7.3.rst](runs/release_1.7.3.rst).
It changes the chip's flow so that every planned bus keeps within the bus plan's repeaters; the RTL, the constraints, the tile (the same final DEF), the SRAM diodes and the core ring's spacing are release 1.7.2's:

- Every stage that adds buffers holds the ways of the eight planned buses to the plan's Repeaters column (`flow/bus_guard.tcl`; Bus plan page, Holding the plan in the flow; Design review, E8). The guard traces the ways with the bus plan check's own trace, keeps the resizer off the nets of way stages with no room, and stops a stage that leaves a way over its bound.
- The ECO buffers a slow driver only where its ways have room; where one has none, it upsizes a driving buffer or moves a gate's one load buffer beside the gate. Release 1.7.2's ECO had put three buffers on one prompt way, so two prompt ways carried 8 repeaters against 6.
- `make check-bus-guard-fault`, in `make ci`, gives the guard seven buffers in a row on one prompt bit of the placed chip.

The guard held no net before the ECO, so the chip's placement and routed database are release 1.7.2's bit for bit; the ECO's first round then buffered 18 drivers (20 before), upsized one buffer and moved one beside its gate on the two full prompt ways, and kept every way within the plan. The fix is in the flow: no separate ECO script or metal patch was made.

Every figure of the targets table below comes from the release run unless the row names another source.

**Release 1.7.3 is not signed off.** The tile gives `SIGNOFF PASS tlt_channel: 27 passed`, and its `--release` run passes. The chip gives `SIGNOFF OPEN tlt_chip (not signed off): 29 passed; open: mutants`: every sign-off check passes but the mutant check, 25 of 30 caught, which stays open as a `tool:` row. Setup is +0.098 ns and hold +0.052 ns, every pin meets its slew limit, DRC and LVS are clean, IR drop is 0.75% and power 64.6 mW.
The project's own checks ran in the same command after the sign-off runs: the bus plan passes, with the prompt ways at 0 to 6 repeaters against the plan's 6 and every length, layer and crossing as planned; the layout rules check (no antenna gate over 200, no TM2.bR marker), the scan shift (zero delay and both corners' SDF), the four-state reset simulation, the skew script (0.580 ns at the slow corner in both modes), flat timing over both levels, current density, the spares, `make netlist-latency` on the RTL and both final netlists, `make flow-against-signoff` (all twelve slacks within 0.5 ps) and the ten-channel bench pass. One fails, which is the command's exit status 2: the tile's utilization script reads 70.77% against its own bound of 70%. `make handoff` built its 25 views.

Open, and known weaknesses:

- The chip's mutant check (a `tool:` row in `signoff/pending`): sign-off's own proof of survivor 17 stops at its 20 s limit, while `make formal` proves 17 equivalent. It was tried again under signoff 1.6d in releases 1.7 to 1.7.3, with the same result.
- The tile's utilization, 70.77% against the project's 70% bound: the tile's outline is fixed at RTL freeze, and release 1.5's new registers grew its cells inside it.
- The repeater guard and the bus plan check trace the ways with the same script (`scripts/bus_ways.tcl`), so a way that the trace misses would be missed by both. The guard keeps the resizer off a full way's nets by their do-not-touch mark, and a resizer repair can still put two repeaters on a way with room for one; in either case the guard's trace after the stage stops the flow rather than mending the way.
- The ECO's fullest prompt ways now carry 6 repeaters against 6, so a later layout change that needs one more repeater on them must find room by sizing or moving, or stop.
- `tlt_chip:drc:rule/TM2.bR` and the stricter antenna measure have no marker on release 1.7.3's GDS. Sign-off's checks did not show either fault of release 1.7.1, so `make check-layout-rules-chip` is the check that shows them; its TopMetal2 measure is the project's own reading of the rule, since the kit's deck passed two 10 um lines 2 um apart (Verification page). The antenna measure lets a gate stand up to 220 against the kit's 200.
- The chip's detailed route took 51 minutes (release 1.7.1's: 26) and gave release 1.7.2's routed database: its router held 6 violations for about 25 iterations before it cleared them, as in release 1.7.2; the log names no place, and the cause was not looked into.
- 31 SRAM inputs lost their diode to a later repair that put a buffer beside the pin (30 in the ECO's two rounds, one in the global route's slew repair): the diode stays on the buffer's input net, and the pin's own net has the buffer's output and no diode. The stricter measure passes them.
- `STEER_PHASE` carries the CORDIC's own error, up to 4.5 degrees with prompts of magnitude 350 and 0.4 degrees at 1,500, because the product is shifted right by 12 bits before it. A product that shifts to zero reads about 100 degrees, so `STEER_MIN_MAG` must be at least 108 where faint prompts can occur (Design review, W3 and W4).
- A still NCO in two bands under a degree wide per quadrant loses up to 0.9 dB of prompt magnitude (W7).
- A held epoch clears the lock count, so one carrier phase write to a locked master drops `lock` and raises `lock_change` though the carriers did not move (D3). A code slew or a tap or source change inside an epoch is not held and moves the angle by the carrier offset times the shift, 5.3 degrees for a tap change at the middle sample with the signal 1 kHz off both NCOs (D4). A `CH_CARR_FCW` step is not held either; it moves the angle by at most `d * L / 8` units of 2^-32 turn (D2). The cycle at which a write starts and stops counting at the epoch's edges (D5) is not covered by a test, since the testbench does not place a write on a given cycle.
- The SDF shift runs leave out conditional IOPATHs and the SRAMs' bus pins (Scan page), and the chip's equivalence checks cover the functional mode only.
- The status outputs have no budget in the specification and are untimed by the constraints; their delay is measured and given for the board's calibration (H2).

**Release 1.2 (commit 84a3699) is the last signed-off release.**

## Release 1.7.2, not signed off

Release 1.7.2 is the build of commit 68a78f6 by one `make -k signoff SIGNOFF_FLAGS=--record` on a clean checkout of that commit, 10:57 to 15:19 UTC on 2026-12-26; its record is [runs/release_1.7.2.rst](runs/release_1.7.2.rst).
It put a diode beside each SRAM input and spaced the core ring's lines 5 um apart, for two faults against the kit's layout rules that sign-off's checks did not show (E6, E7), and added `scripts/layout_rules.py`, which measures both.
The tile gave `SIGNOFF PASS tlt_channel: 27 passed` and the chip `SIGNOFF OPEN tlt_chip (not signed off): 29 passed; open: mutants`, with setup +0.096 ns and hold +0.053 ns; the layout rules check passed, and the own checks failed on the tile's utilization, 70.77% against the project's 70% bound, and on the chip's bus plan, where two prompt ways carried 8 repeaters against 6 (E8).

## Release 1.7.1, not signed off

Release 1.7.1 is the build of commit 5ad986e by one `make -k signoff SIGNOFF_FLAGS=--record` on a clean checkout of that commit, 15:53 to 19:00 UTC on 2026-12-25; its record is [runs/release_1.7.1.rst](runs/release_1.7.1.rst).
It changed the chip's ECO stage alone: the ECO's clock trim timed the shift mode and put one more buffer ahead of a test multiplexer's `clk` input where its tree's earliest register came more than 0.55 ns before the latest (E5).
The tile gave `SIGNOFF PASS tlt_channel: 27 passed` and the chip `SIGNOFF OPEN tlt_chip (not signed off): 29 passed; open: mutants`, with setup +0.103 ns and hold +0.050 ns; every own check passed but the tile's utilization, 70.77% against the project's 70% bound. Its GDS was later found to break two of the kit's layout rules, which sign-off's checks did not show (E6, E7).

## Release 1.7, not signed off

Release 1.7 is the build of commit fb25407 by one `make -k signoff SIGNOFF_FLAGS=--record` on a clean checkout of that commit, 12:43 to 15:20 UTC on 2026-12-25; its record is [runs/release_1.7.rst](runs/release_1.7.rst).
It laid out the steering loop's hold of a disturbed epoch (the top's RTL; Design review, W6 and D1 to D8) and made the ECO rounds keep no round with router violations (E4).
The tile gave `SIGNOFF PASS tlt_channel: 27 passed` and the chip `SIGNOFF OPEN tlt_chip (not signed off): 29 passed; open: mutants`, with setup +0.101 ns and hold +0.050 ns; the chip's own skew script failed on the shift mode's skew, 0.647 ns against 0.6 ns, and the tile's utilization read 70.77% against the project's 70% bound.

## Release 1.6, not signed off

Release 1.6 is the build of commit b380178 by one `make -k signoff SIGNOFF_FLAGS=--record` on a clean checkout of that commit, 03:26 to 07:40 UTC on 2026-12-25; its record is [runs/release_1.6.rst](runs/release_1.6.rst).
It changed the chip's ECO stage alone: the ECO rerouted only the nets whose pins changed, buffered slow-edged drivers within 0.10 ns of a miss, and the flow's reports counted fanout without antenna diodes (E1 to E3).
The tile gave `SIGNOFF PASS tlt_channel: 27 passed` and the chip `SIGNOFF OPEN tlt_chip (not signed off): 29 passed; open: mutants`, with setup +0.067 ns and hold +0.053 ns; the tile's utilization read 70.77% against the project's 70% bound, and three clock pins read 177.5 ps at the slow corner against the 135 ps aim.

## Release 1.5, not signed off

Release 1.5 is the build of commit 224ac07 by one `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of that commit, 21:48 UTC on 2026-12-24 to 01:36 UTC; its record is [runs/release_1.5.rst](runs/release_1.5.rst).
It mended two function faults: the steering angle between two channels on one signal with still NCOs (the tile's wipe-off now carries its angle error from sample to sample), and the result collection of a core with more than six channels at short epochs (the epoch counter takes a length below 2.5 x `CHANNELS` as that length), and wrote down twelve rules of the specification.
The tile gave `SIGNOFF PASS tlt_channel: 27 passed` and the chip `SIGNOFF FAIL tlt_chip (not signed off): 27 passed; failed: slack, electrical; open: mutants`, by 3.6 ps of setup on one CORDIC endpoint and 0.6 ps of slew at one SRAM data pin after its ECO; the tile's utilization read 70.77% against the project's 70% bound, and `make netlist-latency` failed on its checker's hold rule, which commit f28ab2b mended after the release.

## Release 1.4, not signed off

Release 1.4 is the build of commit 2707d39 by one `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of that commit, 01:05 to 05:44 UTC on 2026-12-24; its record is [runs/release_1.4.rst](runs/release_1.4.rst).
It put spare cells into both levels (4 clusters of 14 cells in the tile, 39 at the top) and closed the open points of release 1.3's hand-off, with no RTL change.
The tile gave `SIGNOFF PASS tlt_channel: 27 passed` and the chip `SIGNOFF OPEN tlt_chip (not signed off): 29 passed; open: mutants`, 25 of 30 caught, a `tool:` row.
Three clock pins (`u_replica.request_index[7]`, `[10]`, `[11]`) read 161 ps at the slow corner, over the 135 ps aim (128.1 ps in sign-off's check at the typical corner, limit 150 ps).

## Release 1.3, not signed off

Release 1.3 is the build of commit 1e57f9d, 17:48 to 20:22 UTC on 2026-12-23; its record is [runs/release_1.3.rst](runs/release_1.3.rst).
It gated the top level's clocks (44 clock gates over 1,959 of the top's 3,098 flip-flops), which took the chip's power at the locked workload from 79.3 mW to 61.2 mW. The chip was `SIGNOFF OPEN` on the mutant check alone.

## Release 1.2, the last signed-off release

Release 1.2 is the build of commit 84a3699 by one `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of that commit; its record is [runs/release_1.2.rst](runs/release_1.2.rst).
**Both levels are signed off: `SIGNOFF PASS tlt_channel: 27 passed` and `SIGNOFF PASS tlt_chip: 30 passed`**, with `signoff/pending` empty, and `signoff run --release` passed at both levels on the same databases. Its chip took 79.3 mW at the workload, with no clock gate at the top.
Release 1.1.1 (commit a6b31d5, [runs/release_1.1.1.rst](runs/release_1.1.1.rst)) and release 1.1 (commit ec6b563, [runs/release_1.1.rst](runs/release_1.1.rst)) signed off both levels before it; release 1.0 (commit 4ae0d2e, [runs/release_1.0.rst](runs/release_1.0.rst)) signed off the tile but not the chip.

## Targets

Release 1.7.3's figures, from its run (`release_1.7.3.rst`), of commit f10aeda; the chip is not signed off. Misses are in bold.

| Target | Limit | Tile | Chip |
|---|---|---|---|
| Setup, slow corner, 5% OCV | 7.14 ns, 0.21 ns uncertainty | +0.053 ns | +0.098 ns (`setup_slack_ns=0.098363`); +0.736 ns typical, +0.806 ns fast |
| Hold, every corner and mode | 0.05 ns uncertainty | +0.103 ns | +0.052 ns, fast corner, both modes (`hold_slack_ns=0.052308`) |
| ADC, DAC and SPI port budgets | 14/2 ns, 6/-2 ns each `dac_clk` edge, 45 ns | n/a | met in sign-off's slack check |
| Slew, capacitance and fanout | Liberty and SDC limits | met | met in sign-off's electrical check, every mode and corner; the 18 pad pins facing the board are held to their delay tables' range |
| Clock pin slew | 150 ps (135 ps aim, review row T6) | 44.8 ps, typical (sign-off) | 86.0 ps, typical (sign-off), on `u_cordic.u_y_even.a[19]`; 119.9 ps at the slow corner on the same register, within the aim (`scripts/clock_pin_slew.tcl`, run by hand on the release's final chip) |
| Clock insertion delay from the pad | 3.5 ns | 1.324 ns (tile alone) | 3.287 ns, slow |
| Clock skew over both levels, functional mode | 0.6 ns | 0.130 ns (tile alone) | 0.580 ns slow, 0.441 ns typical, 0.363 ns fast, over 8,295 clock pins |
| Clock skew over both levels, shift mode | 0.6 ns, every corner | 0.130 ns, slow | 0.580 ns slow, 0.441 ns typical, 0.363 ns fast, over 8,510 clock pins |
| Scan links between clock trees | a lockup latch, or hold shown at every corner | none; worst chain link +0.103 ns fast, +0.049 ns with a 10% derate | 2 through lockup latches, 2 without one; worst chain link +0.057 ns fast, +0.021 ns with a 10% derate |
| Port-register spread from the mean | 0.3 ns | 0.064 ns (sign-off) | 85 ps (skew script); sign-off's clocks check passed |
| Flat timing over both levels | setup and hold met | +0.053 ns setup, +0.103 ns hold | +0.062 ns setup at the slow corner, +0.052 ns hold at the fast corner |
| Spare cells, every row site within a cluster's reach | 200 um tile, 300 um top | 4 clusters | 38 clusters, 532 cells, 293.4 um |
| Utilization | 52% chip, as the top counts it; the tile's own bound 70% | **70.77%** | 51.43%, core 1,995.84 um, die 2,721.60 um |
| DC current density | technology LEF | worst ratio 0.459 | worst ratio 0.6986 of 685,632 segments |
| Scan shift with the layout's delays | every bit at the chain outputs | passed, fast and slow | passed, fast and slow, four chains of 2,123 to 2,127 |
| Latency checks, FIFO output to accumulator, epoch end to frequency, NCO to DAC, cycles per sample | 8, 20 and 5 cycles, 4 | | 5, 18 and 5 cycles, 4, in sign-off's bench on the RTL; `make netlist-latency` passes on the RTL and both final netlists |
| Signal layers | Metal1 to Metal5, only Metal5 over SRAMs | Metal1 to Metal4 | passed in sign-off's routing check and the bus plan check, which passes with every way within the plan's lengths, layers and repeaters (prompt ways 0 to 6 repeaters against 6) |
| Static IR drop per rail, workload activity | 1% tile, 2% chip | 0.05% on `VDD`, 0.04% on `VSS` | 0.75% on `VDD` (8.96 mV), 0.58% on `VSS` (7.01 mV), fed at the supply pads |
| Power, workload activity, typical corner | 65 mW at the chip, this release's target | 3.95 mW | 64.6 mW (`power_mw=64.551`; release 1.7.2: 64.538), each tile counted at its own 3.95 mW |
| LVS | clean | clean | clean |
| DRC with the flow's fill | clean | clean | clean with the flow's fill; sign-off leaves out, as inside the kit's cells, the 843 markers where each bond pad meets its I/O cell |
| Antenna ratio with a diode counted from the level that joins it; TopMetal2 space beside a wide line (TM2.bR) | 200 per gate, 220 may stand; 5 um | n/a | no gate over 200 (worst 198.1 in a probe on release 1.7.2's GDS), no TM2.bR marker (`scripts/layout_rules.py`) |
| Mutants caught (sign-off) | 26 of 30, and 14 of 20 in control logic | passed | **25 of 30, open** (a `tool:` row) |
| Standard cells | 31,000 planned, corrected to about 58,000 | 5,160 (synthesis) | 27,095 at the top and 58,055 with six tiles (synthesis report) |

The tile is release 1.5's (the same final DEF), so its figures are release 1.5's, repeated by this run's sign-off and own checks. The chip's placement, clock tree and routed database are release 1.7.2's bit for bit, and only its ECO differs, so the figures that moved from release 1.7.2 moved with the ECO's cells; the release record gives them.

## Cell count

The plan estimated 31,000 standard cells; the chip has about 58,000 with `CHANNELS = 6`, and that figure is the corrected estimate.
`CHANNELS = 6` is the value in the accepted range of 6 to 10 that comes nearest the plan, and no function was added or left out to meet it.
In release 1.7 synthesis counts 5,160 cells in a tile (917 flip-flops), six times over, and 27,095 at the top (3,118 flip-flops): the steering loop 12,372, the canceller 6,356, the transmit generator 3,141, the registers 1,922, the receive interface 1,801, the dump collector 946, the SPI port 338 and 219 in the rest, 58,055 in all.
The steering loop is four times the plan's 3,500, for its CORDIC, its three loop filters and the prompt multiplexers of six channels. The tile holds six 28-bit accumulators with their epoch copies for the dump chain, two 32-bit NCOs with the wipe-off's error and phase, the code generators and the configuration.
Placement, the clock trees and repair add buffers on top of these counts.
Sign-off's `synth_cells` counts every instance of the synthesized netlist except the SRAMs, the tiles and the supply pads, so it adds the signal pads and tie cells that the synthesis report leaves out: in release 1.7, 5,033 for the tile and the chip's figure in `runs/signoff.csv` for the chip.

## Status

What release 1.7.3 closes and leaves open is listed under release 1.7.3 above, from its run, and the records of earlier releases give theirs.

RTL freeze was declared at commit 28e5b0e. Since then the RTL has changed four times, each for a report or a failing test: the top's clock gating (commit cf80b5c), taken from the power measurement; in release 1.5 the tile's wipe-off and the epoch counter's least length, for two function faults, and the tile's accumulator clear, for the tile's timing; and in release 1.7 the steering loop's hold of a disturbed epoch (commit a6bfe0f, top only), for a function fault with a failing test. The core (1,995.84 um) and die (2,721.60 um) are constants of the flow.

## Changes between release 1.7.2 and release 1.7.3

- `flow/bus_guard.tcl` holds the planned buses to the bus plan's repeaters in the placement, the clock tree stage's repair, both repairs of the global route stage and each ECO round: it traces the ways, keeps the resizer off the nets of way stages with no room, and stops a stage that leaves a way over its bound (FLW-0194). The bounds come from the plan by `scripts/bus_plan.py --bounds` (Bus plan page, Holding the plan in the flow; Design review, E8).
- The ways are traced by `scripts/bus_ways.tcl`, split out of `scripts/bus_plan.tcl`, which the bus plan check and the guard both read; the check's report is unchanged by the split.
- The chip's ECO (`flow/chip_eco.tcl`) buffers a slow driver only where its ways have room; otherwise it upsizes a driving buffer, or moves a gate's one load buffer beside the gate a size larger, and names any driver it leaves (FLW-0196). Its hold repair keeps off the full ways' nets, and an SRAM pin buffer on a full way stops the round (FLW-0197).
- `make check-bus-guard-fault`, in `make ci`, and the Bus plan, Design review (E8) and Verification pages.

## Changes between release 1.7.1 and release 1.7.2

- The chip's clock tree stage puts an `sg13g2_antennanp` diode beside each SRAM input, clock and tied pins included, beside the tiles' diodes and before global routing (`flow/chip_clock_balance.tcl`, FLW-0189; Design review, E6).
- The core ring's lines stand 5 um apart, where they stood 2 um apart (`ring_spacing`, `flow/tlt_chip.cfg.tcl`; E7). The Power page gives the rule.
- `scripts/layout_rules.py` measures on the chip's GDS each gate's antenna ratios with the kit's antenna deck made stricter at run time, so that a diode or driver protects a gate only from the metal level that joins it, and the space beside TopMetal2 lines wider than 5 um (TM2.bR). `make check-layout-rules-chip` runs it in `make signoff`, and `make check-layout-rules-fault` (in `make ci`) fails it on a small layout that breaks both rules. `.ci/run` asks for KLayout and `$PYTHON_EXE`.
- The Verification page lists the check, and rows E6 and E7 of the Design review page give the faults and their fixes.

## Changes between release 1.7 and release 1.7.1

- The chip's ECO clock trim (`flow/chip_eco_clock.tcl`) times the shift mode, and puts one more buffer ahead of a test multiplexer's `clk` input where its tree's earliest register is clocked more than `eco_clock_skew` (0.55 ns) before the latest register (Design review, E5).
- `feeding_tree` (`flow/open.tcl`) and the multiplexer's lookup skip the antenna diode that repair hangs on the multiplexer's functional input.
- `runs/chip_eco_1.7.rst` records this ECO on release 1.7's routed chip, and the Clocking page describes the trim.

## Changes between release 1.6 and release 1.7

- `tlt_core` watches the configuration bus and the sample stream at the tiles' ports, keeps a copy of each channel's enable bit, and sets a channel's disturbed flag for an epoch on a sample that meets it disabled, or, from the cycle of the epoch's first sample to the cycle before its last one's, on a `CH_CARR_PHASE` write, a `CH_CTRL` write with enable 0, or `CTRL.run` at 0. `tlt_steering` holds an epoch in which the master or the own channel is disturbed, as it holds an incomplete one: `STEER_PHASE` bit 16 set, the loop's state and the transmit frequency unchanged, the lock count cleared (Design review, W6 and D1 to D8). A `CH_CARR_FCW` write does not hold.
- The testbench: the bench models follow the rule, and `test=steer_disturb` in the chip bench holds a phase step, a disable, a late enable and a run stop, and not a frequency step, an unselected channel's phase step or a code slew; it fails with 32 errors on the RTL of release 1.6. The reference model has the disturbed flag and `test_steering_disturbed_epochs`.
- The documents: the Datapath page's Steering loop (the hold, the frequency-step bound, the code and tap shift, the lock on a held epoch), the Specification's Hold rules, the Interface page's result bank word 2, the Units and Verification pages, and rows W6, D1 to D8 and E4 of the Design review page. The Datapath page no longer asks the host to clear `CTRL.steer_enable` for such an epoch.
- The chip's ECO rounds (`flow/chip_eco_rounds.py`) keep no round whose route summary counts a router violation (E4).

## Changes between release 1.5 and release 1.6

- The chip's ECO (`flow/chip_eco.tcl`) keeps each cell's master and place apart from its pins' nets: a cell whose master and place stay is held in place and only the nets that one of its pins left or joined are rerouted (Design review, E1).
- It buffers a driver with an edge over 0.8 ns on a path within `eco_driver_margin` (0.10 ns) of a miss (E2).
- `flow/chip_sta.tcl`, which times the ECO rounds and both levels' final reports, counts a fanout without the antenna diodes on the net and writes those pins as `diode_fanouts` (E3).
- `runs/chip_eco_1.5.rst` records the ECO of this flow on release 1.5's routed chip, and the Design review page gains rows E1 to E3.

## Changes between release 1.4 and release 1.5

- The tile's wipe-off carries a 13-bit angle error from sample to sample, held in the NCO bank with the wipe-off phase, and the accumulators are cleared in the sample's own cycle, a cycle ahead of the add (`rtl/tlt_channel.sv`).
- The epoch counter takes a length below 2.5 x `CHANNELS`, rounded up, as that length (`rtl/tlt_epoch.sv`, with `CHANNELS` passed down from the core).
- The testbench: the bench models carry the wipe-off error, `test=steer_still` in the chip bench, and the ten-channel core bench `tb/tlt_core_tb.sv` (`make bench-core`, in `make ci` and `make signoff`). The reference model follows the wipe-off rule, and the vectors in `tests/cases/` are regenerated.
- The documents: the Datapath page's wipe-off, its steering bounds and the CORDIC's error by prompt magnitude, the least epoch length, twelve rules on the Interface, Specification and Integration pages, and rows W1 to W10 of the Design review page.

## Changes between release 1.3 and release 1.4

- Spare cells at both levels for metal-only fixes: clusters of 14 cells (two NAND2, two NOR2, two inverters, a buffer, an and-or-invert gate, a multiplexer, an XOR, a scan flip-flop with asynchronous reset and three ties), every input tied in its cluster and every output open, placed and held after global placement (`flow/spares.tcl`, `flow/spare_lib.tcl`); 4 clusters in the tile and 39 at the top, every row site within 200 um and 300 um of one (Floorplan page, Spare cells).
- `scripts/check_floorplan` (in CI) and `scripts/check_spares` (in `make signoff`, on the final databases) check the spares and their distance rule; `make check-floorplan-fault` removes a cluster and opens a spare input. `scripts/spare_map.tcl` (`make spare-map`) writes the spare maps on the Floorplan page, and `scripts/spare_nearest` finds the nearest unused spare of a function from a point.
- The final stage's timing reports come from one session for each mode and corner with sign-off's constraints (`flow/final_reports.py`), and `make flow-against-signoff` holds `final_summary.txt` to sign-off's slacks within 5 ps.
- Each ECO round delays every chain link that holds by less than 0.02 ns with a 10% derate (Scan page, Chain links with a wider derate), and the skew script fails a level whose worst chain link is short with that derate.
- The chip's row in `signoff/pending` starts with `tool:`: sign-off's own proof of survivor 16 stops at its 20 s CPU limit at any patience, while `make formal` proves that 16 changes no output under any inputs (Verification page).

## Changes between release 1.2 and release 1.3

- The top's RTL gates 44 register banks with `tlt_clock_gate` (commit cf80b5c), with the proofs and tests of the Verification page; the tile is unchanged.
- The clock stage feeds the gates by hand from a tap of their own, balances them in a session of its own and again on the global routes, mends clock pins over 100 ps of slew on the placement's estimate, hangs the SRAMs on ungated leaves and builds no dummy loads (Clocking page).
- The global route stage gives the gates' reset term a net of its own.
- The ECO buffers each output over its capacitance limit, buffers every SRAM input over 0.50 ns of slew at the slow corner, trims the clock's extremes on the extracted wires, and runs up to three rounds.
- `scripts/power_split.py` splits sign-off's power by unit and group, with the clock tree charged to the units below it.
- The port box holds the DAC bits' test multiplexers with their registers (commit 884a516).

## Changes between release 1.1.1 and release 1.2

- The scan stitch keeps each test-multiplexed tree's registers as one run and closes it with an `sg13g2_dllrq_1` lockup latch on the launching tree's clock; the floorplan and scan check follows the latches and fails a split run or a crossing without one (`make check-floorplan-chip-fault`, in CI).
- The clock tree stage delays each test multiplexer's `clk` input by buffers until its tree meets the core tree's middle arrival, connects their supply pins, and stops on any cell without supply. `scripts/clock_skew.py` checks both modes and lists the links between trees, with `make check-skew-shift-fault`.
- The flow repairs and notes hold in the shift mode's own setting at clock tree synthesis, global route and the ECO (review rows T1 and T3), and the ECO buffers the drivers of pins over their slew limit. `make flow-against-signoff` compares the flow's timing with sign-off's.
- `make check-scan-sdf` and `make check-scan-sdf-chip` shift the chains with the SDF of the fast and slow corners, inside `make signoff`.
- The tile's bench gains `test=stopped_reset`, and `make formal` proves its two surviving mutants equivalent.
- The development run before the release is recorded in [runs/shift_mode.rst](runs/shift_mode.rst).

## Changes between release 1.1 and release 1.1.1

None touches either level's databases.

- The latency checks' netlist bench runs in zero delay with nonblocking flip-flop models and without the activity trace, which nothing read; its bench output must equal the RTL run's (`runs/netlist_latency.rst`).
- `make signoff` runs the status output delay and the latency checks after the sign-off runs and own checks; `make release-bars` runs `signoff run --release` at both levels.
- `scripts/flat_timing.py` sorts unannotated drivers by kind and fails on a routed net without parasitics, with `make check-flat-timing-spef-fault`.
- `make output-delay` gives the status outputs' delay from `clk` at 10 pF, with `make output-delay-fault`.
- The Integration page gives this release's figures, and the review table rows H1 to H3.

## Changes between release 1.0 and release 1.1

- The ECO (`flow/chip_eco.tcl`) sizes the failing paths on the extracted wires first, then buffers each prompt multiplexer gate that still drives a failing path with a slow edge (those gates have no larger size), buffers beside the pin each SRAM input over its slew limit or short of hold, and legalizes only its new and resized cells. A round that meets timing is kept however small its gain.
- The ECO's new cells are named so that the Verilog netlist can hold them, and the final stage stops on a name that starts with a digit.
- The DAC pad buffers stand in the port box with their registers, and registers far from their clock tree net's driver get a buffer of their own.
- `make signoff SIGNOFF_FLAGS=--record` lets a release run write its figures to `runs/signoff.csv`.

The attempts between the releases are recorded in [runs/release_1.1_candidate.rst](runs/release_1.1_candidate.rst) and [runs/chip_closure.rst](runs/chip_closure.rst).

## Hand-off views

`make handoff` builds every view below into `build/handoff/` from the final databases and the sign-off runs, and checks them; it took 106 s on release 1.3's results and 82 s on release 1.2's, beside the chip's `--release` run (168 s on release 1.1's, 228 s on release 1.0's).
It needs `make signoff` (or the stages it builds) first, and commits nothing.

- `tlt_chip.gds` with the kit's seal ring and the flow's fill, and `tlt_channel.gds`
- `tlt_chip.lef` and `tlt_channel.lef`
- `tlt_chip_{slow,typ,fast}.lib` and `tlt_channel_{slow,typ,fast}.lib`, each written in a session of its own
- `tlt_chip.v`, `tlt_channel.v`, and `tlt_chip.pg.v`, `tlt_channel.pg.v` with supply pins
- `tlt_chip_{slow,typ,fast}.spef` and `tlt_channel_{slow,typ,fast}.spef`
- `tlt_chip.{func,shift}.sdc` and `tlt_channel.{func,shift}.sdc`
- `tlt_chip_pads.csv`, the pad list, compared with the Interface page's pad table
- `reports/`: sign-off's timing reports of every mode and corner and the IR drop report of each rail, and `manifest.sha256`

The board and package notes are in [doc/integration.rst](doc/integration.rst).

## Tools

- `signoff`, the installed command that is the project's sign-off. Only a SIGNOFF PASS counts as signed off.
- Yosys, with its built-in `read_slang`, and its ABC (`yosys-abc`) for `make formal`
- OpenROAD and OpenSTA
- Verilator 5 and Icarus Verilog
- KLayout, and the Python that carries its module (`$PYTHON_EXE`)
- Python 3 with numpy (the reference model)
- the IHP SG13G2 kit at `$PDK_ROOT`, with its flow views at `$FLOW_HOME/platforms/ihp-sg13g2`

## Build and test

`make ci` is the test command, and CI runs `.ci/run`, which calls it.
It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile to its final database and the chip through global placement, `signoff run --early` on both placed databases, `scripts/check_floorplan` at both levels with its fault test, the layout rules check's fault test, and the bus plan's repeater guard on the placed chip with its fault case.
It took 25 minutes on a clean checkout of the release 1.0 commit, 20 minutes (1,203 s) on commit c233cce, 18 min 40 s on a clean checkout of a6b31d5, the release 1.1.1 commit, 13 min 35 s on a clean checkout of 02fb28c, with the chip's latch fault case added, 12 min 52 s on a clean checkout of 84a3699, the release 1.2 commit, 13 min 39 s on a clean checkout of 272a5db, 14 min 12 s on a clean checkout of af1a716, the commit that records release 1.3, 21 min 5 s on a clean checkout of 2707d39, the release 1.4 commit, beside that commit's release run, 35 min 24 s (2,124 s) on a clean checkout of 224ac07, the release 1.5 commit, beside that commit's release run, 31 min 37 s (1,897 s) on a clean checkout of b380178, the release 1.6 commit, beside the first half hour of its release run, 17 min 45 s (1,065 s) on a clean checkout of fb25407, the release 1.7 commit, on a new machine beside the first 18 minutes of its release run, 23 min 33 s (1,413 s) on a clean checkout of 5ad986e, the release 1.7.1 commit, beside the first 24 minutes of its release run, 26 min 30 s (1,590 s) on a clean checkout of 68a78f6, the release 1.7.2 commit, beside the first 27 minutes of its release run and a development run, and 26 min 27 s (1,587 s) on a clean checkout of f10aeda, the release 1.7.3 commit, beside the first 27 minutes of its release run and a development ECO run. It also runs the ten-channel core bench (`make bench-core`).

- `make signoff`: both levels from the RTL to GDS, a whole `signoff run` on each, the project's own checks with the shift simulations, the status output delay, the latency checks on the RTL and both final netlists, and the flow's timing beside sign-off's (2 h 33 min on a clean checkout of the release 1.3 commit and 3 h 34 min on the release 1.2 commit, with the shift simulations and the timing comparison; 121 min on an idle machine for commit 3aa21b9, before them). It stops at a sign-off or own check that fails, and goes on past an open one, so that its exit status 0 does not by itself mean signed off; `make -k signoff` runs every target past a failing one, as release 1.6's run did, and `make -k own-checks own-checks-chip check-bus-plan-chip` runs every own check alone
- `make release-bars`: `signoff run --release` at both levels on the built databases, each into its own folder
- `make signoff SIGNOFF_FLAGS=--record`: the same, with both sign-off runs writing their figures to `runs/signoff.csv`, as a release run does; commit the file after it
- `make tile`, `make tile-final`, `make tile-gds`, `make tile-signoff`: the tile, stage by stage
- `make chip`, `make chip-cts`, `make chip-global-route`, `make chip-route`, `make chip-final`, `make chip-gds`, `make chip-signoff`: the chip, stage by stage
- `make own-checks`, `make own-checks-chip`, `make check-bus-plan-chip`: the project's own checks
- `make handoff`: the hand-off views
- `make netlist-latency`: the testbench's workload with the latency checks on the RTL and on the final netlists (4.5 min in the release 1.2 run); `make netlist-latency-fault` expects each assertion to fail on its late event
- `make output-delay`: the status outputs' delay from the `clk` pin at 10 pF, three corners (about 15 s)
- `make clock-pin-slew`: the slew at the top's register clock pins at each corner on the final chip, worst first, against the 135 ps aim of review row T6
- `make formal`: the equivalence proofs of the chip's and the tile's surviving mutants
- `make check-scan-sdf`, `make check-scan-sdf-chip`: the chains shifted with the layout's delays at the fast and slow corners (about 15 minutes at the chip, corners side by side), run by `make signoff`; `make check-scan-sdf-fault` and `make check-scan-latch` test the check
- `make flow-against-signoff`: the flow's timing of the final chip, and the final stage's summary report, beside sign-off's in every mode and corner, run by `make signoff`; `make flow-against-signoff-fault` tests it
- `make check-spares`, `make check-spares-chip`: the spare cells on the final databases, run by `make signoff`; `make spare-map` writes the Floorplan page's spare maps; `scripts/spare_nearest LEVEL DATABASE FUNCTION X Y` prints the nearest unused spare
- `make check-skew-shift-fault`, `make check-floorplan-chip-fault`: the shift-mode skew and chain checks on a chip without its shift delay or a lockup latch
- `make check-layout-rules-chip`: the antenna ratios, with a diode counted only from the level that joins it, and the space beside wide TopMetal2 lines on the chip's GDS (31 min), run by `make signoff`; `make check-layout-rules-fault` tests it on a small layout in a few seconds
- `make check-bus-guard-fault`: the flow's repeater guard of the planned buses on the placed chip, then with seven buffers in a row on one prompt bit, where it must stop (Bus plan page, Holding the plan in the flow), in `make ci`
- `python3 model/make_vectors.py`: regenerates `tests/cases/` from the reference model

The documents start at [doc/index.rst](doc/index.rst), and the run records at [runs/README.rst](runs/README.rst).
