// Lane testbench: a chain of passes from the reference model, compared bit for bit
`timescale 1ns / 1ps

module lane_tb;

  localparam int MAX_PASSES = 8;
  localparam int SETUP_CYCLES = 64;

  int passes = 6;
  int gaps = 0;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        lane_en = 1'b1;
  logic        cfg_load = 1'b0;
  logic        cfg_desp_valid = 1'b0;
  logic [12:0] cfg_desp_phase = '0;
  logic [23:0] cfg_desp_freq = '0;
  logic        cfg_cancel_valid = 1'b0;
  logic [12:0] cfg_cancel_phase = '0;
  logic [3:0]  cfg_kp = '0;
  logic [3:0]  cfg_ki = '0;
  logic [15:0] cfg_lock_thr = '0;
  logic        smp_valid = 1'b0;
  logic [15:0] smp_data = '0;
  logic [4:0]  scan_out;
  logic        res_valid;
  logic [15:0] res_data;
  logic        sym_valid;
  logic [15:0] sym_i;
  logic [15:0] sym_q;
  logic [4:0]  sym_index;
  logic        sym_lock;
  logic        sym_last;
  logic        stat_valid;
  logic [23:0] stat_freq;
  logic [15:0] stat_amp;
  logic        stat_lock;

  always #5 core_clk = ~core_clk;

  desp_lane dut (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .lane_en          (lane_en),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (5'b00000),
    .scan_out         (scan_out),
    .cfg_load         (cfg_load),
    .cfg_desp_valid   (cfg_desp_valid),
    .cfg_desp_phase   (cfg_desp_phase),
    .cfg_desp_freq    (cfg_desp_freq),
    .cfg_cancel_valid (cfg_cancel_valid),
    .cfg_cancel_phase (cfg_cancel_phase),
    .cfg_kp           (cfg_kp),
    .cfg_ki           (cfg_ki),
    .cfg_lock_thr     (cfg_lock_thr),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .sym_valid        (sym_valid),
    .sym_i            (sym_i),
    .sym_q            (sym_q),
    .sym_index        (sym_index),
    .sym_lock         (sym_lock),
    .sym_last         (sym_last),
    .stat_valid       (stat_valid),
    .stat_freq        (stat_freq),
    .stat_amp         (stat_amp),
    .stat_lock        (stat_lock)
  );

  // Expected values
  logic [75:0] config_word [MAX_PASSES];
  logic [15:0] samples [8192];
  logic [15:0] residuals [8192];
  logic [39:0] symbols [32];
  logic [40:0] stats [1];
  logic [40:0] expected_stats [MAX_PASSES];
  int          stat_passes = 0;
  string       folder;

  int errors = 0;
  int cycle = 0;
  int pass_index = 0;
  int res_count = 0;
  int sym_count = 0;
  int stat_count = 0;
  int capture_cycle [8192];
  int capture_count = 0;
  int load_cycle = 0;
  int setup_done_cycle = -1;

  // The lane is ready for samples once both set-up paths report ready
  always @(posedge core_clk) begin
    if (setup_done_cycle < 0 && cycle > load_cycle + 2 && dut.state == dut.RUN) begin
      setup_done_cycle <= cycle;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH pass %0d cycle %0d: %s", pass_index, cycle, text);
    end
  endtask

  // Monitors see the values before each edge, so the sample register
  // (edge 3) takes a sample at the edge where smp_valid is seen high, the
  // residual register (edge 4) is seen two edges later and the symbol
  // register (edge 6) four edges later.
  always @(posedge core_clk) begin
    if (rst_n && smp_valid) begin
      capture_cycle[capture_count] <= cycle;
      capture_count <= capture_count + 1;
    end
  end

  // Residuals, in read order
  always @(posedge core_clk) begin
    if (rst_n && res_valid) begin
      if (res_count >= 8192) begin
        fail("residual beyond the pass");
      end else begin
        if (res_data !== residuals[res_count]) begin
          fail($sformatf("residual %0d is %04h, model %04h", res_count, res_data, residuals[res_count]));
        end
        if (cycle != capture_cycle[res_count] + 2) begin
          fail($sformatf("residual %0d seen at cycle %0d, sample taken at %0d", res_count, cycle,
                         capture_cycle[res_count]));
        end
      end
      res_count <= res_count + 1;
    end
  end

  // Symbols: from the symbol register at edge 6 after the last sample's read
  always @(posedge core_clk) begin
    if (rst_n && sym_valid) begin
      if (sym_count >= 32) begin
        fail("symbol beyond the pass");
      end else begin
        if ({sym_q, sym_i, sym_index, sym_lock, sym_last} !== symbols[sym_count]) begin
          fail($sformatf("symbol %0d is i %0d q %0d index %0d lock %0d last %0d, model %010h", sym_count,
                         $signed(sym_i), $signed(sym_q), sym_index, sym_lock, sym_last, symbols[sym_count]));
        end
        if (cycle != capture_cycle[256 * sym_count + 255] + 4) begin
          fail($sformatf("symbol %0d seen at cycle %0d, last sample taken at %0d", sym_count, cycle,
                         capture_cycle[256 * sym_count + 255]));
        end
      end
      sym_count <= sym_count + 1;
    end
  end

  // End-of-pass results, which may come after the next cfg_load
  always @(posedge core_clk) begin
    if (rst_n && stat_valid) begin
      if (stat_count >= stat_passes) begin
        fail("stats beyond the despread passes");
      end else if ({stat_freq, stat_amp, stat_lock} !== expected_stats[stat_count]) begin
        fail($sformatf("stats %0d: freq %0d amp %0d lock %0d, model %011h", stat_count, $signed(stat_freq),
                       stat_amp, stat_lock, expected_stats[stat_count]));
      end
      stat_count <= stat_count + 1;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("BENCH FAIL: no +vectors=DIR");
      $finish;
    end
    void'($value$plusargs("passes=%d", passes));
    void'($value$plusargs("gaps=%d", gaps));
    $readmemh({folder, "/config.hex"}, config_word, 0, passes - 1);
    for (int n = 0; n < passes; n++) begin
      if (config_word[n][75]) begin
        $readmemh($sformatf("%s/stats%0d.hex", folder, n), stats);
        expected_stats[stat_passes] = stats[0];
        stat_passes++;
      end
    end

    // Reset of the minimum length, 12.6 core cycles
    repeat (13) @(posedge core_clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge core_clk);

    for (int n = 0; n < passes; n++) begin
      pass_index = n;
      $readmemh($sformatf("%s/samples%0d.hex", folder, n), samples);
      $readmemh($sformatf("%s/residuals%0d.hex", folder, n), residuals);
      $readmemh($sformatf("%s/symbols%0d.hex", folder, n), symbols);
      res_count = 0;
      sym_count = 0;
      capture_count = 0;

      @(posedge core_clk);
      {cfg_desp_valid, cfg_desp_phase, cfg_desp_freq, cfg_cancel_valid, cfg_cancel_phase, cfg_kp, cfg_ki,
       cfg_lock_thr} <= config_word[n];
      cfg_load <= 1'b1;
      load_cycle = cycle;
      setup_done_cycle = -1;
      @(posedge core_clk);
      cfg_load <= 1'b0;
      {cfg_desp_valid, cfg_desp_phase, cfg_desp_freq, cfg_cancel_valid, cfg_cancel_phase, cfg_kp, cfg_ki,
       cfg_lock_thr} <= '1;
      repeat (SETUP_CYCLES - 1) @(posedge core_clk);

      if (setup_done_cycle < 0 || setup_done_cycle - load_cycle > SETUP_CYCLES) begin
        fail($sformatf("set-up not done %0d cycles after cfg_load", SETUP_CYCLES));
      end else begin
        $display("pass %0d: set-up took %0d cycles", n, setup_done_cycle - load_cycle);
      end

      // With +gaps=N a sample is followed by an idle cycle at random, one time in N
      for (int r = 0; r < 8192; r++) begin
        smp_valid <= 1'b1;
        smp_data <= samples[r];
        @(posedge core_clk);
        if (gaps > 0 && ($urandom % gaps) == 0) begin
          smp_valid <= 1'b0;
          smp_data <= 'x;
          @(posedge core_clk);
        end
      end
      smp_valid <= 1'b0;
      smp_data <= 'x;

      // The next set-up may start as soon as the pass has ended
      repeat (6) @(posedge core_clk);
      if (n == passes - 1) begin
        repeat (40) @(posedge core_clk);
      end

      if (res_count != (config_word[n][37] ? 8192 : 0)) begin
        fail($sformatf("%0d residuals", res_count));
      end
      if (sym_count != (config_word[n][75] ? 32 : 0)) begin
        fail($sformatf("%0d symbols", sym_count));
      end
      $display("pass %0d: %0d residuals, %0d symbols compared", n, res_count, sym_count);
    end

    if (stat_count != stat_passes) begin
      fail($sformatf("%0d stats for %0d despread passes", stat_count, stat_passes));
    end
    if (errors == 0) begin
      $display("BENCH PASS: %0d passes, %0d end-of-pass results compared with the model", passes, stat_count);
    end else begin
      $error("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
