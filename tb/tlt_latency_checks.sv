// Fixed latency checks

`timescale 1ns/1ps

module tlt_latency_checks
  import tlt_bench_pkg::*;
#(
  parameter int CHANNELS = 6
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic                    test_mode,
  input logic [9:0]              dac_data,

  // FIFO output register and cancelled sample
  input logic                    rx_valid,
  input logic                    rx_epoch,
  input logic [7:0]              rx_i,
  input logic [7:0]              rx_q,
  input logic [7:0]              smp_clean_i,
  input logic [7:0]              smp_clean_q,

  // Channel tiles, tile 0 in the low bits
  input logic [CHANNELS*168-1:0] accumulator,
  input logic [CHANNELS-1:0]     accumulator_last,
  input logic [CHANNELS-1:0]     enable,
  input logic [CHANNELS-1:0]     clean,
  input logic [CHANNELS-1:0]     restart,

  // Steering loop and transmit carrier frequency register
  input logic [31:0]             steer_carr_freq,
  input logic [31:0]             tx_carr_fcw,
  input logic [31:0]             carrier_word,
  input logic                    fcw_loaded,

  // Transmit NCO, Gold code and amplitude
  input logic [1:0]              tx_phase,
  input logic [31:0]             carrier_phase,
  input logic                    sample_enable,
  input logic [10:1]             gold_g1,
  input logic [10:1]             gold_g2,
  input logic [3:0]              tx_prn_a,
  input logic [3:0]              tx_prn_b,
  input logic [8:0]              tx_amplitude
);

  // Specification bounds and plan latencies
  localparam int RX_BOUND = 8;
  localparam int STEER_BOUND = 20;
  localparam int TX_BOUND = 5;
  localparam int RX_PLAN = 5;
  localparam int STEER_PLAN = 18;
  localparam int TX_I_PLAN = 3;
  localparam int TX_Q_PLAN = 5;

  // The steering check waits this long after an epoch end for the correction to settle
  localparam int STEER_WINDOW = 40;

  localparam int DEPTH = 64;
  localparam int ASSERTIONS = 9;

  typedef enum int {
    A_RX_MARKER, A_RX_ACCUMULATE, A_RX_HOLD, A_STEER_CHANGE, A_STEER_LOADED, A_STEER_UPDATE, A_TX_I, A_TX_Q, A_TX_HOLD
  } assertion_t;

  string names [ASSERTIONS] = '{
    "a_rx_marker", "a_rx_accumulate", "a_rx_hold", "a_steer_change", "a_steer_loaded", "a_steer_update",
    "a_tx_i", "a_tx_q", "a_tx_hold"
  };
  int plans [ASSERTIONS] = '{
    RX_PLAN, RX_PLAN, RX_PLAN, STEER_PLAN, STEER_PLAN, STEER_PLAN, TX_I_PLAN, TX_Q_PLAN, TX_Q_PLAN
  };
  int bounds [ASSERTIONS] = '{
    RX_BOUND, RX_BOUND, RX_BOUND, STEER_BOUND, STEER_BOUND, STEER_BOUND, TX_BOUND, TX_BOUND, TX_BOUND
  };

  // Expected cycle of each assertion, and its checks and events
  int     latency [ASSERTIONS];
  longint checks [ASSERTIONS];
  longint events [ASSERTIONS];
  int     failures = 0;
  string  shifted = "";

  // History of the probes, one entry a cycle
  logic                    h_rx_valid [DEPTH];
  logic                    h_rx_epoch [DEPTH];
  logic [15:0]             h_rx [DEPTH];
  logic [15:0]             h_clean [DEPTH];
  logic [CHANNELS*168-1:0] h_accumulator [DEPTH];
  logic [CHANNELS-1:0]     h_last [DEPTH];
  logic [CHANNELS-1:0]     h_enable [DEPTH];
  logic [CHANNELS-1:0]     h_clean_select [DEPTH];
  logic [CHANNELS-1:0]     h_restart [DEPTH];
  logic [31:0]             h_carr_freq [DEPTH];
  logic [31:0]             h_carr_fcw [DEPTH];
  logic [31:0]             h_carrier_word [DEPTH];
  logic                    h_fcw_loaded [DEPTH];
  logic [1:0]              h_tx_phase [DEPTH];
  logic [8:0]              h_amplitude [DEPTH];
  logic [31:0]             h_carrier_phase [DEPTH];
  logic                    h_chip [DEPTH];
  logic                    h_sample_enable [DEPTH];
  logic [9:0]              h_dac [DEPTH];

  longint cycle = 0;

  initial begin
    for (int k = 0; k < ASSERTIONS; k++) begin
      latency[k] = plans[k];
      checks[k] = 0;
      events[k] = 0;
      if (plans[k] > bounds[k]) $error("%s: plan latency %0d is over the bound %0d", names[k], plans[k], bounds[k]);
    end

    // Move one assertion's expected cycle one later, to see it fail
    if ($value$plusargs("latency_shift=%s", shifted)) begin
      bit found;
      found = 1'b0;
      for (int k = 0; k < ASSERTIONS; k++) begin
        if (names[k] == shifted) begin
          latency[k] = plans[k] + 1;
          found = 1'b1;
          $display("tlt_latency_checks: %s expects its event %0d cycles after the start register", names[k], latency[k]);
        end
      end
      if (!found) $error("latency_shift names no assertion: %s", shifted);
    end
  end

  // Slot of the entry k cycles back
  function automatic int back(input int k);
    return int'((cycle - longint'(k)) % DEPTH);
  endfunction

  // Report a failed check
  function automatic void failed(input assertion_t which, input string text);
    failures++;
    $error("%s: %s", names[which], text);
  endfunction

  // Transmit chip of a Gold code state; a tap outside 1 to 10 reads 0
  function automatic logic gold_chip(input logic [10:1] g1, input logic [10:1] g2, input logic [3:0] tap_a,
                                     input logic [3:0] tap_b);
    logic [15:0] stages;
    stages = {5'd0, g2, 1'b0};
    return g1[10] ^ stages[tap_a] ^ stages[tap_b];
  endfunction

  // Accumulator word k of tile t
  function automatic logic [27:0] word(input logic [CHANNELS*168-1:0] value, input int t, input int k);
    return value[t * 168 + k * 28 +: 28];
  endfunction

  // True when one carrier sector and three chips explain the tile's new accumulators
  function automatic bit accumulates(input int t, input int sample_i, input int sample_q, input bit keep,
                                     input logic [CHANNELS*168-1:0] previous, input logic [CHANNELS*168-1:0] current);
    for (int sector = 0; sector < 16; sector++) begin
      int wipe [2];
      bit matched;
      wipe[0] = sample_i * wipe_cos(sector) + sample_q * wipe_sin(sector);
      wipe[1] = sample_q * wipe_cos(sector) - sample_i * wipe_sin(sector);
      matched = 1'b1;
      for (int pair = 0; pair < 3; pair++) begin
        bit plus;
        bit minus;
        plus = 1'b1;
        minus = 1'b1;
        for (int part = 0; part < 2; part++) begin
          logic [27:0] base;
          base = keep ? word(previous, t, 2 * pair + part) : 28'd0;
          if (word(current, t, 2 * pair + part) != base + 28'(wipe[part])) plus = 1'b0;
          if (word(current, t, 2 * pair + part) != base - 28'(wipe[part])) minus = 1'b0;
        end
        if (!plus && !minus) matched = 1'b0;
      end
      if (matched) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Sample every probe in the middle of the cycle, after the registers and pads have settled
  always @(negedge clk) begin
    if (rst_n !== 1'b1 || test_mode !== 1'b0) begin
      cycle = 0;
    end else begin
      int now;
      now = back(0);
      h_rx_valid[now] = rx_valid;
      h_rx_epoch[now] = rx_epoch;
      h_rx[now] = {rx_i, rx_q};
      h_clean[now] = {smp_clean_i, smp_clean_q};
      h_accumulator[now] = accumulator;
      h_last[now] = accumulator_last;
      h_enable[now] = enable;
      h_clean_select[now] = clean;
      h_restart[now] = restart;
      h_carr_freq[now] = steer_carr_freq;
      h_carr_fcw[now] = tx_carr_fcw;
      h_carrier_word[now] = carrier_word;
      h_fcw_loaded[now] = fcw_loaded;
      h_tx_phase[now] = tx_phase;
      h_amplitude[now] = tx_amplitude;
      h_carrier_phase[now] = carrier_phase;
      h_chip[now] = gold_chip(gold_g1, gold_g2, tx_prn_a, tx_prn_b);
      h_sample_enable[now] = sample_enable;
      h_dac[now] = dac_data;
      if (cycle >= DEPTH) begin
        check_receive();
        check_steering();
        check_transmit();
      end
      cycle++;
    end
  end

  // FIFO output register to every channel's accumulator
  function automatic void check_receive();
    int start;
    int flags;
    start = back(latency[A_RX_MARKER]);
    checks[A_RX_MARKER]++;
    if (h_rx_valid[start] && h_rx_epoch[start]) events[A_RX_MARKER]++;
    for (int t = 0; t < CHANNELS; t++) begin
      a_rx_marker: assert (h_last[back(0)][t] === (h_rx_valid[start] & h_rx_epoch[start])) else begin
        failed(A_RX_MARKER, $sformatf("tile %0d accumulator_last is %b, and %0d cycles earlier the FIFO output register held %s",
                                      t, h_last[back(0)][t], latency[A_RX_MARKER],
                                      h_rx_valid[start] && h_rx_epoch[start] ? "an epoch end" : "no epoch end"));
      end
    end

    // Value of the accumulators in the cycle after a valid sample, with its own start register
    start = back(latency[A_RX_ACCUMULATE]);
    flags = back(latency[A_RX_ACCUMULATE] - 3);
    if (h_rx_valid[start]) begin
      for (int t = 0; t < CHANNELS; t++) begin
        int  sample_i;
        int  sample_q;
        bit  keep;
        logic [15:0] sample;
        sample = h_clean_select[flags][t] ? h_clean[back(latency[A_RX_ACCUMULATE] - 1)] : h_rx[start];
        sample_i = h_enable[flags][t] ? int'($signed(sample[15:8])) : 0;
        sample_q = h_enable[flags][t] ? int'($signed(sample[7:0])) : 0;
        keep = h_enable[flags][t] & ~h_restart[flags][t];
        checks[A_RX_ACCUMULATE]++;
        if (sample_i != 0 || sample_q != 0) events[A_RX_ACCUMULATE]++;
        a_rx_accumulate: assert (accumulates(t, sample_i, sample_q, keep, h_accumulator[back(1)], h_accumulator[back(0)])) else begin
          failed(A_RX_ACCUMULATE, $sformatf("tile %0d accumulators do not hold sample (%0d, %0d) %0d cycles after the FIFO output register",
                                            t, sample_i, sample_q, latency[A_RX_ACCUMULATE]));
        end
      end
    end

    // No accumulator changes in any other cycle, except for the clear below
    start = back(latency[A_RX_HOLD]);
    if (h_accumulator[back(0)] !== h_accumulator[back(1)]) events[A_RX_HOLD]++;
    if (!h_rx_valid[start]) begin
      int clear;
      clear = back(latency[A_RX_HOLD] - 1);
      flags = back(latency[A_RX_HOLD] - 4);
      checks[A_RX_HOLD]++;
      for (int t = 0; t < CHANNELS; t++) begin
        logic [167:0] previous;
        logic [167:0] current;
        bit           restarted;
        previous = h_accumulator[back(1)][t * 168 +: 168];
        current = h_accumulator[back(0)][t * 168 +: 168];

        // A sample that restarts the tile or finds it disabled may clear its accumulators to 0 a cycle ahead of the add
        restarted = h_rx_valid[clear] === 1'b1 && (h_enable[flags][t] & ~h_restart[flags][t]) === 1'b0;
        a_rx_hold: assert (current === previous || (restarted && current === 168'd0)) else begin
          if (restarted) begin
            failed(A_RX_HOLD, $sformatf("tile %0d accumulators changed to other than 0 %0d cycles after a sample that restarts them",
                                        t, latency[A_RX_HOLD] - 1));
          end else begin
            failed(A_RX_HOLD, $sformatf("tile %0d accumulators changed, and %0d cycles earlier the FIFO output register held no valid sample",
                                        t, latency[A_RX_HOLD]));
          end
        end
      end
    end
  endfunction

  // Epoch end to the transmit carrier frequency register
  function automatic void check_steering();
    bit written;
    int start;
    int end_cycle;

    // A new word follows a TX_CARR_FCW write or an epoch end
    written = h_carr_fcw[back(1)] !== h_carr_fcw[back(2)];
    start = back(latency[A_STEER_CHANGE]);
    if (h_carrier_word[back(0)] !== h_carrier_word[back(1)] && !written) begin
      checks[A_STEER_CHANGE]++;
      events[A_STEER_CHANGE]++;
      a_steer_change: assert (h_rx_valid[start] && h_rx_epoch[start]) else begin
        failed(A_STEER_CHANGE, $sformatf("the carrier frequency register changed to %h, and %0d cycles earlier was no epoch end",
                                         h_carrier_word[back(0)], latency[A_STEER_CHANGE]));
      end
    end

    start = back(latency[A_STEER_LOADED]);
    if (h_fcw_loaded[back(0)]) begin
      checks[A_STEER_LOADED]++;
      events[A_STEER_LOADED]++;
      a_steer_loaded: assert (h_rx_valid[start] && h_rx_epoch[start]) else begin
        failed(A_STEER_LOADED, $sformatf("fcw_loaded is high, and %0d cycles earlier was no epoch end", latency[A_STEER_LOADED]));
      end
    end

    // An epoch whose update moved STEER_FREQ has the new word in place in its expected cycle, and not before
    start = back(STEER_WINDOW);
    if (h_rx_valid[start] && h_rx_epoch[start]) begin
      bit quiet;
      quiet = 1'b1;
      for (int k = 1; k < STEER_WINDOW + 2; k++) begin
        if (h_carr_fcw[back(k)] !== h_carr_fcw[back(k + 1)]) quiet = 1'b0;
      end
      checks[A_STEER_UPDATE]++;
      if (quiet && h_carr_freq[back(0)] !== h_carr_freq[start]) begin
        events[A_STEER_UPDATE]++;
        end_cycle = back(STEER_WINDOW - latency[A_STEER_UPDATE]);
        a_steer_update: assert (h_carrier_word[end_cycle] === h_carrier_word[back(0)]
                                && h_carrier_word[back(STEER_WINDOW - latency[A_STEER_UPDATE] + 1)] !== h_carrier_word[back(0)]) else begin
          failed(A_STEER_UPDATE, $sformatf("the carrier frequency register did not take %h exactly %0d cycles after the epoch end",
                                           h_carrier_word[back(0)], latency[A_STEER_UPDATE]));
        end
      end
    end
  endfunction

  // Transmit sample {I, Q} of the NCO phase register k cycles back, 0 for a disabled sample
  function automatic logic [19:0] transmit_sample(input int k);
    if (!h_sample_enable[back(k)]) return 20'h0;
    return tx_sample(h_carrier_phase[back(k)], h_chip[back(k)], int'(h_amplitude[back(k - 1)]));
  endfunction

  // Message of a failed DAC check
  function automatic string dac_text(input logic [9:0] value, input string part, input int start);
    return $sformatf("dac_data is %0d, expected %s %0d of the sample in the NCO phase register %0d cycles earlier",
                     $signed(h_dac[back(0)]), part, $signed(value), start);
  endfunction

  // Transmit carrier NCO phase register to the DAC pins, I then Q, each for two cycles
  function automatic void check_transmit();
    for (int part = 0; part < 2; part++) begin
      for (int held = 0; held < 2; held++) begin
        assertion_t  which;
        int          start;
        logic [19:0] expected;
        logic [9:0]  value;
        which = part == 0 ? A_TX_I : A_TX_Q;
        start = latency[which] + held;
        if (h_tx_phase[back(start)] == 2'd1) begin
          expected = transmit_sample(start);
          value = part == 0 ? expected[19:10] : expected[9:0];
          checks[which]++;
          if (value != 10'h0) events[which]++;
          if (part == 0) begin
            a_tx_i: assert (h_dac[back(0)] === value) else failed(A_TX_I, dac_text(value, "I", start));
          end else begin
            a_tx_q: assert (h_dac[back(0)] === value) else failed(A_TX_Q, dac_text(value, "Q", start));
          end
        end
      end
    end

    // The pins change only in those two cycles
    if (h_dac[back(0)] !== h_dac[back(1)]) begin
      checks[A_TX_HOLD]++;
      events[A_TX_HOLD]++;
      a_tx_hold: assert (h_tx_phase[back(latency[A_TX_HOLD])] == 2'd1 || h_tx_phase[back(latency[A_TX_HOLD] - 2)] == 2'd1) else begin
        failed(A_TX_HOLD, $sformatf("dac_data changed, and neither %0d nor %0d cycles earlier did the NCO phase register take a sample",
                                    latency[A_TX_HOLD] - 2, latency[A_TX_HOLD]));
      end
    end
  endfunction

  // Summary: every assertion must have seen its event
  final begin
    int idle;
    idle = 0;
    for (int k = 0; k < ASSERTIONS; k++) begin
      $display("LATENCY %s cycle %0d (plan %0d, bound %0d): %0d checks, %0d events", names[k], latency[k], plans[k],
               bounds[k], checks[k], events[k]);
      if (events[k] == 0) idle++;
    end
    if (idle != 0) $display("LATENCY FAIL: %0d assertions saw no event", idle);
    else if (failures != 0) $display("LATENCY FAIL: %0d checks failed", failures);
    else $display("LATENCY PASS");
  end

endmodule

`ifndef LATENCY_NETLIST

