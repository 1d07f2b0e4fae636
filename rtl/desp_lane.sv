// Despread lane. In a pass it reads the frame in circular order, subtracts the
// regenerated cancel user to give the residual that goes back to the frame,
// and despreads a new user from that residual into soft symbols, which it
// keeps in the store for the next pass. A cfg_load sets up the next pass once
// the last symbol has left, so the store maps swap and the cancel pipeline is
// filled ahead of the first sample.
module desp_lane (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        lane_en,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out,
  input  logic        cfg_load,
  input  logic        cfg_desp_valid,
  input  logic [12:0] cfg_desp_phase,
  input  logic [23:0] cfg_desp_freq,
  input  logic        cfg_cancel_valid,
  input  logic [12:0] cfg_cancel_phase,
  input  logic [3:0]  cfg_kp,
  input  logic [3:0]  cfg_ki,
  input  logic [15:0] cfg_lock_thr,
  input  logic        smp_valid,
  input  logic [15:0] smp_data,
  output logic        res_valid,
  output logic [15:0] res_data,
  output logic        sym_valid,
  output logic [15:0] sym_i,
  output logic [15:0] sym_q,
  output logic [4:0]  sym_index,
  output logic        sym_lock,
  output logic        sym_last,
  output logic        stat_valid,
  output logic [23:0] stat_freq,
  output logic [15:0] stat_amp,
  output logic        stat_lock
);

  // Chains are stitched in the layout
  assign scan_out = 5'b00000;

  // Reset and clock gate, on the free-running clock
  logic rst_n_pin;
  logic lane_en_pin;
  logic clk;

  always_ff @(posedge core_clk) begin
    rst_n_pin   <= rst_n;
    lane_en_pin <= lane_en;
  end

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (lane_en_pin || !rst_n_pin),
    .test_enable (test_mode),
    .gated_clk   (clk)
  );

  logic reset_n;

  assign reset_n = rst_n_pin;

  // Input registers
  logic        load_pin;
  logic        desp_valid_pin;
  logic [12:0] desp_phase_pin;
  logic [23:0] desp_freq_pin;
  logic        cancel_valid_pin;
  logic [12:0] cancel_phase_pin;
  logic [3:0]  kp_pin;
  logic [3:0]  ki_pin;
  logic [15:0] lock_thr_pin;
  logic        smp_valid_pin;
  logic [15:0] smp_data_pin;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_pin      <= 1'b0;
      smp_valid_pin <= 1'b0;
    end else begin
      load_pin      <= cfg_load;
      smp_valid_pin <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    desp_valid_pin   <= cfg_desp_valid;
    desp_phase_pin   <= cfg_desp_phase;
    desp_freq_pin    <= cfg_desp_freq;
    cancel_valid_pin <= cfg_cancel_valid;
    cancel_phase_pin <= cfg_cancel_phase;
    kp_pin           <= cfg_kp;
    ki_pin           <= cfg_ki;
    lock_thr_pin     <= cfg_lock_thr;
    smp_data_pin     <= smp_data;
  end

  // Configuration taken with cfg_load, held until the set-up starts
  logic        held_desp_valid;
  logic [12:0] held_desp_phase;
  logic [23:0] held_desp_freq;
  logic        held_cancel_valid;
  logic [12:0] held_cancel_phase;
  logic [3:0]  held_kp;
  logic [3:0]  held_ki;
  logic [15:0] held_lock_thr;

  always_ff @(posedge clk) begin
    if (load_pin) begin
      held_desp_valid   <= desp_valid_pin;
      held_desp_phase   <= desp_phase_pin;
      held_desp_freq    <= desp_freq_pin;
      held_cancel_valid <= cancel_valid_pin;
      held_cancel_phase <= cancel_phase_pin;
      held_kp           <= kp_pin;
      held_ki           <= ki_pin;
      held_lock_thr     <= lock_thr_pin;
    end
  end

  // Configuration of the pass
  logic        desp_valid;
  logic [12:0] desp_phase;
  logic [23:0] desp_freq;
  logic        cancel_valid;
  logic [12:0] cancel_phase;
  logic [3:0]  kp;
  logic [3:0]  ki;
  logic [15:0] lock_thr;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    SWAP,
    DERIVE,
    START,
    SETUP,
    RUN
  } state_t;

  state_t      state;
  logic [4:0]  drain_count;
  logic [12:0] take_count;
  logic        take;
  logic        regen_ready;
  logic        despread_ready;
  logic        loop_busy;

  assign take = smp_valid_pin && (state == RUN);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state        <= IDLE;
      drain_count  <= '0;
      take_count   <= '0;
      desp_valid   <= 1'b0;
      cancel_valid <= 1'b0;
    end else begin
      case (state)
        DRAIN: begin
          // Symbol 31 is still going to the store and the loop
          drain_count <= (drain_count == 5'd31) ? drain_count : drain_count + 5'd1;
          if (drain_count >= 5'd7 && !loop_busy) begin
            state <= SWAP;
          end
        end
        SWAP: begin
          state <= DERIVE;
        end
        DERIVE: begin
          state <= START;
        end
        START: begin
          state <= SETUP;
        end
        SETUP: begin
          if (regen_ready && despread_ready) begin
            state      <= (desp_valid || cancel_valid) ? RUN : IDLE;
            take_count <= '0;
          end
        end
        RUN: begin
          if (take) begin
            take_count <= take_count + 13'd1;
            if (take_count == 13'd8191) begin
              state <= IDLE;
            end
          end
        end
        default: begin
        end
      endcase
      if (load_pin) begin
        state       <= DRAIN;
        drain_count <= '0;
      end
      if (state == SWAP) begin
        desp_valid   <= held_desp_valid;
        cancel_valid <= held_cancel_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SWAP) begin
      desp_phase   <= held_desp_phase;
      desp_freq    <= held_desp_freq;
      cancel_phase <= held_cancel_phase;
      kp           <= held_kp;
      ki           <= held_ki;
      lock_thr     <= held_lock_thr;
    end
  end

  // Read order and the cancel user's start, registered for the set-up
  logic [12:0] read_phase;
  logic [12:0] read_wrap;
  logic        read_wrap_valid;
  logic [12:0] cancel_start;
  logic [12:0] cancel_wrap;
  logic        cancel_from_wrap;
  logic [12:0] start_chip;
  logic [12:0] sample0_chip;

  assign read_phase   = desp_valid ? desp_phase : cancel_phase;
  assign start_chip   = cancel_valid ? (read_phase - cancel_phase) : 13'd0;
  assign sample0_chip = 13'd0 - cancel_phase;

  always_ff @(posedge clk) begin
    if (state == DERIVE) begin
      read_wrap        <= 13'd0 - read_phase;
      read_wrap_valid  <= (read_phase != 13'd0);
      cancel_start     <= start_chip;
      cancel_wrap      <= sample0_chip;
      cancel_from_wrap <= (cancel_phase != 13'd0)
                       && (sample0_chip[12:8] == start_chip[12:8])
                       && (sample0_chip[7:0] <= start_chip[7:0]);
    end
  end

  logic start;

  assign start = (state == START);

  // Store
  logic        store_rd_en;
  logic [4:0]  store_rd_symbol;
  logic [95:0] store_rd_data;
  logic        symbol_done;
  logic [4:0]  symbol_index;
  logic [17:0] symbol_sum_i;
  logic [17:0] symbol_sum_q;
  logic [47:0] symbol_taps;
  logic [23:0] symbol_phase;
  logic [23:0] symbol_frequency;
  logic [23:0] despread_wrap_phase;
  logic [23:0] cancel_wrap_phase;

  desp_lane_store u_store (
    .clk          (clk),
    .rst_n        (reset_n),
    .swap         (state == SWAP),
    .first_symbol (cancel_start[12:8]),
    .wr_en        (symbol_done),
    .wr_symbol    (symbol_index),
    .wr_data      ({symbol_frequency, symbol_phase, symbol_taps}),
    .rd_en        (store_rd_en),
    .rd_symbol    (store_rd_symbol),
    .rd_data      (store_rd_data)
  );

  // The wrap phase of the user despread in the previous pass
  always_ff @(posedge clk) begin
    if (state == SWAP) begin
      cancel_wrap_phase <= despread_wrap_phase;
    end
  end

  // Cancel user
  logic signed [11:0] regen_i;
  logic signed [11:0] regen_q;

  desp_lane_regen u_regen (
    .clk             (clk),
    .rst_n           (reset_n),
    .enable          (cancel_valid),
    .start           (start),
    .start_chip      (cancel_start),
    .first_symbol    (cancel_start[12:8]),
    .first_offset    (cancel_start[7:0]),
    .from_wrap       (cancel_from_wrap),
    .wrap_offset     (cancel_wrap[7:0]),
    .read_wrap       (read_wrap),
    .read_wrap_valid (read_wrap_valid),
    .wrap_phase      (cancel_wrap_phase),
    .rd_en           (store_rd_en),
    .rd_symbol       (store_rd_symbol),
    .rd_data         (store_rd_data),
    .advance         (take),
    .ready           (regen_ready),
    .regen_i         (regen_i),
    .regen_q         (regen_q)
  );

  // Residual register
  function automatic logic [7:0] residual(input logic signed [7:0] sample, input logic signed [11:0] regen);
    logic signed [12:0] difference;
    difference = 13'(sample) - 13'(regen);
    if (difference > 13'sd127) begin
      residual = 8'h7F;
    end else if (difference < -13'sd128) begin
      residual = 8'h80;
    end else begin
      residual = difference[7:0];
    end
  endfunction

  // A second copy feeds the despreading, so the port register drives only the pin
  logic [15:0] residual_next;
  logic [15:0] residual_copy;

  assign residual_next = {residual(smp_data_pin[15:8], regen_q), residual(smp_data_pin[7:0], regen_i)};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      res_data  <= '0;
    end else begin
      res_valid <= take && cancel_valid;
      if (take) begin
        res_data <= residual_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      residual_copy <= residual_next;
    end
  end

  // Despread user
  logic               frequency_valid;
  logic [23:0]        frequency_next;
  logic               theta_valid;
  logic signed [15:0] theta;
  logic               lock;

  desp_lane_despread u_despread (
    .clk              (clk),
    .rst_n            (reset_n),
    .start            (start),
    .enable           (desp_valid),
    .frequency        (desp_freq),
    .code_phase       (desp_phase),
    .read_wrap        (read_wrap),
    .read_wrap_valid  (read_wrap_valid),
    .ready            (despread_ready),
    .take             (take),
    .residual         (residual_copy),
    .frequency_valid  (frequency_valid),
    .frequency_next   (frequency_next),
    .theta_valid      (theta_valid),
    .theta            (theta),
    .lock             (lock),
    .symbol_done      (symbol_done),
    .symbol_index     (symbol_index),
    .symbol_sum_i     (symbol_sum_i),
    .symbol_sum_q     (symbol_sum_q),
    .symbol_taps      (symbol_taps),
    .symbol_phase     (symbol_phase),
    .symbol_frequency (symbol_frequency),
    .wrap_phase       (despread_wrap_phase),
    .sym_valid        (sym_valid),
    .sym_i            (sym_i),
    .sym_q            (sym_q),
    .sym_index        (sym_index),
    .sym_lock         (sym_lock),
    .sym_last         (sym_last)
  );

  desp_lane_loop u_loop (
    .clk             (clk),
    .rst_n           (reset_n),
    .start           (start),
    .enable          (desp_valid),
    .frequency       (desp_freq),
    .kp              (kp),
    .ki              (ki),
    .lock_threshold  (lock_thr),
    .wrap_symbol     (read_wrap[12:8]),
    .wrap_valid      (read_wrap_valid),
    .symbol_done     (symbol_done),
    .symbol_index    (symbol_index),
    .symbol_sum_i    (symbol_sum_i),
    .symbol_sum_q    (symbol_sum_q),
    .frequency_valid (frequency_valid),
    .frequency_next  (frequency_next),
    .theta_valid     (theta_valid),
    .theta           (theta),
    .lock            (lock),
    .busy            (loop_busy),
    .stat_valid      (stat_valid),
    .stat_freq       (stat_freq),
    .stat_amp        (stat_amp),
    .stat_lock       (stat_lock)
  );

endmodule
