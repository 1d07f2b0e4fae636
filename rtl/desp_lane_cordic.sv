// Vectoring CORDIC: angle of (x, y) with x >= 0, in units of 2^-16 cycle.
// Sixteen micro-rotations, two a cycle, so the angle is out eight cycles
// after start. Each rotation turns the vector towards the x axis by
// atan(2^-i) and adds that angle with the opposite sign.
module desp_lane_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [26:0] x_in,
  input  logic signed [26:0] y_in,
  output logic signed [15:0] angle,
  output logic               done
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
  logic [2:0]         pair;
  logic               busy;

  // First rotation of the pair
  logic [3:0]         first;
  logic signed [26:0] x_mid;
  logic signed [26:0] y_mid;
  logic signed [16:0] z_mid;

  assign first = {pair, 1'b0};

  always_comb begin
    if (y >= 0) begin
      x_mid = x + (y >>> first);
      y_mid = y - (x >>> first);
      z_mid = z + arctan(first);
    end else begin
      x_mid = x - (y >>> first);
      y_mid = y + (x >>> first);
      z_mid = z - arctan(first);
    end
  end

  // Second rotation
  logic [3:0]         second;
  logic signed [26:0] x_next;
  logic signed [26:0] y_next;
  logic signed [16:0] z_next;

  assign second = {pair, 1'b1};

  always_comb begin
    if (y_mid >= 0) begin
      x_next = x_mid + (y_mid >>> second);
      y_next = y_mid - (x_mid >>> second);
      z_next = z_mid + arctan(second);
    end else begin
      x_next = x_mid - (y_mid >>> second);
      y_next = y_mid + (x_mid >>> second);
      z_next = z_mid - arctan(second);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pair <= '0;
      done <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      pair <= '0;
      done <= 1'b0;
    end else if (busy) begin
      pair <= pair + 3'd1;
      if (pair == 3'd7) begin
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
      z <= '0;
    end else if (busy) begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
    end
  end

  assign angle = z[15:0];

endmodule
