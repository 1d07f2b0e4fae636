// FFT engine unit test against the reference model's vectors
`timescale 1ns/1ps
module fft_tb;

  localparam int KIND_CODE      = 0;
  localparam int KIND_SAMPLE    = 1;
  localparam int KIND_DIF       = 2;
  localparam int KIND_DIT       = 3;
  localparam int KIND_PRODUCT   = 4;
  localparam int KIND_MAGNITUDE = 5;
  localparam int STATE_ISSUE    = 2;
  localparam int FFT_LIMIT      = 5400;

  // A pass is 512 operations (1,024 for the product, 513 for the magnitudes
  // of lag block 1) and DRAIN cycles of drain, and the code jump takes 13
  // cycles. The 105 MHz engine drains for 6 cycles, so its segment takes
  // 13 + 11 x 518 + 2 x (22 x 518 + 1,030) + 1 = 30,564 cycles.
  parameter int DRAIN = 6;

  localparam int SEGMENT_CYCLES = 13 + 11 * (512 + DRAIN) + 2 * (22 * (512 + DRAIN) + 1024 + DRAIN) + 1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [7:0]  hyp = '0;
  logic [5:0]  segments = '0;
  logic        busy;
  logic        done;
  logic        frm_rd_en;
  logic [2:0]  frm_rd_bank;
  logic [8:0]  frm_rd_word;
  logic [31:0] frm_rd_data;
  logic        acc_rd_en = 1'b0;
  logic [10:0] acc_rd_bin = '0;
  logic [31:0] acc_rd_data;
  logic        acc_wr_en = 1'b0;
  logic [10:0] acc_wr_bin = '0;
  logic [31:0] acc_wr_data = '0;

  desp_fft dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .start       (start),
    .hyp         (hyp),
    .segments    (segments),
    .busy        (busy),
    .done        (done),
    .frm_rd_en   (frm_rd_en),
    .frm_rd_bank (frm_rd_bank),
    .frm_rd_word (frm_rd_word),
    .frm_rd_data (frm_rd_data),
    .acc_rd_en   (acc_rd_en),
    .acc_rd_bin  (acc_rd_bin),
    .acc_rd_data (acc_rd_data),
    .acc_wr_en   (acc_wr_en),
    .acc_wr_bin  (acc_wr_bin),
    .acc_wr_data (acc_wr_data)
  );

  always #5 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Frame buffer: data two cycles after the request, held between reads
  logic [15:0] frame [8192];
  logic        frame_valid;
  logic [2:0]  frame_bank;
  logic [8:0]  frame_word;

  always @(posedge clk) begin
    frame_valid <= frm_rd_en;
    frame_bank  <= frm_rd_bank;
    frame_word  <= frm_rd_word;
    if (frame_valid) begin
      frm_rd_data <= {frame[16 * frame_word + 2 * frame_bank + 1], frame[16 * frame_word + 2 * frame_bank]};
    end
  end

  // Expected contents
  string       directory;
  int          errors = 0;
  int          checks = 0;
  logic [31:0] expected [1025];

  function automatic logic [31:0] work_element(input int element);
    if (^element[9:0]) begin
      return dut.u_work1.u_macro.mem[element >> 1];
    end
    return dut.u_work0.u_macro.mem[element >> 1];
  endfunction

  function automatic logic [31:0] spec_element(input int element);
    if (^element[9:0]) begin
      return dut.u_spec1.u_macro.mem[element >> 1];
    end
    return dut.u_spec0.u_macro.mem[element >> 1];
  endfunction

  // Bin 1,024 is a register, whose name only the RTL has
  function automatic logic [31:0] acc_bin(input int bin);
`ifndef GATE_LEVEL
    if (bin == 1024) begin
      return dut.acc_extra;
    end
