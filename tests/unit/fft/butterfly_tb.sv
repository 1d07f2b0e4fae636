// Butterfly unit test on random full-scale operations
`timescale 1ns/1ps
module butterfly_tb;

  parameter int LATENCY = 4;

  logic               clk = 1'b0;
  logic [1:0]         mode = '0;
  logic [31:0]        first = '0;
  logic [31:0]        second = '0;
  logic signed [15:0] coef_re = '0;
  logic signed [15:0] coef_im = '0;
  logic [31:0]        out_a;
  logic [31:0]        out_b;

  desp_fft_butterfly dut (
    .clk     (clk),
    .mode    (mode),
    .first   (first),
    .second  (second),
    .coef_re (coef_re),
    .coef_im (coef_im),
    .out_a   (out_a),
    .out_b   (out_b)
  );

  always #5 clk = ~clk;

  int          errors = 0;
  logic [1:0]  modes [$];
  logic [31:0] operand_a [$];
  logic [31:0] operand_b [$];
  logic [31:0] coefficient [$];
  logic [31:0] expect_a [$];
  logic [31:0] expect_b [$];

  // One operation a cycle, each result checked LATENCY cycles later
  initial begin
    string       path;
    int          file;
    int          op_mode;
    logic [31:0] a_word;
    logic [31:0] b_word;
    logic [31:0] c_word;
    logic [31:0] a_out;
    logic [31:0] b_out;
    int          count;
    int          n;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/fft/butterfly.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %h %h %h %h %h\n", op_mode, a_word, b_word, c_word, a_out, b_out) == 6) begin
      modes.push_back(2'(op_mode));
      operand_a.push_back(a_word);
      operand_b.push_back(b_word);
      coefficient.push_back(c_word);
      expect_a.push_back(a_out);
      expect_b.push_back(b_out);
    end
    $fclose(file);
    count = modes.size();

    for (n = 0; n < count + LATENCY; n++) begin
      @(negedge clk);
      if (n >= LATENCY) begin
        check(n - LATENCY);
      end
      if (n < count) begin
        mode    = modes[n];
        first   = operand_a[n];
        second  = operand_b[n];
        coef_re = coefficient[n][15:0];
        coef_im = coefficient[n][31:16];
      end
    end

    if (count < 1000) begin
      $error("only %0d operations in %s", count, path);
      errors++;
    end
    if (errors == 0) begin
      $display("%0d operations match", count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // The product leaves on out_b alone
  task automatic check(input int op);
    if (out_b !== expect_b[op] || (modes[op] != 2'd2 && out_a !== expect_a[op])) begin
      if (errors < 10) begin
        $error("operation %0d, mode %0d: out %08h %08h, expected %08h %08h", op, modes[op],
               out_a, out_b, expect_a[op], expect_b[op]);
      end
      errors++;
    end
  endtask

endmodule
