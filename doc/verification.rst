Verification
============

The testbenches check the RTL and the netlists against a bit-exact reference model of the Datapath page, through vector files that the model writes.

Reference model and vectors
---------------------------

The reference model in ``model/tlt_model/`` follows the Datapath page step by step: the Gold code, the channel tile, the delayed sign-data LMS canceller, the steering loop with its CORDIC, the transmit generator, and a chip-level loopback of the station's own transmission.
``model/make_vectors.py`` drives it with fixed seeds and writes every file under ``tests/cases/``.
It uses the Python standard library only.
The noise is built on ``random.random()``, whose sequence Python keeps stable, so the files are byte-identical each time you regenerate them.

.. code-block:: text

   make -C model vectors          regenerate tests/cases/
   make -C model test             run the model's own tests (also: python3 model/test_model.py,
                                  or python3 -m pytest model)

Never edit a vector file by hand.
The last model test regenerates every file into a scratch folder and fails if a committed file differs, so a model change that is not followed by ``make -C model vectors`` is caught.

.. list-table:: Model tests
   :header-rows: 1

   * - Test
     - Check
   * - ``test_gold_first_chips``
     - first 10 chips of GPS PRN 1 to 10 against the octal values of IS-GPS-200, Table 3-Ia (PRN 1 is 1440)
   * - ``test_gold_correlation_values``
     - 512 ones per period, and auto- and cross-correlations of PRN 1 and 2 in {-65, -1, 63}
   * - ``test_gold_taps_out_of_range``
     - a tap outside 1 to 10 reads 0
   * - ``test_cordic_against_atan2``
     - 5,000 random vectors: angle within 13.6 units of ``math.atan2`` (1 unit = pi/32768), the sum of the last residual angle, the table rounding and the input shift
   * - ``test_cordic_zero_vector``
     - a zero vector gives 18,177 units (1.74 rad)
   * - ``test_steering_half_turn``, ``test_steering_holds``, ``test_lock_epochs_zero``, ``test_steering_saturates``, ``test_code_loop_wraps``
     - real carrier difference with NCO phases half a turn apart, every hold condition, the lock count, saturation, code-loop wrap
   * - ``test_channel_hand_step``, ``test_channel_tables_and_chip_indices``, ``test_channel_correlation_peak``, ``test_channel_slew_and_wrap``, ``test_channel_disabled``
     - hand-computed wipe-off and chips, the wipe-off tables against their formula, the early, prompt and late chip indices, the correlation peak, slew and the wrap of ``m`` at 2,046, a disabled channel
   * - ``test_steering_same_signal``, ``test_steering_disturbed_epochs``
     - two channels on one signal: the start angle within 1 degree of the prompts' angle difference for still, slow and 100 kHz NCOs at six phase pairs; a phase step of the master at sample 816 and its enable at sample 1,175 set its disturbed flag and hold the loop (36.7 and 106.8 degrees without the hold), a run stop sets the flag, and a frequency step of 4,096 at sample 1,024 neither sets it nor moves the angle by more than its 0.09-degree bound
   * - ``test_transmit_first_samples``
     - first transmit sample after enable (-254, 0, replica ``0C``), rounding of an exact half, the tables, the disabled output
   * - ``test_canceller_hand_update``, ``test_canceller_loopback_converges``, ``test_canceller_largest_step_diverges``
     - hand-computed weight update, the sign of a zero replica and saturation, convergence on a loopback, divergence at ``mu`` = 0
   * - ``test_vectors_are_current``
     - committed vectors equal freshly generated ones

All 22 tests pass with ``make -C model test``.
Every test was seen to fail on at least one broken copy of the model or of a vector file, among them a wrong G2 feedback tap, a tap range off by one, a wrong CORDIC or wipe-off table entry, the missing half-turn step of the CORDIC, a missing hold condition, a wrapping integrator, the lock count rule, the weight update shift, the sign of zero, the wipe-off sign, a late chip one half-chip off, rounding by 63 instead of 64, and one changed vector digit.

File format
~~~~~~~~~~~

Every vector file is read with ``$readmemh``.
Its first line is a comment that names the generator, and in a record file the second line names the fields.
A record is a fixed list of hexadecimal tokens, one per field, and a line holds one record unless stated otherwise.
A signed field is two's complement in its width and written with the width divided by 4, rounded up, in digits.
You can load any file into a ``logic [63:0]`` array, where field ``j`` of record ``r`` lands at index ``r * F + j`` for a file with ``F`` fields.
A ``params.hex`` file holds one value a line, each followed by its name in a comment, in the order given below.

Gold codes
~~~~~~~~~~

``gold/codes.hex`` holds two records for each tap pair: the 64 chips from chip 0, and the 64 chips from chip 992, which cross from chip 1,022 to chip 0.
The tap pairs are those of PRN 1 to 10, then (5, 5), (0, 7) and (1, 15).

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Contents
   * - ``tap_a``, ``tap_b``
     - 4, 4
     - the two G2 taps
   * - ``start``
     - 16
     - first chip index ``k``
   * - ``chips``
     - 64
     - bit 63 is ``G(start)``, bit 0 is ``G(start + 63)`` modulo 1,023

Channel tile
~~~~~~~~~~~~

Each tile case is a sample stream with its register writes, and the expected dump words and prompt outputs of every epoch.

.. list-table:: Tile files
   :header-rows: 1

   * - File
     - Fields (bits)
     - Contents
   * - ``params.hex``
     - ``chan_id`` (4), ``epoch_len`` (16), ``samples`` (16), ``writes`` (16), ``epochs`` (16)
     - the channel number of the vectors, and the record counts
   * - ``samples.hex``
     - ``flags`` (4), ``raw_i``, ``raw_q``, ``clean_i``, ``clean_q`` (8 each)
     - one record per valid sample; ``flags`` bit 0 is ``smp_epoch`` and bit 1 ``smp_mid``
   * - ``writes.hex``
     - ``sample`` (16), ``address`` (8), ``data`` (32)
     - register writes on ``cfg_addr`` and ``cfg_wdata``
   * - ``dump.hex``
     - ``word0`` to ``word7`` (48 each)
     - one record per epoch, the tile's own 8 dump words in order
   * - ``prompt.hex``
     - ``prm_i``, ``prm_q``, ``prm_phase`` (16 each)
     - one record per epoch, at ``prm_valid``

Apply the writes whose ``sample`` field is ``n`` after sample ``n - 1`` and before sample ``n``, in file order, with the sample bus idle for at least 8 cycles before the first and after the last of them.
Some writes address other channels and must be ignored.
After an epoch end a tile with ``chan_id`` = ``c`` first passes on ``8 * c`` words from ``dump_in``, which you supply, and then sends the words of ``dump.hex``.
To run a case with ``chan_id`` tied to another value, map the channel field of the write addresses and of the dump words (bits 47:44).

.. list-table:: Tile cases
   :header-rows: 1

   * - Case
     - Channel, epoch
     - Contents
   * - ``tile_track``
     - 2, 400 samples (middle 200), 6 epochs
     - Raw input: PRN 2, amplitude 24, noise sigma 10, 0.0123 cycles a sample, 37.3 half-chips ahead of the NCO.
       Clean input: PRN 1 on another carrier.
       A slew of 37 before sample 300 aligns the code, so prompt beats early and late in epochs 2, 3 and 6.
       Carrier phase load at 850, writes to every register of channels 3 and 10, epoch 4 disabled (zero sums, NCOs hold).
       From sample 1600 the clean input with taps (2, 6), slews of 63 and then 25 while the first is pending, and new frequency words at 2200 after the middle sample.
       At 1610, with a slew pending, and at 2300, without one, the code word is set for one sample so that the fraction's add carries out only through the low half's carry into an upper half of ``FFFF``.
   * - ``tile_wrap``
     - 0, 333 samples (middle 166), 5 epochs
     - Random samples, a fifth of them at -128 or +127.
       Code word ``F0000000`` with a slew of 2,045, so ``m`` wraps at 2,046 in epoch 4, and carrier word ``9E3779B9``.
       Taps (1, 10), (0, 7) and (1, 15), raw and clean.
       Disabled from 720 to 800 (partial sums), carrier phase load at 999 (first sample of epoch 4, after the dump), disabled at 1300 (epoch 4 dumps zero), enabled again at 1400 with code word ``FFFFFFFF``, a slew of 1,000 and carrier phase ``FFFFFFFF``.
       Writes to every register of channels 1 and 12, and at 1500 the same one-sample carry through the upper half as in ``tile_track``, while slewing.

Canceller
~~~~~~~~~

The model gives x[n] the reference vector ``R[n][k] = r[n + base - k]``, where ``r`` is the replica list of the case counted from index 0.
The canceller reads ``r[b(n) - k]`` with ``b(n)`` the transmit index at the read point of sample ``n``'s slot minus ``D``.
Your testbench must therefore write ``r[t]`` at ``rep_wr_index`` = ``t`` modulo 4,096, and place x[n] so that the transmit index at its read point is ``n + base + D``.
The position of that read point in the slot is given in the Canceller section of the Datapath page.
Set ``CANC_DELAY`` and ``CANC_STEP`` from the case, clear the weights, and keep the canceller enabled from x[0] on.

.. list-table:: Canceller files
   :header-rows: 1

   * - File
     - Fields (bits)
     - Contents
   * - ``params.hex``
     - ``delay`` (12), ``step`` (4), ``base`` (16), ``samples`` (16), ``replica`` (16)
     - ``D``, ``mu``, ``base``, the number of x[n] and of r[t]
   * - ``replica.hex``
     - ``r`` (8), 16 records a line
     - r[t] from t = 0, in the ``rep_wr_data`` format ``{q[3:0], i[3:0]}``
   * - ``samples.hex``
     - ``x_i``, ``x_q``, ``e_i``, ``e_q`` (8 each)
     - receive sample and expected error; the clean sample equals the error
   * - ``weights.hex``
     - ``w0_re``, ``w0_im`` to ``w7_re``, ``w7_im`` (16 each)
     - ``W[n]``, the weights used for x[n], so records 0 and 1 are 0

In the loopback cases x[n] is ``0.38 exp(0.7j) tx[n + 5] + 0.07 exp(-1.1j) tx[n + 4]`` scaled by 256 over ``TX_AMPLITUDE``, plus noise of sigma 2, quantized to 8 bits.
With ``base`` = 8 the main echo lands on tap 3.
The transmit generator runs at a carrier of 1.5 kHz with PRN 1.
The power figures below are the mean of ``|x|^2`` and ``|e|^2`` over the last quarter of each case, from ``make -C model vectors``.

