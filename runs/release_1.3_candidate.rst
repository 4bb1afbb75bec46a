Release 1.3 candidates
======================

Two builds toward release 1.3 failed before a release, each from one ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of its commit, cloned beside the specification's lock files with an empty build folder, on 15 cores with the thread counts that the level configurations pin.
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
