// Code generator unit test
`timescale 1ns/1ps
module code_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        load = 1'b0;
  logic [12:0] index_in = '0;
  logic        ready;
  logic        step = 1'b0;
  logic        chip;
  logic [12:0] index;

  desp_code dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .load     (load),
    .index_in (index_in),
    .ready    (ready),
    .step     (step),
    .chip     (chip),
    .index    (index)
  );

  always #5 clk = ~clk;

  // Reference sequence straight from the LFSR definition
  logic [8191:0] expected;
  int            errors = 0;

  initial begin
    logic [12:0] a;
    logic [12:0] b;
    a = 13'h0001;
    b = 13'h1FFF;
    for (int k = 0; k < 8191; k++) begin
      expected[k] = a[12] ^ b[12];
      a = {a[11:0], a[12] ^ a[3] ^ a[2] ^ a[0]};
      b = {b[11:0], b[12] ^ b[11] ^ b[9] ^ b[8]};
    end
    expected[8191] = 1'b0;
    if (a != 13'h0001 || b != 13'h1FFF) begin
      $error("reference LFSRs do not return to their seeds");
      errors++;
    end
  end

  // The reference model's chips, when given
  logic model_chips [8192];
  string chips_file;

  initial begin
    if ($value$plusargs("chips=%s", chips_file)) begin
      $readmemb(chips_file, model_chips);
      for (int k = 0; k < 8192; k++) begin
        if (model_chips[k] !== expected[k]) begin
          $error("chip %0d: model %b, LFSR reference %b", k, model_chips[k], expected[k]);
          errors++;
        end
      end
      $display("model chips compared");
    end
  end

  task automatic jump(input int target);
    int waited;
    @(negedge clk);
    load     = 1'b1;
    index_in = 13'(target);
    @(negedge clk);
    load  = 1'b0;
    waited = 1;
    while (!ready) begin
      @(negedge clk);
      waited++;
      if (waited > 20) begin
        break;
      end
    end
    if (waited != 13) begin
      $error("jump to %0d took %0d cycles", target, waited);
      errors++;
    end
  endtask

  task automatic check(input int steps);
    for (int n = 0; n < steps; n++) begin
      if (chip !== expected[index] || !ready) begin
        $error("index %0d: chip %b, expected %b", index, chip, expected[index]);
        errors++;
      end
      step = 1'b1;
      @(negedge clk);
    end
    step = 1'b0;
  endtask

  initial begin
    int start;
    static int targets[8] = '{0, 1, 255, 4096, 8189, 8190, 8191, 7000};
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (ready) begin
      $error("ready after reset before any load");
      errors++;
    end

    // Whole period from chip 0, past the appended chip and round again
    jump(0);
    check(8192 + 300);
    if (index != 13'd300) begin
      $error("index %0d after a full period and 300 steps", index);
      errors++;
    end

    // Step is ignored during a jump
    foreach (targets[t]) begin
      @(negedge clk);
      load     = 1'b1;
      index_in = 13'(targets[t]);
      step     = 1'b1;
      @(negedge clk);
      load = 1'b0;
      repeat (12) begin
        if (ready) begin
          $error("ready during the jump to %0d", targets[t]);
          errors++;
        end
        @(negedge clk);
      end
      step = 1'b0;
      if (!ready || index != 13'(targets[t])) begin
        $error("jump to %0d ended at %0d, ready %b", targets[t], index, ready);
        errors++;
      end
      check(20);
    end

    // Every index, in a scrambled order
    for (int n = 0; n < 8192; n++) begin
      start = (n * 3001 + 17) % 8192;
      jump(start);
      check(2);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
