Interface
=========

This page gives everything that can be seen at the chip's pads, at the channel tile's ports and in the register map.
The numeric behaviour behind the results is in the specification's Datapath section.

Pad list
--------

The die has 16 pads on each side.
West and east pads are numbered from south to north, north and south pads from west to east.
Every signal pad is a kit I/O cell behind the project's pad wrapper.

.. list-table:: South side
   :header-rows: 1

   * - Position
     - Pad
     - Direction
     - Cell
     - Use
   * - S1
     - ``clk``
     - in
     - ``sg13g2_IOPadIn``
     - core clock, 140 MHz
   * - S2
     - ``adc_clk``
     - in
     - ``sg13g2_IOPadIn``
     - ADC clock, 35 MHz, forwarded with the ADC data
   * - S3
     - ``rst_n``
     - in
     - ``sg13g2_IOPadIn``
     - chip reset, asserted low, asynchronous
   * - S4
     - ``test_mode``
     - in
     - ``sg13g2_IOPadIn``
     - 1 selects scan test clocking
   * - S5
     - ``scan_en``
     - in
     - ``sg13g2_IOPadIn``
     - scan shift enable
   * - S6, S10, S12, S16
     - ``VDD``
     - supply
     - ``sg13g2_IOPadVdd``
     - core supply, 1.2 V
   * - S7, S11, S13
     - ``VSS``
     - supply
     - ``sg13g2_IOPadVss``
     - core ground
   * - S8, S14
     - ``IOVDD``
     - supply
     - ``sg13g2_IOPadIOVdd``
     - I/O supply, 3.3 V
   * - S9, S15
     - ``IOVSS``
     - supply
     - ``sg13g2_IOPadIOVss``
     - I/O ground

.. list-table:: West side
   :header-rows: 1

   * - Position
     - Pad
     - Direction
     - Cell
     - Use
   * - W1 to W8
     - ``adc_i[0]`` to ``adc_i[7]``
     - in
     - ``sg13g2_IOPadIn``
     - ADC I sample, two's complement; ``adc_i[3:0]`` are the scan inputs of chains 0 to 3
   * - W9 to W16
     - ``adc_q[0]`` to ``adc_q[7]``
     - in
     - ``sg13g2_IOPadIn``
     - ADC Q sample, two's complement

.. list-table:: East side
   :header-rows: 1

   * - Position
     - Pad
     - Direction
     - Cell
     - Use
   * - E1
     - ``VDD``
     - supply
     - ``sg13g2_IOPadVdd``
     -
   * - E2
     - ``VSS``
     - supply
     - ``sg13g2_IOPadVss``
     -
   * - E3 to E7
     - ``dac_data[0]`` to ``dac_data[4]``
     - out
     - ``sg13g2_IOPadOut16mA``
     - DAC data; ``dac_data[3:0]`` are the scan outputs of chains 0 to 3
   * - E8
     - ``IOVDD``
     - supply
     - ``sg13g2_IOPadIOVdd``
     -
   * - E9
     - ``dac_clk``
     - out
     - ``sg13g2_IOPadOut16mA``
     - forwarded DAC clock, 35 MHz
   * - E10
     - ``IOVSS``
     - supply
     - ``sg13g2_IOPadIOVss``
     -
   * - E11 to E15
     - ``dac_data[5]`` to ``dac_data[9]``
     - out
     - ``sg13g2_IOPadOut16mA``
     - DAC data
   * - E16
     - ``IOVDD``
     - supply
     - ``sg13g2_IOPadIOVdd``
     -

.. list-table:: North side
   :header-rows: 1

   * - Position
     - Pad
     - Direction
     - Cell
     - Use
   * - N1
     - ``spi_sclk``
     - in
     - ``sg13g2_IOPadIn``
     - SPI clock, at most 10 MHz
   * - N2
     - ``spi_cs_n``
     - in
     - ``sg13g2_IOPadIn``
     - SPI chip select, asserted low
   * - N3
     - ``spi_mosi``
     - in
     - ``sg13g2_IOPadIn``
     - SPI data in
   * - N4
     - ``spi_miso``
     - out
     - ``sg13g2_IOPadOut4mA``
     - SPI data out
   * - N5, N9
     - ``VDD``
     - supply
     - ``sg13g2_IOPadVdd``
     -
   * - N6, N10
     - ``VSS``
     - supply
     - ``sg13g2_IOPadVss``
     -
   * - N7
     - ``IOVDD``
     - supply
     - ``sg13g2_IOPadIOVdd``
     -
   * - N8
     - ``IOVSS``
     - supply
     - ``sg13g2_IOPadIOVss``
     -
   * - N11 to N13
     - ``fe_gain[0]`` to ``fe_gain[2]``
     - out
     - ``sg13g2_IOPadOut4mA``
     - front-end gain, from register ``FE_GAIN``
   * - N14
     - ``pps``
     - out
     - ``sg13g2_IOPadOut4mA``
     - one pulse per second of transmit time
   * - N15
     - ``lock``
     - out
     - ``sg13g2_IOPadOut4mA``
     - carrier phase lock
   * - N16
     - ``irq``
     - out
     - ``sg13g2_IOPadOut4mA``
     - interrupt, asserted high, level

