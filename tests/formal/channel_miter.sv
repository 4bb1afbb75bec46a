// Channel tile against its mutant

module channel_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        scan_en,
  input logic        scan_in,
  input logic [3:0]  chan_id,
  input logic        smp_valid,
  input logic        smp_epoch,
  input logic        smp_mid,
  input logic [7:0]  smp_raw_i,
  input logic [7:0]  smp_raw_q,
  input logic [7:0]  smp_clean_i,
  input logic [7:0]  smp_clean_q,
  input logic        cfg_valid,
  input logic [7:0]  cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic [47:0] dump_in,
  input logic        dump_in_valid,
  output logic       bad
);

  logic        scan_out [2];
  logic        prm_valid [2];
  logic [15:0] prm_i [2];
  logic [15:0] prm_q [2];
  logic [15:0] prm_phase [2];
  logic [47:0] dump_out [2];
  logic        dump_out_valid [2];

  tlt_channel u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out[0]),
    .chan_id        (chan_id),
    .smp_valid      (smp_valid),
    .smp_epoch      (smp_epoch),
    .smp_mid        (smp_mid),
    .smp_raw_i      (smp_raw_i),
    .smp_raw_q      (smp_raw_q),
    .smp_clean_i    (smp_clean_i),
    .smp_clean_q    (smp_clean_q),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .prm_valid      (prm_valid[0]),
    .prm_i          (prm_i[0]),
    .prm_q          (prm_q[0]),
    .prm_phase      (prm_phase[0]),
    .dump_in        (dump_in),
    .dump_in_valid  (dump_in_valid),
    .dump_out       (dump_out[0]),
    .dump_out_valid (dump_out_valid[0])
  );

  tlt_channel_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out[1]),
    .chan_id        (chan_id),
    .smp_valid      (smp_valid),
    .smp_epoch      (smp_epoch),
    .smp_mid        (smp_mid),
    .smp_raw_i      (smp_raw_i),
    .smp_raw_q      (smp_raw_q),
    .smp_clean_i    (smp_clean_i),
    .smp_clean_q    (smp_clean_q),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .prm_valid      (prm_valid[1]),
    .prm_i          (prm_i[1]),
    .prm_q          (prm_q[1]),
    .prm_phase      (prm_phase[1]),
    .dump_in        (dump_in),
    .dump_in_valid  (dump_in_valid),
    .dump_out       (dump_out[1]),
    .dump_out_valid (dump_out_valid[1])
  );

  // Flag any difference
  assign bad = (scan_out[0] != scan_out[1]) || (prm_valid[0] != prm_valid[1]) || (prm_i[0] != prm_i[1])
    || (prm_q[0] != prm_q[1]) || (prm_phase[0] != prm_phase[1]) || (dump_out[0] != dump_out[1])
    || (dump_out_valid[0] != dump_out_valid[1]);

endmodule
