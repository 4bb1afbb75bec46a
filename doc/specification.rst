Specification
=============

Receive interface
-----------------

The receive interface takes one complex sample from the ADC on every rising edge of ``adc_clk`` and hands it to the core on a fixed four-cycle slot.
The ADC side holds the capture register, the write half of an 8-entry FIFO and nothing else.
The core side holds the read half, the slot, the ADC-domain reset sequence, the epoch counter and the gain statistics.
The two clocks share a reference but not a phase, so the FIFO fill level stays put once the slot runs.

Capture and FIFO
~~~~~~~~~~~~~~~~

Each sample is captured on a rising edge of ``adc_clk`` and written into the FIFO on the next rising edge, together with an advance of the 4-bit Gray write pointer.
Every bit of the write pointer reaches the core through its own two-stage synchronizer.
The core computes the level as the synchronized write pointer minus its own read pointer, both in binary.
The level lags the write side by two to three core cycles, which is less than one ``adc_clk`` period.
A word is read only while the level shows it, so it has been stable for at least two core cycles when it is read.
The ADC side writes on every edge and never looks at the read pointer.
Overflow is detected in the core.

Slot
~~~~

The slot starts in the cycle after the level reads 4 or more while the slot is stopped and no ADC-domain reset is in progress.
It then reads one sample every fourth cycle into the FIFO output register.
The cycle in which that register holds the sample is cycle 0, and ``rx_valid``, ``rx_i``, ``rx_q``, ``rx_epoch``, ``rx_mid`` and ``rx_incomplete`` are all loaded at the same edge.

.. list-table:: Slot start
   :header-rows: 1

   * - Cycle
     - Slot
     - Level seen
     - Output register
   * - S
     - stopped
     - 4 or more
     - unchanged
   * - S + 1
     - running, read
     - 4 or more
     - unchanged
   * - S + 2
     - running
     -
     - first sample (cycle 0)
   * - S + 5
     - running, read
     - 3 or 4
     - unchanged
   * - S + 6
     - running
     -
     - second sample

With the slot running, valid samples are exactly 4 cycles apart.
Two valid samples are never less than 4 cycles apart, across restarts too.
In steady state the level seen at a read is 3 or 4, which leaves 3 samples of margin against underflow and 4 against overflow.

The slot stops for three reasons, and each marks the running epoch incomplete:

.. list-table:: Slot stops
   :header-rows: 1

   * - Event
     - Condition
     - Action
   * - Overflow
     - level 8 or more while the slot runs
     - no read, ``STATUS.fifo_overflow`` set, read pointer moved to the synchronized write pointer, so every held sample is dropped
   * - Underflow
     - level 0 in a read cycle
     - no read and no valid sample, ``STATUS.fifo_underflow`` set; the FIFO is already empty
   * - ADC-domain reset
     - ``CTRL.adc_reset`` written with 1
     - no read from that cycle on, then the sequence below

After a stop the slot restarts by the start rule, once 4 samples written after the stop are held.
Overflow takes priority over a read in the same cycle.
The overflow and underflow bits are sticky in ``STATUS`` and can raise ``irq`` through ``IRQ_MASK``.

ADC-domain reset
~~~~~~~~~~~~~~~~

Writing 1 to ``CTRL.adc_reset`` resets the ADC domain alone and leaves the core running.
Clearing only the write pointer is not safe, because the core could sample a Gray pointer caught between two values and read stale words.
The core therefore drives the following sequence, counting from the cycle B in which the start pulse reaches the receive interface:

#. In cycle B the slot stops and the read pointer is held. No read happens in cycle B.
#. At the end of cycle B the ADC-domain reset is asserted. It reaches every ``adc_clk`` register asynchronously, so the write pointer, the capture register and the FIFO words go to 0 without an ``adc_clk`` edge.
#. For the next two cycles the synchronized write pointer is ignored, because it still shows values from before the reset.
#. The core then waits until the synchronized write pointer reads 0 in two cycles in a row.
#. At the end of the cycle with the second zero reading, the read pointer goes to 0 and the reset is released.
#. The ADC domain leaves reset through its own synchronizer on the second or third rising edge of ``adc_clk`` after the release. The next edge captures the first new sample and the edge after that writes it.
#. The slot restarts by the start rule once 4 new samples are held.

``STATUS.adc_reset_busy`` is high from cycle B + 1 until the release. When the reset reaches the synchronizers within one core cycle, that is 4 cycles (B + 1 to B + 4).
A start pulse while the sequence is in progress is ignored.
A start pulse in the first cycle after ``adc_reset_busy`` falls begins a new sequence.
The first valid sample after the sequence is the first sample captured after the ADC domain left reset, and no sample captured before the reset ever leaves the FIFO.
With ``adc_clk`` running, that sample reaches the output register about eight ``adc_clk`` periods after the release.