The chip has 42 signal pads and 22 supply pads: 7 ``VDD``, 6 ``VSS``, 5 ``IOVDD`` and 4 ``IOVSS``.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Edge
     - Budget at the pin
   * - ``adc_i``, ``adc_q``
     - ``adc_clk``
     - rising
     - valid from 14 ns to 2 ns after the edge that precedes the capturing edge (period 28.57 ns)
   * - ``dac_data``
     - ``dac_clk``
     - I before the rising edge, Q before the falling edge
     - 6 ns setup, 2 ns hold at the receiving DAC
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sclk``
     - rising
     - change 0 ns to 45 ns after a rising edge
   * - ``spi_miso``
     - ``spi_sclk``
     - rising
     - changes 0 ns to 55 ns after a rising edge, so it is valid from 45 ns before the next rising edge, where the host samples it
   * - ``fe_gain``, ``pps``, ``lock``, ``irq``
     - ``clk``
     - rising
     - static for board timing; launched from port registers
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - none
     - none
     - asynchronous; ``test_mode`` and ``scan_en`` are static in each mode

``fe_gain``, ``lock`` and ``irq`` change one ``clk`` cycle after ``FE_GAIN``, ``STATUS.lock``, or a ``STATUS`` bit 5:0 with its ``IRQ_MASK`` bit, through their port registers.
``dac_data`` changes on transmit phase 0 (I) and phase 2 (Q) of the free-running transmit phase counter.
``dac_clk`` is a register that toggles on transmit phases 1 (rising) and 3 (falling), followed by a delay line, so each edge reaches the pad about 9 ns after the data change.
When ``rst_n`` rises clear of a ``clk`` edge, the core leaves reset at the second ``clk`` edge after it, and the ``dac_clk`` register first rises at the third.
A release close to an edge can add one edge, and in test mode, where the reset synchronizer is bypassed, the register rises at the first edge.

SPI frames
----------

The SPI port is a mode 0 slave.
Bits are sent most significant first.
``spi_mosi`` is sampled on the rising edge of ``spi_sclk``, and ``spi_miso`` also changes after the rising edge, so the host samples it on the following rising edge.
A frame starts when ``spi_cs_n`` falls and ends when it rises.
``spi_cs_n`` high holds the whole SPI frame logic in reset, so each frame starts from a known state.

.. list-table:: Frame layout
   :header-rows: 1

   * - Bits
     - Write frame
     - Read frame
   * - 1
     - 0 (write)
     - 1 (read)
   * - 2 to 16
     - word address ``A[14:0]``
     - word address ``A[14:0]``
   * - 17 to 48
     - write data ``D[31:0]``
     - turnaround, 8 bits, ``spi_mosi`` ignored, then read data ``D[31:0]`` on ``spi_miso`` in bits 25 to 56
   * - 49 to 56
     - trailer, 8 bits, ``spi_mosi`` ignored
     - (data)
   * - 57 onwards
     - ignored
     - next word, address ``A + 1``, 32 bits each, for as long as the frame lasts

The slave acts on the rising edges of ``spi_sclk``, counted from 1 after ``spi_cs_n`` falls.
A bit that the slave drives after edge ``k`` is sampled by the host on edge ``k + 1``.

