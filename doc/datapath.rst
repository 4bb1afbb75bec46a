Datapath
========

This page defines every arithmetic step that the reference model reproduces bit for bit.
All values are two's complement unless they are called unsigned.
``>>>`` is an arithmetic right shift (rounding toward minus infinity), ``sat_N`` clamps to the N-bit signed range, and a phase is an unsigned fraction of a full turn that wraps.

Sample stream
-------------

The ADC delivers one complex sample ``(adc_i, adc_q)`` every ``adc_clk`` period.
Each sample is captured on the rising edge of ``adc_clk`` and written into an 8-entry asynchronous FIFO on the next edge.
The core reads the FIFO on a four-cycle slot.
The slot starts once the FIFO holds 4 samples and then reads one sample every fourth cycle.
A read from an empty FIFO (underflow) or a FIFO that holds 8 samples (overflow) sets the matching ``STATUS`` bit, stops the slot, empties the FIFO by moving the read pointer to the write pointer, and restarts the slot at 4 samples.

While ``CTRL.run`` is 1, every sample read from the FIFO is a valid sample on the sample bus.
While it is 0, the sample bus carries no valid samples, so the channels' NCOs stand still and the epoch counter holds at 0.
The epoch counter counts valid samples from 1 to ``EPOCH_LEN``.
Sample number ``EPOCH_LEN`` carries ``smp_epoch`` and sample number ``EPOCH_LEN / 2`` (integer division) carries ``smp_mid``.
The counter takes ``EPOCH_LEN`` while ``CTRL.run`` is 0 and at each epoch end, so a value written before ``run`` is set applies to the first epoch.
An epoch during which the slot restarted is incomplete.

Canceller
---------

The replica sample ``r[t]`` for transmit index ``t`` is the 4-bit signed pair ``(tx_i[9:6], tx_q[9:6])`` of the transmitted 10-bit sample.
The reference vector of receive sample ``n`` is ``R[n][k] = r[b(n) - k]`` for ``k = 0 .. 7``, where ``b(n)`` is the transmit index at the read point of sample ``n`` minus ``D`` (``CANC_DELAY``), as given under Reference timing below.

The weights ``W[k]`` are complex, with 16-bit signed components and 8 fraction bits.
They are 0 after reset and after ``CTRL.canc_clear``.

For every receive sample ``x[n]``:

.. code-block:: text

   y[n]  = sum over k of W[n][k] * R[n][k]            complex, exact
   e[n]  = sat_8(x[n] - (y[n] >>> 8))                 each component
   clean = e[n] when CTRL.canc_enable is 1, else x[n]

The weights used for sample ``n + 1`` are updated with the error of sample ``n - 1`` (delayed LMS with sign data):

.. code-block:: text

   s      = (sgn(Re R[n-1][k]), sgn(Im R[n-1][k]))    sgn(v) = +1 for v >= 0, else -1
   g_re   = e_re[n-1] * s_re + e_im[n-1] * s_im
   g_im   = e_im[n-1] * s_re - e_re[n-1] * s_im
   W[n+1][k] = sat_16(W[n][k] + ((g <<< 3) >>> mu))   each component, mu = CANC_STEP

``e[-1]`` is 0.
The error of sample ``n - 1`` enters the weights only if ``CTRL.canc_enable`` was 1 in that sample's cycle 0, and ``mu`` is the ``CANC_STEP`` of that cycle.
Otherwise ``W[n+1] = W[n]``, so the weights hold while the canceller is disabled.
The same enable decides whether the sample's clean value is its error.

A ``CTRL.canc_clear`` pulse takes effect as the Interface page's ``CTRL`` row gives.
If that is sample ``m``, then ``W[m+2]`` is 0 and the recursion goes on from there.
Samples ``m`` and ``m + 1`` keep the weights they were given before the pulse, because their estimates are already under way.

Reference timing
~~~~~~~~~~~~~~~~

