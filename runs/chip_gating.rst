Clock gating at the top: development runs
==========================================

The top's RTL of commit cf80b5c clocks 1,959 of its 3,098 flip-flops through 44 clock gates, as ``runs/power_1.2.rst`` planned, and these runs build it with ``make build/tlt_chip/8_global_route.odb`` on the tile of the same commit, with the flow's thread counts.
They were judged after the clock tree and at global routing, and the build of commit 7625573 then went on through detailed routing, the ECO rounds and the final stage, where sign-off's power, timing, clock and electrical checks were run on it.

RTL checks
----------

Before the flow, the gated RTL passed the locked chip bench in all ten runs, with the workload's figures unchanged (4.000 cycles per sample, latencies of 5, 18 and 5 cycles).
``tests/power/compare_outputs.sh 7bd5560`` found every output of the chip equal to release 1.2's RTL in every cycle of all ten runs.
``make formal`` proved its 15 proofs and ``make formal-fault`` disproved the 15 faults, the canceller's bit-exact bench passed its 24 cases, and the four-state reset simulation found no unknown output.
With the four proofs of the new surviving mutants below, ``make formal`` proves 19 and ``make formal-fault`` disproves 19.
Synthesis counts 27,108 cells at the top against release 1.2's 28,894, since the hold multiplexers went, and 3,098 flip-flops, four more for the replica banks' read flags.

Sign-off's checks of the RTL (``--only lock,design,bench,coverage,mutants``) passed the lock, design, bench and coverage, and failed the mutants: the RTL's new text drew a new set of mutants, and 25 of the 30 over all modules were caught, one short of 85%.
Of the five survivors, two are the ones that ``make formal`` already proves (``write_edge`` and ``request_read``), and three are new: the CORDIC's ``done`` with ``load`` stuck at 0, a replica side's ``read_valid`` stuck at 1, and a result bank's read data without its reset.
The control draw passed (17 of 20), with a new survivor, the transmit generator's ``table_mark`` without its reset.

Clock tree
----------

The first build hung the 44 gates on the same centre tap as the ungated registers and let the tree builder build one H-tree to the gates.
That tree took six levels of buffers spaced for wire length, and each gate's own tree then added 0.5 to 1.9 ns, so the gated registers came up to 0.5 ns after the ungated ones.
Moving late gates up the tree and delaying early ones balanced them on the placement's estimate (2.91 to 3.39 ns), but on the global routes the top's registers spread from 3.31 to 3.99 ns, and setup missed by 0.93 ns between a configuration register and the steering loop's input register.

Three findings changed the flow:

- The clock stage's session read every clock net 0.3 to 0.9 ns slower after the tree builder than a fresh session of the same database did, and than the global routes later did (a leaf buffer at 1.00 ns against 0.39 ns). Balancing on those figures put hundreds of delay buffers where none were needed. The stage now saves the tree (``7_tree.odb``) and times it in a session of its own (``flow/chip_clock_balance.tcl``).
- The gates now take their clock from a tap of their own through two levels of ``sg13g2_buf_16`` placed by the flow, 16 buffers in groups of at most four gates by place, and the tree builder builds only the ungated registers' H-tree and the gates' own trees. The gates' clock pins are then clocked at 1.75 to 1.94 ns, and their registers at 2.20 to 2.93 ns, against 2.73 to 3.00 ns for the ungated registers.
- Balancing each ungated leaf net on its own added 400 to 1,200 delay buffers and widened the spread. The ungated registers now form one group, and only the gates are delayed at their clock pins, toward the latest group.

The tree is built without the tree builder's dummy loads (316 in release 1.2).
A register on a branch net whose clock pin reads more than 100 ps of slew at the slow corner on the placement's estimate takes a buffer of its own, and a leaf net over that slew takes ``sg13g2_buf_16`` as its driver (review row T6).

