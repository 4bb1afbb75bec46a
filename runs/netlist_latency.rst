Latency checks on the RTL and the final netlist
===============================================

The chip testbench's sustained workload (``test=workload``) was run on the RTL and on the final chip netlist with the fixed latency checks of ``tb/tlt_latency_checks.sv`` bound into it.
The checker samples named registers and the ``dac_data`` pins in the middle of every ``clk`` cycle, and it asserts each latency of the Specification page at exactly the plan's cycle.
The same registers keep their RTL names in both netlists, so ``scripts/netlist_sim.py`` writes the netlist's bind from the RTL one and fails when a register is missing.
Release 1.1.1: flip-flop models
-------------------------------

On release 1.1's netlists the netlist run ran out of its 3,600 s limit without a verdict, and a second run with a limit of 9,000 s was ended with the session that started it, still building its bench, while sign-off's ``gatesim`` check ran all ten bench runs on the same netlists in minutes with the same simulator.
Short runs on a copy of release 1.1's build (chip netlist ``dc77b0caffadd061``, tile netlist ``d5184afd7ca827cb``) measured where the time went.
Each ran the workload bench for a fixed wall time, beside other runs on the machine, and read how far the bench's own progress lines had come in simulated time.

.. list-table::
   :header-rows: 1

   * - Bench
     - Activity written
     - Reached in 600 s
     - Simulated time a second
   * - kit primitives, 0.1 ns clock-to-output on every storage cell, chip traced (release 1.1's script)
     - yes
     - 157.9 us, not 207.9 us
     - 0.26 to 0.35 us
   * - the same executable
     - no
     - 207.9 us, not 237.5 us
     - 0.35 to 0.40 us
   * - nonblocking flip-flop models, zero delay, no trace
     - no
     - the whole 919.2 us in 52.0 s
     - 17.7 us

Writing the activity costs about a quarter of the time, and the delayed storage cells most of the rest: each output change of a delayed cell is an event of Verilator's timing scheduler, where a nonblocking update is not.
The release 1.0 runs above agree (3.2 us a second in zero delay, 0.55 with the delay, 0.43 with the activity).
The 0.1 ns delay was there because the kit's flip-flop primitive updates at once, so that in zero delay a register behind more clock buffers took its neighbour's new value on the same edge.
``scripts/netlist_sim.py`` now replaces each instance of that primitive (``ihp_dff_r``, the only one the netlists' flip-flops use) with a register with a nonblocking update, as the RTL has, and fails when a netlist uses a flip-flop with another primitive.
The clock gates' latch primitive is left as the kit has it, as in the RTL runs.

Nothing read the netlist run's activity file, since sign-off takes the workload activity for power from its own run, so the trace is dropped.
The bench checks the cancelled channels only against the scenario's limits, so a race can change their words and still pass, as it did at release 1.0 in zero delay.
The netlist run now holds its bench output to the RTL run's, line for line, and it did equal it: the same 32 lines, cancelled channel words (master clean error 27,308, own clean prompt 21,258, raw 752,732), figures and assertion counts.

.. code-block:: text

   netlist_sim: netlist: built in 258 s
   netlist_sim: netlist: workload ran 45.2 s, simulated 919us
   netlist_sim: netlist:   LATENCY PASS
   netlist_sim: netlist: bench output equals the reference run's, 32 lines
   netlist_sim: PASS

``make netlist-latency`` took 6 min 36 s on the copy, with both benches built, beside other runs.
``make netlist-latency-fault`` then passed in 1 min 51 s: all nine assertions failed on their late event on both views, and the netlist run failed against a copy of the RTL log with one changed word (``line 15 differs from the reference run``).
The release run's own figures are in ``release_1.1.1.rst``.

Release 1.0
-----------

On the release run's databases (``release_1.0.rst``, commit ``4ae0d2e``) both views were run again in the release clone:

* ``make netlist-latency-rtl``: the RTL workload ran in 2.9 s and passed.
* ``make netlist-latency-netlist NETLIST_SIM_JOBS=3``: the netlist workload ran out of the script's 3,600 s limit with no verdict, while the chip's sign-off and other runs loaded the machine.
* ``python3 scripts/netlist_sim.py netlist --jobs 3 --chip-netlist build/tlt_chip/final.v --tile-netlist build/tlt_channel/final.v --work build/netlist_sim/netlist --activity build/netlist_sim/netlist/workload.saif --timeout 5400``: the same run with a longer limit, which reused the bench built by the first and passed.

.. code-block:: text

   netlist_sim: /var/cache/chenille-tlt/release/build/tlt_chip/final.v: 5133628 bytes, written 2026-12-21 11:40, sha256 c75a38144073b890
   netlist_sim: /var/cache/chenille-tlt/release/build/tlt_channel/final.v: 643603 bytes, written 2026-12-21 09:39, sha256 d5184afd7ca827cb
   netlist_sim: 48 registers of the RTL bind found in the netlists, 1235 bits
   netlist_sim: netlist: workload ran 5161.1 s, simulated 919us
   netlist_sim: netlist:   FIGURE cycles_per_sample 4.000
   netlist_sim: netlist:   FIGURE rx_latency_cycles 5
   netlist_sim: netlist:   FIGURE steer_latency_cycles 18
   netlist_sim: netlist:   FIGURE tx_latency_cycles 5
   netlist_sim: netlist:   FIGURE cycles 128733
   netlist_sim: netlist:   LATENCY PASS
   netlist_sim: PASS

Both views gave the four figures of the plan, the same assertion counts as the runs below, and the same results of the cancelled channels (master clean error 27,308, own clean prompt 21,258), with the bench's own checks passing.
The netlist run took 86 minutes of simulation, against 36 minutes for the earlier netlist below on a less loaded machine.
The fault runs (``make netlist-latency-fault``) were not repeated on the release netlists.
The rest of this record is of the earlier final netlist of the fourth chip.

First netlist runs
------------------

The commands were::

   make netlist-latency
   make netlist-latency-netlist
   make netlist-latency-fault NETLIST_SIM_JOBS=3 \
     NETLIST_SIM_INPUTS="--chip-netlist build/netlist_sim/inputs/tlt_chip_final.v --tile-netlist build/netlist_sim/inputs/tlt_channel_final.v"

The RTL half of ``make netlist-latency`` passed, and its netlist half stopped on a defect of the netlist (see below).
Once the script worked around it, ``make netlist-latency-netlist`` ran the netlist half again.
The fault run was given copies of the same two netlists, because the chip was being rebuilt by another run meanwhile.

.. list-table:: Netlists simulated
   :header-rows: 1

   * - Netlist
     - Written
     - Size
     - SHA-256, first 16 digits
   * - ``build/tlt_chip/final.v``
     - 2026-12-21 06:44
     - 5,131,610 bytes
     - ``c090b92dd08f052c``
   * - ``build/tlt_channel/final.v``
     - 2026-12-21 07:00
     - 643,603 bytes
     - ``d5184afd7ca827cb``

Assertions
----------

Cycle 0 is the cycle in which the start register holds the item, as in the Specification page.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Start register in cycle 0
     - Expected cycle
     - Bound
     - Checked
   * - ``a_rx_marker``
     - FIFO output register with the epoch's last sample (``rx_valid``, ``rx_epoch``)
     - 5
     - 8
     - ``accumulator_last`` of every tile is high in cycle 5 and in no other cycle
   * - ``a_rx_accumulate``
     - FIFO output register with a valid sample
     - 5
     - 8
     - each tile's six accumulators hold their sums of cycle 4, or 0 after a restart, plus or minus the wiped-off sample, for one carrier sector. A raw channel's sample is taken from the FIFO output register, a clean channel's from the canceller output register in cycle 1
   * - ``a_rx_hold``
     - FIFO output register without a valid sample
     - 5
     - 8
     - no accumulator of any tile changes
   * - ``a_steer_change``
     - FIFO output register with the epoch's last sample
     - 18
     - 20
     - the transmit carrier frequency register changes only in cycle 18, or in the cycle after a ``TX_CARR_FCW`` write
   * - ``a_steer_loaded``
     - same
     - 18
     - 20
     - ``fcw_loaded`` is high only in cycle 18
   * - ``a_steer_update``
     - same, in an epoch whose update moved ``STEER_FREQ``
     - 18
     - 20
     - the register holds its final word from cycle 18 and not in cycle 17
   * - ``a_tx_i``
     - transmit carrier NCO phase register with a sample (``tx_phase`` 1)
     - 3 and 4
     - 5
     - the ``dac_data`` pins carry I, computed from the phase register, the Gold code state, ``TX_PRN`` and ``TX_AMPLITUDE``
   * - ``a_tx_q``
     - same
     - 5 and 6
     - 5
     - the pins carry Q
   * - ``a_tx_hold``
     - same
     - 3 and 5
     - 5
     - the pins change in no other cycle

Results
-------

Both runs passed, with every assertion, the bench's own checks and the four figures equal to the plan's.
The two views gave the same assertion counts, and the same results of the cancelled channels (master clean error 27,308, own clean prompt 21,258).
The netlist stores a register that resets to 1 inverted, and the bind inverts it back. The transmit checks read such bits of ``TX_AMPLITUDE`` and of the Gold code, and they pass only with that inversion.
``make netlist-latency-netlist`` took 42 minutes, of which 6 were the build, with a load average of about 11 on the machine's 15 cores.

.. code-block:: text

   netlist_sim: /work/main/build/tlt_chip/final.v: 9 instances renamed that had the name of a net, such as clk_tiles_1385_delay_0
   netlist_sim: 48 registers of the RTL bind found in the netlists, 1235 bits
   netlist_sim: netlist: built in 357 s
   netlist_sim: netlist: workload ran 2155.4 s, simulated 919us
   netlist_sim: netlist:   FIGURE rx_latency_cycles 5
   netlist_sim: netlist:   FIGURE steer_latency_cycles 18
   netlist_sim: netlist:   FIGURE tx_latency_cycles 5
   netlist_sim: netlist:   LATENCY a_rx_accumulate cycle 5 (plan 5, bound 8): 160116 checks, 106734 events
   netlist_sim: netlist:   LATENCY PASS
   netlist_sim: netlist: activity in /work/main/build/netlist_sim/netlist/workload.saif, 14.2 MB

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - RTL
     - Netlist
   * - ``cycles_per_sample``
     - 4
     - 4.000
     - 4.000
   * - ``rx_latency_cycles``
     - 5
     - 5
     - 5
   * - ``steer_latency_cycles``
     - 18
     - 18
     - 18
   * - ``tx_latency_cycles``
     - 5
     - 5
     - 5
   * - ``cycles``
     -
     - 128,733
     - 128,733
   * - build
     -
     - 80 s
     - 357 s (125 s to verilate)
   * - workload run
     -
     - 1.9 s
     - 2,155 s, writing the activity
   * - simulated
     -
     - 919.2 us
     - 919.2 us

.. list-table:: Assertion counts, the same in both views
   :header-rows: 1

   * - Assertion
     - Checks
     - Events
   * - ``a_rx_marker``
     - 128,646 cycles
     - 26 epoch ends
   * - ``a_rx_accumulate``
     - 160,116 (26,686 samples, 6 tiles)
     - 106,734 nonzero samples on an enabled channel
   * - ``a_rx_hold``
     - 101,960 cycles
     - 26,686 cycles with a new accumulator value
   * - ``a_steer_change``
     - 3
     - 3 new words
   * - ``a_steer_loaded``
     - 3
     - 3
   * - ``a_steer_update``
     - 26 epoch ends
     - 3 updates
   * - ``a_tx_i``
     - 64,323
     - 52,718 nonzero I
   * - ``a_tx_q``
     - 64,323
     - 51,985 nonzero Q
   * - ``a_tx_hold``
     - 52,080 changes of ``dac_data``
     - 52,080

The netlist run wrote the chip's switching activity over the whole run, 0 to 919.2 us, to ``build/netlist_sim/netlist/workload.saif`` (14.2 MB).

Each assertion late by one cycle
--------------------------------

``make netlist-latency-fault`` runs the workload once for each assertion with ``+latency_shift=NAME``, which moves that assertion's expected cycle one later, and expects the run to stop on that assertion.
All nine did so on both views.
The RTL runs took 0.3 to 2.5 s each, and the netlist runs, three at a time, took 34 minutes together.

.. list-table::
   :header-rows: 1

   * - Assertion
     - First failure, RTL and netlist alike
     - Netlist run
   * - ``a_rx_marker``
     - tile 0 accumulator_last is 1, and 6 cycles earlier the FIFO output register held no epoch end
     - 336 s
   * - ``a_rx_accumulate``
     - tile 0 accumulators do not hold sample (96, 48) 6 cycles after the FIFO output register
     - 282 s
   * - ``a_rx_hold``
     - an accumulator changed, and 6 cycles earlier the FIFO output register held no valid sample
     - 282 s
   * - ``a_steer_change``
     - the carrier frequency register changed to 00031145, and 19 cycles earlier was no epoch end
     - 1,440 s
   * - ``a_steer_loaded``
     - fcw_loaded is high, and 19 cycles earlier was no epoch end
     - 1,430 s
   * - ``a_steer_update``
     - the carrier frequency register did not take 00031145 exactly 19 cycles after the epoch end
     - 1,442 s
   * - ``a_tx_i``
     - dac_data is 0, expected I -254 of the sample in the NCO phase register 5 cycles earlier
     - 240 s
   * - ``a_tx_q``
     - dac_data is -254, expected Q 0 of the sample in the NCO phase register 7 cycles earlier
     - 246 s
   * - ``a_tx_hold``
     - dac_data changed, and neither 4 nor 6 cycles earlier did the NCO phase register take a sample
     - 281 s

An assertion that sees no event fails the run too. The RTL bench with the checker, run as ``+test=spi``, which has no steering update and no nonzero received sample, passed its own checks and ended with ``LATENCY FAIL: 6 assertions saw no event``, which ``scripts/netlist_sim.py`` counts as a failure, as it does a figure that is missing or differs from the plan's.

The first draft of ``a_tx_i`` and ``a_tx_q`` checked the pins in cycles 3 and 5 alone, and passed when moved one cycle late, because the DAC register holds each word for two cycles.
They now check both cycles of each word.

Netlist simulation
------------------

The netlists run in Verilator 5.046 with the kit's cell models, the kit's SRAM models and pad models with directed pins, as in ``tests/run_bench.sh``.
The first three rows below ran on the earlier final netlist of 01:03, the first two without the checker.

.. list-table::
   :header-rows: 1

   * - Cell models
     - Workload
     - Cancelled channels of epoch 8
     - Run time
   * - the kit's, as they stand
     - failed: ``dac_clk rose first at clk edge 0 after rst_n, expected 3``, then the watchdog at 5 ms
     - none
     - 1,171 s to the watchdog
   * - timing checks removed, delayed pins tied to their ports
     - passed
     - master clean error 25,588, own clean prompt 13,970
     - 288 s
   * - also 0.1 ns clock-to-output on every storage cell, activity written
     - passed
     - 27,308 and 21,258, as on the RTL
     - 3,140 s
   * - the same, on the final netlist of 06:44
     - passed
     - 27,308 and 21,258
     - 2,155 s

With the kit's models as they stand, the netlist's ``dac_clk`` never rose and ``pps`` stayed low after reset, although the RTL runs with the same models for its clock gates.
The kit's storage cells take clock and data through the delayed pins of ``$setuphold``. With those pins tied to their ports the netlist ran, so ``scripts/netlist_sim.py`` writes a copy of the models without the timing blocks and with every delayed pin tied.
Why Verilator failed on the models as they stand was not found.

In zero delay the bench still passed, because the cancelled channels are held to the scenario's limits only, but their words differed from the RTL's.
A register or an SRAM behind more clock buffers can take its neighbour's new value at the same edge in zero delay, and with the clock-to-output delay that ``scripts/scan_shift.py`` also uses, both views agree.
Which element raced was not found.
The delay slows the netlist from 3.2 us of simulated time a second to about 0.55, and writing the activity to about 0.43.

Verilator 5.046 stopped with ``Internal Error: ../V3Localize.cpp:210: AstVarRef not under function`` on the netlist bench when it was given a job count (``-j``, ``--build-jobs``), and again when the bench itself was traced.
The script therefore verilates with one thread and compiles with ``make -j``, and traces the chip alone (``tracing_off`` for the bench files).

The final netlist of 06:44 has nine clock delay buffers whose instance names equal their output nets (``clk_tiles_1385_delay_0``), which Verilog does not allow, and Verilator rejected it (``Found definition of 'clk_tiles_1801_delay_1' as a CELL but expected a variable``).
The script renames such an instance in its own copy of the netlist and says so.
The flow should give these buffers names of their own, as it does for the ``_buffer`` cells.

What was not checked
--------------------

* Channels 4 and 5 stay disabled in the workload, so their accumulators take only zero samples. For them ``a_rx_accumulate`` and ``a_rx_hold`` check that nothing changes, and only ``a_rx_marker`` sees an event in cycle 5.
* ``a_rx_accumulate`` accepts any of the 16 carrier sectors and either chip sign for each of early, prompt and late, because the checker does not follow the tile's NCOs. A fault that picks the wrong sector in the right cycle passes it, and is left to the bench's bit-exact dump words.
* The clean sample is followed from the canceller output register in cycle 1. The step from the FIFO output register to that register is checked on the raw sample only.
* The workload enables the steering loop for its last epochs only, so the three steering assertions saw 3 updates. Held epochs were not run with the checker.
* The checks pause while ``test_mode`` is high, and the workload never sets it.
* The pads have no delay in either view, and the netlist run has no wire or cell delay other than the 0.1 ns at each storage cell. The pin timing is left to sign-off's timing checks.
* The netlist ran once, from a start state of zeros. Sign-off's ``gatesim`` check, which starts from random states, does not run these assertions.
* The checker reads registers inside the chip, which sign-off's bench runs must not do, so it is not in ``designs/tlt_chip.json``. Sign-off's bench, gate-level and mutant runs are unchanged and do not include it.
* Up to release 1.1 the activity covered the whole run, including the 146 us of reset and setup before the stream starts. The netlist run writes none since release 1.1.1.
* The bench's workload passed on a netlist simulation whose cancelled channels differed from the RTL's, so it does not catch such a difference. Since release 1.1.1 the netlist run compares its whole bench output with the RTL run's.

Sign-off's own bench check was run afterwards as ``signoff run signoff/tlt_chip.toml --only design,bench -j 4 --out build/signoff/tlt_chip.bench_lat``, and design and bench passed (15 of 15 items in 30 s), as before.
