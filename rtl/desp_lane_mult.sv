// Sequential multiply, four multiplier bits a cycle, low 24 bits of the product
module desp_lane_mult #(
  parameter int DIGITS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [23:0]           multiplicand,
  input  logic [4*DIGITS-1:0]   multiplier,
  output logic [23:0]           product,
  output logic                  done
);

  logic [23:0]         shifted;
  logic [4*DIGITS-1:0] remaining;
  logic [3:0]          count;
  logic                busy;
  logic [27:0]         partial;

  assign partial = shifted * remaining[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      count <= '0;
      done  <= 1'b0;
    end else if (start) begin
      busy  <= 1'b1;
      count <= 4'(DIGITS);
      done  <= 1'b0;
    end else if (busy) begin
      count <= count - 4'd1;
      if (count == 4'd1) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end else begin
      done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      product   <= '0;
      shifted   <= multiplicand;
      remaining <= multiplier;
    end else if (busy) begin
      product   <= product + partial[23:0];
      shifted   <= shifted << 4;
      remaining <= remaining >> 4;
    end
  end

endmodule
