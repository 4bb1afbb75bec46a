// Steering loop

module tlt_steering #(
  parameter int CHANNELS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [CHANNELS-1:0]      prm_valid,
  input  logic [CHANNELS*16-1:0]   prm_i,
  input  logic [CHANNELS*16-1:0]   prm_q,
  input  logic [CHANNELS*16-1:0]   prm_phase,
  input  logic                     enable,
  input  logic                     epoch_incomplete,
  input  logic [CHANNELS-1:0]      prm_disturbed,
  input  logic [CHANNELS-1:0]      master_select,
  input  logic [CHANNELS-1:0]      own_select,
  input  logic [3:0]               kp,
  input  logic [3:0]               ki,
  input  logic [3:0]               kc,
  input  logic [15:0]              min_mag,
  input  logic [7:0]               lock_window,
  input  logic [3:0]               lock_epochs,
  input  logic                     code_valid,
  input  logic [39:0]              code_master,
  input  logic [39:0]              code_own,
  output logic                     freq_valid,
  output logic [31:0]              carr_freq,
  output logic [31:0]              code_freq,
  output logic [16:0]              phase,
  output logic                     lock,
  output logic                     lock_change,
  output logic                     prm_seen
);

  logic               in_reset;
  logic               input_clk;
  logic               product_clk;
  logic               phase_clk;
  logic               integrator_clk;
  logic               carrier_frequency_clk;
  logic               code_difference_clk;
  logic               code_frequency_clk;

  logic signed [15:0] master_i_sel;
  logic signed [15:0] master_q_sel;
  logic        [15:0] master_phase_sel;
  logic signed [15:0] own_i_sel;
  logic signed [15:0] own_q_sel;
  logic        [15:0] own_phase_sel;

  logic signed [15:0] master_i;
  logic signed [15:0] master_q;
  logic signed [15:0] own_i;
  logic signed [15:0] own_q;
  logic        [15:0] master_phase;
  logic        [15:0] own_phase;
  logic               enable_in;
  logic               incomplete_in;
  logic               disturbed_in;

  logic signed [16:0] master_sum;
  logic signed [16:0] own_diff;
  logic signed [16:0] own_sum;
  logic        [32:0] k1_sum_next;
  logic        [32:0] k1_carry_next;
  logic        [32:0] k2_sum_next;
  logic        [32:0] k2_carry_next;
  logic        [32:0] k3_sum_next;
  logic        [32:0] k3_carry_next;

  logic        [32:0] k1_sum;
  logic        [32:0] k1_carry;
  logic        [32:0] k2_sum;
  logic        [32:0] k2_carry;
  logic        [32:0] k3_sum;
  logic        [32:0] k3_carry;
  logic        [16:0] master_mag;
  logic        [16:0] own_mag;
  logic        [15:0] start_phase;
  logic               product_valid;
  logic               faint;

  logic        [32:0] re_sum;
  logic        [32:0] re_carry;
  logic        [32:0] im_sum;
  logic        [32:0] im_carry;
  logic signed [32:0] z_re;
  logic signed [32:0] z_im;
  logic        [32:0] neg_re_sum;
  logic        [32:0] neg_re_carry;
  logic        [32:0] neg_im_sum;
  logic        [32:0] neg_im_carry;
  logic signed [32:0] neg_re;
  logic signed [32:0] neg_im;
  logic               left_half;
  logic signed [23:0] start_x;
  logic signed [23:0] start_y;
  logic        [15:0] start_angle;

  logic               held;
  logic               cordic_done;
  logic signed [15:0] theta_e;

  logic               filter_second;
  logic        [3:0]  filter_shift;
  logic signed [25:0] theta_scaled;
  logic signed [25:0] filter_step;
  logic signed [32:0] filter_sum;
  logic signed [31:0] filter_result;
  logic signed [31:0] integ;

  logic        [16:0] theta_mag;
  logic               in_window;
  logic        [3:0]  lock_count;
  logic        [3:0]  lock_count_next;
  logic               lock_next;

  logic               code_borrow;
  logic        [28:0] code_diff_next;
  logic signed [28:0] code_diff;
  logic               code_step;
  logic signed [11:0] code_whole;
  logic signed [10:0] code_whole_wrapped;
  logic signed [27:0] code_wrapped;
  logic signed [27:0] code_scaled;

  assign in_reset = !rst_n;

  // Add three rows without carry propagation
  function automatic logic [65:0] compress(input logic [32:0] first, input logic [32:0] second, input logic [32:0] third);
    logic [32:0] partial_sum;
    logic [32:0] partial_carry;
    partial_sum   = first ^ second ^ third;
    partial_carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {partial_carry, partial_sum};
  endfunction

  // Select master and own prompts; a channel at or above CHANNELS has no select bit and reads zero
  always_comb begin
    master_i_sel     = '0;
    master_q_sel     = '0;
    master_phase_sel = '0;
    own_i_sel        = '0;
    own_q_sel        = '0;
    own_phase_sel    = '0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      master_i_sel     = master_i_sel | (prm_i[ch*16 +: 16] & {16{master_select[ch]}});
      master_q_sel     = master_q_sel | (prm_q[ch*16 +: 16] & {16{master_select[ch]}});
      master_phase_sel = master_phase_sel | (prm_phase[ch*16 +: 16] & {16{master_select[ch]}});
      own_i_sel        = own_i_sel | (prm_i[ch*16 +: 16] & {16{own_select[ch]}});
      own_q_sel        = own_q_sel | (prm_q[ch*16 +: 16] & {16{own_select[ch]}});
      own_phase_sel    = own_phase_sel | (prm_phase[ch*16 +: 16] & {16{own_select[ch]}});
    end
  end

  // Input register, cycle 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prm_seen      <= 1'b0;
      enable_in     <= 1'b0;
      incomplete_in <= 1'b0;
      disturbed_in  <= 1'b0;
    end else begin
      prm_seen      <= |prm_valid;
      enable_in     <= enable;
      incomplete_in <= epoch_incomplete;
      disturbed_in  <= |(prm_disturbed & (master_select | own_select));
    end
  end

  // Load the prompts only with a valid prompt, since the product register reads them only in the cycle after one
  tlt_clock_gate u_input_gate (
    .clk         (clk),
    .enable      ((|prm_valid) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      master_i     <= '0;
      master_q     <= '0;
      own_i        <= '0;
      own_q        <= '0;
      master_phase <= '0;
      own_phase    <= '0;
    end else begin
      master_i     <= master_i_sel;
      master_q     <= master_q_sel;
      own_i        <= own_i_sel;
      own_q        <= own_q_sel;
      master_phase <= master_phase_sel;
      own_phase    <= own_phase_sel;
    end
  end

  // Conjugate product with three multiplications: with Pm = a + jb and Po = c + jd,
  // k1 = (a + b) c, k2 = (c - d) b, k3 = (c + d) a, z_re = k1 - k2, z_im = k1 - k3
  assign master_sum = 17'(master_i) + 17'(master_q);
  assign own_diff   = 17'(own_i) - 17'(own_q);
  assign own_sum    = 17'(own_i) + 17'(own_q);

  tlt_steering_product u_k1 (
    .multiplicand (master_sum),
    .multiplier   (own_i),
    .sum          (k1_sum_next),
    .carry        (k1_carry_next)
  );

  tlt_steering_product u_k2 (
    .multiplicand (own_diff),
    .multiplier   (master_q),
    .sum          (k2_sum_next),
    .carry        (k2_carry_next)
  );

  tlt_steering_product u_k3 (
    .multiplicand (own_sum),
    .multiplier   (master_i),
    .sum          (k3_sum_next),
    .carry        (k3_carry_next)
  );

  // Measure both prompts
  assign master_mag = (master_i[15] ? -17'(master_i) : 17'(master_i)) + (master_q[15] ? -17'(master_q) : 17'(master_q));
  assign own_mag    = (own_i[15] ? -17'(own_i) : 17'(own_i)) + (own_q[15] ? -17'(own_q) : 17'(own_q));

  // Product register in carry-save form, cycle 8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= prm_seen;
    end
  end

  // Load the product only after a valid prompt, since the CORDIC and the hold flag read it only with product_valid
  tlt_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (prm_seen | in_reset),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      k1_sum      <= '0;
      k1_carry    <= '0;
      k2_sum      <= '0;
      k2_carry    <= '0;
      k3_sum      <= '0;
      k3_carry    <= '0;
      faint       <= 1'b0;
      start_phase <= '0;
    end else begin
      k1_sum      <= k1_sum_next;
      k1_carry    <= k1_carry_next;
      k2_sum      <= k2_sum_next;
      k2_carry    <= k2_carry_next;
      k3_sum      <= k3_sum_next;
      k3_carry    <= k3_carry_next;
      faint       <= (master_mag < 17'(min_mag)) || (own_mag < 17'(min_mag));
      start_phase <= master_phase - own_phase;
    end
  end

  // Subtract in carry-save form; the two +1 of each negation fill the empty carry LSBs
  always_comb begin
    logic [32:0] partial_sum;
    logic [32:0] partial_carry;
    {partial_carry, partial_sum} = compress(k1_sum, k1_carry, ~k2_sum);
    {re_carry, re_sum}           = compress(partial_sum, partial_carry | 33'd1, ~k2_carry);
    re_carry[0]                  = 1'b1;
    {partial_carry, partial_sum} = compress(k1_sum, k1_carry, ~k3_sum);
    {im_carry, im_sum}           = compress(partial_sum, partial_carry | 33'd1, ~k3_carry);
    im_carry[0]                  = 1'b1;
  end

  // Form -z + 4095 beside z, because -(z >>> 12) equals (4095 - z) >>> 12, so the left half plane needs
  // no negation after the add
  always_comb begin
    logic [32:0] partial_sum;
    logic [32:0] partial_carry;
    logic [32:0] difference_sum;
    logic [32:0] difference_carry;
    {partial_carry, partial_sum}         = compress(k2_sum, k2_carry, ~k1_sum);
    {difference_carry, difference_sum}   = compress(partial_sum, partial_carry | 33'd1, ~k1_carry);
    difference_carry[0]                  = 1'b1;
    {neg_re_carry, neg_re_sum}           = compress(difference_sum, difference_carry, 33'd4095);
    {partial_carry, partial_sum}         = compress(k3_sum, k3_carry, ~k1_sum);
    {difference_carry, difference_sum}   = compress(partial_sum, partial_carry | 33'd1, ~k1_carry);
    difference_carry[0]                  = 1'b1;
    {neg_im_carry, neg_im_sum}           = compress(difference_sum, difference_carry, 33'd4095);
  end

  tlt_steering_adder #(.WIDTH(33)) u_z_re (
    .a        (re_sum),
    .b        (re_carry),
    .carry_in (1'b0),
    .sum      (z_re)
  );

  tlt_steering_adder #(.WIDTH(33)) u_z_im (
    .a        (im_sum),
    .b        (im_carry),
    .carry_in (1'b0),
    .sum      (z_im)
  );

  tlt_steering_adder #(.WIDTH(33)) u_neg_re (
    .a        (neg_re_sum),
    .b        (neg_re_carry),
    .carry_in (1'b0),
    .sum      (neg_re)
  );

  tlt_steering_adder #(.WIDTH(33)) u_neg_im (
    .a        (neg_im_sum),
    .b        (neg_im_carry),
    .carry_in (1'b0),
    .sum      (neg_im)
  );

  // Turn a vector in the left half plane by pi
  assign left_half = z_re[32];
  assign start_x   = left_half ? 24'(neg_re >>> 12) : 24'(z_re >>> 12);
  assign start_y   = left_half ? 24'(neg_im >>> 12) : 24'(z_im >>> 12);

  assign start_angle = start_phase ^ {left_half, 15'd0};

  // Hold on a faint prompt, a disabled loop, an incomplete epoch or a disturbed NCO, from cycle 9
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (product_valid) begin
      held <= !enable_in || incomplete_in || disturbed_in || faint;
    end
  end

  // Phase angle, cycles 10 to 15
  tlt_cordic u_cordic (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (product_valid),
    .x_in     (start_x),
    .y_in     (start_y),
    .angle_in (start_angle),
    .done     (cordic_done),
    .angle    (theta_e)
  );

  // Loop filter on one adder: the integrator in cycle 15 gives integ at cycle 16,
  // and the proportional sum with the new integ in cycle 16 gives the correction at cycle 17
  assign theta_scaled  = {theta_e, 10'b0};
  assign filter_shift  = filter_second ? kp : ki;
  assign filter_step   = theta_scaled >>> filter_shift;
  assign filter_sum    = 33'(integ) + 33'(filter_step);
  assign filter_result = (filter_sum[32] == filter_sum[31]) ? filter_sum[31:0] : {filter_sum[32], {31{~filter_sum[32]}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_second <= 1'b0;
      freq_valid    <= 1'b0;
    end else begin
      filter_second <= cordic_done && !held;
      freq_valid    <= filter_second;
    end
  end

  tlt_clock_gate u_integrator_gate (
    .clk         (clk),
    .enable      ((cordic_done & !held) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (integrator_clk)
  );

  always_ff @(posedge integrator_clk or negedge rst_n) begin
    if (!rst_n) begin
      integ <= '0;
    end else begin
      integ <= filter_result;
    end
  end

  tlt_clock_gate u_carrier_frequency_gate (
    .clk         (clk),
    .enable      (filter_second | in_reset),
    .test_enable (scan_en),
    .gated_clk   (carrier_frequency_clk)
  );

  always_ff @(posedge carrier_frequency_clk or negedge rst_n) begin
    if (!rst_n) begin
      carr_freq <= '0;
    end else begin
      carr_freq <= filter_result;
    end
  end

  // Take the phase and the lock state at the end of each CORDIC run
  tlt_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (cordic_done | in_reset),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {held, theta_e};
    end
  end

  // Lock on consecutive epochs within the window
  assign theta_mag       = theta_e[15] ? -17'(theta_e) : 17'(theta_e);
  assign in_window       = theta_mag <= {1'b0, lock_window, 8'b0};
  assign lock_count_next = (lock_count == 4'd15) ? lock_count : lock_count + 4'd1;
  assign lock_next       = !held && in_window && (lock_count_next >= lock_epochs);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_change <= 1'b0;
    end else begin
      lock_change <= cordic_done && (lock_next != lock);
    end
  end

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_count <= '0;
      lock       <= 1'b0;
    end else begin
      lock_count <= (!held && in_window) ? lock_count_next : 4'd0;
      lock       <= lock_next;
    end
  end

  // Code loop, first cycle: difference of the code phases from bit 12 up, as the scale drops the bits below
  assign code_borrow    = code_master[11:0] < code_own[11:0];
  assign code_diff_next = {1'b0, code_master[39:12]} - {1'b0, code_own[39:12]} - 29'(code_borrow);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_step <= 1'b0;
    end else begin
      code_step <= code_valid;
    end
  end

  tlt_clock_gate u_code_difference_gate (
    .clk         (clk),
    .enable      (code_valid | in_reset),
    .test_enable (scan_en),
    .gated_clk   (code_difference_clk)
  );

  always_ff @(posedge code_difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_diff <= '0;
    end else begin
      code_diff <= code_diff_next;
    end
  end

  // Code loop, second cycle: wrap into plus or minus 1,023 half-chips and scale
  assign code_whole         = code_diff[28:17];
  assign code_whole_wrapped = 11'((code_whole >= 12'sd1023) ? code_whole - 12'sd2046 :
                                  (code_whole < -12'sd1023) ? code_whole + 12'sd2046 :
                                                              code_whole);
  assign code_wrapped       = {code_whole_wrapped, code_diff[16:0]};
  assign code_scaled        = code_wrapped >>> kc;

  tlt_clock_gate u_code_frequency_gate (
    .clk         (clk),
    .enable      ((code_step & !held) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (code_frequency_clk)
  );

  always_ff @(posedge code_frequency_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_freq <= '0;
    end else begin
      code_freq <= 32'(code_scaled);
    end
  end

  // Check the steering latency, cycle 7 to cycle 17
  assert property (@(posedge clk) disable iff (in_reset) !$past(prm_seen, 10) || freq_valid || held);
  assert property (@(posedge clk) disable iff (in_reset) !freq_valid || $past(prm_seen, 10));

endmodule
