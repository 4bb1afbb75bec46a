Release 1.3
===========

Release 1.3 is the build of commit ``1e57f9d``.
It gates the top level's clocks to cut the chip's power: 44 clock gates (``tlt_clock_gate``) clock 1,959 of the top's 3,098 flip-flops on their banks' load enables (commit ``cf80b5c``, Clocking page), the top's tree has no dummy load, and the flow's clock stage and ECO were changed for the gated tree (README, changes since release 1.2).
Its flow is that of commit ``884a516``; the two commits after it change only records and documents.
The tile's RTL and netlist are release 1.2's.

**Release 1.3 is not signed off.** The tile passes sign-off; the chip passes every sign-off check but the mutant check, which stays open in ``signoff/pending`` (below), so its verdict is ``SIGNOFF OPEN`` and its ``--release`` run fails.
Release 1.2 stays the last signed-off release.
The requirements let a release go on from the best routed database with a miss listed; this release does so, and the README says that it is not signed off.

That commit was cloned into ``/work/release13`` beside the specification's lock files, which equal the project's copies, with an empty build folder, and built and judged there by one command::

   make signoff SIGNOFF_FLAGS=--record

The run started at 17:48:57 UTC on 2026-12-23 on 15 cores, with the thread counts that the level configurations pin (4 to 8 a tool), and nothing else ran beside it but short reads of its databases.
The tile's flow was done by 17:51:43, its timing views by 17:51:59 and its sign-off by 17:54:01.
The chip's synthesis ended at 17:54:26, its clock tree at 18:00:30, its global route at 18:11:52, its detailed route at 18:34:56, its three ECO rounds at 18:48:14, 18:59:07 and 19:03:57, its final stage at 19:05:19 and its GDS with fill at 19:09:25.
The chip's sign-off ended at 19:48:32, the project's own checks of both levels at 20:16:30, the status output delays at 20:16:41, the latency checks at 20:21:39 and the flow's timing beside sign-off's at 20:22:15, when ``make`` ended with exit status 0 after 2 h 33 min 18 s.
``make`` exits 0 on an open verdict, so exit status 0 does not mean that the chip is signed off.
After it, ``make release-bars`` and ``make handoff`` were run in the same clone on its databases (below).

.. image:: images/tlt_chip_release_1.3.png
   :width: 560

The picture is drawn by ``scripts/layout_image.py`` from this run's ``build/tlt_chip/final.def``.

Verdicts
--------

The tile, its figures and verdict::

   N/A   record       12 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=4655 die_area_um2=1.5774e+05 core_area_um2=1.5287e+05 cell_area_um2=1.0332e+05 wire_length_um=2.4701e+05 power_mw=3.6013 period_ns=7.14 setup_slack_ns=0.36848 hold_slack_ns=0.097345 timed_endpoints=5432 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS tlt_channel: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Its netlist (``sha256`` ``d5184afd7ca827cb``) and its figures are release 1.2's.

The chip, each check's line, its figures and its verdict::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    7 of 7 items passed, 21 s
   PASS  placement    3 of 3 items passed, 31 s
   PASS  crossings    12 of 12 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 66 s
   PASS  bench        15 of 15 items passed, 73 s
   PASS  antenna      1 of 1 items passed, 79 s
   PASS  parasitics   3 of 3 items passed, 87 s
   PASS  electrical   19 of 19 items passed, 88 s
   PASS  slack        36 of 36 items passed, 88 s
   PASS  corners      12 of 12 items passed, 94 s
   PASS  grid         11 of 11 items passed, 103 s
   PASS  clocks       16 of 16 items passed, 124 s
   PASS  constrained  19 of 19 items passed, 124 s
   PASS  sdc          24 of 24 items passed, 124 s
   PASS  exceptions   3 of 3 items passed, 124 s
   PASS  coverage     3 of 3 items passed, 141 s
   PASS  macros       15 of 15 items passed, 279 s
   PASS  gatesim      20 of 20 items passed, 414 s
   PASS  power        5 of 5 items passed, 434 s
   PASS  routing      6 of 6 items passed, 498 s
   PASS  ir           2 of 2 items passed, 561 s
   PASS  lvs          24 of 24 items passed, 1059 s
   PASS  rtl          6 of 6 items passed, 1149 s
   OPEN  mutants      1 of 2 items passed, 1220 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2346 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_sample=4 bench_rx_latency_cycles=5 bench_steer_latency_cycles=18 bench_tx_latency_cycles=5 bench_cycles=1.2873e+05 synth_cells=27159 die_area_um2=7.4071e+06 core_area_um2=3.9834e+06 cell_area_um2=5.0763e+05 wire_length_um=3.1481e+06 power_mw=61.155 period_ns=7.14 setup_slack_ns=0.097775 hold_slack_ns=0.050968 timed_endpoints=17991 exceptions=18 excepted_endpoints=252 max_delays_ns=7 multicycles=1
   SIGNOFF OPEN tlt_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The mutant check's draw over all modules leaves five survivors, 8, 14, 16, 23 and 24, one more than its bar allows; the control draw passes with 17 of 20 caught (survivors 92, 100 and 106).
