// East ports: symbol merge, reserve and drop rule, bypass latency and report FIFO
module tb_out;

  localparam int LANES = 5;
  localparam int SYMBOL_DEPTH = 16;
  localparam int REPORT_DEPTH = 8;

  logic clk = 1'b0;
  logic rst_n;
  int   cycle = 0;
  int   errors = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic                pass_start;
  logic [LANES-1:0]    lane_desp;
  logic [7*LANES-1:0]  lane_user;
  logic [LANES-1:0]    sym_valid;
  logic [16*LANES-1:0] sym_i;
  logic [16*LANES-1:0] sym_q;
  logic [5*LANES-1:0]  sym_index;
  logic [LANES-1:0]    sym_lock;
  logic [LANES-1:0]    sym_last;
  logic                fifo_room;
  logic                rpt_valid;
  logic [63:0]         rpt_data;
  logic                rpt_last;
  logic                rpt_ready;
  logic [47:0]         m_axis_sym_tdata;
  logic                m_axis_sym_tvalid;
  logic                m_axis_sym_tready;
  logic                m_axis_sym_tlast;
  logic [63:0]         m_axis_rpt_tdata;
  logic                m_axis_rpt_tvalid;
  logic                m_axis_rpt_tready;
  logic                m_axis_rpt_tlast;
  logic                evt_sym_drop;
  logic [15:0]         drop_count;

  desp_out #(.LANES(LANES)) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pass_start        (pass_start),
    .lane_desp         (lane_desp),
    .lane_user         (lane_user),
    .sym_valid         (sym_valid),
    .sym_i             (sym_i),
    .sym_q             (sym_q),
    .sym_index         (sym_index),
    .sym_lock          (sym_lock),
    .sym_last          (sym_last),
    .fifo_room         (fifo_room),
    .rpt_valid         (rpt_valid),
    .rpt_data          (rpt_data),
    .rpt_last          (rpt_last),
    .rpt_ready         (rpt_ready),
    .m_axis_sym_tdata  (m_axis_sym_tdata),
    .m_axis_sym_tvalid (m_axis_sym_tvalid),
    .m_axis_sym_tready (m_axis_sym_tready),
    .m_axis_sym_tlast  (m_axis_sym_tlast),
    .m_axis_rpt_tdata  (m_axis_rpt_tdata),
    .m_axis_rpt_tvalid (m_axis_rpt_tvalid),
    .m_axis_rpt_tready (m_axis_rpt_tready),
    .m_axis_rpt_tlast  (m_axis_rpt_tlast),
    .evt_sym_drop      (evt_sym_drop),
    .drop_count        (drop_count)
  );

  string fault;
  int    random_state;

  function automatic int next_random(int range);
    random_state = random_state * 1103515245 + 12345;
    return ((random_state >>> 8) & 32'h7FFFFF) % range;
  endfunction

  // Symbol reference, from the rule in the specification
  logic [48:0]      symbol_queue [$];
  int               offered_at [$];
  bit               bypass_case [$];
  int               held;
  logic [LANES-1:0] owed;
  logic [6:0]       pass_user [LANES];
  int               model_drops;
  int               counted_drops;
  int               accepted;
  bit               want_drop_event;
  int               latency_max;
  int               latency_count;
  bit               sym_ready_mode;
  bit               in_reset;

  function automatic int count_owed();
    int total = 0;
    for (int k = 0; k < LANES; k++) total += owed[k];
    return total;
  endfunction

  always @(posedge clk) begin
    bit          departed;
    bit          offered;
    int          lane;
    logic [48:0] symbol;

    if (!rst_n) begin
      held = 0;
      owed = '0;
      symbol_queue.delete();
      offered_at.delete();
      bypass_case.delete();
      model_drops = 0;
      counted_drops = 0;
      want_drop_event = 0;
      if (in_reset && (m_axis_sym_tvalid !== 1'b0 || m_axis_rpt_tvalid !== 1'b0)) begin
        $error("cycle %0d: tvalid during reset", cycle);
        errors++;
      end
      in_reset = 1;
    end else begin
      in_reset = 0;

      // Port checks for the cycle that ends here
      if (fifo_room !== (SYMBOL_DEPTH - held >= LANES)) begin
        $error("cycle %0d: fifo_room %0b with %0d held", cycle, fifo_room, held);
        errors++;
      end
      // The count follows the event by one cycle
      if (evt_sym_drop !== want_drop_event || drop_count !== 16'(counted_drops)) begin
        $error("cycle %0d: drop event %0b count %0d, expected %0b %0d", cycle, evt_sym_drop, drop_count,
               want_drop_event, counted_drops);
        errors++;
      end
      counted_drops = model_drops;
      if (m_axis_sym_tvalid !== (symbol_queue.size() != 0)) begin
        $error("cycle %0d: symbol tvalid %0b with %0d queued", cycle, m_axis_sym_tvalid, symbol_queue.size());
        errors++;
      end else if (m_axis_sym_tvalid) begin
        logic [48:0] want;
        want = symbol_queue[0];
        if (fault == "corrupt_expect" && accepted == 40) want[44] = ~want[44];
        if ({m_axis_sym_tlast, m_axis_sym_tdata} !== want) begin
          $error("cycle %0d: symbol %h, expected %h", cycle, {m_axis_sym_tlast, m_axis_sym_tdata}, want);
          errors++;
        end
        if (offered_at[0] >= 0) begin
          int latency;
          latency = cycle - offered_at[0] + 6;
          if (bypass_case[0] && latency > latency_max) latency_max = latency;
          if (bypass_case[0]) latency_count++;
          offered_at[0] = -1;
        end
      end

      // Transfers at this edge
      departed = m_axis_sym_tvalid && m_axis_sym_tready;
      offered = 0;
      lane = 0;
      for (int k = 0; k < LANES; k++) begin
        if (sym_valid[k]) begin
          offered = 1;
          lane = k;
        end
      end
      want_drop_event = 0;
      if (offered) begin
        bit take;
        symbol = {sym_last[lane], 3'(lane), sym_lock[lane], pass_user[lane], sym_index[5*lane +: 5],
                  sym_q[16*lane +: 16], sym_i[16*lane +: 16]};
        if (sym_last[lane]) begin
          take = (held < SYMBOL_DEPTH);
          owed[lane] = 0;
        end else begin
          take = (SYMBOL_DEPTH - held > count_owed());
        end
        if (take) begin
          symbol_queue.push_back(symbol);
          offered_at.push_back(cycle);
          bypass_case.push_back(held == 0 && m_axis_sym_tready);
          accepted++;
        end else begin
          if (sym_last[lane]) begin
            $error("cycle %0d: the reference would drop a last symbol", cycle);
            errors++;
          end
          if (model_drops < 65535) model_drops++;
          want_drop_event = 1;
        end
        held = held + (take ? 1 : 0);
      end
      if (departed) begin
        void'(symbol_queue.pop_front());
        void'(offered_at.pop_front());
        void'(bypass_case.pop_front());
        held--;
      end
      if (pass_start) begin
        owed = lane_desp;
        for (int k = 0; k < LANES; k++) pass_user[k] = lane_user[7*k +: 7];
      end
    end
  end

  // Holding rule on both ports
  logic [48:0] last_symbol;
  logic        last_symbol_stalled;
  logic [64:0] last_report;
  logic        last_report_stalled;

  always @(posedge clk) begin
    if (rst_n && last_symbol_stalled && (!m_axis_sym_tvalid || {m_axis_sym_tlast, m_axis_sym_tdata} !== last_symbol)) begin
      $error("cycle %0d: stalled symbol changed", cycle);
      errors++;
    end
    if (rst_n && last_report_stalled && (!m_axis_rpt_tvalid || {m_axis_rpt_tlast, m_axis_rpt_tdata} !== last_report)) begin
      $error("cycle %0d: stalled report changed", cycle);
      errors++;
    end
    last_symbol         <= {m_axis_sym_tlast, m_axis_sym_tdata};
    last_symbol_stalled <= rst_n && m_axis_sym_tvalid && !m_axis_sym_tready;
    last_report         <= {m_axis_rpt_tlast, m_axis_rpt_tdata};
    last_report_stalled <= rst_n && m_axis_rpt_tvalid && !m_axis_rpt_tready;
  end

  // Report reference
  logic [64:0] report_queue [$];
  int          reports_sent;
  int          reports_seen;
  int          drops_seen = 0;

  always @(posedge clk) begin
    if (rst_n && evt_sym_drop) drops_seen++;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      report_queue.delete();
    end else begin
      if (rpt_ready !== (report_queue.size() < REPORT_DEPTH)) begin
        $error("cycle %0d: rpt_ready %0b with %0d queued", cycle, rpt_ready, report_queue.size());
        errors++;
      end
      if (m_axis_rpt_tvalid !== (report_queue.size() != 0)) begin
        $error("cycle %0d: report tvalid %0b with %0d queued", cycle, m_axis_rpt_tvalid, report_queue.size());
        errors++;
      end else if (m_axis_rpt_tvalid && {m_axis_rpt_tlast, m_axis_rpt_tdata} !== report_queue[0]) begin
        $error("cycle %0d: report %h, expected %h", cycle, {m_axis_rpt_tlast, m_axis_rpt_tdata}, report_queue[0]);
        errors++;
      end
      if (m_axis_rpt_tvalid && m_axis_rpt_tready) begin
        void'(report_queue.pop_front());
        reports_seen++;
      end
      if (rpt_valid && rpt_ready) begin
        report_queue.push_back({rpt_last, rpt_data});
        reports_sent++;
      end
    end
  end

  // Lanes
  int          next_symbol [LANES];
  logic [15:0] symbol_gap;

  // Idle lanes show random fields, as a lane's symbol register holds its
  // last symbol
  task automatic clear_lanes();
    sym_valid = '0;
    sym_last  = LANES'(next_random(1 << LANES));
    sym_lock  = LANES'(next_random(1 << LANES));
    for (int k = 0; k < LANES; k++) begin
      sym_index[5*k +: 5] = 5'(next_random(32));
      sym_i[16*k +: 16]   = 16'(next_random(65536));
      sym_q[16*k +: 16]   = 16'(next_random(65536));
    end
  endtask

  // One pass: each lane with a despread user sends 32 symbols in order, at
  // most one lane in a cycle
  task automatic run_pass(input logic [LANES-1:0] desp, input int gap, input int ready_percent);
    int remaining;
    while (!fifo_room) begin
      @(posedge clk);
      #1;
      m_axis_sym_tready = (next_random(100) < ready_percent + 50);
    end
    @(posedge clk);
    #1;
    pass_start = 1'b1;
    lane_desp  = desp;
    for (int k = 0; k < LANES; k++) begin
      lane_user[7*k +: 7] = 7'(next_random(128));
      next_symbol[k] = desp[k] ? 0 : 32;
    end
    @(posedge clk);
    #1;
    pass_start = 1'b0;
    lane_desp  = '0;
    lane_user  = '1;
    remaining = 0;
    for (int k = 0; k < LANES; k++) remaining += 32 - next_symbol[k];
    while (remaining > 0) begin
      clear_lanes();
      m_axis_sym_tready = (next_random(100) < ready_percent);
      if (next_random(gap) == 0) begin
        int lane;
        lane = next_random(LANES);
        while (next_symbol[lane] == 32) lane = (lane + 1) % LANES;
        sym_valid[lane] = 1'b1;
        sym_last[lane]  = (next_symbol[lane] == 31);
        sym_index[5*lane +: 5] = 5'(next_symbol[lane]);
        sym_lock[lane]  = 1'(next_random(2));
        sym_i[16*lane +: 16] = 16'(next_random(65536));
        sym_q[16*lane +: 16] = 16'(next_random(65536));
        if (fault == "two_lanes" && remaining == 60) begin
          sym_valid[(lane + 1) % LANES] = 1'b1;
        end
        next_symbol[lane]++;
        remaining--;
      end
      @(posedge clk);
      #1;
    end
    clear_lanes();
  endtask

  // Reports with random pushes and port readiness
  task automatic send_reports(input int total, input int ready_percent);
    int sent;
    sent = 0;
    while (sent < total) begin
      bit moved;
      @(posedge clk);
      moved = rpt_valid && rpt_ready;
      #1;
      if (moved) sent++;
      m_axis_rpt_tready = (next_random(100) < ready_percent);
      if (sent < total && next_random(2) == 0) begin
        rpt_valid = 1'b1;
        rpt_data  = {32'(next_random(1 << 20)), 32'(next_random(1 << 20))};
        rpt_last  = 1'(next_random(2));
      end else begin
        rpt_valid = 1'b0;
      end
    end
    rpt_valid = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    if (!$value$plusargs("seed=%d", random_state)) random_state = 1;
    latency_max = 0;
    latency_count = 0;
    accepted = 0;
    reports_sent = 0;
    reports_seen = 0;
    in_reset = 0;
    rst_n = 1'b0;
    pass_start = 1'b0;
    lane_desp = '0;
    lane_user = '0;
    sym_valid = '0;
    sym_i = '0;
    sym_q = '0;
    sym_index = '0;
    sym_lock = '0;
    sym_last = '0;
    rpt_valid = 1'b0;
    rpt_data = '0;
    rpt_last = 1'b0;
    m_axis_sym_tready = 1'b1;
    m_axis_rpt_tready = 1'b1;
    repeat (13) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Bypass latency with the port ready
    run_pass(5'b11111, 12, 100);

    // Full backpressure, then the queue drains
    run_pass(5'b11111, 2, 0);
    repeat (40) @(posedge clk);
    begin
      int lasts = 0;
      foreach (symbol_queue[entry]) lasts += symbol_queue[entry][48];
      if (held != SYMBOL_DEPTH || lasts != LANES) begin
        $error("stalled pass: %0d held with %0d last symbols, expected %0d and %0d", held, lasts, SYMBOL_DEPTH,
               LANES);
        errors++;
      end
    end
    #1;
    m_axis_sym_tready = 1'b1;
    repeat (40) @(posedge clk);

    // Random readiness, some lanes idle, back to back symbols
    for (int pass = 0; pass < 6; pass++) begin
      run_pass(5'(next_random(31) + 1), 1 + next_random(3), 20 + next_random(70));
    end
    #1;
    m_axis_sym_tready = 1'b1;
    repeat (40) @(posedge clk);

    // Drops until the count saturates
    while (drops_seen < 65600) begin
      run_pass(5'b11111, 1, 0);
    end
    repeat (4) @(posedge clk);
    if (drop_count !== 16'hFFFF) begin
      $error("drop count %0d after %0d drops", drop_count, drops_seen);
      errors++;
    end
    #1;
    m_axis_sym_tready = 1'b1;
    repeat (40) @(posedge clk);

    // Reports, first against a stalled port
    #1;
    m_axis_rpt_tready = 1'b0;
    send_reports(REPORT_DEPTH, 0);
    rpt_valid = 1'b1;
    rpt_data  = 64'h0123_4567_89AB_CDEF;
    repeat (10) @(posedge clk);
    #1;
    if (reports_sent != REPORT_DEPTH) begin
      $error("%0d reports taken against a stalled port", reports_sent);
      errors++;
    end
    send_reports(200, 50);
    #1;
    m_axis_rpt_tready = 1'b1;
    repeat (20) @(posedge clk);

    // Reset with both queues holding entries
    #1;
    m_axis_sym_tready = 1'b0;
    m_axis_rpt_tready = 1'b0;
    fork
      run_pass(5'b00111, 2, 0);
      send_reports(6, 0);
    join
    #1;
    rst_n = 1'b0;
    repeat (13) @(posedge clk);
    #1;
    rst_n = 1'b1;
    m_axis_sym_tready = 1'b1;
    m_axis_rpt_tready = 1'b1;
    run_pass(5'b10001, 10, 100);
    repeat (20) @(posedge clk);

    $display("symbols accepted %0d, dropped %0d, reports %0d", accepted, drops_seen, reports_seen);
    $display("FIGURE symbol_latency_cycles %0d", latency_max);
    if (latency_max != 7 || latency_count == 0) errors++;
    if (reports_seen == 0 || accepted == 0 || drops_seen == 0) errors++;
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