The sequence does not need ``adc_clk``.
If ``adc_clk`` is stopped, the reset still clears the write pointer, the sequence ends, and the ADC domain stays in reset until the clock returns.

In test mode the sequence's register can't reach any reset pin, so that a scan register can't reset the domain while it shifts.
Only ``rst_n`` resets the ADC domain then, and the sequence waits for two zero readings of a pointer that it has not cleared.
``CTRL.adc_reset`` is therefore not used in test mode.

Chip reset
~~~~~~~~~~

``rst_n`` resets both domains asynchronously.
The ADC domain leaves reset through its own synchronizer on ``adc_clk``, independently of the core, and the core sees an empty FIFO until the first samples are written.
No sample is captured while the ADC domain is in reset, and no read happens while the level is 0, so neither side accepts a transfer while the logic behind it is in reset.

Sample stream and epochs
~~~~~~~~~~~~~~~~~~~~~~~~

While ``CTRL.run`` is 1, every sample that the slot reads is a valid sample.
While it is 0, the slot runs on and the FIFO drains as usual, but no sample is valid, the epoch's sample count holds at 0, and the incomplete flag and the gain sums are cleared.
The epoch counter counts valid samples from 1.
Sample number ``EPOCH_LEN`` carries ``rx_epoch`` and sample number ``EPOCH_LEN / 2`` (integer division) carries ``rx_mid``.
``rx_incomplete`` is high with ``rx_epoch`` when the slot stopped at any time after the previous epoch's last sample. For the first epoch after ``CTRL.run`` is set, only stops after that count.
An epoch ends only with a valid sample, so an epoch can't end while ``adc_clk`` is stopped, and the first epoch after the clock returns is incomplete.

``EPOCH_LEN`` takes values from 16 to 65,535, and a value below 16 is taken as 16.
A core with more than six channels takes a value below ``2.5 * CHANNELS``, rounded up, as that length (25 for ten channels), because the dump chain needs it (Interface, Channel tile ports).
The middle sample and ``EPOCH_CYCLES`` follow the length used, and every length that the register accepts keeps the collection running.
The receive interface takes a new value when an epoch ends and in every cycle while ``CTRL.run`` is 0, so a write during an epoch takes effect for the next epoch.

.. list-table:: Epoch registers
   :header-rows: 1

   * - Register
     - Value
     - Updated
   * - ``EPOCH_COUNT``
     - number of epochs ended since reset, so the number of the last completed epoch; 0 before the first, wraps at 2^32
     - cycle 1 of the epoch's last sample
   * - ``EPOCH_CYCLES``
     - core cycles from the previous epoch's cycle 0 to this epoch's cycle 0, or from the last cycle in which ``CTRL.run`` was 0; saturates at 1,048,575
     - cycle 1
   * - ``GAIN_CLIP``
     - valid samples of the epoch with I or Q at -128 or +127
     - cycle 1
   * - ``GAIN_MAG``
     - sum of ``|I| + |Q|`` over the epoch's valid raw samples
     - cycle 1

In steady state ``EPOCH_CYCLES`` is 4 times ``EPOCH_LEN`` (140,000 for the reset value).
An epoch holds at most 65,535 samples, so ``GAIN_CLIP`` can't exceed 65,535 and ``GAIN_MAG`` can't exceed 16,776,960.
Their saturation is therefore never reached, and ``GAIN_MAG`` bits 31:24 always read 0.
``EPOCH_COUNT`` and ``GAIN_*`` keep their values while ``CTRL.run`` is 0.

What the host sees
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - ``STATUS``
     - Sample stream
     - Results
   * - Overflow
     - ``fifo_overflow`` set, ``slot_running`` 0 until the restart
     - the held samples are lost
     - epoch marked incomplete
   * - Underflow
     - ``fifo_underflow`` set, ``slot_running`` 0 until the restart
     - no sample is lost, the slot waits for 4
     - epoch marked incomplete
   * - ADC-domain reset
     - ``adc_reset_busy`` for the sequence, ``slot_running`` 0 until the restart
     - the held samples and those at the pins until the domain leaves reset are lost
     - epoch marked incomplete
   * - ``adc_clk`` stopped
     - one ``fifo_underflow``, ``slot_running`` 0
     - no valid samples
     - no epoch ends, ``EPOCH_COUNT`` holds

Steering loop
-------------

