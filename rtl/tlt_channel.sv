// Correlator channel tile

module tlt_channel (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  // The assertions' disable clause reads the asynchronous reset in the clock domain
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan insertion connects these two
  input  logic        scan_en,
  input  logic        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        scan_out,
  input  logic [3:0]  chan_id,
  input  logic        smp_valid,
  input  logic        smp_epoch,
  input  logic        smp_mid,
  input  logic [7:0]  smp_raw_i,
  input  logic [7:0]  smp_raw_q,
  input  logic [7:0]  smp_clean_i,
  input  logic [7:0]  smp_clean_q,
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        prm_valid,
  output logic [15:0] prm_i,
  output logic [15:0] prm_q,
  output logic [15:0] prm_phase,
  input  logic [47:0] dump_in,
  input  logic        dump_in_valid,
  output logic [47:0] dump_out,
  output logic        dump_out_valid
);

  localparam logic [3:0] REG_CTRL = 4'd0;
  localparam logic [3:0] REG_CODE_FCW = 4'd1;
  localparam logic [3:0] REG_CARR_FCW = 4'd2;
  localparam logic [3:0] REG_CODE_SLEW = 4'd3;
  localparam logic [3:0] REG_CARR_PHASE = 4'd4;

  localparam logic [31:0] CODE_FCW_RESET = 32'h0EF7_0C1D;

  // Carrier wipe-off tables
  localparam logic signed [3:0] COS_TABLE [16] = '{
    4'sd7, 4'sd6, 4'sd4, 4'sd1, -4'sd1, -4'sd4, -4'sd6, -4'sd7,
    -4'sd7, -4'sd6, -4'sd4, -4'sd1, 4'sd1, 4'sd4, 4'sd6, 4'sd7
  };
  localparam logic signed [3:0] SIN_TABLE [16] = '{
    4'sd1, 4'sd4, 4'sd6, 4'sd7, 4'sd7, 4'sd6, 4'sd4, 4'sd1,
    -4'sd1, -4'sd4, -4'sd6, -4'sd7, -4'sd7, -4'sd6, -4'sd4, -4'sd1
  };

  // Angle of each table entry above the start of its sector, 2^16 to a turn
  localparam logic signed [12:0] TABLE_ANGLE [4] = '{13'sd1480, 13'sd2037, 13'sd2059, 13'sd2616};

  // Add a wiped-off sample times a chip value (0 is +1, 1 is -1)
  function automatic logic [27:0] accumulate(input logic [27:0] base, input logic [11:0] value, input logic chip);
    logic [11:0] term;
    logic [12:0] low;
    logic [15:0] high_up;
    logic [15:0] high_down;
    logic        up_carry;
    logic        down_borrow;
    term = value ^ {12{chip}};
    low = {1'b0, base[11:0]} + {1'b0, term} + {12'd0, chip};

    // Form the upper 16 bits plus and minus one beside the low add, then select
    up_carry = 1'b1;
    down_borrow = 1'b1;
    for (int position = 0; position < 16; position++) begin
      high_up[position] = base[12 + position] ^ up_carry;
      high_down[position] = base[12 + position] ^ down_borrow;
      up_carry = up_carry & base[12 + position];
      down_borrow = down_borrow & ~base[12 + position];
    end

    case ({term[11], low[12]})
      2'b01: return {high_up, low[11:0]};
      2'b10: return {high_down, low[11:0]};
      default: return {base[27:12], low[11:0]};
    endcase
  endfunction

  // Input registers (cycle 3)

  logic [3:0]  channel;
  logic        in_valid;
  logic        in_epoch;
  logic        in_mid;
  logic [7:0]  in_raw_i;
  logic [7:0]  in_raw_q;
  logic [7:0]  in_clean_i;
  logic [7:0]  in_clean_q;
  logic        write_valid;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic [47:0] chain_in;
  logic        chain_in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel <= '0;
      in_valid <= 1'b0;
      in_epoch <= 1'b0;
      in_mid <= 1'b0;
      in_raw_i <= '0;
      in_raw_q <= '0;
      in_clean_i <= '0;
      in_clean_q <= '0;
      write_valid <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
      chain_in <= '0;
      chain_in_valid <= 1'b0;
    end else begin
      channel <= chan_id;
      in_valid <= smp_valid;
      in_epoch <= smp_epoch;
      in_mid <= smp_mid;
      in_raw_i <= smp_raw_i;
      in_raw_q <= smp_raw_q;
      in_clean_i <= smp_clean_i;
      in_clean_q <= smp_clean_q;
      write_valid <= cfg_valid;
      write_addr <= cfg_addr;
      write_data <= cfg_wdata;
      chain_in <= dump_in;
      chain_in_valid <= dump_in_valid;
    end
  end

  // Decode register writes

  logic write_channel;
  logic write_ctrl;
  logic write_code_fcw;
  logic write_carr_fcw;
  logic write_code_slew;
  logic write_carr_phase;

  assign write_channel = write_valid & (write_addr[7:4] == channel);
  assign write_ctrl = write_channel & (write_addr[3:0] == REG_CTRL);
  assign write_code_fcw = write_channel & (write_addr[3:0] == REG_CODE_FCW);
  assign write_carr_fcw = write_channel & (write_addr[3:0] == REG_CARR_FCW);
  assign write_code_slew = write_channel & (write_addr[3:0] == REG_CODE_SLEW);
  assign write_carr_phase = write_channel & (write_addr[3:0] == REG_CARR_PHASE);

  // Clock gates

  // Open every gate while in reset, so that a gated register meets a clock edge during
  // reset even in a simulation that starts with rst_n low. The gates stay open for one
  // edge after the release, at which every gated register's input equals its reset value.
  logic in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  logic ctrl_clk;
  logic code_fcw_clk;
  logic carr_fcw_clk;
  logic nco_clk;
  logic product_clk;
  logic accumulator_clk;
  logic mid_clk;
  logic end_phase_clk;
  logic end_code_clk;
  logic result_clk;
  logic chain_clk;
  logic product_valid;
  logic product_last;
  logic accumulator_clear;
  logic accumulator_last;
  logic dump_own;

  tlt_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (write_ctrl | in_reset),
    .test_enable (test_mode),
    .gated_clk   (ctrl_clk)
  );

  tlt_clock_gate u_code_fcw_gate (
    .clk         (clk),
    .enable      (write_code_fcw | in_reset),
    .test_enable (test_mode),
    .gated_clk   (code_fcw_clk)
  );

  tlt_clock_gate u_carr_fcw_gate (
    .clk         (clk),
    .enable      (write_carr_fcw | in_reset),
    .test_enable (test_mode),
    .gated_clk   (carr_fcw_clk)
  );

  tlt_clock_gate u_nco_gate (
    .clk         (clk),
    .enable      (in_valid | product_valid | write_valid | in_reset),
    .test_enable (test_mode),
    .gated_clk   (nco_clk)
  );

  tlt_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (in_valid | in_reset),
    .test_enable (test_mode),
    .gated_clk   (product_clk)
  );

  tlt_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (product_valid | accumulator_clear | in_reset),
    .test_enable (test_mode),
    .gated_clk   (accumulator_clk)
  );

  tlt_clock_gate u_mid_gate (
    .clk         (clk),
    .enable      ((in_valid & in_mid) | in_reset),
    .test_enable (test_mode),
    .gated_clk   (mid_clk)
  );

  tlt_clock_gate u_end_phase_gate (
    .clk         (clk),
    .enable      ((in_valid & in_epoch) | in_reset),
    .test_enable (test_mode),
    .gated_clk   (end_phase_clk)
  );

  tlt_clock_gate u_end_code_gate (
    .clk         (clk),
    .enable      (product_last | in_reset),
    .test_enable (test_mode),
    .gated_clk   (end_code_clk)
  );

  tlt_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (accumulator_last | in_reset),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  tlt_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (dump_own | chain_in_valid | in_reset),
    .test_enable (test_mode),
    .gated_clk   (chain_clk)
  );

  // Channel registers

  logic        enable;
  logic        clean;
  logic [3:0]  tap_a;
  logic [3:0]  tap_b;
  logic [31:0] code_fcw;
  logic [31:0] carr_fcw;

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      clean <= 1'b0;
      tap_a <= '0;
      tap_b <= '0;
    end else begin
      enable <= write_data[0];
      clean <= write_data[1];
      tap_a <= write_data[7:4];
      tap_b <= write_data[11:8];
    end
  end

  // Take the reset value again on the clock that the reset leaves open
  always_ff @(posedge code_fcw_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_fcw <= CODE_FCW_RESET;
    end else begin
      code_fcw <= write_code_fcw ? write_data : CODE_FCW_RESET;
    end
  end

  always_ff @(posedge carr_fcw_clk or negedge rst_n) begin
    if (!rst_n) begin
      carr_fcw <= '0;
    end else begin
      carr_fcw <= write_data;
    end
  end

  // Carrier and code NCOs

  // Each 32-bit add is split at bit 16. A sample adds both halves of the word in
  // cycle 3 and the low carry reaches the upper half in cycle 4, so two samples
  // must be at least two cycles apart.

  logic [31:0] carrier_phase;
  logic        carrier_carry;
  logic [31:0] carrier_phase_next;
  logic [15:0] wipe_phase;
  logic signed [12:0] wipe_error;
  logic signed [12:0] wipe_error_next;
  logic [31:0] code_fraction;
  logic        code_carry_low;
  logic        code_carry_high;
  logic        code_slewed;
  logic [10:0] code_half_chip;
  logic [10:0] code_slew;
  logic        step;
  logic        slewing;
  logic [16:0] carrier_low_sum;
  logic [15:0] carrier_high_sum;
  logic [16:0] code_low_sum;
  logic [16:0] code_high_sum;
  logic        code_carry;
  logic [10:0] code_half_chip_plus_1;
  logic [10:0] code_half_chip_plus_2;
  logic [10:0] code_half_chip_after;
  logic        code_advance;

  // Add zero while there is no enabled sample, so the NCOs hold without a select
  assign step = in_valid & enable;
  assign slewing = step & (code_slew != 11'd0);

  assign carrier_low_sum = {1'b0, carrier_phase[15:0]} + {1'b0, carr_fcw[15:0] & {16{step}}};
  assign carrier_high_sum = carrier_phase[31:16] + ((carr_fcw[31:16] & {16{step}}) | {15'd0, carrier_carry});
  assign code_low_sum = {1'b0, code_fraction[15:0]} + {1'b0, code_fcw[15:0] & {16{step}}};
  assign code_high_sum = {1'b0, code_fraction[31:16]} + {1'b0, (code_fcw[31:16] & {16{step}}) | {15'd0, code_carry_low}};

  // Carry the table's angle error into the next sample, so that the angle applied over an epoch is the
  // NCO's mean phase even where the NCO stands still inside one sector. The error is taken in the sample's
  // cycle, and the wipe-off phase, the carrier phase's upper half plus the error, is formed with the low
  // carry in the cycle after it, so two samples two cycles apart see it complete.
  assign carrier_phase_next = write_carr_phase ? write_data : {carrier_high_sum, carrier_low_sum[15:0]};
  assign wipe_error_next = step ? $signed({1'b0, wipe_phase[11:0]}) - TABLE_ANGLE[wipe_phase[13:12]] : wipe_error;

  // Form the fraction's carry in cycle 4 from registered carries
  assign code_carry = code_carry_high | (code_carry_low & (&code_fraction[31:16]));

  assign code_half_chip_plus_1 = (code_half_chip == 11'd2045) ? 11'd0 : code_half_chip + 11'd1;
  assign code_half_chip_plus_2 = (code_half_chip >= 11'd2044) ? code_half_chip - 11'd2044 : code_half_chip + 11'd2;

  always_comb begin
    case ({code_carry, code_slewed})
      2'b00: code_half_chip_after = code_half_chip;
      2'b11: code_half_chip_after = code_half_chip_plus_2;
      default: code_half_chip_after = code_half_chip_plus_1;
    endcase
  end

  // Move the late chip when the half-chip count leaves an even value
  assign code_advance = (code_carry & code_slewed) | ((code_carry ^ code_slewed) & ~code_half_chip[0]);

  always_ff @(posedge nco_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_phase <= '0;
      carrier_carry <= 1'b0;
      code_fraction <= '0;
      code_carry_low <= 1'b0;
      code_carry_high <= 1'b0;
      code_slewed <= 1'b0;
      code_half_chip <= '0;
      code_slew <= '0;
      wipe_error <= '0;
      wipe_phase <= '0;
    end else begin
      carrier_phase <= carrier_phase_next;
      carrier_carry <= step & carrier_low_sum[16] & ~write_carr_phase;
      code_fraction <= {code_high_sum[15:0], code_low_sum[15:0]};
      code_carry_low <= step & code_low_sum[16];
      code_carry_high <= step & code_high_sum[16];
      code_slewed <= slewing;
      code_half_chip <= code_half_chip_after;
      code_slew <= code_slew - {10'd0, slewing} + (write_data[10:0] & {11{write_code_slew}});
      wipe_error <= wipe_error_next;
      wipe_phase <= carrier_phase_next[31:16] + 16'(wipe_error);
    end
  end

  // Gold code, late chip and the one after it

  logic       lead_chip;
  logic       lag_chip;
  logic [9:0] lead_index;
  logic [9:0] lag_index;
  logic       early_chip;
  logic       prompt_chip;
  logic       late_chip;

  tlt_gold_code u_code_lead (
    .clk     (nco_clk),
    .rst_n   (rst_n),
    .clear   (1'b0),
    .advance (code_advance),
    .tap_a   (tap_a),
    .tap_b   (tap_b),
    .chip    (lead_chip),
    .index   (lead_index)
  );

  tlt_gold_code #(
    .START (1022)
  ) u_code_lag (
    .clk     (nco_clk),
    .rst_n   (rst_n),
    .clear   (1'b0),
    .advance (code_advance),
    .tap_a   (tap_a),
    .tap_b   (tap_b),
    .chip    (lag_chip),
    .index   (lag_index)
  );

  assign early_chip = lead_chip;
  assign prompt_chip = code_half_chip[0] ? lag_chip : lead_chip;
  assign late_chip = lag_chip;

  // Carrier wipe-off

  logic [7:0]  sample_i;
  logic [7:0]  sample_q;
  logic [3:0]  carrier_index;
  logic [11:0] wipe_i;
  logic [11:0] wipe_q;

  // Zero the sample of a disabled channel
  assign sample_i = enable ? (clean ? in_clean_i : in_raw_i) : 8'd0;
  assign sample_q = enable ? (clean ? in_clean_q : in_raw_q) : 8'd0;
  assign carrier_index = wipe_phase[15:12];

  assign wipe_i = 12'($signed(sample_i) * COS_TABLE[carrier_index] + $signed(sample_q) * SIN_TABLE[carrier_index]);
  assign wipe_q = 12'($signed(sample_q) * COS_TABLE[carrier_index] - $signed(sample_i) * SIN_TABLE[carrier_index]);

  // Product registers (cycle 4)

  logic [11:0] product_i;
  logic [11:0] product_q;
  logic [2:0]  product_chips;
  logic        restart;

  // Restart the accumulators at the next sample after an epoch end or a write that disables the channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else if (write_ctrl & ~write_data[0]) begin
      restart <= 1'b1;
    end else if (in_valid) begin
      restart <= in_epoch;
    end
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
      product_chips <= '0;
    end else begin
      product_i <= wipe_i;
      product_q <= wipe_q;
      product_chips <= {late_chip, prompt_chip, early_chip};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= in_valid;
      product_last <= in_valid & in_epoch;
    end
  end

  // Accumulators (cycle 5), early I and Q, prompt I and Q, late I and Q

  // Clear them in the sample's own cycle for a restart or a disabled channel, a cycle ahead of the add, so
  // that the clear's fanout stays off the adders' path. The previous sample's sums are final by then,
  // because samples are at least two cycles apart, and the dump takes them in the same edge at the latest.
  assign accumulator_clear = in_valid & ~(enable & ~restart);

  logic [5:0][27:0] accumulator;

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else begin
      for (int k = 0; k < 6; k++) begin
        accumulator[k] <= accumulator_clear ? 28'd0
                        : accumulate(accumulator[k], k[0] ? product_q : product_i, product_chips[k / 2]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_last <= 1'b0;
    end else begin
      accumulator_last <= product_last;
    end
  end

  // Carrier phase at the middle sample

  logic [15:0] mid_phase;

  always_ff @(posedge mid_clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_phase <= '0;
    end else begin
      mid_phase <= carrier_phase[31:16];
    end
  end

  // NCO states after the epoch's last sample, before any write in its cycle

  // Keep the carrier phase's upper half and its low carry apart, for the dump to add
  logic [15:0] end_phase_low;
  logic [15:0] end_phase_high;
  logic        end_phase_carry;
  logic [10:0] end_half_chip;
  logic [28:0] end_fraction;

  always_ff @(posedge end_phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      end_phase_low <= '0;
      end_phase_high <= '0;
      end_phase_carry <= 1'b0;
    end else begin
      end_phase_low <= carrier_low_sum[15:0];
      end_phase_high <= carrier_high_sum;
      end_phase_carry <= step & carrier_low_sum[16];
    end
  end

  always_ff @(posedge end_code_clk or negedge rst_n) begin
    if (!rst_n) begin
      end_half_chip <= '0;
      end_fraction <= '0;
    end else begin
      end_half_chip <= code_half_chip_after;
      end_fraction <= {code_high_sum[15:0], code_fraction[15:3]};
    end
  end

  // Epoch results and prompt port (cycle 6)

  logic [5:0][27:0] epoch_sum;

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_sum <= '0;
      prm_phase <= '0;
    end else begin
      epoch_sum <= accumulator;
      prm_phase <= mid_phase;
    end
  end

  // Drive the prompt port straight from the held prompt sums
  assign prm_i = epoch_sum[2][27:12];
  assign prm_q = epoch_sum[3][27:12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prm_valid <= 1'b0;
    end else begin
      prm_valid <= accumulator_last;
    end
  end

  // Dump chain

  // Count upstream words from the epoch end at the input registers, so an early one is
  // never missed, and send the own 8 words after 8 * channel of them once the results are held
  logic        dump_counting;
  logic        dump_ready;
  logic [6:0]  dump_count;
  logic [2:0]  dump_word;
  logic [39:0] dump_payload;

  assign dump_own = dump_counting & dump_ready & (dump_count == {channel, 3'd0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_counting <= 1'b0;
      dump_ready <= 1'b0;
      dump_count <= '0;
      dump_word <= '0;
    end else if (in_valid & in_epoch) begin
      dump_counting <= 1'b1;
      dump_ready <= 1'b0;
      dump_count <= {6'd0, chain_in_valid};
      dump_word <= '0;
    end else begin
      if (accumulator_last) begin
        dump_ready <= 1'b1;
      end
      if (dump_own) begin
        dump_counting <= (dump_word != 3'd7);
        dump_word <= dump_word + 3'd1;
      end else if (dump_counting & chain_in_valid) begin
        dump_count <= dump_count + 7'd1;
      end
    end
  end

  always_comb begin
    case (dump_word)
      3'd0: dump_payload = {{12{epoch_sum[0][27]}}, epoch_sum[0]};
      3'd1: dump_payload = {{12{epoch_sum[1][27]}}, epoch_sum[1]};
      3'd2: dump_payload = {{12{epoch_sum[2][27]}}, epoch_sum[2]};
      3'd3: dump_payload = {{12{epoch_sum[3][27]}}, epoch_sum[3]};
      3'd4: dump_payload = {{12{epoch_sum[4][27]}}, epoch_sum[4]};
      3'd5: dump_payload = {{12{epoch_sum[5][27]}}, epoch_sum[5]};
      3'd6: dump_payload = {end_half_chip, end_fraction};
      default: dump_payload = {8'd0, end_phase_high + {15'd0, end_phase_carry}, end_phase_low};
    endcase
  end

  // Send own words ahead of upstream ones, which are lost meanwhile
  always_ff @(posedge chain_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_out <= '0;
    end else begin
      dump_out <= dump_own ? {channel, dump_word, 1'b0, dump_payload} : chain_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_out_valid <= 1'b0;
    end else begin
      dump_out_valid <= dump_own | chain_in_valid;
    end
  end

  // Tie off the scan output until the flow stitches the chain
  assign scan_out = 1'b0;

  // Check the fixed latencies

  // Compute a prompt I term from the input registers, independent of the product stage
  function automatic logic [27:0] prompt_i_term(input logic [7:0] value_i, input logic [7:0] value_q,
                                                input logic [3:0] phase, input logic chip);
    int term;
    term = $signed(value_i) * int'(COS_TABLE[phase]) + $signed(value_q) * int'(SIN_TABLE[phase]);
    return 28'(chip ? -term : term);
  endfunction

  a_accumulate_two_cycles: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(in_valid, 2) && !$past(accumulator_clear) |-> $stable(accumulator));

  a_accumulate_value: assert property (@(posedge clk) disable iff (!rst_n)
    $past(in_valid, 2) |-> accumulator[2] == (($past(enable & ~restart, 2) ? $past(accumulator[2]) : 28'd0)
      + prompt_i_term($past(sample_i, 2), $past(sample_q, 2), $past(carrier_index, 2), $past(prompt_chip, 2))));

  a_wipe_phase: assert property (@(posedge clk) disable iff (!rst_n)
    in_valid |-> wipe_phase == carrier_phase[31:16] + 16'(wipe_error));

  a_sample_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    in_valid |=> !in_valid);

  a_prompt_strobe: assert property (@(posedge clk) disable iff (!rst_n)
    prm_valid == $past(in_valid & in_epoch, 3));

  a_prompt_value: assert property (@(posedge clk) disable iff (!rst_n)
    prm_valid |-> prm_i == $past(accumulator[2][27:12]) && prm_q == $past(accumulator[3][27:12]));

  a_code_alignment: assert property (@(posedge clk) disable iff (!rst_n)
    lag_index == 10'((code_half_chip == 11'd0 ? 11'd2045 : code_half_chip - 11'd1) >> 1)
    && lead_index == (lag_index == 10'd1022 ? 10'd0 : lag_index + 10'd1));

endmodule
