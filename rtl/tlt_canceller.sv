// Near-far canceller

module tlt_canceller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        clear,
  input  logic [2:0]  step,
  input  logic [11:0] delay,
  input  logic        rx_valid,
  input  logic        rx_epoch,
  input  logic        rx_mid,
  input  logic        rx_incomplete,
  input  logic [7:0]  rx_i,
  input  logic [7:0]  rx_q,
  input  logic        rep_wr_valid,
  input  logic [11:0] rep_wr_index,
  input  logic [7:0]  rep_wr_data,
  output logic        smp_valid,
  output logic        smp_epoch,
  output logic        smp_mid,
  output logic        smp_incomplete,
  output logic [7:0]  smp_raw_i,
  output logic [7:0]  smp_raw_q,
  output logic [7:0]  smp_clean_i,
  output logic [7:0]  smp_clean_q
);

  logic               ref_valid;
  logic [7:0]         ref_sample;
  logic [7:0]         window [8];
  logic [1:0]         window_sign_8;
  logic [1:0]         window_sign_9;
  logic [17:0]        window_sign_later;
  logic               started;
  logic [7:0]         reference [8];
  logic [7:0]         reference_after [8];
  logic [15:0]        sign_next;
  logic [15:0]        sign_update;
  logic [15:0]        sign_after;
  logic [15:0]        sign_first;
  logic [15:0]        sign_second;

  logic [5:0]         slot_stage;
  logic [1:0]         ring_phase;
  logic [1:0]         next_phase;
  logic [1:0]         head_swap;
  logic [1:0]         head_negate_i;
  logic [1:0]         head_negate_q;
  logic [1:0][7:0]    tail_reference;

  logic signed [8:0]  estimate_i;
  logic signed [8:0]  estimate_q;
  logic               estimate_used;
  logic               hand_on;
  logic signed [9:0]  difference_i;
  logic signed [9:0]  difference_q;
  logic signed [7:0]  error_i;
  logic signed [7:0]  error_q;
  logic signed [12:0] gradient_sum;
  logic signed [12:0] gradient_difference;
  logic [12:0]        shifted_out;

  logic signed [12:0] delta_sum;
  logic signed [12:0] delta_difference;
  logic               exact_sum;
  logic               exact_difference;
  logic               zero_weights;
  logic               clear_pending;

  logic signed [15:0] weight_i [8];
  logic signed [15:0] weight_q [8];
  logic signed [15:0] updated_i [2];
  logic signed [15:0] updated_q [2];
  logic [23:0]        product_sum_i;
  logic [23:0]        product_carry_i;
  logic [23:0]        product_sum_q;
  logic [23:0]        product_carry_q;
  logic [23:0]        pair_sum_i;
  logic [23:0]        pair_carry_i;
  logic [23:0]        pair_sum_q;
  logic [23:0]        pair_carry_q;
  logic               first_pair;
  logic [13:0]        low_total_i;
  logic [13:0]        low_total_q;
  logic [11:0]        low_i;
  logic [11:0]        low_q;
  logic [11:0]        high_sum_i;
  logic [11:0]        high_carry_i;
  logic [11:0]        high_sum_q;
  logic [11:0]        high_carry_q;
  logic [23:0]        high_next_i;
  logic [23:0]        high_next_q;
  logic               sum_ready;

  logic               check_valid;
  logic [7:0]         check_i;
  logic [7:0]         check_q;

  logic               sample_clk;
  logic               deltas_clk;
  logic               window_clk;
  logic               reference_clk;
  logic               estimate_clk;

  function automatic logic signed [7:0] saturate_sample(input logic signed [9:0] value);
    if (value > 10'sd127) begin
      return 8'sd127;
    end else if (value < -10'sd128) begin
      return -8'sd128;
    end else begin
      return value[7:0];
    end
  endfunction

  // Clamp the estimate to -256 .. 255, which leaves every saturated error unchanged
  function automatic logic signed [8:0] clamp_estimate(input logic signed [15:0] value);
    if (value[15:8] == 8'h00 || value[15:8] == 8'hFF) begin
      return value[8:0];
    end else if (value[15]) begin
      return -9'sd256;
    end else begin
      return 9'sd255;
    end
  endfunction

  function automatic logic [23:0] compress_high(input logic [11:0] a, input logic [11:0] b, input logic [11:0] c);
    logic [11:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {a ^ b ^ c, majority << 1};
  endfunction

  // Fetch the reference samples
  tlt_replica u_replica (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .delay        (delay),
    .rep_wr_valid (rep_wr_valid),
    .rep_wr_index (rep_wr_index),
    .rep_wr_data  (rep_wr_data),
    .ref_valid    (ref_valid),
    .ref_sample   (ref_sample)
  );

  // Subtract the estimate
  assign difference_i = 10'($signed(rx_i)) - 10'(estimate_i);
  assign difference_q = 10'($signed(rx_q)) - 10'(estimate_q);
  assign error_i      = saturate_sample(difference_i);
  assign error_q      = saturate_sample(difference_q);

  // Register the sample bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid      <= 1'b0;
      smp_epoch      <= 1'b0;
      smp_mid        <= 1'b0;
      smp_incomplete <= 1'b0;
    end else begin
      smp_valid      <= rx_valid;
      smp_epoch      <= rx_valid && rx_epoch;
      smp_mid        <= rx_valid && rx_mid;
      smp_incomplete <= rx_valid && rx_incomplete;
    end
  end

  // Clock the sample data and the reference signs with each sample
  tlt_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (rx_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_raw_i   <= '0;
      smp_raw_q   <= '0;
      smp_clean_i <= '0;
      smp_clean_q <= '0;
    end else begin
      smp_raw_i   <= rx_i;
      smp_raw_q   <= rx_q;
      smp_clean_i <= enable ? error_i : rx_i;
      smp_clean_q <= enable ? error_q : rx_q;
    end
  end

  // Step the slot after each sample. After sample n the weights are updated in cycles 1 to 4, the pairs are
  // multiplied in cycles 2 to 5 and summed in cycles 3 to 6, and the estimate of sample n + 2 is handed on from cycle 7.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_stage <= '0;
    end else begin
      slot_stage <= {slot_stage[4:0], rx_valid};
    end
  end

  // Scale the two gradients of this sample's error, and return them to zero after the four update cycles
  assign gradient_sum        = 13'(9'(error_i) + 9'(error_q)) <<< 3;
  assign gradient_difference = 13'(9'(error_i) - 9'(error_q)) <<< 3;
  assign shifted_out         = ~(13'h1FFF << step);

  tlt_clock_gate u_deltas_gate (
    .clk         (clk),
    .enable      (rx_valid | slot_stage[3] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (deltas_clk)
  );

  always_ff @(posedge deltas_clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_sum        <= '0;
      delta_difference <= '0;
      exact_sum        <= 1'b1;
      exact_difference <= 1'b1;
      zero_weights     <= 1'b0;
    end else if (rx_valid) begin
      delta_sum        <= enable ? gradient_sum >>> step : 13'sd0;
      delta_difference <= enable ? gradient_difference >>> step : 13'sd0;
      exact_sum        <= !enable || (gradient_sum & shifted_out) == 13'h0000;
      exact_difference <= !enable || (gradient_difference & shifted_out) == 13'h0000;
      zero_weights     <= clear || clear_pending;
    end else begin
      delta_sum        <= '0;
      delta_difference <= '0;
      exact_sum        <= 1'b1;
      exact_difference <= 1'b1;
      zero_weights     <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= !rx_valid && (clear || clear_pending);
    end
  end

  // Keep the reference signs of the last two samples
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_next   <= '0;
      sign_update <= '0;
      started     <= 1'b0;
    end else begin
      started <= 1'b1;
      if (started) begin
        sign_update <= sign_next;
        for (int k = 0; k < 8; k++) begin
          sign_next[2 * k]     <= reference[k][3];
          sign_next[2 * k + 1] <= reference[k][7];
        end
      end else begin
        sign_update <= sign_first;
        sign_next   <= sign_second;
      end
    end
  end

  // Take the first two samples' reference signs from the window, one and two samples behind the third
  always_comb begin
    logic [19:0] current;
    for (int k = 0; k < 8; k++) begin
      current[2 * k]     = window[k][3];
      current[2 * k + 1] = window[k][7];
    end
    current[17:16]    = window_sign_8;
    current[19:18]    = window_sign_9;
    window_sign_later = ref_valid ? current[17:0] : current[19:2];
  end

  assign sign_second = window_sign_later[15:0];
  assign sign_first  = window_sign_later[17:2];

  // Shift returning replica samples into the window, newest at 0
  tlt_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (ref_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        window[k] <= '0;
      end
    end else begin
      window[0] <= ref_sample;
      for (int k = 1; k < 8; k++) begin
        window[k] <= window[k - 1];
      end
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_sign_8 <= '0;
      window_sign_9 <= '0;
    end else begin
      window_sign_8 <= {window[7][7], window[7][3]};
      window_sign_9 <= window_sign_8;
    end
  end

  // Take the reference for the sample after next
  tlt_clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (slot_stage[0] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge reference_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        reference[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        reference[k] <= window[k];
      end
    end
  end

  // Decode the signs of the pair that stands at the head next cycle, and fetch the reference of the next tail
  assign next_phase      = ring_phase + 2'd1;
  assign sign_after      = !rx_valid ? sign_update : started ? sign_next : sign_first;
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      reference_after[k] = slot_stage[0] ? window[k] : reference[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_swap      <= '0;
      head_negate_i  <= '0;
      head_negate_q  <= '0;
      tail_reference <= '0;
    end else begin
      for (int tap = 0; tap < 2; tap++) begin
        head_swap[tap]     <= sign_after[4 * next_phase + 2 * tap] ^ sign_after[4 * next_phase + 2 * tap + 1];
        head_negate_i[tap] <= sign_after[4 * next_phase + 2 * tap];
        head_negate_q[tap] <= !sign_after[4 * next_phase + 2 * tap + 1];
      end
      tail_reference[0] <= reference_after[2 * ring_phase];
      tail_reference[1] <= reference_after[2 * ring_phase + 1];
    end
  end

  // Update the two taps at the head of the ring
  for (genvar tap = 0; tap < 2; tap++) begin : g_update
    tlt_canceller_update u_update (
      .weight_i         (weight_i[tap]),
      .weight_q         (weight_q[tap]),
      .swap             (head_swap[tap]),
      .negate_i         (head_negate_i[tap]),
      .negate_q         (head_negate_q[tap]),
      .delta_sum        (delta_sum),
      .delta_difference (delta_difference),
      .exact_sum        (exact_sum),
      .exact_difference (exact_difference),
      .zero             (zero_weights),
      .updated_i        (updated_i[tap]),
      .updated_q        (updated_q[tap])
    );
  end

  // Rotate the ring one pair a cycle, writing the updated head into the tail. The ring turns in every cycle so
  // that no weight register needs a hold multiplexer, and outside the update cycles the deltas are zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        weight_i[k] <= '0;
        weight_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 6; k++) begin
        weight_i[k] <= weight_i[k + 2];
        weight_q[k] <= weight_q[k + 2];
      end
      weight_i[6] <= updated_i[0];
      weight_q[6] <= updated_q[0];
      weight_i[7] <= updated_i[1];
      weight_q[7] <= updated_q[1];
    end
  end

  // Count which pair stands at the head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_phase <= '0;
    end else begin
      ring_phase <= next_phase;
    end
  end

  // Multiply the freshly updated pair at the tail, leaving the sum in carry-save form
  tlt_canceller_product u_product (
    .weight_i  ({weight_i[7], weight_i[6]}),
    .weight_q  ({weight_q[7], weight_q[6]}),
    .reference (tail_reference),
    .sum_i     (product_sum_i),
    .carry_i   (product_carry_i),
    .sum_q     (product_sum_q),
    .carry_q   (product_carry_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sum_i   <= '0;
      pair_carry_i <= '0;
      pair_sum_q   <= '0;
      pair_carry_q <= '0;
    end else begin
      pair_sum_i   <= product_sum_i;
      pair_carry_i <= product_carry_i;
      pair_sum_q   <= product_sum_q;
      pair_carry_q <= product_carry_q;
    end
  end

  // Accumulate the four pairs, resolving the low 12 bits and keeping the high 12 in carry-save form
  assign first_pair  = slot_stage[2];
  assign low_total_i = (first_pair ? 14'd0 : 14'(low_i)) + 14'(pair_sum_i[11:0]) + 14'(pair_carry_i[11:0]);
  assign low_total_q = (first_pair ? 14'd0 : 14'(low_q)) + 14'(pair_sum_q[11:0]) + 14'(pair_carry_q[11:0]);

  always_comb begin
    logic [11:0] partial_sum;
    logic [11:0] partial_carry;
    {partial_sum, partial_carry} = compress_high(first_pair ? 12'd0 : high_sum_i, first_pair ? 12'd0 : high_carry_i, pair_sum_i[23:12]);
    {partial_sum, partial_carry} = compress_high(partial_sum, partial_carry, pair_carry_i[23:12]);
    high_next_i                  = compress_high(partial_sum, partial_carry, 12'(low_total_i[13:12]));
    {partial_sum, partial_carry} = compress_high(first_pair ? 12'd0 : high_sum_q, first_pair ? 12'd0 : high_carry_q, pair_sum_q[23:12]);
    {partial_sum, partial_carry} = compress_high(partial_sum, partial_carry, pair_carry_q[23:12]);
    high_next_q                  = compress_high(partial_sum, partial_carry, 12'(low_total_q[13:12]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_i        <= '0;
      low_q        <= '0;
      high_sum_i   <= '0;
      high_carry_i <= '0;
      high_sum_q   <= '0;
      high_carry_q <= '0;
      sum_ready    <= 1'b1;
    end else begin
      if (|slot_stage[5:2]) begin
        low_i                        <= low_total_i[11:0];
        low_q                        <= low_total_q[11:0];
        {high_sum_i, high_carry_i}   <= high_next_i;
        {high_sum_q, high_carry_q}   <= high_next_q;
      end
      if (slot_stage[5]) begin
        sum_ready <= 1'b1;
      end else if (hand_on) begin
        sum_ready <= 1'b0;
      end
    end
  end

  // Hand the estimate on once the present one has been used, which a gap in the slot can delay
  assign hand_on = sum_ready && (rx_valid || estimate_used);

  tlt_clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (hand_on | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_i <= '0;
      estimate_q <= '0;
    end else begin
      estimate_i <= clamp_estimate({high_sum_i + high_carry_i, low_i[11:8]});
      estimate_q <= clamp_estimate({high_sum_q + high_carry_q, low_q[11:8]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_used <= 1'b0;
    end else begin
      estimate_used <= !hand_on && (estimate_used || rx_valid);
    end
  end

  // Check the four-cycle slot, the cycle 1 latency and the estimate hand-on
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_i     <= '0;
      check_q     <= '0;
    end else begin
      if (rx_valid) begin
        assert (slot_stage[2:0] == 3'b000)
          else $error("tlt_canceller: rx_valid within four cycles of the last sample");
        assert (!estimate_used)
          else $error("tlt_canceller: sample arrived before its estimate was ready");
      end
      assert (smp_valid == check_valid)
        else $error("tlt_canceller: smp_valid not one cycle after rx_valid");
      if (check_valid) begin
        assert (smp_raw_i == check_i && smp_raw_q == check_q)
          else $error("tlt_canceller: sample bus does not hold the cycle 0 sample at cycle 1");
      end
      if (slot_stage[2]) begin
        assert (!sum_ready || hand_on)
          else $error("tlt_canceller: accumulator restarted before its estimate was handed on");
      end
      check_valid <= rx_valid;
      check_i     <= rx_i;
      check_q     <= rx_q;
    end
  end

endmodule