After the clock tree
--------------------

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, placement estimate
     - Release 1.2
     - Gated
   * - Top registers' clock arrival
     - 2.751 to 3.071 ns
     - 2.627 to 2.999 ns
   * - Port registers from their mean
     - 0.013 ns
     - 0.027 ns
   * - Clock buffers (trunk, taps, trees)
     - 861
     - 892, and 16 in the gates' feed
   * - Delay buffers ahead of the gates
     - none
     - 163
   * - Dummy loads
     - 316
     - 0
   * - Hold buffers
     - 261
     - 321
   * - Worst setup after repair
     - +0.03 ns
     - +0.06 ns
   * - Worst hold after repair
     - +0.05 ns
     - +0.05 ns

Before the repair, the worst setup path ran from the core reset's synchronizer through its buffer tree to a gate's ``GATE`` pin, since every gate's enable is open while the reset is asserted and the gate's clock comes about 0.6 ns before its registers'.
The repair mended it, and the latest register is now an ungated one, a canceller weight.
A first try put each delay buffer beside the driver of the gate's clock net instead of beside the gate, which left a ``sg13g2_buf_4`` driving the long wire: on the global routes one gate's clock pin saw 0.46 ns of slew and its registers came 0.7 ns late.

At global routing
-----------------

On the global routes the gates' feed and their own trees read about 0.3 ns later than on the placement's estimate, while the ungated registers moved by less.
The stage therefore balances the gates again against the ungated registers' latest arrival: a gate whose registers come a buffer early takes delay buffers, and one whose registers come more than half a buffer late gives back delay buffers that the clock stage put there.
A first version that only added buffers raised every gate to the latest one at 3.46 ns.

Two more faults showed on the global routes and were mended before the figures below.
An SRAM clock pin that finds no room on a net beside its address registers takes the nearest leaf of the ungated tree; the first builds let it take any net of that tree, and a collector bank's pin went on a net two levels from the top, 0.5 ns before every register.
The tile rows are delayed until their earliest register meets the top's earliest, and that SRAM pin, counted with the top's registers, held the rows 0.19 ns early.
Together they left 443 endpoints short by up to 1.97 ns, most of them on paths between the tiles and the top and on the core reset's tree (recovery at ``RESET_B``).

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, global routes
     - Release 1.2
     - Gated
   * - Top registers' clock arrival
     - 2.909 to 3.367 ns
     - 2.752 to 3.257 ns
   * - Ungated registers
     - (all of them)
     - 2.752 to 3.164 ns, 924 clock pins
   * - Tile rows, with the view's internal latency
     - 2.915 to 3.053 ns
     - 2.777 to 2.901 ns
   * - Worst clock pin slew, slow corner
     - 183 ps, ``u_cordic.stage[4]`` (review row T6)
     - 128 ps, a collector SRAM's ``A_CLK``; no pin over 135 ps
   * - Delay buffers ahead of the gates
     - none
     - 140
   * - Hold buffers
     - 301
     - 469
   * - Overflow
     - 0
     - 0
   * - Worst setup after repair
     - -0.11 ns
     - -1.11 ns
   * - Total negative setup slack
     - -0.98 ns
     - -7.17 ns, 24 endpoints
   * - Worst hold after repair
     - +0.05 ns
     - +0.05 ns

Of the 24 failing endpoints, 22 are the steering loop's input registers (``master_q``, ``own_q``, ``master_phase``), reached from the configuration registers' ``master_select`` through the prompt multiplexer; release 1.2's worst path at this stage was in the CORDIC (``u_y_even.a[14]``).
The configuration registers come last of all the top's registers (3.257 ns) and the input registers' gate about 0.3 ns earlier.
The other two are enables of replica read-data gates (worst -0.55 ns): every gate's enable is open while the core reset is asserted, so the core reset's tree reaches each ``GATE`` pin, whose clock comes about 0.6 ns before its registers'.

