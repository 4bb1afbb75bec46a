Integration
===========

Chenille-TLT is delivered as a complete die of 2,721.6 um square, with its pad ring, seal ring and metal fill.
You mount it beside its ADC, its DAC and a host processor.
The ADC sends samples with its own clock, the chip sends the DAC a clock that it divides from its core clock, and the host runs everything through the SPI port.
This page gives what the board and the package see of the chip.
The register map, the frame layout bit by bit and the full pad table are in the Interface page.

Release 1.2 (commit ``84a3699``) carries the RTL of release 1.1 with a new scan stitch and shift-mode clock, and its run record is ``release_1.2.rst``.
The figures on this page come from that release's final databases and sign-off reports unless a table names another record.

Pads and supplies
-----------------

The die has 16 pads on each side, 42 signal pads and 22 supply pads in all.
Every pad is a kit I/O cell with a bond pad of 70 x 70 um outside it.
The bond pads stand on a pitch of 127 um with their centres 105 um inside the die edge (105.6 um on the north and east sides).
Pads are numbered from the west end of the south and north sides and from the south end of the west and east sides, and the centre of bond pad n lies 407 + 127 (n - 1) um from that end.
The hand-off pad list gives each bond pad's centre, cell, signal, direction and drive, written from the routed database and checked against the Interface page's pad table.

.. list-table:: Pads by side, in bond order (``release_1.2.rst``)
   :header-rows: 1

   * - Side
     - Signal pads
     - Supply pads
   * - South
     - S1 ``clk``, S2 ``adc_clk``, S3 ``rst_n``, S4 ``test_mode``, S5 ``scan_en``
     - ``VDD`` at S6, S10, S12 and S16, ``VSS`` at S7, S11 and S13, ``IOVDD`` at S8 and S14, ``IOVSS`` at S9 and S15
   * - West
     - W1 to W8 ``adc_i[0]`` to ``adc_i[7]``, W9 to W16 ``adc_q[0]`` to ``adc_q[7]``
     - none
   * - East
     - E3 to E7 ``dac_data[0]`` to ``dac_data[4]``, E9 ``dac_clk``, E11 to E15 ``dac_data[5]`` to ``dac_data[9]``
     - ``VDD`` at E1, ``VSS`` at E2, ``IOVDD`` at E8 and E16, ``IOVSS`` at E10
   * - North
     - N1 ``spi_sclk``, N2 ``spi_cs_n``, N3 ``spi_mosi``, N4 ``spi_miso``, N11 to N13 ``fe_gain[0]`` to ``fe_gain[2]``, N14 ``pps``, N15 ``lock``, N16 ``irq``
     - ``VDD`` at N5 and N9, ``VSS`` at N6 and N10, ``IOVDD`` at N7, ``IOVSS`` at N8

The core runs from ``VDD`` at 1.2 V and the pad ring from ``IOVDD`` at 3.3 V, each with its own ground.
Timing is signed off at three corners: slow (1.08 V on ``VDD``, 3.0 V on ``IOVDD``, 125 C), typical (1.2 V, 3.3 V, 25 C) and fast (1.32 V, 3.6 V, -40 C).
Every supply pad of a kind must be bonded, because the IR drop figures below assume each of them as a source.

The DAC data and ``dac_clk`` leave through 16 mA output cells (``sg13g2_IOPadOut16mA``), and ``spi_miso``, ``fe_gain``, ``pps``, ``lock`` and ``irq`` through 4 mA cells (``sg13g2_IOPadOut4mA``).
Every output is timed into a board load of 10 pF, the largest that the board may present, and every input as driven by a source as strong as the kit's ``sg13g2_buf_4``.
A load of 10 pF lies beyond the kit's own slew and capacitance limits for these cells (1.2 ns, and 0.66 pF to 6.5 pF by cell and corner), though inside their delay tables, so sign-off holds the pad pins to the tables' range.
The board therefore sees slow edges.

.. list-table:: Output transition at 10 pF, from sign-off (``release_1.2.rst``)
   :header-rows: 1

   * - Output cell
     - Slow
     - Typical
     - Fast
   * - 16 mA (``dac_data``, ``dac_clk``)
     - 3.75 ns
     - 2.45 ns
     - 1.73 ns
   * - 4 mA (``spi_miso`` and the status outputs)
     - 14.17 ns
     - 9.19 ns
     - 6.43 ns

