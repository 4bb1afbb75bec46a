// Dump collector on the last tile's stream against the same collector with dump_valid held at 1

module dump_valid_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode_pin,
  input  logic        run_start,
  input  logic [40:0] payload,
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
  localparam int WORDS    = 8 * CHANNELS;

  // Take test_mode only while the reset is asserted
  logic test_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_mode <= test_mode_pin;
    end
  end

  // Send runs of the 48 words in order at any time, as dump_chain shows of the tiles, and between runs
  // keep the tag of the last word, or 0 in test mode, with any data
  logic        started;
  logic        running;
  logic [5:0]  position;
  logic [5:0]  current;
  logic [6:0]  held_tag;
  logic        dump_valid;
  logic [47:0] dump_word;

  assign dump_valid = running || run_start;
  assign current    = running ? position : 6'd0;
  assign dump_word  = {dump_valid ? {1'b0, current} : (test_mode ? 7'd0 : held_tag), payload};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started  <= 1'b0;
      running  <= 1'b0;
      position <= 6'd0;
      held_tag <= '0;
    end else begin
      started <= 1'b1;
      if (dump_valid) begin
        running  <= current != 6'(WORDS - 1);
        position <= current + 6'd1;
        held_tag <= {1'b0, current};
      end
    end
  end

  // Both collectors on the stream, the mutant's with dump_valid at 1 from the first edge after a reset
  logic        valid [2];
  `include "collector_pair.svh"

  assign valid[0] = dump_valid;
  assign valid[1] = started;


  tlt_dump_collector #(
    .CHANNELS (CHANNELS)
  ) u_original (
    `COLLECTOR_PORTS(0, valid[0])
  );

  tlt_dump_collector #(
    .CHANNELS (CHANNELS)
  ) u_mutant (
    `COLLECTOR_PORTS(1, valid[1])
  );

  // Flag any difference, in rd_data only with rd_ack, as the registers take it only then
  assign bad = (code_valid[0] != code_valid[1]) || (code_master[0] != code_master[1])
    || (code_own[0] != code_own[1]) || (rd_ack[0] != rd_ack[1]) || (rd_ack[0] && (rd_data[0] != rd_data[1]))
    || (claimed[0] != claimed[1]) || (newest_bank[0] != newest_bank[1]) || (result_ready[0] != result_ready[1])
    || (claim_overrun[0] != claim_overrun[1]);

endmodule