.. list-table:: Canceller cases
   :header-rows: 1

   * - Case
     - ``TX_AMPLITUDE``, ``D``, ``mu``
     - Result
   * - ``canc_loop_mu4``
     - 256, 64, 4
     - x 8,951, e 226
   * - ``canc_loop_mu2``
     - 256, 64, 2
     - x 8,951, e 123, the largest step that converges fully at this amplitude
   * - ``canc_full_mu3``
     - 511, 64, 3
     - x 8,953, e 50, the largest step that converges fully at full amplitude
   * - ``canc_diverge_mu0``
     - 256, 64, 0
     - x 8,951, e 25,231, diverges and saturates ``W`` and ``e``
   * - ``canc_random_d8``
     - random ``r`` and ``x``, 8, 5
     - least legal delay
   * - ``canc_far_d4088``
     - random ``r`` and ``x``, 4,088, 1
     - greatest legal delay, which reads the oldest words of the buffer

The generator also runs the loopback at every step size and prints the error power.

.. list-table:: Error power over the last quarter against ``mu``
   :header-rows: 1

   * - ``TX_AMPLITUDE``
     - x
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 256
     - 8,951
     - 25,231
     - 676
     - 123
     - 143
     - 226
     - 348
     - 440
     - 507
   * - 511
     - 8,953
     - 30,239
     - 26,891
     - 3,583
     - 50
     - 71
     - 118
     - 190
     - 283

A larger replica leaves less room for the step, because the sign-data update ignores the size of the replica, so the loop gain grows with it.

Steering loop
~~~~~~~~~~~~~

Each record of ``epochs.hex`` holds the inputs of one epoch and the state after its update.
``steer_enable`` and the incomplete flag are inputs of the record.
``integ`` is internal to the loop, so compare it only where your testbench can see it.

.. list-table:: Steering files
   :header-rows: 1

   * - File
     - Fields (bits)
     - Contents
   * - ``params.hex``
     - ``kp``, ``ki``, ``kc`` (4 each), ``min_mag`` (16), ``lock_window`` (8), ``lock_epochs`` (4), ``epochs`` (16)
     - ``STEER_GAIN``, ``STEER_MIN_MAG`` and ``LOCK_CONFIG`` fields
   * - ``epochs.hex``
     - inputs ``enable``, ``incomplete`` (4 each), ``pm_i``, ``pm_q``, ``po_i``, ``po_q``, ``phi_m``, ``phi_o`` (16 each), ``code_m``, ``code_o`` (40 each); results ``theta_e`` (16), ``held`` (4), ``integ``, ``freq``, ``code`` (32 each), ``lock`` (4)
     - prompts and middle-sample phases of the master and own channels, dump word 6 payloads, and the expected ``theta_e``, hold flag, integrator, carrier and code corrections and ``lock``

.. list-table:: Steering cases
   :header-rows: 1

   * - Case
     - Contents
   * - ``steer_loop``
     - 64 epochs of a closed loop over 1,000-sample epochs with the reset gains, 40 Hz own offset, a zero master prompt at epoch 20, an incomplete epoch 30, ``steer_enable`` low at 40 and 41, and NCO phases half a turn apart at 50 to 52; ``lock`` holds from epoch 45 on
   * - ``steer_half_turn``
     - 11 epochs with the two NCO phases always half a turn apart; ``theta_e`` equals the real carrier difference (0.01 to 0.49 turn, either sign) within 40 units
   * - ``steer_edges``
     - 180 epochs with ``kp``, ``ki`` and ``kc`` at 0 and ``min_mag`` at 0: ``integ`` and ``freq`` saturate, extreme prompt values, zero prompts at epochs 105 and 106 that are not held and give the false CORDIC angle, and code differences on both wrap points

Transmit generator
~~~~~~~~~~~~~~~~~~

``samples.hex`` holds ``i`` and ``q`` (12 bits, the 10-bit outputs sign-extended) and ``replica`` (8 bits, ``{q[9:6], i[9:6]}``) of each transmit sample, from the first enabled sample after reset.
While ``tx_enable`` is 0 the output is 0 and the NCOs hold, so after a pause the sequence continues with the next record.
``params.hex`` holds ``tx_carr_fcw``, ``tx_code_fcw`` (32 each), ``tx_prn`` (8), ``tx_amplitude`` (12) and ``samples`` (16).

.. list-table:: Transmit cases
   :header-rows: 1

   * - Case
     - ``TX_CARR_FCW``, ``TX_CODE_FCW``, ``TX_PRN``, ``TX_AMPLITUDE``
     - Samples
   * - ``tx_default``
     - reset values: 0, ``0EF70C1D``, ``062``, ``100``
     - 1,100
   * - ``tx_rotate``
     - ``0A3D70A4``, ``0EF70C1D``, ``073``, ``1FF``
     - 1,100
   * - ``tx_wrap``
     - ``F0000000``, ``FFFFFFFF`` (the code wraps at 2,046 half-chips), ``0A1``, ``0AB``
     - 2,100
   * - ``tx_small``
     - ``00C0FFEE``, ``7FFFFFFF``, ``095``, ``001``
     - 600
   * - ``tx_round``
     - ``0147AE14``, ``1DEE1839``, ``084``, ``0C0`` (products that end in an exact half)
     - 600

Chip loopback scenario
~~~~~~~~~~~~~~~~~~~~~~

``chip_loopback`` is an ADC stream for the chip testbench.
It holds the master (PRN 2, amplitude 10, -3,050 Hz) and the station's own transmission (PRN 1, amplitude 256, 1.5 kHz), which comes back 62 samples late through the taps ``0.44 exp(0.7j)`` and ``0.07 exp(-1.1j)`` at nearly full scale, with noise of sigma 3, quantized to 8 bits.
The epoch is 1,000 samples.

The stream is tied to the DAC output.
Call A the ``adc_clk`` period in which ``dac_data`` carries the I value of the first enabled transmit sample, which is the first nonzero I after ``tx_enable`` is set.
Drive stream sample ``s`` on ``adc_i`` and ``adc_q`` in period ``A + s``, and zeros before it.
The echo in stream sample ``s`` is then transmit sample ``s - 62``.

.. list-table:: Scenario files
   :header-rows: 1

   * - File
     - Fields (bits)
     - Contents
   * - ``params.hex``
     - ``epoch_len``, ``s0_first``, ``s0_count``, ``s0_nominal``, ``epochs``, ``stream_length``, ``echo_delay``, ``transmit_samples``, ``soft_first_epoch`` (16 each), ``master_error_limit`` (32), ``own_ratio_shift`` (4)
     - scenario sizes and the limits of the soft checks
   * - ``script.hex``
     - ``op`` (4), ``address`` (16), ``data`` (32)
     - the steps of the run, in order
   * - ``stream.hex``
     - ``sample`` (16), 8 records a line
     - ``{adc_i, adc_q}`` of stream sample ``s``
   * - ``transmit.hex``
     - ``i``, ``q`` (12 each), 8 records a line
     - DAC I and Q of the first 2,048 transmit samples
   * - ``expect_raw.hex``
     - ``s0``, ``epoch``, ``gain_clip`` (16 each), ``gain_mag`` (32), ``theta_e`` (16), channel 1 and then channel 2 ``ei``, ``eq``, ``pi``, ``pq``, ``li``, ``lq`` (28 each), ``ideal_pi``, ``ideal_pq`` (28 each)
     - results that depend on the start offset, one record per start offset and epoch
   * - ``expect_nco.hex``
     - ``epoch`` (16), then for channels 0 to 5 ``code`` (40) and ``carrier`` (32)
     - payloads of dump words 6 and 7, the same for every start offset

.. list-table:: Script operations
   :header-rows: 1

   * - ``op``
     - Action
   * - 1
     - SPI write of ``data`` to word address ``address``
   * - 2
     - wait for period A, then start the stream
   * - 3
     - wait until the ADC pins carry stream sample ``data``
   * - 4
     - run to the end of the stream, then read the results

The script sets ``EPOCH_LEN`` to 1,000, ``CANC_DELAY`` to 64, ``CANC_STEP`` to 6 and ``STEER_SELECT`` to ``12`` (master channel 2, own channel 1), and writes the transmit registers and four channels.
Channel 0 tracks the master on the clean sample, channel 1 the own signal on the raw sample, channel 2 the master on the raw sample and channel 3 the own signal on the clean sample.
Channels 4 and 5 stay at reset, so their accumulators and NCO words are 0.
The model's ``CHANNELS`` (in ``scenario.py``) is 6, as in ``tlt_core``.
It then sets ``CTRL`` to 2 (``tx_enable``), waits for A, and at stream sample 227 starts the write of 7 (``run``, ``tx_enable``, ``canc_enable``).
``steer_enable`` stays 0, so the loop holds and ``STEER_FREQ`` stays 0.

Call s0 the first stream sample that the channels see.
A write frame at 10 MHz that starts at stream sample 227 takes effect about 48 bit periods later, and the FIFO adds about 5 samples, so s0 is about 400.
``expect_raw.hex`` covers s0 from 384 to 415, and you find yours as the one whose record matches the first epoch that you read.
``GAIN_MAG`` alone is not unique in that window, but the channel 1 accumulators are.
Every later record of that s0 must then match exactly.

.. list-table:: Bit-exact results of each epoch
   :header-rows: 1

   * - Result
     - Expected
   * - result word 0
     - the epoch number, from 1, with the incomplete flag 0
   * - result word 1, ``GAIN_CLIP`` and ``GAIN_MAG``
     - ``gain_clip`` and ``gain_mag``
   * - ``STEER_PHASE``
     - bit 16 set, bits 15:0 ``theta_e`` of that epoch
   * - dump words 0 to 5 of channels 1 and 2
     - the channel 1 and channel 2 fields, sign-extended to 40 bits
   * - dump words 6 and 7 of every channel
     - ``expect_nco.hex``
   * - dump words 0 to 5 of channels 4 and 5
     - 0

Channels 0 and 3 see the cancelled samples, which depend on where the echo falls among the canceller's taps.
With ``b(n)`` the canceller's read index for stream sample ``s``, the main echo lands on tap ``b(n) - s + 62``.
The model runs the canceller with that tap at 1 to 6, for every fifth s0 of the window and the last one, and the limits below hold for all of these runs.
From epoch ``soft_first_epoch`` (2) to the last, the testbench checks:

* The sum over these epochs of ``|PI - ideal_pi| + |PQ - ideal_pq|`` for channel 0 is at most ``master_error_limit`` (410,004).
  The model gives at most 191,840, and the same sum for channel 2 on the raw samples is at least 876,270.
  ``ideal_pi`` and ``ideal_pq`` are channel 2's prompt sums on the same stream without the echo.
