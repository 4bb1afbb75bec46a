// Outputs and ports of two collectors side by side

  logic        code_valid [2];
  logic [39:0] code_master [2];
  logic [39:0] code_own [2];
  logic        rd_ack [2];
  logic [31:0] rd_data [2];
  logic        claimed [2];
  logic        newest_bank [2];
  logic        result_ready [2];
  logic        claim_overrun [2];

  `define COLLECTOR_PORTS(side, valid) \
    .clk              (clk), \
    .scan_en          (1'b0), \
    .rst_n            (rst_n), \
    .dump_valid       (valid), \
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
