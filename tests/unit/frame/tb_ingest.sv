// West port: reset, packing, done and both framing errors
module tb_ingest;

  logic clk = 1'b0;
  logic rst_n;
  int   cycle = 0;
  int   errors = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic        open;
  logic [15:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic        wr_en;
  logic [2:0]  wr_bank;
  logic [8:0]  wr_word;
  logic [31:0] wr_data;
  logic        done;
  logic        framing_error;

  desp_ingest dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .open          (open),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .wr_en         (wr_en),
    .wr_bank       (wr_bank),
    .wr_word       (wr_word),
    .wr_data       (wr_data),
    .done          (done),
    .framing_error (framing_error)
  );

  string fault;
  int    random_state;

  function automatic int next_random(int range);
    random_state = random_state * 1103515245 + 12345;
    return ((random_state >>> 8) & 32'h7FFFFF) % range;
  endfunction

  // Reference of the framing rules, fed with every transfer
  int          model_index = 0;
  bit          model_discarding = 0;
  logic [15:0] model_first;
  bit          want_write;
  logic [31:0] want_data;
  int          want_word_index;
  bit          want_done;
  bit          want_error;
  bit          pending_write;
  logic [31:0] pending_data;
  int          pending_word_index;
  bit          pending_done;
  bit          pending_error;
  bit          frame_complete;
  int          writes_seen = 0;
  int          done_seen = 0;
  int          errors_seen = 0;

  always @(posedge clk) begin
    bit moved;
    // A beat that ready lets through after the phase closed is ignored
    moved = rst_n && s_axis_tvalid && s_axis_tready && open;

    // Outputs of the transfer at the previous edge
    if (rst_n) begin
      if (wr_en !== want_write) begin
        $error("cycle %0d: wr_en %0b, expected %0b", cycle, wr_en, want_write);
        errors++;
      end else if (want_write && (wr_data !== want_data || {wr_word, wr_bank} !== 12'(want_word_index))) begin
        $error("cycle %0d: write %0d/%0d %h, expected pair %0d %h", cycle, wr_word, wr_bank, wr_data,
               want_word_index, want_data);
        errors++;
      end
      if (done !== want_done || framing_error !== want_error) begin
        $error("cycle %0d: done %0b error %0b, expected %0b %0b", cycle, done, framing_error, want_done, want_error);
        errors++;
      end
      if (frame_complete && s_axis_tready) begin
        $error("cycle %0d: ready after the frame was complete", cycle);
        errors++;
      end
      if (wr_en) writes_seen++;
      if (done) done_seen++;
      if (framing_error) errors_seen++;
    end

    // Outputs follow a transfer by two edges: pin registers, then the write
    want_write      = pending_write;
    want_data       = pending_data;
    want_word_index = pending_word_index;
    want_done       = pending_done;
    want_error      = pending_error;
    pending_write = 0;
    pending_done  = 0;
    pending_error = 0;
    if (moved) begin
      if (model_discarding) begin
        if (s_axis_tlast) begin
          model_discarding = 0;
          model_index = 0;
        end
      end else begin
        if (model_index % 2 == 0) begin
          model_first = s_axis_tdata;
        end else begin
          pending_write = 1;
          pending_data = {s_axis_tdata, model_first};
          pending_word_index = model_index / 2;
        end
        if (model_index == 8191) begin
          if (s_axis_tlast) begin
            pending_done = 1;
            frame_complete = 1;
          end else begin
            pending_error = 1;
            model_discarding = 1;
          end
          model_index = 0;
        end else if (s_axis_tlast) begin
          pending_error = 1;
          model_index = 0;
        end else begin
          model_index++;
        end
      end
    end
    if (fault == "corrupt_expect" && moved && model_index == 78) pending_data = ~pending_data;
  end

  // Ready is low after every edge that sees reset, so also in the first
  // cycle after reset ends
  logic reset_before = 1'b0;

  always @(posedge clk) begin
    if (reset_before && s_axis_tready !== 1'b0) begin
      $error("cycle %0d: ready during reset or the cycle after", cycle);
      errors++;
    end
    reset_before <= !rst_n;
  end

  // Stream of beats with tlast at the given count
  task automatic send(input int beats, input int last_at);
    int sent;
    sent = 0;
    while (sent < beats) begin
      bit moved;
      @(posedge clk);
      moved = s_axis_tvalid && s_axis_tready;
      #1;
      if (moved) sent++;
      if (!s_axis_tvalid || moved) begin
        if (sent < beats && next_random(4) != 0) begin
          s_axis_tvalid = 1'b1;
          s_axis_tdata  = 16'(next_random(65536));
          s_axis_tlast  = (sent == last_at);
        end else begin
          s_axis_tvalid = 1'b0;
          s_axis_tlast  = 1'b0;
        end
      end
    end
    s_axis_tvalid = 1'b0;
  endtask

  // Close and reopen the phase after a complete frame, with a beat waiting
  task automatic reopen();
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = 16'h1234;
    s_axis_tlast  = 1'b0;
    repeat (6) @(posedge clk);
    #1;
    s_axis_tvalid = 1'b0;
    open = 1'b0;
    frame_complete = 0;
    repeat (3) @(posedge clk);
    #1;
    open = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    if (!$value$plusargs("seed=%d", random_state)) random_state = 1;
    frame_complete = 0;
    want_write = 0;
    want_done = 0;
    want_error = 0;
    pending_write = 0;
    pending_done = 0;
    pending_error = 0;
    rst_n = 1'b0;
    open = 1'b1;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    repeat (13) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Good frame
    send(8192, 8191);
    reopen();

    // tlast early, then a good frame from sample 0
    send(101, 100);
    send(8192, 8191);
    reopen();

    // tlast missing on sample 8,191, beats discarded up to the next tlast
    send(8192 + 40, 8191 + 40);
    send(8192, 8191);
    reopen();

    // Closed before the first sample, with a beat that ready still takes
    repeat (5) @(posedge clk);
    #1;
    open = 1'b0;
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = 16'hBEEF;
    s_axis_tlast  = 1'b1;
    @(posedge clk);
    #1;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    open = 1'b1;
    send(8192, 8191);
    reopen();

    // Reset in mid-frame, then a good frame
    send(3000, -1);
    #1;
    rst_n = 1'b0;
    model_index = 0;
    model_discarding = 0;
    repeat (13) @(posedge clk);
    #1;
    rst_n = 1'b1;
    send(8192, 8191);
    repeat (4) @(posedge clk);

    if (done_seen != 5 || errors_seen != 2) begin
      $error("done %0d times and framing errors %0d times, expected 5 and 2", done_seen, errors_seen);
      errors++;
    end
    $display("writes %0d, done %0d, framing errors %0d", writes_seen, done_seen, errors_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2_000_000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