* In every epoch, ``|PI| + |PQ|`` of channel 3 is at most that of channel 1 shifted right by ``own_ratio_shift`` (2).
  The model's largest ratio is 0.121.

``transmit.hex`` lets you check ``dac_data`` bit for bit from period A on.

The step of 6 is deliberate.
At the reset step of 4 the filter adapts within a chip and cancels part of the master as well, because a slow carrier makes both the master and the replica nearly constant over a chip.
Run on the same stream without the echo, the canceller keeps 18% of the master's prompt at ``mu`` = 2, 44% at 4, 76% at 6 and 85% at 7 (epochs 2 to 8, s0 of 400, echo tap 4, printed by ``make -C model vectors``).
At ``mu`` = 6 the own signal's prompt still falls to at most 0.121 of its raw value.

Testbench
---------

The chip testbench ``tb/tlt_chip_tb.sv`` holds ``tlt_chip`` once, as ``dut``, and drives and watches its signal pads only.
It uses no DPI, overrides no parameter, reaches into no instance and writes no file.
Helper modules play the chip's neighbours, and the arithmetic of the Datapath page is repeated in a package:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/tlt_spi_host.sv``
     - SPI mode 0 host at 10 MHz: ``spi_mosi`` changes 30 ns after a rising edge, ``spi_miso`` is sampled 1 ns before the next one, and ``spi_miso`` is checked to be low outside the read data. It writes, reads bursts, pauses inside a read frame, cuts frames at any bit, and ends a frame a chosen time after the last edge. In test mode it clocks a frame on ``clk`` instead, as the Scan page describes.
   * - ``tb/tlt_adc_source.sv``
     - ``adc_clk`` at exactly four ``clk`` periods, because both clocks share one reference, with a fixed offset of 2.37 ``clk`` periods. Data are launched 8 ns after each rising edge, from a constant or a table, and the period can be stretched or shortened or the clock stopped.
   * - ``tb/tlt_dac_monitor.sv``
     - the DAC phase rules in every run, and the transmitted samples against the transmit formula or ``transmit.hex``. It keeps the last 4,096 samples, which ``test=steer_still`` sends back to the ADC pins.
   * - ``tb/tlt_bench_pkg.sv``
     - the channel and steering loop of the Datapath page as classes, the Gold code and the transmit sample, used by both testbenches; the chip testbench repeats the canceller in ``canceller_words``, written for speed

Build and run the testbenches with ``tests/run_bench.sh`` (``chip``, ``channel``, ``core`` or ``all``, optionally followed by run names).
Its default lists hold every run of the three testbenches.
It reads the file lists from ``designs/tlt_chip.json`` and ``designs/tlt_channel.json``, builds with Verilator (``--binary --timing --threads 1 -j 2``) in ``build/tb/`` or in ``$BUILD``, writes pad models with directed pins there, and prints the verdict, time and figures of every run.
Each run is chosen by ``+test=NAME`` and takes the ``clk`` period from ``+period_ns``.
A watchdog on simulated time ends a run that hangs with ``BENCH FAIL``, and the last line of a run is ``BENCH PASS`` or ``BENCH FAIL``.
``+cases=DIR`` reads the vectors from another folder than ``tests/cases/``.
A free-running ``adc_clk`` of 28.57 ns against a ``clk`` of 7.14 ns would drift by one sample in about 2,900 and underflow the FIFO within about 9,000 samples, which is why the source derives its period from ``+period_ns``.

Expected results
~~~~~~~~~~~~~~~~

The workload run compares the chip with the model's ``chip_loopback`` scenario, and ``test=steer_still`` sends the chip's own transmission back to it.
Every other run drives the ADC with a constant sample, or with two constants one after the other.
Results then depend only on the number of valid samples in each epoch, not on where the epochs fall in time, so the bench computes every dump word, gain sum, measured phase, frequency correction and lock state of every epoch with the package's classes and compares them bit for bit.
Channels whose NCO state must survive a stop of ``CTRL.run`` run with a code word of 0 and get their carrier phase and accumulators reloaded before the next run.
Their carriers start on the angle of a table entry and stand still or turn by a quarter turn a sample, so the wipe-off's rounding error, which a reload leaves as it is, stays 0.
Register writes made while ``adc_clk`` is stopped reach the model between the samples before and after the stop, so a channel can be changed in the middle of an epoch.

Every chip reset that the bench applies releases ``rst_n`` 0.37 ``clk`` periods after an edge, and the ``dac_clk`` pad must first read high at the third edge after the release, as the Interface page gives.

The DAC monitor samples ``dac_clk`` and ``dac_data`` 0.75 ``clk`` periods after every edge, from 12 cycles after each chip reset.
It fails a run when ``dac_clk`` does not toggle exactly every second cycle, when its rising edge moves to another phase of the four-cycle slot, when ``dac_data`` changes in a cycle that is not followed by a ``dac_clk`` edge, or when either is unknown.
The word before a rising edge is taken as I and the word before a falling edge as Q.
With the steering loop off, the monitor computes every transmit sample from the NCOs' reset state and compares both words, so a swap of I and Q, a lost sample or a moved frequency fails the run.
While ``adc_clk`` is stopped in ``test=adc_stop``, it checks that the carrier phase of every sample is explained by one start phase and the frequency word read over SPI.