Write ``c(n)`` for the cycle in which the FIFO output register holds sample ``n`` (its cycle 0), and ``T(c)`` for the ``rep_wr_index`` of the last replica write at the canceller port in cycle ``c`` or earlier.
The estimate of sample ``n`` is formed during the slots of samples ``n - 2`` and ``n - 1``, so the canceller takes the reference at ``c(n-2)`` and looks two transmit samples ahead:

.. code-block:: text

   b(n) = T(c(n-2)) + 2 - D          n >= 2
   b(n) = T(c(0)) + n - D            n = 0, 1 after reset

While the slot runs without a gap, ``c(n) = c(n-2) + 8`` and the transmit index moves on by exactly two in those cycles, so ``b(n) = T(c(n)) - D``.
The read point of sample ``n`` is then its own cycle 0, and ``D`` counts the transmit samples between the last replica write and the sample at the FIFO output register, for every phase of the receive slot against the transmit phase counter.
After a gap in the slot (a restart, or ``CTRL.run`` set again) the first two samples use references taken before the gap.

These formulas follow from the rule below, which also covers a change of ``D``.
Every replica write (index ``t`` in cycle ``w``) reads one replica sample, ``r[t + 4 - D]`` with the ``D`` of cycle ``w``, or 0 if that sample has not been written since reset.
The sample enters the canceller's reference window in cycle ``w + 9``.
``R[n]`` for ``n >= 2`` holds the samples read by the eight latest writes in cycle ``c(n-2) - 8`` or earlier, the latest as ``k = 0``.
``R[1]`` and ``R[0]`` hold the same window taken in cycle ``c(0) + 1`` and moved back by one and by two writes.
With one write every four cycles, ``T(c - 8) = T(c) - 2``, which gives the formulas above for a constant ``D``.

Legal delay
~~~~~~~~~~~

Both ports of a replica bank follow each replica write by a fixed number of cycles.
Cycles count from the write at the canceller port.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Port A (write)
     - Port B (read)
   * - 0
     - ``rep_wr_*`` at the canceller port
     - read index ``t + 4 - D`` formed
   * - 1
     - write station, a copy for each bank column
     - read request register
   * - 2
     - bank input register, the macro writes at the end of the cycle
     - read station, a copy for each bank column
   * - 3
     -
     - bank input register, the macro reads at the end of the cycle
   * - 4
     -
     - macro output (clock to output 5.3 ns at the slow corner)
   * - 5
     -
     - bank output register, next to the macro
   * - 6, 7
     -
     - return stations, after the byte lane and bank of the column are selected
   * - 8
     -
     - reference register, masked to 0 for a sample not written since reset

Replica writes are at least four cycles apart, so a macro is written only at the end of cycle 2 after a write and read only at the end of cycle 3 after a write.
The two ports never access a macro in the same cycle, so a read never meets the word being written, for any ``D``.

The read that follows the write of index ``t`` fetches sample ``q = t + 4 - D``, which was written ``4 (D - 4)`` cycles before index ``t``.
It returns that sample if the macro wrote it at an earlier clock edge and has not yet overwritten it with index ``q + 4096``:

* Written: ``2 - 4 (D - 4) < 3``, so ``D >= 4``.
  With ``D`` = 4 the read fetches the sample that the same write stored one cycle earlier.
* Not overwritten: index ``q + 4096`` is written at the end of cycle ``2 + 4 (4100 - D)``, after the read for every ``D <= 4099``.

``D`` is therefore legal from 4 to 4,095, the whole 12-bit range above 3.
A smaller ``D`` fetches a sample from the previous turn of the buffer.

Step size
~~~~~~~~~

In the mean, the weight error ``v`` of one mode of the filter obeys ``v[n+1] = v[n] - a v[n-1]``, because the update for sample ``n + 1`` uses the error of sample ``n - 1``.
Here ``a`` is the loop gain ``2^(-5-mu) lambda``: an error of 1 moves a weight by ``2^(3-mu)`` in units of ``2^-8``.
When the code chip lasts many samples, as it does here (about 17), all eight taps see nearly the same replica sample, so the largest mode has ``lambda = 8 conj(s) r``.
Its magnitude is ``8 sqrt(2) |r|`` and its phase lies within 45 degrees, because the sign of each component quantizes the phase of ``r`` to the centre of its quadrant.
The carrier turns slowly against the adaptation, so every phase within those 45 degrees must be stable.

