// Ingest and frame buffer: load, search reads, and lane passes at schedule-legal starts
module tb_frame;

  localparam int LANES  = 5;
  localparam int OFFSET = 2;

  logic clk = 1'b0;
  logic rst_n;
  int   cycle = 0;
  int   errors = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Stimulus and checker state
  logic [2:0]           mode;
  logic                 open;
  logic [15:0]          s_axis_tdata;
  logic                 s_axis_tvalid;
  logic                 s_axis_tready;
  logic                 s_axis_tlast;
  logic                 ing_wr_en;
  logic [2:0]           ing_wr_bank;
  logic [8:0]           ing_wr_word;
  logic [31:0]          ing_wr_data;
  logic                 ing_done;
  logic                 ing_framing_error;
  logic                 fft_rd_en;
  logic [2:0]           fft_rd_bank;
  logic [8:0]           fft_rd_word;
  logic [31:0]          fft_rd_data;
  logic                 pass_start;
  logic [LANES-1:0]     lane_active;
  logic [LANES-1:0]     lane_write;
  logic [8*LANES-1:0]   lane_start;
  logic [13*LANES-1:0]  lane_phase;
  logic [LANES-1:0]     smp_valid;
  logic [16*LANES-1:0]  smp_data;
  logic [LANES-1:0]     res_valid;
  logic [16*LANES-1:0]  res_data;
  logic                 pass_done;

  desp_ingest u_ingest (
    .clk           (clk),
    .rst_n         (rst_n),
    .open          (open),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .wr_en         (ing_wr_en),
    .wr_bank       (ing_wr_bank),
    .wr_word       (ing_wr_word),
    .wr_data       (ing_wr_data),
    .done          (ing_done),
    .framing_error (ing_framing_error)
  );

  desp_frame #(.LANES(LANES)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .mode        (mode),
    .ing_wr_en   (ing_wr_en),
    .ing_wr_bank (ing_wr_bank),
    .ing_wr_word (ing_wr_word),
    .ing_wr_data (ing_wr_data),
    .fft_rd_en   (fft_rd_en),
    .fft_rd_bank (fft_rd_bank),
    .fft_rd_word (fft_rd_word),
    .fft_rd_data (fft_rd_data),
    .pass_start  (pass_start),
    .lane_active (lane_active),
    .lane_write  (lane_write),
    .lane_start  (lane_start),
    .lane_phase  (lane_phase),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .pass_done   (pass_done)
  );

  // Macro pins
  logic [7:0]  pin_read;
  logic [8:0]  pin_read_addr  [8];
  logic [7:0]  pin_write;
  logic [8:0]  pin_write_addr [8];
  logic [3:0]  pin_write_mask [8];
  logic [31:0] pin_write_data [8];

  for (genvar b = 0; b < 8; b++) begin : g_pins
    assign pin_read[b]       = ~dut.g_bank[b].u_bank.u_sram.u_macro.csb1;
    assign pin_read_addr[b]  = dut.g_bank[b].u_bank.u_sram.u_macro.addr1;
    assign pin_write[b]      = ~dut.g_bank[b].u_bank.u_sram.u_macro.csb0;
    assign pin_write_addr[b] = dut.g_bank[b].u_bank.u_sram.u_macro.addr0;
    assign pin_write_mask[b] = dut.g_bank[b].u_bank.u_sram.u_macro.wmask0;
    assign pin_write_data[b] = dut.g_bank[b].u_bank.u_sram.u_macro.din0;
  end

  // Options
  string fault;
  int    seed;
  int    random_state;

  function automatic int next_random(int range);
    random_state = random_state * 1103515245 + 12345;
    return ((random_state >>> 8) & 32'h7FFFFF) % range;
  endfunction

  function automatic logic [15:0] residual(int lane, logic [15:0] sample);
    return {sample[15:8] ^ 8'(37 * lane + 1), sample[7:0] + 8'(lane + 1)};
  endfunction

  // Expected frame
  logic [15:0] expect_mem [8192];

  // Lane stubs: input register at edge 3, residual register at edge 4
  logic [LANES-1:0]    stub_valid;
  logic [16*LANES-1:0] stub_data;
  logic [LANES-1:0]    stub_late_valid;
  logic [16*LANES-1:0] stub_late_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      stub_valid      <= '0;
      stub_late_valid <= '0;
      res_valid       <= '0;
    end else begin
      stub_valid      <= smp_valid;
      stub_data       <= smp_data;
      stub_late_valid <= stub_valid;
      stub_late_data  <= stub_data;
      if (fault == "late_residual") begin
        res_valid <= stub_late_valid;
        for (int k = 0; k < LANES; k++) begin
          res_data[16*k +: 16] <= residual(k, stub_late_data[16*k +: 16]);
        end
      end else begin
        res_valid <= stub_valid;
        for (int k = 0; k < LANES; k++) begin
          res_data[16*k +: 16] <= residual(k, stub_data[16*k +: 16]);
        end
      end
    end
  end

  // Pass plan
  int          base;
  int          start_cycle [LANES];
  int          phase       [LANES];
  bit          active      [LANES];
  bit          writes      [LANES];
  logic [15:0] read_value  [LANES][8192];
  int          read_cycle  [LANES][8192];
  int          lane_reads  [LANES];
  int          first_read  [LANES];
  int          last_read   [LANES];
  int          smp_count   [LANES];
  int          pass_end;
  bit          pass_checking;
  bit          pass_owned;
  bit          idle_checking;
  int          writeback_max;
  int          writeback_min;
  int          lane_pass_max;
  int          done_seen;

  function automatic int ring_distance(int a, int b);
    int d;
    d = (a - b + 8192) % 8192;
    return (d < 8192 - d) ? d : 8192 - d;
  endfunction

  // Schedule rules 1 to 3, smallest start in index order
  task automatic plan_starts();
    int e [LANES];
    for (int k = 0; k < LANES; k++) begin
      bit found = 0;
      for (int s = 0; s < 256 && !found; s++) begin
        int  candidate = (s - phase[k] + 8192) % 8192;
        bit  legal = (candidate % 2 == 0);
        for (int j = 0; j < k; j++) begin
          if (!active[j]) continue;
          if (((candidate / 2) % 8) == ((e[j] / 2) % 8)) legal = 0;
          if (ring_distance(candidate, e[j]) < 8) legal = 0;
          if (s == start_cycle[j]) legal = 0;
        end
        if (legal) begin
          found = 1;
          start_cycle[k] = s;
          e[k] = candidate;
        end
      end
      if (!found) begin
        $error("no legal start for lane %0d", k);
        errors++;
      end
    end

    // Deliberate violations for the error-injection runs
    if (fault == "bank_conflict") begin
      start_cycle[1] = (start_cycle[0] + 1) % 256;
      phase[1] = (start_cycle[1] - e[0] - 16 + 16384) % 8192;
    end
    if (fault == "word_conflict") begin
      start_cycle[1] = (start_cycle[0] + 1) % 256;
      phase[1] = (start_cycle[1] - e[0] - 6 + 16384) % 8192;
    end
  endtask

  // Pin checks for one cycle of a pass
  always @(posedge clk) begin
    if (pass_checking) begin
      bit [7:0]    want_read;
      bit [7:0]    want_write;
      logic [8:0]  want_read_addr [8];
      logic [8:0]  want_write_addr [8];
      logic [3:0]  want_write_mask [8];
      logic [15:0] want_write_half [8];
      int          want_lane [8];
      int          want_index [8];
      want_read  = '0;
      want_write = '0;

      for (int k = 0; k < LANES; k++) begin
        int r;
        int n;
        if (!active[k] || !pass_owned) continue;
        r = cycle - base - start_cycle[k] - OFFSET;
        if (r >= 0 && r < 8192) begin
          n = (phase[k] + r) % 8192;
          want_read[(n >> 1) % 8] = 1;
          want_read_addr[(n >> 1) % 8] = 9'(n >> 4);
          read_value[k][r] = expect_mem[n];
          read_cycle[k][r] = cycle;
        end
        r = r - 6;
        if (writes[k] && r >= 0 && r < 8192) begin
          n = (phase[k] + r) % 8192;
          want_write[(n >> 1) % 8] = 1;
          want_write_addr[(n >> 1) % 8] = 9'(n >> 4);
          want_write_mask[(n >> 1) % 8] = (n % 2) ? 4'b1100 : 4'b0011;
          want_write_half[(n >> 1) % 8] = residual(k, read_value[k][r]);
          want_lane[(n >> 1) % 8] = k;
          want_index[(n >> 1) % 8] = r;
        end
      end

      for (int b = 0; b < 8; b++) begin
        if (pin_read[b] !== want_read[b]) begin
          $error("cycle %0d bank %0d: read %0b, expected %0b", cycle - base, b, pin_read[b], want_read[b]);
          errors++;
        end else if (want_read[b] && pin_read_addr[b] !== want_read_addr[b]) begin
          $error("cycle %0d bank %0d: read word %0d, expected %0d", cycle - base, b, pin_read_addr[b], want_read_addr[b]);
          errors++;
        end
        if (pin_write[b] !== want_write[b]) begin
          $error("cycle %0d bank %0d: write %0b, expected %0b", cycle - base, b, pin_write[b], want_write[b]);
          errors++;
        end else if (want_write[b]) begin
          logic [15:0] half;
          half = (want_write_mask[b] == 4'b1100) ? pin_write_data[b][31:16] : pin_write_data[b][15:0];
          if (pin_write_addr[b] !== want_write_addr[b] || pin_write_mask[b] !== want_write_mask[b]
              || half !== want_write_half[b]) begin
            $error("cycle %0d bank %0d: write word %0d mask %b data %h, expected %0d %b %h", cycle - base, b,
                   pin_write_addr[b], pin_write_mask[b], half, want_write_addr[b], want_write_mask[b],
                   want_write_half[b]);
            errors++;
          end else begin
            int delay;
            delay = cycle - read_cycle[want_lane[b]][want_index[b]];
            if (delay > writeback_max) writeback_max = delay;
            if (delay < writeback_min) writeback_min = delay;
          end
        end
      end

      // Writes land after the reads of this cycle
      for (int b = 0; b < 8; b++) begin
        if (want_write[b]) begin
          int n;
          n = 16 * want_write_addr[b] + 2 * b + ((want_write_mask[b] == 4'b1100) ? 1 : 0);
          expect_mem[n] = want_write_half[b];
        end
      end

      if (pass_done !== (cycle == pass_end)) begin
        $error("cycle %0d: pass_done %0b, expected at %0d", cycle - base, pass_done, pass_end - base);
        errors++;
      end
      if (pass_done) done_seen++;
    end
  end

  // Outside its own phases the frame leaves every macro port idle, also in
  // reset, and raises no pass_done
  always @(posedge clk) begin
    if (idle_checking && cycle > 2 && !pass_checking) begin
      if (pin_read !== 8'd0 || pin_write !== 8'd0) begin
        $error("cycle %0d: macro access while idle (read %b, write %b)", cycle, pin_read, pin_write);
        errors++;
      end
    end
    if (cycle > 2 && !pass_checking && pass_done !== 1'b0) begin
      $error("cycle %0d: pass_done outside a pass", cycle);
      errors++;
    end
  end

  // Samples at the lane ports, three cycles after the macro read
  always @(posedge clk) begin
    if (rst_n && (^{smp_valid, pass_done} === 1'bx)) begin
      $error("cycle %0d: smp_valid or pass_done unknown", cycle);
      errors++;
    end
    if (pass_checking && pass_owned) begin
      for (int k = 0; k < LANES; k++) begin
        if (smp_valid[k]) begin
          int r;
          r = smp_count[k];
          if (!active[k] || r >= 8192) begin
            $error("lane %0d: unexpected sample", k);
            errors++;
          end else begin
            logic [15:0] want;
            want = read_value[k][r];
            if (fault == "corrupt_expect" && k == 2 && r == 100) want = want ^ 16'h0001;
            if (cycle != read_cycle[k][r] + 3) begin
              $error("lane %0d read %0d: at cycle %0d, expected %0d", k, r, cycle, read_cycle[k][r] + 3);
              errors++;
            end
            if (smp_data[16*k +: 16] !== want) begin
              $error("lane %0d read %0d: data %h, expected %h", k, r, smp_data[16*k +: 16], want);
              errors++;
            end
            if (r == 0) first_read[k] = read_cycle[k][r];
            last_read[k] = read_cycle[k][r];
          end
          smp_count[k]++;
        end
      end
    end
  end

  // One pass
  task automatic run_pass(input bit [LANES-1:0] use_lanes, input bit [LANES-1:0] write_lanes,
                          input bit owned = 1, input bit late = 0);
    int latest;
    for (int k = 0; k < LANES; k++) begin
      active[k] = use_lanes[k];
      writes[k] = write_lanes[k];
      phase[k]  = (k == LANES - 1) ? next_random(8192) : next_random(1024);
      start_cycle[k] = 0;
      smp_count[k] = 0;
    end
    plan_starts();

    // Late starts up to 255 that keep rules 1 to 3, with e_k = 18 k
    if (late) begin
      int late_start [5] = '{255, 254, 129, 128, 200};
      for (int k = 0; k < LANES; k++) begin
        start_cycle[k] = late_start[k];
        phase[k] = (late_start[k] - 18 * k + 8192) % 8192;
      end
    end
    latest = 0;
    for (int k = 0; k < LANES; k++) begin
      if (active[k] && start_cycle[k] > latest) latest = start_cycle[k];
      $display("lane %0d: active %0d write %0d p_read %0d s_k %0d", k, active[k], writes[k], phase[k],
               start_cycle[k]);
    end

    mode = owned ? 3'd5 : 3'd3;
    pass_owned = owned;
    @(posedge clk);
    #1;
    for (int k = 0; k < LANES; k++) begin
      lane_active[k] = active[k];
      lane_write[k]  = writes[k];
      lane_start[8*k +: 8]   = 8'(start_cycle[k]);
      lane_phase[13*k +: 13] = 13'(phase[k]);
    end
    pass_start = 1'b1;
    base = cycle + 1;
    pass_end = base + latest + 8191 + OFFSET + 8;
    @(posedge clk);
    #1;
    pass_start  = 1'b0;
    lane_active = '0;
    lane_write  = '0;
    lane_start  = '1;
    lane_phase  = '1;
    pass_checking = 1;
    done_seen = 0;
    repeat (latest + 8192 + 40) @(posedge clk);
    pass_checking = 0;

    if (done_seen != 1) begin
      $error("pass_done seen %0d times", done_seen);
      errors++;
    end
    for (int k = 0; k < LANES; k++) begin
      int want;
      if (!owned) break;
      want = active[k] ? 8192 : 0;
      if (smp_count[k] != want) begin
        $error("lane %0d: %0d samples, expected %0d", k, smp_count[k], want);
        errors++;
      end
      if (active[k] && last_read[k] - first_read[k] + 1 > lane_pass_max) begin
        lane_pass_max = last_read[k] - first_read[k] + 1;
      end
    end
  endtask

  // Search reads of the whole frame with random gaps
  task automatic read_back();
    int requested;
    int bank_q [$];
    int word_q [$];
    int when_q [$];
    mode = 3'd2;
    idle_checking = 0;
    requested = 0;
    fork
      begin
        while (requested < 4096) begin
          @(posedge clk);
          #1;
          if (next_random(4) != 0) begin
            fft_rd_en   = 1'b1;
            fft_rd_bank = 3'(requested % 8);
            fft_rd_word = 9'(requested / 8);
            bank_q.push_back(requested % 8);
            word_q.push_back(requested / 8);
            when_q.push_back(cycle);
            requested++;
          end else begin
            fft_rd_en   = 1'b0;
            fft_rd_bank = 3'(next_random(8));
            fft_rd_word = 9'(next_random(512));
          end
        end
        @(posedge clk);
        #1;
        fft_rd_en = 1'b0;
      end
      begin
        int checked;
        checked = 0;
        while (checked < 4096) begin
          @(posedge clk);
          if (when_q.size() != 0 && cycle == when_q[0] + 2) begin
            int b;
            int w;
            logic [31:0] want;
            b = bank_q.pop_front();
            w = word_q.pop_front();
            void'(when_q.pop_front());
            want = {expect_mem[16 * w + 2 * b + 1], expect_mem[16 * w + 2 * b]};
            if (fft_rd_data !== want) begin
              $error("search read bank %0d word %0d: %h, expected %h", b, w, fft_rd_data, want);
              errors++;
            end
            checked++;
          end
        end
      end
    join
    repeat (3) @(posedge clk);
    mode = 3'd0;
    idle_checking = 1;
  endtask

  // Frame load through the west port
  task automatic load_frame();
    int sent;
    mode = 3'd1;
    idle_checking = 0;
    open = 1'b1;
    sent = 0;
    while (sent < 8192) begin
      bit moved;
      @(posedge clk);
      moved = s_axis_tvalid && s_axis_tready;
      #1;
      if (moved) begin
        expect_mem[sent] = s_axis_tdata;
        sent++;
      end
      // A beat holds until it transfers
      if (!s_axis_tvalid || moved) begin
        if (sent < 8192 && next_random(5) != 0) begin
          s_axis_tvalid = 1'b1;
          s_axis_tdata  = 16'(next_random(65536));
          s_axis_tlast  = (sent == 8191);
        end else begin
          s_axis_tvalid = 1'b0;
        end
      end
    end
    s_axis_tvalid = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    open = 1'b0;
    repeat (4) @(posedge clk);
    mode = 3'd0;
    idle_checking = 1;
  endtask

  // Ingest events during the load
  int done_count = 0;
  always @(posedge clk) begin
    if (rst_n && ing_done) done_count++;
    if (rst_n && ing_framing_error) begin
      $error("framing error on a clean frame");
      errors++;
    end
  end

  initial begin
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = seed;
    writeback_max = 0;
    writeback_min = 1000;
    lane_pass_max = 0;
    pass_checking = 0;
    pass_owned = 1;
    idle_checking = 1;
    rst_n = 1'b0;
    mode = 3'd0;
    open = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    fft_rd_en = 1'b0;
    fft_rd_bank = '0;
    fft_rd_word = '0;
    pass_start = 1'b0;
    lane_active = '0;
    lane_write = '0;
    lane_start = '0;
    lane_phase = '0;
    repeat (13) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    load_frame();
    if (done_count != 1) begin
      $error("ingest done seen %0d times", done_count);
      errors++;
    end
    read_back();
    run_pass(5'b11111, 5'b01011);
    read_back();
    run_pass(5'b10111, 5'b10101);
    read_back();

    run_pass(5'b11111, 5'b11010, 1, 1);
    read_back();

    // A pass outside the pass phase gets no bank port
    run_pass(5'b11111, 5'b11111, 0);
    read_back();
    mode = 3'd0;

    $display("FIGURE writeback_cycles %0d", writeback_max);
    $display("FIGURE writeback_spread %0d", writeback_max - writeback_min);
    $display("FIGURE lane_pass_cycles %0d", lane_pass_max);
    if (writeback_max != 6 || writeback_min != 6 || lane_pass_max != 8192) errors++;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2_000_000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