.. list-table:: Slave actions by rising edge
   :header-rows: 1

   * - Edge
     - Write frame
     - Read frame
   * - 1
     - takes the R/W bit
     - takes the R/W bit
   * - 2 to 16
     - takes ``A[14:0]``
     - takes ``A[14:0]``, and raises the request for word ``A`` at edge 16
   * - 17 to 48
     - takes ``D[31:0]``
     - nothing until edge 24
   * - 24
     -
     - drives ``D[31]`` of word ``A`` and raises the request for word ``A + 1``
   * - 25 to 55
     -
     - drives ``D[30]`` to ``D[0]``
   * - 49
     - raises the write request
     -
   * - 56, 88, 120, ...
     - edge 56 ends the trailer, and later edges are ignored
     - drives ``D[31]`` of the next word and raises the request for the word after it

The host must clock the whole trailer.
The address and data stay stable from the write request until ``spi_cs_n`` rises, and the core confirms that the frame is still active before it acts on a request.
Every request, read or write, is carried out if ``spi_cs_n`` stays low for at least 60 ns after the edge that raises it, and dropped if ``spi_cs_n`` rises within 20 ns of it.
A frame that ends before edge 49 writes nothing.

``spi_miso`` is low outside the data bits.
The read address counts up by one for every word of a burst and wraps from ``0x7FFF`` to ``0x0000``.
If the data of a word has not reached the SPI clock domain when its first bit is due, the word reads as ``0xDEADDEAD``, ``STATUS.spi_late`` is set, and every later word of the same frame also reads as ``0xDEADDEAD``.
At 10 MHz this can't happen, because a request is answered within 100 ns and the acknowledge takes two ``spi_sclk`` periods to cross, well inside the 800 ns turnaround.

``spi_cs_n`` must stay high for at least 100 ns between frames.

The core sees a frame from its first rising ``spi_sclk`` edge until ``spi_cs_n`` rises, through a register of the SPI clock domain, and never samples the ``spi_cs_n`` pin itself.
Requests are ignored while the core is in reset, and for the rest of any frame that was in progress while the core was in reset.
Reads in such a frame return ``0xDEADDEAD`` without setting ``STATUS.spi_late``.
A frame whose first ``spi_sclk`` edge comes before ``rst_n`` rises, or less than 2 ``clk`` cycles after it, is ignored, and one whose first edge comes 6 or more ``clk`` cycles after it is served normally.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Word address
     - Contents
   * - ``0x0000`` to ``0x003F``
     - core registers
   * - ``0x0100`` to ``0x01FF``
     - channel registers, ``0x0100 + 16 * channel + register``, write only
   * - ``0x1000`` to ``0x11FF``
     - results of the claimed bank, ``0x1000 + 2 * word + half``; half 0 is bits 31:0 and half 1 bits 63:32 of the 64-bit result word

Reads of unused addresses and of channel registers return 0.
Writes to unused and read-only addresses are ignored, and so are writes to the registers of a channel number that the chip does not have (``CHANNELS`` or above).

Core registers
--------------

