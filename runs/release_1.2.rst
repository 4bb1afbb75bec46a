Release 1.2
===========

Release 1.2 is the build of commit ``84a3699``.
It carries a scan shift that holds on a tester: the scan stitch keeps each test-multiplexed clock tree's registers in one run, closed by a lockup latch where it enters the core tree; the flow delays each test multiplexer's ``clk`` input until its tree meets the core tree; the flow repairs and judges hold in the shift mode's own setting; and the chains are shifted with the layout's delays.
The RTL of both levels is release 1.1's. The tile is rebuilt by the same flow to the same netlist as release 1.1.1's.

That commit was cloned into ``/work/release12`` beside the specification's lock files, which equal the project's copies, with an empty build folder, and built and judged there by one command::

   make signoff SIGNOFF_FLAGS=--record

The run started at 21:48:52 UTC on 2026-12-22 on 15 cores, with the thread counts that the level configurations pin (4 to 8 a tool).
The tile's flow was done by 21:52:06, its timing views by 21:52:13 and its sign-off by 21:54:13; the chip's flow by 00:18:26, its sign-off by 00:55:01, the project's own checks of both levels by 01:17:43, the status output delays by 01:17:54, the latency checks by 01:22:32 and the flow's timing beside sign-off's at 01:23:01, when ``make`` ended with exit status 0 after 3 h 34 min 9 s.
CI (``.ci/run``, an empty ``HOME``, a clean checkout of the same commit) ran beside it from 21:49 to 22:02 and passed in 12 min 52 s.
The tile's ``--release`` run (22:20 to 22:23) and a build of release 1.1.1's flow to global route for the comparisons below (22:02 to 22:08 and 01:22 to 01:38) also ran beside it.

.. image:: images/tlt_chip_release_1.2.png
   :width: 560

The picture is drawn by ``scripts/layout_image.py`` from this run's ``build/tlt_chip/final.def``.

Verdicts
--------

The tile, its figures and verdict::

   N/A   record       12 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=4655 die_area_um2=1.5774e+05 core_area_um2=1.5287e+05 cell_area_um2=1.0332e+05 wire_length_um=2.4701e+05 power_mw=3.6013 period_ns=7.14 setup_slack_ns=0.36848 hold_slack_ns=0.097345 timed_endpoints=5432 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS tlt_channel: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Its netlist (``sha256`` ``d5184afd7ca827cb``) is release 1.1.1's, and its figures are release 1.1.1's to the last digit.
Its 27 checks passed in 120 s. With ``--record``, the record check writes the figures and compares none, so it is not applicable in this run; the ``--release`` runs below compare them.

The chip, each check's line, its figures and its verdict::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 16 s
           note: latches that are listed: 2
   PASS  placement    3 of 3 items passed, 27 s
   PASS  equiv        6 of 6 items passed, 57 s
   PASS  bench        15 of 15 items passed, 66 s
   PASS  parasitics   3 of 3 items passed, 76 s
   PASS  electrical   19 of 19 items passed, 78 s
   PASS  antenna      1 of 1 items passed, 80 s
   PASS  slack        36 of 36 items passed, 80 s
   PASS  crossings    12 of 12 items passed, 82 s
   PASS  corners      12 of 12 items passed, 83 s
   PASS  grid         11 of 11 items passed, 85 s
   PASS  constrained  19 of 19 items passed, 116 s
   PASS  clocks       16 of 16 items passed, 117 s
   PASS  sdc          24 of 24 items passed, 118 s
   PASS  exceptions   3 of 3 items passed, 121 s
   PASS  coverage     3 of 3 items passed, 143 s
   PASS  macros       15 of 15 items passed, 265 s
   PASS  power        5 of 5 items passed, 266 s
   PASS  gatesim      20 of 20 items passed, 363 s
   PASS  ir           2 of 2 items passed, 436 s
   PASS  routing      6 of 6 items passed, 495 s
   PASS  lvs          24 of 24 items passed, 909 s
   PASS  rtl          6 of 6 items passed, 998 s
   PASS  mutants      2 of 2 items passed, 1010 s
   PASS  drc          3 of 3 items passed, 2194 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_sample=4 bench_rx_latency_cycles=5 bench_steer_latency_cycles=18 bench_tx_latency_cycles=5 bench_cycles=1.2873e+05 synth_cells=28938 die_area_um2=7.4071e+06 core_area_um2=3.9834e+06 cell_area_um2=5.2675e+05 wire_length_um=3.1866e+06 power_mw=79.279 period_ns=7.14 setup_slack_ns=0.1017 hold_slack_ns=0.032359 timed_endpoints=17894 exceptions=18 excepted_endpoints=270 max_delays_ns=7 multicycles=1
   SIGNOFF PASS tlt_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

