// Scheduler over random user sets: groups, lane set-up, start cycles and table updates
module sched_tb;

  localparam int LANES = 5;
  localparam int RUNS  = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                start;
  logic                done;
  logic [3:0]          pass_index;
  logic [127:0]        fresh;
  logic                tbl_rd_en;
  logic                tbl_wr_en;
  logic [7:0]          tbl_addr;
  logic [3:0]          tbl_mask;
  logic [31:0]         tbl_wdata;
  logic [31:0]         tbl_rd_data;
  logic [LANES-1:0]    lane_en;
  logic                cfg_load;
  logic [LANES-1:0]    cfg_desp_valid;
  logic [13*LANES-1:0] cfg_desp_phase;
  logic [24*LANES-1:0] cfg_desp_freq;
  logic [LANES-1:0]    cfg_cancel_valid;
  logic [13*LANES-1:0] cfg_cancel_phase;
  logic [LANES-1:0]    stat_valid;
  logic [24*LANES-1:0] stat_freq;
  logic [16*LANES-1:0] stat_amp;
  logic [LANES-1:0]    stat_lock;
  logic                pass_start;
  logic [LANES-1:0]    lane_active;
  logic [LANES-1:0]    lane_write;
  logic [8*LANES-1:0]  lane_start;
  logic [13*LANES-1:0] lane_phase;
  logic [LANES-1:0]    lane_desp;
  logic [7*LANES-1:0]  lane_user;
  logic                pass_done;
  logic                fifo_room;

  desp_sched #(
    .LANES (LANES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start),
    .done             (done),
    .pass_index       (pass_index),
    .fresh            (fresh),
    .tbl_rd_en        (tbl_rd_en),
    .tbl_wr_en        (tbl_wr_en),
    .tbl_addr         (tbl_addr),
    .tbl_mask         (tbl_mask),
    .tbl_wdata        (tbl_wdata),
    .tbl_rd_data      (tbl_rd_data),
    .lane_en          (lane_en),
    .cfg_load         (cfg_load),
    .cfg_desp_valid   (cfg_desp_valid),
    .cfg_desp_phase   (cfg_desp_phase),
    .cfg_desp_freq    (cfg_desp_freq),
    .cfg_cancel_valid (cfg_cancel_valid),
    .cfg_cancel_phase (cfg_cancel_phase),
    .stat_valid       (stat_valid),
    .stat_freq        (stat_freq),
    .stat_amp         (stat_amp),
    .stat_lock        (stat_lock),
    .pass_start       (pass_start),
    .lane_active      (lane_active),
    .lane_write       (lane_write),
    .lane_start       (lane_start),
    .lane_phase       (lane_phase),
    .lane_desp        (lane_desp),
    .lane_user        (lane_user),
    .pass_done        (pass_done),
    .fifo_room        (fifo_room)
  );

  // Table with the read latency of the user table unit, three cycles
  logic [31:0] table_words [256];
  logic [31:0] read_stage;
  logic        read_go;
  logic [7:0]  read_addr;

  always @(posedge clk) begin
    read_go   <= tbl_rd_en;
    read_addr <= tbl_addr;
    if (read_go) begin
      read_stage <= table_words[read_addr];
    end
    tbl_rd_data <= read_stage;
    if (tbl_wr_en) begin
      for (int b = 0; b < 4; b++) begin
        if (tbl_mask[b]) begin
          table_words[tbl_addr][8*b +: 8] <= tbl_wdata[8*b +: 8];
        end
      end
    end
  end

  int errors = 0;

  // +fault moves one reference start, which the checks must report
  bit fault;
  initial fault = $test$plusargs("fault");

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // Reference schedule, candidate by candidate as the rules read
  function automatic int circular(input int a, input int b);
    int d;
    d = ((a - b) % 8192 + 8192) % 8192;
    return (d < 8192 - d) ? d : 8192 - d;
  endfunction

  function automatic void reference_starts(input int phases[LANES], input bit reads[LANES],
                                           output int starts[LANES]);
    int placed_start[$];
    int placed_offset[$];
    for (int k = 0; k < LANES; k++) begin
      starts[k] = 0;
      if (!reads[k]) begin
        continue;
      end
      starts[k] = -1;
      for (int s = 0; s < 256; s++) begin
        int e;
        bit good;
        e = ((s - phases[k]) % 8192 + 8192) % 8192;
        if (e % 2 != 0) begin
          continue;
        end
        good = 1'b1;
        foreach (placed_start[j]) begin
          if (((e / 2) % 8) == ((placed_offset[j] / 2) % 8) ||
              circular(e, placed_offset[j]) < 8 || s == placed_start[j]) begin
            good = 1'b0;
          end
        end
        if (good) begin
          starts[k] = s;
          placed_start.push_back(s);
          placed_offset.push_back(e);
          break;
        end
      end
    end
  endfunction

  // Rule check of one pass, independent of how the starts were found
  function automatic int rule_faults(input int phases[LANES], input bit reads[LANES], input int starts[LANES]);
    int faults = 0;
    for (int k = 0; k < LANES; k++) begin
      int ek;
      if (!reads[k]) begin
        continue;
      end
      ek = ((starts[k] - phases[k]) % 8192 + 8192) % 8192;
      if (ek % 2 != 0 || starts[k] < 0 || starts[k] > 255) begin
        faults++;
      end
      for (int j = 0; j < k; j++) begin
        int ej;
        if (!reads[j]) begin
          continue;
        end
        ej = ((starts[j] - phases[j]) % 8192 + 8192) % 8192;
        if ((ek / 2) % 8 == (ej / 2) % 8) begin
          faults++;
        end
        if (circular(ek, ej) < 8) begin
          faults++;
        end
        if (starts[k] == starts[j]) begin
          faults++;
        end
      end
    end
    return faults;
  endfunction

  // A start always exists for up to eight lanes, so no candidate passes 255
  always @(posedge clk) begin
    if (rst_n && dut.plan_state == dut.PL_CHECK && dut.candidate[8]) begin
      fail("start search ran past 255");
    end
  end

  // Lane model: results some cycles after the pass starts
  int pass_count;
  int setup_cycles;
  int load_cycle;
  int cycle = 0;
  bit room_hold;
  logic room_before;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (cfg_load) begin
      load_cycle = cycle;
    end
    if (pass_start) begin
      setup_cycles = cycle - load_cycle + 1;
      if (setup_cycles < 256) begin
        fail($sformatf("pass started %0d cycles after set-up began", setup_cycles));
      end
      // pass_start is registered, so it answers the room of the cycle before
      if (!room_before) begin
        fail("pass started without FIFO room");
      end
    end
    room_before = fifo_room;
  end

  // Expected state of one run
  int user_phase [128];
  int user_freq  [128];
  int user_hyp   [128];
  int users [$];
  int expected_passes;
  int last_desp [LANES];
  int stat_amp_of [128];
  int stat_freq_of [128];
  bit stat_lock_of [128];

  task automatic run_pass_checks(input int pass_number);
    int group_first;
    int phases [LANES];
    bit reads [LANES];
    int starts [LANES];
    int got [LANES];
    group_first = pass_number * LANES;
    for (int k = 0; k < LANES; k++) begin
      int desp;
      int cancel;
      desp   = (group_first + k < users.size()) ? users[group_first + k] : -1;
      cancel = last_desp[k];
      if (cfg_desp_valid[k] !== (desp >= 0)) begin
        fail($sformatf("pass %0d lane %0d despread valid %b", pass_number, k, cfg_desp_valid[k]));
      end
      if (desp >= 0) begin
        if (cfg_desp_phase[13*k +: 13] != 13'(user_phase[desp])) begin
          fail($sformatf("pass %0d lane %0d despread phase", pass_number, k));
        end
        if (cfg_desp_freq[24*k +: 24] != 24'(user_freq[desp])) begin
          fail($sformatf("pass %0d lane %0d frequency", pass_number, k));
        end
        if (lane_user[7*k +: 7] != 7'(desp)) begin
          fail($sformatf("pass %0d lane %0d user %0d, expected %0d", pass_number, k, lane_user[7*k +: 7], desp));
        end
      end
      if (cfg_cancel_valid[k] !== (cancel >= 0) || lane_write[k] !== (cancel >= 0)) begin
        fail($sformatf("pass %0d lane %0d cancel valid", pass_number, k));
      end
      if (cancel >= 0 && cfg_cancel_phase[13*k +: 13] != 13'(user_phase[cancel])) begin
        fail($sformatf("pass %0d lane %0d cancel phase", pass_number, k));
      end
      reads[k]  = (desp >= 0) || (cancel >= 0);
      phases[k] = (desp >= 0) ? user_phase[desp] : ((cancel >= 0) ? user_phase[cancel] : 0);
      if (lane_active[k] !== reads[k]) begin
        fail($sformatf("pass %0d lane %0d active", pass_number, k));
      end
      if (reads[k] && lane_phase[13*k +: 13] != 13'(phases[k])) begin
        fail($sformatf("pass %0d lane %0d read phase", pass_number, k));
      end
      got[k]       = int'(lane_start[8*k +: 8]);
      last_desp[k] = desp;
    end
    reference_starts(phases, reads, starts);
    if (fault) begin
      starts[0] += 2;
    end
    for (int k = 0; k < LANES; k++) begin
      if (reads[k] && got[k] != starts[k]) begin
        fail($sformatf("pass %0d lane %0d start %0d, expected %0d", pass_number, k, got[k], starts[k]));
      end
    end
    if (rule_faults(phases, reads, got) != 0) begin
      fail($sformatf("pass %0d breaks the schedule rules", pass_number));
    end
  endtask

  // Frame and lanes
  initial begin
    stat_valid = '0;
    stat_freq  = '0;
    stat_amp   = '0;
    stat_lock  = '0;
    pass_done  = 1'b0;
    forever begin
      @(posedge clk);
      if (pass_start) begin
        int length;
        length = 300 + $urandom_range(0, 200);
        repeat (length) @(posedge clk);
        // Results leave the lanes at different cycles
        for (int k = 0; k < LANES; k++) begin
          if (lane_desp[k]) begin
            int u;
            u = int'(lane_user[7*k +: 7]);
            stat_freq[24*k +: 24] <= 24'(stat_freq_of[u]);
            stat_amp[16*k +: 16]  <= 16'(stat_amp_of[u]);
            stat_lock[k]          <= stat_lock_of[u];
            stat_valid[k]         <= 1'b1;
            @(posedge clk);
            stat_valid[k] <= 1'b0;
          end
        end
        repeat ($urandom_range(0, 3)) @(posedge clk);
        pass_done <= 1'b1;
        @(posedge clk);
        pass_done <= 1'b0;
      end
    end
  end

  // Symbol FIFO room, sometimes withheld
  always @(posedge clk) begin
    fifo_room <= room_hold ? 1'b0 : ($urandom_range(0, 9) != 0);
  end

  // Checker self-test: the rule check must see a bad set
  task automatic checker_self_test();
    int phases [LANES];
    bit reads [LANES];
    int starts [LANES];
    for (int k = 0; k < LANES; k++) begin
      phases[k] = 100 * k;
      reads[k]  = 1'b1;
    end
    reference_starts(phases, reads, starts);
    if (rule_faults(phases, reads, starts) != 0) begin
      fail("reference schedule breaks the rules");
    end
    starts[1] = starts[0];
    if (rule_faults(phases, reads, starts) == 0) begin
      fail("rule check missed a repeated start");
    end
    starts[1] = starts[0] + 1;
    if (rule_faults(phases, reads, starts) == 0) begin
      fail("rule check missed an odd offset");
    end
  endtask

  initial begin
    int count;
    int groups;
    int passes_seen;
    int timeout;
    start     = 1'b0;
    fresh     = '0;
    room_hold = 1'b0;
    for (int a = 0; a < 256; a++) begin
      table_words[a] = 32'd0;
    end
    checker_self_test();
    repeat (4) @(posedge clk);
    // Reset leaves between edges, so that no sampling races it
    #2;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    for (int run = 0; run < RUNS; run++) begin
      // Random users of this iteration, with some entries of other states
      fresh = '0;
      users.delete();
      count = (run < 3) ? run * LANES : $urandom_range(1, 23);
      if (run == 3) begin
        count = 128;
      end
      for (int u = 0; u < 128; u++) begin
        user_phase[u]   = $urandom_range(0, 1023);
        user_freq[u]    = $urandom_range(0, 24'hFFFFFF);
        user_hyp[u]     = $urandom_range(0, 255);
        stat_amp_of[u]  = $urandom_range(0, 65535);
        stat_freq_of[u] = $urandom_range(0, 24'hFFFFFF);
        stat_lock_of[u] = 1'($urandom_range(0, 1));
        table_words[2*u]     = {16'd7, 2'b00, 2'd3, 2'b00, 10'(user_phase[u])};
        table_words[2*u + 1] = {8'(user_hyp[u]), 24'(user_freq[u])};
      end
      while (users.size() < count) begin
        int u;
        u = $urandom_range(0, 127);
        if (!fresh[u]) begin
          fresh[u] = 1'b1;
          table_words[2*u][13:12] = 2'd1;
        end
        users.delete();
        for (int v = 0; v < 128; v++) begin
          if (fresh[v]) begin
            users.push_back(v);
          end
        end
      end
      groups          = (users.size() + LANES - 1) / LANES;
      expected_passes = (users.size() == 0) ? 0 : groups + 1;
      for (int k = 0; k < LANES; k++) begin
        last_desp[k] = -1;
      end
      room_hold = (run == 5);

      @(posedge clk);
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;

      passes_seen = 0;
      timeout     = 0;
      while (!done) begin
        @(posedge clk);
        timeout++;
        if (run == 5 && timeout == 2000) begin
          room_hold = 1'b0;
        end
        if (timeout > 200000) begin
          fail("scheduler never finished");
          break;
        end
        if (pass_start) begin
          if (run == 5 && timeout < 2000) begin
            fail("pass started while the FIFO had no room");
          end
          run_pass_checks(passes_seen);
          if (pass_index != 4'(passes_seen)) begin
            fail($sformatf("pass index %0d, expected %0d", pass_index, passes_seen));
          end
          passes_seen++;
        end
      end
      if (passes_seen != expected_passes) begin
        fail($sformatf("run %0d: %0d passes for %0d users, expected %0d", run, passes_seen, users.size(),
                       expected_passes));
      end

      // Every user of the iteration is despread and then cancelled
      repeat (4) @(posedge clk);
      for (int u = 0; u < 128; u++) begin
        if (fresh[u]) begin
          logic [31:0] word0;
          logic [31:0] word1;
          word0 = table_words[2*u];
          word1 = table_words[2*u + 1];
          if (word0 != {16'(stat_amp_of[u]), 2'b00, 2'd3, 1'b0, stat_lock_of[u], 10'(user_phase[u])}) begin
            fail($sformatf("run %0d user %0d word 0 %h", run, u, word0));
          end
          if (word1 != {8'(user_hyp[u]), 24'(stat_freq_of[u])}) begin
            fail($sformatf("run %0d user %0d word 1 %h", run, u, word1));
          end
        end else if (table_words[2*u] != {16'd7, 2'b00, 2'd3, 2'b00, 10'(user_phase[u])}) begin
          fail($sformatf("run %0d entry %0d changed", run, u));
        end
      end
    end

    if (errors == 0) begin
      $display("sched_tb PASS (%0d runs)", RUNS);
    end else begin
      $error("sched_tb FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
