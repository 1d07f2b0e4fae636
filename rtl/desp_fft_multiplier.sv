// 17 x 16 signed multiplier in two register stages, from four 9 x 8 partial products
module desp_fft_multiplier (
  input  logic               clk,
  input  logic signed [16:0] x,
  input  logic signed [15:0] w,
  output logic signed [32:0] product
);

  // Split into a signed high and an unsigned low part
  logic signed [7:0] x_high;
  logic signed [9:0] x_low;
  logic signed [7:0] w_high;
  logic signed [8:0] w_low;

  assign x_high = x[16:9];
  assign x_low  = {1'b0, x[8:0]};
  assign w_high = w[15:8];
  assign w_low  = {1'b0, w[7:0]};

  logic signed [15:0] high_high;
  logic signed [16:0] high_low;
  logic signed [17:0] low_high;
  logic signed [17:0] low_low;

  assign high_high = x_high * w_high;
  assign high_low  = x_high * w_low;
  assign low_high  = x_low * w_high;
  assign low_low   = x_low * w_low;

  logic signed [15:0] part_high_high;
  logic signed [16:0] part_high_low;
  logic signed [17:0] part_low_high;
  logic signed [17:0] part_low_low;

  always_ff @(posedge clk) begin
    part_high_high <= high_high;
    part_high_low  <= high_low;
    part_low_high  <= low_high;
    part_low_low   <= low_low;
  end

  // x w = 2^17 xh wh + 2^9 xh wl + 2^8 xl wh + xl wl
  always_ff @(posedge clk) begin
    product <= (33'(part_high_high) <<< 17) + (33'(part_high_low) <<< 9) + (33'(part_low_high) <<< 8) + 33'(part_low_low);
  end

endmodule
