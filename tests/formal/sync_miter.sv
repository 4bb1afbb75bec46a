// Request synchronizer against its mutant, outside test mode

module sync_miter (
  input logic  clk,
  input logic  rst_n,
  input logic  d,
  output logic bad
);

  logic q [2];

  tlt_sync u_original (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .d         (d),
    .q         (q[0])
  );

  tlt_sync_mutant u_mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .d         (d),
    .q         (q[1])
  );

  // Flag any difference
  assign bad = q[0] != q[1];

endmodule