Each survivor is proved equivalent to the RTL under the chip's legal use by ``make formal`` (Verification page, Mutant proofs), and no input sequence at the chip's pins reaches any of them, so no test can catch them; sign-off's own proofs cut out the SRAMs and the tiles, leave every input free, and show a difference or give no verdict.
The testbench is in the specification's lock and stays as it is for this job, and the design is not changed to remove a mutant, so the check stays open in ``signoff/pending`` with its figure and cause.
This is the same draw, and the same verdicts, as in the three candidates before this release (``release_1.3_candidate.rst``).

The notes that sign-off gave are those of release 1.2 (``release_1.2.rst``), with the mutant survivors above in place of its five.

Release bars
------------

``make release-bars`` ran ``signoff run --release`` at each level in the release clone on this run's databases, each with its own output folder, from 20:22:39, after ``make signoff`` had ended and with nothing beside it:

.. code-block:: text

   signoff run signoff/tlt_channel.toml --release -j 8 --out build/signoff/tlt_channel.release
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS tlt_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

.. code-block:: text

   signoff run signoff/tlt_chip.toml --release -j 8 --out build/signoff/tlt_chip.release
   FAIL  mutants      1 of 2 items passed, 1453 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1590 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL tlt_chip (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The tile's run ended at 20:25:06 and the chip's at 20:51:39, with exit status 2 from ``make``.
At a release nothing may stay open, so the open mutant check fails the chip there; every other check passed, and the record check found all 21 of the chip's figures and all 14 of the tile's equal to those that this run wrote.
DRC in the ``--release`` run did not run the kit's extra rules, for a design of over 10,000 cells, as sign-off notes.

Own checks, latency checks and hand-off
---------------------------------------

Inside ``make signoff`` unless named:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Tile: scan shift in zero delay and with the fast and slow corners' SDF; four-state reset; skew; flat timing; current density (worst ratio 0.4087); utilization
     - all PASS
   * - Chip: scan shift, zero delay
     - PASS, 4 chains of 2,078 registers, 123 s
   * - Chip: scan shift with the SDF, fast and slow corners
     - PASS, 1,109 and 1,105 s, side by side
   * - Chip: four-state reset simulation
     - PASS, no output of the chip is unknown after reset
   * - Chip: skew script (``scripts/clock_skew.py``)
     - PASS, insertion 3.198 ns and skew 0.524 ns at the slow corner in both modes
   * - Chip: flat timing over both levels (``scripts/flat_timing.py``)
     - PASS, setup +0.098 ns slow, hold +0.051 ns fast, in both modes
   * - Chip: current density
     - PASS, worst ratio 0.7804 of 677,197 segments
   * - Chip: utilization
     - PASS, 50.85% against 52%
   * - Chip: bus plan
     - PASS, longest DAC way 1,053 um against the plan's 1,570 um
   * - Status output delay (``make output-delay``)
     - done; ``pps`` 11.92 ns slow, 7.49 ns typical, 5.16 ns fast, rising, at 10 pF
   * - Latency checks, RTL and both final netlists (``make netlist-latency``)
     - PASS: 5, 18 and 5 cycles, 4 cycles per sample, with the netlist run's bench output equal to the RTL run's
   * - Flow against sign-off (``make flow-against-signoff``)
     - PASS, every mode and corner within 0.3 ps

``make handoff`` ran after the release bars, from 20:51:39 to 20:53:25, and built and read back 25 views into ``build/handoff``, listed in its ``manifest.sha256``. It copied the chip's reports from a sign-off run with the verdict OPEN, and says so::

   handoff: tlt_chip VDD static IR drop 8.80 mV, 0.73%
   handoff: tlt_chip VSS static IR drop 6.44 mV, 0.54%
   handoff: tlt_chip reports copied from a sign-off run with the verdict OPEN
   handoff: 25 views in build/handoff, listed in manifest.sha256

Timing
------

Sign-off's worst slacks: setup +0.0978 ns at the slow corner, from ``u_steering.master_q[1]`` to ``u_steering.faint``, and hold +0.0510 ns at the fast corner in the shift mode, from ``u_spi.req_addr[6]`` to ``u_regs.cfg_addr[6]`` (+0.0512 ns in the functional mode, the chain link ``u_canceller.weight_i[66]`` to ``weight_i[68]``).
The DAC outputs meet their budget by +0.917 ns at worst (typical corner, ``dac_data[2]``); the flow's readings equal sign-off's within 0.3 ps in every mode and corner::

   flow_against_signoff: mode   corner  kind   flow_ns   signoff_ns  difference_ps  sign-off's path
   flow_against_signoff: func   slow    setup   +0.0978     +0.0978           +0.0  setup: u_core.u_steering.master_q[1]$_DFF_PN0_/Q to u_core.u_steering.faint$_DFF_PN0_/D
   flow_against_signoff: func   slow    hold    +0.1798     +0.1798           +0.0  hold: ...g_side[1].g_bank[1].u_bank.port_a_data[3]$_DFF_PN0_/Q to ...u_macro/A_DIN[3]
   flow_against_signoff: func   typ     setup   +0.9169     +0.9169           +0.0  output_setup: u_core.u_port_regs.dac_register[2]$_DFFE_PN0P_/Q to dac_data[2]
   flow_against_signoff: func   fast    hold    +0.0512     +0.0512           +0.0  hold: u_core.u_canceller.weight_i[66]$_DFF_PN0_/Q to u_core.u_canceller.weight_i[68]$_DFF_PN0_/SCD
   flow_against_signoff: shift  fast    hold    +0.0510     +0.0510           +0.0  hold: u_core.u_spi.req_addr[6]$_DFFE_PN0P_/Q to u_core.u_regs.cfg_addr[6]$_DFF_PN0_/D
   flow_against_signoff: shift  typ     setup  +18.7067    +18.7070           -0.3  setup: scan_lockup_adc/Q to u_core.u_steering.k1_carry[14]$_DFF_PN0_/SCD

The gates' enables are clock gating checks at every corner in sign-off's slack check, timed against each gate's own clock arrival, and none is the worst path.
The ECO stage ran three rounds and kept the second::

   9_routed         setup   -2.720 ns (TNS  -22.476)  hold  -0.001 ns  limit misses   42
   9_eco_1          setup    0.000 ns (TNS    0.000)  hold   0.000 ns  limit misses   15
   9_eco_2          setup    0.000 ns (TNS    0.000)  hold   0.000 ns  limit misses   12
   9_eco_3          setup    0.000 ns (TNS    0.000)  hold   0.000 ns  limit misses   12
   kept 9_eco_2

Round 1 trimmed the clock (five registers clocked 1 to 9 ps before the trim point of 2.634 ns took four buffers ahead of them; skew 0.560 ns before the trim), buffered 14 gates that drove a failing path with a slow edge or a pin over its slew limit and 21 SRAM inputs over 0.50 ns, and read its own worst hold after repair at 0.0506 ns; round 2 found nothing to trim, buffered 1 gate and 7 SRAM inputs, and round 3 gained nothing.
The limit misses that the stage counts are the pad pins facing the board, which sign-off holds to their delay tables' range; sign-off's electrical check found no pin over a limit in any mode or corner.

The final stage's summary report (``build/tlt_chip/reports/final_summary.txt``) gives a worst setup slack of -5.01 ns and hold of -3.47 ns. It is read in one session with the slow and fast corners loaded together, where OpenSTA takes the generated ``dac_clk``'s capture path with the fast corner's delays (0.09 ns at the ``clk`` pad against 0.30 ns on the launch side of the same slow-corner path): the same path, ``dac_register[2]`` to ``dac_data[2]``, meets by +1.09 ns at the slow corner in the ECO's one-corner session, and sign-off and ``make flow-against-signoff`` time each corner in a session of its own. No check reads that summary, and it was not changed in this release.

Clock tree
----------

The skew script, flat over both levels on the final netlists and parasitics::

   clock_skew: func   slow    clk            8107         3.198    0.524              24
   clock_skew: func   typ     clk            8107         2.172    0.452              14
   clock_skew: func   fast    clk            8107         1.546    0.374               9
   clock_skew: shift  slow    clk            8322         3.198    0.524               -
   clock_skew: shift  typ     clk            8322         2.172    0.452               -
   clock_skew: shift  fast    clk            8322         1.546    0.374               -
   clock_skew: link u_core.u_regs.cfg_addr[0]$_DFF_PN0_ (clk) to u_core.u_spi.req_addr[7]$_DFFE_PN0P_ (spi_sclk), no latch: +0.882, +0.523, +0.309
   clock_skew: link u_core.u_rx.rx_i[2]$_DFF_PN0_ (clk) to u_core.u_rx.sample_i[2]$_DFF_PN0_ (adc_clk), no latch: +0.916, +0.532, +0.315
   clock_skew: link u_core.u_rx.u_fifo.write_bin[1]$_DFFE_PN0P_ (adc_clk) to u_core.u_steering.k1_carry[14]$_DFF_PN0_ (clk), through scan_lockup_adc: +21.002 (+0.350), +20.588 (+0.198), +20.328 (+0.115)
   clock_skew: link u_core.u_spi.req_wdata[6]$_DFFE_PN0P_ (spi_sclk) to u_core.u_regs.result_wait$_DFFE_PN0P_ (clk), through scan_lockup_spi: +21.051 (+0.431), +20.626 (+0.244), +20.360 (+0.143)
   clock_skew: fast          8314             4        2          2          0.051                 -0.040

* Insertion at most 3.198 ns and skew at most 0.524 ns over 8,107 clock pins of both levels, the gated leaves included, at every corner in both modes (limits 3.5 and 0.6 ns); the ``adc_clk`` and ``spi_sclk`` trees' skew is 26 and 68 ps at the slow corner.
* Port registers: the skew script's spread from the mean is 24 ps at the slow corner; sign-off's clock check reads 0.156 ns from the mean on ``u_port_regs.dac_data[5]`` (2.657 ns against a mean of 2.813 ns, limit 0.5 ns), under the 0.3 ns of the requirements. The candidate of 3fe8c4e read 0.064 ns there; the port box change of 884a516 is the only change near those registers, and the cause was not traced further.
* Both lockup latches and both links without one hold as at release 1.2 (+0.115 ns at worst into a latch, +0.309 ns without one, fast). The worst chain link holds by +0.051 ns at the fast corner and is 40 ps short with a 10% derate in place of the constraints' 5% (release 1.2: +0.085 and +0.028 ns).
* The top's tree has 1,085 clock cells, 44 of them clock gates, and no dummy load (release 1.2: 316 dummy loads, 1.18 mW at the workload). Each tile keeps its 59, which the flat timing check counts as 354 unannotated pins.

Clock pin slew (review row T6): sign-off's clock check gives 90.3 ps at worst at the typical corner, on ``u_canceller.u_replica.g_side[1].pick_3[1]`` (0 of 3,100 pins over 150 ps; release 1.2: 145.7 ps).
Read at the slow and fast corners on the same database and extracted wires, one OpenSTA session a corner over all 3,116 register, latch, SRAM and tile clock pins of the top, no pin exceeds 135 ps: the worst is 132.5 ps at the slow corner on ``u_steering.code_freq[26]``, behind the steering code frequency gate, and 66.6 ps at the fast corner. The three registers behind the ECO's trim buffer that read 139.6 to 140.0 ps in the candidate of 3fe8c4e are not trimmed in this build; the trim buffers of this build drive their pins at 90.7 ps at worst.
The same reading at the typical corner gives 90.3 ps on the same pin as sign-off's check. The tile's 869 clock pins, read the same way on the tile's final database after this run, give 70.9 ps at the slow corner, 44.0 ps at the typical corner (sign-off's figure) and 28.3 ps at the fast corner. So no clock pin of either level is over 135 ps at any corner.

