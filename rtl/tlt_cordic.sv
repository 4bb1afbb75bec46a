// Vectoring CORDIC

module tlt_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               load,
  input  logic signed [23:0] x_in,
  input  logic signed [23:0] y_in,
  input  logic        [15:0] angle_in,
  output logic               done,
  output logic        [15:0] angle
);

  logic signed [23:0] x;
  logic signed [23:0] y;
  logic        [5:0]  stage;
  logic               busy;
  logic               iteration_clk;

  logic        [15:0] atan_even;
  logic        [15:0] atan_odd;
  logic signed [23:0] x_shifted_even;
  logic signed [23:0] y_shifted_even;
  logic signed [23:0] x_shifted_odd;
  logic signed [23:0] y_shifted_odd;

  logic               down_even;
  logic signed [23:0] x_even;
  logic signed [23:0] y_even;
  logic        [15:0] angle_even;

  logic               down_odd;
  logic signed [23:0] x_odd;
  logic signed [23:0] y_odd;
  logic        [15:0] angle_odd;

  // Shift by 2 * step in the even iteration and 2 * step + 1 in the odd one, with the step held one-hot
  // so that no decoder stands between the step register and the shifters
  function automatic logic signed [23:0] shift_by_stage(input logic signed [23:0] value, input logic [5:0] select,
                                                        input int offset);
    logic signed [23:0] shifted;
    logic signed [23:0] part;
    shifted = '0;
    for (int index = 0; index < 6; index++) begin
      part    = value >>> (2 * index + offset);
      shifted = shifted | (part & {24{select[index]}});
    end
    return shifted;
  endfunction

  // Look up the arctangents, pi = 32768
  always_comb begin
    atan_even = ({16{stage[0]}} & 16'd8192) | ({16{stage[1]}} & 16'd2555) | ({16{stage[2]}} & 16'd651)
              | ({16{stage[3]}} & 16'd163) | ({16{stage[4]}} & 16'd41) | ({16{stage[5]}} & 16'd10);
    atan_odd  = ({16{stage[0]}} & 16'd4836) | ({16{stage[1]}} & 16'd1297) | ({16{stage[2]}} & 16'd326)
              | ({16{stage[3]}} & 16'd81) | ({16{stage[4]}} & 16'd20) | ({16{stage[5]}} & 16'd5);
  end

  // Rotate toward y = 0, even iteration
  assign down_even      = y[23];
  assign x_shifted_even = shift_by_stage(x, stage, 0);
  assign y_shifted_even = shift_by_stage(y, stage, 0);

  tlt_steering_adder #(.WIDTH(24)) u_x_even (
    .a        (x),
    .b        (y_shifted_even ^ {24{down_even}}),
    .carry_in (down_even),
    .sum      (x_even)
  );

  tlt_steering_adder #(.WIDTH(24)) u_y_even (
    .a        (y),
    .b        (x_shifted_even ^ {24{~down_even}}),
    .carry_in (~down_even),
    .sum      (y_even)
  );

  assign angle_even = angle + (atan_even ^ {16{down_even}}) + 16'(down_even);

  // Rotate toward y = 0, odd iteration
  assign down_odd      = y_even[23];
  assign x_shifted_odd = shift_by_stage(x_even, stage, 1);
  assign y_shifted_odd = shift_by_stage(y_even, stage, 1);

  tlt_steering_adder #(.WIDTH(24)) u_x_odd (
    .a        (x_even),
    .b        (y_shifted_odd ^ {24{down_odd}}),
    .carry_in (down_odd),
    .sum      (x_odd)
  );

  tlt_steering_adder #(.WIDTH(24)) u_y_odd (
    .a        (y_even),
    .b        (x_shifted_odd ^ {24{~down_odd}}),
    .carry_in (~down_odd),
    .sum      (y_odd)
  );

  // Choose between both odd angles, since the odd sign comes late
  assign angle_odd = down_odd ? angle_even - atan_odd : angle_even + atan_odd;

  // Load the start vector, then iterate for six cycles
  tlt_clock_gate u_iteration_gate (
    .clk         (clk),
    .enable      (load | busy | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (iteration_clk)
  );

  always_ff @(posedge iteration_clk or negedge rst_n) begin
    if (!rst_n) begin
      x     <= '0;
      y     <= '0;
      angle <= '0;
      stage <= '0;
      busy  <= 1'b0;
    end else if (load) begin
      x     <= x_in;
      y     <= y_in;
      angle <= angle_in;
      stage <= 6'd1;
      busy  <= 1'b1;
    end else begin
      x     <= x_odd;
      y     <= y_odd;
      angle <= angle_odd;
      stage <= stage << 1;
      busy  <= !stage[5];
    end
  end

  // Flag the last iteration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= busy && stage[5] && !load;
    end
  end

endmodule