Both levels are signed off. ``signoff/pending`` is empty in this commit, so nothing is open.
The structure check lists the two lockup latches as allowed (``[[allow]]`` in ``signoff/tlt_chip.toml``).
The chip's netlist is new (``sha256`` ``3e2fcbbeb0b118d1``); its synthesized netlist is release 1.1.1's (28,938 cells), since the RTL did not change.

Notes that sign-off gave, as at release 1.1.1:

* DRC ran the kit's rules with density, found no violation, and did not count the 843 markers of the recommended rule ``Pad.fR`` inside the black boxes where each bond pad meets its I/O cell. The tile, the SRAMs and the kit's I/O cells are black boxes to DRC and LVS; the tile passed in its own run of this build.
* Antenna did not check the inputs of ``tlt_channel``, the output pads and the bond pads, whose LEFs give no gate area.
* Equivalence and the RTL check compare with ``scan_en`` and ``test_mode`` at 0 only; the crossings check does not search the shift mode.
* Slack times the tile by its timing views, not flat; the flat timing check below times both levels together.
* Mutants: the chip's draw leaves the five survivors of release 1.1, the tile's the two of ``tlt_channel.sv`` line 264, each proved equivalent to the RTL by ``make formal`` (Verification page).
* Power counts each tile at the 3.601 mW of its own run, from a run without cell delays, so glitch power is left out; the IR drop leaves out the pads' own current and does not analyse ``IOVDD`` and ``IOVSS``.

Release bars
------------

``signoff run --release`` was run at each level in the release clone on this run's databases, each with its own output folder, after the level's own sign-off run:

.. code-block:: text

   signoff run signoff/tlt_channel.toml --release -j 8 --out build/signoff/tlt_channel.release
   22:20:43 to 22:22:41, exit status 0, beside the chip's detailed routing
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS tlt_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

.. code-block:: text

   signoff run signoff/tlt_chip.toml --release -j 8 --out build/signoff/tlt_chip.release
   01:26:46 to 01:45:40, exit status 0, after the chip's sign-off run, beside the own checks' last minutes and the hand-off
   PASS  drc          3 of 3 items passed, 1130 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tlt_chip: 31 passed; not applicable: frozen, rebuilt, faults

With ``signoff/pending`` empty and no ``[[fault]]`` marked for release only, the release bars are those of the plain run, and the record check compares each figure with the value that this run wrote.

Figures that moved from release 1.1.1
-------------------------------------

