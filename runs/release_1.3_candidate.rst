Release 1.3 candidates
======================

Three builds toward release 1.3 stopped short of a release, each from one ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of its commit, cloned beside the specification's lock files with an empty build folder, on 15 cores with the thread counts that the level configurations pin.
Neither is a release, and their figures in ``runs/signoff.csv`` were not committed.

Candidate of commit 14c1eaa
---------------------------

The run started at 10:01:22 UTC on 2026-12-23 and stopped at 11:35:46 with exit status 2, in the chip's skew script.

* The tile: ``SIGNOFF PASS tlt_channel: 27 passed``, with release 1.2's figures (power 3.601 mW, setup +0.368 ns, hold +0.097 ns).
* The chip: ``SIGNOFF OPEN tlt_chip (not signed off): 29 passed; open: mutants``, with ``power_mw=61.281``, setup +0.113 ns, hold +0.051 ns, ``synth_cells=27159``. Electrical passed: the ECO's capacitance buffers of that commit left no pin over a limit.
* The tile's own checks passed. At the chip, the scan shift in zero delay, the shifts with the fast and slow corners' SDF (653 and 659 s) and the four-state reset simulation passed.
* The skew script failed on the chip: 0.690 ns at the slow corner in both modes, against 0.6 ns.

.. code-block:: text

   clock_skew: func   slow    clk            8107         3.260    0.690              30
   clock_skew: over the limit: clk skew 0.690 ns
   clock_skew: over the limit: shift slow clk skew 0.690 ns

The spread of 0.690 ns came from a few pins at its two ends, read from the final database at the slow corner:

* The latest was a replica SRAM, ``g_side[0].g_bank[0]``, at 3.260 ns on both clock pins, 89 ps after the latest register (3.171 ns). The clock stage gives each SRAM a buffer of its own, fed one level above the leaf of its address registers; that level was full, so the buffer hung on the leaf ``clknet_leaf_175`` (3.091 ns) and added 0.167 ns.
* The earliest were three registers (``u_collector.state[2]``, ``u_collector.read_half_q[2]``, ``u_regs.result_wait``) at 2.570 to 2.576 ns, which the tree builder left on the level-5 net ``clknet_5_29_0`` beside three tree buffers, 71 ps before the next register (2.646 ns).
* The development build of commit 7625573 had 0.583 ns with the same two ends (3.160 and 2.578 ns); the balance on global routes of the later flow moved the SRAM's leaf 0.1 ns later.

Commit 48ae249 trims both ends in the ECO on the extracted wires (``flow/chip_eco_clock.tcl``; Clocking page).
One ECO on this candidate's routed database, with that trim, gave 0.527 ns at the slow corner in both modes, and the worst chain link's hold +0.034 ns at the fast corner (-0.052 ns with a 10% derate).
The commit message gives 0.529 ns, from a first form of the trim that also moved the 217 registers and lockup latches of the ADC and SPI trees, which ``all_registers -clock clk`` returns through their test multiplexers. The committed form leaves those trees out; 0.527 ns is its figure.

Candidate of commit 48ae249
---------------------------

The run started at 11:56:19 UTC and stopped at 13:29:50 with exit status 2, at the chip's sign-off. CI (``.ci/run``, an empty ``HOME``, a clean checkout of the same commit) passed beside it in 690 s.

* The tile: ``SIGNOFF PASS tlt_channel: 27 passed``, as above.
* The chip: ``SIGNOFF FAIL tlt_chip (not signed off): 28 passed; failed: electrical; open: mutants``, with ``power_mw=61.302``, setup +0.0446 ns and hold +0.0078 ns.

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 86 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_collector.u_bank1.u_macro/A_DIN[60] 0.6982 ns (at most 0.5952), u_core.u_collector.u_bank1.u_macro/A_DIN[55] 0.6261 ns (at most 0.5952)

