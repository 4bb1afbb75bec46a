Power of release 1.2, and the clock gating plan
===============================================

Release 1.2 signs off at 79.279 mW in sign-off's power check: the typical corner, the functional mode, and the activity of the bench's ``+test=workload`` run on the final netlist with extracted parasitics.
The split below is of that database, the shift-mode development run's ``final.odb`` from which release 1.2 was built unchanged (its sign-off power figures equal the release run's to the last digit).
``scripts/power_split.py`` reads sign-off's ``power/instances.tsv`` and a connectivity dump written by ``scripts/power_split.tcl``, and charges each clock buffer to the units whose clock pins lie below it.
``scripts/power_banks.py`` adds each register bank's share, and ``tests/power/run_bank_duty.sh`` measures each bank's load enable duty on the same workload on the RTL.

By group
--------

.. list-table::
   :header-rows: 1

   * - Group (sign-off's figures)
     - mW
   * - Pads, at the board's 10 pF
     - 20.120
   * - Macros: six tiles at their own sign-off power, six SRAMs
     - 22.148
   * - Top clock network: tree buffers and 316 dummy loads
     - 17.152
   * - Top registers (3,094 flip-flops and 2 lockup latches)
     - 17.024
   * - Top combinational logic
     - 2.835
   * - Leakage, counted in the rows above
     - 0.008
   * - Total
     - 79.279

The core rails carry 59.2 mW, of which the top level is 37.0 mW.
Every one of the top's registers takes a clock edge in every cycle, and 34.2 of its 37.0 mW is the clock network and the registers.

By unit
-------

Clock buffers and dummy loads are charged to the units below them, in proportion to their clock pins.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Dummy loads
     - Registers (mW)
     - Clock buffers (mW)
     - Dummy loads (mW)
     - Other logic (mW)
     - Total (mW)
   * - Canceller
     - 699
     - 63
     - 4.841
     - 3.341
     - 0.236
     - 1.566
     - 9.985
   * - Replica bank logic
     - 398
     - 51
     - 2.087
     - 2.568
     - 0.236
     - 0.000
     - 4.891
   * - Steering and loop filters
     - 465
     - 47
     - 2.408
     - 2.441
     - 0.145
     - 0.003
     - 4.997
   * - Steering CORDIC
     - 55
     - 10
     - 0.295
     - 0.442
     - 0.031
     - 0.000
     - 0.768
   * - Registers (SPI register file)
     - 428
     - 50
     - 2.465
     - 2.192
     - 0.179
     - 0.029
     - 4.865
   * - Dump collector
     - 320
     - 34
     - 1.768
     - 1.580
     - 0.137
     - 0.002
     - 3.486
   * - Receive interface
     - 379
     - 28
     - 1.522
     - 1.439
     - 0.112
     - 0.125
     - 3.198
   * - Transmit generator
     - 233
     - 27
     - 1.266
     - 1.342
     - 0.099
     - 0.108
     - 2.816
   * - Sample station
     - 35
     - 4
     - 0.198
     - 0.157
     - 0.004
     - 0.000
     - 0.359
   * - Port registers
     - 18
     - 0
     - 0.131
     - 0.132
     - 0.000
     - 0.044
     - 0.306
   * - SPI
     - 61
     - 2
     - 0.023
     - 0.081
     - 0.000
     - 0.001
     - 0.106
   * - Tile clock spine
     - 0
     - 0
     - 0.000
     - 0.241
     - 0.000
     - 0.000
     - 0.241
   * - Rest of the top (repair and hold buffers, lockup latches)
     - 5
     - 0
     - 0.020
     - 0.016
     - 0.000
     - 0.957
     - 0.993
   * - Total
     - 3,096
     - 316
     - 17.024
     - 15.971
     - 1.181
     - 2.835
     - 37.011

The SRAMs (0.540 mW in this table) are counted with the macros.
Combinational cells carry the name of the unit into which synthesis flattened them, so the replica's logic is counted with the canceller's.
A top register costs 6.05 uW with a clock edge in every cycle and an output that never changes (the median of the 109 registers that never changed), and the tree adds a further 5.5 uW on average.
The 316 dummy loads are the tree builder's, added to even the load on the branches of its H-tree, and take 1.18 mW.

Register banks
--------------

The 3,094 flip-flops form 123 banks, each with one load enable.
The monitor ``tests/power/bank_duty.sv``, bound into the chip bench, counts the cycles in which each enable is true over the 128,711 cycles of the workload, and checks that no bank changes while its enable is false (all 86 banks with an enable held).
The expected saving of a gate is ``(1 - duty) x (clock pin power + tree share) - 6 uW`` for the open gate, with the clock pin power capped at the bank's register power.
It counts the whole tree share as saved, while the tree above the gates stays, so it is an upper bound.
``runs/power_1.2_banks.txt`` lists every bank.

Banks that hold, with a plain hold multiplexer, duty well under one and at least 10 bits:

.. list-table::
   :header-rows: 1

   * - Unit
     - Banks (bits, duty)
     - Expected saving (mW)
   * - Receive interface
     - output (16, 0.25), epoch length (16, 0.17) and count (16, 0.38), epoch totals (52, 0.0002), gain accumulators (40, 0.38), latched gain (40, 0.0002)
     - 1.68
   * - Canceller
     - sample data (32, 0.21), deltas (27, 0.21), signs (33, 0.21), window (68, 0.25), reference (64, 0.21), estimate (18, 0.21)
     - 1.81
   * - Replica bank logic
     - written (12, 0.03), request (13, 0.25), write station (38, 0.25), read station (22, 0.25)
     - 0.70
   * - Dump collector
     - master and own code words (80, 0.0002)
     - 0.76
   * - Steering and CORDIC
     - CORDIC iteration (71, 0.0014), phase and lock (22, 0.0002), integrator (32), carrier frequency (32), code difference (29), code frequency (28)
     - 2.44
   * - Transmit generator
     - NCO (65, 0.21), Gold code (30, 0.016), period count (10), output (21, 0.25), replica write (20, 0.25)
     - 1.38
   * - Registers
     - request hold (48, 0.002), configuration registers (227, below 0.0001), stamps and latencies (80, below 0.0002), read data (33, 0.0016)
     - 4.21
   * - Total
     - 1,335 bits
     - 12.97

Banks that load in every cycle but rarely change, which need a new load enable before a gate can replace anything (their valid bits stay ungated):

.. list-table::
   :header-rows: 1

   * - Bank
     - Bits
     - Cycles with a change
     - Enable
     - Expected saving (mW)
   * - Steering product
     - 201
     - 54
     - the input register's valid
     - 2.23
   * - Steering input
     - 99
     - 53
     - a valid result from either selected tile
     - 0.97
   * - Replica bank read data
     - 128
     - 1,244
     - the bank's read port enable one cycle earlier
     - 1.73
   * - Collector bank read data
     - 128
     - 81
     - a read of that bank one cycle earlier
     - 1.50
   * - Collector write port
     - 73
     - 1,378
     - a write to the result bank
     - 0.79
   * - Transmit frequency words
     - 65
     - 10
     - none found: left ungated (review row G3)
     - 0.73
   * - Total, transmit words aside
     - 629
     -
     -
     - 7.22

Gating both groups is expected to save at most 20.2 mW, and taking out the dummy loads 1.2 mW more.
The held banks alone give at most 13.0 mW, which would leave the chip near 66 mW, so the 65 mW target needs the new enables too.
Against that stand the tree that still drives the gates, the delay buffers that balance the gated branches, and the enables' logic, each a fraction of a milliwatt.
The expected figure is 60 to 62 mW.

Banks that are not gated
------------------------

- The canceller's weight ring (256 bits) turns in every cycle by design, and its pair sums (86) and head (22) load in every cycle, so there is no hold to replace.
  Its accumulator loads in 83% of the cycles and would save 0.14 mW.
- The replica's bank port registers (112) change in 75% of the cycles, and the sample station (35) in 41%.
- The port registers stay ungated so that their spread stays within 0.3 ns: the ADC capture, the DAC pad registers, the output port registers and the SPI port.
- The ADC FIFO words (128 bits on ``adc_clk``, duty 0.125) would save 0.30 mW, but their tree is balanced against the core tree in both modes behind a test multiplexer, and a gate there would change that balance for little.
- Pipeline and pulse registers, counters, synchronizers and set-and-clear flags load in every cycle.
- Banks of 1 to 6 bits (the FIFO read pointer, the ADC reset sequence, the collector's state, the steering's hold flag) would save about as much as their gate costs.

Plan
----

The plan below was read against the requirements by a reviewer who took no part in it, and its findings are rows G1 to G6 of the Design review page.

RTL
~~~

- Each gated bank takes its clock from one ``tlt_clock_gate``, as the tile's banks do, and banks with the same enable share one.
  The gate's enable is the bank's load enable, and the hold multiplexer that it replaces is removed.
  About 40 gates are expected.
- Each gate's test enable is ``scan_en``, so that every gate is open while the chains shift.
  In the test mode with ``scan_en`` low the enables work as in the functional mode, as the bench's test-mode run expects of the registers (review row G6).
- Every enable is forced true while the core reset is asserted, ``load | !core_rst_n``, so that the gate's latch never holds an unknown value.
  Unlike the tile's, the gates are not held open for the first edge after the release, because several banks would load there (review row G1).
- The new enables on the five banks that load in every cycle gate only their data bits, and their valid bits stay ungated (review row G2).
  They must leave every output unchanged, and the locked bench, the latency checks at 4 cycles per sample and the reference model's comparisons must pass unchanged.

Clock tree
~~~~~~~~~~

- The gates hang on the centre tap's tree in place of their registers, and each gated clock gets its own tree.
- The tree builder doesn't balance the branches behind a gate against the rest, so the flow balances them after the tree is built: it moves a late gate's clock input up the tree, and delays early branches with buffers, until every register of the top is clocked within the skew budget and at most 3.5 ns after the clock pin.
- The ungated registers take their own tap, one delay behind the gates', since they no longer wait behind a gate.
- The tree is built without dummy loads, since the balancing above evens the branches.
- Registers whose clock pin would see more than 135 ps of slew on a branch net get a buffer of their own, chosen by the slew at the slow corner rather than by the 600 um distance alone.
- The SRAMs' clock pins stay on ungated leaves.
- Development runs are judged after the tree and at global routing: the enables' setup against each gate's own clock arrival at the slow corner, insertion, skew and the shift-mode spread in both modes, the clock pin slew, and the power of the placed tree at the workload's activity.

Tests
~~~~~

- The bank monitor checks each new enable on release 1.2's RTL before the change: no data bit may change in a cycle where its new enable is false (review row G4).
- The gated RTL is compared with release 1.2's RTL at every chip output in every cycle of every chip run.
  Both checks are seen to fail once on a wrong enable.
- The locked bench, coverage and mutants are run at both levels, and a mutant that survives on a new enable gets a test outside the locked files or a proof in ``make formal``.
- The scan shift checks, the shift simulations with both corners' SDF, and the four-state reset simulation are run again.
