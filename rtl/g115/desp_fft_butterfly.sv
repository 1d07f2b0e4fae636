// Cycles from an operation's inputs to its results. The FFT control takes
// its write stage and its drain between passes from this constant.
package desp_fft_butterfly_pkg;
  localparam int LATENCY = 5;
endpackage

// Radix-2 butterfly and spectrum product of the 115 MHz grade, with the
// results of the 105 MHz butterfly one cycle later. The coefficient is cut
// into three pieces to keep each partial product a short multiply. The next
// two stages add the pieces into four real products and those into the
// complex result, and the last stage rounds, forms the inverse's sum and
// difference and saturates.
module desp_fft_butterfly (
  input  logic               clk,
  input  logic [1:0]         mode,
  input  logic [31:0]        first,
  input  logic [31:0]        second,
  input  logic signed [15:0] coef_re,
  input  logic signed [15:0] coef_im,
  output logic [31:0]        out_a,
  output logic [31:0]        out_b
);

  // Any other mode is the product
  localparam logic [1:0] MODE_DIF = 2'd0;
  localparam logic [1:0] MODE_DIT = 2'd1;

  function automatic logic signed [15:0] sat16(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'sh7FFF;
    end
    if (value < -34'sd32768) begin
      return -16'sh8000;
    end
    return value[15:0];
  endfunction

  // Operands
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  assign a_re = first[15:0];
  assign a_im = first[31:16];
  assign b_re = second[15:0];
  assign b_im = second[31:16];

  // re = x_re wr + y_re wi, im = x_im wr + y_im wi
  logic [1:0]         op_mode;
  logic signed [16:0] op_x_re;
  logic signed [16:0] op_x_im;
  logic signed [16:0] op_y_re;
  logic signed [16:0] op_y_im;
  logic signed [15:0] op_w_re;
  logic signed [15:0] op_w_im;
  logic signed [16:0] op_hold_re;
  logic signed [16:0] op_hold_im;

  always_ff @(posedge clk) begin
    op_mode <= mode;
    op_w_re <= coef_re;
    op_w_im <= coef_im;
    case (mode)
      MODE_DIF: begin
        op_x_re    <= 17'(a_re) - 17'(b_re);
        op_x_im    <= 17'(a_im) - 17'(b_im);
        op_y_re    <= 17'(a_im) - 17'(b_im);
        op_y_im    <= 17'(b_re) - 17'(a_re);
        op_hold_re <= 17'(a_re) + 17'(b_re);
        op_hold_im <= 17'(a_im) + 17'(b_im);
      end
      MODE_DIT: begin
        op_x_re    <= 17'(b_re);
        op_x_im    <= 17'(b_im);
        op_y_re    <= -17'(b_im);
        op_y_im    <= 17'(b_re);
        op_hold_re <= 17'(a_re);
        op_hold_im <= 17'(a_im);
      end
      default: begin
        op_x_re    <= 17'(b_re);
        op_x_im    <= 17'(b_im);
        op_y_re    <= 17'(b_im);
        op_y_im    <= -17'(b_re);
        op_hold_re <= 17'(a_re);
        op_hold_im <= 17'(a_im);
      end
    endcase
  end

  // Partial products, coefficient cut at bits 10 and 5 into a signed high
  // piece and two unsigned pieces
  logic signed [5:0] w_re_high;
  logic signed [5:0] w_re_middle;
  logic signed [5:0] w_re_low;
  logic signed [5:0] w_im_high;
  logic signed [5:0] w_im_middle;
  logic signed [5:0] w_im_low;

  assign w_re_high   = op_w_re[15:10];
  assign w_re_middle = {1'b0, op_w_re[9:5]};
  assign w_re_low    = {1'b0, op_w_re[4:0]};
  assign w_im_high   = op_w_im[15:10];
  assign w_im_middle = {1'b0, op_w_im[9:5]};
  assign w_im_low    = {1'b0, op_w_im[4:0]};

  logic [1:0]         part_mode;
  logic signed [22:0] part_re_x_high;
  logic signed [22:0] part_re_x_middle;
  logic signed [22:0] part_re_x_low;
  logic signed [22:0] part_re_y_high;
  logic signed [22:0] part_re_y_middle;
  logic signed [22:0] part_re_y_low;
  logic signed [22:0] part_im_x_high;
  logic signed [22:0] part_im_x_middle;
  logic signed [22:0] part_im_x_low;
  logic signed [22:0] part_im_y_high;
  logic signed [22:0] part_im_y_middle;
  logic signed [22:0] part_im_y_low;
  logic signed [16:0] part_hold_re;
  logic signed [16:0] part_hold_im;

  always_ff @(posedge clk) begin
    part_mode        <= op_mode;
    part_re_x_high   <= op_x_re * w_re_high;
    part_re_x_middle <= op_x_re * w_re_middle;
    part_re_x_low    <= op_x_re * w_re_low;
    part_re_y_high   <= op_y_re * w_im_high;
    part_re_y_middle <= op_y_re * w_im_middle;
    part_re_y_low    <= op_y_re * w_im_low;
    part_im_x_high   <= op_x_im * w_re_high;
    part_im_x_middle <= op_x_im * w_re_middle;
    part_im_x_low    <= op_x_im * w_re_low;
    part_im_y_high   <= op_y_im * w_im_high;
    part_im_y_middle <= op_y_im * w_im_middle;
    part_im_y_low    <= op_y_im * w_im_low;
    part_hold_re     <= op_hold_re;
    part_hold_im     <= op_hold_im;
  end

  // Real products
  logic [1:0]         product_mode;
  logic signed [32:0] product_re_x;
  logic signed [32:0] product_re_y;
  logic signed [32:0] product_im_x;
  logic signed [32:0] product_im_y;
  logic signed [16:0] product_hold_re;
  logic signed [16:0] product_hold_im;

  always_ff @(posedge clk) begin
    product_mode    <= part_mode;
    product_re_x    <= (33'(part_re_x_high) <<< 10) + (33'(part_re_x_middle) <<< 5) + 33'(part_re_x_low);
    product_re_y    <= (33'(part_re_y_high) <<< 10) + (33'(part_re_y_middle) <<< 5) + 33'(part_re_y_low);
    product_im_x    <= (33'(part_im_x_high) <<< 10) + (33'(part_im_x_middle) <<< 5) + 33'(part_im_x_low);
    product_im_y    <= (33'(part_im_y_high) <<< 10) + (33'(part_im_y_middle) <<< 5) + 33'(part_im_y_low);
    product_hold_re <= part_hold_re;
    product_hold_im <= part_hold_im;
  end

  // Sums
  logic [1:0]         sum_mode;
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;
  logic signed [16:0] sum_hold_re;
  logic signed [16:0] sum_hold_im;

  always_ff @(posedge clk) begin
    sum_mode    <= product_mode;
    sum_re      <= 34'(product_re_x) + 34'(product_re_y);
    sum_im      <= 34'(product_im_x) + 34'(product_im_y);
    sum_hold_re <= product_hold_re;
    sum_hold_im <= product_hold_im;
  end

  // Rounding. Adding half of the weight that a shift drops and then shifting
  // is the same as shifting and adding the highest dropped bit, so each
  // rounding is a carry into the adders below. In the product mode u reaches
  // only out_a, which is not written. It still carries past bit 14 when bits
  // 14 to 5 are all ones, as the 32 added in the 105 MHz butterfly does, so
  // that both butterflies give the same outputs in every mode.
  function automatic logic signed [33:0] round_shift(input logic signed [33:0] value, input int shift);
    logic signed [1:0] half;
    half = {1'b0, value[shift-1]};
    return (value >>> shift) + 34'(half);
  endfunction

  logic signed [1:0]  u_carry_re;
  logic signed [1:0]  u_carry_im;

  assign u_carry_re = {1'b0, (sum_mode == MODE_DIT) ? sum_re[14] : &sum_re[14:5]};
  assign u_carry_im = {1'b0, (sum_mode == MODE_DIT) ? sum_im[14] : &sum_im[14:5]};

  // With |b| below 46,341 and |W| below 32,768 the inverse's u fits in
  // 17 bits, so it is cut from the sum without a clamp.
  logic signed [19:0] u_re;
  logic signed [19:0] u_im;
  logic signed [19:0] dit_sum_re;
  logic signed [19:0] dit_sum_im;
  logic signed [19:0] dit_difference_re;
  logic signed [19:0] dit_difference_im;

  assign u_re = 20'(sum_re >>> 15) + 20'(u_carry_re);
  assign u_im = 20'(sum_im >>> 15) + 20'(u_carry_im);

  assign dit_sum_re        = (20'(sum_hold_re) + u_re + 20'sd1) >>> 1;
  assign dit_sum_im        = (20'(sum_hold_im) + u_im + 20'sd1) >>> 1;
  assign dit_difference_re = (20'(sum_hold_re) - u_re + 20'sd1) >>> 1;
  assign dit_difference_im = (20'(sum_hold_im) - u_im + 20'sd1) >>> 1;

  // The product leaves on out_b alone
  always_ff @(posedge clk) begin
    if (sum_mode == MODE_DIF) begin
      out_a <= {16'((sum_hold_im + 17'sd1) >>> 1), 16'((sum_hold_re + 17'sd1) >>> 1)};
    end else begin
      out_a <= {sat16(34'(dit_sum_im)), sat16(34'(dit_sum_re))};
    end
    case (sum_mode)
      MODE_DIF: out_b <= {sat16(round_shift(sum_im, 16)), sat16(round_shift(sum_re, 16))};
      MODE_DIT: out_b <= {sat16(34'(dit_difference_im)), sat16(34'(dit_difference_re))};
      default:  out_b <= {sat16(round_shift(sum_im, 6)), sat16(round_shift(sum_re, 6))};
    endcase
  end

endmodule
