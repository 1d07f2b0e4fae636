// Detect and report on small accumulator patterns, with the user table and AHB reads beside them
module peak_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic         detect_start;
  logic         detect_done;
  logic         report_start;
  logic         report_done;
  logic [7:0]   hyp;
  logic [7:0]   threshold;
  logic [3:0]   iteration;
  logic [11:0]  frame_number;
  logic         acc_rd_en;
  logic [10:0]  acc_rd_bin;
  logic [31:0]  acc_rd_data;
  logic         acc_wr_en;
  logic [10:0]  acc_wr_bin;
  logic [31:0]  acc_wr_data;
  logic         peak_rd_en;
  logic         peak_wr_en;
  logic [7:0]   peak_addr;
  logic [31:0]  peak_wdata;
  logic         peak_fresh;
  logic [31:0]  eng_rd_data;
  logic [127:0] fresh;
  logic         rpt_valid;
  logic [63:0]  rpt_data;
  logic         rpt_last;
  logic         rpt_ready;
  logic         evt_table_full;
  logic [15:0]  peak_drops;
  logic         fresh_clear;
  logic [7:0]   user_count;
  logic         writable;
  logic         tbl_req;
  logic [7:0]   tbl_addr;
  logic         tbl_write;
  logic [31:0]  tbl_wdata;
  logic         tbl_ack;
  logic [31:0]  tbl_rdata;

  desp_peak u_peak (
    .clk            (clk),
    .rst_n          (rst_n),
    .detect_start   (detect_start),
    .detect_done    (detect_done),
    .report_start   (report_start),
    .report_done    (report_done),
    .hyp            (hyp),
    .threshold      (threshold),
    .iteration      (iteration),
    .frame_number   (frame_number),
    .acc_rd_en      (acc_rd_en),
    .acc_rd_bin     (acc_rd_bin),
    .acc_rd_data    (acc_rd_data),
    .acc_wr_en      (acc_wr_en),
    .acc_wr_bin     (acc_wr_bin),
    .acc_wr_data    (acc_wr_data),
    .tbl_rd_en      (peak_rd_en),
    .tbl_wr_en      (peak_wr_en),
    .tbl_addr       (peak_addr),
    .tbl_wdata      (peak_wdata),
    .tbl_fresh      (peak_fresh),
    .tbl_rd_data    (eng_rd_data),
    .fresh          (fresh),
    .rpt_valid      (rpt_valid),
    .rpt_data       (rpt_data),
    .rpt_last       (rpt_last),
    .rpt_ready      (rpt_ready),
    .evt_table_full (evt_table_full),
    .peak_drops     (peak_drops)
  );

  desp_users u_users (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .clr_wr_en   (1'b0),
    .clr_addr    (8'd0),
    .peak_rd_en  (peak_rd_en),
    .peak_wr_en  (peak_wr_en),
    .peak_addr   (peak_addr),
    .peak_wdata  (peak_wdata),
    .peak_fresh  (peak_fresh),
    .sched_rd_en (1'b0),
    .sched_wr_en (1'b0),
    .sched_addr  (8'd0),
    .sched_mask  (4'd0),
    .sched_wdata (32'd0),
    .eng_rd_data (eng_rd_data),
    .fresh_clear (fresh_clear),
    .fresh       (fresh),
    .user_count  (user_count),
    .writable    (writable),
    .tbl_req     (tbl_req),
    .tbl_addr    (tbl_addr),
    .tbl_write   (tbl_write),
    .tbl_wdata   (tbl_wdata),
    .tbl_ack     (tbl_ack),
    .tbl_rdata   (tbl_rdata)
  );

  // Accumulator behind the FFT engine, two cycles of read latency; bin 1,024
  // is the engine's extra register
  logic [31:0] acc [1025];
  logic [31:0] acc_stage;
  int          acc_clash = 0;

  always @(posedge clk) begin
    if (acc_rd_en) begin
      acc_stage <= acc[acc_rd_bin];
    end
    acc_rd_data <= acc_stage;
    if (acc_wr_en) begin
      acc[acc_wr_bin] <= acc_wr_data;
      if (acc_rd_en && acc_rd_bin == acc_wr_bin) begin
        acc_clash++;
      end
    end
  end

  int errors = 0;

  // +fault changes one reference word, which the table check must report
  bit fault;
  initial fault = $test$plusargs("fault");

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // Reference table and detect rule
  logic [31:0] ref_word [256];
  bit          ref_fresh [128];
  int          ref_drops;
  int          ref_full_events;

  function automatic logic [31:0] acc_value(input int k);
    return (k < 0 || k > 1024) ? 32'd0 : acc[k];
  endfunction

  task automatic reference_detect(input logic [7:0] h, input logic [7:0] thr);
    longint sum;
    longint mean;
    longint level;
    sum = 0;
    for (int k = 0; k < 1024; k++) begin
      sum += acc[k];
    end
    mean  = sum >> 10;
    level = (mean * thr) >> 4;
    for (int k = 0; k < 1025; k++) begin
      longint v;
      int p;
      int amp;
      int match;
      int free_entry;
      v = acc_value(k);
      if (!(v >= level && v > acc_value(k - 1) && v >= acc_value(k + 1))) begin
        continue;
      end
      p     = (acc_value(k - 1) > acc_value(k + 1)) ? k - 1 : k;
      p     = (p > 1023) ? 1023 : p;
      amp   = (v > 65535) ? 65535 : int'(v);
      match = -1;
      free_entry = -1;
      for (int u = 0; u < 128; u++) begin
        int entry_phase;
        entry_phase = int'(ref_word[2*u][9:0]);
        if (ref_word[2*u][13:12] != 2'd0 && (p - entry_phase <= 1) && (entry_phase - p <= 1)) begin
          match = u;
          break;
        end
        if (ref_word[2*u][13:12] == 2'd0 && free_entry < 0) begin
          free_entry = u;
        end
      end
      if (match < 0 && free_entry < 0) begin
        ref_drops++;
        ref_full_events++;
      end else if (match < 0 || (ref_fresh[match] && ref_word[2*match][13:12] == 2'd1 &&
                                 int'(ref_word[2*match][31:16]) < amp)) begin
        int u;
        u = (match < 0) ? free_entry : match;
        ref_word[2*u]     = {16'(amp), 2'b00, 2'd1, 2'b00, 10'(p)};
        ref_word[2*u + 1] = {h, {2{h[7]}}, h, 14'd0};
        ref_fresh[u]      = 1'b1;
      end
    end
  endtask

  // AHB side: held request, acknowledge pulse
  task automatic host_access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                             output logic [31:0] result);
    tbl_req   <= 1'b1;
    tbl_write <= write;
    tbl_addr  <= addr;
    tbl_wdata <= data;
    @(posedge clk);
    while (!tbl_ack) begin
      @(posedge clk);
    end
    result = tbl_rdata;
    tbl_req <= 1'b0;
    @(posedge clk);
  endtask

  // Shadow of every write at the memory, for the reads beside detect
  logic [31:0] shadow [256];
  int          shadow_changes [256];

  always @(posedge clk) begin
    if (u_users.mem_wr_en) begin
      for (int b = 0; b < 4; b++) begin
        if (u_users.mem_wr_mask[b]) begin
          shadow[u_users.mem_wr_addr][8*b +: 8] = u_users.mem_wr_data[8*b +: 8];
        end
      end
      shadow_changes[u_users.mem_wr_addr]++;
    end
  end

  bit host_reading = 1'b0;
  int host_reads = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (host_reading) begin
        logic [7:0]  addr;
        logic [31:0] earlier;
        logic [31:0] result;
        int          changes;
        addr    = 8'($urandom_range(0, 255));
        earlier  = shadow[addr];
        changes = shadow_changes[addr];
        host_access(1'b0, addr, 32'd0, result);
        host_reads++;
        if (result != earlier && result != shadow[addr]) begin
          fail($sformatf("AHB read of word %0d gave %h, neither %h nor %h", addr, result, earlier, shadow[addr]));
        end
        if (shadow_changes[addr] - changes > 1) begin
          $display("note: word %0d written twice during one read", addr);
        end
      end
    end
  end

  // Reports, with the report FIFO sometimes full
  logic [63:0] reports [$];
  bit          report_lasts [$];

  always @(posedge clk) begin
    if (rpt_valid && rpt_ready) begin
      reports.push_back(rpt_data);
      report_lasts.push_back(rpt_last);
    end
    rpt_ready <= ($urandom_range(0, 3) != 0);
  end

  int full_events = 0;

  always @(posedge clk) begin
    if (evt_table_full) begin
      full_events++;
    end
  end

  task automatic run_detect(input logic [7:0] h, input logic [7:0] thr);
    int timeout;
    hyp       <= h;
    threshold <= thr;
    @(posedge clk);
    reference_detect(h, thr);
    if (fault) begin
      ref_word[0] ^= 32'h1;
    end
    detect_start <= 1'b1;
    @(posedge clk);
    detect_start <= 1'b0;
    timeout = 0;
    while (!detect_done && timeout < 2000000) begin
      @(posedge clk);
      timeout++;
    end
    if (!detect_done) begin
      fail("detect never finished");
    end
    for (int k = 0; k < 1025; k++) begin
      if (acc[k] != 32'd0) begin
        fail($sformatf("bin %0d not cleared", k));
        break;
      end
    end
  endtask

  task automatic check_table(input string when);
    for (int a = 0; a < 256; a++) begin
      if (shadow[a] != ref_word[a]) begin
        fail($sformatf("%s: word %0d is %h, expected %h", when, a, shadow[a], ref_word[a]));
      end
    end
    for (int u = 0; u < 128; u++) begin
      if (fresh[u] != ref_fresh[u]) begin
        fail($sformatf("%s: entry %0d fresh %b", when, u, fresh[u]));
      end
    end
    if (int'(peak_drops) != ref_drops || full_events != ref_full_events) begin
      fail($sformatf("%s: drops %0d, events %0d, expected %0d", when, peak_drops, full_events, ref_drops));
    end
  endtask

  task automatic run_report(input logic [3:0] iter, input logic [11:0] frame);
    int expected [$];
    int timeout;
    iteration    <= iter;
    frame_number <= frame;
    reports.delete();
    report_lasts.delete();
    @(posedge clk);
    report_start <= 1'b1;
    @(posedge clk);
    report_start <= 1'b0;
    timeout = 0;
    while (!report_done && timeout < 100000) begin
      @(posedge clk);
      timeout++;
    end
    if (!report_done) begin
      fail("report step never finished");
    end
    for (int u = 0; u < 128; u++) begin
      if (ref_fresh[u]) begin
        expected.push_back(u);
      end
    end
    if (reports.size() != expected.size()) begin
      fail($sformatf("%0d reports, expected %0d", reports.size(), expected.size()));
    end else begin
      foreach (expected[n]) begin
        int u;
        logic [63:0] want;
        u = expected[n];
        want = {frame, iter, 1'b0, 7'(u), ref_word[2*u + 1][31:24], ref_word[2*u][31:16], 6'd0,
                ref_word[2*u][9:0]};
        if (reports[n] != want) begin
          fail($sformatf("report %0d is %h, expected %h", n, reports[n], want));
        end
        if (report_lasts[n] != (n == expected.size() - 1)) begin
          fail($sformatf("report %0d tlast %b", n, report_lasts[n]));
        end
      end
    end
  endtask

  task automatic clear_fresh();
    fresh_clear <= 1'b1;
    @(posedge clk);
    fresh_clear <= 1'b0;
    @(posedge clk);
    for (int u = 0; u < 128; u++) begin
      ref_fresh[u] = 1'b0;
    end
  endtask

  task automatic preload(input int u, input logic [1:0] state, input int phase, input int amp);
    logic [31:0] result;
    ref_word[2*u]     = {16'(amp), 2'b00, state, 2'b00, 10'(phase)};
    ref_word[2*u + 1] = 32'h0100_4000 * u;
    host_access(1'b1, 8'(2*u), ref_word[2*u], result);
    host_access(1'b1, 8'(2*u + 1), ref_word[2*u + 1], result);
  endtask

  task automatic place_peak(input int k, input int height, input int left, input int right);
    acc[k] = height;
    if (k > 0) begin
      acc[k - 1] = left;
    end
    if (k < 1024) begin
      acc[k + 1] = right;
    end
  endtask

  task automatic flat_floor(input int level);
    for (int k = 0; k < 1025; k++) begin
      acc[k] = level + ((k * 7) % 5);
    end
  endtask

  initial begin
    logic [31:0] result;
    detect_start = 1'b0;
    report_start = 1'b0;
    fresh_clear  = 1'b0;
    hyp          = 8'd0;
    threshold    = 8'h60;
    iteration    = 4'd0;
    frame_number = 12'd0;
    tbl_req      = 1'b0;
    tbl_write    = 1'b0;
    tbl_addr     = 8'd0;
    tbl_wdata    = 32'd0;
    writable     = 1'b1;
    ref_drops       = 0;
    ref_full_events = 0;
    for (int a = 0; a < 256; a++) begin
      shadow[a]         = 32'hxxxx_xxxx;
      shadow_changes[a] = 0;
      ref_word[a]       = 32'd0;
    end
    for (int u = 0; u < 128; u++) begin
      ref_fresh[u] = 1'b0;
    end
    repeat (4) @(posedge clk);
    // Reset leaves between edges, so that no sampling races it
    #2;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // Empty table, then entries of earlier frames
    for (int a = 0; a < 256; a++) begin
      host_access(1'b1, 8'(a), 32'd0, result);
    end
    preload(3, 2'd3, 500, 900);
    preload(4, 2'd2, 700, 900);
    preload(9, 2'd3, 2, 40);
    if (user_count != 8'd3) begin
      fail($sformatf("user count %0d after preload, expected 3", user_count));
    end

    // A write outside the idle phase is acknowledged and dropped
    writable <= 1'b0;
    host_access(1'b1, 8'd20, 32'hFFFF_FFFF, result);
    writable <= 1'b1;
    host_access(1'b0, 8'd20, 32'd0, result);
    if (result != 32'd0) begin
      fail("write outside the idle phase changed the table");
    end

    // A lone peak in bin 1,024, whose phase is limited to 1,023
    clear_fresh();
    flat_floor(0);
    acc[1023] = 0;
    acc[1024] = 20000;
    run_detect(8'hFD, 8'hF0);
    repeat (20) @(posedge clk);
    check_table("bin 1,024");
    if (shadow[0][13:12] != 2'd1 || shadow[0][9:0] != 10'd1023) begin
      fail("lone peak in bin 1,024 not entered at phase 1,023");
    end

    // Hypothesis -2: pair rule both ways, edges, a plateau, duplicates
    flat_floor(1000);
    place_peak(0, 45000, 0, 10000);
    place_peak(100, 40000, 15000, 10000);
    place_peak(200, 40000, 10000, 15000);
    place_peak(501, 35000, 2500, 3000);
    place_peak(700, 35000, 2500, 3000);
    acc[300] = 30000;
    acc[301] = 30000;
    acc[1022] = 20000;
    acc[1023] = 25000;
    acc[1024] = 30000;
    place_peak(600, 600, 500, 500);
    place_peak(400, 40000, 10000, 5000);
    // A bin equal to its left neighbour is no peak, even two chips from one
    acc[447] = 35000;
    acc[448] = 40000;
    acc[449] = 30000;
    acc[450] = 30000;
    acc[451] = 50;
    host_reading = 1'b1;
    run_detect(8'hFE, 8'h60);
    host_reading = 1'b0;
    repeat (20) @(posedge clk);
    check_table("first hypothesis");

    // Hypothesis -1: stronger at 100 and 1022, weaker at 200
    flat_floor(1000);
    place_peak(101, 60000, 45000, 5000);
    place_peak(201, 20000, 5000, 15000);
    place_peak(1022, 45000, 10000, 15000);
    place_peak(800, 5000000, 500, 500);
    // An equal amplitude does not replace
    place_peak(400, 40000, 5000, 10000);
    run_detect(8'hFF, 8'h60);
    repeat (20) @(posedge clk);
    check_table("second hypothesis");

    // Amplitude saturates
    flat_floor(0);
    place_peak(900, 32'hFFFF_FFF0, 0, 0);
    run_detect(8'd0, 8'h10);
    repeat (20) @(posedge clk);
    check_table("saturated amplitude");

    run_report(4'd2, 12'd345);

    // Random patterns over several hypotheses
    for (int round = 0; round < 6; round++) begin
      clear_fresh();
      for (int h = 0; h < 3; h++) begin
        for (int k = 0; k < 1025; k++) begin
          acc[k] = $urandom_range(0, 3000);
        end
        for (int n = 0; n < 12; n++) begin
          acc[$urandom_range(0, 1024)] = $urandom_range(5000, 200000);
        end
        host_reading = (round % 2 == 1);
        run_detect(8'(h + round), 8'($urandom_range(16, 160)));
        host_reading = 1'b0;
        repeat (20) @(posedge clk);
        check_table($sformatf("round %0d hypothesis %0d", round, h));
      end
      run_report(4'(round), 12'(round * 100));
    end

    // Table full: drops, events, and no entry overwritten
    clear_fresh();
    for (int u = 0; u < 128; u++) begin
      if (u != 17 && u != 90 && ref_word[2*u][13:12] == 2'd0) begin
        preload(u, 2'd2, 10 + 8 * (u % 120), 5);
      end
    end
    flat_floor(0);
    for (int n = 0; n < 6; n++) begin
      place_peak(64 + 160 * n + 3, 100000 + n, 0, 0);
    end
    run_detect(8'd5, 8'h20);
    repeat (20) @(posedge clk);
    check_table("full table");
    if (user_count != 8'd128) begin
      fail($sformatf("user count %0d with a full table", user_count));
    end
    run_report(4'd1, 12'd7);

    if (acc_clash != 0) begin
      fail("accumulator read and write of one bin in a cycle");
    end
    if (ref_full_events == 0 || host_reads < 20) begin
      fail("test did not reach a full table or the AHB reads");
    end

    if (errors == 0) begin
      $display("peak_tb PASS (%0d drops, %0d AHB reads beside detect)", ref_drops, host_reads);
    end else begin
      $error("peak_tb FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