A gate whose registers still come late on the global routes, with no delay buffer left to give back, now takes its clock from one level nearer the gates' tap.
On the same clock tree database, the global route stage of commit d455c78, run apart from the build, moved the configuration registers' gate up and gave:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, global routes
     - Without the step
     - With it
   * - Top registers and tile rows
     - 2.752 to 3.257 ns
     - 2.752 to 3.238 ns
   * - Worst setup after repair
     - -1.11 ns, 24 endpoints, -7.17 ns in all
     - -0.58 ns, 10 endpoints, -1.65 ns in all
   * - Worst hold after repair
     - +0.05 ns
     - +0.02 ns

The worst endpoint is then a replica read-data gate's enable through the core reset's tree, and the steering loop's input registers miss by 0.26 ns at most.
Hold at +0.02 ns lies under the flow's 0.05 ns margin on the estimate, which the ECO rounds repair on the extracted routes.

The global route stage then also gives the gates' reset term a net of its own: the enable logic's reset inputs (40 of them) leave the reset's 483-net buffer tree for a buffer beside the reset multiplexer, which the repair buffers apart from the registers' reset pins.
On the same clock tree database that step gave:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, global routes
     - With the lifting step
     - With the gates' reset net too
   * - Top registers and tile rows
     - 2.752 to 3.238 ns
     - 2.724 to 3.216 ns
   * - Worst setup after repair
     - -0.58 ns, a gate's enable
     - -0.90 ns, ``u_steering.own_q[6]``
   * - Failing endpoints, total negative slack
     - 10, -1.65 ns
     - 9, -2.03 ns, all in the steering loop
   * - Worst hold after repair
     - +0.02 ns
     - +0.05 ns

No gate's enable fails any more.
The steering loop's input registers, reached from ``master_select`` and ``own_select`` through the prompt multiplexer, and the CORDIC's angle register ``theta_e`` remain, and the worst of them moves between builds by up to 0.6 ns with the repair's choices.
That step ran with a version of the script that did not yet follow the enable logic through buffers, so four gates' reset inputs stayed on the tree in it.

Taking the reset term out of the enables would remove those paths, but a simulation that starts with ``rst_n`` low then never clocks the gated banks into their reset values: the locked bench failed ``test=delay`` and ``test=claim`` and the canceller's bench failed all 24 cases, so the change was reverted.
The tile keeps its gates open in reset for the same reason.

Routed chip and power
---------------------

The build of commit 7625573 (global route at -1.11 ns) went on with ``make chip-final``.
Detailed routing took 18 minutes (release 1.2: 105), with no router violation and one antenna pin.
The ECO rounds took it from -1.748 ns of setup (-23.9 ns in all) and -0.004 ns of hold on the extracted routes to both met in two rounds (38.7 minutes), with 15 slew, capacitance or fanout misses left in the flow's own count.