Fields not listed read as 0. Reset values are given in hexadecimal unless noted.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - ``ID``
     - RO
     - ``544C5401``
     - chip identifier and revision
   * - ``0x01``
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``run`` (epoch counter and channels), bit 1 ``tx_enable``, bit 2 ``canc_enable``, bit 3 ``steer_enable``, bit 4 ``canc_clear`` (write 1 to clear the weights, reads 0), bit 5 ``adc_reset`` (write 1 to start the ADC-domain reset sequence, reads 0). A ``canc_clear`` pulse takes effect at the first valid sample that reaches the FIFO output register in the cycle of the pulse or later, so a clear written while ``run`` is 0 takes effect at the first sample after ``run`` is set.
   * - ``0x02``
     - ``STATUS``
     - RW1C / RO
     - 0
     - sticky, write 1 to clear: bit 0 ``fifo_overflow``, bit 1 ``fifo_underflow``, bit 2 ``result_ready``, bit 3 ``claim_overrun``, bit 4 ``lock_change``, bit 5 ``spi_late``; read only: bit 8 ``lock``, bit 9 ``slot_running``, bit 10 ``adc_reset_busy``, bit 11 ``claimed``, bit 12 ``newest_bank``. A sticky bit is set in the cycle after its event, so a read can see ``lock``, ``newest_bank`` or ``slot_running`` changed one cycle before ``lock_change``, ``result_ready``, ``fifo_overflow`` or ``fifo_underflow`` is set.
   * - ``0x03``
     - ``IRQ_MASK``
     - RW
     - 0
     - bits 5:0 enable the matching ``STATUS`` bits onto ``irq``
   * - ``0x04``
     - ``EPOCH_LEN``
     - RW
     - ``88B8`` (35,000)
     - bits 15:0, samples per epoch, read back as written; a value below 16 is used as 16 (a core with more than six channels uses at least ``2.5 * CHANNELS``, rounded up, see Specification, Sample stream and epochs); a write takes effect at the next epoch
   * - ``0x05``
     - ``EPOCH_COUNT``
     - RO
     - 0
     - number of the last completed epoch
   * - ``0x06``
     - ``FE_GAIN``
     - RW
     - 0
     - bits 2:0 drive ``fe_gain``
   * - ``0x07``
     - ``GAIN_CLIP``
     - RO
     - 0
     - bits 15:0, samples of the last epoch with a component at -128 or +127, saturating
   * - ``0x08``
     - ``GAIN_MAG``
     - RO
     - 0
     - sum of ``|I| + |Q|`` over the last epoch's raw samples, saturating at 32 bits
   * - ``0x09``
     - ``CANC_DELAY``
     - RW
     - ``040`` (64)
     - bits 11:0, loopback delay D in transmit samples, legal from 4 to 4,095 (see the Canceller section of the Datapath page)
   * - ``0x0A``
     - ``CANC_STEP``
     - RW
     - 4
     - bits 2:0, step-size shift ``mu``
   * - ``0x0B``
     - ``STEER_SELECT``
     - RW
     - ``10``
     - bits 3:0 master channel, bits 7:4 own channel; a number without a tile (``CHANNELS`` or more) gives a prompt and phase of 0 and no code word, so ``STEER_CODE`` then holds
   * - ``0x0C``
     - ``STEER_GAIN``
     - RW
     - ``4D9``
     - bits 3:0 proportional shift ``kp``, bits 7:4 integral shift ``ki``, bits 11:8 code loop shift ``kc``
   * - ``0x0D``
     - ``STEER_MIN_MAG``
     - RW
     - ``0100``
     - bits 15:0, least ``|I| + |Q|`` of either prompt for the loop to update
   * - ``0x0E``
     - ``LOCK_CONFIG``
     - RW
     - ``0408``
     - bits 7:0 phase window in units of pi/128, bits 11:8 epochs in the window before ``lock`` rises
   * - ``0x0F``
     - ``TX_CARR_FCW``
     - RW
     - 0
     - nominal transmit carrier frequency word, per sample
   * - ``0x10``
     - ``TX_CODE_FCW``
     - RW
     - ``0EF70C1D``
     - nominal transmit code frequency word in half-chips per sample (2.046 MHz / 35 MHz)
   * - ``0x11``
     - ``TX_PRN``
     - RW
     - ``062``
     - bits 3:0 and 7:4, the two G2 taps (1 to 10) of the transmit Gold code
   * - ``0x12``
     - ``TX_AMPLITUDE``
     - RW
     - ``100``
     - bits 8:0, transmit amplitude
   * - ``0x13``
     - ``STEER_FREQ``
     - RO
     - 0
     - carrier frequency correction now applied
   * - ``0x14``
     - ``STEER_PHASE``
     - RO
     - 0
     - bits 15:0, last measured phase difference in units of pi/32768; bit 16 set when the last epoch was held
   * - ``0x15``
     - ``STEER_CODE``
     - RO
     - 0
     - code frequency correction now applied
   * - ``0x16``
     - ``PPS_WIDTH``
     - RW
     - ``064`` (100)
     - bits 9:0, ``pps`` high time in transmit code periods (1 ms each)
   * - ``0x17``
     - ``LAT_RX``
     - RO
     - 0
     - bits 15:0, cycles from the FIFO output register to the channels' accumulators, measured at the last epoch end
   * - ``0x18``
     - ``LAT_STEER``
     - RO
     - 0
     - bits 15:0, cycles from the FIFO output register to the transmit carrier frequency register, measured at the last update
   * - ``0x19``
     - ``LAT_TX``
     - RO
     - 0
     - bits 15:0, cycles from the transmit carrier phase register to the DAC pad register (Q), measured at the last code period start
   * - ``0x1A``
     - ``EPOCH_CYCLES``
     - RO
     - 0
     - core cycles in the last epoch, complete or not
   * - ``0x1B``
     - ``SCRATCH``
     - RW
     - 0
     - free for software

Channel registers
-----------------

Each channel decodes writes with its own channel number.
A register write reaches every tile on the configuration bus, so all writes are in the order the host sent them.
A write takes effect after every sample that is at the tile's ports in the same cycle or earlier, and before every later sample.

