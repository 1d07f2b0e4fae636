// Regeneration of the cancel user, in a three-stage pipeline that runs ahead
// of the samples (NCO phase and chips, then cosine, sine and tap sum, then the
// regenerated sample). The set-up fills it with read indices 0 to 2, and every
// sample taken advances it by one. The NCO loads each symbol's stored phase at
// its first chip and the stored wrap phase at sample 0, and otherwise adds the
// symbol's frequency word.
module desp_lane_regen (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,
  input  logic               start,
  input  logic [12:0]        start_chip,
  input  logic [4:0]         first_symbol,
  input  logic [7:0]         first_offset,
  input  logic               from_wrap,
  input  logic [7:0]         wrap_offset,
  input  logic [12:0]        read_wrap,
  input  logic               read_wrap_valid,
  input  logic [23:0]        wrap_phase,
  output logic               rd_en,
  output logic [4:0]         rd_symbol,
  input  logic [95:0]        rd_data,
  input  logic               advance,
  output logic               ready,
  output logic signed [11:0] regen_i,
  output logic signed [11:0] regen_q
);

  typedef struct packed {
    logic [23:0]        frequency;
    logic [23:0]        phase;
    logic signed [11:0] tap1_q;
    logic signed [11:0] tap1_i;
    logic signed [11:0] tap0_q;
    logic signed [11:0] tap0_i;
  } entry_t;

  typedef enum logic [3:0] {
    IDLE,
    READ_FIRST,
    READ_NEXT,
    MULTIPLY,
    CODE_WAIT,
    CODE_STEP,
    CODE_TAKE,
    PRIME,
    RUN
  } state_t;

  // The store's read register holds the next symbol's entry from the read
  // after each boundary until the next boundary takes it.
  state_t      state;
  logic [2:0]  wait_count;
  entry_t      current;
  entry_t      fetched;
  logic [4:0]  upcoming_symbol;
  logic        fetch_request;

  assign fetched = entry_t'(rd_data);

  // Code generator, kept one chip ahead of stage 1
  logic        code_load;
  logic [12:0] code_index;
  logic        code_ready;
  logic        code_step;
  logic        code_chip;

  assign code_index = start_chip - 13'd1;

  desp_code u_code (
    .clk      (clk),
    .rst_n    (rst_n),
    .load     (code_load),
    .index_in (code_index),
    .ready    (code_ready),
    .step     (code_step),
    .chip     (code_chip),
    .index    ()
  );

  // Start phase: m F of the first symbol, from its first chip or from sample 0
  logic        multiply_start;
  logic [7:0]  multiply_count;
  logic [23:0] multiply_product;
  logic        multiply_done;

  assign multiply_count = from_wrap ? (first_offset - wrap_offset) : first_offset;

  desp_lane_mult #(.DIGITS(8), .WIDTH(1)) u_start_phase (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (multiply_start),
    .multiplicand (current.frequency),
    .multiplier   (multiply_count),
    .product      (multiply_product),
    .done         (multiply_done)
  );

  // Stage 1
  logic [12:0] chip_index;
  logic [12:0] read_index;
  logic [23:0] phase;
  logic        chip0;
  logic        chip1;

  logic        stage_advance;
  logic [12:0] chip_next;
  logic [12:0] read_next;
  logic        boundary;

  assign stage_advance = (state == PRIME) || (state == RUN && advance);
  assign chip_next     = chip_index + 13'd1;
  assign read_next     = read_index + 13'd1;
  assign boundary      = (chip_next[7:0] == 8'd0);

  // Set-up sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      wait_count     <= '0;
      code_load      <= 1'b0;
      multiply_start <= 1'b0;
      ready          <= 1'b0;
    end else if (start) begin
      state          <= enable ? READ_FIRST : IDLE;
      code_load      <= enable;
      multiply_start <= 1'b0;
      wait_count     <= '0;
      ready          <= !enable;
    end else begin
      code_load      <= 1'b0;
      multiply_start <= 1'b0;
      case (state)
        READ_FIRST: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd2) begin
            state      <= READ_NEXT;
            wait_count <= '0;
          end
        end
        READ_NEXT: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd2) begin
            state          <= MULTIPLY;
            multiply_start <= 1'b1;
          end
        end
        MULTIPLY: begin
          if (multiply_done) begin
            state <= CODE_WAIT;
          end
        end
        CODE_WAIT: begin
          if (code_ready) begin
            state <= CODE_STEP;
          end
        end
        CODE_STEP: begin
          state <= CODE_TAKE;
        end
        CODE_TAKE: begin
          state      <= PRIME;
          wait_count <= '0;
        end
        PRIME: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd1) begin
            state <= RUN;
            ready <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // The generator steps to c0 in CODE_STEP and to c0 + 1 in CODE_TAKE
  assign code_step = stage_advance || (state == CODE_STEP) || (state == CODE_TAKE);

  // Store reads: the first symbol, the next one, then one after each boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en         <= 1'b0;
      fetch_request <= 1'b0;
    end else begin
      rd_en <= 1'b0;
      if (start && enable) begin
        rd_en     <= 1'b1;
        rd_symbol <= first_symbol;
      end
      if (state == READ_FIRST && wait_count == 3'd2) begin
        rd_en     <= 1'b1;
        rd_symbol <= first_symbol + 5'd1;
      end
      if (fetch_request) begin
        rd_en         <= 1'b1;
        rd_symbol     <= upcoming_symbol;
        fetch_request <= 1'b0;
      end
      if (stage_advance && boundary) begin
        fetch_request <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == READ_FIRST && wait_count == 3'd2) begin
      current         <= fetched;
      upcoming_symbol <= first_symbol + 5'd1;
    end
    if (stage_advance && boundary) begin
      current         <= fetched;
      upcoming_symbol <= upcoming_symbol + 5'd1;
    end
  end

  // The next symbol's entry has reached the store's read register
  fetch_in_time: assert property (@(posedge clk) disable iff (!rst_n || start)
    (stage_advance && boundary) |-> !(fetch_request || rd_en));

  // Stage 1 contents
  always_ff @(posedge clk) begin
    if (state == MULTIPLY && multiply_done) begin
      phase <= (from_wrap ? wrap_phase : current.phase) + multiply_product;
    end else if (state == CODE_WAIT && code_ready) begin
      chip1 <= code_chip;
    end else if (state == CODE_TAKE) begin
      chip0      <= code_chip;
      chip_index <= start_chip;
      read_index <= '0;
    end else if (stage_advance) begin
      chip_index <= chip_next;
      read_index <= read_next;
      chip1      <= chip0;
      chip0      <= code_chip;
      if (boundary) begin
        phase <= fetched.phase;
      end else if (read_wrap_valid && read_next == read_wrap) begin
        phase <= wrap_phase;
      end else begin
        phase <= phase + current.frequency;
      end
    end
  end

  // Stage 2: cosine, sine and the tap sum
  logic signed [7:0]  cosine;
  logic signed [7:0]  sine;
  logic signed [7:0]  stage2_cos;
  logic signed [7:0]  stage2_sin;
  logic signed [12:0] stage2_u_i;
  logic signed [12:0] stage2_u_q;
  logic signed [12:0] tap0_i;
  logic signed [12:0] tap0_q;
  logic signed [12:0] tap1_i;
  logic signed [12:0] tap1_q;

  desp_lane_trig u_trig (
    .index  (phase[23:16]),
    .cosine (cosine),
    .sine   (sine)
  );

  assign tap0_i = chip0 ? -13'(current.tap0_i) : 13'(current.tap0_i);
  assign tap0_q = chip0 ? -13'(current.tap0_q) : 13'(current.tap0_q);
  assign tap1_i = chip1 ? -13'(current.tap1_i) : 13'(current.tap1_i);
  assign tap1_q = chip1 ? -13'(current.tap1_q) : 13'(current.tap1_q);

  always_ff @(posedge clk) begin
    if (stage_advance) begin
      stage2_cos <= cosine;
      stage2_sin <= sine;
      stage2_u_i <= tap0_i + tap1_i;
      stage2_u_q <= tap0_q + tap1_q;
    end
  end

  // Stage 3: rotation by the cancel NCO, rounded by 2^-10
  logic signed [21:0] rotated_i;
  logic signed [21:0] rotated_q;

  assign rotated_i = stage2_u_i * stage2_cos - stage2_u_q * stage2_sin + 22'sd512;
  assign rotated_q = stage2_u_q * stage2_cos + stage2_u_i * stage2_sin + 22'sd512;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      regen_i <= '0;
      regen_q <= '0;
    end else if (start) begin
      regen_i <= '0;
      regen_q <= '0;
    end else if (stage_advance && enable) begin
      regen_i <= rotated_i[21:10];
      regen_q <= rotated_q[21:10];
    end
  end

endmodule