Clocks
------

The chip takes three clocks and forwards one.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Frequency
     - Use
   * - ``clk``
     - S1
     - 140 MHz (7.14 ns)
     - core and tiles, at 25 MHz in scan shift
   * - ``adc_clk``
     - S2
     - 35 MHz (28.57 ns)
     - ADC sample capture, source-synchronous with ``adc_i`` and ``adc_q``
   * - ``spi_sclk``
     - N1
     - up to 10 MHz
     - SPI frame logic, running only during frames
   * - ``dac_clk``
     - E9, output
     - 35 MHz, ``clk`` divided by 4
     - forwarded with ``dac_data``

``adc_clk`` must come from the same reference as ``clk``, because the receive FIFO only keeps its fill level while the two frequencies stay in the ratio 1 to 4.
Its phase is free, and the chip treats it as asynchronous.
``spi_sclk`` is asynchronous to both.
``dac_clk`` is a register in the core that toggles once every two ``clk`` cycles, followed by a line of four delay cells and its pad.
It runs whenever ``clk`` runs and the chip is out of reset, whether or not the transmitter is enabled.

Timing at the pins
~~~~~~~~~~~~~~~~~~

The budgets below are those of the specification, at the pins, with 10 pF on every output.

.. list-table::
   :header-rows: 1

   * - Interface
     - Reference
     - What the chip needs or gives
   * - ADC, ``adc_i`` and ``adc_q``
     - rising edge of ``adc_clk``
     - The ADC may change its data from 2 ns to 14 ns after a rising edge, and the chip captures it at the next rising edge.
   * - DAC, ``dac_data``
     - each edge of ``dac_clk``
     - I is valid around the rising edge and Q around the falling edge, at least 6 ns before the edge and 2 ns after it.
   * - SPI inputs, ``spi_mosi`` and ``spi_cs_n``
     - rising edge of ``spi_sclk``
     - The host may change them from 0 ns to 45 ns after a rising edge, and the chip samples them at the next rising edge.
   * - SPI output, ``spi_miso``
     - rising edge of ``spi_sclk``
     - The chip changes it from 0 ns to 55 ns after a rising edge, so it is valid from 45 ns before the next rising edge, where the host samples it.
   * - ``fe_gain``, ``pps``, ``lock``, ``irq``
     - none
     - Launched from registers on ``clk`` and read by the board, with no budget. They are not timed, and their delay is given below.
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - none
     - ``rst_n`` is asynchronous. ``test_mode`` and ``scan_en`` are held in each mode.

Sign-off met every one of these budgets, with 5% OCV. The margins below are the worst slacks from or to each interface's ports in the flow's timing session on the final database (``flow/chip_sta.tcl`` with the final SPEFs), whose worst slacks equal sign-off's within 0.5 ps; the DAC rows equal sign-off's output checks.
Each margin is the slack against the budget, so the DAC data, for instance, is valid 6.77 ns before each ``dac_clk`` edge at the typical corner.
``spi_cs_n`` resets the SPI frame logic, so its budget is checked as recovery and removal.

.. list-table:: Margins at the pins (``release_1.2.rst``)
   :header-rows: 1

   * - Interface
     - Check
     - Slow
     - Typical
     - Fast
   * - ADC
     - setup
     - 13.70 ns
     - 13.94 ns
     - 14.09 ns
   * - ADC
     - hold
     - 1.11 ns
     - 1.42 ns
     - 1.61 ns
   * - DAC
     - setup
     - 0.80 ns
     - 0.75 ns
     - 0.82 ns
   * - DAC
     - hold
     - 1.62 ns
     - 2.72 ns
     - 3.38 ns
   * - ``spi_mosi``
     - setup
     - 52.21 ns
     - 53.20 ns
     - 53.74 ns
   * - ``spi_mosi``
     - hold
     - 0.70 ns
     - 0.41 ns
     - 0.26 ns
   * - ``spi_cs_n``
     - recovery or setup
     - 50.23 ns
     - 52.05 ns
     - 53.12 ns
   * - ``spi_cs_n``
     - removal or hold
     - 1.34 ns
     - 0.79 ns
     - 0.45 ns
   * - ``spi_miso``
     - setup
     - 43.02 ns
     - 47.46 ns
     - 49.82 ns
   * - ``spi_miso``
     - hold
     - 10.15 ns
     - 6.14 ns
     - 4.17 ns

