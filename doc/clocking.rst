Clocking
========

The chip has three clock inputs and one forwarded clock.
The core and the six tiles run on ``clk``.
The ADC's clock comes with its data, and it shares the core clock's reference but not its phase, so it is treated as asynchronous.
The SPI clock is asynchronous too, and the DAC clock is made from ``clk``.
The chip works in two modes, ``func`` and ``shift``, and every constraint file uses the clock names below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period in ``func``
     - Period in ``shift``
     - Registers
   * - ``clk``
     - pad ``clk`` (S1)
     - 7.14 ns (140 MHz)
     - 40 ns (25 MHz)
     - every core and tile register, the port registers and the six SRAMs
   * - ``adc_clk``
     - pad ``adc_clk`` (S2), asynchronous to ``clk``
     - 28.57 ns
     - replaced by ``clk``
     - capture register, FIFO write side and its reset synchronizer
   * - ``spi_sclk``
     - pad ``spi_sclk`` (N1), asynchronous
     - 100 ns
     - replaced by ``clk``
     - SPI frame logic
   * - ``dac_clk``
     - generated, ``clk`` divided by 4, at the output port ``dac_clk``
     - 28.57 ns
     - not used
     - none inside the chip

Core clock tree
---------------

The ``clk`` pad stands first from the southwest corner on the south side, where the package fixes it.
A trunk runs from the pad to two taps at the centre of the tile array.
From the register tap an H-tree spreads to the four quadrants of the core and reaches every top register that has no clock gate, the SRAMs' clock pins among them.
The other tap feeds the top's 44 clock gates through two levels of buffers placed by the flow, in groups of at most four by place, and the tree builder builds a tree of its own below each gate.
Each tile has its own tree, which the top counts in its balance through the tile's timing view.
The trunk ends at the tile array because the tiles hold about half of the chip's cells.

The gates' feed is shallow, so a gated register would otherwise be clocked before the ungated ones, by an amount that follows its bank's spread.
The flow therefore delays each gate at its clock pin, a buffer at a time, until its latest register is clocked within one buffer's delay of the latest ungated register, first on the placement's estimate and again on the global routes.
The gates' clock pins are clocked about 0.6 ns before their registers, and each gate's enable must meet setup against that earlier edge.
A register that the builder hangs straight on a branch net more than 600 um from the net's driver gets a buffer of its own beside it, and so does one on a branch net whose clock pin sees more than 100 ps of slew at the slow corner on the placement's estimate.
A leaf net over that slew takes the largest buffer as its driver instead, which keeps its registers' level.
The tree is built without the tree builder's dummy loads, since the balance above evens the branches.
The balance on global routes reads estimates, and a few pins at either end of the spread come out of it late or early once the wires are extracted.
The ECO therefore trims the extremes on the extracted wires at the slow corner: an SRAM clocked later than the latest register takes its own clock buffer's input from one level nearer the tap, and registers clocked more than 0.55 ns before the latest register take one buffer ahead of their clock pins.
It leaves the ADC and SPI trees' registers out of that count, since the functional mode clocks them apart; but in the shift mode the core clock reaches them through their test multiplexers, so where a tree's earliest register is then clocked more than 0.55 ns before the latest register, one more buffer goes ahead of its multiplexer's test input, which the functional mode never uses.

.. list-table:: Insertion delay budget at the slow corner
   :header-rows: 1

   * - Segment
     - Budget
   * - ``clk`` pad
     - 0.6 ns
   * - trunk, pad to the tile array's centre
     - 1.1 ns
   * - H-tree
     - 0.8 ns
   * - leaves, including a tile's own tree
     - 0.6 ns
   * - total
     - 3.1 ns

The limit is 3.5 ns from the pad, so the budget keeps 0.4 ns in reserve.
The skew limit is 0.6 ns over every ``clk`` register of both levels.
Both figures are measured flat, over the chip with every tile in it, at the slow corner by the project's own skew script.

Port registers
~~~~~~~~~~~~~~

Every ``clk`` register that drives an output port is in ``tlt_port_regs``: the DAC data, the ``dac_clk`` divider, ``fe_gain``, ``pps``, ``lock`` and ``irq``.
They are placed on one leaf group at the east edge, next to the DAC pads.
Sign-off holds the clock arrival of every port register to within 300 ps of the group's mean at every corner, and the skew script reports the same spread.
The slow outputs' pads stand at the east end of the north side, so their registers can share the group.

Clock gates
~~~~~~~~~~~

