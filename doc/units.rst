Units
=====

The core ``tlt_core`` holds every unit below, and ``tlt_chip`` adds the pad ring around it.
Each unit is one module in ``rtl/`` with the file name of the module.
All units run on ``clk`` unless a port says otherwise, and ``rst_n`` inside the core is the synchronized core reset.
Cycle numbers count from the cycle in which the FIFO output register holds a sample (cycle 0).

Module list
-----------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``tlt_chip``
     - pads (``tlt_pad_in``, ``tlt_pad_out``, ``tlt_pad_supply``) and ``tlt_core``
   * - ``tlt_core``
     - the units below, the tiles and the wiring between them
   * - ``tlt_reset``
     - core reset synchronizer, with the test-mode bypass
   * - ``tlt_sync``
     - two-stage synchronizer for one bit, with the test-mode bypass
   * - ``tlt_clock_mux``
     - test-mode clock multiplexer (kit ``sg13g2_mux2_2``)
   * - ``tlt_clock_gate``
     - clock gate with test enable (kit ``sg13g2_slgcp_1``)
   * - ``tlt_delay_line``
     - ``dac_clk`` delay line of kit delay cells
   * - ``tlt_rx``
     - ``tlt_rx_capture`` (``adc_clk`` domain), ``tlt_rx_fifo``, slot, ADC-domain reset sequence, ``tlt_epoch``, ``tlt_gain_stats``
   * - ``tlt_canceller``
     - delayed LMS filter and ``tlt_replica`` (four ``tlt_replica_bank`` wrappers of ``RM_IHPSG13_2P_256x32_c2_bm_bist``)
   * - ``tlt_sample_station``
     - the sample-bus register in the spine
   * - ``tlt_channel``
     - the hardened correlator tile, with two ``tlt_gold_code`` generators one chip apart (``START`` 1022 and 0), from which the early, prompt and late chips are chosen
   * - ``tlt_dump_collector``
     - dump chain end, claim rule and two ``tlt_result_bank`` wrappers of ``RM_IHPSG13_1P_256x64_c2_bm_bist``
   * - ``tlt_steering``
     - prompt selection and input register, conjugate product (three ``tlt_steering_product`` Booth products in carry-save form), ``tlt_cordic``, loop filter, lock, code loop; ``tlt_steering_adder`` is the parallel prefix adder of the steps that must finish in one cycle
   * - ``tlt_tx_gen``
     - transmit phase counter, NCOs, ``tlt_gold_code``, ``tlt_sincos``, rotation, replica write, ``pps`` timing
   * - ``tlt_port_regs``
     - every ``clk`` register that drives an output port: DAC data, the ``dac_clk`` divider and its delay line (``tlt_delay_line``), ``fe_gain``, ``pps``, ``lock``, ``irq``
   * - ``tlt_spi``
     - SPI frame logic on ``spi_sclk``
   * - ``tlt_regs``
     - register file, request handling, configuration bus, status, interrupt, latency counters

Unit ports
----------

The widths of the prompt bus follow ``CHANNELS``.

