// Replica buffer against its mutant, every input free

module replica_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] delay,
  input  logic        rep_wr_valid,
  input  logic [11:0] rep_wr_index,
  input  logic [7:0]  rep_wr_data,
  output logic        bad
);

  logic       ref_valid [2];
  logic [7:0] ref_sample [2];

  tlt_replica u_original (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .delay        (delay),
    .rep_wr_valid (rep_wr_valid),
    .rep_wr_index (rep_wr_index),
    .rep_wr_data  (rep_wr_data),
    .ref_valid    (ref_valid[0]),
    .ref_sample   (ref_sample[0])
  );

  tlt_replica_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .delay        (delay),
    .rep_wr_valid (rep_wr_valid),
    .rep_wr_index (rep_wr_index),
    .rep_wr_data  (rep_wr_data),
    .ref_valid    (ref_valid[1]),
    .ref_sample   (ref_sample[1])
  );

  // Flag any difference, in ref_sample only with ref_valid, as the canceller's window takes it only then
  assign bad = (ref_valid[0] != ref_valid[1]) || (ref_valid[0] && (ref_sample[0] != ref_sample[1]));

endmodule
