// Receive gain statistics

module tlt_gain_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        sample_valid,
  input  logic        epoch_end,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  output logic [15:0] gain_clip,
  output logic [31:0] gain_mag
);

  logic [7:0]  magnitude_i;
  logic [7:0]  magnitude_q;
  logic [8:0]  magnitude;
  logic        clipped;
  logic [15:0] clip_count;
  logic [15:0] clip_next;
  logic [23:0] mag_total;
  logic [23:0] mag_next;
  logic [23:0] mag_latched;
  logic        accumulators_clk;
  logic        latched_clk;

  // Magnitude and clipping of the sample
  assign magnitude_i = sample_i[7] ? 8'd0 - sample_i : sample_i;
  assign magnitude_q = sample_q[7] ? 8'd0 - sample_q : sample_q;
  assign magnitude   = {1'b0, magnitude_i} + {1'b0, magnitude_q};
  assign clipped     = sample_i[6:0] == {7{~sample_i[7]}} || sample_q[6:0] == {7{~sample_q[7]}};

  // An epoch holds at most 65,535 samples of magnitude 256 or less, so neither sum can overflow
  assign clip_next = clip_count + {15'd0, clipped};
  assign mag_next  = mag_total + {15'd0, magnitude};

  // Accumulate, and restart at the epoch end
  tlt_clock_gate u_accumulators_gate (
    .clk         (clk),
    .enable      (sample_valid | !run | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (accumulators_clk)
  );

  always_ff @(posedge accumulators_clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_count <= '0;
      mag_total  <= '0;
    end else if ((sample_valid && epoch_end) || !run) begin
      clip_count <= '0;
      mag_total  <= '0;
    end else begin
      clip_count <= clip_next;
      mag_total  <= mag_next;
    end
  end

  // Latch the totals at the epoch end
  tlt_clock_gate u_latched_gate (
    .clk         (clk),
    .enable      ((sample_valid & epoch_end) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (latched_clk)
  );

  always_ff @(posedge latched_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_clip   <= '0;
      mag_latched <= '0;
    end else begin
      gain_clip   <= clip_next;
      mag_latched <= mag_next;
    end
  end

  assign gain_mag = {8'd0, mag_latched};

endmodule
