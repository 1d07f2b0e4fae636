// The 115 MHz grade's butterfly against the 105 MHz one, cycle by cycle
`timescale 1ns/1ps
module butterfly_compare_tb;

  localparam int LATENCY_105 = 4;
  localparam int RANDOM_OPS  = 1000000;

  logic               clk = 1'b0;
  logic [1:0]         mode = '0;
  logic [31:0]        first = '0;
  logic [31:0]        second = '0;
  logic signed [15:0] coef_re = '0;
  logic signed [15:0] coef_im = '0;
  logic [31:0]        out_a_105;
  logic [31:0]        out_b_105;
  logic [31:0]        out_a_115;
  logic [31:0]        out_b_115;

  // The 105 MHz butterfly, renamed by run.sh
  desp_fft_butterfly_105 u_105 (
    .clk     (clk),
    .mode    (mode),
    .first   (first),
    .second  (second),
    .coef_re (coef_re),
    .coef_im (coef_im),
    .out_a   (out_a_105),
    .out_b   (out_b_105)
  );

  desp_fft_butterfly u_115 (
    .clk     (clk),
    .mode    (mode),
    .first   (first),
    .second  (second),
    .coef_re (coef_re),
    .coef_im (coef_im),
    .out_a   (out_a_115),
    .out_b   (out_b_115)
  );

  always #5 clk = ~clk;

  // Edge values of a 16-bit part
  localparam int EDGE_COUNT = 7;

  function automatic logic [15:0] edge_value(input int n);
    case (n)
      0:       return 16'h8000;
      1:       return 16'h8001;
      2:       return 16'hFFFF;
      3:       return 16'h0000;
      4:       return 16'h0001;
      5:       return 16'h7FFE;
      default: return 16'h7FFF;
    endcase
  endfunction

  function automatic logic [15:0] random_part();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 25) begin
      return edge_value($urandom_range(0, EDGE_COUNT - 1));
    end
    if (pick < 35) begin
      return 16'($urandom_range(0, 1023)) - 16'd512;
    end
    return 16'($urandom);
  endfunction

  // Results of the 105 MHz butterfly, newest first, and the mode of every
  // operation in the order they enter
  int          offset;
  int          cycles = 0;
  int          compared = 0;
  int          errors = 0;
  int          limits [4];
  logic [31:0] history_a [$];
  logic [31:0] history_b [$];
  logic [1:0]  modes [$];

  function automatic bit at_limit(input logic [31:0] word);
    return word[15:0] inside {16'h7FFF, 16'h8000} || word[31:16] inside {16'h7FFF, 16'h8000};
  endfunction

  // One operation a cycle. Both outputs are compared in every mode, the
  // product's unused out_a included, against the 105 MHz results of offset
  // cycles before.
  task automatic step(input logic [1:0] op_mode, input logic [31:0] a_word, input logic [31:0] b_word,
                      input logic [31:0] c_word);
    @(negedge clk);
    history_a.push_front(out_a_105);
    history_b.push_front(out_b_105);
    if (history_a.size() > 16) begin
      void'(history_a.pop_back());
      void'(history_b.pop_back());
    end
    if (cycles >= LATENCY_105 + offset) begin
      if (out_a_115 !== history_a[offset] || out_b_115 !== history_b[offset]) begin
        if (errors < 10) begin
          $error("cycle %0d: out %08h %08h, 105 MHz butterfly at offset %0d %08h %08h", cycles,
                 out_a_115, out_b_115, offset, history_a[offset], history_b[offset]);
        end
        errors++;
      end
      compared++;
    end
    if (cycles >= LATENCY_105) begin
      if (at_limit(out_b_105) || (modes[cycles - LATENCY_105] == 2'd1 && at_limit(out_a_105))) begin
        limits[modes[cycles - LATENCY_105]]++;
      end
    end
    modes.push_back(op_mode);
    mode    = op_mode;
    first   = a_word;
    second  = b_word;
    coef_re = c_word[15:0];
    coef_im = c_word[31:16];
    cycles++;
  endtask

  initial begin
    int seed;
    int sweep;
    if (!$value$plusargs("offset=%d", offset)) begin
      offset = 1;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    limits = '{default: 0};

    // Every mode with every combination of edge values
    sweep = 0;
    for (int m = 0; m < 4; m++) begin
      for (int n = 0; n < EDGE_COUNT ** 6; n++) begin
        int digit [6];
        int rest;
        rest = n;
        for (int d = 0; d < 6; d++) begin
          digit[d] = rest % EDGE_COUNT;
          rest = rest / EDGE_COUNT;
        end
        step(2'(m), {edge_value(digit[1]), edge_value(digit[0])}, {edge_value(digit[3]), edge_value(digit[2])},
             {edge_value(digit[5]), edge_value(digit[4])});
        sweep++;
      end
    end

    // Random operations, a quarter of the parts at an edge
    for (int n = 0; n < RANDOM_OPS; n++) begin
      step(2'($urandom_range(0, 3)), {random_part(), random_part()}, {random_part(), random_part()},
           {random_part(), random_part()});
    end
    for (int n = 0; n < LATENCY_105 + offset + 2; n++) begin
      step(2'd0, '0, '0, '0);
    end

    $display("%0d edge and %0d random operations, %0d results compared", sweep, RANDOM_OPS, compared);
    $display("results at a limit: %0d DIF, %0d DIT, %0d product", limits[0], limits[1], limits[2] + limits[3]);
    if (limits[0] == 0 || limits[1] == 0 || limits[2] == 0) begin
      $error("a mode never reached a limit");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
