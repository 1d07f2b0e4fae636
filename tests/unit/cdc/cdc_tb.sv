// Unit testbench of desp_regs, desp_ahb and desp_cdc with both clocks free-running
`timescale 1ps/1ps

module cdc_tb;

  localparam time CORE_PERIOD  = 9520;
  localparam time HCLK_PERIOD  = 20000;
  localparam time RESET_LENGTH = 120000;
  localparam time NS           = 1000;

  localparam int SIDE_CORE   = 1;
  localparam int SIDE_FABRIC = 2;
  localparam int SIDE_BOTH   = 3;

  localparam logic [11:0] A_ID         = 12'h000;
  localparam logic [11:0] A_CMD        = 12'h004;
  localparam logic [11:0] A_STATUS     = 12'h008;
  localparam logic [11:0] A_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] A_SEARCH     = 12'h014;
  localparam logic [11:0] A_DETECT     = 12'h018;
  localparam logic [11:0] A_LOOP       = 12'h01C;
  localparam logic [11:0] A_DROPS      = 12'h020;
  localparam logic [11:0] A_FRAMES     = 12'h024;
  localparam logic [11:0] A_TABLE      = 12'h400;

  localparam logic [54:0] CFG_RESET = {16'd384, 4'd6, 4'd3, 8'h60, 4'd2, 6'd32, 8'hFE, 5'd5};

  // Clocks and raw resets
  logic core_clk = 1'b0;
  logic hclk     = 1'b0;
  logic core_rst_raw = 1'b0;
  logic hresetn_raw  = 1'b0;

  initial begin
    #($urandom_range(9519, 1));
    forever begin
      #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end
  end

  initial begin
    #($urandom_range(19999, 1));
    forever begin
      #(HCLK_PERIOD / 2) hclk = ~hclk;
    end
  end

  // Reset synchronizers, as the top has them
  logic core_rst_n;
  logic core_hrst_n;
  logic hrst_n;
  logic hcore_rst_n;

  sync_reset u_sync_core (
    .clk       (core_clk),
    .rst_n_in  (core_rst_raw),
    .rst_n_out (core_rst_n)
  );

  sync_reset u_sync_core_h (
    .clk       (core_clk),
    .rst_n_in  (hrst_n),
    .rst_n_out (core_hrst_n)
  );

  sync_reset u_sync_fabric (
    .clk       (hclk),
    .rst_n_in  (hresetn_raw),
    .rst_n_out (hrst_n)
  );

  sync_reset u_sync_fabric_c (
    .clk       (hclk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (hcore_rst_n)
  );

  // AHB
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;

  assign hready = hreadyout;

  // Between the units
  logic [63:0] h_cfg_live;
  logic [2:0]  h_cmd;
  logic        h_req;
  logic [8:0]  h_addr;
  logic        h_write;
  logic [31:0] h_wdata;
  logic        h_ack;
  logic [31:0] h_rdata;
  logic        h_error;
  logic        h_core_down;
  logic [3:0]  h_irq_set;

  // Core side
  logic        cfg_req = 1'b0;
  logic        cfg_done;
  logic [4:0]  cfg_hyp_count;
  logic [7:0]  cfg_hyp_first;
  logic [5:0]  cfg_segments;
  logic [3:0]  cfg_max_iter;
  logic [7:0]  cfg_threshold;
  logic [3:0]  cfg_kp;
  logic [3:0]  cfg_ki;
  logic [15:0] cfg_lock_thr;
  logic        cmd_start;
  logic        cmd_stop;
  logic        cmd_clear;
  logic [31:0] status = '0;
  logic [31:0] drops = '0;
  logic [31:0] frames = '0;
  logic        tbl_req;
  logic [7:0]  tbl_addr;
  logic        tbl_write;
  logic [31:0] tbl_wdata;
  logic        tbl_ack = 1'b0;
  logic [31:0] tbl_rdata = '0;
  logic [3:0]  events = 4'd0;

  desp_regs u_regs (
    .hclk        (hclk),
    .hrst_n      (hrst_n),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .irq         (irq),
    .h_cfg_live  (h_cfg_live),
    .h_cmd       (h_cmd),
    .h_req       (h_req),
    .h_addr      (h_addr),
    .h_write     (h_write),
    .h_wdata     (h_wdata),
    .h_ack       (h_ack),
    .h_rdata     (h_rdata),
    .h_error     (h_error),
    .h_core_down (h_core_down),
    .h_irq_set   (h_irq_set)
  );

  desp_cdc u_cdc (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_hrst_n    (core_hrst_n),
    .cfg_req        (cfg_req),
    .cfg_done       (cfg_done),
    .cfg_hyp_count  (cfg_hyp_count),
    .cfg_hyp_first  (cfg_hyp_first),
    .cfg_segments   (cfg_segments),
    .cfg_max_iter   (cfg_max_iter),
    .cfg_threshold  (cfg_threshold),
    .cfg_kp         (cfg_kp),
    .cfg_ki         (cfg_ki),
    .cfg_lock_thr   (cfg_lock_thr),
    .cmd_start      (cmd_start),
    .cmd_stop       (cmd_stop),
    .cmd_clear      (cmd_clear),
    .status         (status),
    .drops          (drops),
    .frames         (frames),
    .tbl_req        (tbl_req),
    .tbl_addr       (tbl_addr),
    .tbl_write      (tbl_write),
    .tbl_wdata      (tbl_wdata),
    .tbl_ack        (tbl_ack),
    .tbl_rdata      (tbl_rdata),
    .evt_frame_done (events[0]),
    .evt_sym_drop   (events[1]),
    .evt_table_full (events[2]),
    .evt_framing    (events[3]),
    .hclk           (hclk),
    .hrst_n         (hrst_n),
    .hcore_rst_n    (hcore_rst_n),
    .h_cfg_live     (h_cfg_live),
    .h_cmd          (h_cmd),
    .h_req          (h_req),
    .h_addr         (h_addr),
    .h_write        (h_write),
    .h_wdata        (h_wdata),
    .h_ack          (h_ack),
    .h_rdata        (h_rdata),
    .h_error        (h_error),
    .h_core_down    (h_core_down),
    .h_irq_set      (h_irq_set)
  );

  // ------------------------------------------------------------------
  // Bookkeeping
  // ------------------------------------------------------------------

  int errors = 0;
  int checks = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0t ns: %s", $time / NS, what);
    end
  endfunction

  function automatic void pass();
    checks++;
  endfunction

  // Raw reset intervals; an open one ends at the far future
  typedef struct {
    int  side;
    time start;
    time stop;
  } reset_t;

  reset_t resets[$];
  time    hresetn_fell = 0;

  function automatic bit reset_near(int sides, time t0, time t1);
    foreach (resets[i]) begin
      if ((resets[i].side & sides) != 0 && resets[i].start <= t1 && resets[i].stop >= t0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit reset_covers(int sides, time t0, time t1);
    foreach (resets[i]) begin
      if ((resets[i].side & sides) != 0 && resets[i].start <= t0 && resets[i].stop >= t1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic pulse_reset(int side, time delay, time length);
    int index;
    #(delay);
    index = resets.size();
    resets.push_back('{side, $time, 64'h7FFF_FFFF_FFFF_FFFF});
    if (side == SIDE_CORE) begin
      core_rst_raw = 1'b0;
    end else begin
      hresetn_raw  = 1'b0;
      hresetn_fell = $time;
      hsel         = 1'b0;
      htrans       = 2'b00;
    end
    #(length);
    if (side == SIDE_CORE) begin
      core_rst_raw = 1'b1;
    end else begin
      hresetn_raw = 1'b1;
    end
    resets[index].stop = $time;
  endtask

  function automatic logic [54:0] clamp_cfg(logic [63:0] live);
    logic [4:0] hyp_count;
    logic [5:0] segments;
    logic [3:0] max_iter;
    hyp_count = live[4:0];
    segments  = live[21:16];
    max_iter  = live[27:24];
    if (hyp_count == 0) hyp_count = 1;
    if (hyp_count > 16) hyp_count = 16;
    if (segments == 0) segments = 1;
    if (segments > 32) segments = 32;
    if (max_iter == 0) max_iter = 1;
    return {live[63:32], max_iter, segments, live[15:8], hyp_count};
  endfunction

  // ------------------------------------------------------------------
  // Core stub: status words, user table, events
  // ------------------------------------------------------------------

  logic [31:0] core_count = 0;
  logic [31:0] table_mem [256];
  int          exec_log [logic [31:0]];
  int          table_latency = -1;

  initial begin
    for (int i = 0; i < 256; i++) begin
      table_mem[i] = $urandom;
    end
  end

  // Status words follow a free-running count, so a read tells when it was taken
  always @(posedge core_clk) begin
    core_count <= core_count + 1;
    status     <= core_count;
    drops      <= core_count ^ 32'hA5A5_0000;
    frames     <= core_count ^ 32'h0000_5A5A;
  end

  initial begin : table_stub
    bit          busy;
    int          wait_left;
    int          ack_age;
    logic [7:0]  addr;
    logic        write;
    logic [31:0] wdata;
    logic        next_ack;
    logic [31:0] next_rdata;
    busy       = 0;
    ack_age    = 0;
    next_rdata = 0;
    forever begin
      @(posedge core_clk);
      next_ack = 1'b0;
      if (!core_rst_n) begin
        busy    = 0;
        ack_age = 0;
      end else begin
        if (ack_age == 2 && tbl_req) begin
          fail("tbl_req still high after tbl_ack");
        end
        if (ack_age > 0) begin
          ack_age++;
        end
        if (ack_age > 2) begin
          ack_age = 0;
        end
        if (busy) begin
          if (!tbl_req || tbl_addr != addr || tbl_write != write || (write && tbl_wdata != wdata)) begin
            fail("table request changed before its acknowledge");
          end
          if (wait_left == 0) begin
            if (write) begin
              table_mem[addr] = wdata;
              if (exec_log.exists(wdata)) begin
                exec_log[wdata]++;
              end else begin
                exec_log[wdata] = 1;
              end
            end else begin
              next_rdata = table_mem[addr];
            end
            next_ack = 1'b1;
            busy    = 0;
            ack_age = 1;
          end else begin
            wait_left--;
          end
        end else if (tbl_req && ack_age == 0) begin
          busy      = 1;
          addr      = tbl_addr;
          write     = tbl_write;
          wdata     = tbl_wdata;
          // The engine can hold the table for a long time now and then
          if (table_latency >= 0) wait_left = table_latency;
          else if ($urandom_range(7, 0) == 0) wait_left = $urandom_range(60, 21);
          else wait_left = $urandom_range(20, 0);
        end
      end
      #1;
      tbl_ack   = next_ack;
      tbl_rdata = next_rdata;
    end
  end

  // Interrupt events
  typedef struct {
    int  bit_index;
    time at;
  } event_t;

  event_t fired[$];
  event_t taken[$];
  int     event_rate = 400;
  bit     event_pair_request = 0;
  int     event_pair_bit = 1;
  int     event_pair_gap = 1;

  initial begin : event_source
    int pair_left;
    int pair_bit;
    int pair_wait;
    pair_left = 0;
    pair_bit  = 0;
    pair_wait = 0;
    forever begin
      automatic logic [3:0] next = 4'd0;
      @(posedge core_clk);
      if (core_rst_n) begin
        if (event_pair_request) begin
          event_pair_request = 0;
          pair_left = 2;
          pair_bit  = event_pair_bit;
          pair_wait = 0;
        end
        if (pair_wait > 0) begin
          pair_wait--;
        end else if (pair_left > 0) begin
          pair_wait = pair_left == 2 ? event_pair_gap - 1 : 0;
          next[pair_bit] = 1'b1;
          fired.push_back('{pair_bit, $time});
          pair_left--;
        end else if (event_rate > 0 && $urandom_range(event_rate - 1, 0) == 0) begin
          automatic int b = $urandom_range(3, 0);
          next[b] = 1'b1;
          fired.push_back('{b, $time});
          // Half of the events come as a pair in consecutive cycles
          if ($urandom_range(1, 0) == 1) begin
            pair_left = 1;
            pair_bit  = b;
          end
        end
      end
      #1;
      events = next;
    end
  end

  // Commands seen by the core
  typedef struct {
    int  code;
    time at;
  } command_t;

  command_t sent[$];
  command_t received[$];

  always @(posedge core_clk) begin
    if (cmd_start) received.push_back('{0, $time});
    if (cmd_stop) received.push_back('{1, $time});
    if (cmd_clear) received.push_back('{2, $time});
    if (int'(cmd_start) + int'(cmd_stop) + int'(cmd_clear) > 1) begin
      fail("two commands in one core cycle");
    end
  end

  // ------------------------------------------------------------------
  // Configuration copies, as the sequencer asks for them
  // ------------------------------------------------------------------

  logic [54:0] shadow;
  logic [54:0] candidates [$];
  bit          collecting = 0;
  bit          cfg_auto = 1;
  bit          cfg_kick = 0;
  int          cfg_copies = 0;
  int          cfg_taken = 0;
  int          cfg_abandoned = 0;

  assign shadow = {cfg_lock_thr, cfg_ki, cfg_kp, cfg_threshold, cfg_max_iter, cfg_segments, cfg_hyp_first, cfg_hyp_count};

  initial begin : cfg_agent
    int          delay;
    time         t_req;
    logic [54:0] previous;
    bit          found;
    bit          quick;
    quick = 0;
    forever begin
      delay = quick ? $urandom_range(2, 0) : $urandom_range(300, 20);
      quick = 0;
      for (int i = 0; i < delay || !(cfg_auto || cfg_kick); i++) begin
        @(posedge core_clk);
        if (cfg_kick) begin
          break;
        end
      end
      cfg_kick = 0;
      @(posedge core_clk);
      while (!core_rst_n) begin
        @(posedge core_clk);
      end
      previous = shadow;
      candidates.delete();
      collecting = 1;
      #1;
      t_req = $time;
      cfg_req = 1'b1;
      @(posedge core_clk);
      #1;
      cfg_req = 1'b0;
      forever begin
        @(posedge core_clk);
        if (!core_rst_n) begin
          break;
        end
        if (cfg_done) begin
          found = 0;
          foreach (candidates[i]) begin
            if (candidates[i] == shadow) begin
              found = 1;
            end
          end
          cfg_copies++;
          if (found && shadow != previous) begin
            cfg_taken++;
          end
          if (!found && shadow == previous) begin
            cfg_abandoned++;
          end
          if (!found && shadow != previous) begin
            fail($sformatf("configuration copy %h is neither a live value nor the previous copy %h", shadow, previous));
          end else if (!found && !reset_near(SIDE_BOTH, t_req - 300 * NS, $time)) begin
            fail("configuration copy abandoned without a reset");
          end else begin
            pass();
          end
          quick = $urandom_range(3, 0) == 0;
          break;
        end
        if ($time - t_req > 3000 * NS) begin
          fail("cfg_done missing 3 us after cfg_req");
          break;
        end
      end
      collecting = 0;
    end
  end

  // The shadow changes only with cfg_done, and a core reset restores it
  initial begin : shadow_watch
    logic [54:0] last;
    bit          was_reset;
    last      = CFG_RESET;
    was_reset = 1;
    forever begin
      @(posedge core_clk);
      if (!core_rst_n) begin
        was_reset = 1;
      end else begin
        if (was_reset && shadow != CFG_RESET) begin
          fail("shadow configuration not at reset values after a core reset");
        end else if (!was_reset && shadow != last && !cfg_done) begin
          fail("shadow configuration changed without cfg_done");
        end
        if (cfg_done && !collecting) begin
          fail("cfg_done without a request");
        end
        was_reset = 0;
      end
      last = shadow;
    end
  end

  // ------------------------------------------------------------------
  // AHB master, register model and fabric-side checks
  // ------------------------------------------------------------------

  typedef struct {
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          gap;
  } request_t;

  typedef struct {
    request_t    req;
    time         at;
    bit          in_reset;
    bit          down_at_address;
    bit          core_reset_seen;
    logic [31:0] count_low;
    bit          error_first;
    int          waits;
    bit          early;
    bit          live_seen;
  } transfer_t;

  request_t  requests[$];
  transfer_t ap;
  bit        ap_valid = 0;
  bit        early_pending = 0;
  int        gap_count = 0;
  int        early_starts = 0;
  int        early_core_ok = 0;
  int        reset_met_wait = 0;
  int        completed = 0;
  int       aborted = 0;
  int       error_responses = 0;
  int       taken_in_reset = 0;
  int       cmd_waited = 0;

  // Register model
  logic [3:0]  m_irq_status;
  logic [3:0]  m_irq_enable;
  logic [31:0] m_search;
  logic [31:0] m_detect;
  logic [31:0] m_loop;
  logic [31:0] m_table [256];
  bit          m_known [256];
  logic [31:0] no_effect [$];
  logic [31:0] must_effect [$];

  initial begin
    #1;
    for (int i = 0; i < 256; i++) begin
      m_table[i] = table_mem[i];
      m_known[i] = 1;
    end
  end

  function automatic void model_reset();
    m_irq_status = 4'd0;
    m_irq_enable = 4'd0;
    m_search     = 32'h0220_FE05;
    m_detect     = 32'h0000_0060;
    m_loop       = 32'h0001_8063;
  endfunction

  function automatic bit is_core(logic [11:0] addr);
    logic [9:0] word;
    word = addr[11:2];
    return word == 2 || word == 8 || word == 9 || word[9:8] == 2'b01;
  endfunction

  function automatic logic [31:0] model_read(logic [11:0] addr);
    case (addr[11:2])
      10'd0:   return 32'h4D44_0001;
      10'd3:   return {28'd0, m_irq_status};
      10'd4:   return {28'd0, m_irq_enable};
      10'd5:   return m_search;
      10'd6:   return m_detect;
      10'd7:   return m_loop;
      default: return 32'd0;
    endcase
  endfunction

  // Checks a finished transfer and applies its write to the model
  function automatic void finish(transfer_t t, logic resp, logic [31:0] rdata, logic [31:0] count_high);
    bit         legal;
    bit         expect_error;
    logic [9:0] word;
    logic [31:0] stamp;
    word  = t.req.addr[11:2];
    legal = t.req.size == 3'd2 && t.req.addr[1:0] == 2'b00;
    completed++;
    if (resp) begin
      error_responses++;
      if (!t.error_first) begin
        fail("ERROR response without its first cycle");
      end
    end

    if (!legal) begin
      if (!resp) fail($sformatf("illegal transfer at %h got OKAY", t.req.addr));
      else pass();
      return;
    end

    if (!is_core(t.req.addr)) begin
      if (resp) begin
        fail($sformatf("register access at %h got ERROR", t.req.addr));
      end else if (t.waits != 0 && !t.in_reset && !(t.req.write && word == 10'd1)) begin
        fail($sformatf("register access at %h had %0d wait states", t.req.addr, t.waits));
      end else if (!t.req.write && rdata != model_read(t.req.addr)) begin
        fail($sformatf("read of %h gave %h, expected %h", t.req.addr, rdata, model_read(t.req.addr)));
      end else begin
        pass();
      end
      if (t.req.write) begin
        case (word)
          10'd1: begin
            if (t.waits != 0 && !t.in_reset) cmd_waited++;
            for (int b = 0; b < 3; b++) begin
              if (t.req.wdata[b]) sent.push_back('{b, $time});
            end
          end
          10'd3: m_irq_status = m_irq_status & ~t.req.wdata[3:0];
          10'd4: m_irq_enable = t.req.wdata[3:0];
          10'd5: m_search = t.req.wdata & 32'h0F3F_FF1F;
          10'd6: m_detect = t.req.wdata & 32'h0000_00FF;
          10'd7: m_loop = t.req.wdata & 32'h00FF_FFFF;
          default: ;
        endcase
      end
      return;
    end

    // Core resources
    expect_error = t.down_at_address || t.core_reset_seen;
    if (expect_error) begin
      if (!resp) fail($sformatf("core access at %h during a core reset got OKAY", t.req.addr));
      else pass();
      if (t.req.write && word[9:8] == 2'b01) begin
        if (t.down_at_address) no_effect.push_back(t.req.wdata);
        else m_known[word[7:0]] = 0;
      end
      return;
    end
    if (resp) begin
      fail($sformatf("core access at %h got ERROR without a core reset", t.req.addr));
      return;
    end
    if (t.early) early_core_ok++;
    if (word[9:8] == 2'b01) begin
      if (t.req.write) begin
        m_table[word[7:0]] = t.req.wdata;
        m_known[word[7:0]] = 1;
        must_effect.push_back(t.req.wdata);
        if (!exec_log.exists(t.req.wdata) || exec_log[t.req.wdata] != 1) begin
          fail($sformatf("table write %h acknowledged but not done once", t.req.wdata));
        end else begin
          pass();
        end
      end else if (m_known[word[7:0]] && rdata != m_table[word[7:0]]) begin
        fail($sformatf("table read of word %0d gave %h, expected %h", word[7:0], rdata, m_table[word[7:0]]));
      end else begin
        m_table[word[7:0]] = rdata;
        m_known[word[7:0]] = 1;
        pass();
      end
    end else if (!t.req.write) begin
      case (word)
        10'd8:   stamp = rdata ^ 32'hA5A5_0000;
        10'd9:   stamp = rdata ^ 32'h0000_5A5A;
        default: stamp = rdata;
      endcase
      if (stamp + 2 < t.count_low || stamp > count_high) begin
        fail($sformatf("status word %0d read %h outside the access (%h to %h)", word, stamp, t.count_low, count_high));
      end else begin
        pass();
      end
    end else begin
      pass();
    end
  endfunction

  function automatic void abort_transfer(request_t r);
    aborted++;
    if (r.write && is_core(r.addr) && r.addr[11:10] == 2'b01) begin
      m_known[r.addr[9:2]] = 0;
    end
  endfunction

  initial begin : fabric_side
    transfer_t   dp;
    bit          dp_valid;
    logic        s_hreadyout;
    logic        s_hresp;
    logic [31:0] s_hrdata;
    logic [3:0]  s_set;
    logic        s_irq;
    logic [63:0] s_live;
    bit          irq_pipe [2];
    int          settle;
    int          reset_cycles;
    int          down_count;
    bit          down_now;
    reset_cycles = 0;
    down_count   = 4;
    dp_valid  = 0;
    settle    = 3;
    model_reset();
    forever begin
      @(posedge hclk);
      s_hreadyout = hreadyout;
      s_hresp     = hresp;
      s_hrdata    = hrdata;
      s_set       = h_irq_set;
      s_irq       = irq;
      s_live      = h_cfg_live;

      // Core down: in reset as the fabric sees it, and 4 cycles after
      down_now = !hcore_rst_n || down_count != 0;
      if (!$isunknown(hcore_rst_n) && h_core_down !== down_now) fail("h_core_down does not cover the core reset and 4 cycles after");
      down_count = !hcore_rst_n ? 4 : (down_count != 0 ? down_count - 1 : 0);

      // The master drops its address phase as hresetn falls. A data phase
      // in flight ends when the slave's own reset takes it, but for one taken
      // in the last cycles of that reset, which a later reset ends.
      if (!hresetn_raw && ap_valid) begin
        abort_transfer(ap.req);
        ap_valid = 0;
      end
      if (hrst_n && dp_valid) begin
        dp.live_seen = 1;
      end
      if (!hrst_n && dp_valid && (!dp.in_reset || dp.live_seen)) begin
        abort_transfer(dp.req);
        dp_valid = 0;
      end

      if (!hrst_n) begin
        reset_cycles++;
      end else begin
        reset_cycles = 0;
        if (settle == 0) begin
          if (s_irq != irq_pipe[1]) fail("irq does not follow IRQ_STATUS and IRQ_ENABLE");
          if (s_live != {m_loop[23:8], m_loop[7:4], m_loop[3:0], m_detect[7:0], m_search}) begin
            fail("h_cfg_live differs from the registers");
          end
        end else begin
          settle--;
        end
      end

      // Data phase that ends at this edge
      if (dp_valid) begin
        if (s_hreadyout) begin
          finish(dp, s_hresp, s_hrdata, core_count);
          dp_valid = 0;
        end else begin
          if (!hcore_rst_n) dp.core_reset_seen = 1;
          if (s_hresp) dp.error_first = 1;
          else if (dp.error_first) fail("hresp fell before the second ERROR cycle");
          dp.waits++;
          if (dp.waits > 1000) begin
            fail($sformatf("access at %h hangs", dp.req.addr));
            dp_valid = 0;
          end
        end
      end else if (s_hresp && hrst_n && hresetn_raw && reset_cycles == 0) begin
        fail("ERROR response outside a transfer");
      end

      // Address phase taken at this edge
      if (ap_valid && s_hreadyout) begin
        dp = ap;
        dp.at = $time;
        dp.in_reset = !hrst_n;
        dp.down_at_address = down_now;
        dp.core_reset_seen = !hcore_rst_n;
        dp.count_low = core_count;
        dp.error_first = 0;
        dp.waits = 0;
        dp.early = early_pending;
        dp.live_seen = 0;
        dp_valid = 1;
        ap_valid = 0;
        early_pending = 0;
        if (dp.in_reset) taken_in_reset++;
      end

      // Model: interrupt sets win over a clear in the same cycle, and the
      // slave's reset puts every register back
      if (hrst_n) begin
        m_irq_status = m_irq_status | s_set;
        for (int b = 0; b < 4; b++) begin
          if (s_set[b]) taken.push_back('{b, $time});
        end
      end else begin
        model_reset();
        settle = 3;
      end

      if (collecting && hrst_n) begin
        automatic logic [54:0] value = clamp_cfg(s_live);
        automatic bit          known = 0;
        foreach (candidates[i]) begin
          if (candidates[i] == value) known = 1;
        end
        if (!known) candidates.push_back(value);
      end

      // Next address phase, from the first cycle after hresetn rises
      if (!ap_valid && hresetn_raw && requests.size() > 0) begin
        if (gap_count < requests[0].gap) begin
          gap_count++;
        end else begin
          ap.req   = requests.pop_front();
          ap_valid = 1;
          gap_count = 0;
        end
      end

      #1;
      hsel   = ap_valid && hresetn_raw;
      htrans = ap_valid && hresetn_raw ? 2'b10 : 2'b00;
      haddr  = ap.req.addr;
      hwrite = ap.req.write;
      hsize  = ap.req.size;
      hwdata = dp_valid ? dp.req.wdata : 32'hDEAD_BEEF;

      irq_pipe[1] = irq_pipe[0];
      irq_pipe[0] = |(m_irq_status & m_irq_enable);
    end
  end

  // The model applies a write when its transfer finishes, one edge before
  // the register changes, so the irq pipe above is two edges deep.

  // Early address phase
  // Half of the fabric resets end with an address phase driven in the part
  // of the hclk cycle in which hresetn rises, so that the first edge after
  // the release takes it while the slave's synchronized reset has two more
  // edges to run. A release on an hclk edge is skipped, to avoid a race with
  // the master above.
  time last_hclk_rise = 0;

  always @(posedge hclk) begin
    last_hclk_rise = $time;
  end

  always @(posedge hresetn_raw) begin
    if ($time > 0 && ($time - last_hclk_rise) % HCLK_PERIOD != 0 && !ap_valid && requests.size() > 0
        && $urandom_range(1, 0) == 1) begin
      ap.req        = requests.pop_front();
      ap_valid      = 1;
      early_pending = 1;
      gap_count     = 0;
      early_starts++;
      hsel   = 1'b1;
      htrans = 2'b10;
      haddr  = ap.req.addr;
      hwrite = ap.req.write;
      hsize  = ap.req.size;
    end
  end

  // Slave outputs in a fabric reset
  // From the third rising edge of hclk after hresetn falls, and for as long
  // as it stays low, hreadyout is high, hresp OKAY and irq low. An edge at
  // the very time of the fall is not counted. Sampled at the falling edge,
  // away from the slave's own edges.
  int edges_in_reset = 0;

  always @(posedge hclk) begin
    if (hresetn_raw) begin
      edges_in_reset = 0;
    end else if ($time > hresetn_fell) begin
      edges_in_reset++;
    end
  end

  always @(negedge hclk) begin
    if (!hresetn_raw && edges_in_reset == 2 && !hreadyout) begin
      reset_met_wait++;
    end
    if (!hresetn_raw && edges_in_reset >= 3) begin
      if (!hreadyout || hresp) begin
        fail($sformatf("hreadyout %b hresp %b after rising edge %0d of a fabric reset", hreadyout, hresp, edges_in_reset));
      end else if (irq) begin
        fail($sformatf("irq high after rising edge %0d of a fabric reset", edges_in_reset));
      end else begin
        pass();
      end
    end
  end

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  int unsigned write_serial = 1;

  task automatic queue(logic write, logic [11:0] addr, logic [31:0] wdata, int gap = 0, logic [2:0] size = 3'd2);
    requests.push_back('{write, addr, size, wdata, gap});
  endtask

  function automatic logic [31:0] table_data();
    write_serial++;
    return {write_serial[19:0], 12'(($urandom & 32'hFFF))};
  endfunction

  task automatic drain();
    while (requests.size() > 0) begin
      @(posedge hclk);
    end
    repeat (60) @(posedge hclk);
  endtask

  task automatic quiet();
    while (!core_rst_raw || !hresetn_raw || !hrst_n || !core_rst_n || h_core_down) begin
      @(posedge hclk);
    end
    #(400 * NS);
  endtask

  task automatic random_access();
    int          pick;
    logic [11:0] addr;
    pick = $urandom_range(99, 0);
    if (pick < 30) begin
      addr = {7'd0, 3'($urandom_range(7, 0)), 2'b00};
      if (addr == A_CMD || addr == A_STATUS) addr = A_IRQ_STATUS;
      queue(1'($urandom_range(1, 0)), addr, $urandom, $urandom_range(2, 0));
    end else if (pick < 60) begin
      addr = A_TABLE + {2'b00, 8'($urandom_range(255, 0)), 2'b00};
      queue(1'($urandom_range(1, 0)), addr, table_data(), $urandom_range(2, 0));
    end else if (pick < 72) begin
      case ($urandom_range(2, 0))
        0:       addr = A_STATUS;
        1:       addr = A_DROPS;
        default: addr = A_FRAMES;
      endcase
      queue(1'($urandom_range(1, 0)), addr, $urandom, $urandom_range(2, 0));
    end else if (pick < 77) begin
      queue(1'b1, A_CMD, {29'd0, 3'($urandom_range(7, 1))}, $urandom_range(2, 0));
    end else if (pick < 85) begin
      // Wrong size or alignment, to registers and to the table
      addr = $urandom_range(1, 0) == 1 ? A_SEARCH : A_TABLE + 12'h010;
      if ($urandom_range(1, 0) == 1) queue(1'($urandom_range(1, 0)), addr, $urandom, 0, 3'($urandom_range(1, 0)));
      else queue(1'($urandom_range(1, 0)), addr + 12'($urandom_range(3, 1)), $urandom, 0);
    end else if (pick < 92) begin
      // Unmapped words: 10 to 255 and 512 to 1023
      addr = {2'b00, 8'($urandom_range(255, 10)), 2'b00};
      if ($urandom_range(1, 0) == 1) addr = addr | {1'b1, 1'($urandom_range(1, 0)), 10'd0};
      queue(1'($urandom_range(1, 0)), addr, $urandom, $urandom_range(3, 0));
    end else begin
      queue(1'b1, A_IRQ_ENABLE, {28'd0, 4'($urandom)}, 0);
      queue(1'b1, A_IRQ_STATUS, {28'd0, 4'($urandom)}, 0);
    end
  endtask

  task automatic random_config();
    queue(1'b1, A_SEARCH, $urandom, 0);
    queue(1'b1, A_DETECT, $urandom, 0);
    queue(1'b1, A_LOOP, $urandom, 0);
  endtask

  // Reset of one side at each offset across a command crossing
  task automatic sweep_command(int side);
    for (int step = 0; step < 60; step++) begin
      quiet();
      fork
        pulse_reset(side, step * 4 * NS, RESET_LENGTH);
      join_none
      queue(1'b1, A_CMD, {29'd0, 3'($urandom_range(7, 1))});
      #(1500 * NS);
      queue(1'b1, A_CMD, {29'd0, 3'($urandom_range(7, 1))});
      drain();
    end
  endtask

  // Reset of one side at each offset across a configuration copy
  task automatic sweep_config(int side);
    cfg_auto = 0;
    for (int step = 0; step < 80; step++) begin
      quiet();
      random_config();
      drain();
      #(200 * NS);
      cfg_kick = 1;
      fork
        pulse_reset(side, step * 4 * NS, RESET_LENGTH);
      join_none
      #(2000 * NS);
    end

    // A second copy asked for just after the first, while the first's
    // acknowledge is still high, with the reset across the second
    for (int step = 0; step < 40; step++) begin
      quiet();
      random_config();
      drain();
      #(200 * NS);
      cfg_kick = 1;
      wait (collecting);
      random_config();
      wait (!collecting);
      cfg_kick = 1;
      fork
        pulse_reset(side, step * 4 * NS, RESET_LENGTH);
      join_none
      #(2000 * NS);
    end
    cfg_auto = 1;
  endtask

  // Reset of one side at each offset across a table read or write. The next
  // accesses wait in the queue, so after a fabric reset they start at once,
  // and with the long latency they meet the core still busy with the first.
  task automatic sweep_table(int side);
    for (int step = 0; step < 160; step++) begin
      quiet();
      table_latency = step % 2 == 0 ? 6 : 50;
      fork
        pulse_reset(side, (step / 2) * 4 * NS, RESET_LENGTH);
      join_none
      queue(step % 4 == 3, A_TABLE + {2'b00, 8'($urandom_range(255, 0)), 2'b00}, table_data());
      queue(1'b0, A_TABLE + {2'b00, 8'($urandom_range(255, 0)), 2'b00}, 0);
      queue(1'b0, A_STATUS, 0);
      drain();
      #(1000 * NS);
    end
    table_latency = -1;
  endtask

  // ------------------------------------------------------------------
  // Final checks
  // ------------------------------------------------------------------

  // Commands taken must be the commands written, in order, each at most once.
  // One written clear of every reset must arrive within 700 ns, and one
  // written well inside a core reset must not arrive at all. The pairing of
  // taken to written commands is the one with the fewest faults, so that a
  // command lost to a reset cannot shift the blame onto its neighbours.
  task automatic check_commands();
    int  ns;
    int  nr;
    int  cost [];
    byte step [];
    bit  must [];
    bit  banned [];
    int  i;
    int  j;
    int  lost;
    int  invented;
    ns = sent.size();
    nr = received.size();
    if ($test$plusargs("dump_commands")) begin
      foreach (sent[k]) $display("sent %0d at %0t", sent[k].code, sent[k].at);
      foreach (received[k]) $display("received %0d at %0t", received[k].code, received[k].at);
      foreach (resets[k]) $display("reset %0d from %0t to %0t", resets[k].side, resets[k].start, resets[k].stop);
    end
    must   = new[ns];
    banned = new[ns];
    foreach (sent[k]) begin
      must[k]   = !reset_near(SIDE_BOTH, sent[k].at - 200 * NS, sent[k].at + 1200 * NS);
      banned[k] = reset_covers(SIDE_CORE, sent[k].at - 80 * NS, sent[k].at + 20 * NS);
    end

    cost = new[(ns + 1) * (nr + 1)];
    step = new[(ns + 1) * (nr + 1)];
    for (i = 0; i <= ns; i++) begin
      for (j = 0; j <= nr; j++) begin
        automatic int index = i * (nr + 1) + j;
        automatic int best = 1 << 30;
        automatic int choice = 0;
        if (i == 0 && j == 0) begin
          best = 0;
        end
        if (i > 0 && cost[index - nr - 1] + int'(must[i - 1]) < best) begin
          best   = cost[index - nr - 1] + int'(must[i - 1]);
          choice = 1;
        end
        if (j > 0 && cost[index - 1] + 1 < best) begin
          best   = cost[index - 1] + 1;
          choice = 2;
        end
        if (i > 0 && j > 0 && !banned[i - 1] && sent[i - 1].code == received[j - 1].code
            && sent[i - 1].at < received[j - 1].at && sent[i - 1].at + 1200 * NS > received[j - 1].at
            && cost[index - nr - 2] <= best) begin
          best   = cost[index - nr - 2];
          choice = 3;
        end
        cost[index] = best;
        step[index] = byte'(choice);
      end
    end

    lost     = 0;
    invented = 0;
    i = ns;
    j = nr;
    while (i > 0 || j > 0) begin
      case (step[i * (nr + 1) + j])
        1: begin
          if (must[i - 1]) begin
            fail($sformatf("command %0d written at %0t ns lost", sent[i - 1].code, sent[i - 1].at / NS));
            lost++;
          end
          i--;
        end
        2: begin
          fail($sformatf("command %0d at %0t ns was never written, or repeats one", received[j - 1].code, received[j - 1].at / NS));
          invented++;
          j--;
        end
        default: begin
          if (must[i - 1] && received[j - 1].at > sent[i - 1].at + 700 * NS) begin
            fail($sformatf("command %0d written at %0t ns arrived late", sent[i - 1].code, sent[i - 1].at / NS));
          end
          i--;
          j--;
        end
      endcase
    end
    if (lost == 0 && invented == 0) pass();
    $display("commands: %0d written, %0d taken by the core, %0d lost, %0d invented or repeated", ns, nr, lost, invented);
  endtask

  task automatic check_events();
    int lost;
    int invented;
    int count_fired [4];
    int count_taken [4];
    int f;
    lost     = 0;
    invented = 0;
    foreach (fired[i]) begin
      bit seen;
      seen = 0;
      foreach (taken[j]) begin
        if (taken[j].bit_index == fired[i].bit_index && taken[j].at > fired[i].at && taken[j].at <= fired[i].at + 2000 * NS) begin
          seen = 1;
        end
      end
      if (!seen && !reset_near(SIDE_BOTH, fired[i].at - 300 * NS, fired[i].at + 2000 * NS)) begin
        fail($sformatf("event %0d at %0t ns never set IRQ_STATUS", fired[i].bit_index, fired[i].at / NS));
        lost++;
      end
    end
    count_fired = '{0, 0, 0, 0};
    count_taken = '{0, 0, 0, 0};
    f = 0;
    foreach (taken[j]) begin
      while (f < fired.size() && fired[f].at < taken[j].at) begin
        count_fired[fired[f].bit_index]++;
        f++;
      end
      count_taken[taken[j].bit_index]++;
      if (count_taken[taken[j].bit_index] > count_fired[taken[j].bit_index]) begin
        fail($sformatf("IRQ_STATUS bit %0d set at %0t ns without an event", taken[j].bit_index, taken[j].at / NS));
        invented++;
        count_taken[taken[j].bit_index] = count_fired[taken[j].bit_index];
      end
    end
    if (lost == 0 && invented == 0) pass();
    $display("events: %0d fired, %0d interrupt sets, %0d lost, %0d invented", fired.size(), taken.size(), lost, invented);
  endtask

  task automatic check_effects();
    foreach (no_effect[i]) begin
      if (exec_log.exists(no_effect[i])) begin
        fail($sformatf("table write %h refused with ERROR but done", no_effect[i]));
      end else begin
        pass();
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Test sequence
  // ------------------------------------------------------------------

  initial begin : main
    int rounds;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 6000;

    // Power-up: both resets together
    resets.push_back('{SIDE_BOTH, 0, 300 * NS});
    #(300 * NS);
    core_rst_raw = 1'b1;
    hresetn_raw  = 1'b1;
    #(3000 * NS);

    // Reset values, read back and the ID
    queue(1'b0, A_ID, 0);
    queue(1'b0, A_SEARCH, 0);
    queue(1'b0, A_DETECT, 0);
    queue(1'b0, A_LOOP, 0);
    queue(1'b0, A_IRQ_ENABLE, 0);
    queue(1'b0, A_IRQ_STATUS, 0);
    queue(1'b0, A_CMD, 0);
    queue(1'b1, A_SEARCH, 32'hFFFF_FFFF);
    queue(1'b0, A_SEARCH, 0);
    queue(1'b1, A_LOOP, 32'h1234_5678);
    queue(1'b0, A_LOOP, 0);
    queue(1'b0, A_STATUS, 0);
    queue(1'b1, A_TABLE + 12'h3FC, table_data());
    queue(1'b0, A_TABLE + 12'h3FC, 0);
    queue(1'b0, A_DROPS, 0);
    queue(1'b0, A_FRAMES, 0);
    queue(1'b0, 12'h0FC, 0);
    queue(1'b1, A_DETECT, 32'h0000_0011, 0, 3'd1);
    queue(1'b0, A_TABLE + 12'h002, 0);
    drain();

    // Two drop events in consecutive cycles raise irq
    queue(1'b1, A_IRQ_STATUS, 32'hF);
    queue(1'b1, A_IRQ_ENABLE, 32'h2);
    drain();
    event_rate = 0;
    #(1000 * NS);
    event_pair_bit = 1;
    event_pair_request = 1;
    #(1000 * NS);
    if (!irq) fail("irq not raised by two drop events in consecutive cycles");
    else pass();
    queue(1'b0, A_IRQ_STATUS, 0);
    queue(1'b1, A_IRQ_STATUS, 32'h2);
    drain();

    // Second event at each distance from the first, across the handshake
    for (int gap = 1; gap <= 80; gap++) begin
      event_pair_bit = gap % 4;
      event_pair_gap = gap;
      event_pair_request = 1;
      #(3000 * NS);
    end
    event_pair_gap = 1;
    event_rate = 400;

    // Eight commands of several bits back to back fill the queue
    for (int i = 0; i < 8; i++) begin
      queue(1'b1, A_CMD, {29'd0, 3'($urandom_range(7, 3))});
    end
    drain();
    #(2000 * NS);

    $display("sweeps start at %0t ns", $time / NS);
    sweep_command(SIDE_CORE);
    sweep_command(SIDE_FABRIC);
    sweep_config(SIDE_CORE);
    sweep_config(SIDE_FABRIC);
    sweep_table(SIDE_CORE);
    sweep_table(SIDE_FABRIC);

    // Random traffic with resets of either side at random times
    $display("random traffic starts at %0t ns", $time / NS);
    for (int i = 0; i < rounds; i++) begin
      if (i % 40 == 0) random_config();
      random_access();
      if ($urandom_range(299, 0) == 0) begin
        fork
          pulse_reset($urandom_range(1, 0) == 1 ? SIDE_CORE : SIDE_FABRIC, $urandom_range(400, 0) * NS,
                      $urandom_range(3, 0) == 0 ? $urandom_range(400, 120) * NS : RESET_LENGTH);
        join_none
      end
      while (requests.size() > 8) begin
        @(posedge hclk);
      end
    end
    drain();
    event_rate = 0;
    #(5000 * NS);

    check_commands();
    check_events();
    check_effects();
    $display("transfers: %0d completed, %0d ERROR responses, %0d cut by a fabric reset, %0d started in the first cycles after one", completed, error_responses, aborted, taken_in_reset);
    if (taken_in_reset == 0) fail("no transfer started in the first cycle after hresetn rises");
    $display("early address phases at the release of hresetn: %0d, %0d core accesses among them answered OKAY", early_starts, early_core_ok);
    if (early_core_ok == 0) fail("no core access taken at the first edge after hresetn rises");
    $display("fabric resets that met a waiting transfer: %0d", reset_met_wait);
    if (reset_met_wait == 0) fail("no fabric reset met a transfer waiting on hreadyout");
    $display("CMD writes that waited for room in the command queue: %0d", cmd_waited);
    if (cmd_waited == 0) fail("no CMD write found the command queue full");
    $display("configuration copies: %0d, %0d taken, %0d abandoned", cfg_copies, cfg_taken, cfg_abandoned);
    $display("resets: %0d", resets.size());
    $display("%0d passed, %0d failed", checks, errors);
    if (errors != 0) begin
      $fatal(1, "cdc_tb: %0d checks failed", errors);
    end
    $finish;
  end

endmodule