// Registers of the RTL, by the names that the netlists keep
bind tlt_chip_tb tlt_latency_checks u_latency_checks (
  .clk              (clk),
  .rst_n            (rst_n),
  .test_mode        (test_mode),
  .dac_data         (dac_data),
  .rx_valid         (dut.u_core.u_rx.rx_valid),
  .rx_epoch         (dut.u_core.u_rx.rx_epoch),
  .rx_i             (dut.u_core.u_rx.rx_i),
  .rx_q             (dut.u_core.u_rx.rx_q),
  .smp_clean_i      (dut.u_core.u_canceller.smp_clean_i),
  .smp_clean_q      (dut.u_core.u_canceller.smp_clean_q),
  .accumulator      ({dut.u_core.g_channel[5].u_channel.accumulator, dut.u_core.g_channel[4].u_channel.accumulator,
                      dut.u_core.g_channel[3].u_channel.accumulator, dut.u_core.g_channel[2].u_channel.accumulator,
                      dut.u_core.g_channel[1].u_channel.accumulator, dut.u_core.g_channel[0].u_channel.accumulator}),
  .accumulator_last ({dut.u_core.g_channel[5].u_channel.accumulator_last, dut.u_core.g_channel[4].u_channel.accumulator_last,
                      dut.u_core.g_channel[3].u_channel.accumulator_last, dut.u_core.g_channel[2].u_channel.accumulator_last,
                      dut.u_core.g_channel[1].u_channel.accumulator_last, dut.u_core.g_channel[0].u_channel.accumulator_last}),
  .enable           ({dut.u_core.g_channel[5].u_channel.enable, dut.u_core.g_channel[4].u_channel.enable,
                      dut.u_core.g_channel[3].u_channel.enable, dut.u_core.g_channel[2].u_channel.enable,
                      dut.u_core.g_channel[1].u_channel.enable, dut.u_core.g_channel[0].u_channel.enable}),
  .clean            ({dut.u_core.g_channel[5].u_channel.clean, dut.u_core.g_channel[4].u_channel.clean,
                      dut.u_core.g_channel[3].u_channel.clean, dut.u_core.g_channel[2].u_channel.clean,
                      dut.u_core.g_channel[1].u_channel.clean, dut.u_core.g_channel[0].u_channel.clean}),
  .restart          ({dut.u_core.g_channel[5].u_channel.restart, dut.u_core.g_channel[4].u_channel.restart,
                      dut.u_core.g_channel[3].u_channel.restart, dut.u_core.g_channel[2].u_channel.restart,
                      dut.u_core.g_channel[1].u_channel.restart, dut.u_core.g_channel[0].u_channel.restart}),
  .steer_carr_freq  (dut.u_core.u_steering.carr_freq),
  .tx_carr_fcw      (dut.u_core.u_regs.tx_carr_fcw),
  .carrier_word     (dut.u_core.u_tx.carrier_word),
  .fcw_loaded       (dut.u_core.u_tx.fcw_loaded),
  .tx_phase         (dut.u_core.u_tx.tx_phase),
  .carrier_phase    (dut.u_core.u_tx.carrier_phase),
  .sample_enable    (dut.u_core.u_tx.sample_enable),
  .gold_g1          (dut.u_core.u_tx.u_gold_code.g1),
  .gold_g2          (dut.u_core.u_tx.u_gold_code.g2),
  .tx_prn_a         (dut.u_core.u_regs.tx_prn_a),
  .tx_prn_b         (dut.u_core.u_regs.tx_prn_b),
  .tx_amplitude     (dut.u_core.u_regs.tx_amplitude)
);

`endif
