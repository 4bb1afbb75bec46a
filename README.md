# Chenille-TLT

Chenille-TLT is the baseband of a time-locking pseudolite, which tracks a master transmitter while it hears its own transmission and steers its own carrier until the two phases agree.
It is a full IHP SG13G2 chip with 64 pads, a 140 MHz core clock, six SRAMs and six hardened correlator channel tiles, taken from SystemVerilog RTL to GDS with the project's own Yosys and OpenROAD flow.

<img src="runs/images/tlt_chip_release_1.4.png" width="480" alt="Release 1.4 of the chip, routed, with its pad ring and its spare clusters marked">

## Release 1.4, not signed off

Release 1.4 is the build of commit 2707d39 by one `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of that commit, from 01:05 UTC on 2026-12-24 to 05:44 (4 h 39 min, exit status 0, beside a development build and CI for its first hour); its record is [runs/release_1.4.rst](runs/release_1.4.rst).
It puts spare cells into both levels for metal-only fixes (4 clusters of 14 cells in the tile, 39 at the top) and closes the open points of release 1.3's hand-off. It changes no RTL, no target and not the outline, and the testbench stays the specification's lock.
Every figure of the targets table below comes from that run unless the row names another source.

**Release 1.4 is not signed off.** The tile gives `SIGNOFF PASS tlt_channel: 27 passed` with its spares in place. The chip gives `SIGNOFF OPEN tlt_chip (not signed off): 29 passed; open: mutants`: every sign-off check passes but the mutant check, 25 of 30 caught against 26 needed.
Its row in `signoff/pending` now starts with `tool:`: sign-off's own proof of survivor 16 is stopped at its 20 s CPU limit on the whole chip at any `patience` (4 and 16 were run), while `make formal` proves that 16 changes no output of `tlt_spi` under any inputs, which is sign-off's own rule for replacing a mutant; the other four survivors are proved only under the chip's legal use. The smallest own check that stands in is `make formal` (Verification page, Mutant proofs).
`signoff run --release` on the same databases gives `SIGNOFF PASS tlt_channel: 28 passed` and `SIGNOFF FAIL tlt_chip (not signed off): 30 passed; failed: mutants`, with the record check equal on all 14 tile and 21 chip figures; `make handoff` built 25 views; `runs/signoff.csv` holds this run's figures. Every own check passed at both levels inside the run, the spare check, the bus plan (longest DAC way 1,152 um) and the latency checks on the RTL and both final netlists included.
**Release 1.2 (commit 84a3699) is the last signed-off release.**

Closed in this release:

- Spares: every row site lies within 194.8 um of a cluster in the tile (limit 200 um) and within 293.4 um at the top (limit 300 um) on the final databases; every spare is whole, held, tied and off the keep-outs; sign-off's structure, equivalence, LVS and DRC pass with no `[[allow]]` entry for them; utilization 51.01% (limit 52%). The spares' own leakage is 0.14 uW over the chip; `power_mw` is 61.038 (release 1.3: 61.155), under the 65 mW target. Spare maps on the Floorplan page.
- The final summary report gives setup +0.0953 ns and hold +0.0502 ns, equal to sign-off's within 0.1 ps in every mode and corner (release 1.3's report: -5.01 and -3.47 ns).
- Chain links: the ECO delayed 90 links, 51 of them short with a 10% derate; every chain link now holds at the fast corner with that derate (+0.017 ns at worst at the top, +0.047 ns in the tile; release 1.3: -0.040 ns), with both lockup latches kept and the shift-mode skew at 0.528 ns.
- Port registers: sign-off's clock check reads 0.024 ns for `clk` at the slow corner (release 1.3: 0.156 ns); the cause of 1.3's figure was the gated branches' balance against the ungated register tree, which sets the mean (record).
- Both final DEFs equal those of a development build of the same flow, so the next job's ECO can rebuild this release's databases from the release commit.

Open, and known weaknesses:

- The chip's mutant check, above.
- Three clock pins (`u_replica.request_index[7]`, `[10]`, `[11]`) read 161 ps at the slow corner, over the 135 ps aim (128.1 ps at the typical corner, sign-off's reading, limit 150 ps): release 1.3's "no pin over 135 ps at any corner" does not hold. Their leaf buffer stands some 570 um of wire away; not fixed in this release.
- Five mutants of the chip's draw over all modules and three of its control draw survive the benches, and two of the tile's; each is proved equivalent to the RTL by `make formal`, not caught by a test.
- The SDF shift runs leave out conditional IOPATHs and the SRAMs' bus pins (Scan page), and the chip's equivalence checks cover the functional mode only.
- The status outputs have no budget in the specification and are untimed by the constraints; their delay is measured and given for the board's calibration (H2).

## Release 1.3, not signed off

Release 1.3 is the build of commit 1e57f9d by one `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of that commit, 17:48 to 20:22 UTC on 2026-12-23 (2 h 33 min, exit status 0); its record is [runs/release_1.3.rst](runs/release_1.3.rst).
It gates the top level's clocks: 44 clock gates (`tlt_clock_gate`) clock 1,959 of the top's 3,098 flip-flops on their banks' load enables, the top's tree has no dummy load, and the chip's power at the locked workload falls from 79.3 mW to 61.2 mW, under this release's target of 65 mW.
Every figure of the targets table below comes from that run unless the row names another source.

