// Spacing of the receive interface's epoch ends

module epoch_spacing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode_pin,
  input  logic        adc_edge,
  input  logic [7:0]  adc_i,
  input  logic [7:0]  adc_q,
  input  logic        run,
  input  logic [15:0] epoch_len,
  input  logic        adc_reset_start,
  output logic        bad
);

  localparam int GAP = 64;

  // Take test_mode only while the pin reset is asserted
  logic test_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_mode <= test_mode_pin;
    end
  end

  // Release the core reset as the chip does
  logic core_rst_n;

  tlt_reset u_reset (
    .clk        (clk),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .chip_rst_n (rst_n),
    .rst_n      (core_rst_n)
  );

  // Give adc_clk any edge pattern on clk edges, at most one edge per core cycle
  logic adc_clk;

  tlt_clock_gate u_adc_gate (
    .clk         (clk),
    .enable      (adc_edge),
    .test_enable (1'b0),
    .gated_clk   (adc_clk)
  );

  logic        rx_valid;
  logic        rx_epoch;

  tlt_rx u_rx (
    .clk             (clk),
    .scan_en         (1'b0),
    .rst_n           (core_rst_n),
    .chip_rst_n      (rst_n),
    .adc_clk         (adc_clk),
    .test_mode       (test_mode),
    .adc_i           (adc_i),
    .adc_q           (adc_q),
    .run             (run),
    .epoch_len       (epoch_len),
    .adc_reset_start (adc_reset_start),
    .adc_reset_busy  (),
    .overflow        (),
    .underflow       (),
    .slot_running    (),
    .rx_valid        (rx_valid),
    .rx_i            (),
    .rx_q            (),
    .rx_epoch        (rx_epoch),
    .rx_mid          (),
    .rx_incomplete   (),
    .epoch_count     (),
    .epoch_cycles    (),
    .gain_clip       (),
    .gain_mag        ()
  );

  // Count the cycles since the last epoch end, from the limit after a reset, and since the last sample taken
  logic       take;
  logic [6:0] since;
  logic [1:0] quiet;

  assign take = u_rx.u_epoch.take;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      since <= 7'd127;
      quiet <= 2'd3;
    end else begin
      if (rx_valid && rx_epoch) begin
        since <= 7'd1;
      end else if (since != 7'd127) begin
        since <= since + 7'd1;
      end
      quiet <= take ? 2'd0 : (quiet == 2'd3 ? 2'd3 : quiet + 2'd1);
    end
  end

  // Flag an epoch end less than GAP cycles after the last one
  // Two samples taken less than four cycles apart, an epoch shorter than 16 samples and a count ahead of
  // the cycles since the last epoch end are flagged too, as the induction needs them.
  logic close_epoch;
  logic close_samples;
  logic short_length;
  logic count_ahead;

  assign close_epoch   = rx_valid && rx_epoch && (since < 7'(GAP));
  assign close_samples = take && (quiet != 2'd3);
  assign short_length  = u_rx.u_epoch.length[15:4] == 12'd0;
  assign count_ahead   = (since != 7'd127) && ({u_rx.u_epoch.count, 2'b00} + 18'(quiet) > 18'(since));

  assign bad = close_epoch || close_samples || short_length || count_ahead;

endmodule