.. code-block:: systemverilog

   module tlt_rx (
     input  logic        clk, rst_n,            // core domain, synchronized reset
     input  logic        chip_rst_n,            // raw pad reset, asynchronous
     input  logic        adc_clk,               // after the test-mode clock mux
     input  logic        test_mode,
     input  logic [7:0]  adc_i, adc_q,
     input  logic        run,                   // CTRL.run
     input  logic [15:0] epoch_len,
     input  logic        adc_reset_start,       // one-cycle pulse from CTRL.adc_reset
     output logic        adc_reset_busy,
     output logic        overflow, underflow,   // one-cycle pulses
     output logic        slot_running,
     output logic        rx_valid,              // cycle 0 registers
     output logic [7:0]  rx_i, rx_q,
     output logic        rx_epoch, rx_mid,
     output logic        rx_incomplete,         // with rx_epoch: the epoch restarted
     output logic [31:0] epoch_count,           // last completed epoch
     output logic [19:0] epoch_cycles,          // cycles in the last epoch, complete or not
     output logic [15:0] gain_clip,             // last epoch, updated at cycle 1
     output logic [31:0] gain_mag);

   module tlt_canceller (
     input  logic        clk, rst_n,
     input  logic        enable, clear,         // CTRL.canc_enable, CTRL.canc_clear pulse
     input  logic [2:0]  step,
     input  logic [11:0] delay,
     input  logic        rx_valid, rx_epoch, rx_mid, rx_incomplete,
     input  logic [7:0]  rx_i, rx_q,
     input  logic        rep_wr_valid,          // from tlt_tx_gen, one per transmit sample
     input  logic [11:0] rep_wr_index,
     input  logic [7:0]  rep_wr_data,           // {q[3:0], i[3:0]}
     output logic        smp_valid, smp_epoch, smp_mid, smp_incomplete,   // cycle 1
     output logic [7:0]  smp_raw_i, smp_raw_q, smp_clean_i, smp_clean_q);

   module tlt_gold_code #(parameter int START = 0) (   // chip after reset and clear
     input  logic       clk, rst_n,
     input  logic       clear,                  // back to chip START
     input  logic       advance,                // step one chip
     input  logic [3:0] tap_a, tap_b,           // G2 output taps, 1 to 10
     output logic       chip,                   // G(k) for the present state and taps
     output logic [9:0] index);                 // k, 0 to 1022

   module tlt_sample_station (
     input  logic clk, rst_n,
     input  logic smp_valid, smp_epoch, smp_mid, input logic [7:0] smp_raw_i, smp_raw_q, smp_clean_i, smp_clean_q,
     output logic arr_valid, arr_epoch, arr_mid, output logic [7:0] arr_raw_i, arr_raw_q, arr_clean_i, arr_clean_q);  // cycle 2

   module tlt_channel (see the interface page);

   module tlt_dump_collector #(parameter int CHANNELS = 8) (
     input  logic        clk, rst_n,
     input  logic        dump_valid, input logic [47:0] dump_word,   // from the last tile
     input  logic        epoch_end,             // smp_incomplete-qualified epoch strobe at cycle 1
     input  logic        epoch_incomplete,      // taken with epoch_end
     input  logic [31:0] epoch_count,           // taken one cycle after epoch_end
     input  logic [15:0] gain_clip, input logic [31:0] gain_mag,      // taken two cycles after epoch_end
     input  logic [16:0] steer_phase, input logic [31:0] steer_freq,  // taken one cycle after the last dump word
     input  logic [3:0]  master_chan, own_chan,
     output logic        code_valid,            // one-cycle strobe once both code words have arrived
     output logic [39:0] code_master, code_own, // dump word 6 payloads
     input  logic        frame_active,          // SPI frame in progress, synchronized
     input  logic        rd_req, input logic [8:0] rd_addr,     // 2 * word + half, one-cycle request
     output logic        rd_ack, output logic [31:0] rd_data,   // three cycles after rd_req, data with the ack
     output logic        claimed, newest_bank,
     output logic        result_ready, claim_overrun);         // one-cycle pulses