A host that changes ``spi_mosi`` and ``spi_cs_n`` on the falling edge of ``spi_sclk``, as mode 0 masters usually do, changes them 50 ns after the rising edge at 10 MHz.
That is 5 ns beyond the budget, and well inside the margins of at least 50 ns that sign-off found for both inputs.
``spi_miso`` changes from about 4 ns (fast) to about 12 ns (slow) after the rising edge at its pin.

Delay of the status outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification gives ``fe_gain``, ``pps``, ``lock`` and ``irq`` no timing budget, and sign-off leaves them untimed.
The board still needs the delay of ``pps`` to calibrate the station's time mark, which is its rising edge, so the table below gives the delay of every status output.
Each figure runs from the rising ``clk`` edge that loads the output's port register, at 50% on the ``clk`` pin, to 50% of the output's edge at its pin.
The transition runs from 10% to 90% at the pin, as the pad's Liberty measures it.

``make output-delay`` measured these figures on the extracted chip: the final netlist with the parasitics of each corner (maximum RC at the slow corner, nominal at the typical one and minimum at the fast one), each tile by its timing view, 10 pF on every output, and the clock propagated from the ``clk`` pin, which is driven as the functional constraints drive it.
No OCV derate is applied, because the figures serve calibration and are not a bound.
Each figure is that of the latest path, and the earliest path is at most 0.06 ns shorter.
The transitions equal sign-off's slews at the same pad pins, which the target checks.

.. list-table:: Delay from the ``clk`` pin to each status output, rising and falling, at 10 pF (``release_1.2.rst``)
   :header-rows: 1

   * - Output
     - Slow
     - Typical
     - Fast
   * - ``pps``
     - 12.319 and 12.176 ns
     - 7.753 and 7.476 ns
     - 5.341 and 5.153 ns
   * - ``lock``
     - 12.343 and 12.206 ns
     - 7.765 and 7.492 ns
     - 5.346 and 5.164 ns
   * - ``irq``
     - 12.412 and 12.258 ns
     - 7.799 and 7.514 ns
     - 5.360 and 5.171 ns
   * - ``fe_gain[0]``
     - 12.294 and 12.136 ns
     - 7.768 and 7.478 ns
     - 5.369 and 5.169 ns
   * - ``fe_gain[1]``
     - 12.097 and 11.950 ns
     - 7.648 and 7.368 ns
     - 5.294 and 5.096 ns
   * - ``fe_gain[2]``
     - 12.127 and 11.984 ns
     - 7.668 and 7.392 ns
     - 5.309 and 5.115 ns
   * - Transition at every one of these pins, rising and falling
     - 14.17 and 13.33 ns
     - 9.19 and 8.48 ns
     - 6.43 and 6.01 ns

Most of each delay is the 4 mA pad charging its load (8.7 ns of the 12.3 ns of ``pps`` at the slow corner), so a board load other than 10 pF changes these figures.
In release 1.1.1 ``lock`` was about 1 ns later than the others at the slow corner (13.392 ns rising), because its port register drove the wire to its pad without a buffer; in release 1.2 the repair put an ``sg13g2_buf_8`` on that wire, and ``lock`` is in line with the others.

Reset
-----

``rst_n`` is the chip reset.
Hold it low while the supplies, ``clk`` and ``adc_clk`` come up, with ``spi_cs_n`` high.
It is asserted asynchronously, and the ``clk`` and ``adc_clk`` domains each leave it through their own two-stage synchronizer, on the second or third rising edge of that clock after ``rst_n`` rises.
Apart from ``rst_n``, the ADC domain and the SPI frame logic can each be reset alone, as the table shows.
The core domain has no reset of its own.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
     - What runs on
     - First access accepted after it
   * - ``rst_n`` low
     - every register of the ``clk`` and ``adc_clk`` domains, with the transmit phase counter and the ``dac_clk`` register, so ``dac_clk`` and ``dac_data`` are low
     - the SPI frame logic, which ``rst_n`` does not reach
     - An SPI frame whose first ``spi_sclk`` edge comes 6 or more ``clk`` cycles (43 ns) after ``rst_n`` rises. A frame that starts before ``rst_n`` rises or less than 2 cycles after it is ignored to its end, and its reads return ``0xDEADDEAD``. ``dac_clk`` first rises at the third ``clk`` edge after ``rst_n`` rises.
   * - ``CTRL.adc_reset`` written with 1
     - the ``adc_clk`` domain alone, which holds the capture register and the write side of the FIFO
     - the core, the channels, the transmitter, ``dac_clk`` and the SPI port
     - The first sample that the ADC domain captures after it leaves reset, on the second or third ``adc_clk`` edge after the release. It reaches the core about eight ``adc_clk`` periods after the release, and the sample slot restarts once four new samples are held.
   * - ``spi_cs_n`` high
     - the SPI frame logic alone
     - every other register
     - The next frame, once ``spi_cs_n`` has been high for at least 100 ns.

