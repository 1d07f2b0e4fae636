// Despreading of the residual into the two tap sums, with chips r and r - 1.
// The loop's frequency word for a symbol arrives some cycles after the
// symbol's first chips have been read, so we keep the first EARLY residuals of
// each symbol and derotate them on a catch-up path once the word is known.
// The main path skips those chips and resumes at chip EARLY from a phase
// computed in closed form, so every chip sees the phase the model gives it.
module desp_lane_despread (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               enable,
  input  logic [23:0]        frequency,
  input  logic [12:0]        code_phase,
  input  logic [12:0]        read_wrap,
  input  logic               read_wrap_valid,
  output logic               ready,
  input  logic               take,
  input  logic [15:0]        residual,
  input  logic               frequency_valid,
  input  logic [23:0]        frequency_next,
  input  logic               theta_valid,
  input  logic signed [15:0] theta,
  input  logic               lock,
  output logic               symbol_done,
  output logic [4:0]         symbol_index,
  output logic signed [17:0] symbol_sum_i,
  output logic signed [17:0] symbol_sum_q,
  output logic [47:0]        symbol_taps,
  output logic [23:0]        symbol_phase,
  output logic [23:0]        symbol_frequency,
  output logic [23:0]        wrap_phase,
  output logic               sym_valid,
  output logic [15:0]        sym_i,
  output logic [15:0]        sym_q,
  output logic [4:0]         sym_index,
  output logic               sym_lock,
  output logic               sym_last
);

  // The phase for chip EARLY is ready 21 edges after the read of the previous
  // symbol's last chip, and the NCO takes it 24 edges after. EARLY must stay
  // below 23, because a wrap inside the early chips takes the theta that was
  // active before chip 23 of its symbol.
  localparam int EARLY = 20;

  logic [7:0] wrap_offset;
  logic [4:0] wrap_symbol;

  assign wrap_offset = read_wrap[7:0];
  assign wrap_symbol = read_wrap[12:8];

  // Code generator, at the read index of the NCO phase register
  logic        code_load;
  logic        code_ready;
  logic        code_chip;
  logic        chip_prev;

  desp_code u_code (
    .clk      (clk),
    .rst_n    (rst_n),
    .load     (code_load),
    .index_in (13'd0),
    .ready    (code_ready),
    .step     (take),
    .chip     (code_chip),
    .index    ()
  );

  // Frequency word of the symbol being started, with F p and n F
  logic [23:0] symbol_word;
  logic [4:0]  early_symbol;
  logic        early_wrap;
  logic [7:0]  early_steps;
  logic        product_start;
  logic [23:0] word_start;
  logic [23:0] wrap_product;
  logic        wrap_product_done;
  logic [23:0] step_product;
  logic [23:0] symbol_wrap_product;
  logic [23:0] early_wrap_phase;
  logic [23:0] handover_phase;
  logic [23:0] symbol_base;
  logic        setup_busy;
  logic        handover_ready;

  assign early_steps = early_wrap ? (8'(EARLY) - wrap_offset) : 8'(EARLY);

  desp_lane_mult #(.DIGITS(4)) u_wrap_product (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (product_start),
    .multiplicand (word_start),
    .multiplier   ({3'd0, code_phase}),
    .product      (wrap_product),
    .done         (wrap_product_done)
  );

  desp_lane_mult #(.DIGITS(2)) u_step_product (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (product_start),
    .multiplicand (word_start),
    .multiplier   (early_steps),
    .product      (step_product),
    .done         ()
  );

  // Phase turned since symbol 0, moved to the active copy at chip 23 of the
  // next symbol, when it counts as ready
  logic signed [15:0] theta_ready;
  logic signed [15:0] theta_active;
  logic signed [15:0] theta_wrap;

  always_ff @(posedge clk) begin
    if (theta_valid) begin
      theta_ready <= theta;
    end
  end

  // Main NCO
  logic [23:0] phase;
  logic [12:0] nco_index;
  logic [23:0] nco_word;
  logic [23:0] nco_wrap_product;
  logic [12:0] nco_next;
  logic [23:0] phase_step;
  logic [23:0] main_wrap_phase;
  logic        handover;
  logic        main_wrap;

  assign nco_next        = nco_index + 13'd1;
  assign phase_step      = phase + nco_word;
  assign handover        = (nco_next[7:0] == 8'(EARLY));
  assign main_wrap       = read_wrap_valid && (nco_next == read_wrap) && (nco_next[7:0] >= 8'(EARLY));
  assign theta_wrap      = (wrap_offset == 8'd23 && wrap_symbol >= 5'd2) ? theta_ready : theta_active;
  assign main_wrap_phase = {16'(-theta_wrap), 8'd0} - (handover ? symbol_wrap_product : nco_wrap_product);

  // Set-up and symbol start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready          <= 1'b0;
      setup_busy     <= 1'b0;
      code_load      <= 1'b0;
      product_start  <= 1'b0;
      handover_ready <= 1'b0;
    end else begin
      code_load     <= 1'b0;
      product_start <= 1'b0;
      if (start) begin
        ready          <= !enable;
        setup_busy     <= enable;
        code_load      <= enable;
        product_start  <= enable;
        handover_ready <= 1'b0;
      end else if (frequency_valid && ready) begin
        product_start  <= 1'b1;
        handover_ready <= 1'b0;
      end else if (wrap_product_done) begin
        handover_ready <= 1'b1;
      end
      if (setup_busy && code_ready && handover_ready) begin
        setup_busy <= 1'b0;
        ready      <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      word_start   <= frequency;
      symbol_word  <= frequency;
      early_symbol <= '0;
      early_wrap   <= read_wrap_valid && (wrap_symbol == 5'd0) && (wrap_offset < 8'(EARLY));
      symbol_base  <= '0;
    end else begin
      if (frequency_valid && ready) begin
        word_start   <= frequency_next;
        symbol_word  <= frequency_next;
        early_symbol <= early_symbol + 5'd1;
        early_wrap   <= read_wrap_valid && ({1'b0, wrap_symbol} == {1'b0, early_symbol} + 6'd1)
                     && (wrap_offset < 8'(EARLY));
      end
      if (take && nco_next[7:0] == 8'd0) begin
        symbol_base <= phase_step;
      end
    end
  end

  // Phase at chip EARLY in closed form, and the wrap phase of a wrap inside
  // the early chips. Both take the active theta before chip 23 moves the
  // next one in, which for such a wrap is the latest that was ready.
  logic [23:0] early_wrap_now;

  assign early_wrap_now = {16'(-theta_active), 8'd0} - wrap_product;

  always_ff @(posedge clk) begin
    if (wrap_product_done) begin
      symbol_wrap_product <= wrap_product;
      early_wrap_phase    <= early_wrap_now;
      handover_phase      <= (early_wrap ? early_wrap_now : symbol_base) + step_product;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      phase            <= '0;
      nco_index        <= '0;
      nco_word         <= frequency;
      nco_wrap_product <= '0;
      theta_active     <= '0;
    end else if (take) begin
      nco_index <= nco_next;
      if (main_wrap) begin
        phase <= main_wrap_phase;
      end else if (handover) begin
        phase <= handover_phase;
      end else begin
        phase <= phase_step;
      end
      if (handover) begin
        nco_word         <= symbol_word;
        nco_wrap_product <= symbol_wrap_product;
      end
      if (nco_next[7:0] == 8'd23 && nco_next[12:8] >= 5'd2) begin
        theta_active <= theta_ready;
      end
    end
  end

  // Main path stage a: cosine and sine of the phase, chips r and r - 1
  logic signed [7:0] cosine;
  logic signed [7:0] sine;
  logic signed [7:0] cos_a;
  logic signed [7:0] sin_a;
  logic              chip0_a;
  logic              chip1_a;
  logic              valid_a;
  logic [12:0]       index_a;

  desp_lane_trig u_trig (
    .index  (phase[23:16]),
    .cosine (cosine),
    .sine   (sine)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      chip_prev <= 1'b0;
    end else if (take) begin
      cos_a     <= cosine;
      sin_a     <= sine;
      chip0_a   <= code_chip;
      chip1_a   <= chip_prev;
      chip_prev <= code_chip;
      index_a   <= nco_index;
    end
  end

  // Main path stage b: derotated residual
  logic signed [7:0]  res_i;
  logic signed [7:0]  res_q;
  logic signed [16:0] rot_i;
  logic signed [16:0] rot_q;
  logic signed [8:0]  y_i_b;
  logic signed [8:0]  y_q_b;
  logic               chip0_b;
  logic               chip1_b;
  logic               valid_b;
  logic [4:0]         symbol_b;
  logic               first_b;
  logic               last_b;
  logic               late_b;

  assign res_i = residual[7:0];
  assign res_q = residual[15:8];
  assign rot_i = res_i * cos_a + res_q * sin_a + 17'sd64;
  assign rot_q = res_q * cos_a - res_i * sin_a + 17'sd64;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
    end else begin
      valid_b <= valid_a;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_a) begin
      y_i_b   <= rot_i[15:7];
      y_q_b   <= rot_q[15:7];
      chip0_b <= chip0_a;
      chip1_b <= chip1_a;
      symbol_b <= index_a[12:8];
      first_b <= (index_a[7:0] == 8'd0);
      last_b  <= (index_a[7:0] == 8'd255);
      late_b  <= (index_a[7:0] >= 8'(EARLY));
    end
  end

  // Early chips of each symbol, kept for the catch-up path
  logic [17:0] early_chip [EARLY];

  always_ff @(posedge clk) begin
    if (valid_a && index_a[7:0] < 8'(EARLY)) begin
      early_chip[index_a[4:0]] <= {chip1_a, chip0_a, residual};
    end
  end

  // Catch-up path: phase, then cosine and sine, then the derotated residual
  logic        catch_active;
  logic [4:0]  catch_count;
  logic [23:0] catch_phase;
  logic [4:0]  catch_next;
  logic        catch_valid_b;
  logic        catch_valid_c;
  logic [17:0] catch_chip;
  logic signed [7:0] catch_cos;
  logic signed [7:0] catch_sin;
  logic signed [7:0] catch_cosine;
  logic signed [7:0] catch_sine;

  assign catch_next = catch_count + 5'd1;

  desp_lane_trig u_catch_trig (
    .index  (catch_phase[23:16]),
    .cosine (catch_cosine),
    .sine   (catch_sine)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      catch_active <= 1'b0;
      catch_count  <= '0;
    end else if (start) begin
      catch_active <= 1'b0;
      catch_count  <= '0;
    end else if (valid_a && index_a[7:0] == 8'(EARLY - 1)) begin
      catch_active <= 1'b1;
      catch_count  <= '0;
    end else if (catch_active) begin
      catch_count <= catch_next;
      if (catch_count == 5'(EARLY - 1)) begin
        catch_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_a && index_a[7:0] == 8'(EARLY - 1)) begin
      catch_phase <= (early_wrap && wrap_offset == 8'd0) ? early_wrap_phase : symbol_base;
    end else if (catch_active) begin
      if (early_wrap && {3'd0, catch_next} == wrap_offset) begin
        catch_phase <= early_wrap_phase;
      end else begin
        catch_phase <= catch_phase + symbol_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      catch_valid_b <= 1'b0;
      catch_valid_c <= 1'b0;
    end else begin
      catch_valid_b <= catch_active;
      catch_valid_c <= catch_valid_b;
    end
  end

  always_ff @(posedge clk) begin
    if (catch_active) begin
      catch_cos  <= catch_cosine;
      catch_sin  <= catch_sine;
      catch_chip <= (catch_count < 5'(EARLY)) ? early_chip[catch_count] : '0;
    end
  end

  logic signed [7:0]  catch_res_i;
  logic signed [7:0]  catch_res_q;
  logic signed [16:0] catch_rot_i;
  logic signed [16:0] catch_rot_q;
  logic signed [8:0]  catch_y_i;
  logic signed [8:0]  catch_y_q;
  logic               catch_chip0;
  logic               catch_chip1;

  assign catch_res_i = catch_chip[7:0];
  assign catch_res_q = catch_chip[15:8];
  assign catch_rot_i = catch_res_i * catch_cos + catch_res_q * catch_sin + 17'sd64;
  assign catch_rot_q = catch_res_q * catch_cos - catch_res_i * catch_sin + 17'sd64;

  always_ff @(posedge clk) begin
    if (catch_valid_b) begin
      catch_y_i   <= catch_rot_i[15:7];
      catch_y_q   <= catch_rot_q[15:7];
      catch_chip0 <= catch_chip[16];
      catch_chip1 <= catch_chip[17];
    end
  end

  // Phase of each symbol's first chip, from the catch-up path
  always_ff @(posedge clk) begin
    if (catch_active && catch_count == 5'd0) begin
      symbol_phase <= catch_phase;
    end
  end

  // Phase applied to sample 0
  always_ff @(posedge clk) begin
    if (start) begin
      wrap_phase <= '0;
    end else if (take && main_wrap) begin
      wrap_phase <= main_wrap_phase;
    end else if (wrap_product_done && early_wrap) begin
      wrap_phase <= early_wrap_now;
    end
  end

  // Tap sums
  logic signed [16:0] sum0_i;
  logic signed [16:0] sum0_q;
  logic signed [16:0] sum1_i;
  logic signed [16:0] sum1_q;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;

  logic               main_on;
  logic               catch_on;
  logic               symbol_first;
  logic               symbol_end;
  logic signed [16:0] main0_i;
  logic signed [16:0] main0_q;
  logic signed [16:0] main1_i;
  logic signed [16:0] main1_q;
  logic signed [16:0] catch0_i;
  logic signed [16:0] catch0_q;
  logic signed [16:0] catch1_i;
  logic signed [16:0] catch1_q;
  logic signed [16:0] next0_i;
  logic signed [16:0] next0_q;
  logic signed [16:0] next1_i;
  logic signed [16:0] next1_q;
  logic signed [17:0] next_i;
  logic signed [17:0] next_q;

  assign main_on      = valid_b && late_b;
  assign catch_on     = catch_valid_c;
  assign symbol_first = valid_b && first_b;
  assign symbol_end   = valid_b && last_b;

  assign main0_i  = !main_on ? 17'sd0 : (chip0_b ? -17'(y_i_b) : 17'(y_i_b));
  assign main0_q  = !main_on ? 17'sd0 : (chip0_b ? -17'(y_q_b) : 17'(y_q_b));
  assign main1_i  = !main_on ? 17'sd0 : (chip1_b ? -17'(y_i_b) : 17'(y_i_b));
  assign main1_q  = !main_on ? 17'sd0 : (chip1_b ? -17'(y_q_b) : 17'(y_q_b));
  assign catch0_i = !catch_on ? 17'sd0 : (catch_chip0 ? -17'(catch_y_i) : 17'(catch_y_i));
  assign catch0_q = !catch_on ? 17'sd0 : (catch_chip0 ? -17'(catch_y_q) : 17'(catch_y_q));
  assign catch1_i = !catch_on ? 17'sd0 : (catch_chip1 ? -17'(catch_y_i) : 17'(catch_y_i));
  assign catch1_q = !catch_on ? 17'sd0 : (catch_chip1 ? -17'(catch_y_q) : 17'(catch_y_q));

  assign next0_i = (symbol_first ? 17'sd0 : sum0_i) + main0_i + catch0_i;
  assign next0_q = (symbol_first ? 17'sd0 : sum0_q) + main0_q + catch0_q;
  assign next1_i = (symbol_first ? 17'sd0 : sum1_i) + main1_i + catch1_i;
  assign next1_q = (symbol_first ? 17'sd0 : sum1_q) + main1_q + catch1_q;
  assign next_i  = (symbol_first ? 18'sd0 : sum_i) + 18'(main0_i + main1_i) + 18'(catch0_i + catch1_i);
  assign next_q  = (symbol_first ? 18'sd0 : sum_q) + 18'(main0_q + main1_q) + 18'(catch0_q + catch1_q);

  always_ff @(posedge clk) begin
    if (start) begin
      sum0_i <= '0;
      sum0_q <= '0;
      sum1_i <= '0;
      sum1_q <= '0;
      sum_i  <= '0;
      sum_q  <= '0;
    end else begin
      sum0_i <= next0_i;
      sum0_q <= next0_q;
      sum1_i <= next1_i;
      sum1_q <= next1_q;
      sum_i  <= next_i;
      sum_q  <= next_q;
    end
  end

  // Symbol results for the loop and the store
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_done <= 1'b0;
    end else begin
      symbol_done <= symbol_end && enable;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_end) begin
      symbol_index     <= symbol_b;
      symbol_sum_i     <= next_i;
      symbol_sum_q     <= next_q;
      symbol_taps      <= {next1_q[16:5], next1_i[16:5], next0_q[16:5], next0_i[16:5]};
      symbol_frequency <= nco_word;
    end
  end

  // Latencies the catch-up relies on: the phase for chip EARLY is there
  // before the NCO takes it, and the catch-up ends before the symbol does
  handover_in_time: assert property (@(posedge clk) disable iff (!rst_n || start)
    (enable && take && handover) |-> handover_ready);
  catch_up_in_time: assert property (@(posedge clk) disable iff (!rst_n)
    symbol_end |-> !(catch_active || catch_valid_b || catch_valid_c));

  // Soft symbol register
  function automatic logic [15:0] soft_value(input logic signed [17:0] value);
    logic signed [15:0] quarter;
    quarter = 16'(value >>> 2);
    soft_value = quarter;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_i     <= '0;
      sym_q     <= '0;
      sym_index <= '0;
      sym_lock  <= 1'b0;
      sym_last  <= 1'b0;
    end else begin
      sym_valid <= symbol_end && enable;
      if (symbol_end && enable) begin
        sym_i     <= soft_value(next_i);
        sym_q     <= soft_value(next_q);
        sym_index <= symbol_b;
        sym_lock  <= lock;
        sym_last  <= (symbol_b == 5'd31);
      end
    end
  end

endmodule