`endif
    if (bin[0]) begin
      return dut.u_acc1.u_macro.mem[bin >> 1];
    end
    return dut.u_acc0.u_macro.mem[bin >> 1];
  endfunction

  // which: 0 work, 1 code spectrum, 2 accumulator
  task automatic compare(input string name, input int which, input int count);
    int misses;
    logic [31:0] actual;
    misses = 0;
    $readmemh({directory, "/", name, ".hex"}, expected);
    for (int n = 0; n < count; n++) begin
      case (which)
        0: actual = work_element(n);
        1: actual = spec_element(n);
        default: actual = acc_bin(n);
      endcase
      if (actual !== expected[n]) begin
        if (misses < 5) begin
          $error("%s: element %0d is %08h, expected %08h", name, n, actual, expected[n]);
        end
        misses++;
      end
    end
    checks++;
    if (misses != 0) begin
      $display("MISS %s: %0d of %0d differ", name, misses, count);
      errors++;
    end else begin
      $display("match %s (%0d values)", name, count);
    end
  endtask

  // Pass boundaries: when a pass has issued its first operation, every
  // write of the pass before it has landed.
  int first_read;
  int last_write;
  int fft_worst = 0;
  int transforms = 0;

`ifndef GATE_LEVEL
  always @(posedge clk) begin
    if (dut.work_wr_en != 2'b00 || dut.spec_wr_en != 2'b00) begin
      last_write <= cycle;
    end
  end

  task automatic transform_done();
    int length;
    length = last_write - first_read + 1;
    transforms++;
    if (length > fft_worst) begin
      fft_worst = length;
    end
  endtask

  always @(negedge clk) begin
    int    kind;
    int    stage;
    int    block;
    int    segment;
    string prefix;
    if (rst_n && int'(dut.u_control.state) == STATE_ISSUE && dut.u_control.count == 11'd1) begin
      kind    = int'(dut.u_control.kind);
      stage   = int'(dut.u_control.stage);
      block   = int'(dut.u_control.block);
      segment = int'(dut.u_control.segment);
      prefix  = $sformatf("s%0d", segment);
      if ((kind == KIND_DIF || kind == KIND_DIT) && stage == 0) begin
        first_read = cycle;
      end
      case (kind)
        KIND_CODE: begin
          if (segment > 0) begin
            compare($sformatf("s%0d_b1_acc", segment - 1), 2, 1025);
          end
        end
        KIND_SAMPLE: begin
          if (block == 0) begin
            transform_done();
            compare({prefix, "_spectrum"}, 1, 1024);
          end else begin
            compare({prefix, "_b0_acc"}, 2, (segment == 0) ? 512 : 1025);
          end
        end
        KIND_DIF: begin
          if (stage == 0 && dut.u_control.code_pass) begin
            compare({prefix, "_code"}, 0, 1024);
          end else if (stage == 0) begin
            compare($sformatf("%s_b%0d_samples", prefix, block), 0, 1024);
          end
        end
        KIND_PRODUCT: begin
          transform_done();
          compare($sformatf("%s_b%0d_forward", prefix, block), 0, 1024);
        end
        KIND_DIT: begin
          if (stage == 0) begin
            compare($sformatf("%s_b%0d_product", prefix, block), 0, 1024);
          end
        end
        default: begin
          transform_done();
          compare($sformatf("%s_b%0d_inverse", prefix, block), 0, 1024);
        end
      endcase
    end
  end
`endif

  // Detect's side of the accumulator
  task automatic acc_write(input int bin, input logic [31:0] value);
    @(negedge clk);
    acc_wr_en   = 1'b1;
    acc_wr_bin  = 11'(bin);
    acc_wr_data = value;
    @(negedge clk);
    acc_wr_en = 1'b0;
  endtask

  // Reads back to back, each checked two cycles after its request
  task automatic acc_read_all(input string name);
    int misses;
    logic [31:0] result [1025];
    misses = 0;
    $readmemh({directory, "/", name, ".hex"}, expected);
    fork
      begin
        for (int n = 0; n < 1025; n++) begin
          @(negedge clk);
          acc_rd_en  = 1'b1;
          acc_rd_bin = 11'(n);
        end
        @(negedge clk);
        acc_rd_en = 1'b0;
      end
      begin
        @(negedge clk);
        @(negedge clk);
        for (int n = 0; n < 1025; n++) begin
          @(negedge clk);
          result[n] = acc_rd_data;
        end
      end
    join
    for (int n = 0; n < 1025; n++) begin
      if (result[n] !== expected[n]) begin
        if (misses < 5) begin
          $error("acc port bin %0d reads %08h, expected %08h", n, result[n], expected[n]);
        end
        misses++;
      end
    end
    checks++;
    if (misses != 0) begin
      $display("MISS acc port read of %s: %0d differ", name, misses);
      errors++;
    end else begin
      $display("match acc port read of %s", name);
    end
  endtask

  // The bin is rewritten while its read data are held, and the read must
  // still give the old value until the next read
  task automatic acc_read_hold(input int bin, input logic [31:0] value);
    @(negedge clk);
    acc_rd_en  = 1'b1;
    acc_rd_bin = 11'(bin);
    @(negedge clk);
    acc_rd_en = 1'b0;
    for (int n = 2; n < 8; n++) begin
      acc_wr_en = (n == 3);
      acc_wr_bin = 11'(bin);
      acc_wr_data = ~value;
      @(negedge clk);
      if (acc_rd_data !== value) begin
        $error("acc port bin %0d reads %08h %0d cycles after its request, expected %08h", bin, acc_rd_data, n, value);
        errors++;
      end
    end
    acc_wr_en = 1'b0;
    acc_write(bin, value);
  endtask

  // Watchdog
  initial begin
    #50ms;
    $error("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    int search_start;
    int hyp_value;
    int segment_count;
    int value;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/fft/vectors";
    end
    if (!$value$plusargs("hyp=%d", hyp_value)) begin
      hyp_value = 0;
    end
    if (!$value$plusargs("segments=%d", segment_count)) begin
      segment_count = 1;
    end
    $readmemh({directory, "/frame.hex"}, frame);

    // Control outputs are low from the first edge in reset
    @(negedge clk);
    repeat (3) begin
      @(negedge clk);
      if (busy !== 1'b0 || done !== 1'b0 || frm_rd_en !== 1'b0) begin
        $error("busy %b, done %b, frm_rd_en %b in reset", busy, done, frm_rd_en);
        errors++;
      end
    end
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Bad input on purpose: detect reads and writes one word in one cycle
    if ($test$plusargs("collide")) begin
      @(negedge clk);
      acc_rd_en   = 1'b1;
      acc_rd_bin  = 10'd6;
      acc_wr_en   = 1'b1;
      acc_wr_bin  = 10'd6;
      @(negedge clk);
      acc_rd_en = 1'b0;
      acc_wr_en = 1'b0;
      repeat (2) @(negedge clk);
      $display("BENCH FAIL same-word access not flagged");
      $finish;
    end

    // Leave stale sums in the accumulator, which the first segment must overwrite
    for (int n = 0; n < 1025; n++) begin
      acc_write(n, 32'hA5000000 + 32'(n * 977));
    end
`ifdef GATE_LEVEL
    for (int n = 0; n < 1024; n++) begin