**Release 1.3 is not signed off.** The tile gives `SIGNOFF PASS tlt_channel: 27 passed`. The chip gives `SIGNOFF OPEN tlt_chip (not signed off): 29 passed; open: mutants`: every sign-off check passes but the mutant check, which catches 25 of the 30 mutants of its draw over all modules against 26 needed.
The five survivors are proved equivalent to the RTL under the chip's legal use by `make formal` (Verification page, Mutant proofs), and no input at the chip's pins reaches them; the testbench is in the specification's lock, and the design is not changed to remove a mutant, so the check stays open in `signoff/pending`.
`signoff run --release` on the same databases gives `SIGNOFF PASS tlt_channel: 28 passed` and `SIGNOFF FAIL tlt_chip (not signed off): 30 passed; failed: mutants`, with the record check equal on all 14 tile and 21 chip figures; `runs/signoff.csv` holds this run's figures.
**Release 1.2 (commit 84a3699) is the last signed-off release.**

Inside the same `make signoff`, every one of the project's own checks passed at both levels: the scan shift in zero delay and with the fast and slow corners' SDF, the four-state reset simulation, the skew script, flat timing over both levels, current density, utilization and the bus plan; so did the latency checks on the RTL and both final netlists, and the flow's worst slacks equal sign-off's within 0.3 ps in every mode and corner.
`make handoff` built and read back 25 views on this run's databases, and notes that the chip's reports come from a sign-off run with the verdict OPEN.

Closed in this release:

