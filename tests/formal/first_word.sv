// First dump word of each tile after a reset

module first_word (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        smp_valid,
  input  logic        smp_epoch,
  input  logic        smp_mid,
  input  logic [31:0] smp_data,
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic [5:0]  chain_valid,
  input  logic [47:0] chain_word [6],
  output logic        bad
);

  localparam int CHANNELS = 6;

  logic [CHANNELS-1:0] wrong;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic        in_started;
    logic        out_started;
    logic        dump_in_valid;
    logic [47:0] dump_in;
    logic        dump_out_valid;
    logic [47:0] dump_out;

    // Feed tile 0 nothing, and every other tile a stream whose first word after a reset has bits 47:41 of zero
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_started  <= 1'b0;
        out_started <= 1'b0;
      end else begin
        in_started  <= in_started || dump_in_valid;
        out_started <= out_started || dump_out_valid;
      end
    end

    assign dump_in_valid = (channel != 0) && chain_valid[channel];
    assign dump_in       = in_started ? chain_word[channel] : {7'd0, chain_word[channel][40:0]};

    tlt_channel u_channel (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .scan_en        (1'b0),
      .scan_in        (1'b0),
      .scan_out       (),
      .chan_id        (4'(channel)),
      .smp_valid      (smp_valid),
      .smp_epoch      (smp_epoch),
      .smp_mid        (smp_mid),
      .smp_raw_i      (smp_data[7:0]),
      .smp_raw_q      (smp_data[15:8]),
      .smp_clean_i    (smp_data[23:16]),
      .smp_clean_q    (smp_data[31:24]),
      .cfg_valid      (cfg_valid),
      .cfg_addr       (cfg_addr),
      .cfg_wdata      (cfg_wdata),
      .prm_valid      (),
      .prm_i          (),
      .prm_q          (),
      .prm_phase      (),
      .dump_in        (dump_in),
      .dump_in_valid  (dump_in_valid),
      .dump_out       (dump_out),
      .dump_out_valid (dump_out_valid)
    );

    // Flag a first word that is not channel 0's word 0
    assign wrong[channel] = dump_out_valid && !out_started && (dump_out[47:41] != 7'd0);
  end

  assign bad = |wrong;

endmodule
