// Dump collector against one whose result banks' read data registers have no reset

module result_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dump_valid,
  input  logic [47:0] dump_word,
  input  logic        epoch_end,
  input  logic        epoch_incomplete,
  input  logic [31:0] epoch_count,
  input  logic [15:0] gain_clip,
  input  logic [31:0] gain_mag,
  input  logic [16:0] steer_phase,
  input  logic [31:0] steer_freq,
  input  logic [3:0]  master_chan,
  input  logic [3:0]  own_chan,
  input  logic        frame_active,
  input  logic        rd_req,
  input  logic [8:0]  rd_addr,
  output logic        bad
);

  localparam int CHANNELS = 6;

  // Both collectors on the same free chain and read requests
  logic        code_valid [2];
  logic [39:0] code_master [2];
  logic [39:0] code_own [2];
  logic        rd_ack [2];
  logic [31:0] rd_data [2];
  logic        claimed [2];
  logic        newest_bank [2];
  logic        result_ready [2];
  logic        claim_overrun [2];

  `define COLLECTOR_PORTS(side) \
    .clk              (clk), \
    .scan_en          (1'b0), \
    .rst_n            (rst_n), \
    .dump_valid       (dump_valid), \
    .dump_word        (dump_word), \
    .epoch_end        (epoch_end), \
    .epoch_incomplete (epoch_incomplete), \
    .epoch_count      (epoch_count), \
    .gain_clip        (gain_clip), \
    .gain_mag         (gain_mag), \
    .steer_phase      (steer_phase), \
    .steer_freq       (steer_freq), \
    .master_chan      (master_chan), \
    .own_chan         (own_chan), \
    .code_valid       (code_valid[side]), \
    .code_master      (code_master[side]), \
    .code_own         (code_own[side]), \
    .frame_active     (frame_active), \
    .rd_req           (rd_req), \
    .rd_addr          (rd_addr), \
    .rd_ack           (rd_ack[side]), \
    .rd_data          (rd_data[side]), \
    .claimed          (claimed[side]), \
    .newest_bank      (newest_bank[side]), \
    .result_ready     (result_ready[side]), \
    .claim_overrun    (claim_overrun[side])

  tlt_dump_collector #(
    .CHANNELS (CHANNELS)
  ) u_original (
    `COLLECTOR_PORTS(0)
  );

  tlt_dump_collector_mutant #(
    .CHANNELS (CHANNELS)
  ) u_mutant (
    `COLLECTOR_PORTS(1)
  );

  // Flag any difference, in rd_data only with rd_ack, as the register file takes it only then
  assign bad = (code_valid[0] != code_valid[1]) || (code_master[0] != code_master[1])
    || (code_own[0] != code_own[1]) || (rd_ack[0] != rd_ack[1]) || (rd_ack[0] && (rd_data[0] != rd_data[1]))
    || (claimed[0] != claimed[1]) || (newest_bank[0] != newest_bank[1]) || (result_ready[0] != result_ready[1])
    || (claim_overrun[0] != claim_overrun[1]);

endmodule