The first word of channel 0 must reach the collector at least three cycles after ``epoch_end``, because the collector writes header words 0 and 1 in those cycles.
It takes words from that word on, so the tail of a skipped epoch's stream is never written into a bank.

   module tlt_steering #(parameter int CHANNELS = 8) (
     input  logic        clk, rst_n,
     input  logic [CHANNELS-1:0]       prm_valid,
     input  logic [CHANNELS*16-1:0]    prm_i, prm_q, prm_phase,
     input  logic        enable,                // CTRL.steer_enable
     input  logic        epoch_incomplete,      // latched at the epoch end
     input  logic [CHANNELS-1:0]       prm_disturbed,   // per channel, latched at the epoch end
     input  logic [CHANNELS-1:0]       master_select, own_select,   // one-hot STEER_SELECT
     input  logic [3:0]  kp, ki, kc,
     input  logic [15:0] min_mag,
     input  logic [7:0]  lock_window, input logic [3:0] lock_epochs,
     input  logic        code_valid, input logic [39:0] code_master, code_own,
     output logic        freq_valid,            // cycle 17: freq below is new
     output logic [31:0] carr_freq, code_freq,  // corrections
     output logic [16:0] phase,                 // {held, theta_e}
     output logic        lock, lock_change,
     output logic        prm_seen);             // steering input register loaded (cycle 7)

   module tlt_tx_gen (
     input  logic        clk, rst_n,
     input  logic        enable,                // CTRL.tx_enable
     input  logic [31:0] carr_fcw, code_fcw,    // nominal words
     input  logic [31:0] carr_freq, code_freq,  // corrections
     input  logic        freq_valid,
     input  logic [3:0]  prn_a, prn_b,
     input  logic [8:0]  amplitude,
     input  logic [9:0]  pps_width,
     output logic [1:0]  tx_phase,              // free-running, 0 in the cycle in which dac_data holds a new I
     output logic [9:0]  tx_i, tx_q,            // rotation register
     output logic        tx_mark,               // the rotation register holds the first sample of a code period
     output logic        rep_wr_valid, output logic [11:0] rep_wr_index, output logic [7:0] rep_wr_data,
     output logic        fcw_loaded,            // the carrier frequency register took a new correction
     output logic        pps,
     output logic        code_period_start);    // the carrier phase register holds the first sample of a code period

   module tlt_port_regs (
     input  logic        clk, rst_n, test_mode,
     input  logic [1:0]  tx_phase,
     input  logic [9:0]  tx_i, tx_q,
     input  logic        tx_mark,
     input  logic [3:0]  scan_data,             // scan chain outputs in test mode
     input  logic [2:0]  fe_gain_d, input logic pps_d, lock_d, irq_d,
     output logic [9:0]  dac_data,
     output logic        dac_clk,
     output logic        dac_mark,              // dac_data holds the Q of the sample that tx_mark marked
     output logic [2:0]  fe_gain, output logic pps, lock, irq);

   module tlt_delay_line (
     input  logic        line_in,               // dac_clk register
     output logic        line_out);             // to the dac_clk pad, four sg13g2_dlygate4sd3_1

   module tlt_spi (
     input  logic        spi_sclk,              // after the test-mode clock mux
     input  logic        spi_cs_n, spi_mosi, test_mode, chip_rst_n,
     output logic        spi_miso,
     output logic        req_toggle,            // spi_sclk domain: toggles once per request, 0 between frames
     output logic        req_write,
     output logic [14:0] req_addr,
     output logic [31:0] req_wdata,
     output logic        read_late,             // spi_sclk domain: a read word of this frame was late
     output logic        frame_busy,            // spi_sclk domain: set on the first edge, cleared by spi_cs_n
     input  logic        ack_toggle,            // clk domain: toggles when rd_data is valid
     input  logic [31:0] rd_data);

   module tlt_regs #(parameter int CHANNELS = 8) (
     input  logic        clk, rst_n, test_mode,
     input  logic        frame_busy,            // from tlt_spi, synchronized inside
     input  logic        req_toggle, req_write, // from tlt_spi
     input  logic [14:0] req_addr,
     input  logic [31:0] req_wdata,
     input  logic        read_late,
     output logic        ack_toggle,            // to tlt_spi
     output logic [31:0] rd_data,
     output logic        frame_active,          // frame_busy, synchronized
     output logic        result_rd_req,         // to tlt_dump_collector
     output logic [8:0]  result_rd_addr,
     input  logic        result_rd_ack,
     input  logic [31:0] result_rd_data,
     output logic        cfg_valid,             // one cycle, to every tile
     output logic [7:0]  cfg_addr,              // {channel, register}
     output logic [31:0] cfg_wdata,
     output logic        run, tx_enable, canc_enable, steer_enable,   // CTRL
     output logic        canc_clear, adc_reset_start,                 // one-cycle pulses
     output logic [15:0] epoch_len,
     output logic [2:0]  fe_gain,
     output logic [11:0] canc_delay,
     output logic [2:0]  canc_step,
     output logic [3:0]  master_chan, own_chan, // STEER_SELECT
     output logic [CHANNELS-1:0] master_select, own_select,   // the same, one-hot, none without a tile
     output logic [3:0]  steer_kp, steer_ki, steer_kc,
     output logic [15:0] steer_min_mag,
     output logic [7:0]  lock_window,
     output logic [3:0]  lock_epochs,
     output logic [31:0] tx_carr_fcw, tx_code_fcw,
     output logic [3:0]  tx_prn_a, tx_prn_b,
     output logic [8:0]  tx_amplitude,
     output logic [9:0]  pps_width,
     output logic        irq,                   // to the port register
     input  logic        fifo_overflow, fifo_underflow, result_ready, claim_overrun, lock_change,   // one-cycle pulses
     input  logic        lock, slot_running, adc_reset_busy, claimed, newest_bank,
     input  logic [31:0] epoch_count,
     input  logic [19:0] epoch_cycles,
     input  logic [15:0] gain_clip,
     input  logic [31:0] gain_mag,
     input  logic [16:0] steer_phase,
     input  logic [31:0] steer_carr_freq, steer_code_freq,
     input  logic        rx_epoch,              // rx_valid and rx_epoch, cycle 0
     input  logic        prm_seen, fcw_loaded, code_period_start, dac_mark);

``tlt_regs`` takes one request at a time.
It synchronizes ``req_toggle`` and ``frame_busy``, holds the address and data when the toggle changes, and carries the request out four cycles later only if the frame is still active.
A frame that ends right after a request clears the SPI registers, and this wait makes sure that the held copy was taken before the clear.
It covers up to one ``clk`` period of skew between ``frame_busy`` at its synchronizer and the request registers at the hold registers, so those paths need a maximum delay of one ``clk`` period.

Latency counters
----------------

``tlt_regs`` keeps a free-running 16-bit cycle counter.
It stamps ``rx_epoch`` at cycle 0, the steering input register's load at cycle 7, and ``fcw_loaded`` at the transmit carrier frequency register.
``LAT_RX`` is the difference to the steering input register less 2, because ``prm_valid`` leaves the tile one cycle after the accumulators and the input register adds one more.
``LAT_STEER`` is the difference to ``fcw_loaded``.
It also stamps ``code_period_start`` from ``tlt_tx_gen``, and ``LAT_TX`` is the difference to ``dac_mark`` from ``tlt_port_regs``, which marks the DAC register's Q load of the same sample.
Each difference is taken between the cycles in which the two marker signals are high.
