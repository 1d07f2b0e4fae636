// Radix-2 butterfly and spectrum product.
// One operation enters per cycle and leaves four cycles later. The single
// complex multiplier computes x * (wr + j wi) or x * conj(wr + j wi) from
// four real products, each split at bit 8 of the coefficient so that one
// cycle forms the partial products and the next adds them with the rounding
// constant. Decimation in frequency multiplies a - b, decimation in time
// multiplies b, and the product mode multiplies the sample spectrum.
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

  // Partial products, coefficient split into a signed high and an unsigned low byte
  logic signed [7:0]  w_re_high;
  logic signed [8:0]  w_re_low;
  logic signed [7:0]  w_im_high;
  logic signed [8:0]  w_im_low;

  assign w_re_high = op_w_re[15:8];
  assign w_re_low  = {1'b0, op_w_re[7:0]};
  assign w_im_high = op_w_im[15:8];
  assign w_im_low  = {1'b0, op_w_im[7:0]};

  logic [1:0]         part_mode;
  logic signed [24:0] part_re_x_high;
  logic signed [24:0] part_re_x_low;
  logic signed [24:0] part_re_y_high;
  logic signed [24:0] part_re_y_low;
  logic signed [24:0] part_im_x_high;
  logic signed [24:0] part_im_x_low;
  logic signed [24:0] part_im_y_high;
  logic signed [24:0] part_im_y_low;
  logic signed [16:0] part_hold_re;
  logic signed [16:0] part_hold_im;

  logic signed [24:0] re_x_high;
  logic signed [24:0] re_x_low;
  logic signed [24:0] re_y_high;
  logic signed [24:0] re_y_low;
  logic signed [24:0] im_x_high;
  logic signed [24:0] im_x_low;
  logic signed [24:0] im_y_high;
  logic signed [24:0] im_y_low;

  assign re_x_high = op_x_re * w_re_high;
  assign re_x_low  = op_x_re * w_re_low;
  assign re_y_high = op_y_re * w_im_high;
  assign re_y_low  = op_y_re * w_im_low;
  assign im_x_high = op_x_im * w_re_high;
  assign im_x_low  = op_x_im * w_re_low;
  assign im_y_high = op_y_im * w_im_high;
  assign im_y_low  = op_y_im * w_im_low;

  always_ff @(posedge clk) begin
    part_mode      <= op_mode;
    part_re_x_high <= re_x_high;
    part_re_x_low  <= re_x_low;
    part_re_y_high <= re_y_high;
    part_re_y_low  <= re_y_low;
    part_im_x_high <= im_x_high;
    part_im_x_low  <= im_x_low;
    part_im_y_high <= im_y_high;
    part_im_y_low  <= im_y_low;
    part_hold_re   <= op_hold_re;
    part_hold_im   <= op_hold_im;
  end

  // Sums with the rounding constant of the shift that follows
  logic signed [33:0] round_constant;

  always_comb begin
    case (part_mode)
      MODE_DIF: round_constant = 34'sd32768;
      MODE_DIT: round_constant = 34'sd16384;
      default:  round_constant = 34'sd32;
    endcase
  end

  logic [1:0]         sum_mode;
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;
  logic signed [16:0] sum_hold_re;
  logic signed [16:0] sum_hold_im;

  always_ff @(posedge clk) begin
    sum_mode    <= part_mode;
    sum_re      <= (34'(part_re_x_high) <<< 8) + 34'(part_re_x_low) + (34'(part_re_y_high) <<< 8) + 34'(part_re_y_low) + round_constant;
    sum_im      <= (34'(part_im_x_high) <<< 8) + 34'(part_im_x_low) + (34'(part_im_y_high) <<< 8) + 34'(part_im_y_low) + round_constant;
    sum_hold_re <= part_hold_re;
    sum_hold_im <= part_hold_im;
  end

  // Shift, add and saturate. With |b| below 46,341 and |W| below 32,768 the
  // inverse's u fits in 17 bits, so it is cut from the sum without a clamp.
  logic signed [19:0] u_re;
  logic signed [19:0] u_im;
  logic signed [19:0] dit_sum_re;
  logic signed [19:0] dit_sum_im;
  logic signed [19:0] dit_difference_re;
  logic signed [19:0] dit_difference_im;

  assign u_re = 20'(sum_re >>> 15);
  assign u_im = 20'(sum_im >>> 15);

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
      MODE_DIF: out_b <= {sat16(sum_im >>> 16), sat16(sum_re >>> 16)};
      MODE_DIT: out_b <= {sat16(34'(dit_difference_im)), sat16(34'(dit_difference_re))};
      default:  out_b <= {sat16(sum_im >>> 6), sat16(sum_re >>> 6)};
    endcase
  end

endmodule
