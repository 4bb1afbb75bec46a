// Transmit generator against its mutant, every input free

module tx_miter (
  input  logic        clk,
  input  logic        rst_n,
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
  output logic        bad
);

  logic [1:0]  tx_phase [2];
  logic [9:0]  tx_i [2];
  logic [9:0]  tx_q [2];
  logic        tx_mark [2];
  logic        rep_wr_valid [2];
  logic [11:0] rep_wr_index [2];
  logic [7:0]  rep_wr_data [2];
  logic        fcw_loaded [2];
  logic        pps [2];
  logic        code_period_start [2];

  `define TX_PORTS(side) \
    .clk               (clk), \
    .rst_n             (rst_n), \
    .scan_en           (1'b0), \
    .enable            (enable), \
    .carr_fcw          (carr_fcw), \
    .code_fcw          (code_fcw), \
    .carr_freq         (carr_freq), \
    .code_freq         (code_freq), \
    .freq_valid        (freq_valid), \
    .prn_a             (prn_a), \
    .prn_b             (prn_b), \
    .amplitude         (amplitude), \
    .pps_width         (pps_width), \
    .tx_phase          (tx_phase[side]), \
    .tx_i              (tx_i[side]), \
    .tx_q              (tx_q[side]), \
    .tx_mark           (tx_mark[side]), \
    .rep_wr_valid      (rep_wr_valid[side]), \
    .rep_wr_index      (rep_wr_index[side]), \
    .rep_wr_data       (rep_wr_data[side]), \
    .fcw_loaded        (fcw_loaded[side]), \
    .pps               (pps[side]), \
    .code_period_start (code_period_start[side])

  tlt_tx_gen u_original (
    `TX_PORTS(0)
  );

  tlt_tx_gen_mutant u_mutant (
    `TX_PORTS(1)
  );

  // Flag any difference
  assign bad = (tx_phase[0] != tx_phase[1]) || (tx_i[0] != tx_i[1]) || (tx_q[0] != tx_q[1])
    || (tx_mark[0] != tx_mark[1]) || (rep_wr_valid[0] != rep_wr_valid[1]) || (rep_wr_index[0] != rep_wr_index[1])
    || (rep_wr_data[0] != rep_wr_data[1]) || (fcw_loaded[0] != fcw_loaded[1]) || (pps[0] != pps[1])
    || (code_period_start[0] != code_period_start[1]);

endmodule