Chip runs
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 64 24

   * - Run
     - Checks
     - Covers
   * - ``test=workload``
     - The script of ``chip_loopback``, with stream sample ``s`` driven in ``adc_clk`` period A + ``s``. The header of every epoch (number, incomplete flag, ``GAIN_CLIP``, ``GAIN_MAG``, ``STEER_PHASE``) is read in one frame right after each epoch, and the whole bank of epoch 8 at the end. The first sample s0 is the one start in the window whose headers of all 8 epochs and channel 1 words of epoch 8 match; the dump words of channels 1 and 2, all NCO words and the zero channels 4 and 5 of epoch 8 must then match exactly, and channels 0 and 3 meet the scenario's limits. The first 2,048 DAC samples are compared with ``transmit.hex``. Afterwards the code word is raised so that a code period starts, and the loop is enabled for two epochs, to read ``LAT_TX`` and ``LAT_STEER``.
     - throughput, the three fixed latencies, R7, R8
   * - ``test=resets``
     - ``rst_n`` asserted in the middle of a write frame, a write frame that starts in reset and ends after it (must be ignored), and the first frame after the release, a write and read-back 4 us later and again 50 ns after ``rst_n`` rises; register reset values and traffic from fresh NCOs afterwards. ``CTRL.adc_reset`` with ``adc_clk`` running and ``run`` set, the input switched from one constant to another after the write: the epoch must be incomplete, its gain sums must split into the two constants, and its dump words must equal those of that split, so no zero or stale word reached a channel; the next epoch is complete and exact. ``CTRL.adc_reset`` with ``adc_clk`` stopped at the first trailer edge and ``run`` clear, then ``run`` set and the clock restarted on a second constant: the first epoch holds only new samples (``GAIN_CLIP`` proves it), its first valid sample is the first slot after the restart, and it is complete. ``spi_cs_n`` raised inside a write and a read frame, each followed by a frame 100 ns later.
     - R1, R9, S2
   * - ``test=fifo``
     - ``adc_clk`` stretched by a quarter for 40 samples (underflow), shortened by a quarter (overflow) and stopped for 3 us (underflow), each right after an epoch end: the sticky bit, ``irq`` through ``IRQ_MASK`` and its clearing, ``slot_running`` low while stopped and high again, the incomplete flag of that epoch only, exact results of that epoch and the next, ``EPOCH_CYCLES`` of 4 times ``EPOCH_LEN`` again. Writes to channels 6, 7 and 15, which have no tile, must not reach channels 0 and 1. The transmit samples are checked throughout.
     - FIFO restart, S2
   * - ``test=adc_stop``
     - The loop locks on a constant input (own and master NCOs half a turn apart), then ``adc_clk`` stops for about 260 us, more than four epochs. While stopped: no ``result_ready``, ``EPOCH_COUNT`` and ``STEER_FREQ`` unchanged, one ``fifo_underflow``, no slot, and a DAC carrier of constant frequency over about 9,000 samples. After the restart the first epoch is incomplete and held, ``STEER_FREQ`` is unchanged, ``lock`` falls and ``lock_change`` is set; the loop then resumes as predicted.
     - R10
   * - ``test=delay``
     - From a chip reset, the transmitter sends a tone of 65/4096 turn a sample at ``TX_AMPLITUDE`` 511 with a constant chip for 4,200 samples, so that every replica index holds its own tone phase. The canceller then runs for one epoch of 1,000 samples on a constant input, in four passes at ``D`` = 4, 1,370, 2,735 and 4,095. The first pass tries all 4,096 replica offsets, and the clean channel's words 0 to 5 must equal the canceller model at one of them. Each pass repeats the same cycles from reset, so every later pass must match at exactly that offset moved back by ``D``. Together the four passes read at least 660 samples from each replica bank, so a wrong replica word or address shows in the clean channel's words.
     - legal ``D`` range, replica banks, R7
   * - ``test=claim``
     - The first epoch goes to bank 1 and the banks alternate; word 55, the last channel's word 7, is not 0, and words 56 and up read 0. A 16-word read that starts 50 us before an epoch end returns the earlier epoch throughout, without an overrun. A read frame that pauses 2.5 epochs after word 2 returns one epoch throughout, sets ``claim_overrun`` and ``irq``, and the newest bank afterwards holds the epoch written again during the claim, with bit 33 set. Banks written without a claim have bit 33 clear.
     - R11
   * - ``test=spi``
     - Reset values, writable bits and read-only registers in bursts, unused and aliased addresses, the burst wrap from ``0x7FFF``. Writes whose frame ends 5 ns after edge 56 take effect; frames that end before edge 49 or within 20 ns of it write nothing; frames that end 60 ns or more after edge 49 write. Reads at 2.5, 5 and 12.5 ns half periods: a late word reads ``0xDEADDEAD``, so do the words after it, and ``spi_late`` and ``irq`` follow. ``pps`` high after reset, low with ``PPS_WIDTH`` 0, and falling after one code period with ``PPS_WIDTH`` 1. ``result_ready``, ``irq`` masking, ``EPOCH_COUNT`` counting and holding, and a read frame that spans a chip reset returning ``0xDEADDEAD`` without ``spi_late``.
     - S3, SPI frame rules
   * - ``test=steer``
     - Master channel 2 and own channel 5 see the same input with carrier NCOs half a turn apart, the own code slewed by 3 half-chips. Every epoch's ``STEER_PHASE``, ``STEER_FREQ``, ``STEER_CODE``, ``STATUS.lock`` and ``lock`` match the model, and the measured phase stays near 0 because the NCO phase difference is taken out. Then holds by ``STEER_MIN_MAG`` and by ``steer_enable``, master and own swapped, other gains, and the bank's word 2. ``LAT_RX`` and ``LAT_STEER`` read 5 and 18. Next, master channel 7, which has no tile, with ``STEER_MIN_MAG`` 0 and a new code loop shift: the carrier loop runs on a prompt of 0, and ``STEER_CODE`` holds because no master code word arrives. Then, twice from a fresh reset and at the reset gains, one epoch with master channel 1 and own channel 4 on the input (83, -67), carrier words of 0, master phase ``73400000`` and own phases ``80400000``, then ``03000000``. The prompts are (507, -194) and (423, -347), then (507, -194) and (-401, 375), so the own prompt's Q is odd and the real part of Pm conj(Po) is about 2^18 (281,779 and -276,057), in the right and then the left half plane. The prompts of the epochs before stay below 300, which left a fault in the upper carries of that real part unseen. In the first of the two epochs, bits 3:0 of that real part's carry-save form carry into bits 4 to 19, which stop the carry, so a group propagate term of the adder that is wrongly 1 across them adds 2^20. Its measured phase is 67 units, and would be -11 with bit 0 of the own Q cleared. The run fails if the model's angle moves with that bit in neither epoch.
     - S1, R8
   * - ``test=steer_still``
     - ``adc_i`` and ``adc_q`` carry the chip's own transmission from the DAC pins, each component times 0.4, 40 samples late, plus -1, 0 or +1 at random, with ``TX_AMPLITUDE`` 300, ``TX_CARR_FCW`` 0, ``CANC_DELAY`` 40, 2,048-sample epochs and ``CTRL`` 3. Channels 0 and 1 are set alike (``CH_CTRL`` ``621``, carrier word 0), with ``STEER_SELECT`` ``10`` and ``STEER_MIN_MAG`` 0. The first valid sample is the one ADC edge whose 2,048 samples explain channel 0's first epoch, and one slew puts both channels on the received code. Four pairs of carrier phases follow (20 and 0 degrees, 47.0 and 18.5, 3 and 17 inside one sector, 300 and 123.4), each read two epochs after its writes, with ``STEER_PHASE`` read between two ``EPOCH_COUNT`` reads that must equal word 0 of the bank read next. Three checks are made for every pair. The wipe-offs' share, the exact angle of Pm conj(Po) from the two channels' full prompt sums (dump words 2 and 3) plus ``phi_m - phi_o`` (the written ``CH_CARR_PHASE``, because the carriers stand still), must be within 1 degree (182 units) of 0. ``STEER_PHASE`` and the bank's word 2 must equal the Datapath page's steering arithmetic on bits 27:12 of those sums and the same phases, bit for bit, with the held bit set. The angle of ``STEER_PHASE`` must be within 1 degree plus the Steering loop section's CORDIC error for the smaller prompt magnitude, which is 5.5 degrees (1,001 units) for the magnitudes of 375 to 384 seen here, well inside the default lock window of 11.25 degrees, and a magnitude below 350, for which the section gives no figure, fails. The two prompt sizes must also agree within 1/16, both above half of an aligned prompt. For the four pairs the wipe-offs' share reads -0.15, 0.15, 0.05 and -0.03 degrees, ``STEER_PHASE`` equals the arithmetic every time, and its angle reads 1.77, -0.45, -2.44 and 1.00 degrees, at least 3.05 degrees inside the bound.
     - wipe-off rounding error, the Steering loop section's bounds
   * - ``test=steer_disturb``
     - The loopback of ``test=steer_still`` with ``TX_CARR_FCW`` and the carrier words of channels 0, 1 and 2 at ``00800000``, code words of 0, ``CANC_DELAY`` 75, ``STEER_SELECT`` ``10``, ``STEER_MIN_MAG`` 128 and the loop enabled after the first result. The model takes the ADC samples that the loopback drove, so every ``STEER_PHASE``, ``STEER_FREQ``, bank word 2 and ``lock`` reading is compared exactly, and each write's landing sample is found from the dump words that it moves. In separate epochs: a 103-degree phase step of the master before the middle sample (38.1 degrees, held); the master disabled after the middle sample with ``STEER_MIN_MAG`` 0 (held by its flag alone), then enabled after the middle sample of the next epoch (127.7 degrees, held); a frequency step of ``4000`` of the master at the middle sample (not held, within its 0.35-degree bound); a phase step of the unselected channel 2 and a code slew of the master (neither held); and a ``CTRL.run`` stop near the middle of an epoch with a restart (held, ``lock`` low, ``STEER_FREQ`` unchanged). Every quiet epoch must read within 1 degree plus the CORDIC error for its smaller prompt, 5.5 degrees for the prompts of about 418 seen here.
     - W6, D1, D2, D4
   * - ``test=channels``
     - All six channels run with their own Gold code (PRN 1 to 6), code words from slow to one half-chip a sample, carrier words, phase loads and slews, raw and clean, on 2,000-sample epochs, and every word of the bank must match. Writes to channels 6, 7 and 15 must reach no tile. Then ``adc_clk`` stops inside an epoch, and while no sample flows every channel is disabled and enabled again, and four channels get a slew, a phase load or a new frequency word. The input changes to a second constant, and ``GAIN_CLIP`` gives the split. That epoch is incomplete, and every channel's accumulators must hold only the samples after the stop, plus the one that the capture register still held. The next epoch is checked whole as well.
     - every tile's code, NCOs and restart
   * - ``test=test_mode``
     - ``test_mode`` 1 and ``scan_en`` 0 with ``clk`` at 40 ns, the ADC inputs driven as constants and the SPI frames clocked on ``clk``, each after its own reset. After the first release the ``dac_clk`` pad must rise at the first edge. A write of ``FFFFFFFD`` to ``FE_GAIN`` must take ``fe_gain`` from 0 straight to 5. A write of ``IRQ_MASK`` with the overflow bit must raise ``irq``, because the ADC inputs sampled on every ``clk`` edge overflow the FIFO. A burst read from ``ID`` returns the reset values and ``STATUS.fifo_overflow`` set.
     - test-mode clocks, resets and synchronizers

Tile testbench
~~~~~~~~~~~~~~

``tb/tlt_channel_tb.sv`` drives ``tlt_channel`` with the tile cases of ``tests/cases/``, one sample every four cycles and the register writes between samples, with 8 idle cycles around them.
Three directed runs drive the tile the same way and take the expected words from the package's channel model.
After every epoch end it feeds ``8 * chan_id`` upstream words into ``dump_in`` and compares every word on ``dump_out`` in order, then the prompt port at ``prm_valid``, bit for bit.
``prm_valid`` must come exactly 4 cycles after the epoch's last sample is at the tile's ports (cycle 6 of the receive row), a tile's own eight words must leave back to back, and tile 0's in cycles 5 to 12.

.. list-table::
   :header-rows: 1

   * - Run
     - Case and ``chan_id``
   * - ``test=workload``
     - ``tile_track`` at 2
   * - ``test=track_id7``
     - ``tile_track`` tied to 7, with gaps of 3 cycles in the upstream words
   * - ``test=wrap``
     - ``tile_wrap`` at 0
   * - ``test=wrap_id13``
     - ``tile_wrap`` tied to 13
   * - ``test=swing``
     - tied to 5. Sample (96, -128) wipes off to (800, -800) at the angle of sector 15's table entry (phase ``FA380000``), where the rounding error stays 0. After 43,000 samples a phase load of sector 7's entry (``7A380000``) negates it for 2,000 more, so in a 45,000-sample epoch every accumulator passes +2^25 or -2^25 downwards, with the low half borrowing from an upper half of ``2000`` or ``E000``.
   * - ``test=resets``
     - tied to 0. ``rst_n`` pulses low between two ``clk`` edges, once while the tile sends its own dump words and once in the cycle after a sample whose code add carried and slewed, and every output must take its reset value while ``rst_n`` is low. The next epoch, without any register write, must dump zero accumulators and NCO words. A third pulse is followed by a write in the first cycle after it, which must take effect.
   * - ``test=stopped_reset``
     - tied to 1. The channel runs two epochs enabled on the clean sample with taps 2 and 6 and a turning carrier, with a carrier phase load between them that must leave the wipe-off's rounding error, then an epoch of zero samples leaves every accumulator at 0. ``clk`` then stops low, and ``rst_n`` pulses low and high with no ``clk`` edge between. Every output must take its reset value while ``rst_n`` is low and keep it until ``clk`` starts again. The next epoch, without any register write, must dump zero accumulators and NCO words. The same follows with taps 9 and 10 and ``clk`` stopped high, and then a write of ``CH_CTRL`` in the first cycle after ``clk`` starts again, which must take effect.

Core testbench
~~~~~~~~~~~~~~

``tb/tlt_core_tb.sv`` holds ``tlt_core`` with ``CHANNELS`` = 10, the case that the Specification page gives under Sample stream and epochs, and drives it through the same SPI host and ADC source as the chip testbench.
Sign-off's bench holds the chip once with its six tiles and overrides no parameter, so this bench runs apart from it: ``tests/run_bench.sh core`` builds it from the chip's RTL list in about 40 s, and ``make bench-core``, which ``make ci`` calls, runs it in ``build/tb/core/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``test=ten_channels``
     - Every channel enabled with its own taps and carrier word, ``IRQ_MASK`` 4, 64-sample epochs and ``CTRL`` 3, up to the first ``result_ready`` and ``irq``, and word 87, channel 9's word 7, in the bank. ``EPOCH_LEN`` 20 then, which the core takes as 25, and after four epochs ``STATUS`` is cleared and read again four times, 2,000 cycles apart. Each time ``result_ready`` and ``irq`` must be set, word 0 of the claimed bank must hold a complete epoch later than the one before, and word 87 must come from channel 9, after which ``STATUS`` is cleared again. ``EPOCH_CYCLES`` must read 100.

Figures and results
~~~~~~~~~~~~~~~~~~~

``test=workload`` prints the figures below, and the bench fails unless each equals the plan's value.

.. list-table::
   :header-rows: 1

   * - Figure
     - Source
     - Plan
     - Bound
     - RTL
   * - ``cycles_per_sample``
     - ``EPOCH_CYCLES`` / ``EPOCH_LEN``
     - 4
     - 4
     - 4.000
   * - ``rx_latency_cycles``
     - ``LAT_RX``
     - 5
     - 8
     - 5
   * - ``steer_latency_cycles``
     - ``LAT_STEER``
     - 18
     - 20
     - 18
   * - ``tx_latency_cycles``
     - ``LAT_TX``
     - 5
     - 5
     - 5
   * - ``cycles``
     - ``clk`` cycles of the workload run
     -
     -
     - 128,733