The steering loop runs once per epoch.
It measures the phase of the master's prompt against the own channel's prompt, filters it, and hands a new carrier frequency correction to the transmit generator 18 cycles after the FIFO output register holds the epoch's last sample.
The numerics are those of the Datapath page, bit for bit.

Pipeline
~~~~~~~~

Cycles count from cycle 0, in which the FIFO output register holds the epoch's last sample.
Every tile raises ``prm_valid`` in cycle 6.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Contents
   * - 7
     - input register
     - master and own prompts and their carrier phases ``phi_m`` and ``phi_o``, chosen by ``STEER_SELECT`` before the register, ``CTRL.steer_enable``, the incomplete flag and the selected channels' disturbed flags; ``prm_seen`` is high
   * - 8
     - product register
     - three products in carry-save form, the faint flag and ``phi_m - phi_o``
   * - 9
     - CORDIC start register
     - ``x``, ``y`` and the start angle, turned into the right half plane; the hold decision
   * - 10 to 15
     - CORDIC register
     - the vector and angle after iterations 0 and 1, 2 and 3, up to 10 and 11
   * - 16
     - integrator, ``STEER_PHASE``, lock
     - ``integ`` updated, ``phase = {held, theta_e}``, ``lock`` and ``lock_change``
   * - 17
     - carrier correction
     - ``STEER_FREQ`` updated, ``freq_valid`` high
   * - 18
     - transmit carrier frequency register
     - ``TX_CARR_FCW + STEER_FREQ``, ``fcw_loaded`` high

The conjugate product uses three multiplications.
With ``Pm = a + jb`` and ``Po = c + jd``, the products are ``k1 = (a + b) c``, ``k2 = (c - d) b`` and ``k3 = (c + d) a``, so ``z_re = k1 - k2`` and ``z_im = k1 - k3``.
This is exact, so ``z`` equals the Datapath page's sum of four products.
A channel number at or above ``CHANNELS`` in ``STEER_SELECT`` selects a prompt and a phase of 0.
Such a prompt is faint for any ``STEER_MIN_MAG`` above 0.

Hold rules
~~~~~~~~~~

The hold decision is made once per epoch, in cycle 9, from the values in the input register.

.. list-table::
   :header-rows: 1

   * - Condition
     - Source
   * - ``CTRL.steer_enable`` is 0
     - sampled in cycle 6
   * - the epoch is incomplete
     - the incomplete flag that the core latches with the epoch's last sample
   * - ``|Re P| + |Im P|`` of either prompt is below ``STEER_MIN_MAG``
     - both selected prompts, compared as 17-bit sums
   * - the master or the own channel is disturbed
     - one flag per channel, which the core latches with the epoch's last sample at the tiles' ports

The core sets a channel's disturbed flag for an epoch when, with both counted at the tiles' ports:

- a valid sample of the epoch meets the channel with ``CH_CTRL.enable`` at 0, the value from before any write in the sample's cycle, or
- a ``CH_CARR_PHASE`` write, or a ``CH_CTRL`` write with ``enable`` 0, reaches the channel in a cycle from that of the epoch's first valid sample up to the one before that of its last valid sample, or
- ``CTRL.run`` is 0 in such a cycle, which sets the flag of every channel.

These are the cycles whose writes take effect inside the epoch, because a write takes effect after the samples at the tiles' ports in its own cycle (Interface, Channel registers).
The core watches the configuration bus and the sample stream as the tiles' ports carry them, keeps a copy of each channel's ``CH_CTRL.enable``, and latches the flags with the epoch's last sample.
Writes of ``CH_CARR_FCW``, ``CH_CODE_FCW`` and ``CH_CODE_SLEW``, and of ``CH_CTRL`` with ``enable`` 1, never set a flag.

In a held epoch the CORDIC still runs and ``STEER_PHASE`` shows its angle with bit 16 set.
``integ``, ``STEER_FREQ`` and ``STEER_CODE`` keep their values, ``freq_valid`` and ``fcw_loaded`` stay low, and ``LAT_STEER`` is not updated.
The transmit frequency therefore stays at ``TX_CARR_FCW`` plus the last correction.

Lock
~~~~

After every epoch, in cycle 16, the loop counts the epochs in a row that were not held and had ``|theta_e|`` at most ``256 * LOCK_CONFIG[7:0]`` (the window in units of pi/128).
The count saturates at 15.
``lock`` is high when the count is at least ``LOCK_CONFIG[11:8]``, so with 0 it rises at the first epoch within the window.
An epoch that is held or outside the window clears the count, and ``lock`` falls in the same cycle.
``lock_change`` is a one-cycle pulse in the cycle in which ``lock`` changes, and sets ``STATUS.lock_change``.
The loop reads ``LOCK_CONFIG`` in cycle 15, so a write takes effect at the first cycle 16 after it, and ``lock`` changes only in cycle 16.
A window of 128 or more admits every angle.