``runs/signoff.csv`` is renewed from this run. The tile's 12 figures did not move. Of the chip's, these moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1.1
     - Release 1.2
     - Cause
   * - ``setup_slack_ns``
     - 0.002775
     - 0.1017
     - The worst setup path is again in the steering loop's CORDIC, now ``u_cordic.stage[5]`` to ``u_x_even.a[15]``. The placement and repair differ from release 1.1.1's from the scan stitch on, and the ECO's sizing ends wherever its last round leaves the worst path; no change was aimed at setup.
   * - ``hold_slack_ns``
     - 0.01888
     - 0.032359
     - Release 1.1.1's worst hold was the chain link from ``u_spi.spi_miso`` to ``u_rx.epoch_cycles[10]`` in the shift mode at the fast corner (row H1). That link is gone: the SPI run now ends in ``scan_lockup_spi``. The worst hold in both modes is now ``B_ADDR[4]`` of the replica SRAM ``g_side[0].g_bank[1]``, which the ECO's second round repaired to +0.0324 ns (release 1.1.1 held it at +0.039 ns).
   * - ``excepted_endpoints``
     - 472
     - 270
     - The figure sums the endpoints that each exception covers, and each crossing endpoint counts twice, under its ``set_max_delay`` and its hold ``set_false_path``. On both flows' chips at global placement, sign-off's early run lists 104 chain links between ``clk`` and the multiplexed trees' clocks in release 1.1.1's (19 from ``adc_clk``, 18 into it, 33 from ``spi_sclk``, 32 into it, scan inputs all) and 4 in this one's, two of them out of the lockup latches: 100 endpoints, counted twice, is the whole difference (452 against 252 at global placement). Between global placement and the final chip the two exceptions of ``rst_n`` cover 9 more endpoints here (8 to 17), the inputs of the antenna cells that the global route stage places on the reset's nets, and 10 more in release 1.1.1 by the same count (20 in the sum); the other exceptions cover the same endpoints at both stages.
   * - ``timed_endpoints``
     - 17,891
     - 17,894
     - At global placement 17,881 against 17,885: the two latches are new endpoints (sign-off's timing audit lists their ``D`` pins). Between global placement and the final chip, release 1.1.1 gained 10 and this run 9; here these are the inputs of the 9 antenna cells on the reset's nets above, which the audit lists among the timed endpoints of the final chip. Release 1.1.1's final audit is not at hand, so its 10 are inferred to be of the same kind from its excepted endpoints. The early count grows by 4 with two latches while the audit lists only their ``D`` pins as new; the other two are taken to be the latches' ``RESET_B`` pins, which the audit does not list, and this was not shown.
   * - ``cell_area_um2``
     - 528,618
     - 526,749
     - Fewer hold buffers. Release 1.1.1's flow, built again to global route at commit ``a6b31d5``, inserts 272 hold buffers at clock tree synthesis and 149 at global route, where this run inserts 261 and 40: the chain links out of the multiplexed trees no longer lean on hold delay cells. Its design area at global route is 2,045,542 um2 against 2,043,860 um2 here (1,682 um2 less, of the final 1,869).
   * - ``wire_length_um``
     - 3,194,180
     - 3,186,562
     - 0.24% less, with the new chain order and the fewer hold buffers; not traced net by net.
   * - ``power_mw``
     - 79.107
     - 79.279
     - The clock network: 17.15 mW against 17.0 mW. The seven shift delay buffers (``sg13g2_buf_4``) hang on ``clk`` in every mode and take 42.9 uW at the workload's activity; the rest is the clock tree built again on the new placement. The registers, other logic, macros and pads are unchanged to 0.1 mW.

Timing
------

Sign-off's worst slacks in each mode and corner, and the flow's own readings of the same database (``make flow-against-signoff``, one OpenSTA session a mode and corner with the ECO rounds' script and the final SPEFs)::

   flow_against_signoff: mode   corner  kind   flow_ns   signoff_ns  difference_ps  sign-off's path
   flow_against_signoff: func   slow    setup   +0.1017     +0.1017           +0.0  u_cordic.stage[5] to u_x_even.a[15]
   flow_against_signoff: func   slow    hold    +0.2324     +0.2324           +0.0  port_a_word[6] to A_ADDR[6] of g_side[1].g_bank[1]
   flow_against_signoff: func   typ     setup   +0.7526     +0.7526           +0.0  dac_data[7] to its port
   flow_against_signoff: func   typ     hold    +0.1192     +0.1192           -0.0  port_b_word[4] to B_ADDR[4] of g_side[0].g_bank[1]
   flow_against_signoff: func   fast    setup   +0.8239     +0.8239           +0.0  dac_data[7] to its port
   flow_against_signoff: func   fast    hold    +0.0324     +0.0324           +0.0  port_b_word[4] to B_ADDR[4] of g_side[0].g_bank[1]
   flow_against_signoff: shift  slow    setup  +16.4602    +16.4600           +0.2  irq to its port
   flow_against_signoff: shift  slow    hold    +0.2324     +0.2324           +0.0  port_a_word[6] to A_ADDR[6] of g_side[1].g_bank[1]
   flow_against_signoff: shift  typ     setup  +18.3772    +18.3770           +0.2  scan_lockup_spi to length[14] SCD
   flow_against_signoff: shift  typ     hold    +0.1192     +0.1192           -0.0  port_b_word[4] to B_ADDR[4] of g_side[0].g_bank[1]
   flow_against_signoff: shift  fast    setup  +18.9375    +18.9380           -0.5  scan_lockup_spi to length[14] SCD
   flow_against_signoff: shift  fast    hold    +0.0324     +0.0324           +0.0  port_b_word[4] to B_ADDR[4] of g_side[0].g_bank[1]
   flow_against_signoff: PASS

(The path names are shortened here; the script prints them in full.)
Every slack agrees within 0.5 ps, against the 5 ps that the script allows; the shift-mode setup figures differ in the last digit that sign-off reports, which rounds them to 0.1 ps where they exceed 10 ns.
Recovery and removal pass at every corner (worst recovery +0.155 ns, slow; worst removal +0.306 ns, fast).

The ECO stage ran two rounds and kept the second::

   eco: 9_routed         setup   -0.877 ns (TNS   -4.804)  hold  -0.014 ns  limit misses   18 (0.7 min)
   eco: 9_eco_1          setup    0.000 ns (TNS    0.000)  hold  -0.007 ns  limit misses    9 (8.6 min)
   eco: 9_eco_2          setup    0.000 ns (TNS    0.000)  hold   0.000 ns  limit misses    9 (15.6 min)
   eco: kept 9_eco_2 (15.6 min)

Round 1 sized the failing paths, buffered 5 gates that drove a failing path with a slow edge or a pin over its slew limit and 2 SRAM inputs over their slew limit, delayed 1 SRAM input short of hold, and read its own worst hold after repair at 0.0572 ns (FLW-121); extracted, that round gave -0.007 ns at an SRAM address pin whose new buffer it had placed on estimated wires (review row T2).
Round 2 delayed that one input and met hold on the extracted figures.
The limit misses that the stage counts are pad pins, which sign-off holds to their delay tables' range; sign-off's electrical check found no pin over a limit in any mode or corner, where the development run's chip failed on three (``shift_mode.rst``).

Scan shift and the shift-mode clock
-----------------------------------

The stitch, at the scan stage::

   [INFO FLW-0023] The adc_clk tree's 154 registers go on chain 2.
   [INFO FLW-0023] The spi_sclk tree's 61 registers go on chain 3.
   [INFO FLW-0024] Chain 2 takes the adc_clk run after u_core.u_tx.u_gold_code.g1\[6\]$_DFFE_PN1P_, 82 um from its start.
   [INFO FLW-0024] Chain 3 takes the spi_sclk run after u_core.u_rx.u_epoch.length\[11\]$_DFFE_PN1P_, 26 um from its start.
   [INFO FLW-0025] Added 2 lockup latches.

Two lockup latches, ``scan_lockup_adc`` and ``scan_lockup_spi``, and four chains of 2,077 registers each, as at release 1.1.1.
At clock tree synthesis the flow delayed the ADC multiplexer's ``clk`` input by 4 buffers and the SPI multiplexer's by 3, to middle arrivals of 2.780 and 2.786 ns against the core tree's 2.802 ns at the slow corner, and the stage's supply check passed on the delay buffers.

``make check-skew-chip``, flat over both levels on the final netlists and SPEFs, against release 1.1.1 (whose typical and fast spreads are its flat timing check's ``clk_skew`` in the shift mode):

.. list-table::
   :header-rows: 1

   * - Corner
     - Shift-mode ``clk`` spread, 1.1.1
     - Shift-mode ``clk`` spread, 1.2
     - Worst shift-mode hold (sign-off), 1.1.1
     - Worst shift-mode hold (sign-off), 1.2
     - Worst chain link hold, 1.2
   * - slow
     - 1.024 ns
     - 0.461 ns
     - +0.1966 ns, the H1 link
     - +0.2324 ns, an SRAM address pin
     - +0.332 ns
   * - typical
     - 0.635 ns
     - 0.294 ns
     - +0.0807 ns, the H1 link
     - +0.1192 ns, an SRAM address pin
     - +0.181 ns
   * - fast
     - 0.438 ns
     - 0.202 ns
     - +0.0189 ns, the H1 link
     - +0.0324 ns, an SRAM address pin
     - +0.085 ns

The spread covers 8,318 register and macro clock pins of both levels, against the 0.6 ns target at every corner.
The arrivals by tree at the slow corner are 2.761 to 2.780 ns (ADC), 2.772 to 2.838 ns (SPI) and 2.785 to 3.222 ns (core).
The worst chain link holds by +0.028 ns at the fast corner with a 10% derate in place of the constraints' 5%, where release 1.1.1's H1 link failed by 0.053 ns; at release 1.1.1 the worst chain link and the worst shift-mode hold were the same link.
The links between clock trees, with their hold slack at the slow, typical and fast corners::

   clock_skew: link u_core.u_rx.u_adc_reset.stage2$_DFF_PN0_ (adc_clk) to u_core.u_tx.u_gold_code.g1[5]$_DFFE_PN1P_ (clk), through scan_lockup_adc: +20.716 (+0.394), +20.430 (+0.223), +20.233 (+0.130)
   clock_skew: link u_core.u_rx.u_epoch.length[11]$_DFFE_PN1P_ (clk) to u_core.u_spi.frame_busy$_DFF_PN0_ (spi_sclk), no latch: +0.786, +0.484, +0.302
   clock_skew: link u_core.u_spi.req_wdata[23]$_DFFE_PN0P_ (spi_sclk) to u_core.u_rx.u_epoch.length[14]$_DFFE_PN0P_ (clk), through scan_lockup_spi: +21.443 (+0.510), +20.839 (+0.289), +20.464 (+0.169)
   clock_skew: link u_core.u_tx.u_gold_code.g1[6]$_DFFE_PN1P_ (clk) to u_core.u_rx.sample_i[6]$_DFF_PN0_ (adc_clk), no latch: +0.750, +0.460, +0.281

The figure in parentheses is the hold into the latch from the run's last register.
Every link from one tree into another goes through a lockup latch or holds by at least 0.281 ns at every corner.

In the functional mode the same check gives an insertion of 3.222 ns at a replica SRAM's ``B_CLK`` and a skew of 0.436 ns over 8,103 clock pins at the slow corner (release 1.1.1: 3.302 and 0.475 ns), and a port-register spread of 34 ps at worst (``spi_sclk``, slow; release 1.1.1: 41 ps).

``scripts/scan_shift.py`` shifted a pattern through the four chains of the final netlists, in zero delay and with the SDF of each corner written from the final SPEFs, in Icarus Verilog::

   scan_shift: chain adc_i[2] to dac_data[2]: 2077 registers, 1210 elements, 1 lockup latches, not inverting
   scan_shift: chain adc_i[3] to dac_data[3]: 2077 registers, 1210 elements, 1 lockup latches, not inverting
   scan_shift: PASS, 4 chains of 2077, 2077, 2077, 2077 registers, 106 s

   scan_shift: 8308 of 8308 chain registers show their SDF clock-to-output delay
   scan_shift: 8310 of 8310 chain clock pins within 10 ps of STA's arrival, worst 5.5 ps at u_core.g_channel[5].u_channel/accumulator[102]$_DFF_PN0_ (1.2300 against 1.2245 ns)
   scan_shift: 0 timing check violations on 8310 chain elements
   scan_shift: worst hold margin 0.1763 ns at u_core.u_collector.code_own[24]$_DFFE_PN0P_ (chain 3)
   scan_shift: PASS, 4 chains of 2077, 2077, 2077, 2077 registers, fast corner delays, 827 s

   scan_shift: 8310 of 8310 chain clock pins within 10 ps of STA's arrival, worst 5.5 ps at u_core.u_canceller.u_replica.g_side[1].bank_data[45]$_DFF_PN0_ (2.8920 against 2.8865 ns)
   scan_shift: 0 timing check violations on 8310 chain elements
   scan_shift: worst hold margin 0.4343 ns at u_core.u_tx.spread_cos[7]$_DFF_PN0_ (chain 2)
   scan_shift: PASS, 4 chains of 2077, 2077, 2077, 2077 registers, slow corner delays, 853 s

The fast and slow corners ran side by side. The annotation left out what the Scan page lists (IOPATHs under a condition, whose unconditional twins differ from them by at most 227 ps here, and the SRAMs' bus pins), and the probes apply the SDF's timing check windows, since Icarus evaluates none.
The tile's chain passed the same way at both corners (worst hold margin 0.2023 ns fast, 0.4771 ns slow).

The project's own checks
------------------------

``make signoff`` ran them after the sign-off runs, on this run's databases, netlists and sign-off reports, and all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Tile
     - Chip
   * - scan shift in zero delay (``scripts/scan_shift.py``)
     - PASS, 1 chain of 869 registers
     - PASS, 4 chains of 2,077 registers each, two through a lockup latch
   * - scan shift with the layout's delays, fast and slow SDF
     - PASS at both corners
     - PASS at both corners (above)
   * - four-state reset (``scripts/four_state.py``)
     - PASS
     - PASS
   * - clock insertion, skew and port register spread in both modes, links between trees and chain link hold (``scripts/clock_skew.py``)
     - PASS, 1.301 ns, 0.113 ns, 46 ps; worst chain link +0.097 ns fast, +0.040 ns with the 10% derate
     - PASS, figures above
   * - flat timing over both levels (``scripts/flat_timing.py``)
     - PASS, setup +0.368 ns, hold +0.097 ns
     - PASS, setup +0.102 ns, hold +0.032 ns in both modes; 670 dummy loads, 128 one-pin nets and 42 pad connections unannotated, no net timed without parasitics
   * - DC current density (``scripts/current_density.py``)
     - PASS, 62,799 segments, worst ratio 0.409
     - PASS, 689,564 segments of both rails, worst ratio 0.742
   * - utilization (``scripts/utilization.tcl``)
     - PASS, 67.59% against 70%
     - PASS, 51.33% against 52%
   * - bus plan (``scripts/bus_plan.py``)
     - n/a
     - PASS on every bus; no signal shape over an SRAM or tile off Metal5, none above Metal5

The flat timing check's table of the chip::

   flat_timing: mode   corner  setup_wns  setup_tns  hold_wns  hold_tns  clk_insertion  clk_skew
   flat_timing: func   slow        0.102      0.000     0.232     0.000          3.222     0.436
   flat_timing: func   typ         0.753      0.000     0.119     0.000          2.055     0.280
   flat_timing: func   fast        0.824      0.000     0.032     0.000          1.401     0.199
   flat_timing: shift  slow       16.460      0.000     0.232     0.000          3.222     0.461
   flat_timing: shift  typ        18.377      0.000     0.119     0.000          2.055     0.294
   flat_timing: shift  fast       18.938      0.000     0.032     0.000          1.401     0.202

The dummy loads fell from 673 to 670 with the new clock tree.
The current density's worst ratio rose from 0.650 (a ``VSS`` stack at release 1.1.1) to 0.742, a 14-cut Via1 to Via4 stack of ``VDD`` at (1604.93, 721.98) that feeds three of the core tree's buffers side by side in one row (``clkbuf_7_49`` an ``sg13g2_buf_16``, two ``sg13g2_buf_8``), 0.150 mA through it; the figure follows where the tree builder puts its strongest buffers, and was 0.610 to 0.666 in earlier runs.

The static IR drop is 9.48 mV (0.79%) on ``VDD`` and 9.63 mV (0.80%) on ``VSS`` against the 2% bar (release 1.1.1: 9.53 and 8.32 mV).
Sign-off's clock pin slew is 145.7 ps at worst, at the typical corner on ``u_cordic.stage[4]``, against 150 ps (release 1.1.1: 105.2 ps): the tree builder hung that register straight on a branch net, ``clknet_7_104__leaf_clk_centre_regs``, 541 um from its ``sg13g2_buf_8`` by Manhattan distance with 0.151 pF of wire, under the 600 um at which the flow's clock stage gives such a register a buffer of its own (review row T6).

Delay of the status outputs
---------------------------

``make output-delay`` timed the status outputs from the ``clk`` pin on this run's extracted chip at 10 pF.
The latest ``pps`` path rises 12.319 ns (slow), 7.753 ns (typical) and 5.341 ns (fast) after ``clk`` (release 1.1.1: 12.418, 7.829 and 5.403 ns), and every port's delay is within 0.11 ns of release 1.1.1's but ``lock``'s: it rises 12.343 ns after ``clk`` at the slow corner against 13.392 ns, now in line with the other status outputs: in release 1.1.1 its port register drove the wire to its pad without a buffer (that release's Integration page), and in this run the repair put an ``sg13g2_buf_8`` (``wire17484``) on that wire.
The transitions equal release 1.1.1's to 1 ps. The full table is on the Integration page.

Latency checks
--------------

``make signoff`` ran ``make netlist-latency`` from 01:17:54 to 01:22:32: the testbench's workload with the nine latency assertions on the RTL (built in 69 s, 3.6 s for 919 us) and then on this run's final netlists of both levels (built in 174 s, 29.4 s for 919 us), with the bench output held to the RTL run's::

   netlist_sim: netlist:   FIGURE cycles_per_sample 4.000
   netlist_sim: netlist:   FIGURE rx_latency_cycles 5
   netlist_sim: netlist:   FIGURE steer_latency_cycles 18
   netlist_sim: netlist:   FIGURE tx_latency_cycles 5
   netlist_sim: netlist:   LATENCY a_rx_marker cycle 5 (plan 5, bound 8): 128646 checks, 26 events
   netlist_sim: netlist:   LATENCY a_rx_accumulate cycle 5 (plan 5, bound 8): 160116 checks, 106734 events
   netlist_sim: netlist:   LATENCY a_rx_hold cycle 5 (plan 5, bound 8): 101960 checks, 26686 events
   netlist_sim: netlist:   LATENCY a_steer_change cycle 18 (plan 18, bound 20): 3 checks, 3 events
   netlist_sim: netlist:   LATENCY a_steer_loaded cycle 18 (plan 18, bound 20): 3 checks, 3 events
   netlist_sim: netlist:   LATENCY a_steer_update cycle 18 (plan 18, bound 20): 26 checks, 3 events
   netlist_sim: netlist:   LATENCY a_tx_i cycle 3 (plan 3, bound 5): 64323 checks, 52718 events
   netlist_sim: netlist:   LATENCY a_tx_q cycle 5 (plan 5, bound 5): 64323 checks, 51985 events
   netlist_sim: netlist:   LATENCY a_tx_hold cycle 5 (plan 5, bound 5): 52080 checks, 52080 events
   netlist_sim: netlist:   LATENCY PASS
   netlist_sim: netlist: bench output equals the reference run's, 32 lines
   netlist_sim: PASS

The RTL run gave the same nine lines and passed. The latency checks pass on the RTL and on both final netlists: 5 cycles from the FIFO output to every channel's accumulator (bound 8), 18 from the epoch end to the new carrier frequency (bound 20), 5 from the transmit NCO to the DAC pad register (bound 5), and 4 core cycles per sample.

Hand-off
--------

``make handoff`` ran in the release clone on this run's databases and sign-off runs, from 01:38:06 to 01:39:28 (82 s), with exit status 0::

   handoff: tlt_chip func slow_1p08V_125C, path groups: 6 setup, 5 hold
   handoff: tlt_chip shift slow_1p08V_125C, path groups: 1 setup, 1 hold
   handoff: tlt_chip VDD static IR drop 9.48 mV, 0.79%
   handoff: tlt_chip VSS static IR drop 9.63 mV, 0.80%
   handoff: tlt_chip reports copied from a sign-off run with the verdict PASS
   handoff: 25 views in build/handoff, listed in manifest.sha256

Each level's views were read back in each mode and corner, as the README's hand-off section lists.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Tile
     - Chip
     - Chip at release 1.1.1
   * - synthesis to placement
     - 0.5 min
     - 6.5 min (21:52:06 to 21:58:33)
     - 5.5 min
   * - clock tree
     - 0.2 min
     - 2 min
     - 1.5 min
   * - global route, with repair and antennas
     - 0.3 min
     - 13 min
     - 19.5 min
   * - detailed route
     - 2 min
     - 105 min (22:13:29 to 23:58:08)
     - 50.5 min
   * - ECO rounds (two, the second kept)
     - none
     - 15.6 min
     - 42 min
   * - final reports, GDS, seal ring and fill
     - 0.2 min
     - 4.7 min
     - 7.5 min
   * - sign-off
     - 2 min
     - 36.5 min, DRC's 2,194 s among them
     - 60 min
   * - own checks, both levels
     - 22.5 min (00:55:01 to 01:17:43), the chip's SDF shifts 14 min of it
     -
     - 11 min
   * - status output delay, latency checks, flow against sign-off
     - 5.5 min
     -
     - 7 min

Detailed routing took twice release 1.1.1's time, as in the development run: the router spent its last iterations on 5 shorts that it did not clear, and the ECO's reroute cleared them (``Short 5`` in the stage's summary, 0 after the kept round).
The stage's cause was not found beyond that; the placement around the spine differs from release 1.1.1's with the new chain order.

What failed or went unchecked
-----------------------------

* Nothing failed.
* The fault variants of the project's checks were not run in this run: ``make signoff`` runs each check once on the good input. The fault runs of this work's checks passed on the development chip or on the tile (``shift_mode.rst``, ``scan_sdf.rst``), and ``make check-floorplan-chip-fault`` in CI.
* The clock pin slew of 145.7 ps is within 4.3 ps of the 150 ps limit, on one register that the flow's long-net rule does not catch (review row T6).
* The SDF shift runs leave out the conditional IOPATHs and the SRAMs' bus pins, as the Scan page lists, and check the SDF's timing windows by probes, not by the simulator.
* The chip's equivalence and RTL checks compare the functional mode only; the shift mode is covered by the scan shift checks, not by a proof.
* Release 1.1.1's final databases were not at hand: its figures above come from its record, and its global placement and global route figures from a build of its commit to global route in this session.
