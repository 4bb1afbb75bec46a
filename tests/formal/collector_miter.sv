// Dump collector against its mutant, on a dump chain that starts each stream after a reset with channel 0's word 0

module collector_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chain_valid,
  input  logic [47:0] chain_word,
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

  // Give the first dump word after a reset bits 47:41 of zero, as first_word shows of the tiles
  logic        started;
  logic        dump_valid;
  logic [47:0] dump_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (chain_valid) begin
      started <= 1'b1;
    end
  end

  assign dump_valid = chain_valid;
  assign dump_word  = started ? chain_word : {7'd0, chain_word[40:0]};

  // Both collectors on the chain
  `include "collector_pair.svh"


  tlt_dump_collector #(
    .CHANNELS (CHANNELS)
  ) u_original (
    `COLLECTOR_PORTS(0, dump_valid)
  );

  tlt_dump_collector_mutant #(
    .CHANNELS (CHANNELS)
  ) u_mutant (
    `COLLECTOR_PORTS(1, dump_valid)
  );

  // Flag any difference
  assign bad = (code_valid[0] != code_valid[1]) || (code_master[0] != code_master[1])
    || (code_own[0] != code_own[1]) || (rd_ack[0] != rd_ack[1]) || (rd_data[0] != rd_data[1])
    || (claimed[0] != claimed[1]) || (newest_bank[0] != newest_bank[1]) || (result_ready[0] != result_ready[1])
    || (claim_overrun[0] != claim_overrun[1]);

endmodule
