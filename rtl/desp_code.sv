// Gold code generator with jump-ahead.
// Two 13-bit Fibonacci LFSRs give chips 0 to 8,190, and chip 8,191 is the
// appended 0, after which the LFSRs are back at their seeds. A load jumps to
// chip k by square-and-multiply over the bits of k, most significant first:
// each of 13 cycles squares the state's power of M with a constant map F,
// built at elaboration, and multiplies by M when the bit is set.
module desp_code (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [12:0] index_in,
  output logic        ready,
  input  logic        step,
  output logic        chip,
  output logic [12:0] index
);

  localparam int          WIDTH  = 13;
  localparam logic [12:0] TAPS_A = 13'h100D;
  localparam logic [12:0] TAPS_B = 13'h1B00;
  localparam logic [12:0] SEED_A = 13'h0001;
  localparam logic [12:0] SEED_B = 13'h1FFF;
  localparam logic [12:0] LAST   = 13'd8191;

  // Row r of a matrix is the mask of state bits that XOR into bit r
  typedef logic [WIDTH-1:0][WIDTH-1:0] matrix_t;

  function automatic matrix_t identity();
    matrix_t m;
    for (int r = 0; r < WIDTH; r++) begin
      m[r] = '0;
      m[r][r] = 1'b1;
    end
    return m;
  endfunction

  function automatic matrix_t one_step(input logic [WIDTH-1:0] taps);
    matrix_t m;
    m = identity() << WIDTH;
    m[0] = taps;
    return m;
  endfunction

  function automatic matrix_t multiply(input matrix_t x, input matrix_t y);
    matrix_t p;
    for (int r = 0; r < WIDTH; r++) begin
      p[r] = '0;
      for (int j = 0; j < WIDTH; j++) begin
        if (x[r][j]) begin
          p[r] = p[r] ^ y[j];
        end
      end
    end
    return p;
  endfunction

  function automatic logic [WIDTH-1:0] apply(input matrix_t m, input logic [WIDTH-1:0] s);
    logic [WIDTH-1:0] y;
    for (int r = 0; r < WIDTH; r++) begin
      y[r] = ^(m[r] & s);
    end
    return y;
  endfunction

  // Gauss-Jordan elimination over GF(2)
  function automatic matrix_t invert(input matrix_t m);
    matrix_t a;
    matrix_t inverse;
    logic [WIDTH-1:0] row;
    int pivot;
    a = m;
    inverse = identity();
    for (int c = 0; c < WIDTH; c++) begin
      pivot = c;
      for (int r = WIDTH - 1; r >= c; r--) begin
        if (a[r][c]) begin
          pivot = r;
        end
      end
      row = a[c];
      a[c] = a[pivot];
      a[pivot] = row;
      row = inverse[c];
      inverse[c] = inverse[pivot];
      inverse[pivot] = row;
      for (int r = 0; r < WIDTH; r++) begin
        if (r != c && a[r][c]) begin
          a[r] = a[r] ^ a[c];
          inverse[r] = inverse[r] ^ inverse[c];
        end
      end
    end
    return inverse;
  endfunction

  // States s_n = M^n seed are polynomials in M applied to the seed, and
  // squaring them is linear. F maps s_n to s_2n, so F = [s_0 s_2 .. s_24]
  // times the inverse of [s_0 s_1 .. s_12].
  function automatic matrix_t squaring(input logic [WIDTH-1:0] taps, input logic [WIDTH-1:0] seed);
    matrix_t step_matrix;
    matrix_t double_step;
    matrix_t basis;
    matrix_t doubled;
    logic [WIDTH-1:0] single;
    logic [WIDTH-1:0] twice;
    step_matrix = one_step(taps);
    double_step = multiply(step_matrix, step_matrix);
    single = seed;
    twice = seed;
    for (int j = 0; j < WIDTH; j++) begin
      for (int r = 0; r < WIDTH; r++) begin
        basis[r][j] = single[r];
        doubled[r][j] = twice[r];
      end
      single = apply(step_matrix, single);
      twice = apply(double_step, twice);
    end
    return multiply(doubled, invert(basis));
  endfunction

  localparam matrix_t SQUARE_A = squaring(TAPS_A, SEED_A);
  localparam matrix_t SQUARE_B = squaring(TAPS_B, SEED_B);

  logic [12:0] state_a;
  logic [12:0] state_b;
  logic [11:0] jump_bits;
  logic [3:0]  jump_count;
  logic        jumping;

  // Square, then multiply by M when the bit is set
  logic [12:0] square_a;
  logic [12:0] square_b;

  assign square_a = apply(SQUARE_A, state_a);
  assign square_b = apply(SQUARE_B, state_b);

  // Feedback
  logic feedback_a;
  logic feedback_b;
  logic square_feedback_a;
  logic square_feedback_b;

  assign feedback_a = ^(state_a & TAPS_A);
  assign feedback_b = ^(state_b & TAPS_B);
  assign square_feedback_a = ^(square_a & TAPS_A);
  assign square_feedback_b = ^(square_b & TAPS_B);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_a    <= SEED_A;
      state_b    <= SEED_B;
      index      <= '0;
      jump_bits  <= '0;
      jump_count <= '0;
      jumping    <= 1'b0;
      ready      <= 1'b0;
    end else if (load) begin
      // The seeds stand for M^0, whose square is itself
      state_a    <= index_in[12] ? {SEED_A[11:0], ^(SEED_A & TAPS_A)} : SEED_A;
      state_b    <= index_in[12] ? {SEED_B[11:0], ^(SEED_B & TAPS_B)} : SEED_B;
      index      <= index_in;
      jump_bits  <= index_in[11:0];
      jump_count <= 4'd1;
      jumping    <= 1'b1;
      ready      <= 1'b0;
    end else if (jumping) begin
      if (jump_bits[11]) begin
        state_a <= {square_a[11:0], square_feedback_a};
        state_b <= {square_b[11:0], square_feedback_b};
      end else begin
        state_a <= square_a;
        state_b <= square_b;
      end
      jump_bits  <= jump_bits << 1;
      jump_count <= jump_count + 4'd1;
      if (jump_count == 4'(WIDTH - 1)) begin
        jumping <= 1'b0;
        ready   <= 1'b1;
      end
    end else if (ready && step) begin
      // Leaving chip 8,191 the LFSRs are already back at their seeds
      if (index == LAST) begin
        index <= '0;
      end else begin
        index   <= index + 13'd1;
        state_a <= {state_a[11:0], feedback_a};
        state_b <= {state_b[11:0], feedback_b};
      end
    end
  end

  assign chip = (index != LAST) & (state_a[12] ^ state_b[12]);

endmodule
