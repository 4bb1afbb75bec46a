# Chenille-TLT

Chenille-TLT is the baseband of a time-locking pseudolite, which tracks a master transmitter while it hears its own transmission and steers its own carrier until the two phases agree.
It is a full IHP SG13G2 chip with 64 pads, a 140 MHz core clock, six SRAMs and six hardened correlator channel tiles, taken from SystemVerilog RTL to GDS with the project's own Yosys and OpenROAD flow.

<img src="runs/images/tlt_chip_release_1.2.png" width="480" alt="The signed-off chip, routed, with its pad ring">

## Release 1.2

Release 1.2 is the build of commit 84a3699 by one `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of that commit; its record is [runs/release_1.2.rst](runs/release_1.2.rst).
It is the last signed-off release. It carries a scan shift that holds on a tester: lockup latches where the chains leave the test-multiplexed clock trees, a shift-mode clock balanced by delay buffers on the test multiplexers' `clk` inputs, flow timing that agrees with sign-off in both modes, and a shift simulation with the layout's delays.
The RTL of both levels is release 1.1's; the tile's netlist and figures are release 1.1.1's. Every figure of the table below comes from that run unless the row names another record.

**Both levels are signed off: `SIGNOFF PASS tlt_channel: 27 passed` and `SIGNOFF PASS tlt_chip: 30 passed`**, with `signoff/pending` empty; the record check wrote the figures to `runs/signoff.csv` in this run.
`signoff run --release` at each level on the same databases gave `SIGNOFF PASS tlt_channel: 28 passed` and `SIGNOFF PASS tlt_chip: 31 passed`, with the record check equal on all 14 tile and 21 chip figures.
Inside the same `make signoff`, every one of the project's own checks passed, the shift simulations with the fast and slow corners' delays among them, the latency checks passed on the RTL and on both final netlists, and the flow's twelve worst slacks agreed with sign-off's within 0.5 ps. `make handoff` built and read back every view on this run's databases.

The run took 3 h 34 min in all and 3 h 6 min to the chip's sign-off verdict; its detailed routing took 105 minutes, twice release 1.1.1's, on five shorts that the ECO's reroute cleared.

Release 1.1.1 (commit a6b31d5, [runs/release_1.1.1.rst](runs/release_1.1.1.rst)) and release 1.1 (commit ec6b563, [runs/release_1.1.rst](runs/release_1.1.rst)) signed off both levels with the design before this work; release 1.0 (commit 4ae0d2e, [runs/release_1.0.rst](runs/release_1.0.rst)) signed off the tile but not the chip.

## Work toward release 1.3

Release 1.3 is to cut the chip's power from 79.3 mW to at most 65 mW by gating the top's clocks, and it is not released: the best candidate's run leaves the chip's mutant check open and fails the bus plan check on one DAC way, so the targets table below is still release 1.2's.
The measurement that chose the banks is [runs/power_1.2.rst](runs/power_1.2.rst): the top's clock network and registers take 34.2 of its 37.0 mW, and gating 2,029 bits was expected to save up to 20.9 mW.
Its plan was reviewed against the requirements (rows G1 to G6 of the Design review page).
The development runs are recorded in [runs/chip_gating.rst](runs/chip_gating.rst), and three release candidates in [runs/release_1.3_candidate.rst](runs/release_1.3_candidate.rst).

Closed, on the RTL of commit cf80b5c:

- 44 clock gates (`tlt_clock_gate`, test enable `scan_en`) clock 1,959 of the top's 3,098 flip-flops, each on its bank's load enable, five banks on a new enable of their data bits; the gates are listed in the Clocking page.
- The locked bench passes all ten chip runs with the workload's figures unchanged, and `tests/power/compare_outputs.sh` finds every chip output equal to release 1.2's RTL in every cycle of all ten runs.
- `tests/power/run_bank_duty.sh` passes on release 1.2's RTL in five runs: every gated bank holds over each reset release, and every new enable loads each value that is used.
- `make formal` proves 19 proofs and `make formal-fault` disproves 19 faults; the four-state reset simulation and the canceller's bench pass.

Closed in the whole sign-off run of the candidate of commit 3fe8c4e (`make signoff SIGNOFF_FLAGS=--record` on a clean checkout, 13:30 to 15:34 UTC on 2026-12-23; [runs/release_1.3_candidate.rst](runs/release_1.3_candidate.rst)):

- The tile: SIGNOFF PASS, 27 checks, and 28 in its `--release` run, with release 1.2's figures.
- The chip: every sign-off check but the mutant check passes (`SIGNOFF OPEN tlt_chip (not signed off): 29 passed; open: mutants`), among them equivalence with the RTL and with the synthesized netlist, gate-level simulation, crossings, electrical, LVS and DRC.
- Power: `power_mw=61.295`, under the 65 mW target (release 1.2: 79.279): the top's clock network falls from 17.15 to 8.89 mW, its registers from 17.02 to 7.60 mW, and the top without pads and SRAMs from 37.0 to 19.0 mW. The top's tree has no dummy load (release 1.2: 316, 1.18 mW).
- Timing: setup +0.107 ns at the slow corner, hold +0.046 ns at the fast corner in both modes, in sign-off and in the flat timing check over both levels; the flow's slacks equal sign-off's (`make flow-against-signoff`).
- Clocks: insertion 3.168 ns and skew 0.528 ns at the slow corner in both modes (0.426 ns typical, 0.351 ns fast), port-register spread 30 ps, both lockup latches and both unlatched links holding (+0.256 ns at worst); sign-off's worst clock pin slew 87.8 ps (release 1.2: 145.7 ps). At the slow corner three registers behind the ECO's clock trim buffer read 139.6 to 140.0 ps, over the 135 ps aim of review row T6 and under the 150 ps limit.
- The chains shift in zero delay and with the fast and slow corners' SDF; the four-state reset simulation, current density (worst ratio 0.703), utilization (50.81%) and the latency checks on the RTL and both final netlists (5, 18 and 5 cycles, 4 cycles per sample) pass; `make handoff` builds and reads back every view.
- Cells: synthesis gives 27,108 at the top and sign-off's `synth_cells` 27,159, the difference being 42 signal pads, 2 tie cells and 7 buffers that synthesis keeps in the receive interface.

Open:

- Sign-off's mutant check on the chip's RTL: 25 of 30 caught, one short of 85%, listed in `signoff/pending`. The five survivors are proved equivalent under legal use by `make formal`, and no legal input reaches them, so the chip's verdict is SIGNOFF OPEN and its `--release` run fails on this check alone.
- The bus plan check fails on one DAC way: `dac_register[2]` reaches its pad over 1,778 um, against the plan's 1,570 um, because its output multiplexer stands 330 um from it beside another load. Sign-off's capacitance, slew and DAC port timing pass on it. `make signoff` stopped there with exit status 2, and release 1.3 is not released. Commit 884a516 holds the DAC bits' test multiplexers in the port box with their registers. A development build of it in the work tree, routed with the ECO rounds, passes the bus plan check (longest DAC way 1,053 um), the skew script (0.524 ns slow) and sign-off's electrical, slack, clocks and power checks (setup +0.098 ns, hold +0.051 ns, `power_mw=61.155`); no clean-checkout `make signoff` of it has been run.
- The worst chain link holds by +0.051 ns at the fast corner, and is 40 ps short with a 10% derate.
- The two earlier candidates (14c1eaa, 48ae249) failed on the clock skew and on two SRAM input slews; the flow's fixes for both are in this candidate.

## Targets

| Target | Limit | Tile | Chip | Run |
|---|---|---|---|---|
| Setup, slow corner, 5% OCV | 7.14 ns, 0.21 ns uncertainty | +0.368 ns | +0.1017 ns, `u_cordic.stage[5]` to `u_x_even.a[15]` in the CORDIC; +0.753 ns typical, +0.824 ns fast (both at a DAC output) | `release_1.2.rst` |
| Hold, every corner and mode | 0.05 ns uncertainty | +0.097 ns | +0.0324 ns at `B_ADDR[4]` of a replica SRAM, fast corner, in both modes | `release_1.2.rst` |
| ADC, DAC and SPI port budgets | 14/2 ns, 6/-2 ns each `dac_clk` edge, 45 ns | n/a | met; DAC output setup +0.753 ns at worst (typical corner) | `release_1.2.rst` |
| Slew and capacitance | Liberty and SDC limits | met | met in every mode and corner; the 18 pad pins facing the board are held to their delay tables' range | `release_1.2.rst` |
| Clock pin slew | 150 ps | met | 145.7 ps at worst, typical corner, on one register hung on a branch net (review row T6) | `release_1.2.rst` |
| Clock insertion delay from the pad | 3.5 ns | 1.301 ns (tile alone) | 3.222 ns, slow, at a replica SRAM's `B_CLK` | `release_1.2.rst` |
| Clock skew over both levels, functional mode | 0.6 ns | 0.113 ns (tile alone) | 0.436 ns, slow, over 8,103 register and macro clock pins of both levels | `release_1.2.rst` |
| Clock skew over both levels, shift mode | 0.6 ns, every corner | 0.113 ns, slow | 0.461 ns slow, 0.294 ns typical, 0.202 ns fast, over 8,318 clock pins (release 1.1.1: 1.024 ns slow) | `release_1.2.rst` |
| Scan links between clock trees | a lockup latch, or hold shown at every corner | none | 2 through lockup latches; 2 into the multiplexed trees without one, +0.281 ns at worst (fast); worst chain link +0.085 ns fast, +0.028 ns with a 10% derate | `release_1.2.rst` |
| Port-register spread from the mean | 0.3 ns | 0.046 ns | 0.034 ns | `release_1.2.rst` |
| Square core, utilization as the top counts it | 52% | n/a | 51.33%, core 1,995.84 um, die 2,721.60 um | `release_1.2.rst` |
| Signal layers | Metal1 to Metal5, only Metal5 over SRAMs | Metal1 to Metal4 | no signal shape over an SRAM or tile off Metal5, none above Metal5 | `release_1.2.rst` |
| Static IR drop per rail, workload activity | 1% tile, 2% chip | 0.05% on `VDD`, 0.03% on `VSS` | 0.79% on `VDD` (9.48 mV), 0.80% on `VSS` (9.63 mV), fed at the supply pads | `release_1.2.rst` |
| Power, workload activity, typical corner | none | 3.60 mW | 79.3 mW | `release_1.2.rst` |
| LVS | clean | clean | clean | `release_1.2.rst` |
| DRC with the flow's fill | clean | clean | clean with the flow's fill, density included; sign-off leaves out, as inside the kit's cells, the 843 markers of the kit's recommended metal exit rule where each bond pad meets its I/O cell | `release_1.2.rst` |
| DC current density | technology LEF | worst ratio 0.409 of 62,799 segments | worst ratio 0.742 of 689,564 segments, both rails | `release_1.2.rst` |
| Scan shift with the layout's delays | every bit at the chain outputs | passed, fast and slow | passed, fast and slow, four chains of 2,077 | `release_1.2.rst` |
| FIFO output to every channel's accumulator | 8 cycles | | 5 cycles, RTL and release 1.2's final netlists | `release_1.2.rst` |
| Epoch end to the new transmit carrier frequency | 20 cycles | | 18 cycles, RTL and release 1.2's final netlists | `release_1.2.rst` |
| Transmit NCO to the DAC pad register | 5 cycles | | 5 cycles, RTL and release 1.2's final netlists | `release_1.2.rst` |
| Core cycles per sample, sustained | 4 | | 4, RTL and release 1.2's final netlists | `release_1.2.rst` |
| Standard cells | 31,000 planned, corrected to about 57,600 | 4,782 | 28,894 at the top, 57,586 with six tiles | synthesis report |

The latency rows come from `make netlist-latency` inside the release run, on the RTL and on this release's final netlists of both levels, with the netlist run's bench output equal to the RTL run's; sign-off's goals check also holds the four latencies as its RTL bench measures them.
The delay of the status outputs `pps`, `lock`, `irq` and `fe_gain` from the `clk` pin, which the specification does not budget, is given at 10 pF and three corners in the Integration page (`pps`: 12.32 ns slow, 7.75 ns typical, 5.34 ns fast, rising).
The figures that moved from release 1.1.1, and their causes, are listed in the release record.

## Cell count

The plan estimated 31,000 standard cells; the chip has about 57,600 with `CHANNELS = 6`, and that figure is the corrected estimate.
`CHANNELS = 6` is the value in the accepted range of 6 to 10 that comes nearest the plan, and no function was added or left out to meet it.
Synthesis counts 4,782 cells in a tile, six times over, and 28,894 at the top: the steering loop 12,832, the canceller 6,753, the transmit generator 3,393, the registers 2,258, the receive interface 2,069, the dump collector 1,123, the SPI port 345 and 122 in the rest.
The steering loop is four times the plan's 3,500, for its CORDIC, its three loop filters and the prompt multiplexers of six channels, and the tile's synthesis counts 889 flip-flops: six 28-bit accumulators with their epoch copies for the dump chain, two 32-bit NCOs, the code generators and the configuration.
Placement, the clock trees and repair add buffers on top of these counts.
Sign-off's `synth_cells` (28,938 in release 1.2) counts every instance of the synthesized netlist except the six SRAMs, the six tiles and the 22 supply pads: the 28,894 cells above, the 42 signal pads and the two tie cells, which the synthesis report leaves out.
Its `logic_cells` (28,890) equals that count less the ties, the signal pads and the four delay cells of the `dac_clk` delay line, which it sets aside with the buffers.
The gated RTL of commit cf80b5c synthesizes to 27,108 cells at the top, since the hold multiplexers went.

## Status

RTL freeze was declared at commit 28e5b0e; the top's clock gating (commit cf80b5c) is the first RTL change since, taken from the power measurement, and the tile's RTL is unchanged. The core (1,995.84 um) and die (2,721.60 um) are constants of the flow.

Closed, in the release 1.2 run:

- The tile passes a whole `signoff run` (SIGNOFF PASS), and its own checks pass.
- The chip passes a whole `signoff run` (SIGNOFF PASS, 30 checks, 31 with the record check in the `--release` run): setup, hold, recovery and removal in both modes at every corner, slew, capacitance, fanout, clock pin slew and port skew, LVS, DRC (density included), routing, antennas, parasitics, macros, grid, placement, structure with the two lockup latches listed, equivalence with the synthesized netlist and with the RTL, crossings, constraints, exceptions, corners, gatesim, IR drop, power, bench, coverage, mutants, levels and goals.
- The scan shift holds on a tester: the stitch keeps the `adc_clk` tree's 154 registers and the `spi_sclk` tree's 61 in one run each, closed by a lockup latch; the shift-mode spread is within 0.6 ns at every corner; the two links without a latch hold by 0.281 ns or more at every corner (review row H1, closed).
- The flow's worst setup and hold in each mode and corner equal sign-off's within 0.5 ps (`make flow-against-signoff`).
- The chains shift with the layout's delays at the fast and slow corners in Icarus Verilog (`make check-scan-sdf-chip`).
- The chip's own checks: scan shift in zero delay, the four-state reset simulation, clock insertion (3.222 ns), skew in both modes (0.436 and 0.461 ns) and port-register spread (34 ps), flat timing over both levels (setup +0.102 ns, hold +0.032 ns), current density, utilization and the bus plan all pass.
- `signoff run --release` passes at both levels on the release databases, and `make handoff` builds and reads back every view from them.
- The latency checks pass on the RTL and on both final netlists inside `make signoff`.
- The tile's two surviving mutants, `tap_a` and `enable` without their reset, are proved equivalent to the RTL by `make formal` (15 proofs proved, 15 faults disproved), and `test=stopped_reset` checks their behaviour at the tile's pins.

Open, and known weaknesses:

- The chip's clock pin slew is 145.7 ps against 150 ps at the typical corner, on a register that the tree builder hung on a branch net 541 um from its driver, under the 600 um at which the flow gives such a register a buffer of its own (review row T6).
- The hold margin is 32.4 ps at the fast corner at a replica SRAM's address pin, and the worst chain link holds by 28 ps at the fast corner with a 10% derate: met, with little room.
- Five mutants of the chip and two of the tile survive their benches (sign-off's mutant checks pass with them); each is proved equivalent to the RTL by `make formal`, not caught by a test. The tile's two can't be caught by any test, since the control clock gate reloads both at the first edge after a reset.
- Detailed routing of the chip takes 105 minutes, twice release 1.1.1's, its last iterations on five shorts that only the ECO's reroute clears; the cause was not found.
- The SDF shift runs leave out conditional IOPATHs and the SRAMs' bus pins (Scan page), and the chip's equivalence checks cover the functional mode only.
- The status outputs have no budget in the specification and are untimed by the constraints; their delay is measured and given for the board's calibration (H2).

## Changes since release 1.2

- The top's RTL gates 44 register banks with `tlt_clock_gate` (commit cf80b5c), with the proofs and tests of the Verification page; the tile is unchanged.
- The clock stage feeds the gates by hand from a tap of their own, balances them in a session of its own and again on the global routes, mends clock pins over 100 ps of slew on the placement's estimate, hangs the SRAMs on ungated leaves and builds no dummy loads (Clocking page).
- The global route stage gives the gates' reset term a net of its own.
- The ECO buffers each output over its capacitance limit, buffers every SRAM input over 0.50 ns of slew at the slow corner, trims the clock's extremes on the extracted wires, and runs up to three rounds.
- `scripts/power_split.py` splits sign-off's power by unit and group, with the clock tree charged to the units below it.
- The port box holds the DAC bits' test multiplexers with their registers (commit 884a516, judged at placement only).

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

`make handoff` builds every view below into `build/handoff/` from the final databases and the sign-off runs, and checks them; it took 82 s on release 1.2's results, beside the chip's `--release` run (168 s on release 1.1's, 228 s on release 1.0's).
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
It took 25 minutes on a clean checkout of the release 1.0 commit, 20 minutes (1,203 s) on commit c233cce, 18 min 40 s on a clean checkout of a6b31d5, the release 1.1.1 commit, 13 min 35 s on a clean checkout of 02fb28c, with the chip's latch fault case added, 12 min 52 s on a clean checkout of 84a3699, the release 1.2 commit, and 13 min 39 s on a clean checkout of 272a5db.

- `make signoff`: both levels from the RTL to GDS, a whole `signoff run` on each, the project's own checks with the shift simulations, the status output delay, the latency checks on the RTL and both final netlists, and the flow's timing beside sign-off's (3 h 34 min on a clean checkout of the release 1.2 commit, with the shift simulations and the timing comparison; 121 min on an idle machine for commit 3aa21b9, before them). It stops at a sign-off that does not pass; `make -k own-checks own-checks-chip check-bus-plan-chip` then runs every own check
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
- `make flow-against-signoff`: the flow's timing of the final chip beside sign-off's in every mode and corner, run by `make signoff`; `make flow-against-signoff-fault` tests it
- `make check-skew-shift-fault`, `make check-floorplan-chip-fault`: the shift-mode skew and chain checks on a chip without its shift delay or a lockup latch
- `python3 model/make_vectors.py`: regenerates `tests/cases/` from the reference model

The documents start at [doc/index.rst](doc/index.rst), and the run records at [runs/README.rst](runs/README.rst).