On the current RTL every run of the three testbenches passes.
The chip runs simulate 13.8 ms of chip time together, ``test=steer`` the most at 2.0 ms, ``test=steer_still`` 1.2 ms and ``test=test_mode`` 18 us.
With a load average of 3 to 7 on the machine's 15 cores they took 80 s one after another in ``tests/run_bench.sh``, ``test=steer`` 9.6 s and ``test=steer_still`` 8.2 s, and sign-off's bench check gave 80 s for all runs, over the 40 s that sign-off asks for.
``test=ten_channels`` simulates 0.4 ms in 1.6 s.
``test=steer_disturb``, which came after those figures, took 7.0 s in ``tests/run_bench.sh``.

The checks of ``test=steer_still``, ``test=steer_disturb``, ``test=ten_channels`` and the phase load of ``test=stopped_reset`` were seen to fail on copies of the RTL.
With a wipe-off that takes ``p`` from ``theta[31:28]`` alone, ``test=steer_still`` reads ``wipe-off share 20.00 degrees with phases 20.0 and 0.0 degrees, more than 1 degree`` and fails that check for every pair, with shares of 20.00, -19.68, -14.00 and -3.40 degrees, and ``STEER_PHASE`` leaves its bound for the first three pairs (20.81, -18.36 and -13.18 degrees).
With the CORDIC's last arctangent 6 instead of 5, ``STEER_PHASE`` and the bank's word 2 differ from the arithmetic by one unit for every pair (``STEER_PHASE with phases 20.0 and 0.0 degrees is 10144, expected 10143``), while the other two checks pass.
With the earlier master and own phases of ``test=steer`` (``70000000`` and ``81000000``), whose angle the own Q's bit 0 does not move, that run reads ``no own phase gives a measured phase that bit 0 of the own Q prompt moves``.
With a core whose epoch counter keeps 16 samples as its least length whatever the channel count, ``test=ten_channels`` reads ``round 1: STATUS 00001200 lacks result_ready with EPOCH_LEN 20``, ``irq`` stays low, the claimed bank stays at epoch 15 and ``EPOCH_CYCLES`` reads 80.
On the RTL before the disturbed flag, ``test=steer_disturb`` fails with 32 errors, among them ``phase step: STEER_PHASE 00001b1d of epoch 4 is not held``, ``enabled master: STEER_PHASE 00005ac9 of epoch 8 is not held`` and ``run stop: bank word 2 0000023f0000ff91 of epoch 18 is not held``, and every later epoch's ``STEER_FREQ`` leaves the model.
With a carrier phase load that clears the rounding error, the tile's ``test=stopped_reset`` fails at the first dump word after the load, and so do the four vector runs.
The tile runs take under a second each, ``test=swing`` the longest at about 0.5 s.
Building the chip testbench takes about two minutes, because Verilator copies the body of every task with a delay into each place that calls it; the RTL alone builds in under 20 s.
Both testbenches were seen to fail on a copy of the vectors with one digit changed (a dump word of ``tile_track`` and an NCO word of ``chip_loopback``), read through ``+cases=``.

Sign-off's bench, coverage and mutant checks were run at both levels with ``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 4``, into ``build/signoff_mut/tile`` and ``build/signoff_mut/chip``, which gave the coverage figures below.
The RTL simulation time is sign-off's sum over the runs, taken with four runs in parallel.
After ``test=stopped_reset`` was added, the tile's checks were run again with ``signoff run signoff/tlt_channel.toml --only bench,coverage,mutants -j 4 --out build/signoff/tlt_channel.mutants``, which gave the tile's row below.
Sign-off's gate-level check was then run on the tile with ``--only gatesim`` into ``build/signoff/tlt_channel.gatesim``, where every tile run passed on the synthesized netlist, from three random starts and from all ones.
That check still ended in ERROR, because no routed tile database had been built for that run, so the final netlist was not simulated.
The chip's runs, simulation time and mutant counts are from ``signoff run signoff/tlt_chip.toml --only bench,mutants -j 4``, run into a folder of its own on the current RTL and testbench, and its coverage figures are from the first run.
Its bench check passed, 16 of 16 items, and its mutant check is open, one mutant short over all modules, as described below.
Sign-off noted that the 80 s of simulation, over 40 s, slows its gate-level and mutant checks.

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - RTL simulation
     - Lines
     - Branches
     - Mutants caught
     - Control mutants caught
   * - ``tlt_channel``
     - 7
     - 0.5 s
     - 100% (227 of 227)
     - 98.8% (83 of 84)
     - 29 of 30
     - 19 of 20
   * - ``tlt_chip``
     - 11
     - 80 s
     - 99.8% (1,414 of 1,417)
     - 98.8% (587 of 594)
     - 25 of 30
     - 17 of 20

No coverage exclusion is used.
Each new run was seen to fail on some of sign-off's mutants: ``test=channels`` on a Gold code advance in tile 4, and in an earlier draw on a lost accumulator restart and a carrier word decode in tile 5, ``test=delay`` on an inverted bit of the replica data in bank 2 and of the replica write index, ``test=test_mode`` on the ADC clock multiplexer's test input, the frame flag's synchronizer and the slot start, ``test=steer`` on the collector's master-word flag held at 1, and its epochs with own channel 4 on bit 0 of tile 4's Q prompt at the own-prompt multiplexer and on a carry node of the adder that forms the real part of Pm conj(Po), and the chip reset's ``dac_clk`` check on a reset synchronizer that releases a cycle early.
In the current draw those two are mutants 3 and 4, and ``test=steer`` reads ``own channel 4, epoch 1: STEER_PHASE: register 14 reads 0000fff5, expected 00000043 under mask 0001ffff`` under 3 and ``reads 0000f5db`` under 4.
At the tile level ``test=swing`` fails on a borrow that runs past bit 25 of an accumulator, ``test=resets`` on lost resets of ``dump_out_valid`` and of the code NCO's carry and slew flags, and ``test=stopped_reset`` on bit 7 of the clean Q input register stuck at 1 and on two faults of the upstream word count (mutants 5, 96 and 105 of the tile's draw, which the vector runs catch as well).

After the mutant proofs below were added, the chip's checks were run again with ``signoff run signoff/tlt_chip.toml --only lock,design,bench,mutants -j 4`` into ``build/signoff/tlt_chip.mutants_fix``, on the RTL with the reset hold-off of ``rx_valid_spacing``.
It drew the same mutants with the same verdicts, 27 of 30 and 18 of 20, and took 30.4 s of RTL simulation.
Sign-off's own proof of each survivor runs out of its time on the whole chip, so the survivors still count against the chip in sign-off's figures.

On the RTL with the top's clock gates (commit cf80b5c), ``signoff run signoff/tlt_chip.toml --only lock,design,bench,coverage,mutants -j 4`` draws another set and FAILS its mutant check: 25 of 30 over all modules (26 needed) and 17 of 20 in control logic (14 needed), with 45 s of RTL simulation, against sign-off's 40 s.
The bench, coverage and lock checks pass in that run.
Its survivors are 8, 14, 16, 23 and 24 of the draw over all modules and 92, 100 and 106 of the control draw.
Mutants 16, 23, 92 and 100 are the earlier draw's 15, 23, 92 and 98 at their new numbers, and the proofs below already answer them.
No legal use of the chip reaches 8, 14, 24 or 106 either, so each has a proof and no new test: a test that caught one would show a difference that the proofs exclude.
All eight are therefore proved and not tested, and sign-off counts them as survivors, because its own proofs run out of time on the whole chip.
The chip's mutant check stays failed until a draw leaves at most four survivors over all modules.

