// Vectoring CORDIC: the angle of (x, y) with x >= 0, in units of 2^-16 cycle,
// added to z_in. Sixteen micro-rotations, one a cycle, so the sum is out 17
// cycles after start. Each rotation turns the vector towards the x axis by
// atan(2^-i) and adds that angle with the opposite sign.
module desp_lane_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [26:0] x_in,
  input  logic signed [26:0] y_in,
  input  logic signed [15:0] z_in,
  output logic signed [15:0] angle,
  output logic               done,
  output logic               busy
);

  // round(2^16 atan(2^-i) / 2 pi), half away from zero
  function automatic logic signed [16:0] arctan(input logic [3:0] i);
    case (i)
      4'd0:    arctan = 17'sd8192;
      4'd1:    arctan = 17'sd4836;
      4'd2:    arctan = 17'sd2555;
      4'd3:    arctan = 17'sd1297;
      4'd4:    arctan = 17'sd651;
      4'd5:    arctan = 17'sd326;
      4'd6:    arctan = 17'sd163;
      4'd7:    arctan = 17'sd81;
      4'd8:    arctan = 17'sd41;
      4'd9:    arctan = 17'sd20;
      4'd10:   arctan = 17'sd10;
      4'd11:   arctan = 17'sd5;
      4'd12:   arctan = 17'sd3;
      4'd13:   arctan = 17'sd1;
      4'd14:   arctan = 17'sd1;
      default: arctan = 17'sd0;
    endcase
  endfunction

  logic signed [26:0] x;
  logic signed [26:0] y;
  logic signed [16:0] z;
  logic [3:0]         count;

  // One rotation
  logic signed [26:0] x_next;
  logic signed [26:0] y_next;
  logic signed [16:0] z_next;

  always_comb begin
    if (y >= 0) begin
      x_next = x + (y >>> count);
      y_next = y - (x >>> count);
      z_next = z + arctan(count);
    end else begin
      x_next = x - (y >>> count);
      y_next = y + (x >>> count);
      z_next = z - arctan(count);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      count <= '0;
      done  <= 1'b0;
    end else if (start) begin
      busy  <= 1'b1;
      count <= '0;
      done  <= 1'b0;
    end else if (busy) begin
      count <= count + 4'd1;
      if (count == 4'd15) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end else begin
      done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      x <= x_in;
      y <= y_in;
      z <= 17'(z_in);
    end else if (busy) begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
    end
  end

  assign angle = z[15:0];

endmodule