- Power: `power_mw=61.155` (release 1.2: 79.279); the top's clock network falls from 17.15 to 8.77 mW, its registers from 17.02 to 7.60 mW, and the top without pads and SRAMs from 37.0 to 18.9 mW. The split by unit and group before and after is in the record, and the measurement that chose the gated banks in [runs/power_1.2.rst](runs/power_1.2.rst). The top's dummy loads went from 316 (1.18 mW) to 0.
- The gating plan was reviewed against the requirements (rows G1 to G6 of the Design review page); the locked bench passes all ten chip runs unchanged, `tests/power/compare_outputs.sh` finds every chip output equal to release 1.2's RTL in every cycle of all ten runs, and `make formal` proves 19 proofs and disproves 19 faults.
- Clock pin slew (review row T6): no clock pin of either level over 135 ps at any corner (the tile's worst 70.9 ps, slow); at the top 132.5 ps at worst at the slow corner, 90.3 ps in sign-off's check at the typical corner.
- The DAC bits' test multiplexers stand in the port box with their registers, and the longest DAC way is 1,053 um against the plan's 1,570 um.

Open, and known weaknesses:

- The chip's mutant check, above: the chip is `SIGNOFF OPEN` and fails its `--release` run, so this release is not signed off.
- The worst chain link holds by +0.051 ns at the fast corner, and is 40 ps short with a 10% derate in place of the constraints' 5% (release 1.2: +0.028 ns).
- Five mutants of the chip's draw over all modules and three of its control draw survive the benches, and two of the tile's; each is proved equivalent to the RTL by `make formal`, not caught by a test.
- The final stage's summary report reads -5.01 ns of setup on a DAC output, because it loads the slow and fast corners in one session and OpenSTA then takes the generated `dac_clk`'s capture path with the fast corner's delays; sign-off and the flow's one-corner sessions time the same path at +1.09 ns at the slow corner. No check reads that report.
- The SDF shift runs leave out conditional IOPATHs and the SRAMs' bus pins (Scan page), and the chip's equivalence checks cover the functional mode only.
- The status outputs have no budget in the specification and are untimed by the constraints; their delay is measured and given for the board's calibration (H2).

The three candidates before this release (14c1eaa, 48ae249, 3fe8c4e) are recorded in [runs/release_1.3_candidate.rst](runs/release_1.3_candidate.rst), and the development runs of the gating in [runs/chip_gating.rst](runs/chip_gating.rst).

## Release 1.2, the last signed-off release

Release 1.2 is the build of commit 84a3699 by one `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of that commit; its record is [runs/release_1.2.rst](runs/release_1.2.rst).
**Both levels are signed off: `SIGNOFF PASS tlt_channel: 27 passed` and `SIGNOFF PASS tlt_chip: 30 passed`**, with `signoff/pending` empty, and `signoff run --release` passed at both levels on the same databases. Its chip took 79.3 mW at the workload, with no clock gate at the top.
Release 1.1.1 (commit a6b31d5, [runs/release_1.1.1.rst](runs/release_1.1.1.rst)) and release 1.1 (commit ec6b563, [runs/release_1.1.rst](runs/release_1.1.rst)) signed off both levels before it; release 1.0 (commit 4ae0d2e, [runs/release_1.0.rst](runs/release_1.0.rst)) signed off the tile but not the chip.

## Targets

Release 1.4's figures, from its run (`release_1.4.rst`); the chip is not signed off.

| Target | Limit | Tile | Chip |
|---|---|---|---|
| Setup, slow corner, 5% OCV | 7.14 ns, 0.21 ns uncertainty | +0.235 ns | +0.0953 ns, `u_cordic.atan_even[4]` to `u_steering.filter_step[25]`; +0.811 ns typical, +0.846 ns fast |
| Hold, every corner and mode | 0.05 ns uncertainty | +0.098 ns | +0.0502 ns, `u_tx.code_word[4]` to `u_tx.code_fraction[4]`, fast corner, both modes |
| ADC, DAC and SPI port budgets | 14/2 ns, 6/-2 ns each `dac_clk` edge, 45 ns | n/a | met; DAC output setup +0.811 ns at worst (typical corner) |
| Slew and capacitance | Liberty and SDC limits | met | met in every mode and corner; the 18 pad pins facing the board are held to their delay tables' range |
| Clock pin slew | 150 ps (135 ps aim, review row T6) | 43.2 ps, typical (sign-off) | 128.1 ps, typical (sign-off); **161.0 ps slow**, over the 135 ps aim on three registers, and 106.2 ps fast (one session a corner over the top's 3,165 register clock pins) |
| Clock insertion delay from the pad | 3.5 ns | 1.292 ns (tile alone) | 3.180 ns, slow |
| Clock skew over both levels, functional mode | 0.6 ns | 0.117 ns (tile alone) | 0.528 ns slow, 0.434 ns typical, 0.357 ns fast, over 8,107 register and macro clock pins of both levels, the gated leaves included |
| Clock skew over both levels, shift mode | 0.6 ns, every corner | 0.117 ns, slow | 0.528 ns slow, 0.434 ns typical, 0.357 ns fast, over 8,322 clock pins |
| Scan links between clock trees | a lockup latch, or hold shown at every corner | none; worst chain link +0.047 ns with a 10% derate | 2 through lockup latches; 2 into the multiplexed trees without one, +0.205 ns at worst (fast); worst chain link +0.074 ns fast, +0.017 ns with a 10% derate |
| Port-register spread from the mean | 0.3 ns | 0.057 ns (sign-off) | 0.004 ns (skew script); sign-off's clock check 0.024 ns on `u_port_regs.dac_data[4]` against the mean of all `clk` registers |
| Spare cells, every row site within a cluster's reach | 200 um tile, 300 um top | 4 clusters, 194.8 um | 39 clusters, 293.4 um |
| Square core, utilization as the top counts it | 52% | n/a | 51.01%, core 1,995.84 um, die 2,721.60 um |
| Signal layers | Metal1 to Metal5, only Metal5 over SRAMs | Metal1 to Metal4 | no signal shape over an SRAM or tile off Metal5, none above Metal5 |
| Static IR drop per rail, workload activity | 1% tile, 2% chip | 0.05% on `VDD`, 0.03% on `VSS` | 0.62% on `VDD` (7.39 mV), 0.57% on `VSS` (6.82 mV), fed at the supply pads |
| Power, workload activity, typical corner | 65 mW at the chip, this release's target | 3.62 mW | 61.0 mW (`power_mw=61.038`; release 1.3: 61.155) |
| LVS | clean | clean | clean |
| DRC with the flow's fill | clean | clean | clean with the flow's fill, density included; sign-off leaves out, as inside the kit's cells, the 843 markers of the kit's recommended metal exit rule where each bond pad meets its I/O cell |
| DC current density | technology LEF | worst ratio 0.375 of 63,031 segments | worst ratio 0.700 of 680,564 segments, both rails |
| Scan shift with the layout's delays | every bit at the chain outputs | passed, fast and slow | passed, fast and slow, four chains of 2,076 to 2,080 |
| FIFO output to every channel's accumulator | 8 cycles | | 5 cycles, RTL and release 1.4's final netlists |
| Epoch end to the new transmit carrier frequency | 20 cycles | | 18 cycles, RTL and release 1.4's final netlists |
| Transmit NCO to the DAC pad register | 5 cycles | | 5 cycles, RTL and release 1.4's final netlists |
| Core cycles per sample, sustained | 4 | | 4, RTL and release 1.4's final netlists |
| Mutants caught (sign-off) | 26 of 30, and 14 of 20 in control logic | 29 of 30, 19 of 20 | **25 of 30, open** (a `tool:` row); 17 of 20 in control logic |
| Standard cells | 31,000 planned, corrected to about 57,600; 30,000 at the top | 4,782 | 27,108 at the top and 55,800 with six tiles (synthesis report); sign-off's `synth_cells` 27,159 |

The latency rows come from `make netlist-latency` inside the release run, on the RTL and on this release's final netlists of both levels, with the netlist run's bench output equal to the RTL run's; sign-off's goals check also holds the four latencies as its RTL bench measures them.
The delay of the status outputs `pps`, `lock`, `irq` and `fe_gain` from the `clk` pin, which the specification does not budget, was 12.02 ns slow, 7.56 ns typical and 5.21 ns fast for `pps`, rising, at 10 pF, in this run (`make output-delay`); the Integration page gives release 1.2's.
The figures that moved from release 1.3, and their causes, are listed in the release record.

## Cell count

The plan estimated 31,000 standard cells; the chip has about 57,600 with `CHANNELS = 6`, and that figure is the corrected estimate.
`CHANNELS = 6` is the value in the accepted range of 6 to 10 that comes nearest the plan, and no function was added or left out to meet it.
Synthesis counts 4,782 cells in a tile, six times over, and 28,894 at the top: the steering loop 12,832, the canceller 6,753, the transmit generator 3,393, the registers 2,258, the receive interface 2,069, the dump collector 1,123, the SPI port 345 and 122 in the rest.
The steering loop is four times the plan's 3,500, for its CORDIC, its three loop filters and the prompt multiplexers of six channels, and the tile's synthesis counts 889 flip-flops: six 28-bit accumulators with their epoch copies for the dump chain, two 32-bit NCOs, the code generators and the configuration.
Placement, the clock trees and repair add buffers on top of these counts.
Sign-off's `synth_cells` (28,938 in release 1.2) counts every instance of the synthesized netlist except the six SRAMs, the six tiles and the 22 supply pads: the 28,894 cells above, the 42 signal pads and the two tie cells, which the synthesis report leaves out.
Its `logic_cells` (28,890) equals that count less the ties, the signal pads and the four delay cells of the `dac_clk` delay line, which it sets aside with the buffers.
The gated RTL of commit cf80b5c synthesizes to 27,108 cells at the top, since the hold multiplexers went, and 55,800 with six tiles. In release 1.3 sign-off's `synth_cells` is 27,159: those cells, the 42 signal pads, the two tie cells and seven `sg13g2_buf_1` that synthesis keeps on `epoch_len` bits in the receive interface, which its report lists as buffers; `logic_cells` is 27,104.

## Status

What release 1.4 closes and leaves open is listed under release 1.4 above, from its run; the lists below are release 1.3's, and where release 1.4 gives another figure, release 1.4's stands.

RTL freeze was declared at commit 28e5b0e; the top's clock gating (commit cf80b5c) is the first RTL change since, taken from the power measurement, and the tile's RTL is unchanged. The core (1,995.84 um) and die (2,721.60 um) are constants of the flow.

Closed, in the release 1.3 run:

- The tile passes a whole `signoff run` (SIGNOFF PASS), and its own checks pass.
- The chip passes every sign-off check but the mutant check: setup, hold, recovery and removal in both modes at every corner, the gates' enables among them, slew, capacitance, fanout, clock pin slew and port skew, LVS, DRC (density included), routing, antennas, parasitics, macros, grid, placement, structure with the two lockup latches listed, equivalence with the synthesized netlist and with the RTL, crossings, constraints, exceptions, corners, gatesim, IR drop, power, bench, coverage, levels and goals.
- The scan shift holds on a tester: both lockup latches and both links without one hold at every corner, the shift-mode spread is 0.524 ns at worst, and the chains shift in zero delay and with the fast and slow corners' SDF.
- The chip's own checks: the four-state reset simulation, clock insertion (3.198 ns), skew in both modes (0.524 ns) and port-register spread (24 ps), flat timing over both levels (setup +0.098 ns, hold +0.051 ns), current density, utilization and the bus plan all pass, and the flow's worst slacks equal sign-off's within 0.3 ps.
- The latency checks pass on the RTL and on both final netlists inside `make signoff`.
- `make formal` proves the chip's and the tile's surviving mutants equivalent to the RTL under legal use (19 proofs proved, 19 faults disproved).

Open: the chip's mutant check, and the weaknesses listed under release 1.3 above. Detailed routing took 23 minutes in this run, against 105 minutes in release 1.2's, whose cause was not found.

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
It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile to its final database and the chip through global placement, `signoff run --early` on both placed databases, and `scripts/check_floorplan` at both levels with its fault test.
It took 25 minutes on a clean checkout of the release 1.0 commit, 20 minutes (1,203 s) on commit c233cce, 18 min 40 s on a clean checkout of a6b31d5, the release 1.1.1 commit, 13 min 35 s on a clean checkout of 02fb28c, with the chip's latch fault case added, 12 min 52 s on a clean checkout of 84a3699, the release 1.2 commit, 13 min 39 s on a clean checkout of 272a5db, 14 min 12 s on a clean checkout of af1a716, the commit that records release 1.3, and 21 min 5 s on a clean checkout of 2707d39, the release 1.4 commit, beside that commit's release run.

- `make signoff`: both levels from the RTL to GDS, a whole `signoff run` on each, the project's own checks with the shift simulations, the status output delay, the latency checks on the RTL and both final netlists, and the flow's timing beside sign-off's (2 h 33 min on a clean checkout of the release 1.3 commit and 3 h 34 min on the release 1.2 commit, with the shift simulations and the timing comparison; 121 min on an idle machine for commit 3aa21b9, before them). It stops at a sign-off that fails, after which `make -k own-checks own-checks-chip check-bus-plan-chip` runs every own check, and goes on past an open one, so that its exit status 0 does not by itself mean signed off
- `make release-bars`: `signoff run --release` at both levels on the built databases, each into its own folder
- `make signoff SIGNOFF_FLAGS=--record`: the same, with both sign-off runs writing their figures to `runs/signoff.csv`, as a release run does; commit the file after it
- `make tile`, `make tile-final`, `make tile-gds`, `make tile-signoff`: the tile, stage by stage
- `make chip`, `make chip-cts`, `make chip-global-route`, `make chip-route`, `make chip-final`, `make chip-gds`, `make chip-signoff`: the chip, stage by stage
- `make own-checks`, `make own-checks-chip`, `make check-bus-plan-chip`: the project's own checks
- `make handoff`: the hand-off views
- `make netlist-latency`: the testbench's workload with the latency checks on the RTL and on the final netlists (4.5 min in the release 1.2 run); `make netlist-latency-fault` expects each assertion to fail on its late event
- `make output-delay`: the status outputs' delay from the `clk` pin at 10 pF, three corners (about 15 s)
- `make formal`: the equivalence proofs of the chip's and the tile's surviving mutants
- `make check-scan-sdf`, `make check-scan-sdf-chip`: the chains shifted with the layout's delays at the fast and slow corners (about 15 minutes at the chip, corners side by side), run by `make signoff`; `make check-scan-sdf-fault` and `make check-scan-latch` test the check
- `make flow-against-signoff`: the flow's timing of the final chip, and the final stage's summary report, beside sign-off's in every mode and corner, run by `make signoff`; `make flow-against-signoff-fault` tests it
- `make check-spares`, `make check-spares-chip`: the spare cells on the final databases, run by `make signoff`; `make spare-map` writes the Floorplan page's spare maps; `scripts/spare_nearest LEVEL DATABASE FUNCTION X Y` prints the nearest unused spare
- `make check-skew-shift-fault`, `make check-floorplan-chip-fault`: the shift-mode skew and chain checks on a chip without its shift delay or a lockup latch
- `python3 model/make_vectors.py`: regenerates `tests/cases/` from the reference model

The documents start at [doc/index.rst](doc/index.rst), and the run records at [runs/README.rst](runs/README.rst).
