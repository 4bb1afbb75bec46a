// Transmit generator

module tlt_tx_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [31:0] carr_fcw,
  input  logic [31:0] code_fcw,
  input  logic [31:0] carr_freq,
  input  logic [31:0] code_freq,
  input  logic        freq_valid,
  input  logic [3:0]  prn_a,
  input  logic [3:0]  prn_b,
  input  logic [8:0]  amplitude,
  input  logic [9:0]  pps_width,
  output logic [1:0]  tx_phase,
  output logic [9:0]  tx_i,
  output logic [9:0]  tx_q,
  output logic        tx_mark,
  output logic        rep_wr_valid,
  output logic [11:0] rep_wr_index,
  output logic [7:0]  rep_wr_data,
  output logic        fcw_loaded,
  output logic        pps,
  output logic        code_period_start
);

  logic               in_reset;
  logic               nco_clk;
  logic               gold_clk;
  logic               period_count_clk;
  logic               output_clk;
  logic               replica_write_clk;

  logic [31:0]        carrier_word_next;
  logic [31:0]        code_word_next;
  logic [31:0]        carrier_word;
  logic [31:0]        code_word;

  logic               sample_end;
  logic               sample_enable;
  logic [31:0]        carrier_phase;
  logic [31:0]        carrier_phase_next;
  logic [31:0]        code_fraction;
  logic               half_chip;
  logic [32:0]        code_sum;
  logic               chip_step;
  logic               chip;
  logic [9:0]         chip_index;
  logic               period_end;
  logic [9:0]         period_count;

  logic signed [7:0]  cosine;
  logic signed [7:0]  sine;
  logic signed [7:0]  spread_cos;
  logic signed [7:0]  spread_sin;
  logic               table_mark;

  logic signed [9:0]  amplitude_signed;
  logic signed [17:0] rotated_i;
  logic signed [17:0] rotated_q;

  assign in_reset = !rst_n;

  // Transmit phase counter, reset by rst_n alone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_phase <= '0;
    end else begin
      tx_phase <= tx_phase + 2'd1;
    end
  end

  // Frequency words, nominal plus correction, cycle 18
  assign carrier_word_next = carr_fcw + carr_freq;
  assign code_word_next    = code_fcw + code_freq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_word <= '0;
      code_word    <= '0;
      fcw_loaded   <= 1'b0;
    end else begin
      carrier_word <= carrier_word_next;
      code_word    <= code_word_next;
      fcw_loaded   <= freq_valid;
    end
  end

  // Advance the NCOs at the end of each enabled sample
  assign sample_end = (tx_phase == 2'd0);

  assign carrier_phase_next = carrier_phase + carrier_word;
  assign code_sum           = {1'b0, code_fraction} + {1'b0, code_word};

  assign chip_step  = sample_end && sample_enable && code_sum[32] && half_chip;
  assign period_end = chip_step && (chip_index == 10'd1022);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_enable     <= 1'b0;
      code_period_start <= 1'b0;
    end else begin
      code_period_start <= period_end;
      if (sample_end) begin
        sample_enable <= enable;
      end
    end
  end

  tlt_clock_gate u_nco_gate (
    .clk         (clk),
    .enable      ((sample_end & sample_enable) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (nco_clk)
  );

  always_ff @(posedge nco_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_phase <= '0;
      code_fraction <= '0;
      half_chip     <= 1'b0;
    end else begin
      carrier_phase <= carrier_phase_next;
      code_fraction <= code_sum[31:0];
      half_chip     <= half_chip ^ code_sum[32];
    end
  end

  // Transmit Gold code, stepped at every edge of its gated clock, which runs only at a chip step
  tlt_clock_gate u_gold_gate (
    .clk         (clk),
    .enable      (chip_step | in_reset),
    .test_enable (scan_en),
    .gated_clk   (gold_clk)
  );

  tlt_gold_code u_gold_code (
    .clk     (gold_clk),
    .rst_n   (rst_n),
    .clear   (1'b0),
    .advance (1'b1),
    .tap_a   (prn_a),
    .tap_b   (prn_b),
    .chip    (chip),
    .index   (chip_index)
  );

  // Count code periods, 1,000 to a second
  tlt_clock_gate u_period_count_gate (
    .clk         (clk),
    .enable      (period_end | in_reset),
    .test_enable (scan_en),
    .gated_clk   (period_count_clk)
  );

  always_ff @(posedge period_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= '0;
    end else begin
      period_count <= (period_count == 10'd999) ? 10'd0 : period_count + 10'd1;
    end
  end

  assign pps = (period_count < pps_width);

  // Sine and cosine of the carrier phase, spread by the chip, cycle 1
  tlt_sincos u_sincos (
    .phase  (carrier_phase[31:26]),
    .cosine (cosine),
    .sine   (sine)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spread_cos <= '0;
      spread_sin <= '0;
      table_mark <= 1'b0;
    end else begin
      spread_cos <= !sample_enable ? 8'sd0 : chip ? -cosine : cosine;
      spread_sin <= !sample_enable ? 8'sd0 : chip ? -sine : sine;
      table_mark <= code_period_start;
    end
  end

  // Rotate and round, cycle 2; A below 512 and a table within 127 keep I and Q inside 10 bits
  assign amplitude_signed = {1'b0, amplitude};
  assign rotated_i        = 18'(amplitude_signed) * 18'(spread_cos) + 18'sd64;
  assign rotated_q        = 18'(amplitude_signed) * 18'(spread_sin) + 18'sd64;

  tlt_clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((tx_phase == 2'd2) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_i    <= '0;
      tx_q    <= '0;
      tx_mark <= 1'b0;
    end else begin
      tx_i    <= 10'(rotated_i >>> 7);
      tx_q    <= 10'(rotated_q >>> 7);
      tx_mark <= table_mark;
    end
  end

  // Write every sample to the replica banks; the index resets to 4,095 so that the first write lands at 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_wr_valid <= 1'b0;
    end else begin
      rep_wr_valid <= (tx_phase == 2'd3);
    end
  end

  tlt_clock_gate u_replica_write_gate (
    .clk         (clk),
    .enable      ((tx_phase == 2'd3) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (replica_write_clk)
  );

  always_ff @(posedge replica_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_wr_index <= '1;
      rep_wr_data  <= '0;
    end else begin
      rep_wr_index <= rep_wr_index + 12'd1;
      rep_wr_data  <= {tx_q[9:6], tx_i[9:6]};
    end
  end

  // Check the frequency register, cycle 18, and the rotation stage, cycle 2
  assert property (@(posedge clk) disable iff (in_reset) fcw_loaded == $past(freq_valid));
  assert property (@(posedge clk) disable iff (in_reset) !$past(freq_valid) || carrier_word == $past(carr_fcw) + $past(carr_freq));
  assert property (@(posedge clk) disable iff (in_reset) !$past(code_period_start, 2) || (tx_mark && tx_phase == 2'd3));

endmodule