Code loop
~~~~~~~~~

The code loop runs when the dump collector raises ``code_valid`` with both channels' dump word 6, and ``STEER_CODE`` changes two cycles later.
It runs for every epoch whose code words reach the collector, also for an epoch that the collector skips.
It takes ``STEER_SELECT`` as it stands when each code word reaches the collector and ``kc`` as it stands in the cycle after ``code_valid``, so a write during a collection can give that epoch's code correction from the new channels or shift.
With ``c = m * 2^29 + f[31:3]`` taken straight from the 40-bit payload, the difference ``d = c_m - c_o`` is wrapped as follows:

.. list-table::
   :header-rows: 1

   * - ``d >>> 29``
     - Wrapped difference
   * - 1,023 or more
     - ``d - 2046 * 2^29``
   * - below -1,023
     - ``d + 2046 * 2^29``
   * - otherwise
     - ``d``

The result lies in ``[-1023 * 2^29, 1023 * 2^29)``, so a difference of exactly half a code period counts as -1,023 half-chips.
``STEER_CODE`` is the wrapped difference ``>>> (12 + kc)``, sign-extended to 32 bits.
The code loop holds with the hold decision of cycle 9.
The code words of an epoch must arrive before cycle 9 of the next epoch, which they do whenever the dump chain itself keeps up (see the Interface page).

Reset
~~~~~

Only ``rst_n`` resets the steering loop.
It clears ``integ``, both corrections, ``STEER_PHASE``, ``lock`` and the lock count, so the transmit frequency returns to the nominal words.
An ADC-domain reset or a FIFO restart reaches the loop only through the incomplete flag, and the loop then holds for that epoch.

Transmit generator
------------------

The transmit generator makes one complex sample every four cycles, on a free-running 2-bit phase counter ``tx_phase``.
Its code and carrier NCOs, Gold code and rotation follow the Datapath page.
The DAC register in ``tlt_port_regs`` takes I and Q in turn, and every sample is also written to the replica banks.

Pipeline
~~~~~~~~

Cycles count from cycle 0, in which the carrier phase register holds the sample.
``tx_phase`` reads 0 in the cycle in which ``dac_data`` holds a new I.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``tx_phase``
     - Register holding the sample
   * - 0
     - 1
     - carrier phase, code phase and Gold code state; ``code_period_start`` for the first sample of a code period
   * - 1
     - 2
     - sine and cosine, multiplied by the chip value, or 0 when the sample is disabled
   * - 2
     - 3
     - rotation register ``tx_i``, ``tx_q``, with ``tx_mark`` for the first sample of a code period
   * - 3
     - 0
     - DAC register holds I; replica write of ``{Q[9:6], I[9:6]}``
   * - 4
     - 1
     - ``dac_clk`` register rises
   * - 5
     - 2
     - DAC register holds Q; ``dac_mark`` for the first sample of a code period
   * - 6
     - 3
     - ``dac_clk`` register falls

The transmit latency is therefore 3 cycles to I and 5 cycles to Q, and ``LAT_TX`` reads 5.
Assertions in ``tlt_tx_gen`` and ``tlt_port_regs`` check both figures, and check that ``dac_data`` changes only in phases 0 and 2 and the ``dac_clk`` register only in phases 1 and 3.

NCOs and enable
~~~~~~~~~~~~~~~

``CTRL.tx_enable`` is sampled at the end of phase 0 for the sample that follows.
An enabled sample is sent with the NCO state in the carrier phase register, and the NCOs advance at the end of its phase 0, as in a channel.
A disabled sample is sent as 0, and the NCOs hold.
The carrier and code frequency registers load ``TX_CARR_FCW + STEER_FREQ`` and ``TX_CODE_FCW + STEER_CODE`` in every cycle, so a new word is used from the next NCO advance on.
The code phase is the Gold code generator's chip number and a half-chip bit, so a code period starts when the half-chip count wraps from 2,045 to 0.

Replica write
~~~~~~~~~~~~~

Every sample, enabled or not, is written with ``rep_wr_valid`` in its cycle 3.
``rep_wr_index`` counts samples modulo 4,096 and is 0 for the first sample after reset.
The write never stops, so the replica index and the phase counter keep their relation to the transmitted signal through every receive-side event.

Pulse per second
~~~~~~~~~~~~~~~~

