// Epoch counter

module tlt_epoch #(
  parameter int CHANNELS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic [15:0] epoch_len,
  input  logic        read,
  input  logic        slot_stop,
  output logic        rx_valid,
  output logic        rx_epoch,
  output logic        rx_mid,
  output logic        rx_incomplete,
  output logic [31:0] epoch_count,
  output logic [19:0] epoch_cycles
);

  logic [15:0] length;
  logic [15:0] count;
  logic [15:0] number;
  logic        take;
  logic        last;
  logic        middle;
  logic        restarted;
  logic [19:0] cycles;
  logic [19:0] cycles_next;
  logic        length_clk;
  logic        count_clk;
  logic        totals_clk;

  // Number the sample that the slot reads
  assign take   = read && run;
  assign number = count + 16'd1;
  assign last   = number == length;
  assign middle = number == {1'b0, length[15:1]};

  // Keep an epoch long enough for the last tile to pass its dump words, 10 cycles a tile
  localparam int CHAIN_LENGTH = (5 * CHANNELS + 1) / 2;
  localparam logic [15:0] LEAST_LENGTH = 16'(CHAIN_LENGTH > 16 ? CHAIN_LENGTH : 16);

  // Take the length between epochs, at least the least length
  tlt_clock_gate u_length_gate (
    .clk         (clk),
    .enable      (!run | (take & last) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      length <= 16'd35000;
    end else begin
      length <= (epoch_len < LEAST_LENGTH) ? LEAST_LENGTH : epoch_len;
    end
  end

  // Count valid samples
  tlt_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (!run | take | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (!run || (take && last)) begin
      count <= '0;
    end else begin
      count <= number;
    end
  end

  // Remember a slot stop until the epoch ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restarted <= 1'b0;
    end else if (!run) begin
      restarted <= 1'b0;
    end else if (slot_stop) begin
      restarted <= 1'b1;
    end else if (take && last) begin
      restarted <= 1'b0;
    end
  end

  // Mark the sample in the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid      <= 1'b0;
      rx_epoch      <= 1'b0;
      rx_mid        <= 1'b0;
      rx_incomplete <= 1'b0;
    end else begin
      rx_valid      <= take;
      rx_epoch      <= take && last;
      rx_mid        <= take && middle;
      rx_incomplete <= take && last && restarted;
    end
  end

  // Count epochs and their cycles
  assign cycles_next = &cycles ? cycles : cycles + 20'd1;

  tlt_clock_gate u_totals_gate (
    .clk         (clk),
    .enable      (rx_epoch | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (totals_clk)
  );

  always_ff @(posedge totals_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_count  <= '0;
      epoch_cycles <= '0;
    end else begin
      epoch_count  <= epoch_count + 32'd1;
      epoch_cycles <= cycles_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= '0;
    end else if (rx_epoch || !run) begin
      cycles <= '0;
    end else begin
      cycles <= cycles_next;
    end
  end

endmodule