`else
    for (int n = 0; n < 1025; n++) begin
`endif
      value = 32'hA5000000 + n * 977;
      if (acc_bin(n) !== 32'(value)) begin
        $error("acc bin %0d holds %08h after a port write", n, acc_bin(n));
        errors++;
      end
    end

    @(negedge clk);
    hyp      = 8'(hyp_value);
    segments = 6'(segment_count);
    start    = 1'b1;
    search_start = cycle;
    @(negedge clk);
    start = 1'b0;
    if (!busy) begin
      $error("busy low after start");
      errors++;
    end

    // Port writes while busy must not reach the accumulator, and a second
    // start must not restart the search or the code generator, here in the
    // code load of segment 1 when there is one
    acc_write(5, 32'h12345678);
    acc_write(1024, 32'h12345678);
    while (cycle - search_start < ((segment_count > 1) ? SEGMENT_CYCLES + 100 : 20000)) begin
      @(negedge clk);
    end
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;

    @(posedge done);
    $display("FIGURE search_cycles %0d", cycle - search_start);
    if (cycle - search_start != SEGMENT_CYCLES * segment_count + 2) begin
      $error("search took %0d cycles, expected %0d", cycle - search_start, SEGMENT_CYCLES * segment_count + 2);
      errors++;
    end
    @(negedge clk);
    if (busy) begin
      $error("busy high after done");
      errors++;
    end

`ifdef GATE_LEVEL
    // What the banks hold at the end: the last segment's code spectrum and
    // the last block's inverse transform
    compare($sformatf("s%0d_spectrum", segment_count - 1), 1, 1024);
    compare($sformatf("s%0d_b1_inverse", segment_count - 1), 0, 1024);
`endif
    acc_read_all($sformatf("s%0d_b1_acc", segment_count - 1));

    // Clear through the port and read back
    acc_write(3, 32'd0);
    acc_write(1022, 32'hFFFFFFFF);
    if (acc_bin(3) !== 32'd0 || acc_bin(1022) !== 32'hFFFFFFFF) begin
      $error("acc port writes after the search did not land");
      errors++;
    end

    // Single reads hold their data until the next read
    acc_write(1024, 32'h00C0FFEE);
    acc_read_hold(1022, 32'hFFFFFFFF);
    acc_read_hold(3, 32'd0);
    acc_read_hold(1024, 32'h00C0FFEE);
    acc_read_hold(1022, 32'hFFFFFFFF);

`ifdef GATE_LEVEL
    // A netlist keeps no sequencer names, so only the end state is compared
    if (checks != 3) begin
      $error("%0d comparisons made, expected 3", checks);
      errors++;
    end
`else
    $display("FIGURE fft_cycles %0d", fft_worst);
    if (fft_worst > FFT_LIMIT) begin
      $error("transform took %0d cycles, limit %0d", fft_worst, FFT_LIMIT);
      errors++;
    end
    if (transforms != 5 * segment_count) begin
      $error("%0d transforms seen, expected %0d", transforms, 5 * segment_count);
      errors++;
    end
    if (checks != 12 * segment_count) begin
      $error("%0d comparisons made, expected %0d", checks, 12 * segment_count);
      errors++;
    end
`endif

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
