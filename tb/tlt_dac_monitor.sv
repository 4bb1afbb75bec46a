// DAC phase monitor and transmit checker

`timescale 1ns/1ps

module tlt_dac_monitor
  import tlt_bench_pkg::*;
(
  input logic       clk,
  input logic       dac_clk,
  input logic [9:0] dac_data
);

  // Control, set by the testbench
  realtime     period_ns = 7.14;
  bit          armed = 1'b0;
  int          errors = 0;

  // Transmit checker settings
  bit          tracking = 1'b0;
  logic [31:0] carr_fcw = 32'h0;
  logic [31:0] code_fcw = 32'h0EF70C1D;
  int          amplitude = 256;
  logic [1022:0] chips;
  int          leading_limit = 64;
  bit          enable_written = 1'b0;

  // Carrier checker with an unknown start phase, modulo half a turn
  localparam longint TURN = longint'(1) <<< 31;
  localparam longint BIN = longint'(1) <<< 26;
  bit          arc_tracking = 1'b0;
  logic [31:0] arc_fcw = 32'h0;
  bit          arc_full = 1'b1;
  longint      arc_start = 0;
  longint      arc_length = 0;
  longint      arc_index = 0;
  longint      arc_checked = 0;

  // Model's transmit samples, compared from the first nonzero sample on
  logic [19:0] expected [0:4095];
  int          expected_count = 0;
  int          expected_checked = 0;
  bit          first_sample_seen = 1'b0;
  longint      since_first = 0;

  // Observed history
  longint      cycle = 0;
  longint      last_toggle = -1;
  int          rise_phase = -1;
  logic        last_clk = 1'b0;
  logic [9:0]  last_data = 10'h000;
  bit          change_pending = 1'b0;
  logic [9:0]  captured_i = 10'h000;
  longint      samples = 0;
  longint      toggles = 0;

  // Latest transmitted samples by sample number modulo 4,096, for the loopback
  logic [19:0] history [0:4095];

  // Transmit checker state
  longint      expect_index = 0;
  bit          started = 1'b0;
  int          leading_zeros = 0;
  longint      checked = 0;
  logic [31:0] theta = 32'h0;
  logic [31:0] fraction = 32'h0;
  int          half_chip = 0;

  initial begin
    chips = gold_code(2, 6);
    for (int index = 0; index < 4096; index++) begin
      expected[index] = 20'h0;
      history[index] = 20'h0;
    end
  end

  // Start the transmit checker from the reset state of the NCOs
  function automatic void track_start(input logic [31:0] carrier, input logic [31:0] code,
                                      input int taps_a, input int taps_b, input int gain);
    carr_fcw = carrier;
    code_fcw = code;
    chips = gold_code(taps_a, taps_b);
    amplitude = gain;
    theta = 32'h0;
    fraction = 32'h0;
    half_chip = 0;
    expect_index = 0;
    started = 1'b0;
    leading_zeros = 0;
    enable_written = 1'b0;
    tracking = 1'b1;
  endfunction

  // Rearm the phase rules, as after a chip reset
  function automatic void rearm();
    last_toggle = -1;
    rise_phase = -1;
    change_pending = 1'b0;
    first_sample_seen = 1'b0;
    armed = 1'b1;
  endfunction

  // Compare one transmitted sample with the expected NCO output
  function automatic void check_sample(input logic [9:0] value_i, input logic [9:0] value_q);
    logic [19:0] expected;
    logic [32:0] sum;
    if (!started) begin
      if (value_i == 10'h000 && value_q == 10'h000) begin
        if (enable_written) leading_zeros = leading_zeros + 1;
        if (leading_zeros == leading_limit) begin
          errors = errors + 1;
          $display("%0.1f ns DAC ERROR: no transmit sample after %0d DAC periods with tx_enable set", $realtime,
                   leading_zeros);
        end
        return;
      end
      started = 1'b1;
    end
    expected = tx_sample(theta, chips[half_chip >> 1], amplitude);
    if ({value_i, value_q} !== expected) begin
      errors = errors + 1;
      if (errors < 10) begin
        $display("%0.1f ns DAC ERROR: transmit sample %0d is I %0d Q %0d, expected I %0d Q %0d", $realtime,
                 expect_index, $signed(value_i), $signed(value_q), $signed(expected[19:10]),
                 $signed(expected[9:0]));
      end
    end
    checked = checked + 1;
    expect_index = expect_index + 1;
    theta = theta + carr_fcw;
    sum = {1'b0, fraction} + {1'b0, code_fcw};
    fraction = sum[31:0];
    half_chip = (half_chip + int'(sum[32])) % 2046;
  endfunction

  // Start the carrier checker at a known frequency word
  function automatic void arc_begin(input logic [31:0] fcw, input int gain);
    arc_fcw = fcw;
    amplitude = gain;
    arc_full = 1'b1;
    arc_index = 0;
    arc_checked = 0;
    arc_tracking = 1'b1;
  endfunction

  // Narrow the set of start phases that explain every sample so far
  function automatic void arc_sample(input logic [9:0] value_i, input logic [9:0] value_q);
    int     sector;
    longint offset;
    longint candidate;
    longint distance;
    sector = -1;
    for (int q = 0; q < 64; q++) begin
      if (tx_sample({6'(q), 26'h0}, 1'b0, amplitude) == {value_i, value_q}) sector = q & 31;
    end
    if (sector < 0) begin
      errors = errors + 1;
      if (errors < 10) $display("%0.1f ns DAC ERROR: I %0d Q %0d is no transmit point of amplitude %0d", $realtime,
                                $signed(value_i), $signed(value_q), amplitude);
      return;
    end
    offset = (longint'(arc_fcw) * arc_index) % TURN;
    candidate = ((longint'(sector) * BIN - offset) % TURN + TURN) % TURN;
    if (arc_full) begin
      arc_start = candidate;
      arc_length = BIN;
      arc_full = 1'b0;
    end else begin
      distance = ((candidate - arc_start) % TURN + TURN) % TURN;
      if (distance < arc_length) begin
        arc_length = (arc_length - distance < BIN) ? arc_length - distance : BIN;
        arc_start = candidate;
      end else begin
        distance = ((arc_start - candidate) % TURN + TURN) % TURN;
        if (distance < BIN) begin
          arc_length = (BIN - distance < arc_length) ? BIN - distance : arc_length;
        end else begin
          errors = errors + 1;
          arc_tracking = 1'b0;
          $display("%0.1f ns DAC ERROR: transmit carrier left frequency word %h after %0d samples", $realtime,
                   arc_fcw, arc_index);
        end
      end
    end
    arc_index = arc_index + 1;
    arc_checked = arc_checked + 1;
  endfunction

  // Report a phase rule violation
  function automatic void phase_error(input string what);
    errors = errors + 1;
    if (errors < 10) $display("%0.1f ns DAC ERROR: %s (cycle %0d)", $realtime, what, cycle);
  endfunction

  // Sample the pads late in every clk cycle
  always @(posedge clk) begin
    #(0.75 * period_ns);
    cycle = cycle + 1;
    if (armed) begin
      if (dac_clk !== last_clk) begin
        toggles = toggles + 1;
        if (last_toggle >= 0 && cycle - last_toggle != 2) begin
          phase_error($sformatf("dac_clk toggled %0d cycles after its last edge", cycle - last_toggle));
        end
        if (dac_clk === 1'b1) begin
          if (rise_phase < 0) begin
            rise_phase = int'(cycle % 4);
          end else if (int'(cycle % 4) != rise_phase) begin
            phase_error("dac_clk rising edge moved to another phase");
          end
          captured_i = dac_data;
        end else if (dac_clk === 1'b0) begin
          history[samples % 4096] = {captured_i, dac_data};
          samples = samples + 1;
          if (tracking) check_sample(captured_i, dac_data);
          if (!first_sample_seen && (captured_i != 10'h000 || dac_data != 10'h000)) begin
            first_sample_seen = 1'b1;
            since_first = 0;
          end
          if (first_sample_seen) begin
            if (since_first < expected_count) begin
              if ({captured_i, dac_data} !== expected[since_first]) begin
                errors = errors + 1;
                if (errors < 10) begin
                  $display("%0.1f ns DAC ERROR: transmit sample %0d is I %0d Q %0d, the model has I %0d Q %0d", $realtime,
                           since_first, $signed(captured_i), $signed(dac_data), $signed(expected[since_first][19:10]),
                           $signed(expected[since_first][9:0]));
                end
              end
              expected_checked = expected_checked + 1;
            end
            since_first = since_first + 1;
          end
          if (arc_tracking) arc_sample(captured_i, dac_data);
        end else begin
          phase_error("dac_clk is unknown");
        end
        last_toggle = cycle;
        change_pending = 1'b0;
      end else begin
        if (change_pending) phase_error("dac_data changed without a dac_clk edge in the next cycle");
        if (last_toggle >= 0 && cycle - last_toggle > 2) phase_error("dac_clk stopped");
        change_pending = 1'b0;
      end
      if (dac_data !== last_data) begin
        if (^dac_data === 1'bx) phase_error("dac_data is unknown");
        if (dac_clk !== last_clk) phase_error("dac_data changed in the cycle of a dac_clk edge");
        change_pending = 1'b1;
      end
    end
    last_clk = dac_clk;
    last_data = dac_data;
  end

endmodule
