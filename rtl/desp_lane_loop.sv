// Frequency loop, wrap measurement and amplitude of the despread user.
// After each symbol one dot-product unit forms Re P and then Im P of
// P = s_i conj(s_(i-1)). The error from P, normalised by the previous
// symbol's size, drives the second-order filter, whose new frequency word goes
// to the despread NCO for the next symbol. P with the data sign removed goes
// to the CORDIC, which adds its angle to the phase turned since symbol 0.
module desp_lane_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               enable,
  input  logic [23:0]        frequency,
  input  logic [3:0]         kp,
  input  logic [3:0]         ki,
  input  logic [15:0]        lock_threshold,
  input  logic [4:0]         wrap_symbol,
  input  logic               wrap_valid,
  input  logic               symbol_done,
  input  logic [4:0]         symbol_index,
  input  logic signed [17:0] symbol_sum_i,
  input  logic signed [17:0] symbol_sum_q,
  output logic               frequency_valid,
  output logic [23:0]        frequency_next,
  output logic               theta_valid,
  output logic signed [15:0] theta,
  output logic               lock,
  output logic               busy,
  output logic               stat_valid,
  output logic [23:0]        stat_freq,
  output logic [15:0]        stat_amp,
  output logic               stat_lock
);

  logic [5:0] step;
  logic       measured;
  logic       update;
  logic       last;

  // Short symbols s = S >>> 6
  logic signed [11:0] short_i;
  logic signed [11:0] short_q;
  logic signed [11:0] previous_i;
  logic signed [11:0] previous_q;

  assign short_i = symbol_sum_i[17:6];
  assign short_q = symbol_sum_q[17:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (start) begin
      step <= '0;
    end else begin
      step <= {step[4:0], symbol_done && enable};
    end
  end

  // The set-up of the next pass waits for the last symbol's wrap step too
  logic cordic_busy;

  assign busy = (|step) || cordic_busy;

  always_ff @(posedge clk) begin
    if (symbol_done) begin
      measured <= (symbol_index != 5'd0);
      update   <= (symbol_index != 5'd0)
               && !(wrap_valid && (symbol_index == wrap_symbol || {1'b0, symbol_index} == {1'b0, wrap_symbol} + 6'd1));
      last     <= (symbol_index == 5'd31);
    end
  end

  // One dot product a cycle: Re P, then Im P
  logic signed [12:0] left_2;
  logic signed [11:0] left_1;
  logic signed [24:0] dot;

  assign left_1 = step[0] ? short_q : short_i;
  assign left_2 = step[0] ? -13'(short_i) : 13'(short_q);

  always_ff @(posedge clk) begin
    dot <= 25'(left_1 * previous_i + left_2 * previous_q);
  end

  // Size of the previous symbol
  function automatic logic [3:0] bit_length(input logic [11:0] value);
    bit_length = 4'd0;
    for (int b = 0; b < 12; b++) begin
      if (value[b]) begin
        bit_length = 4'(b + 1);
      end
    end
  endfunction

  logic [11:0] previous_abs_i;
  logic [11:0] previous_abs_q;
  logic [11:0] previous_max;
  logic [3:0]  length;

  assign previous_abs_i = previous_i[11] ? 12'(-previous_i) : 12'(previous_i);
  assign previous_abs_q = previous_q[11] ? 12'(-previous_q) : 12'(previous_q);
  assign previous_max   = (previous_abs_i > previous_abs_q) ? previous_abs_i : previous_abs_q;

  always_ff @(posedge clk) begin
    if (symbol_done) begin
      length <= bit_length(previous_max);
    end
  end

  always_ff @(posedge clk) begin
    if (step[0]) begin
      previous_i <= short_i;
      previous_q <= short_q;
    end
  end

  // Error, decision-directed by the sign of Re P
  logic signed [24:0] real_part;
  logic signed [23:0] error;

  always_ff @(posedge clk) begin
    if (step[0]) begin
      real_part <= dot;
    end
    if (step[1]) begin
      error <= real_part[24] ? -dot[23:0] : dot[23:0];
    end
  end

  // Normalised error en, clamped to +-32767
  logic signed [34:0] error_wide;
  logic signed [34:0] scaled;
  logic signed [15:0] normalised;
  logic [4:0]         twice_length;

  assign twice_length = {length, 1'b0};
  assign error_wide   = 35'(error);

  always_comb begin
    if (twice_length >= 5'd10) begin
      scaled = error_wide >>> (twice_length - 5'd10);
    end else begin
      scaled = error_wide <<< (5'd10 - twice_length);
    end
  end

  always_ff @(posedge clk) begin
    if (step[2]) begin
      if (scaled > 35'sd32767) begin
        normalised <= 16'sd32767;
      end else if (scaled < -35'sd32767) begin
        normalised <= -16'sd32767;
      end else begin
        normalised <= 16'(scaled);
      end
    end
  end

  // Wrap step: the CORDIC starts from the phase turned so far, so it ends on
  // theta_i = theta_(i-1) + alpha_i. It starts as soon as Im P is out, and
  // theta_i then reaches the NCO at edge 26 after the read of the symbol's
  // last chip, the last edge that a wrap at chip 23 of the next symbol allows.
  // A longer loop pipeline would break that case.
  logic signed [26:0] wrap_x;
  logic signed [26:0] wrap_y;
  logic signed [15:0] turned;
  logic signed [15:0] angle;
  logic               angle_done;

  assign wrap_x = real_part[24] ? -27'(real_part) : 27'(real_part);
  assign wrap_y = real_part[24] ? -27'(dot) : 27'(dot);

  desp_lane_cordic u_cordic (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (step[1] && measured),
    .x_in    (wrap_x),
    .y_in    (wrap_y),
    .z_in    (turned),
    .angle   (angle),
    .done    (angle_done),
    .busy    (cordic_busy)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      turned <= '0;
    end else if (angle_done) begin
      turned <= angle;
    end
  end

  assign theta       = angle;
  assign theta_valid = angle_done;

  // Second-order filter and lock
  logic signed [23:0] rate;
  logic signed [23:0] proportional;
  logic [3:0]         run;
  logic [15:0]        error_abs;
  logic               quiet;

  assign error_abs = normalised[15] ? 16'(-normalised) : 16'(normalised);
  assign quiet     = error_abs < lock_threshold;

  always_ff @(posedge clk) begin
    if (start) begin
      rate           <= '0;
      frequency_next <= frequency;
      run            <= '0;
      lock           <= 1'b0;
    end else begin
      if (step[3] && update) begin
        rate         <= rate + 24'(normalised >>> ki);
        proportional <= 24'(normalised) << kp;
        if (quiet) begin
          run <= (run == 4'd8) ? run : run + 4'd1;
          if (run >= 4'd7) begin
            lock <= 1'b1;
          end
        end else begin
          run <= '0;
        end
      end
      if (step[4] && update) begin
        frequency_next <= frequency_next + proportional + rate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frequency_valid <= 1'b0;
    end else begin
      frequency_valid <= step[4] && !last;
    end
  end

  // Amplitude: max + min / 2 of every symbol
  logic [17:0] sum_abs_i;
  logic [17:0] sum_abs_q;
  logic [17:0] larger;
  logic [17:0] smaller;
  logic [22:0] amplitude_sum;

  assign sum_abs_i = symbol_sum_i[17] ? 18'(-symbol_sum_i) : 18'(symbol_sum_i);
  assign sum_abs_q = symbol_sum_q[17] ? 18'(-symbol_sum_q) : 18'(symbol_sum_q);
  assign larger    = (sum_abs_i > sum_abs_q) ? sum_abs_i : sum_abs_q;
  assign smaller   = (sum_abs_i > sum_abs_q) ? sum_abs_q : sum_abs_i;

  always_ff @(posedge clk) begin
    if (start) begin
      amplitude_sum <= '0;
    end else if (step[0]) begin
      amplitude_sum <= amplitude_sum + 23'(larger) + 23'(smaller >> 1);
    end
  end

  // End of pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_valid <= 1'b0;
      stat_freq  <= '0;
      stat_amp   <= '0;
      stat_lock  <= 1'b0;
    end else begin
      stat_valid <= step[5] && last;
      if (step[5] && last) begin
        stat_freq <= frequency_next;
        stat_amp  <= amplitude_sum[20:5];
        stat_lock <= lock;
      end
    end
  end

endmodule
