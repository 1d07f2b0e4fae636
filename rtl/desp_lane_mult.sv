// Sequential multiply, WIDTH multiplier bits a cycle, low 24 bits of the product
module desp_lane_mult #(
  parameter int DIGITS = 4,
  parameter int WIDTH  = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [23:0]           multiplicand,
  input  logic [WIDTH*DIGITS-1:0] multiplier,
  output logic [23:0]           product,
  output logic                  done
);

  logic [23:0]             shifted;
  logic [WIDTH*DIGITS-1:0] remaining;
  logic [4:0]              count;
  logic                    busy;
  logic [23:0]             partial;

  assign partial = 24'(shifted * remaining[WIDTH-1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      count <= '0;
      done  <= 1'b0;
    end else if (start) begin
      busy  <= 1'b1;
      count <= 5'(DIGITS);
      done  <= 1'b0;
    end else if (busy) begin
      count <= count - 5'd1;
      if (count == 5'd1) begin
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
      product   <= product + partial;
      shifted   <= shifted << WIDTH;
      remaining <= remaining >> WIDTH;
    end
  end

endmodule
