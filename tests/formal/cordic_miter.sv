// CORDIC against its mutant, with loads at least GAP cycles apart

module cordic_miter #(
  parameter int GAP = 7
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load_pulse,
  input  logic signed [23:0] x_in,
  input  logic signed [23:0] y_in,
  input  logic        [15:0] angle_in,
  output logic               bad
);

  // Let a load through at least GAP cycles after the last one; the steering loop's are 64 apart, as its
  // product_valid follows the tiles' prompts, which follow the epoch ends that epoch_spacing spaces
  logic [3:0] since;
  logic       load;

  assign load = load_pulse && (since >= 4'(GAP));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since <= 4'd15;
    end else if (load) begin
      since <= 4'd1;
    end else if (since != 4'd15) begin
      since <= since + 4'd1;
    end
  end

  // Both CORDICs on the same inputs
  logic        done [2];
  logic [15:0] angle [2];

  tlt_cordic u_original (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .load     (load),
    .x_in     (x_in),
    .y_in     (y_in),
    .angle_in (angle_in),
    .done     (done[0]),
    .angle    (angle[0])
  );

  tlt_cordic_mutant u_mutant (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .load     (load),
    .x_in     (x_in),
    .y_in     (y_in),
    .angle_in (angle_in),
    .done     (done[1]),
    .angle    (angle[1])
  );

  // Flag any difference
  assign bad = (done[0] != done[1]) || (angle[0] != angle[1]);

endmodule
