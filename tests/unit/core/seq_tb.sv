// Sequencer: table clear, commands, the phases of whole frames and the STATUS and FRAMES words
module seq_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic        cmd_start;
  logic        cmd_stop;
  logic        cmd_clear;
  logic        cfg_req;
  logic        cfg_done;
  logic [4:0]  cfg_hyp_count;
  logic [7:0]  cfg_hyp_first;
  logic [3:0]  cfg_max_iter;
  logic        ingest_open;
  logic        ingest_beat;
  logic        ingest_done;
  logic        framing_error;
  logic        fft_start;
  logic [7:0]  hyp;
  logic        fft_done;
  logic        detect_start;
  logic        detect_done;
  logic        report_start;
  logic        report_done;
  logic        found;
  logic        fresh_clear;
  logic        sched_start;
  logic        sched_done;
  logic [3:0]  pass_index;
  logic        clr_wr_en;
  logic [7:0]  clr_addr;
  logic        table_writable;
  logic [7:0]  user_count;
  logic        ingest_en;
  logic        fft_en;
  logic        peak_en;
  logic        out_en;
  logic [2:0]  phase;
  logic [3:0]  iteration;
  logic [11:0] frame_number;
  logic [31:0] status;
  logic [31:0] frames;
  logic        evt_frame_done;

  desp_seq dut (.*);

  int errors = 0;

  // +fault expects a clear one cycle short, which the clear check must report
  bit fault;
  initial fault = $test$plusargs("fault");

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // Units answer after a random number of cycles
  bit found_plan [$];
  int searches;
  int hyps_seen [$];
  int passes_run;
  int reports_run;


  initial begin
    fft_done = 1'b0;
    forever begin
      @(posedge clk);
      if (fft_start) begin
        if (!fft_en) begin
          fail("search started with the FFT clock gated");
        end
        searches++;
        hyps_seen.push_back(int'($signed(hyp)));
        fork
          begin
            repeat ($urandom_range(3, 40)) @(posedge clk);
            fft_done <= 1'b1;
            @(posedge clk);
            fft_done <= 1'b0;
          end
        join_none
      end
    end
  end

  initial begin
    detect_done = 1'b0;
    report_done = 1'b0;
    sched_done  = 1'b0;
    forever begin
      @(posedge clk);
      if (detect_start) begin
        if (!peak_en || !fft_en) begin
          fail("detect started with a gated clock");
        end
        fork
          begin
            repeat ($urandom_range(3, 30)) @(posedge clk);
            detect_done <= 1'b1;
            @(posedge clk);
            detect_done <= 1'b0;
          end
        join_none
      end
      if (report_start) begin
        if (!peak_en || !out_en) begin
          fail("report step started with a gated clock");
        end
        reports_run++;
        fork
          begin
            repeat ($urandom_range(1, 20)) @(posedge clk);
            report_done <= 1'b1;
            @(posedge clk);
            report_done <= 1'b0;
          end
        join_none
      end
      if (sched_start) begin
        if (!out_en) begin
          fail("passes started with the output clock gated");
        end
        passes_run++;
        fork
          begin
            repeat ($urandom_range(5, 60)) @(posedge clk);
            sched_done <= 1'b1;
            @(posedge clk);
            sched_done <= 1'b0;
          end
        join_none
      end
    end
  end

  // found follows the plan of the test, one value per iteration
  always @(posedge clk) begin
    if (fresh_clear) begin
      found <= 1'b0;
    end else if (detect_done && found_plan.size() > 0) begin
      found <= found_plan[0];
    end
  end

  always @(posedge clk) begin
    if (report_done && found_plan.size() > 0) begin
      void'(found_plan.pop_front());
    end
  end

  initial begin
    cfg_done = 1'b0;
    forever begin
      @(posedge clk);
      if (cfg_req) begin
        if (ingest_open) begin
          fail("configuration copied while ingest is open");
        end
        fork
          begin
            repeat ($urandom_range(2, 12)) @(posedge clk);
            cfg_done <= 1'b1;
            @(posedge clk);
            cfg_done <= 1'b0;
          end
        join_none
      end
    end
  end

  // Phase rules that hold in every cycle
  int clear_cycles;
  int frame_events;

  always @(posedge clk) begin
    if (rst_n) begin
      if (clr_wr_en) begin
        clear_cycles++;
      end
      if (evt_frame_done) begin
        frame_events++;
      end
      if (table_writable !== (phase == 3'd0 && !clr_wr_en)) begin
        fail("table writable outside the idle phase");
      end
      if (ingest_open && (!ingest_en || phase != 3'd1)) begin
        fail("ingest open without its clock or phase");
      end
      if ((phase == 3'd2 || phase == 3'd3) && !fft_en) begin
        fail("search or detect with the FFT clock gated");
      end
      if ((phase == 3'd3 || phase == 3'd4) && !peak_en) begin
        fail("detect or report with the peak clock gated");
      end
      if ((phase == 3'd4 || phase == 3'd5) && !out_en) begin
        fail("report or pass with the output clock gated");
      end
    end
  end

  task automatic command(input bit start, input bit stop, input bit clear);
    cmd_start <= start;
    cmd_stop  <= stop;
    cmd_clear <= clear;
    @(posedge clk);
    cmd_start <= 1'b0;
    cmd_stop  <= 1'b0;
    cmd_clear <= 1'b0;
  endtask

  task automatic wait_phase(input logic [2:0] code, input int limit);
    int n;
    n = 0;
    while (phase != code && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (phase != code) begin
      fail($sformatf("phase %0d not reached, at %0d", code, phase));
    end
  endtask

  task automatic send_frame();
    repeat (3) @(posedge clk);
    ingest_beat <= 1'b1;
    @(posedge clk);
    ingest_beat <= 1'b0;
    repeat ($urandom_range(5, 30)) @(posedge clk);
    ingest_done <= 1'b1;
    @(posedge clk);
    ingest_done <= 1'b0;
  endtask

  task automatic wait_frame_done(input int limit);
    int n;
    n = 0;
    while (!evt_frame_done && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (!evt_frame_done) begin
      fail("frame never finished");
    end
    @(posedge clk);
  endtask

  initial begin
    int n;
    int expected_searches;
    cmd_start     = 1'b0;
    cmd_stop      = 1'b0;
    cmd_clear     = 1'b0;
    cfg_hyp_count = 5'd3;
    cfg_hyp_first = 8'hFE;
    cfg_max_iter  = 4'd2;
    ingest_beat   = 1'b0;
    ingest_done   = 1'b0;
    framing_error = 1'b0;
    found         = 1'b0;
    pass_index    = 4'd9;
    user_count    = 8'd77;
    clear_cycles  = 0;
    frame_events  = 0;
    searches      = 0;
    passes_run    = 0;
    reports_run   = 0;
    repeat (13) @(posedge clk);
    // Reset leaves between edges, so that no sampling races it
    #2;
    rst_n = 1'b1;

    // Table clear after reset, every word once, then idle
    // Sampled on the falling edge, away from the registers' updates
    @(negedge clk);
    n = 0;
    while (!(clr_wr_en && clr_addr == 8'd0) && n < 10) begin
      @(negedge clk);
      n++;
    end
    for (int a = 0; a < 256; a++) begin
      if (!clr_wr_en || clr_addr != 8'(a)) begin
        fail($sformatf("clear word %0d missing", a));
      end
      @(negedge clk);
    end
    @(posedge clk);
    if (clr_wr_en || phase != 3'd0 || !table_writable) begin
      fail("not idle after the clear");
    end
    if (clear_cycles != (fault ? 255 : 256)) begin
      fail($sformatf("clear took %0d cycles", clear_cycles));
    end
    repeat (3) @(posedge clk);
    if (status != {12'd0, 4'd9, 4'd0, 8'd77, 1'b0, 3'd0}) begin
      fail($sformatf("STATUS %h after reset", status));
    end

    // Clear command in idle, ignored while running
    command(1'b0, 1'b0, 1'b1);
    repeat (300) @(posedge clk);
    if (clear_cycles != 512) begin
      fail($sformatf("clear command gave %0d clear cycles", clear_cycles - 256));
    end

    // Start, then stop before the first sample: ingest closes at once
    command(1'b1, 1'b0, 1'b0);
    wait_phase(3'd1, 5);
    repeat (2) @(posedge clk);
    if (!status[3]) begin
      fail("running bit not set");
    end
    command(1'b0, 1'b1, 1'b0);
    repeat (2) @(posedge clk);
    if (phase != 3'd0 || ingest_open) begin
      fail("stop did not close an ingest that had no sample");
    end

    // Stop after the first sample lets the frame finish, then idles
    found_plan = '{1'b0};
    command(1'b1, 1'b0, 1'b0);
    wait_phase(3'd1, 5);
    ingest_beat <= 1'b1;
    @(posedge clk);
    ingest_beat <= 1'b0;
    repeat (3) @(posedge clk);
    command(1'b0, 1'b1, 1'b0);
    repeat (5) @(posedge clk);
    if (phase != 3'd1) begin
      fail("stop closed an ingest that had its first sample");
    end
    ingest_done <= 1'b1;
    @(posedge clk);
    ingest_done <= 1'b0;
    wait_frame_done(20000);
    repeat (3) @(posedge clk);
    if (phase != 3'd0 || frames[15:0] != 16'd1) begin
      fail("stopped frame did not finish into idle");
    end
    searches    = 0;
    passes_run  = 0;
    reports_run = 0;

    // One frame: users in the first iteration, none in the second
    found_plan = '{1'b1, 1'b0};
    hyps_seen.delete();
    command(1'b1, 1'b0, 1'b0);
    wait_phase(3'd1, 5);
    command(1'b0, 1'b0, 1'b1);
    send_frame();
    wait_frame_done(20000);
    if (clear_cycles != 512) begin
      fail("clear taken outside the idle phase");
    end
    if (searches != 6 || passes_run != 1 || reports_run != 2) begin
      fail($sformatf("%0d searches, %0d pass runs, %0d reports", searches, passes_run, reports_run));
    end
    foreach (hyps_seen[i]) begin
      if (hyps_seen[i] != -2 + (i % 3)) begin
        fail($sformatf("search %0d on hypothesis %0d", i, hyps_seen[i]));
      end
    end
    repeat (3) @(posedge clk);
    if (frames != 32'd2 || frame_number != 12'd2 || frame_events != 2) begin
      fail($sformatf("FRAMES %h after one frame", frames));
    end
    if (phase != 3'd1) begin
      fail("ingest not reopened while running");
    end

    // Second frame with stop in the middle: it finishes, then idles
    found_plan = '{1'b1, 1'b1};
    searches   = 0;
    passes_run = 0;
    send_frame();
    wait_phase(3'd2, 100);
    command(1'b1, 1'b1, 1'b1);
    wait_frame_done(20000);
    if (passes_run != 2 || searches != 6) begin
      fail($sformatf("max_iter frame: %0d pass runs, %0d searches", passes_run, searches));
    end
    repeat (3) @(posedge clk);
    if (phase != 3'd0 || status[3] || frames[15:0] != 16'd3) begin
      fail("stop did not idle the core after the frame");
    end

    // Framing errors are counted, and one frame with nobody found
    framing_error <= 1'b1;
    @(posedge clk);
    framing_error <= 1'b0;
    @(posedge clk);
    framing_error <= 1'b1;
    @(posedge clk);
    framing_error <= 1'b0;
    found_plan    = '{1'b0};
    cfg_hyp_count = 5'd1;
    cfg_max_iter  = 4'd1;
    searches      = 0;
    passes_run    = 0;
    command(1'b1, 1'b0, 1'b0);
    wait_phase(3'd1, 5);
    send_frame();
    wait_frame_done(20000);
    if (searches != 1 || passes_run != 0) begin
      fail("frame without users ran passes");
    end
    repeat (3) @(posedge clk);
    if (frames != {16'd2, 16'd4}) begin
      fail($sformatf("FRAMES %h", frames));
    end
    command(1'b0, 1'b1, 1'b0);
    repeat (10) @(posedge clk);
    if (phase != 3'd0) begin
      fail("stop did not close the reopened ingest");
    end

    // Gated units close after their phases
    repeat (10) @(posedge clk);
    if (ingest_en || fft_en || peak_en || out_en) begin
      fail("a unit clock is still enabled in idle");
    end

    if (errors == 0) begin
      $display("seq_tb PASS");
    end else begin
      $error("seq_tb FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("seq_tb FAIL (watchdog)");
    $finish;
  end

endmodule