``signoff run signoff/tlt_chip.toml --only power,slack,clocks,electrical`` on that database gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        5 of 5 items passed
           note: each tlt_channel counts with the 3.601 mW of its own run
   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_core.u_canceller.u_replica.g_side[0].g_bank[0].u_bank.write_data[3]$_DFF_PN0_/Q 324.3 fF (at most 300)
   figures: power_mw=61.158 period_ns=7.14 setup_slack_ns=0.04724 hold_slack_ns=0.046063

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.2
     - Gated, development
   * - ``power_mw``
     - 79.279
     - 61.158
   * - ``clock_power_mw``
     - 17.152
     - 8.773
   * - ``sequential_power_mw``
     - 17.024
     - 7.601
   * - ``combinational_power_mw``
     - 2.835
     - 2.521
   * - ``macro_power_mw`` (tiles at their own run's 3.601 mW, SRAMs)
     - 22.148
     - 22.148
   * - ``pad_power_mw``
     - 20.120
     - 20.116
   * - Setup, hold (ns)
     - +0.1017, +0.0324
     - +0.0472, +0.0461
   * - ``clock_latency_ns``, ``clock_skew_ns`` (sign-off's, not flat)
     - 2.850, 0.740
     - 2.739, 0.797
   * - ``port_skew_ns``
     - 0.233
     - 0.189
   * - ``clock_slew_ps``
     - 149.2
     - 83.5

The chip's power falls by 18.1 mW to 61.2 mW, under the 65 mW target, and the core rails from 59.2 to 41.0 mW.
The top's clock network and registers fall from 34.2 to 16.4 mW, close to the measurement's estimate of up to 20.2 mW saved and 1.2 mW from the dummy loads.
The worst clock pin slew falls from 149 ps to 84 ps (review row T6).
The tile's figure is its own run's on the tile that this session rebuilt from release 1.2's RTL and flow, which gave release 1.2's 3.601 mW.

By unit, from ``scripts/power_split.py`` on the same run:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2 (mW)
     - Gated (mW)
     - Gates
   * - Canceller
     - 9.985
     - 8.461
     - 5
   * - Replica bank logic
     - 4.891
     - 2.966
     - 7
   * - Steering and loop filters, CORDIC
     - 5.765
     - 0.542
     - 8
   * - Registers (SPI register file)
     - 4.865
     - 0.951
     - 8
   * - Dump collector
     - 3.486
     - 0.739
     - 5
   * - Receive interface
     - 3.198
     - 1.734
     - 6
   * - Transmit generator
     - 2.816
     - 1.719
     - 5
   * - Sample station, port registers, SPI, tile spine, rest
     - 2.005
     - 1.784
     - 0
   * - Top, without pads and SRAMs
     - 37.011
     - 18.894
     - 44

The canceller keeps most of its power in its weight ring and pair sums, which load in every cycle by design.

The project's skew script (``scripts/clock_skew.py``, run directly on the same final netlists and parasitics of both levels) passed:

.. list-table::
   :header-rows: 1

   * - Skew script, over both levels
     - Release 1.2
     - Gated, development
   * - Insertion, slow corner
     - 3.222 ns
     - 3.160 ns, a replica SRAM's ``B_CLK``
   * - Skew, functional mode, slow, typical, fast
     - 0.436 ns slow
     - 0.583, 0.400, 0.295 ns
   * - Skew, shift mode, slow, typical, fast
     - 0.461, 0.294, 0.202 ns
     - 0.583, 0.400, 0.295 ns
   * - Port registers from their mean, slow
     - 34 ps
     - 28 ps
   * - Links between trees
     - 2 latched, 2 unlatched at +0.281 ns or more
     - 2 latched, 2 unlatched at +0.274 ns or more
   * - Worst chain link hold, fast; with a 10% derate
     - +0.085 ns; +0.028 ns
     - +0.046 ns; -0.034 ns

The skew of 0.583 ns lies 17 ps under its 0.6 ns limit, and a 10% derate of the worst chain link's clock paths (``u_product.weight_q[12]`` to ``reference[44]``) leaves it 34 ps short at the fast corner, so both have less margin than in release 1.2.

Three register outputs exceed the 300 fF capacitance limit at the slow corner (324.3 fF at worst), which the ECO rounds did not buffer, so sign-off's electrical check fails on this build.
The lock, RTL, layout and deck checks were not run on it, nor the project's own checks or the shift simulations.

Not run, and open
-----------------

- The routed build's electrical check fails on three register outputs over 300 fF. The rest of sign-off (layout, decks, equivalence, crossings, gate-level simulation), the project's own checks, the shift simulations with the layout's delays and the latency checks on the netlist were not run on it.
- The skew is 17 ps under its limit and the worst chain link's derated hold is 34 ps short; the gated groups' balance needs more margin before a release.
- That build's global route stage predates the lifting step and the gates' reset net; the flow as committed was judged at global routing only (-0.90 ns on 9 endpoints).
- Sign-off's mutant check on the RTL is open at 25 of 30 (``signoff/pending``); the surviving mutants are proved equivalent under legal use by ``make formal``.