A counter of code periods runs from 0 to 999 and advances when a code period starts.
``pps`` is high while the count is below ``PPS_WIDTH``, so it rises at the start of every 1,000th code period and stays high for ``PPS_WIDTH`` code periods.
After reset the count is 0 and the code stands at the start of a period, so ``pps`` is high for the first ``PPS_WIDTH`` periods of transmit time.
Transmit time stands still while ``CTRL.tx_enable`` is 0, and ``pps`` holds its level.
The ``pps`` pin changes in cycle 1 of the period's first sample.
A ``PPS_WIDTH`` of 0 keeps ``pps`` low, and 1,000 or more keeps it high.

Reset
~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Effect on the transmit side
   * - ``rst_n``
     - phase counter, NCOs, Gold code (chip 0), frequency registers, period count, replica index, rotation, DAC register and ``dac_clk`` register to their reset values; ``dac_clk`` and ``dac_data`` low
   * - ADC-domain reset, FIFO restart, slot restart
     - none; the phase counter, ``dac_clk`` and the replica writes run on
   * - ``CTRL.tx_enable`` 0
     - samples are 0 and the NCOs hold; the phase counter, ``dac_clk`` and the replica writes run on

In test mode ``dac_data[3:0]`` carry the outputs of scan chains 0 to 3 through a multiplexer behind the DAC register, and ``dac_data[9:4]`` and ``dac_clk`` keep their functional registers.

DAC output timing
~~~~~~~~~~~~~~~~~

Each DAC word changes at the pin a register delay and a pad delay after the ``clk`` edge that starts phase 0 or 2.
The ``dac_clk`` register toggles one cycle (7.14 ns) later and reaches its pin through a delay line of four ``sg13g2_dlygate4sd3_1`` cells (``tlt_delay_line``) and the same kind of pad.
The table gives the delays from the kit's Liberty tables.
It assumes 0.07 pF on the net from the last driver to each pad (pad input and wire), 0.15 ns clock slew at the registers and 10 pF at each pin.

.. list-table::
   :header-rows: 1

   * - Element
     - Slow corner (1.08 V, 125 C), rise / fall
     - Fast corner (1.32 V, -40 C), rise / fall
   * - data register, clock to output, into the pad net
     - 0.65 / 0.59 ns
     - 0.29 / 0.26 ns
   * - ``dac_clk`` register, clock to output, into the first delay cell
     - 0.37 / 0.35 ns
     - 0.17 / 0.17 ns
   * - delay cell inside the line
     - 0.58 / 0.61 ns
     - 0.25 / 0.25 ns
   * - last delay cell, into the pad net
     - 0.89 / 0.90 ns
     - 0.38 / 0.38 ns
   * - delay line of four cells
     - 2.61 / 2.71 ns
     - 1.12 / 1.13 ns
   * - ``sg13g2_IOPadOut16mA`` at 10 pF
     - 4.42 / 4.06 ns
     - 1.88 / 1.50 ns

Over all four pairs of data and clock edges, each ``dac_clk`` edge reaches the pin 9.18 to 9.89 ns after the data change at the slow corner and 7.77 to 8.54 ns after it at the fast corner.
A line of 1.9 ns alone would bring the earliest edge to 8.4 ns, because the pad falls 0.36 ns faster than it rises and the lightly loaded ``dac_clk`` register is about 0.25 ns faster than a data register.
The DAC's 6 ns setup is met by the edge position less 6 ns, and its 2 ns hold by 14.28 ns less the edge position less 2 ns.
The margins below include 5% OCV on both paths, the clock uncertainty of 0.21 ns (setup) and 0.05 ns (hold), and 0.1 ns of clock skew between the two registers.

.. list-table::
   :header-rows: 1

   * - Delay cells
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - 3
     - 1.69 ns
     - 2.23 ns
     - 0.99 ns
     - 3.58 ns
   * - 4 (chosen)
     - 2.27 ns
     - 1.63 ns
     - 1.24 ns
     - 3.32 ns
   * - 5
     - 2.85 ns
     - 1.02 ns
     - 1.48 ns
     - 3.06 ns

Setup at the fast corner and hold at the slow corner trade against each other.
Each further cell costs about 0.6 ns of hold at the slow corner but gains only 0.24 ns of setup at the fast corner, because the cells are 2.3 times faster there while the 7.14 ns cycle is not.
Four cells give the largest worst-case margin, 1.24 ns, and no count gives 2 ns on both.
A ``sg13g2_dlygate4sd1_1`` (0.22 ns slow, 0.09 ns fast) can trim the balance once routed parasitics are known.
These figures are a derivation from the Liberty tables, and sign-off timing of the routed chip decides.
The delay cells carry ``keep`` in the RTL, and the flow must not resize, buffer or remove them.