Every top register bank that mostly holds takes its clock from a ``tlt_clock_gate`` whose enable is the bank's load enable, in place of the hold multiplexer that it had.
Five banks that used to load in every cycle take a load enable on their data bits alone, and their valid bits stay ungated.
Each gate is open while the core reset is asserted and while ``scan_en`` is 1, so that the chains shift through every gated register.
The reset term lets a simulation that starts with ``rst_n`` low clock every register into its reset value: without it, the banks behind closed gates see no edge and no falling reset, and the locked bench and the canceller's bench fail.
Unlike the tile's, the top's gates are not held open for the first edge after the reset's release, because several top banks would load there.
The table gives each gate under ``u_core``, its load enable in the RTL's names, and the registers behind it in the synthesized netlist.
The port registers, the ADC and SPI domains, synchronizers, counters, pipelines and banks of a few bits have no gate.
The run record ``runs/power_1.2.rst`` gives the measurement that chose the banks.

.. list-table:: Clock gates of the top level
   :header-rows: 1

   * - Gate
     - Load enable
     - Registers
   * - ``u_canceller.u_deltas_gate``
     - ``rx_valid | slot_stage[3]``
     - 27
   * - ``u_canceller.u_estimate_gate``
     - ``hand_on``
     - 18
   * - ``u_canceller.u_reference_gate``
     - ``slot_stage[0]``
     - 64
   * - ``u_canceller.u_replica.g_side[0].g_bank[0].u_bank.u_read_data_gate``
     - ``read_done``
     - 32
   * - ``u_canceller.u_replica.g_side[0].g_bank[1].u_bank.u_read_data_gate``
     - ``read_done``
     - 32
   * - ``u_canceller.u_replica.g_side[1].g_bank[0].u_bank.u_read_data_gate``
     - ``read_done``
     - 32
   * - ``u_canceller.u_replica.g_side[1].g_bank[1].u_bank.u_read_data_gate``
     - ``read_done``
     - 32
   * - ``u_canceller.u_replica.u_read_station_gate``
     - ``request_valid``
     - 22
   * - ``u_canceller.u_replica.u_request_gate``
     - ``rep_wr_valid``
     - 51
   * - ``u_canceller.u_replica.u_written_gate``
     - ``(rep_wr_valid & (written != 12'hFFF))``
     - 12
   * - ``u_canceller.u_sample_gate``
     - ``rx_valid``
     - 65
   * - ``u_canceller.u_window_gate``
     - ``ref_valid``
     - 68
   * - ``u_collector.u_bank0.u_read_data_gate``
     - ``read_done``
     - 64
   * - ``u_collector.u_bank1.u_read_data_gate``
     - ``read_done``
     - 64
   * - ``u_collector.u_code_master_gate``
     - ``master_hit``
     - 40
   * - ``u_collector.u_code_own_gate``
     - ``own_hit``
     - 40
   * - ``u_collector.u_write_port_gate``
     - ``write_now``
     - 72
   * - ``u_regs.u_configuration_gate``
     - ``write_core``
     - 227
   * - ``u_regs.u_read_data_gate``
     - ``read_now | (result_wait & result_rd_ack)``
     - 33
   * - ``u_regs.u_request_hold_gate``
     - ``new_request``
     - 48
   * - ``u_regs.u_rx_latency_gate``
     - ``prm_seen``
     - 16
   * - ``u_regs.u_rx_stamp_gate``
     - ``rx_epoch``
     - 16
   * - ``u_regs.u_steer_latency_gate``
     - ``fcw_loaded``
     - 16
   * - ``u_regs.u_tx_latency_gate``
     - ``dac_mark``
     - 16
   * - ``u_regs.u_tx_stamp_gate``
     - ``code_period_start``
     - 16
   * - ``u_rx.u_epoch.u_count_gate``
     - ``!run | take``
     - 16
   * - ``u_rx.u_epoch.u_length_gate``
     - ``!run | (take & last)``
     - 16
   * - ``u_rx.u_epoch.u_totals_gate``
     - ``rx_epoch``
     - 52
   * - ``u_rx.u_gain.u_accumulators_gate``
     - ``sample_valid | !run``
     - 40
   * - ``u_rx.u_gain.u_latched_gate``
     - ``(sample_valid & epoch_end)``
     - 40
   * - ``u_rx.u_output_gate``
     - ``read``
     - 16
   * - ``u_steering.u_carrier_frequency_gate``
     - ``filter_second``
     - 32
   * - ``u_steering.u_code_difference_gate``
     - ``code_valid``
     - 29
   * - ``u_steering.u_code_frequency_gate``
     - ``(code_step & !held)``
     - 28
   * - ``u_steering.u_cordic.u_iteration_gate``
     - ``load | busy``
     - 71
   * - ``u_steering.u_input_gate``
     - ``(|prm_valid)``
     - 96
   * - ``u_steering.u_integrator_gate``
     - ``(cordic_done & !held)``
     - 32
   * - ``u_steering.u_phase_gate``
     - ``cordic_done``
     - 22
   * - ``u_steering.u_product_gate``
     - ``prm_seen``
     - 200
   * - ``u_tx.u_gold_gate``
     - ``chip_step``
     - 30
   * - ``u_tx.u_nco_gate``
     - ``(sample_end & sample_enable)``
     - 65
   * - ``u_tx.u_output_gate``
     - ``(tx_phase == 2'd2)``
     - 21
   * - ``u_tx.u_period_count_gate``
     - ``period_end``
     - 10
   * - ``u_tx.u_replica_write_gate``
     - ``(tx_phase == 2'd3)``
     - 20

Other trees
~~~~~~~~~~~

``adc_clk`` has a short tree of its own from the S2 pad, through the southwest keep-out and the test-mode clock multiplexer, to the capture register, the FIFO write side and the ADC-domain reset synchronizer in the west band.
Keep it short, because the ADC data are valid only from 2 ns after the edge.
The data pads and the clock pad are the same cell, so their delays cancel, and the clock tree's delay after its pad comes straight out of those 2 ns.

``spi_sclk`` has a tree of its own in the SPI block at the west end of the north edge.
Its port budgets leave more than half of the 100 ns period, so it needs no balancing with ``clk``.

DAC clock
---------

The transmit generator has a free-running 2-bit phase counter that divides ``clk`` by four.
Only ``rst_n`` resets it.
An ADC-domain reset or a FIFO restart therefore never disturbs ``dac_clk`` and never swaps I and Q.

The DAC data register changes to I on phase 0 and to Q on phase 2.
The divider in ``tlt_port_regs`` is a rising-edge register that is high in phases 1 and 2, so it rises at the start of phase 1 and falls at the start of phase 3.
A delay line of four kit delay cells (``tlt_delay_line``) sits between the divider and the ``dac_clk`` pad.
Each ``dac_clk`` edge then reaches the pin 9.2 ns to 9.9 ns after the data change at the slow corner and 7.8 ns to 8.5 ns after it at the fast corner.
Against the DAC's 6 ns setup and 2 ns hold, the Liberty estimate with 5% OCV and the clock uncertainty leaves 2.27 ns of setup and 1.63 ns of hold at the slow corner, and 1.24 ns of setup and 3.32 ns of hold at the fast corner.
The plan's 2 ns at the fast corner is not reached with any number of cells, because each added cell costs about 0.6 ns of slow-corner hold for 0.24 ns of fast-corner setup.
The derivation is in the specification's section on DAC output timing, and sign-off timing on the extracted layout gives the real figures.
The budget uses each pad's own rise and fall delays at 10 pF.

The divider runs on the rising edge because the ``clk`` pad's fall delay is about 0.64 ns longer than its rise at the slow corner, and that alone would spend the skew limit.

The data and the divider registers are clocked on every ``clk`` edge, but the data change only on phases 0 and 2.
The constraints therefore pair each data launch with the next ``dac_clk`` edge through a multicycle path, and the launches of phases 1 and 3 are not timed against the DAC.
The multicycle path holds only if the data never change on phases 1 and 3 and the divider never changes on phases 0 and 2.
Assertions in ``tlt_port_regs`` check both rules in every cycle of every testbench run, and the testbench's DAC phase monitor checks the same at the pins.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Reaches
     - Asserted
     - Released
   * - ``rst_n``
     - every register but the SPI frame logic, including the transmit phase counter and the ``dac_clk`` divider
     - asynchronously
     - through a two-stage synchronizer in each of the ``clk`` and ``adc_clk`` domains, on the second or third rising edge of that clock after ``rst_n`` rises
   * - ``spi_cs_n`` high
     - the SPI frame logic only
     - asynchronously
     - when ``spi_cs_n`` falls, timed by recovery and removal against ``spi_sclk``
   * - ADC-domain reset sequence
     - the ``adc_clk`` domain only
     - asynchronously, from a core register
     - through the ``adc_clk`` domain's synchronizer

The tiles take the core's synchronized reset at their ``rst_n`` port.

``rst_n`` does not reach the ``spi_sclk`` domain.
``spi_sclk`` runs only during frames, so a synchronizer on it would release on the second edge of the first frame and lose its first two bits.
The core ignores SPI requests while it is in reset, and for the rest of any frame that began then.

Writing 1 to ``CTRL.adc_reset`` resets the ADC domain alone while the core runs on.
The core stops the slot and holds the FIFO read pointer, asserts the reset, waits until the synchronized write pointer has read zero in two cycles in a row, zeroes the read pointer, releases the reset and restarts the slot once the FIFO is half full.
The Specification page gives the sequence cycle by cycle under Receive interface, ADC-domain reset.

Test mode
---------

With ``test_mode`` at 1 the chip is clocked for scan:

* Test-mode clock multiplexers (``tlt_clock_mux``) put the ``adc_clk`` and ``spi_sclk`` registers on ``clk``, so every scan register shifts on one clock.
  Each multiplexer's ``clk`` input hangs two levels below the centre tap, where the core's registers hang about twelve, so the flow delays that input with ``sg13g2_buf_4`` buffers beside the multiplexer until its tree's middle arrival meets the core tree's at the slow corner (``flow/chip_shift_clock.tcl``). The functional mode never uses this input.
* Every synchronizer is bypassed and takes its output from its first stage, and the reset synchronizers pass ``rst_n`` straight through.
* Only ``rst_n`` drives reset pins. Neither ``spi_cs_n`` nor the ADC-domain reset register can reach one, so a scan register can't reset a domain while it shifts.

The Scan page gives the chains and the shift mode.

.. list-table:: Shift-mode ``clk`` arrivals at clock tree synthesis, estimated from placement, in the ``scan-stitch`` development build
   :header-rows: 1

   * - Tree
     - Pins
     - Slow, ns
     - Fast, ns
   * - core, with the tiles' registers and the SRAM clock pins
     - 2,901
     - 2.400 to 3.205
     - 0.948 to 1.183
   * - ``adc_clk`` multiplexer, 4 delay buffers
     - 155
     - 2.775 to 2.786
     - 1.033 to 1.036
   * - ``spi_sclk`` multiplexer, 3 delay buffers
     - 62
     - 2.762 to 2.811
     - 1.024 to 1.040

Before the delay the multiplexed registers saw the edge up to 1.02 ns (slow) and 0.44 ns (fast) ahead of the core tree's on the routed release 1.1.1 chip.
The skew script measures the shift mode's spread on the routed chip at every corner against the same 0.6 ns as the functional mode.
On the release 1.2 chip it is 0.461, 0.294 and 0.202 ns at the slow, typical and fast corners over 8,318 clock pins, with the ADC tree at 2.761 to 2.780 ns, the SPI tree at 2.772 to 2.838 ns and the core tree at 2.785 to 3.222 ns at the slow corner (``release_1.2.rst``).

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
     - Bound
   * - ``adc_clk``
     - ``clk``
     - FIFO write pointer, 4-bit Gray
     - synchronizer, two stages per bit
     - the core sees a write 2 to 3 ``clk`` cycles after it
   * - ``adc_clk``
     - ``clk``
     - FIFO words, 16 bits
     - qualified by the synchronized write pointer
     - a word is read only while the level shows it, at least two ``clk`` cycles after it was written
   * - ``clk``
     - ``adc_clk``
     - ADC-domain reset
     - reset, released through the ``adc_clk`` synchronizer
     - released on the second or third ``adc_clk`` edge
   * - pad ``rst_n``
     - ``clk``, ``adc_clk``
     - chip reset
     - reset, released through each domain's synchronizer
     - released on the second or third edge of each clock
   * - pad ``spi_cs_n``
     - ``spi_sclk``
     - frame reset
     - reset, recovery and removal against ``spi_sclk``
     - the ``spi_cs_n`` port budget
   * - pad ``spi_cs_n``
     - ``clk``
     - frame active (``spi_cs_n``)
     - synchronizer
     - 2 to 3 ``clk`` cycles
   * - ``spi_sclk``
     - ``clk``
     - request toggle
     - synchronizer
     - 2 to 3 ``clk`` cycles
   * - ``spi_sclk``
     - ``clk``
     - request write flag, address (15 bits) and write data (32 bits)
     - qualified by the request toggle, and carried out only if the frame is still active three cycles after capture
     - stable from the toggle for at least 8 ``spi_sclk`` periods (800 ns at 10 MHz)
   * - ``spi_sclk``
     - ``clk``
     - late read
     - synchronizer
     - sets ``STATUS.spi_late`` 2 to 3 ``clk`` cycles later
   * - ``clk``
     - ``spi_sclk``
     - read acknowledge toggle
     - synchronizer
     - two ``spi_sclk`` edges
   * - ``clk``
     - ``spi_sclk``
     - read data, 32 bits
     - qualified by the read acknowledge toggle
     - must arrive within the 8-bit turnaround (800 ns at 10 MHz), or the word reads as ``0xDEADDEAD``
   * - pads ``test_mode``, ``scan_en``
     - every domain
     - test controls
     - static, held in each mode
     - changed only between modes