The roots of ``z^2 - z + a = 0`` lie inside the unit circle while ``|a| < 2 sin((90 - phi) / 3)``, where ``phi`` is the phase of ``a`` in degrees.
That is 1 for a real gain and 0.518 at 45 degrees.
Without the delay the limits would be 2 and 1.414, so at 45 degrees the delayed update costs a factor of about 2.7 in step size.
The condition ``2^(-5-mu) 8 sqrt(2) |r| < 0.518`` gives the bound below, and the table takes ``|r|`` from the transmit formula over its 64 phases.

.. code-block:: text

   |r| < 1.46 * 2^mu                  |r| the magnitude of the replica sample

.. list-table::
   :header-rows: 1

   * - Replica
     - ``|r|``
     - Smallest stable ``mu``
   * - ``TX_AMPLITUDE`` 256 (reset value)
     - 3.9 on average, 2.8 to 5.0
     - 2
   * - ``TX_AMPLITUDE`` 511
     - 7.9 on average, 6.7 to 9.2
     - 3
   * - any 4-bit replica
     - at most ``8 sqrt(2)`` = 11.3
     - 3

The reset value ``mu`` = 4 is stable at every amplitude.
The bound holds for the mean weights with the saturations inactive, and a step close to it converges slowly, because the mode rings.
The fastest settling of a real mode is at ``a`` = 1/4.

Channel
-------

Each valid sample ``s`` (raw or clean, by ``CH_CTRL.clean``) is processed with the NCO state before that sample's update.

Carrier wipe-off takes its sector ``p`` from the carrier phase and a 13-bit signed rounding error ``e``, and uses the tables

.. code-block:: text

   cos_p = 7  6  4  1 -1 -4 -6 -7 -7 -6 -4 -1  1  4  6  7
   sin_p = 1  4  6  7  7  6  4  1 -1 -4 -6 -7 -7 -6 -4 -1

which are ``round(7 cos(2 pi (p + 0.5) / 16))`` and the matching sine.
An entry's own angle lies ``r`` above the start of its sector, in units of 2^16 to a turn, with ``r`` = 1,480, 2,037, 2,059 and 2,616 for ``p mod 4`` = 0 to 3.
The wipe-off carries the difference between the phase and the angle that it applied into the next sample:

.. code-block:: text

   u = theta[31:16] + e                                16 bits, modulo 2^16
   p = u[15:12]
   e = u[11:0] - r(p mod 4)                            after the sample, -2,616 to 2,615

so the angles applied over ``N`` samples add up to the sum of ``theta[31:16]`` within ``e``'s range, and their mean is the NCO's mean phase within 5,232 / ``N`` units.
A still NCO therefore alternates between two entries in the proportion that places their mean at its phase.
These are the entries on either side of the phase, except in two bands under a degree wide, at about 32.5 and 57.5 degrees in each quadrant, where the wipe-off alternates between the entries below and above the nearest one, so the prompt's magnitude drops by up to 0.9 dB against the nearest entry's.
The product is ``b = s * conj(cos_p + j sin_p)``:

.. code-block:: text

   b_re = s_re * cos_p + s_im * sin_p                 12 bits
   b_im = s_im * cos_p - s_re * sin_p

The code phase is a half-chip count ``m`` (0 to 2,045) with a 32-bit fraction ``f``.
The chip ``k = m >> 1``. With ``G(k)`` the Gold code chip:

.. code-block:: text

   prompt = G(k)
   early  = G((m + 1) >> 1)   modulo 1023
   late   = G((m - 1) >> 1)   modulo 1023, with m - 1 taken modulo 2046

A chip value of 0 counts as +1 and 1 as -1.
The six 28-bit accumulators add ``b`` times each chip value and wrap.
After the epoch's last sample has been added, their sums are dumped and they restart from 0 with the next sample.

After each sample the NCOs advance:

.. code-block:: text

   theta = theta + CH_CARR_FCW                         modulo 2^32
   f, carry = f + CH_CODE_FCW                          32-bit sum and its carry
   m = m + carry + (1 if slew > 0 else 0)              modulo 2046
   slew = slew - 1 if slew > 0
   e as above

A write of ``CH_CODE_SLEW`` adds its value to ``slew``, which is 11 bits wide and wraps, so the pending and the added half-chips together must stay below 2,048.
A write of ``CH_CARR_PHASE`` loads ``theta``.

While ``CH_CTRL.enable`` is 0 the NCOs hold and the accumulators stay at 0.
A write that clears ``enable`` restarts the accumulators from 0 at the next sample, so a channel that is disabled at the epoch's last sample dumps zero accumulators, and one that is enabled during an epoch dumps the sums from then on.
The carrier phase at the middle sample is taken whether the channel is enabled or not.
After reset, ``m``, ``f``, ``theta``, ``e`` and ``slew`` are 0 and the Gold code is at chip 0.
A write of ``CH_CARR_PHASE`` leaves ``e`` as it is, and ``e`` holds with the NCOs while ``enable`` is 0.

The Gold code is the GPS C/A construction with the two G2 taps ``a`` and ``b`` of ``CH_CTRL``:

.. code-block:: text

   G1: x^10 + x^3 + 1,                     output stage 10
   G2: x^10 + x^9 + x^8 + x^6 + x^3 + x^2 + 1,   output stage a XOR stage b
   G(k) = G1 output XOR G2 output at step k, both registers all ones at k = 0

A tap value outside 1 to 10 selects a constant 0.
The code repeats every 1,023 chips.

The dump of a channel holds the six accumulators, the code phase ``(m, f)`` and ``theta`` after the epoch's last sample has been processed.
The prompt port gives the prompt accumulators' bits 27:12 and the carrier phase ``theta[31:16]`` that was used for the epoch's middle sample.

Steering loop
-------------

At each epoch end the loop takes the prompts ``Pm`` and ``Po`` and the phases ``phi_m`` and ``phi_o`` of the master and own channels (``STEER_SELECT``).
The loop holds, changing neither its state nor the transmit frequency, when ``CTRL.steer_enable`` is 0, when the epoch is incomplete, when ``|Re P| + |Im P|`` of either prompt is below ``STEER_MIN_MAG``, or when a selected channel's NCO did not turn evenly through the epoch, as described below.

.. code-block:: text

   z_re = Pm_re * Po_re + Pm_im * Po_im                33 bits
   z_im = Pm_im * Po_re - Pm_re * Po_im
   x, y = z_re >>> 12, z_im >>> 12                     held in 24 bits
   a    = phi_m - phi_o                                16-bit angle, pi = 32768
   if x < 0:  x, y, a = -x, -y, a + 32768
   for i in 0 .. 11:
       if y >= 0: x, y, a = x + (y >>> i), y - (x >>> i), a + atan_i
       else:      x, y, a = x - (y >>> i), y + (x >>> i), a - atan_i
   theta_e = a                                          signed 16-bit

with ``atan_i`` = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5.
Each channel's wipe-off applies, over the epoch, the mean phase of its NCO, and a prompt gives the mean angle of its signal against it, so both refer to the middle of the epoch and ``phi`` stands for the NCO there.
Starting the angle at ``phi_m - phi_o`` therefore removes the angle that the two wipe-offs applied, so the loop locks the real carriers, not the NCOs, whether the NCOs stand still, turn slowly or turn fast.
This is true only of a prompt that the NCO wiped off along one even phase ramp.
A phase write splits the prompt into two parts wiped off with phases that differ by the step, a channel that is disabled for part of the epoch holds its NCO there and leaves those samples out of the prompt, and a ``CTRL.run`` stop leaves the sums of the samples before it in the next epoch's prompt, because the tiles keep them while the epoch count starts again.
The loop therefore holds an epoch in which the master or the own channel is disturbed (Specification, Hold rules): the channel was disabled at a sample of the epoch, or ``CH_CARR_PHASE`` was written to it, or ``CH_CTRL`` with ``enable`` 0, or ``CTRL.run`` was cleared, while the epoch was running.
Such an epoch reads its angle in ``STEER_PHASE`` with bit 16 set and clears the lock count, as every held epoch does, so ``lock`` falls until the count has risen again.
A write that takes effect between an epoch's last sample and the next epoch's first sample holds neither epoch.