.. list-table::
   :header-rows: 1

   * - Register
     - Name
     - Reset
     - Fields
   * - 0
     - ``CH_CTRL``
     - 0
     - bit 0 ``enable``, bit 1 ``clean`` (1 selects the cancelled sample, 0 the raw one), bits 7:4 and 11:8 the two G2 taps
   * - 1
     - ``CH_CODE_FCW``
     - ``0EF70C1D``
     - code frequency word in half-chips per sample
   * - 2
     - ``CH_CARR_FCW``
     - 0
     - carrier frequency word per sample
   * - 3
     - ``CH_CODE_SLEW``
     - 0
     - bits 10:0, a write adds that many half-chips (at most 2,045) to the code phase, one extra half-chip per sample
   * - 4
     - ``CH_CARR_PHASE``
     - 0
     - a write loads the carrier phase register

Result banks
------------

Each result bank holds one epoch.
A read frame that touches ``0x1000`` to ``0x11FF`` claims the newest complete bank until ``spi_cs_n`` rises, and reads that bank for the rest of the frame even if a newer epoch completes meanwhile.
The collector writes the bank that is not claimed.
If a claim lasts until a second collection starts, counting one that is running when the claim is made, the collector writes the unclaimed bank again and sets ``STATUS.claim_overrun``.

While no claim is held, the banks alternate from epoch to epoch, and the first epoch after reset goes to bank 1.
``STATUS.newest_bank`` names the bank that holds the newest complete epoch, and ``STATUS.claimed`` shows a claim.
A collection starts at an epoch end and is complete when ``STATUS.result_ready`` is set.
It reads 1 from cycle ``10 * CHANNELS + 7`` (cycle 67 with six channels), counting from the cycle in which the FIFO output register holds the epoch's last sample, two cycles before that sample is at the tile's ports.
An epoch that ends while the previous collection is still running is skipped, so no bank is written for it and ``STATUS.result_ready`` is not set for it.
Every epoch is collected when ``EPOCH_LEN`` is 32 or more.

Because a burst requests each word before the host clocks it, a frame whose last word read is ``0x0FFF`` also claims a bank.
A frame whose last word read is ``0x0FFE`` claims one if ``spi_cs_n`` stays low for 60 ns or more after its final edge, and none if ``spi_cs_n`` rises within 20 ns of that edge.

Words 3 to 7 and the words from ``8 + 8 * CHANNELS`` on read 0, which is from word 56 with the chip's six channels.
Every word of a bank that has not held a complete epoch since reset also reads 0.

.. list-table:: Result word layout (64 bits)
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - bits 31:0 epoch number, bit 32 incomplete (the slot restarted during the epoch), bit 33 claim overrun during this epoch
   * - 1
     - bits 15:0 ``GAIN_CLIP``, bits 63:32 ``GAIN_MAG``
   * - 2
     - bits 15:0 measured phase, bit 16 held, bits 63:32 ``STEER_FREQ``, each as the steering loop left it after the bank's own epoch
   * - 3 to 7
     - 0
   * - ``8 + 8 * channel + k``
     - dump word ``k`` (0 to 7) of that channel, zero extended

.. list-table:: Dump words of a channel (48 bits)
   :header-rows: 1

   * - k
     - Bits 47:44
     - Bits 43:41
     - Bits 39:0
   * - 0 to 5
     - channel
     - k
     - early I, early Q, prompt I, prompt Q, late I, late Q, each a 28-bit accumulator sign-extended to 40 bits
   * - 6
     - channel
     - 6
     - code phase at the epoch end: bits 39:30 chip, bit 29 half-chip, bits 28:0 top of the fraction
   * - 7
     - channel
     - 7
     - bits 31:0 carrier phase at the epoch end, bits 39:32 zero

Bit 40 of every dump word is 0. A disabled channel dumps zero accumulators.

Channel tile ports
------------------