An ADC-domain reset loses the samples held in the FIFO and those at the pins until the domain leaves reset.
``STATUS.adc_reset_busy`` is high while the sequence runs, which takes about 4 ``clk`` cycles, and a second ``CTRL.adc_reset`` is ignored until it falls.
The epoch in which it happens is marked incomplete, and the steering loop holds for that epoch.
The sequence finishes without ``adc_clk`` too, and the domain then stays in reset until the clock returns.
The Specification page gives it cycle by cycle, under Receive interface.

In test mode the reset synchronizers are bypassed and only ``rst_n`` reaches reset pins, so ``CTRL.adc_reset`` and ``spi_cs_n`` reset nothing there.

Programming and readout
-----------------------

SPI frames
~~~~~~~~~~

The SPI port is a mode 0 slave, most significant bit first.
Every frame starts when ``spi_cs_n`` falls and ends when it rises.
A write frame carries one register and a read frame a burst of consecutive words.

.. list-table::
   :header-rows: 1

   * - Bits
     - Write frame
     - Read frame
   * - 1
     - 0
     - 1
   * - 2 to 16
     - word address
     - word address
   * - 17 to 48
     - data
     - 8 turnaround bits, then the first word on ``spi_miso`` in bits 25 to 56
   * - 49 to 56
     - 8 trailer bits, which you must clock
     - data
   * - 57 on
     - ignored
     - the following words, address + 1 each, 32 bits each

A write is carried out when ``spi_cs_n`` stays low for at least 60 ns after the 49th rising edge, so clocking the whole trailer is enough.
A write frame takes 5.6 us at 10 MHz.
Keep ``spi_cs_n`` high for at least 100 ns between frames.
The Interface page gives the slave's action at each edge.

Start of tracking and steering
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After reset every channel, the transmitter, the canceller and the steering loop are off, and ``CTRL`` is 0.
Start them in this order.