Power
-----

Sign-off's power check at the locked workload gives ``power_mw=61.155``, under the 65 mW target (release 1.2: 79.279); the core rails take 41.03 mW against release 1.2's 59.16 mW.

.. list-table::
   :header-rows: 1

   * - Sign-off figure (mW)
     - Release 1.2
     - Release 1.3
   * - ``power_mw``
     - 79.279
     - 61.155
   * - ``clock_power_mw``
     - 17.152
     - 8.766
   * - ``sequential_power_mw``
     - 17.024
     - 7.600
   * - ``combinational_power_mw``
     - 2.835
     - 2.519
   * - ``macro_power_mw`` (tiles at their own run's 3.601 mW, SRAMs)
     - 22.148
     - 22.148
   * - ``pad_power_mw``
     - 20.120
     - 20.122

By unit, from ``scripts/power_split.py`` on sign-off's ``power/instances.tsv`` of each run and a connectivity dump of each final database (``scripts/power_split.tcl``), the clock tree charged to the units below it:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2 (mW)
     - Release 1.3 (mW)
     - Gates
   * - Canceller
     - 9.985
     - 8.432
     - 5
   * - Replica bank logic
     - 4.891
     - 3.016
     - 7
   * - Steering and loop filters, CORDIC
     - 5.765
     - 0.531
     - 8
   * - Registers (SPI register file)
     - 4.865
     - 0.914
     - 8
   * - Dump collector
     - 3.486
     - 0.751
     - 5
   * - Receive interface
     - 3.198
     - 1.710
     - 6
   * - Transmit generator
     - 2.816
     - 1.750
     - 5
   * - Sample station, port registers, SPI, tile spine, rest
     - 2.005
     - 1.780
     - 0
   * - Top, without pads and SRAMs
     - 37.011
     - 18.885
     - 44

By group in this run's split: the top's registers 7.600 mW, its clock buffers and gates 8.766 mW, dummy loads 0, other logic 2.519 mW, the six SRAMs 0.540 mW and the pads 20.122 mW.
The measurement before the change and the plan are in ``power_1.2.rst``.

Cells
-----

Synthesis reports 27,108 cells at the top (release 1.2: 28,894), since the gates replaced the hold multiplexers.
Sign-off's ``synth_cells`` is 27,159: those cells, the 42 signal pads, the two tie cells and seven ``sg13g2_buf_1`` that synthesis keeps on ``epoch_len`` bits in the receive interface, which its report lists as buffers. Release 1.2's 28,938 was 28,894 with the pads and ties alone.
Sign-off's ``logic_cells`` is 27,104 and ``all_levels_cells`` 55,022; the top stays under its ceiling of 30,000. The final chip places 36,299 cells, with the clock tree, repair and ECO buffers.

Figures that moved from release 1.2
-----------------------------------

``runs/signoff.csv`` is renewed from this run. The tile's 12 figures did not move. Of the chip's, these moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Cause
   * - ``power_mw``
     - 79.279
     - 61.155
     - The top's clock gates and the tree without dummy loads, above.
   * - ``synth_cells``
     - 28,938
     - 27,159
     - The gates replaced the hold multiplexers; seven kept buffers, above.
   * - ``cell_area_um2``
     - 526,749
     - 507,626
     - The hold multiplexers went, and the tree has no dummy loads.
   * - ``wire_length_um``
     - 3,186,562
     - 3,148,127
     - Fewer cells and another placement; not traced net by net.
   * - ``setup_slack_ns``
     - 0.1017
     - 0.097775
     - Another placement and repair; the worst path moved from the CORDIC to the steering loop's ``faint`` flag. No change aimed at setup.
   * - ``hold_slack_ns``
     - 0.032359
     - 0.050968
     - Release 1.2's worst hold was ``B_ADDR[4]`` of a replica SRAM; the worst is now the shift mode's path from ``u_spi.req_addr[6]`` to ``u_regs.cfg_addr[6]`` at the fast corner. Another placement and repair; no change aimed at hold.
   * - ``timed_endpoints``, ``excepted_endpoints``
     - 17,894 and 270
     - 17,991 and 252
     - The 44 gates' enables are clock gating checks that release 1.2 did not have; the rest of each change was not traced pin by pin.

Other figures that moved:

* IR drop 0.79% to 0.73% on ``VDD`` (8.80 mV) and 0.80% to 0.54% on ``VSS`` (6.44 mV), with the lower power.
* The worst current density ratio rose from 0.742 to 0.780, on one ``VSS`` via stack (Via1 to Via4, 14 cuts, 0.158 mA) at (1362.4, 1141.6) um. Within 10 um of it stand six clock tree buffers of levels 2 to 5 of the core tree and of a replica request gate's tree (three ``sg13g2_buf_16``, three ``sg13g2_buf_8``), and an ``sg13g2_inv_16``, an ``sg13g2_buf_16`` and an ``sg13g2_buf_8`` of placement and repair. That they draw through this stack is inferred from their places; the current was not split by cell. The check allows a ratio of 1.
* Detailed routing took 23 minutes (release 1.2: 105 minutes, on five shorts that only the ECO's reroute cleared), and the whole run 2 h 33 min against 3 h 34 min.
* Insertion 3.222 to 3.198 ns and functional skew 0.436 to 0.524 ns at the slow corner, and shift skew 0.461 to 0.524 ns: the top's tree was rebuilt with the gates in it, and the ECO's trim brought the spread from 0.560 to 0.524 ns; both stay under their limits.
* Utilization 51.33% to 50.85%.

Failed, open and not run
------------------------

* The chip's mutant check is open (``signoff/pending``), so the chip is ``SIGNOFF OPEN`` and its ``--release`` run fails; the release is not signed off.
* The worst chain link holds by +0.051 ns at the fast corner and is 40 ps short with a 10% derate.
* The fault variants of the project's checks were not run in this run.
* The final stage's summary report mixes the corners on the ``dac_clk`` path, as above.