Sign-off's own proofs of the five survivors were read for release 1.4.
The mutant check was run on the chip's RTL of release 1.3 twice, each into a folder of its own: ``signoff run signoff/tlt_chip.toml --only mutants -j 4 --out build/signoff/tlt_chip.mutants_p4`` at the configuration's ``patience = 4``, and the same with a copy of the configuration that differs only in ``patience = 16``, into ``build/signoff/tlt_chip.mutants_p16``.
Both drew the same 50 mutants with the same verdicts, 25 of 30 and 17 of 20, and took 1,013 s and 1,024 s.
In both, each survivor's proof is one ABC run under ``prlimit --cpu=20`` (``mutants/proofs/NUMBER.log.cmd``), and each of the five survivors' logs is empty: ABC was stopped at its 20 s CPU limit before it printed a verdict, and did not reach the frame limit of its ``dprove -F 2``.
The limit is 20 s at patience 16 as at patience 4, so a higher patience does not move it, and no setting of the configuration gives the proof more time.
Of the five, ``write_edge`` proves survivor 16 (the earlier draw's 15) with every input of ``tlt_spi`` free and every output compared in every cycle, from the reset state, in which every register of ``tlt_spi`` is 0.
That is sign-off's own rule for replacing a mutant: it changes no output under any inputs, from a start of zeros.
So sign-off's proof of 16 cannot decide on the whole chip at any patience, and the chip's row in ``signoff/pending`` starts with ``tool:``.
The other four, 8, 14, 23 and 24, are proved only under the chip's legal use (loads 7 cycles apart, outputs compared while valid, ``test_mode`` held, reads compared while acknowledged), which is not that rule, and they would stay survivors if sign-off could decide them.
Had sign-off replaced 16, the draw over all modules would hold 25 caught of 29 and one new mutant, and would pass only if the bench caught that one; no run shows which mutant it would be.
The numbers in this paragraph are release 1.6's draw; in the current draw the five are 8, 15, 17, 24 and 25, and sign-off's proof of 17 stops at the same 20 s limit.

Mutant proofs
~~~~~~~~~~~~~

Eight of the chip's drawn mutants survive every bench run of the current draw: 8, 15, 17, 24 and 25 of the draw over all modules, and 92, 102 and 108 of the control draw. The disturbed flags of the top added mutation sites, so release 1.6's draw gave the first five the numbers 8, 14, 16, 23 and 24.
No legal use of the chip reaches any of them, so each is proved equivalent instead of tested, and none of them is caught by a test.
The table gives each proof with the number that its mutant had when the proof was written: 15 of the earlier draw is 17 now, 23 is 24, 98 is 102, 106 is 108, and 92 keeps its number.
Mutant 28 of the earlier draw, a tile's NCO clock gate, is not drawn now, and its proof stays.
Two of the tile's drawn mutants survive every tile run for the same reason, 0 of the draw over all modules and 99 of the control draw.
A proof holds the original RTL and a mutated copy side by side in a harness (``tests/formal/*_miter.sv``), feeds both the same free inputs, and raises ``bad`` on any difference in what leaves the harness.
``tests/formal/mutate.py`` writes the copy from the line that sign-off names, and stops if that line no longer holds the text it expects.
``tests/formal/proofs.toml`` lists the proofs, with a fault for each, which is a nearby mutation that does change an output.

Run the proofs with ``make formal`` and the faults with ``make formal-fault``.
Both work in ``build/formal/`` (set ``FORMAL_WORK`` to move it), print one line per proof, and fail on any proof that is not proved (a fault that is not disproved), including one that is undecided after 20 minutes or whose tools fail.
Yosys elaborates the harness, and ``tests/formal/proof_model.py`` then builds a single-clock model from it:

* A register behind a kit clock gate becomes a register on the gate's clock whose enable is the gate's ``GATE`` or ``SCE``, which is what the latch of the gate passes at the edge.
* Every register starts at its reset value, so each proof starts from the state that a reset leaves, and the resets stay free inputs unless stated below.
* Each SRAM of the mutant side reads the data of its twin on the original side, which may be any value. The model compares the two SRAMs' enables in every cycle, and their addresses and write data while enabled, and a difference raises ``bad``.
* Port B of a two-port SRAM (the replica banks) may read where its side chooses. Its writes are compared like port A's, so both sides hold the same words. The mutant's read data equals its twin's only in the cycle after both read the same word at the same edge, and is any value otherwise, which covers every value that the real macro can hold.

ABC then proves that ``bad`` never rises (``&scorr`` and ``dprove``).
Both targets were run into ``build/verif/formal/make`` for the first eight proofs, and again with all thirteen, in a work folder of their own, after the proofs of mutant 98 were added (``make formal`` and ``make formal-fault``, both PASS, every proof proved and every fault disproved), with these results.
After the two tile proofs were added, both targets were run with all fifteen, ``make formal FORMAL_WORK=build/verif/formal/make`` and ``make formal-fault FORMAL_WORK=build/verif/formal/make_fault`` (both PASS, every proof proved and every fault disproved), which gave the two tile rows.
After the four proofs of the current draw were added, both targets were run with all nineteen, each in a work folder of its own (both PASS, every proof proved and every fault disproved), which gave the last four rows.

.. list-table::
   :header-rows: 1
   :widths: 14 30 40 16

   * - Proof
     - Mutant
     - Harness
     - Result
   * - ``write_edge``
     - 15: ``edge_count[1]`` stuck at 1 in ``edge_count <= LAST_DATA_EDGE`` (``tlt_spi.sv:71``)
     - ``tlt_spi``, every input free
     - proved, 1 s. Fault (bit 4 stuck at 1) disproved in frame 33
   * - ``request_sync``
     - 23: ``u_req_sync.stage1`` inverted in ``test_mode ? stage1 : stage2`` (``tlt_sync.sv:27``)
     - the synchronizer with ``test_mode`` at 0
     - proved, 0 s. Fault (``stage2`` inverted) disproved
   * - ``request_read``, ``request_write``
     - 23, in test mode
     - ``tlt_spi``, ``tlt_regs`` and the collector on each side, the SPI logic on ``clk``, ``test_mode`` at 1, a read or a write frame
     - proved, 7 s and 10 s. Fault (the same inversion in ``u_frame_sync``) disproved in frames 23 and 51
   * - ``config_address``
     - none, a condition of the two proofs above
     - two tiles, one of which sees any ``cfg_addr`` while ``cfg_valid`` is low
     - proved, 10 s. Fault (a tile that decodes ``cfg_addr`` without ``cfg_valid``) disproved
   * - ``nco_gate``
     - 28: ``SCE`` of a tile's NCO clock gate stuck at 1 (``tlt_clock_gate.sv:10``)
     - ``tlt_channel``, every input free, any channel number
     - proved, 10 s. Fault (the same at the accumulator gate) disproved
   * - ``own_seen``
     - 92: ``own_seen`` of the collector never reset (``tlt_dump_collector.sv:327``)
     - the collector, on a free dump chain whose first word after a reset has bits 47:41 of zero
     - proved, 1 s. Fault (``own_seen`` stuck at 1 in ``own_seen && !stream_start``) disproved
   * - ``first_word``
     - none, the condition of ``own_seen``
     - the six tiles, tile 0 without input and each other tile on a free stream whose first word after a reset has bits 47:41 of zero
     - proved, 7 s. Fault (a tile that sends its own words first) disproved
   * - ``epoch_spacing``
     - none, the condition of the three ``dump_chain`` proofs
     - ``tlt_rx`` with ``tlt_reset``, ``adc_clk`` behind a clock gate with a free enable, so at most one ADC edge in a ``clk`` cycle
     - proved, 6 s: two epoch ends are at least 64 cycles apart. Fault (a slot that reads in every second cycle) disproved in frame 9
   * - ``dump_chain_order``
     - 98: ``dump_out_valid`` of the last tile stuck at 1 (``tlt_channel.sv:620``), first part
     - the six tiles chained as in the core, and a mutated copy of tile 5 on the same inputs, with epoch ends at least 64 cycles apart
     - proved, 26 s: tile 5's valid words come in unbroken runs of 48, channel 0 word 0 to channel 5 word 7. Fault (tiles that send seven own words) disproved in frame 11
   * - ``dump_chain_idle``
     - 98, second part
     - the same
     - proved, 12 s: between runs the tags of tile 5's word (bits 47:41) are those of the run's last word, or 0 after a reset and in test mode. Fault (every chain clock gate held open) disproved in frame 63
   * - ``dump_chain_mutant``
     - 98, third part
     - the same
     - proved, 70 s: the mutated tile's ``dump_out`` equals the original's, and its valid is 1 from the first edge after a reset. Fault (the mutant with ``dump_out`` reset to all ones) disproved in frame 0
   * - ``dump_valid``
     - 98, at the collector
     - two collectors, one with the real valid and one with valid at 1, on a generated stream that covers everything the three proofs above allow, the banks modelled by ``tests/formal/bank_word.sv``
     - proved, 138 s: the status, claim, code word and read outputs agree, read data while ``rd_ack`` is high. Fault (the collector drops channel 0's word 0 in COLLECT) disproved in frame 57
   * - ``control_tap``
     - 0 of the tile's draw: ``tap_a`` never reset (``tlt_channel.sv:264``)
     - ``tlt_channel``, every input free, any channel number
     - proved, 15 s. Fault (the same register without a reset on the ungated ``clk``) disproved
   * - ``control_enable``
     - 99 of the tile's draw: ``enable`` never reset (``tlt_channel.sv:264``)
     - the same
     - proved, 21 s. Fault (the same mutant with the control clock gate open only while ``rst_n`` is low) disproved
   * - ``cordic_load``
     - 8: ``load`` stuck at 0 in ``!load`` of the CORDIC's ``done`` (``tlt_cordic.sv:138``)
     - two ``tlt_cordic``, every input free, loads at least 7 cycles apart
     - proved, 2 s. Fault (loads 6 cycles apart allowed) disproved in frame 7
   * - ``replica_read``
     - 14: ``read_valid`` of the replica's side 0 stuck at 1 (``tlt_replica.sv:131``)
     - two ``tlt_replica``, every input free, ``ref_sample`` compared while ``ref_valid`` is high
     - proved, 1 s. Fault (the same ``read_valid`` stuck at 0) disproved in frame 8
   * - ``result_read``
     - 24: ``read_data`` of result bank 0 never reset (``tlt_result_bank.sv:49``)
     - two collectors on a free chain and free reads, ``rd_data`` compared while ``rd_ack`` is high
     - proved, 2 s. Fault (the same mutant with ``read_done`` stuck at 0 at the read data gate) disproved
   * - ``table_mark``
     - 106 of the control draw: ``table_mark`` never reset (``tlt_tx_gen.sv:175``)
     - two ``tlt_tx_gen``, every input free, from the state that a reset pulse between two ``clk`` edges leaves
     - proved, 3 s. Fault (the same register without a reset on the output clock) disproved in frame 3

Note these conditions when you read the table.

* Test mode is entered and left only while ``rst_n`` is low (Integration page), and every register of the request harness is reset by ``rst_n``, which ``proof_model.py`` checks. So ``request_read`` and ``request_write`` hold ``rst_n`` inactive after the start, and a later reset only starts them again. Their first 70 cycles are checked by bounded model checking and the rest by signal correspondence from cycle 64 on, because the extra request leaves the two sides different until the frame's own request has been taken.
* The request harness compares ``cfg_addr`` only while ``cfg_valid`` is high, because the extra request changes it from the start of a frame until the frame's own request is taken. ``config_address`` shows that a tile takes it only with ``cfg_valid``.
* ``first_word`` shows that tile 0's first dump word after a reset is its own word 0, and that every other tile first passes on the first word that it receives. Chained as in the core, the collector's first word after a reset is therefore channel 0's word 0, which is the condition of ``own_seen``.
* The single-clock model gives every register its edges together, so no input sequence of it is a reset pulse that begins and ends between two ``clk`` edges. In these harnesses only the mutant's ``own_seen`` lacks a reset, and without a word on the chain it holds its value, as it does between edges.
* Such a pulse leaves every register with a reset at its reset value and every other register where it was. That is the start state of the model, because ``write_aiger -zinit`` gives a register without a reset a free start value (one more model input for each of its bits). In ``control_tap`` and ``control_enable`` only the mutant's register lacks a reset, so the proof from that start covers a pulse at any time, and a reset held across edges is an ordinary input of the model. The fault of ``control_enable`` is disproved from that start.

Mutant 98 holds ``dump_out_valid`` of the last tile at 1. After a reset the collector then starts on the zero word held on the chain and writes 0 to word 8 of the bank being collected, 13 times, until channel 0's word 0 overwrites it, while the bank is still invalid and unclaimed. In test mode the idle chain carries zeros, so every epoch starts so.
The ten bench runs with and without the mutant give the same pin traces and bank reads. The proof therefore models the banks by content where it matters: ``bank_word.sv`` keeps word 8 of each bank in a register on each side and passes every other access to the shared model above, so that writes to other words must agree and their reads return one shared value.
The five proofs form a chain, each taking the previous one's result as its assumption.
Two steps are taken from the RTL and not proved: the two registers that carry an epoch end from the receive interface to the tiles (``smp_epoch`` and ``arr_epoch``, both reset with the tiles), and an ADC clock whose edges fall on ``clk`` edges, at most one a cycle, which holds for 35 MHz against 140 MHz and in test mode.
The harnesses read some internal signals by hierarchical name, so a renamed RTL signal stops elaboration rather than passing.

At the tile level, ``tap_a`` and ``enable`` never reset (``tlt_channel.sv:264``) survive every tile run in ``build/signoff/tlt_channel.mutants``, ``test=stopped_reset`` included, and no test can catch them.
The control register's clock gate is open at the first ``clk`` edge after any reset, because ``in_reset`` is still 1, and that edge loads ``write_data``, which the same reset cleared. From that edge on both registers hold their reset values.
Before it they reach only the product registers, and those are loaded again before an accumulator takes them, or they meet a zero sample.
``tap_a`` cannot be seen while ``enable`` is 0 in any case, because a disabled channel adds zeros.
``control_tap`` and ``control_enable`` prove both mutants equivalent to the RTL.
Sign-off's own proofs do not show this (the one of mutant 0 gives no verdict and the one of mutant 99 reports a difference in sign-off's model), so both still count against the tile in sign-off's figures, 29 of 30 and 19 of 20.

The four proofs of the current draw rest on these steps.

* ``cordic_load``: the mutant differs only when a load comes in the CORDIC's last iteration, six cycles after the previous load. The steering loop loads on ``product_valid``, two registers after any tile's ``prm_valid``, and each tile's ``prm_valid`` is ``smp_valid`` and ``smp_epoch`` four plain registers later, the same in all six tiles (the tile's ``a_prompt_strobe`` assertion checks it in every bench run). Loads are therefore as far apart as epoch ends, 64 cycles or more by ``epoch_spacing``. These register steps are read from the RTL and not proved.
* ``replica_read``: the mutant reads its bank in every cycle, but the read that reaches ``ref_sample`` with ``ref_valid`` is the original's read at the same edge and word. The canceller takes ``ref_sample`` only into its window, whose clock gate opens on ``ref_valid``, which is read from the RTL.
* ``result_read``: ``rd_ack`` follows the bank's ``read_done`` by one cycle, so the read data register has been loaded before every acknowledged word. The register file takes ``result_rd_data`` only with ``result_rd_ack`` (its read data gate), which is read from the RTL.
* ``table_mark``: ``tx_mark`` takes ``table_mark`` only when ``tx_phase`` is 2, and ``tx_phase`` restarts at 0 with every reset, so the register has been loaded again by then. The proof starts from a free ``table_mark``, which covers a reset pulse between two edges as in ``control_tap``.
* All four harnesses hold ``scan_en`` at 0, as sign-off's ``[[inserted]]`` does. ``cordic_load`` proves the CORDIC alone: a harness of the whole steering loop with prompts at least 7 cycles apart stayed undecided with ``dprove`` after 159 s and with ``pdr`` after 10 minutes.

Clock gating checks
~~~~~~~~~~~~~~~~~~~

Two scripts under ``tests/power`` check the top's clock gates against the RTL that had none, since a check on the gated RTL alone cannot fail: a register without a clock edge cannot change.

``tests/power/run_bank_duty.sh BUILD [RUN ...]`` builds the chip bench with a monitor (``tests/power/bank_duty.sv``) bound into it and runs the named chip runs, ``test=workload`` by default.
For each of the top's 123 register banks it counts the cycles in which the bank's load enable is true, and it fails when a bank changes in a cycle after which its enable was false, or at the first edge after a core reset's release when its enable was false.
For each of the nine data banks that the gating gives a new enable, it keeps a copy loaded only under that enable and fails when the copy differs from the bank in a cycle that uses the bank's value.
It lists the loads that a new enable skips while nothing reads them.
The table that it writes gives the duty that chose the gated banks.

``tests/power/compare_outputs.sh REFERENCE BUILD [RUN ...]`` builds the locked chip bench twice, on the RTL of the commit ``REFERENCE`` and on the working tree's, with a trace (``tests/power/output_trace.sv``) of every output of ``tlt_chip`` before each ``clk`` edge.
It runs all ten chip runs on both and fails on the first cycle in which any output differs, or on a run that does not pass.

Both were seen to fail on a wrong enable: the monitor with ``BANK_DUTY_OPTIONS=-DBANK_DUTY_WRONG_NEW_ENABLE``, and the comparison on a copy of the RTL whose replica read data loads a cycle early.
On release 1.2's RTL the monitor passes in ``test=workload``, ``resets``, ``spi``, ``steer`` and ``claim``, and on the gated RTL the comparison against release 1.2's RTL (commit 7bd5560) passes in all ten runs.

What the testbenches leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* At 10 MHz a whole bank takes 360 us to read, so the workload compares the channel words of the last epoch only, and the headers of the others. The limit on the cancelled master prompt, which the scenario gives for the sum over epochs 2 to 8, is applied to epoch 8 alone.
* ``test=steer_still`` runs with the canceller off, so its loopback delay of 40 samples is not tied to the canceller's read point, and ``CANC_DELAY`` only carries the same number. The search for the first valid sample covers 129 ADC edges around the end of the frame that sets ``CTRL.run``, and a run whose first sample falls outside fails.
* ``test=delay`` finds the replica offset among all 4,096 in its first pass and checks ``D`` only relative to it. An error that moved the read point equally for every ``D`` would pass here and is left to the canceller's own bit-exact test.
* With ``adc_clk`` running, an ADC-domain reset cannot tell a stale sample from a sample read before the reset, because both carry the first constant. The run with ``adc_clk`` stopped covers stale samples.
* ``STATUS.spi_late`` can only be provoked with ``spi_sclk`` far above 10 MHz, so ``test=spi`` uses half periods of 2.5 to 12.5 ns.
* The rise of ``pps`` after 1,000 code periods (one second), ``STATUS.claimed`` (no register read fits inside a result read frame), a second ``CTRL.adc_reset`` while the sequence runs (4 cycles long) and scan shift are not simulated. ``test=test_mode`` covers test mode with ``scan_en`` low only.
* In test mode every SPI frame starts at a reset, so ``test=test_mode`` checks its writes at the pins that the registers drive and its reads against reset values, never a value written in test mode.
* The tile's own assertions compare the accumulators across ``clk`` edges, so a reset pulse between two edges while an accumulator holds a sum other than 0 fails them, although the tile then behaves as specified. ``test=resets`` therefore pulses ``rst_n`` only while the accumulators hold 0.
* In the runs with the steering loop on, the transmit samples are checked only against the phase rules and, while ``adc_clk`` is stopped, against one constant frequency, because the bench cannot see the cycle in which a new frequency word applies.
* The DAC monitor samples the pads 0.75 ``clk`` periods after each edge, so it assumes the ``dac_clk`` delay line adds less than about 5 ns in simulation. It adds nothing in RTL and in the zero-delay netlist simulation.

Project's own checks
--------------------

Short scripts under ``scripts/`` check what sign-off does not measure.
Each prints its progress and ends with a PASS or FAIL line, and it fails on a missing input, a missing figure, an unparsed line or a time-out.
Run them with ``make own-checks`` on the tile and ``make own-checks-chip`` on the chip, one at a time with ``make check-NAME`` or ``make check-NAME-chip``.
Each has a twin, ``make check-NAME-fault``, that writes a bad input from the tile's build with a generator in ``tests/cases/`` and expects the check to fail on it.
The shift with the layout's delays runs apart from these, with ``make check-scan-sdf`` on the tile and ``make check-scan-sdf-chip`` on the chip, and its twins are ``make check-scan-sdf-fault`` and ``make check-scan-latch``.
The bus plan check (``make check-bus-plan-chip``, in ``make signoff``) and the flow's repeater guard of the planned buses are described on the Bus plan page; the guard's twin, ``make check-bus-guard-fault``, runs in ``make ci`` on the chip after global placement.

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
     - Limit
     - Run
   * - ``scan_shift.py``
     - Traces every chain by its scan inputs in the final netlist, from ``scan_in`` to ``scan_out`` in the tile and from ``adc_i[c]`` to ``dac_data[c]`` through the tiles in the chip, then shifts a random pattern 96 bits longer than the chain in Icarus at 40 ns with ``test_mode`` and ``scan_en`` at 1.
     - the pattern leaves each chain after exactly its traced length, with no unknown bit
     - ``release_1.2.rst``: tile passed (869), chip passed on its final netlist (four chains of 2,077 through the tiles' netlists, two through a lockup latch)
   * - ``scan_shift.py --sdf``
     - The same shift with the layout's delays: an SDF of the fast and of the slow corner written by OpenSTA from the final netlists and SPEFs of both levels, annotated in Icarus on the kit's models with their specify blocks, at the tester's timing of the shift mode. Probes on every chain element apply the SDF's setup, hold, recovery, removal and width windows, which Icarus does not.
     - as above, every chain register's clock-to-output delay equal to its SDF value, every chain clock pin within 10 ps of STA's arrival, no timing check violation and no message from the annotation
     - ``release_1.2.rst``: tile passed at both corners (869, hold margin 0.202 ns fast and 0.477 ns slow), chip passed at both corners on its final netlists (four chains of 2,077, worst hold margin 0.176 ns fast and 0.434 ns slow, 827 and 853 s side by side). The fault cases ran on the tile (``scan_sdf.rst``).
   * - ``four_state.py``
     - Simulates each level's RTL in four states in Icarus, with ``rst_n`` low and then released with the clocks running and ``spi_cs_n`` raised once, and checks the outputs for 400 ``clk`` cycles after the release.
     - no unknown bit on any tile output, or on ``spi_miso``, ``dac_data``, ``dac_clk``, ``fe_gain``, ``pps``, ``lock`` or ``irq``
     - ``release_1.2.rst``: tile and chip passed
   * - ``clock_skew.py``
     - Measures the late arrival of ``clk`` at every register clock pin from the port or pad, flat over both levels, on the final netlists and SPEFs, one mode and corner a session, and the spread of the port registers around their mean in the functional mode. In the shift mode it also times every scan link and lists those between the core tree and the test-multiplexed trees (Scan, Clock trees in the shift mode).
     - 3.5 ns insertion and 0.6 ns skew at the slow corner and 300 ps spread at every corner in the functional mode, 0.6 ns skew at every corner in the shift mode, and no negative hold on a link between trees without a lockup latch
     - ``release_1.2.rst``: tile passed (1.301 ns, 0.113 ns, 46 ps; one tree), chip passed in both modes (functional: 3.222 ns, 0.436 ns over 8,103 clock pins of both levels, 34 ps; shift: 0.461, 0.294 and 0.202 ns over 8,318 pins at the slow, typical and fast corners, four links between trees, two through lockup latches and two holding by 0.281 ns or more)
   * - ``flat_timing.py``
     - Times the chip's netlist with each tile's netlist and SPEF under its instance path in OpenSTA, in both modes and all three corners, one a session, and reports setup and hold WNS and TNS and the insertion and skew over the registers of both levels. It sorts every driver that the parasitics leave unannotated by its net in the level's final DEF: clock tree dummy loads whose output is on no net, unused SRAM outputs on one-pin nets without wire, and the pad connections made by abutment.
     - no negative slack, no routed net of either level without parasitics, and no unannotated driver of another kind
     - ``release_1.2.rst``: tile passed (setup +0.368 ns, hold +0.097 ns, 59 dummy loads unannotated), chip passed (setup +0.102 ns, hold +0.032 ns in both modes, 670 dummy loads, 128 one-pin nets and 42 pad connections unannotated)
   * - ``current_density.py``
     - Rebuilds each rail's metal from the DEF and the LEF views of its instances, matches every segment of sign-off's current files (``ir/VDD.current.csv``, ``ir/VSS.current.csv``) to it, and divides each wire segment's current by the narrowest width of metal across it and each via group's current by the total area of its cuts.
     - ``DCCURRENTDENSITY`` of the technology LEF (mA/um on a metal, mA/um2 of cut area on a via layer), every segment matched, and the size of every cut found
     - ``release_1.2.rst``: tile passed (worst ratio 0.409, Via1 to Via4, 62,799 segments), chip passed (worst ratio 0.742, a Via1 to Via4 stack of ``VDD`` beside three clock buffers, 689,564 segments)
   * - ``utilization.tcl``
     - Counts the top's standard cells, the SRAMs and each tile's whole outline over the core area, leaving out fill.
     - the upper bound of the level's ``utilization_window``, 52% at the chip
     - ``release_1.2.rst``: tile passed (67.59% against 70%), chip passed (51.33% on its final database)
   * - ``layout_rules.py``
     - Two of the kit's layout rules, measured where sign-off's checks did not show their faults, on the chip's GDS with the SRAMs', pads' and tiles' own layout. Antenna: the kit's antenna deck with three edits made at run time, so that a diode or a driver's diffusion protects a gate only from the metal level at which it joins the gate's net, read as each gate's cumulative metal and via ratios. TopMetal2: the space between TopMetal2 edges under 5 um over a parallel run of more than 50 um, kept where an edge bounds a part wider than 5 um (TM2.bR, layout rules section 5.25).
     - a cumulative metal ratio of at most 220, which sign-off's help (closing, ihp-sg13g2) lets stand on this stricter measure against the kit's 200, with each gate over 200 listed; a cumulative via ratio of at most the kit's 20; no TM2.bR marker
     - ``release_1.7.2.rst``: chip passed (no gate over either limit, no TM2.bR marker; 31 min); ``release_1.7.3.rst``: chip passed, the same. ``make check-layout-rules-fault`` (in ``make ci``) fails it on an inverter with a 600 um Metal2 wire on its input (720) and two 10 um TopMetal2 lines 2 um apart over 100 um.

Note these points when you read the figures.

* Icarus 13 reads neither the RTL's unpacked array parameters nor its concurrent assertions, so ``four_state.py`` first elaborates the RTL in Yosys (``read_slang --ignore-assertions``, ``proc``) and simulates that. A register without a reset still starts unknown there, but a multiplexer with an unknown select gives an unknown wherever its inputs differ, where an ``if`` in the RTL would take the else branch.
* ``scan_shift.py`` gives every storage cell model of the kit a clock-to-output delay of 0.1 ns, because with zero-delay models a register deeper in the clock tree can take its neighbour's new value on the same edge. It checks shifting only, with no capture cycle.
* With ``--sdf`` Icarus annotates only the cells and wires that a chain bit or a chain clock passes, and rewrites or leaves out what it cannot take, as the Scan page lists. The functional logic that feeds only ``D`` pins keeps zero delay, and the probes check no ``D`` pin, clock gate or SRAM.
* The skew figures are late rising arrivals with the 5% derate of the SDC, counted for each clock over the register clock pins that the clock reaches with the mode's case analysis. Port registers are those that capture a data input, found by its timing paths, or launch a data output, found by walking back from the port through its pad and logic, so that the status outputs with their false paths count too. The clock, reset, test and scan ports are left out.
* The chip's SDC disables an arc of each tile's timing view (``clk`` to ``scan_in``). The flat session reads it as a false path through the tile's ``scan_in`` pin, and says so.
* ``layout_rules.py`` reads the antenna deck's markers, one for each gate over a limit at a level, and gives one line a gate, so a net appears once for each of its gates. The kit's own measure of TM2.bR, a separation between TopMetal2 and its own wide part, is not used, since KLayout leaves out such a separation where the two layers overlap and it passed the fault case's two close lines. Two probes on release 1.7.2's GDS show that the measures read the chip: with the TopMetal2 threshold at 5.5 um the check marks the core ring's two 5 um gaps and 56 gaps of 5 um inside the pad cells, and with the metal limit at 50 the antenna deck marks 2,755 gates (worst 198.1).
* ``current_density.py`` takes a via's current as shared evenly by its cuts, over each group of vias and cuts within a node pitch of the segments' ends, as the Power page describes. It matches segments to metal by position alone, so a segment moved onto other metal of the same rail would still be judged. Its fault twin runs three cases on the tile's files: every current times ten, a Metal1 and a Via1 segment of each rail moved 1,000 um east, off the layout, and the tile's DEF with one Via1 array stripped of its ``CUTSIZE`` or given a cut of zero width (``tests/cases/current_density_no_cut.py``).

Gate-level simulation
---------------------

The testbenches run on the synthesized and the final netlists in sign-off's ``gatesim`` check, from three random starts and from all ones, with every check of the RTL runs.
The testbenches that sign-off runs do not reach into the design: the latencies are checked at the ports and through ``LAT_RX``, ``LAT_STEER`` and ``LAT_TX``, which the netlists keep.
The project's own latency checks below do reach into it, and so they stay out of sign-off's runs.

Latency checks
~~~~~~~~~~~~~~

``tb/tlt_latency_checks.sv`` checks the three fixed latencies of the Specification page in ``test=workload``, cycle by cycle, on the RTL and on the final netlists.
It samples named registers and the ``dac_data`` pins in the middle of every ``clk`` cycle and asserts each event at exactly the plan's cycle: the end of an epoch at every tile's ``accumulator_last`` in cycle 5, every valid sample in each tile's accumulators in cycle 5 and no accumulator change in any other cycle, a new transmit carrier frequency word and ``fcw_loaded`` in cycle 18 after an epoch end and never otherwise, and the I and Q values computed from the transmit carrier NCO phase register on the ``dac_data`` pins in cycles 3 and 4 and in cycles 5 and 6.
A sample that restarts a tile's accumulators or finds its channel disabled also lets that tile's accumulators change in cycle 4, and only to 0.
The registers keep their RTL names in both netlists, so ``scripts/netlist_sim.py`` writes the netlist's bind from the RTL one and fails when a register is missing.
The checker reads inside the chip, which sign-off's bench runs must not do, so it is not listed in ``designs/tlt_chip.json``, and sign-off's bench, ``gatesim`` and mutant runs do not include it.

Run ``make netlist-latency`` to run the workload on the RTL and on ``build/tlt_chip/final.v`` with ``build/tlt_channel/final.v``.
``make signoff`` runs it after the sign-off runs and the own checks, so a release run gives its verdict.
It fails unless the bench passes, every assertion holds and has seen its event, and the figures ``cycles_per_sample``, ``rx_latency_cycles``, ``steer_latency_cycles`` and ``tx_latency_cycles`` read 4.000, 5, 18 and 5.
The netlist run also fails unless its bench output equals the RTL run's line for line, cancelled channel words and latency counts included.
``make netlist-latency-fault`` expects each of the nine assertions, moved one cycle late with ``+latency_shift=NAME``, to fail on both views, and the netlist run to fail against an RTL log with one changed word.
The netlists run in Verilator in zero delay with the kit's cell models, stripped of their timing checks. Each flip-flop's table primitive is replaced by a register with a nonblocking update, as in the RTL, because the primitive updates at once and a register behind more clock buffers then took its neighbour's new value on the same edge.
Sign-off takes its own workload activity for power, so the netlist run writes none.
The figures and run times are in ``runs/netlist_latency.rst``.
Channels 4 and 5 are disabled in the workload, so their accumulator checks only confirm that they stay at 0, and ``a_rx_accumulate`` accepts any of the 16 carrier sectors and either chip sign, leaving exact values to the bench's dump-word checks.

Two faults were found while the netlists were first simulated outside sign-off, in Verilator with zero delay.

* The SPI registers are reset by the level of ``spi_cs_n``, and the SPI host held it high from time 0. A netlist started from random states saw no reset edge, kept its start values, and failed in every chip run but ``test=test_mode`` from all ones. The SPI host now drives ``spi_cs_n`` low at time 0 and high 1 ns later, as a board's pull-up does at power-up, and ``test=workload``, ``test=resets`` and ``test=spi`` then passed from all ones and from two random starts.
* The chip's clock tree buffers had the names of their nets (``clk_centre``), which a Verilog netlist can't hold. ``flow/chip_clock.tcl`` now adds ``_buffer`` to each buffer's name.

The slot spacing assertion ``rx_valid_spacing`` of ``tlt_rx`` had no disable clause. It is now held off while ``rst_n`` is low and for the three edges after it that its ``$past`` terms look back over.
Synthesis reads the RTL with ``--ignore-assertions``, and Yosys elaborates the same ``tlt_rx`` from both forms.
To find out what the old form caught, the ten chip runs were made with sign-off's bench build (``--only design,bench``) before and after the change, each from zero and from all ones (``+verilator+rand+reset+0`` and ``1``) and from three random starts (``+verilator+rand+reset+2``, seeds 1 to 3), with ``+verilator+error+limit+1000`` so that a run goes on past a failed assertion.
``rx_valid_spacing`` failed in none of the 50 runs of either form, so the old form found nothing, and every run ends with ``BENCH PASS``.
A copy of ``tlt_epoch`` whose ``rx_valid`` stays at 1 once set fails the new form in ``test=resets`` at 87.1 us.

The same runs show a weakness of other assertions, which fail alike before and after the change and never later than 17 ns.
From the random start with seed 2, nine of the ten runs fail 22 assertions at the first ``clk`` edge (4 ns), in ``tlt_canceller``, the tiles, ``tlt_port_regs``, ``tlt_replica``, ``tlt_rx_fifo`` and ``tlt_tx_gen``, and ``write_gray_one_bit`` of ``tlt_rx_fifo`` at 17 ns, and ``test=test_mode`` fails two. With seed 3 every run fails ``sync_gray_one_bit`` of ``tlt_rx_fifo`` at 4 ns.
The two of ``tlt_rx_fifo`` have no disable clause, and the others depend on the core reset, whose synchronizer starts at a random value as well.
Sign-off's ``bench`` check, which runs the RTL from zero, passes.