The same two pins were over in every mode and corner.
The ECO's first round trimmed the clock (the SRAM moved up one level, one buffer ahead of the three early registers) and buffered the 6 inputs of the collector bank over their slew limit; the reroute left ``A_DIN[60]`` and ``A_DIN[55]`` over it.
The second round buffered those two, and its reroute left ``A_DIN[53]`` at 1.17 ns and ``A_DIN[57]`` over, so it gained nothing and the first round was kept.
The collector bank's data and address pins hang on wires of 1.4 to 1.8 mm from ``sg13g2_buf_8`` drivers, and 13 of them read between 0.48 and 0.70 ns at the slow corner.
Commit 3fe8c4e buffers every SRAM input over 0.50 ns at the slow corner, 84% of the limit, and allows a third round.

The skew script, the other own checks, the latency checks and the ``--release`` runs were not run on this candidate: ``make`` stops at a sign-off that fails, and the ``--release`` run begun beside it was stopped.

Candidate of commit 3fe8c4e
---------------------------

The run started at 13:30:59 UTC and ended at 15:34:34 with exit status 2, in the project's bus plan check, the last of the chip's own checks.
CI passed beside it on a clean checkout of commit 272a5db, which adds only records to this commit, in 819 s.
After it, ``make -k output-delay netlist-latency flow-against-signoff``, ``make release-bars`` and ``make handoff`` were run in the same clone on its databases.

.. image:: images/tlt_chip_candidate_1.3.png
   :width: 560

The picture is drawn by ``scripts/layout_image.py`` from this run's ``build/tlt_chip/final.def``.

Verdicts
~~~~~~~~

.. code-block:: text

   SIGNOFF PASS tlt_channel: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   PASS  electrical   19 of 19 items passed, 88 s
   PASS  slack        36 of 36 items passed, 90 s
   PASS  clocks       16 of 16 items passed, 135 s
   PASS  power        5 of 5 items passed, 420 s
   PASS  lvs          24 of 24 items passed, 954 s
   OPEN  mutants      1 of 2 items passed, 1109 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2187 s
   figures: bench_cycles_per_sample=4 bench_rx_latency_cycles=5 bench_steer_latency_cycles=18 bench_tx_latency_cycles=5 bench_cycles=1.2873e+05 synth_cells=27159 die_area_um2=7.4071e+06 core_area_um2=3.9834e+06 cell_area_um2=5.0603e+05 wire_length_um=3.1394e+06 power_mw=61.295 period_ns=7.14 setup_slack_ns=0.10656 hold_slack_ns=0.046455 timed_endpoints=17991 exceptions=18 excepted_endpoints=252 max_delays_ns=7 multicycles=1
   SIGNOFF OPEN tlt_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Every check of the chip passed but the mutant check, which ``signoff/pending`` lists (25 of 30 caught; the survivors 8, 14, 16, 23 and 24 are answered by proofs under legal use in ``make formal``, Verification page).
The ECO ran three rounds and kept the second: round 1 trimmed the clock (the replica SRAM ``g_side[0].g_bank[0]`` one level up, one buffer ahead of three early registers) and buffered 25 SRAM inputs over 0.50 ns, round 2 buffered 13 more and left only the fanout of two repair buffers (9 against 8) in the flow's count, and round 3 gained nothing.

The release bars, ``signoff run --release`` at each level into its own folder:

.. code-block:: text

   SIGNOFF PASS tlt_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF FAIL tlt_chip (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

At a release nothing may stay open, so the mutant check fails the chip there; its record check passed on all 21 figures.
A first ``--release`` run of the chip, started before the chip's own run had written its figures, also failed its record check against release 1.2's figures, and was run again.
``make handoff`` built and read back 25 views (``handoff: tlt_chip reports copied from a sign-off run with the verdict OPEN``).

The project's checks, inside ``make signoff`` unless named:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Tile: scan shift, zero delay and both corners' SDF; four-state reset; skew; flat timing; current density; utilization
     - all PASS
   * - Chip: scan shift, zero delay
     - PASS, 4 chains of 2,078
   * - Chip: scan shift with the SDF, fast and slow corners
     - PASS (758 and 780 s)
   * - Chip: four-state reset simulation
     - PASS
   * - Chip: skew script
     - PASS, insertion 3.168 ns, skew 0.528 ns slow in both modes
   * - Chip: flat timing over both levels
     - PASS, setup +0.107 ns, hold +0.046 ns
   * - Chip: current density
     - PASS, worst ratio 0.7033 of 677,201 segments
   * - Chip: utilization
     - PASS, 50.81% against 52%
   * - Chip: bus plan
     - FAIL, one DAC way of 1,778 um against the plan's 1,570 um
   * - Latency checks, RTL and both final netlists (``make netlist-latency``)
     - PASS: 5, 18 and 5 cycles, 4 cycles per sample
   * - Status output delay (``make output-delay``)
     - done
   * - Flow against sign-off (``make flow-against-signoff``)
     - PASS

The bus plan check failed on one way:

.. code-block:: text

   bus_plan: DAC            11               0             1,778         0 to 4         13,536  Metal1,Metal2,Metal3,Metal4,Metal5
   bus_plan:   DAC: 2 times: u_core.u_port_regs.dac_register[2]: 1,778 um, plan at most 1,570 um
   bus_plan: 1 mismatches with the plan

The register ``dac_register[2]`` stands at (2172, 1414) um; its output multiplexer ``cell_9`` stands 330 um north of it, at (1985, 1744) um, beside its other load; the multiplexer's output runs back south to a repair buffer at (1985, 1438) um and on to the pad ``u_pad_e05`` at (2401, 915) um.
The plan bounds a DAC way at 1,570 um from its driver's 300 fF capacitance limit on the largest wire capacitance of Metal4 and Metal5 (Bus plan page).
Sign-off's capacitance and slew checks and the DAC port budgets pass on this chip, so the way meets its limits as extracted; it breaks the plan's length. Commit 884a516 holds the DAC bits' four test multiplexers in the port box with their registers; at placement they stand within 20 um of them. A development build of that commit in the work tree, routed with the ECO rounds (three, the second kept, from -2.720 ns extracted to met), passed ``make check-bus-plan-chip`` (longest DAC way 1,053 um), the skew script (0.524 ns at the slow corner) and ``signoff run --only electrical,slack,clocks,power`` (setup +0.0978 ns, hold +0.0510 ns, ``power_mw=61.155``); the rest of sign-off and the own checks were not run on it.

Power
~~~~~

Sign-off's power check at the locked workload gives 61.295 mW, under the 65 mW target; the core rails take 41.18 mW against release 1.2's 59.16 mW.

.. list-table::
   :header-rows: 1

   * - Sign-off figure (mW)
     - Release 1.2
     - Candidate of 3fe8c4e
   * - ``power_mw``
     - 79.279
     - 61.295
   * - ``clock_power_mw``
     - 17.152
     - 8.887
   * - ``sequential_power_mw``
     - 17.024
     - 7.599
   * - ``combinational_power_mw``
     - 2.835
     - 2.543
   * - ``macro_power_mw`` (tiles at their own run's 3.601 mW, SRAMs)
     - 22.148
     - 22.148
   * - ``pad_power_mw``
     - 20.120
     - 20.119

By unit, from ``scripts/power_split.py`` on sign-off's ``power/instances.tsv`` of each run, the clock tree charged to the units below it:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2 (mW)
     - Candidate (mW)
     - Gates
   * - Canceller
     - 9.985
     - 8.478
     - 5
   * - Replica bank logic
     - 4.891
     - 2.970
     - 7
   * - Steering and loop filters, CORDIC
     - 5.765
     - 0.581
     - 8
   * - Registers (SPI register file)
     - 4.865
     - 0.941
     - 8
   * - Dump collector
     - 3.486
     - 0.777
     - 5
   * - Receive interface
     - 3.198
     - 1.746
     - 6
   * - Transmit generator
     - 2.816
     - 1.724
     - 5
   * - Sample station, port registers, SPI, tile spine, rest
     - 2.005
     - 1.812
     - 0
   * - Top, without pads and SRAMs
     - 37.011
     - 19.029
     - 44

The top's tree has no dummy load (release 1.2: 316, taking 1.18 mW); each tile keeps its own 59, which the flat timing check counts as 354 unannotated pins.

Clock tree and cells
~~~~~~~~~~~~~~~~~~~~

The skew script, flat over both levels on the final netlists and parasitics:

.. code-block:: text

   clock_skew: func   slow    clk            8107         3.168    0.528              30
   clock_skew: func   typ     clk            8107         2.103    0.426              18
   clock_skew: func   fast    clk            8107         1.482    0.351              11
   clock_skew: shift  slow    clk            8322         3.168    0.528               -
   clock_skew: shift  typ     clk            8322         2.103    0.426               -
   clock_skew: shift  fast    clk            8322         1.482    0.351               -
   clock_skew: shift slow arrivals by tree: adc_clk 2.741 to 2.768 ns, clk 2.639 to 3.168 ns, spi_sclk 2.717 to 2.794 ns
   clock_skew: fast          8314             4        2          2          0.051                 -0.040

Both lockup latches and both links without one hold as at release 1.2 (+0.256 ns at worst, fast); the worst chain link holds by +0.051 ns at the fast corner, and is 40 ps short with a 10% derate in place of the constraints' 5% (release 1.2: +0.085 and +0.028 ns).

Sign-off's clock check gives a worst clock pin slew of 87.8 ps (typical corner; release 1.2: 145.7 ps).
Read at the slow and fast corners on the same database (one OpenSTA session a corner, every register and macro clock pin), three pins exceed 135 ps, all at the slow corner and all on the ECO's clock trim buffer (``clk_trim_9_eco_1_0``, an ``sg13g2_buf_4`` at the centre of three registers that stand apart): ``u_regs.result_wait`` 140.0 ps, ``u_collector.read_half_q[2]`` 139.7 ps and ``u_collector.state[2]`` 139.6 ps. The next is a replica SRAM's ``A_CLK`` at 134.6 ps. At the fast corner no clock pin exceeds 66 ps.

Synthesis reports 27,108 cells at the top (release 1.2: 28,894), since the gates replaced the hold multiplexers.
Sign-off's ``synth_cells`` is 27,159: those cells, the 42 signal pads, the two tie cells and seven ``sg13g2_buf_1`` that synthesis keeps on ``epoch_len`` bits in the receive interface, which its report lists as buffers. Release 1.2's 28,938 was 28,894 with the pads and ties alone.
Sign-off's ``logic_cells`` is 27,104, and ``all_levels_cells`` 55,022; the top stays under its ceiling of 30,000.

Figures that moved from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``power_mw`` 79.279 to 61.295 and ``synth_cells`` 28,938 to 27,159: the clock gates, above.
* ``cell_area_um2`` 526,750 to 506,030 and ``wire_length_um`` 3,186,600 to 3,139,400: the hold multiplexers went, and the tree has no dummy loads.
* ``setup_slack_ns`` 0.1017 to 0.10656 and ``hold_slack_ns`` 0.032359 to 0.046455: another placement and repair; no change aimed at either.
* ``timed_endpoints`` 17,894 to 17,991 and ``excepted_endpoints`` 270 to 252: the 44 clock gates' enables are clock gating checks that release 1.2 did not have, and the rest of each change was not traced pin by pin.
* IR drop 0.80% to 0.63% on the worst rail (``VDD`` 7.51 mV, ``VSS`` 6.83 mV), and the worst current density ratio 0.742 to 0.703, with the lower power.

Not run, and open
~~~~~~~~~~~~~~~~~

* The chip's mutant check is open (``signoff/pending``), and fails the ``--release`` run.
* The bus plan check fails on one DAC way, as above.
* The fault variants of the project's checks were not run in this run.
* This run's ``runs/signoff.csv`` was not committed, since the run is not a release.

Release 1.3 is the clean-checkout build of commit ``1e57f9d``, which carries the port box change of ``884a516``; it is recorded in ``release_1.3.rst``.