.. list-table::
   :header-rows: 1

   * - Step
     - Action
     - Reason
   * - 1
     - Release ``rst_n`` and keep ``spi_cs_n`` high for at least 10 ``clk`` cycles more.
     - A frame that begins while the core is in reset is ignored.
   * - 2
     - Read ``ID`` (``0x00``), which returns ``0x544C5401``.
     - This checks the SPI link.
   * - 3
     - Write the registers of each channel that you use, at ``0x100 + 16 * channel``: ``CH_CTRL`` with ``enable``, the two G2 taps and ``clean`` set for the master's channel and clear for the own channel, then ``CH_CODE_FCW`` and ``CH_CARR_FCW``.
     - The master's channel tracks the cancelled samples and the own channel the raw ones.
   * - 4
     - Write ``EPOCH_LEN``, ``CANC_DELAY`` and ``CANC_STEP``, ``STEER_SELECT`` (master's channel in bits 3:0, own channel in bits 7:4), ``STEER_GAIN``, ``STEER_MIN_MAG`` and ``LOCK_CONFIG``, the transmit words ``TX_CARR_FCW``, ``TX_CODE_FCW``, ``TX_PRN`` and ``TX_AMPLITUDE``, ``FE_GAIN``, and ``IRQ_MASK`` with bit 2 for ``result_ready``.
     - With ``CTRL.run`` at 0 the channels and the epoch counter stand still.
   * - 5
     - Write ``CTRL`` = ``0x02``.
     - The transmitter starts, and ``pps`` counts transmit time from here.
   * - 6
     - Wait at least 117 us (4,096 transmit samples of 4 x 7.14 ns).
     - Every replica word that the canceller reads must have been written with a transmitted sample.
   * - 7
     - Write ``CTRL`` = ``0x06``.
     - The canceller starts.
   * - 8
     - Write ``CTRL`` = ``0x07``.
     - The first epoch starts with the next valid sample.
   * - 9
     - Write ``CTRL`` = ``0x0F`` when the steering loop should act.
     - The loop holds anyway while either prompt is below ``STEER_MIN_MAG``, and ``lock`` rises after ``LOCK_CONFIG[11:8]`` epochs in the phase window.

``CH_CODE_SLEW`` moves a channel's code phase and ``CH_CARR_PHASE`` loads its carrier phase while it runs.
A write to ``EPOCH_LEN`` takes effect at the next epoch.

Result readout
~~~~~~~~~~~~~~

The results of each epoch go into one of two result banks.
When a bank is complete, ``STATUS.result_ready`` is set and, with ``IRQ_MASK`` bit 2, ``irq`` rises.
Read the results in this order:

#. Read ``STATUS`` (``0x02``) and write ``0x04`` to it, which clears ``result_ready``.
#. Read the bank in one burst frame from ``0x1000``. Each 64-bit result word takes two addresses, low half first, so the six channels' 56 words end at ``0x106F``. The burst takes 361 us at 10 MHz.
#. Check word 0, which holds the epoch number, the incomplete flag (bit 32) and the claim overrun flag (bit 33).

The first result read of a frame claims the newest complete bank, and the frame keeps reading that bank until ``spi_cs_n`` rises, even if a newer epoch completes meanwhile.
The collector always writes the bank that is not claimed.
The first collection to start during a claim therefore goes to the other bank as usual, but from the second on the collector overwrites that bank, which holds the newest epoch, and sets ``STATUS.claim_overrun`` and bit 33 of word 0. A collection that is running when the claim is made counts as the first.
Finish each result frame within one epoch (1 ms with the reset value of ``EPOCH_LEN``) to avoid that.
Because a burst requests each word before you clock it, a frame whose last word read is ``0x0FFF`` also claims a bank.
The Interface page gives the word layout and the order of requests that meet on one bank.

Latencies
~~~~~~~~~

The network's time-transfer model uses these latencies, each fixed and in ``clk`` cycles.
The testbench checks each of them cycle by cycle on the RTL and on the netlist, its workload run measured the figures below, and the chip reports each in a register.

.. list-table::
   :header-rows: 1

   * - Path
     - Bound
     - Measured
     - Register
   * - FIFO output register to every channel's accumulator
     - 8
     - 5
     - ``LAT_RX``
   * - epoch end to the transmit carrier frequency register
     - 20
     - 18
     - ``LAT_STEER``
   * - transmit carrier phase register to the DAC pad register
     - 5
     - 5 (3 for I)
     - ``LAT_TX``

Scan test
---------

Every register of the chip lies on one of four scan chains, and the six SRAMs lie on none.
The chains shift in on ``adc_i[3:0]`` and out on ``dac_data[3:0]``, so scan needs no pads of its own.

.. list-table:: Chains of the released chip (``release_1.2.rst``)
   :header-rows: 1

   * - Chain
     - Head
     - Tiles
     - Tail
     - Registers
   * - 0
     - ``adc_i[0]``
     - 0 and 4
     - ``dac_data[0]``
     - 2,077
   * - 1
     - ``adc_i[1]``
     - 1 and 5
     - ``dac_data[1]``
     - 2,077
   * - 2
     - ``adc_i[2]``
     - 2
     - ``dac_data[2]``
     - 2,077
   * - 3
     - ``adc_i[3]``
     - 3
     - ``dac_data[3]``
     - 2,077

The project's scan shift simulation passed a pattern through all four chains of the final netlist.
Shift at 25 MHz on ``clk`` (40 ns), with ``test_mode`` and ``scan_en`` at 1 and ``rst_n`` held high.
The tester changes its inputs from 5 ns to 10 ns after each ``clk`` edge at the pins and strobes the chain outputs up to 10 ns before the next edge.
In test mode the ``adc_clk`` and ``spi_sclk`` registers run on ``clk``, and ``dac_data[9:4]`` and ``dac_clk`` keep their functional registers.
Chains 2 and 3 pass through a lockup latch each, where they leave the ``adc_clk`` and ``spi_sclk`` registers; a latch adds no shift cycle (Scan page).
In the shift mode sign-off found at least 16.46 ns of setup slack and 0.032 ns of hold slack at every corner, and the chains shifted with the layout's delays at the fast and slow corners.

Switch the clock multiplexers only while every register is held in reset, so that a short pulse on a switched clock changes nothing.

.. list-table::
   :header-rows: 1

   * - Step
     - To enter shift mode
     - To leave it
   * - 1
     - ``rst_n`` = 0
     - ``scan_en`` = 0
   * - 2
     - ``test_mode`` = 1
     - ``rst_n`` = 0
   * - 3
     - ``rst_n`` = 1
     - ``test_mode`` = 0
   * - 4
     - ``scan_en`` = 1, then shift
     - continue from step 1 of the start of tracking

The Scan page describes test mode with ``scan_en`` low, in which the chip can be driven from its pins as a tester would.

Power
-----

.. note::

   The figures in this section are those of the release run, ``release_1.2.rst``.

Sign-off computes the power of the routed chip at the typical corner, with the switching activity of the testbench's sustained workload in the functional mode.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - clock network
     - 17.2 mW
   * - registers
     - 17.0 mW
   * - other logic
     - 2.8 mW
   * - macros
     - 22.1 mW
   * - pads
     - 20.1 mW
   * - total
     - 79.3 mW

Leakage is 0.01 mW of the total.
The static IR drop analysis feeds ``VDD`` and ``VSS`` at their supply pads as ideal sources, with 59.2 mW on the core rails, about 49 mA at 1.2 V.
The drop of the bond wires, the package and the board comes on top.
The 3% limit per rail is shared as 2% (24 mV) at the chip level and 1% (12 mV) inside a tile, because the two drops add.

.. list-table::
   :header-rows: 1

   * - Rail
     - Chip, pads to every cell, SRAM and tile pin
     - Tile, its pins to its cells
     - Limit, chip and tile
   * - ``VDD``
     - 9.48 mV (0.79%)
     - 0.568 mV (0.05%)
     - 2% and 1%
   * - ``VSS``
     - 9.63 mV (0.80%)
     - 0.385 mV (0.03%)
     - 2% and 1%

``IOVDD`` and ``IOVSS`` feed no logic cell or macro and are not analysed.

DC current density was checked on both levels against the technology LEF's limits, on every segment of both rails of sign-off's drop analysis.
On the tile the worst of 62,799 segments reaches 0.41 of its limit.
On the chip the worst of 689,564 segments is a Via1 to Via4 stack of ``VDD`` with 14 cuts at 0.74 of its limit, beside three clock buffers in one row, and the TopMetal1 and TopMetal2 straps reach at most 0.06 of theirs.

Sign-off
--------

Both levels of this design are signed off.
In the release 1.1 run (``runs/release_1.1.rst``) sign-off ended ``SIGNOFF PASS tlt_channel: 27 passed`` and ``SIGNOFF PASS tlt_chip: 30 passed``, with no open item, and the project's own checks (scan shift, four-state reset, clock insertion and skew, flat timing over both levels, current density, utilization and the bus plan) passed on the same databases.
The release 1.1.1 run (``release_1.1.1.rst``) rebuilt that design with the same netlists and figures and ended ``SIGNOFF PASS tlt_channel: 28 passed`` and ``SIGNOFF PASS tlt_chip: 31 passed``, and ``signoff run --release`` gave the same verdicts at both levels; the own checks, the status output delay and the latency checks on the RTL and on both final netlists passed in the same run.
The release 1.2 run (``release_1.2.rst``) ended ``SIGNOFF PASS tlt_channel: 27 passed`` and ``SIGNOFF PASS tlt_chip: 30 passed`` with ``--record``, and ``signoff run --release`` gave ``SIGNOFF PASS tlt_channel: 28 passed`` and ``SIGNOFF PASS tlt_chip: 31 passed``; the own checks with the shift simulations, the status output delay, the latency checks and the flow against sign-off passed in the same run.
The chip meets 140 MHz at the slow corner with 0.102 ns of setup margin, on one path inside the steering loop's CORDIC, and 2.71 ns and 4.15 ns on register paths at the typical and fast corners.
Its worst hold margin is 32.4 ps at a replica SRAM's address pin, at the fast corner in both modes.
Release 1.0 did not sign off the chip: it missed setup by 0.309 ns on the prompt multiplexers, and the slew limits of six SRAM inputs and four clock pins (``runs/release_1.0.rst``).

Hand-off views
--------------

``make -j1 handoff`` builds every view below into ``build/handoff/`` from the final databases of both levels (``final.odb``, ``final.v``, the three SPEF files and ``final.gds``).
It took 82 s on the results of the release 1.2 run (``runs/release_1.2.rst``) and 168 s on those of release 1.1, when no stage of the flow needed a rebuild, with at most four threads in any tool and the machine shared with other runs.
It depends on the final databases, so it first rebuilds any stage of the flow whose inputs have changed.
It also needs a sign-off run of each level (``make tile-signoff`` and ``make chip-signoff``) on exactly those databases, whose reports it copies.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tlt_chip.gds``
     - the whole die with seal ring and fill, as the flow streamed it
   * - ``tlt_channel.gds``
     - the tile, without a seal ring
   * - ``tlt_chip.lef``
     - the die's abstract, with the signal pins on each pad cell's Metal5 strip beside its bond pad, the supply pins, and every layer blocked
   * - ``tlt_channel.lef``
     - the tile's abstract as the chip used it, with Metal1 to Metal4 and TopMetal1 blocked, Metal5 open between the grid's vias and the supply pins on TopMetal1
   * - ``tlt_chip_slow.lib``, ``_typ``, ``_fast``
     - the chip's timing model at each corner, in the functional mode with ``test_mode`` and ``scan_en`` at 0
   * - ``tlt_channel_slow.lib``, ``_typ``, ``_fast``
     - the tile's timing model at each corner, with its scan arcs, the same as the abstract that the chip was built and signed off with
   * - ``tlt_chip.v``, ``tlt_channel.v``
     - the final netlists, without supply pins and without filler cells
   * - ``tlt_chip.pg.v``, ``tlt_channel.pg.v``
     - the same netlists with supply pins
   * - ``tlt_chip_slow.spef``, ``_typ``, ``_fast``, and the same for ``tlt_channel``
     - the flow's parasitics of the final layout, at the three corners that sign-off times
   * - ``tlt_chip.func.sdc``, ``.shift.sdc``, and the same for ``tlt_channel``
     - the constraints of each mode as sign-off reads them, with propagated clocks, written out with every query resolved, in ns and pF
   * - ``tlt_chip_pads.csv``
     - the pad list, with each pad's position, side, order, bond pad centre, cell, signal, direction and drive
   * - ``reports/tlt_chip/``, ``reports/tlt_channel/``
     - sign-off's timing reports of each mode and corner (the five worst setup and hold paths of every path group, the port paths among them, and slew, capacitance, fanout and pulse width), and the static IR drop report of ``VDD`` and ``VSS``
   * - ``reports/tlt_chip.txt``, ``reports/tlt_channel.txt``
     - what was copied, the IR drop of each rail and the verdict of the sign-off run
   * - ``manifest.sha256``
     - a checksum of every view

Each timing model is written in a session of its own, because a model written with several corners loaded takes the slow delays.
The models are written without a driving cell on the inputs, since ``write_timing_model`` would add its delay to every arc, and the board's own driver takes its place.
In the chip's model ``dac_clk`` is an output launched by ``clk`` like the DAC data, because a clock generated on an output port can't be carried by the model.
Apply the DAC budget of the table above to it in your own constraints.
Take the chip's clock insertion delay from sign-off (a mean of 2.848 ns at the registers at the slow corner, and up to 3.302 ns at the latest clock pin by the project's skew check) rather than from the model's clock-tree arcs on ``clk``, which an earlier model gave with their minimum above their maximum.

The target fails when a view can't be built.
It also checks that:

* the netlist written from each database equals the flow's ``final.v``,
* the pad list equals the Interface page's pad table, pad by pad,
* the sign-off run was of the same ``final.odb`` and ``final.gds``, timed every mode at the three corners, and left every report and both IR drop reports,
* every timing model and abstract reads back cleanly, and each mode's constraints read without a warning on the hand-off netlist with the hand-off views alone.

``make handoff-pad-list-fault`` swaps the pads of ``adc_i[0]`` and ``adc_i[1]`` and gives ``dac_clk`` the 4 mA cell in a copy of the chip's database, and expects the pad list to name all three differences.
It takes 3 s.
