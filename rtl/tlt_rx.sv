// Receive interface

module tlt_rx #(
  parameter int CHANNELS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chip_rst_n,
  input  logic        adc_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  adc_i,
  input  logic [7:0]  adc_q,
  input  logic        run,
  input  logic [15:0] epoch_len,
  input  logic        adc_reset_start,
  output logic        adc_reset_busy,
  output logic        overflow,
  output logic        underflow,
  output logic        slot_running,
  output logic        rx_valid,
  output logic [7:0]  rx_i,
  output logic [7:0]  rx_q,
  output logic        rx_epoch,
  output logic        rx_mid,
  output logic        rx_incomplete,
  output logic [31:0] epoch_count,
  output logic [19:0] epoch_cycles,
  output logic [15:0] gain_clip,
  output logic [31:0] gain_mag
);

  logic        adc_arst_n;
  logic        adc_rst_n;
  logic        sample_valid;
  logic [7:0]  sample_i;
  logic [7:0]  sample_q;
  logic        read;
  logic        flush;
  logic        clear;
  logic        slot_stop;
  logic [3:0]  level;
  logic        write_pointer_zero;
  logic [15:0] read_data;
  logic        output_clk;

  // ADC-domain reset, from the pad or from the reset sequence
  // Test mode keeps the sequence's register off every reset pin, so a shifting chain can't reset the domain.
  assign adc_arst_n = chip_rst_n && (test_mode || !adc_reset_busy);

  tlt_reset u_adc_reset (
    .clk        (adc_clk),
    .arst_n     (adc_arst_n),
    .test_mode  (test_mode),
    .chip_rst_n (chip_rst_n),
    .rst_n      (adc_rst_n)
  );

  // Capture and FIFO
  tlt_rx_capture u_capture (
    .adc_clk      (adc_clk),
    .adc_rst_n    (adc_rst_n),
    .adc_i        (adc_i),
    .adc_q        (adc_q),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q)
  );

  tlt_rx_fifo u_fifo (
    .adc_clk            (adc_clk),
    .adc_rst_n          (adc_rst_n),
    .write              (sample_valid),
    .write_data         ({sample_q, sample_i}),
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .read               (read),
    .flush              (flush),
    .clear              (clear),
    .level              (level),
    .write_pointer_zero (write_pointer_zero),
    .read_data          (read_data)
  );

  // Slot and reset sequence
  tlt_rx_slot u_slot (
    .clk                (clk),
    .rst_n              (rst_n),
    .level              (level),
    .write_pointer_zero (write_pointer_zero),
    .adc_reset_start    (adc_reset_start),
    .read               (read),
    .flush              (flush),
    .clear              (clear),
    .slot_stop          (slot_stop),
    .slot_running       (slot_running),
    .adc_reset_busy     (adc_reset_busy),
    .overflow           (overflow),
    .underflow          (underflow)
  );

  // FIFO output register
  tlt_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_i <= '0;
      rx_q <= '0;
    end else begin
      rx_i <= read_data[7:0];
      rx_q <= read_data[15:8];
    end
  end

  // Epoch marks and statistics
  tlt_epoch #(
    .CHANNELS (CHANNELS)
  ) u_epoch (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .run           (run),
    .epoch_len     (epoch_len),
    .read          (read),
    .slot_stop     (slot_stop),
    .rx_valid      (rx_valid),
    .rx_epoch      (rx_epoch),
    .rx_mid        (rx_mid),
    .rx_incomplete (rx_incomplete),
    .epoch_count   (epoch_count),
    .epoch_cycles  (epoch_cycles)
  );

  tlt_gain_stats u_gain (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .run          (run),
    .sample_valid (rx_valid),
    .epoch_end    (rx_epoch),
    .sample_i     (rx_i),
    .sample_q     (rx_q),
    .gain_clip    (gain_clip),
    .gain_mag     (gain_mag)
  );

  // Check the slot spacing from the third edge after a reset
  rx_valid_spacing: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3)
    |-> !(rx_valid && ($past(rx_valid, 1) || $past(rx_valid, 2) || $past(rx_valid, 3))));

endmodule