A ``CH_CARR_FCW`` write bends the ramp only a little, and the loop does not hold for it, so a host can track a channel's carrier with a frequency step in every epoch.
A step of ``d`` after sample ``k`` of an ``L``-sample epoch moves the applied phase from the middle sample's by ``d * min(k, L - k)^2 / (2 L)`` in units of 2^-32 turn, and by ``d * L / 8`` at most.
At an ``EPOCH_LEN`` of 2,048 that is 1 degree for a step of 46,600 (380 Hz), so make a larger step while ``CTRL.steer_enable`` is 0.
A ``CH_CODE_SLEW`` write, or a ``CH_CTRL`` write that changes the taps or the sample source, moves the time at which the prompt is centred and adds the carrier offset between the signal and the NCO times that shift, which is small while the NCO tracks the signal; the loop does not hold for these either.
For two channels on the same signal at an ``EPOCH_LEN`` of 2,048 or more, the wipe-offs leave less than 1 degree between the start angle and the prompts' angle difference, whatever the NCO phases.
The reading adds the CORDIC's own error, which grows as the prompts shrink, because the product is shifted right by 12 bits before it.
With both prompts of magnitude ``|P|`` and any angles, the reference model's CORDIC reads up to 4.5 degrees from the exact angle at ``|P|`` = 350, 3.0 degrees at 450, 1.5 degrees at 800 and 0.4 degrees at 1,500.
A product that shifts to ``x = y = 0`` reads about 100 degrees, so ``STEER_MIN_MAG`` must be at least 108 where faint prompts can occur, which keeps every such product out.

The second-order loop filter and the transmit carrier frequency:

.. code-block:: text

   integ = sat_32(integ + ((theta_e <<< 10) >>> ki))
   freq  = sat_32(integ + ((theta_e <<< 10) >>> kp))
   transmit carrier frequency word = TX_CARR_FCW + freq

``theta_e`` is computed at every epoch, held or not, and ``STEER_PHASE`` reports it with the held flag.
``freq`` uses the ``integ`` of the same update, and the transmit frequency word wraps modulo 2^32.

An epoch is in the lock window when ``|theta_e|`` is at most 256 times ``LOCK_CONFIG`` bits 7:0.
A 4-bit count of consecutive epochs in the window, saturating at 15, is cleared by an epoch that is held or outside the window.
``lock`` is 1 while that count is nonzero and at least ``LOCK_CONFIG`` bits 11:8, so it rises after that many epochs in a row and falls at the first epoch outside the window or held.

The code loop runs once the dump words 6 of both channels have reached the collector.
With ``c = m * 2^29 + f[31:3]`` for each channel, the difference ``c_m - c_o`` is wrapped into the range from -1,023 half-chips (included) to +1,023 half-chips (excluded), and
``code correction = difference >>> (12 + kc)``, added to ``TX_CODE_FCW``.
It holds when the loop holds.

Transmit generator
------------------

A free-running phase counter, reset only by ``rst_n``, divides the core clock by four.
While ``CTRL.tx_enable`` is 1, the transmit code and carrier NCOs advance once every four cycles as in the channel, with the frequency words above and the taps of ``TX_PRN``.
The sine and cosine come from the top six phase bits ``q = theta[31:26]``:

.. code-block:: text

   cos_q = round(127 cos(2 pi q / 64)),  sin_q = round(127 sin(2 pi q / 64))
   c     = +1 for a prompt chip of 0, -1 for 1
   I     = sat_10((A * c * cos_q + 64) >>> 7)
   Q     = sat_10((A * c * sin_q + 64) >>> 7)           A = TX_AMPLITUDE

While ``CTRL.tx_enable`` is 0 the NCOs hold and ``I`` and ``Q`` are 0.
Every transmit sample, enabled or not, is written to the replica banks at the transmit index, which counts modulo 4,096.
