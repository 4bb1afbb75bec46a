// Replica bank

module tlt_replica_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [7:0]  write_word,
  input  logic [1:0]  write_lane,
  input  logic [7:0]  write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_word,
  output logic [31:0] read_data
);

  logic        port_a_enable;
  logic [7:0]  port_a_word;
  logic [1:0]  port_a_lane;
  logic [7:0]  port_a_data;
  logic [31:0] port_a_mask;
  logic [31:0] unused_port_a_data;
  logic        port_b_enable;
  logic [7:0]  port_b_word;
  logic [31:0] port_b_data;
  logic        read_done;
  logic        read_data_clk;

  // Register the write next to the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_a_enable <= 1'b0;
      port_a_word   <= '0;
      port_a_lane   <= '0;
      port_a_data   <= '0;
    end else begin
      port_a_enable <= write_enable;
      port_a_word   <= write_word;
      port_a_lane   <= write_lane;
      port_a_data   <= write_data;
    end
  end

  // Register the read next to the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_b_enable <= 1'b0;
      port_b_word   <= '0;
    end else begin
      port_b_enable <= read_enable;
      port_b_word   <= read_word;
    end
  end

  // Select one byte lane
  assign port_a_mask = 32'h0000_00FF << {port_a_lane, 3'b000};

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (port_a_enable),
    .A_WEN       (port_a_enable),
    .A_REN       (1'b0),
    .A_ADDR      (port_a_word),
    .A_DIN       ({4{port_a_data}}),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_port_a_data),
    .A_BM        (port_a_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (32'h0000_0000),
    .A_BIST_BM   (32'h0000_0000),
    .B_CLK       (clk),
    .B_MEN       (port_b_enable),
    .B_WEN       (1'b0),
    .B_REN       (port_b_enable),
    .B_ADDR      (port_b_word),
    .B_DIN       (32'h0000_0000),
    .B_DLY       (1'b1),
    .B_DOUT      (port_b_data),
    .B_BM        (32'h0000_0000),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h00),
    .B_BIST_DIN  (32'h0000_0000),
    .B_BIST_BM   (32'h0000_0000)
  );

  // Mark the cycle after a read, the only one in which the macro's output can have changed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= port_b_enable;
    end
  end

  // Capture the read word right at the macro, whose clock-to-output takes most of a cycle
  // A gate clocks the register only after a read, which keeps a hold multiplexer off the macro's path.
  tlt_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_done | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= port_b_data;
    end
  end

endmodule