Every input is captured in a register inside the tile and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Use
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - core reset, already synchronized
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - 1 each
     - in
     - scan; ``test_mode`` opens the tile's clock gates, and scan insertion connects ``scan_en`` and ``scan_in``
   * - ``scan_out``
     - 1
     - out
     - scan
   * - ``chan_id``
     - 4
     - in
     - channel number, tied at the instance
   * - ``smp_valid``
     - 1
     - in
     - a sample is on the bus, one cycle in four
   * - ``smp_epoch``
     - 1
     - in
     - the sample is the last of its epoch
   * - ``smp_mid``
     - 1
     - in
     - the sample is the middle one of its epoch (number ``EPOCH_LEN / 2``, counting from 1)
   * - ``smp_raw_i``, ``smp_raw_q``
     - 8 each
     - in
     - raw sample
   * - ``smp_clean_i``, ``smp_clean_q``
     - 8 each
     - in
     - cancelled sample
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_wdata``
     - 1, 8, 32
     - in
     - register write; ``cfg_addr[7:4]`` is the channel and ``cfg_addr[3:0]`` the register
   * - ``prm_valid``
     - 1
     - out
     - one-cycle strobe, one cycle after the accumulators hold the epoch's last sample
   * - ``prm_i``, ``prm_q``
     - 16 each
     - out
     - prompt accumulator bits 27:12, held until the next strobe
   * - ``prm_phase``
     - 16
     - out
     - carrier phase bits 31:16 at the epoch's middle sample, held until the next strobe
   * - ``dump_in``, ``dump_in_valid``
     - 48, 1
     - in
     - dump chain from the previous tile
   * - ``dump_out``, ``dump_out_valid``
     - 48, 1
     - out
     - dump chain to the next tile or the collector

Tile 0 is the head of the dump chain and has ``dump_in`` tied to 0.
After each epoch end, tile ``n`` passes on ``8 * n`` words from ``dump_in`` and then sends its own 8 words, so the collector receives all channels' words in channel order, one word a cycle.

Cycles below count from cycle 0, in which the epoch's last sample is at the tile's ports.
A tile counts the words that reach ``dump_in`` from cycle 0 on, and sends its own words once it has passed ``8 * n`` of them and holds its results, which it does from cycle 4.
Tile 0 therefore drives its words on ``dump_out`` in cycles 5 to 12, and tile ``n`` in cycles ``5 + 10 * n`` to ``12 + 10 * n``, because each tile adds two register stages to the words it passes.
The tile's own words take ``dump_out``, so a word that arrives on ``dump_in`` while the tile sends is lost.
The next epoch end restarts the count, so the last tile's last word must leave by cycle 2 of the next epoch.
With a sample every four cycles, that needs an epoch of at least ``2.5 * CHANNELS`` samples, rounded up (15 for six channels, 25 for ten), and the epoch counter never uses a shorter one.

Two samples must be at least two cycles apart at the tile's ports, because each 32-bit NCO add takes its low carry into the upper half in the cycle after the sample.
The receive slot keeps them four cycles apart.

Concurrent requests
-------------------

Where two requests meet on one register, bank or frame, the outcome is fixed as follows.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A result read claims a bank while the collector writes
     - The collector never writes the claimed bank, and the two banks are never written in the same cycle. A claim takes the bank that was newest in the cycle before the read reaches the collector, so a claim made in the cycle that a collection completes takes the older bank.
   * - A claim lasts until a second collection starts
     - A collection that starts while the claimed bank is not the newest overwrites the newest epoch. It sets ``STATUS.claim_overrun`` and bit 33 of its word 0, and ``STATUS.newest_bank`` names the claimed bank until the collection completes.
   * - An SPI frame spans an epoch end
     - Result reads stay on the claimed bank until ``spi_cs_n`` rises. Register reads return each register's value in the cycle in which the core carries out the read, so ``EPOCH_COUNT``, ``GAIN_MAG`` or ``STEER_PHASE`` read in one frame may belong to different epochs. Word 0 of the claimed bank tells which epoch its results belong to.
   * - ``spi_cs_n`` rises while a result read is in the core
     - The read completes, and the claim ends once the core has seen the frame end and the read has left the bank.
   * - A register write or read while the core is in reset
     - Ignored, together with every later request of the same frame. Reads return ``0xDEADDEAD``.
   * - A write of 1 to clear a ``STATUS`` bit in the cycle in which hardware sets it
     - Hardware set wins, so the bit stays 1.
   * - A write of ``CTRL.adc_reset`` while ``STATUS.adc_reset_busy`` is 1
     - The command is ignored and no second sequence starts. The other ``CTRL`` bits of the same write take effect.
   * - A request arrives while the core still handles the previous one
     - It waits until the previous one is done. At 10 MHz requests are at least 800 ns apart and each is handled within 100 ns, so this happens only with a faster ``spi_sclk``.
