// Self-checking top-level testbench of Markab-DESP
module markab_desp_tb;

  import markab_desp_tb_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CMD        = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_SEARCH     = 12'h014;
  localparam logic [11:0] REG_DETECT     = 12'h018;
  localparam logic [11:0] REG_LOOP       = 12'h01C;
  localparam logic [11:0] REG_DROPS      = 12'h020;
  localparam logic [11:0] REG_FRAMES     = 12'h024;
  localparam logic [11:0] REG_TABLE      = 12'h400;

  // Each revision's design description can give its own ID as a bench
  // define. Without one the bench expects the released databases' value.
`ifndef MARKAB_DESP_ID
`define MARKAB_DESP_ID 32'h4D44_0001
`endif
  localparam logic [31:0] ID_VALUE       = `MARKAB_DESP_ID;
  localparam logic [31:0] SEARCH_RESET   = 32'h0220_FE05;
  localparam logic [31:0] DETECT_RESET   = 32'h0000_0060;
  localparam logic [31:0] LOOP_RESET     = 32'h0001_8063;

  localparam logic [31:0] CMD_START      = 32'h1;
  localparam logic [31:0] CMD_STOP       = 32'h2;
  localparam logic [31:0] CMD_CLEAR      = 32'h4;

  localparam int IRQ_FRAME_DONE = 0;
  localparam int IRQ_SYM_DROP   = 1;
  localparam int IRQ_TABLE_FULL = 2;
  localparam int IRQ_FRAMING    = 3;

  localparam real RESET_NS = 120.0;

  localparam int REPORT_FIFO_DEPTH = 8;

  // Clocks

  real core_period = 9.52;
  real hclk_period = 20.0;

  logic core_clk   = 1'b0;
  logic hclk       = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn    = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 9.52;
    end
    period_ns = core_period;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // hclk starts 3.1 ns late so that its edges never meet core_clk's exactly
  initial begin
    #(3.1);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // Design

  logic [15:0] s_axis_tdata      = '0;
  logic        s_axis_tvalid     = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast      = 1'b0;
  logic [47:0] m_axis_sym_tdata;
  logic        m_axis_sym_tvalid;
  logic        m_axis_sym_tready = 1'b0;
  logic        m_axis_sym_tlast;
  logic [63:0] m_axis_rpt_tdata;
  logic        m_axis_rpt_tvalid;
  logic        m_axis_rpt_tready = 1'b0;
  logic        m_axis_rpt_tlast;
  logic        hsel              = 1'b0;
  logic [11:0] haddr             = '0;
  logic [1:0]  htrans            = 2'b00;
  logic        hwrite            = 1'b0;
  logic [2:0]  hsize             = 3'd2;
  logic [31:0] hwdata            = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic        scan_en           = 1'b0;
  logic        test_mode         = 1'b0;
  logic [15:0] scan_in           = '0;
  logic [15:0] scan_out;

  // One slave on the bus, so its hreadyout is the bus hready
  assign hready = hreadyout;

  markab_desp dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tlast      (s_axis_tlast),
    .m_axis_sym_tdata  (m_axis_sym_tdata),
    .m_axis_sym_tvalid (m_axis_sym_tvalid),
    .m_axis_sym_tready (m_axis_sym_tready),
    .m_axis_sym_tlast  (m_axis_sym_tlast),
    .m_axis_rpt_tdata  (m_axis_rpt_tdata),
    .m_axis_rpt_tvalid (m_axis_rpt_tvalid),
    .m_axis_rpt_tready (m_axis_rpt_tready),
    .m_axis_rpt_tlast  (m_axis_rpt_tlast),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .irq               (irq),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Run settings

  string  test_name  = "workload";
  string  case_names = "workload";
  string  case_root  = "tests/cases/";
  int     seed       = 1;

  // Reset bookkeeping
  //
  // The core's synchronized reset acts from the third core_clk edge after the
  // input falls, so the core port checks start there. The AHB outputs must
  // be idle from the third rising edge of hclk after hresetn falls.

  realtime core_fall   [$];
  realtime core_rise   [$];
  realtime fabric_fall [$];
  realtime fabric_rise [$];
  bit      west_quiet   = 1'b0;
  bit      east_quiet   = 1'b0;
  bit      fabric_quiet = 1'b0;
  bit      core_down    = 1'b0;

  // Set once STATUS has read idle and cleared by the next start, so that
  // tready can be checked against the phase that software saw
  bit      stop_idle_read = 1'b0;

  // The reset starts 0.7 ns late so that it never falls on a clock edge
  task automatic apply_reset(input bit core, input bit fabric, input realtime length = RESET_NS);
    realtime begun;
    #(0.7);
    begun = $realtime;
    if (core) begin
      core_rst_n = 1'b0;
      core_down  = 1'b1;
      core_fall.push_back(begun);
    end
    if (fabric) begin
      hresetn = 1'b0;
      fabric_fall.push_back(begun);
    end
    fork
      begin
        if (core) begin
          repeat (3) @(posedge core_clk);
          #(0.1);
          west_quiet = 1'b1;
          east_quiet = 1'b1;
        end
      end
      begin
        if (fabric) begin
          repeat (3) @(posedge hclk);
          #(0.1);
          fabric_quiet = 1'b1;
        end
      end
    join
    #(length - ($realtime - begun));
    if (core) begin
      core_rst_n = 1'b1;
      core_rise.push_back($realtime);
    end
    if (fabric) begin
      hresetn      = 1'b1;
      fabric_quiet = 1'b0;
      fabric_rise.push_back($realtime);
    end
    checks_on = 1'b1;
    $asserton;
  endtask

  // True when [first, last] overlaps a core reset, widened by the given time
  // after its release
  function automatic bit core_reset_near(realtime first, realtime last, realtime after);
    foreach (core_fall[i]) begin
      realtime rise = (i < core_rise.size()) ? core_rise[i] : 1.0e18;
      if (last >= core_fall[i] && first <= rise + after) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit fabric_reset_near(realtime first, realtime last);
    foreach (fabric_fall[i]) begin
      realtime rise = (i < fabric_rise.size()) ? fabric_rise[i] : 1.0e18;
      if (last >= fabric_fall[i] && first <= rise) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Port behaviour during reset

  always @(negedge core_clk) begin
    if (west_quiet && s_axis_tready) begin
      fail($sformatf("s_axis_tready high at cycle %0d after a core reset and before start", cycle_now()));
    end
    if (stop_idle_read && s_axis_tready) begin
      fail($sformatf("s_axis_tready high at cycle %0d after STATUS read idle", cycle_now()));
      stop_idle_read = 1'b0;
    end
    if (east_quiet && (m_axis_sym_tvalid || m_axis_rpt_tvalid)) begin
      fail($sformatf("east tvalid high at cycle %0d after a core reset and before start", cycle_now()));
    end
  end

  always @(negedge hclk) begin
    if (fabric_quiet) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("hreadyout %b hresp %b at %0t, %0.1f ns after hresetn fell", hreadyout, hresp,
                       $realtime, $realtime - fabric_fall[$]));
      end
      if (irq !== 1'b0) begin
        fail("irq high while hresetn is low");
      end
    end
  end

  // Control outputs known once both domains are out of reset (a four-state
  // simulator sees X here; Verilator's two states cannot)
  bit xcheck_on = 1'b0;

  always @(negedge core_clk) begin
    if (xcheck_on) begin
      if ($isunknown({s_axis_tready, m_axis_sym_tvalid, m_axis_rpt_tvalid,
                      m_axis_sym_tlast, m_axis_rpt_tlast})) begin
        fail("core-side control output unknown after reset");
      end
    end
  end

  always @(negedge hclk) begin
    if (xcheck_on) begin
      if ($isunknown({hreadyout, hresp, irq})) begin
        fail("AHB control output unknown after reset");
      end
    end
  end

  // SRAM monitors run after the accesses of each rising edge
  always @(negedge core_clk) begin
    process_cycle(cycle_now());
  end

  // West port driver

  typedef struct {
    logic [15:0] data;
    bit          last;
    int          index;
  } beat_t;

  // Random values on every input before the first reset
  bit     random_inputs    = 1'b0;

  beat_t  west_queue [$];
  beat_t  west_beat;
  bit     west_busy        = 1'b0;
  bit     west_transfer    = 1'b0;
  int     west_gap_percent = 0;
  longint west_accepted    = 0;
  longint west_last_cycle  = -1;
  bit     west_last_tlast  = 1'b0;

  initial begin
    west_beat.data  = '0;
    west_beat.last  = 1'b0;
    west_beat.index = -1;
  end

  always @(negedge core_clk) begin
    west_transfer = s_axis_tvalid && s_axis_tready;
  end

  always @(posedge core_clk) begin
    if (west_transfer) begin
      note_sample(west_beat.index, west_beat.data);
      west_accepted++;
      west_last_cycle = cycle_now();
      west_last_tlast = west_beat.last;
      west_busy       = 1'b0;
      west_transfer   = 1'b0;
    end
    if (!west_busy && west_queue.size() > 0 && $urandom_range(99) >= west_gap_percent) begin
      west_beat = west_queue.pop_front();
      west_busy = 1'b1;
    end
    if (random_inputs) begin
      s_axis_tvalid <= 1'($urandom);
      s_axis_tdata  <= 16'($urandom);
      s_axis_tlast  <= ($urandom_range(99) < 5);
    end else begin
      s_axis_tvalid <= west_busy;
      s_axis_tdata  <= west_busy ? west_beat.data : 16'h0000;
      s_axis_tlast  <= west_busy && west_beat.last;
    end
  end

  task automatic west_push(input logic [15:0] data, input bit last, input int index);
    beat_t beat;
    beat.data  = data;
    beat.last  = last;
    beat.index = index;
    west_queue.push_back(beat);
  endtask

  // Drops the queue and any beat on offer, as after a reset
  task automatic west_flush();
    west_queue.delete();
    west_busy = 1'b0;
  endtask

  // Wait until the queue is empty and the last beat has transferred
  task automatic west_wait_idle(input longint limit_cycles, input string what);
    longint waited = 0;
    while ((west_queue.size() > 0 || west_busy) && waited < limit_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (west_queue.size() > 0 || west_busy) begin
      fail($sformatf("%s: west port still has %0d beats after %0d cycles", what,
                     west_queue.size() + west_busy, limit_cycles));
    end
  endtask

  // East port drivers and monitors

  typedef struct {
    logic [63:0] data;
    bit          last;
    longint      valid_cycle;
    longint      done_cycle;
  } east_beat_t;

  east_beat_t sym_beats [$];
  east_beat_t rpt_beats [$];

  int     sym_ready_percent = 100;
  int     rpt_ready_percent = 100;
  longint sym_stall_first   = -1;
  longint sym_stall_last    = -2;

  // The decoder's tready rule of a case: after the transfer of symbol
  // stall_after, tready falls at the stall_gap-th edge for stall_low edges
  int     stall_after       = -1;
  int     stall_gap         = 0;
  int     stall_low         = 0;
  bit     measure_latency   = 1'b0;
  int     user_phase [128];

  always @(posedge core_clk) begin
    longint now;
    now = cycle_now();
    m_axis_sym_tready <= !(now >= sym_stall_first && now <= sym_stall_last) &&
                         ($urandom_range(99) < (random_inputs ? 50 : sym_ready_percent));
    m_axis_rpt_tready <= ($urandom_range(99) < (random_inputs ? 50 : rpt_ready_percent));
  end

  bit          sym_waiting = 1'b0;
  logic [48:0] sym_held    = '0;
  longint      sym_first   = 0;
  longint      sym_ready_since = 0;
  bit          rpt_waiting = 1'b0;
  logic [64:0] rpt_held    = '0;
  longint      rpt_first   = 0;

  always @(negedge core_clk) begin
    longint now;
    now = cycle_now();
    if (!m_axis_sym_tready) begin
      sym_ready_since = now + 1;
    end
    if (m_axis_sym_tvalid) begin
      if (!sym_waiting) begin
        sym_waiting = 1'b1;
        sym_first   = now;
        sym_held    = {m_axis_sym_tlast, m_axis_sym_tdata};
      end else if ({m_axis_sym_tlast, m_axis_sym_tdata} != sym_held && checks_on && !core_down) begin
        fail($sformatf("symbol changed from %013h to %013h while waiting at cycle %0d",
                       sym_held, {m_axis_sym_tlast, m_axis_sym_tdata}, now));
        sym_held = {m_axis_sym_tlast, m_axis_sym_tdata};
      end
      if (m_axis_sym_tready) begin
        east_beat_t beat;
        beat.data        = {16'h0, m_axis_sym_tdata};
        beat.last        = m_axis_sym_tlast;
        beat.valid_cycle = sym_first;
        beat.done_cycle  = now;
        sym_beats.push_back(beat);
        sym_waiting = 1'b0;
        if (sym_beats.size() - 1 == stall_after) begin
          sym_stall_first = now + stall_gap;
          sym_stall_last  = now + stall_gap + stall_low - 1;
        end
        if (measure_latency && sym_first == now && now - sym_ready_since >= 64) begin
          int user;
          user = m_axis_sym_tdata[43:37];
          if (user_phase[user] < 0) begin
            fail($sformatf("symbol of user %0d before its report", user));
          end else begin
            symbol_latency(now, user_phase[user], m_axis_sym_tdata[36:32]);
          end
        end
      end
    end else if (sym_waiting) begin
      if (checks_on && !core_down) begin
        fail($sformatf("m_axis_sym_tvalid dropped at cycle %0d before the transfer", now));
      end
      sym_waiting = 1'b0;
    end

    if (m_axis_rpt_tvalid) begin
      if (!rpt_waiting) begin
        rpt_waiting = 1'b1;
        rpt_first   = now;
        rpt_held    = {m_axis_rpt_tlast, m_axis_rpt_tdata};
      end else if ({m_axis_rpt_tlast, m_axis_rpt_tdata} != rpt_held && checks_on && !core_down) begin
        fail($sformatf("report changed from %017h to %017h while waiting at cycle %0d",
                       rpt_held, {m_axis_rpt_tlast, m_axis_rpt_tdata}, now));
        rpt_held = {m_axis_rpt_tlast, m_axis_rpt_tdata};
      end
      if (m_axis_rpt_tready) begin
        east_beat_t beat;
        beat.data        = m_axis_rpt_tdata;
        beat.last        = m_axis_rpt_tlast;
        beat.valid_cycle = rpt_first;
        beat.done_cycle  = now;
        rpt_beats.push_back(beat);
        user_phase[m_axis_rpt_tdata[46:40]] = m_axis_rpt_tdata[9:0];
        rpt_waiting = 1'b0;
      end
    end else if (rpt_waiting) begin
      if (checks_on && !core_down) begin
        fail($sformatf("m_axis_rpt_tvalid dropped at cycle %0d before the transfer", now));
      end
      rpt_waiting = 1'b0;
    end
  end

  task automatic east_clear();
    sym_beats.delete();
    rpt_beats.delete();
    for (int u = 0; u < 128; u++) begin
      user_phase[u] = -1;
    end
  endtask

  // AHB-Lite master
  //
  // Transfers are single, with an idle cycle between them. The master drives
  // and samples just after the falling edge of hclk, half a cycle away from
  // the edges at which the slave samples, so that no assignment races them.

  bit      ahb_busy       = 1'b0;
  int      ahb_waits      = 0;
  bit      ahb_bad_error  = 1'b0;
  realtime ahb_began      = 0;
  realtime ahb_ended      = 0;
  longint  ahb_count      = 0;

  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error);
    bit      first_error = 1'b0;
    int      waits       = 0;
    realtime began;
    // A master drives IDLE while hresetn is low
    while (ahb_busy || !hresetn) @(negedge hclk);
    ahb_busy = 1'b1;
    @(negedge hclk);
    began  = $realtime;
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = addr;
    hwrite = write;
    hsize  = size;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = write ? wdata : 32'h0;
    rdata  = 32'h0;
    error  = 1'b0;
    forever begin
      if (hreadyout) begin
        rdata = hrdata;
        error = hresp;
        if (hresp && !first_error && hresetn) begin
          ahb_bad_error = 1'b1;
        end
        break;
      end
      if (hresp) begin
        first_error = 1'b1;
      end
      waits++;
      if (waits > 200000) begin
        fail($sformatf("AHB access to %03h still waiting after %0d cycles", addr, waits));
        break;
      end
      @(negedge hclk);
    end
    @(posedge hclk);
    ahb_waits = waits;
    ahb_began = began;
    ahb_ended = $realtime;
    ahb_count++;
    ahb_busy  = 1'b0;
  endtask

  task automatic ahb_read_raw(input logic [11:0] addr, output logic [31:0] rdata, output bit error);
    ahb_transfer(1'b0, addr, 32'h0, 3'd2, rdata, error);
  endtask

  task automatic ahb_write_raw(input logic [11:0] addr, input logic [31:0] wdata, output bit error);
    logic [31:0] unused;
    ahb_transfer(1'b1, addr, wdata, 3'd2, unused, error);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] rdata);
    bit error;
    ahb_read_raw(addr, rdata, error);
    if (error) begin
      fail($sformatf("AHB read of %03h got ERROR", addr));
    end
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] wdata);
    bit error;
    ahb_write_raw(addr, wdata, error);
    if (error) begin
      fail($sformatf("AHB write of %08h to %03h got ERROR", wdata, addr));
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ahb_read(addr, value);
    check(value === expected, $sformatf("%s: read %08h from %03h, expected %08h", what, value, addr, expected));
  endtask

  function automatic void step(string message);
    note($sformatf("cycle %0d: %s", cycle_now(), message));
  endfunction

  // Cycles and waits

  task automatic core_cycles(input longint count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic hclk_cycles(input longint count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_core_cycle(input longint cycle);
    while (cycle_now() < cycle) @(posedge core_clk);
  endtask

  // Poll STATUS until the core answers, as it does once its reset has ended
  task automatic wait_core_up(input string what);
    logic [31:0] value;
    bit          error = 1'b1;
    int          tries = 0;
    while (error && tries < 400) begin
      ahb_read_raw(REG_STATUS, value, error);
      tries++;
    end
    if (error) begin
      fail($sformatf("%s: core resources still answer ERROR after %0d reads", what, tries));
    end
    core_down = 1'b0;
  endtask

  // Checks after a core reset: idle, counters cleared, table free
  task automatic check_core_fresh(input string what, input bit whole_table);
    logic [31:0] value;
    core_cycles(300);
    ahb_read(REG_STATUS, value);
    check(value[3:0] == 4'h0, $sformatf("%s: STATUS %08h after core reset, expected idle", what, value));
    expect_read(REG_FRAMES, 32'h0, {what, ": FRAMES after core reset"});
    expect_read(REG_DROPS, 32'h0, {what, ": DROPS after core reset"});
    for (int u = 0; u < 128; u += (whole_table ? 1 : 37)) begin
      ahb_read(REG_TABLE + 12'(8 * u), value);
      check(value[13:12] == 2'd0, $sformatf("%s: table entry %0d word 0 is %08h, not FREE", what, u, value));
    end
  endtask

  // Expected data of a reference case

  logic [16:0] case_frame   [SAMPLES];
  logic [32:0] case_regs    [3];
  logic [32:0] case_counts  [3];
  logic [64:0] case_reports [256];
  logic [48:0] case_symbols [8192];
  logic [32:0] case_table   [256];
  string       case_loaded = "";
  longint      frame_cycles = 0;

  // Every array is one bit wider than its data and filled with that bit set,
  // so a missing file or a short one shows as entries that kept it
  task automatic load_case(input string name);
    string dir = {case_root, name, "/"};
    int    missing = 0;
    foreach (case_frame[i])   case_frame[i]   = '1;
    foreach (case_regs[i])    case_regs[i]    = '1;
    foreach (case_counts[i])  case_counts[i]  = '1;
    foreach (case_reports[i]) case_reports[i] = '1;
    foreach (case_symbols[i]) case_symbols[i] = '1;
    foreach (case_table[i])   case_table[i]   = '1;
    $readmemh({dir, "frame.hex"}, case_frame);
    $readmemh({dir, "regs.hex"}, case_regs);
    $readmemh({dir, "counts.hex"}, case_counts);
    $readmemh({dir, "table.hex"}, case_table);
    foreach (case_frame[i])  if (case_frame[i][16])  missing++;
    foreach (case_regs[i])   if (case_regs[i][32])   missing++;
    foreach (case_counts[i]) if (case_counts[i][32]) missing++;
    foreach (case_table[i])  if (case_table[i][32])  missing++;
    if (missing > 0) begin
      fail($sformatf("case %s: %0d entries missing from frame, regs, counts or table", name, missing));
      case_loaded = "";
      return;
    end
    if (case_counts[0] > 0) $readmemh({dir, "reports.hex"}, case_reports);
    if (case_counts[1] > 0) $readmemh({dir, "symbols.hex"}, case_symbols);
    if (case_counts[0] > 256 || case_counts[1] > 8192) begin
      fail($sformatf("case %s: counts %0d reports and %0d symbols exceed the bench's arrays",
                     name, case_counts[0], case_counts[1]));
      case_loaded = "";
      return;
    end
    for (int i = 0; i < case_counts[0]; i++) if (case_reports[i][64]) missing++;
    for (int i = 0; i < case_counts[1]; i++) if (case_symbols[i][48]) missing++;
    if (missing > 0) begin
      fail($sformatf("case %s: %0d reports or symbols missing", name, missing));
      case_loaded = "";
      return;
    end
    case_loaded = name;
    note($sformatf("case %s: %0d reports, %0d symbols, %0d passes, SEARCH %08h DETECT %08h LOOP %08h",
                   name, case_counts[0], case_counts[1], case_counts[2],
                   case_regs[0][31:0], case_regs[1][31:0], case_regs[2][31:0]));
  endtask

  // Cycles a frame of the loaded case may take, from the clamped SEARCH fields
  function automatic longint case_frame_limit();
    int hyp_count = case_regs[0][4:0];
    int segments  = case_regs[0][21:16];
    int max_iter  = case_regs[0][27:24];
    if (hyp_count == 0) hyp_count = 1;
    if (hyp_count > 16) hyp_count = 16;
    if (segments == 0) segments = 1;
    if (segments > 32) segments = 32;
    if (max_iter == 0) max_iter = 1;
    return 2 * (SAMPLES + max_iter * (hyp_count * (segments * 31000 + 4096) + 12 * 8456)) + 20000;
  endfunction

  task automatic configure_case();
    ahb_write(REG_SEARCH, case_regs[0][31:0]);
    ahb_write(REG_DETECT, case_regs[1][31:0]);
    ahb_write(REG_LOOP, case_regs[2][31:0]);
  endtask

  task automatic start_core();
    west_quiet     = 1'b0;
    east_quiet     = 1'b0;
    stop_idle_read = 1'b0;
    ahb_write(REG_CMD, CMD_START);
  endtask

  task automatic queue_case_frame();
    for (int n = 0; n < SAMPLES; n++) begin
      west_push(case_frame[n][15:0], n == SAMPLES - 1, n);
    end
  endtask

  // Wait for a pending bit of IRQ_STATUS through the irq pin, then clear it
  task automatic wait_irq_bit(input int bit_index, input longint limit_cycles, input string what);
    logic [31:0] value;
    longint      waited = 0;
    ahb_write(REG_IRQ_ENABLE, 32'(1) << bit_index);
    while (!irq && waited < limit_cycles) begin
      core_cycles(64);
      waited += 64;
      if (waited % 65536 == 0) begin
        logic [31:0] status;
        ahb_read(REG_STATUS, status);
        step($sformatf("%s: waiting, STATUS %08h", what, status));
      end
    end
    if (!irq) begin
      fail($sformatf("%s: irq did not rise within %0d cycles", what, limit_cycles));
      return;
    end
    ahb_read(REG_IRQ_STATUS, value);
    check(value[bit_index], $sformatf("%s: irq high but IRQ_STATUS is %08h", what, value));
    ahb_write(REG_IRQ_STATUS, 32'(1) << bit_index);
    ahb_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // Wait until neither east port has moved for a while
  task automatic east_wait_quiet(input int quiet_cycles, input longint limit_cycles);
    longint waited = 0;
    int     still  = 0;
    while (still < quiet_cycles && waited < limit_cycles) begin
      @(posedge core_clk);
      waited++;
      if (m_axis_sym_tvalid || m_axis_rpt_tvalid) still = 0;
      else still++;
    end
  endtask

  // Result comparisons

  function automatic bit report_last_expected(int i);
    if (i == case_counts[0] - 1) return 1'b1;
    return case_reports[i][51:48] != case_reports[i + 1][51:48];
  endfunction

  task automatic compare_reports(input string what);
    int shown = 0;
    check(rpt_beats.size() == case_counts[0],
          $sformatf("%s: %0d reports, expected %0d", what, rpt_beats.size(), case_counts[0]));
    for (int i = 0; i < rpt_beats.size() && i < case_counts[0]; i++) begin
      if (rpt_beats[i].data !== case_reports[i][63:0] || rpt_beats[i].last !== report_last_expected(i)) begin
        if (shown < 8) begin
          fail($sformatf("%s: report %0d is %016h last %0d, expected %016h last %0d", what, i,
                         rpt_beats[i].data, rpt_beats[i].last, case_reports[i][63:0],
                         report_last_expected(i)));
        end else begin
          error_count++;
        end
        shown++;
      end
    end
  endtask

  // Symbols are checked per user in symbol order. With drops allowed every
  // received symbol must still be the expected one, and each user's symbol
  // 31 must arrive. Without drops the interleaving must match exactly too.
  task automatic compare_symbols(input string what, input bit drops_allowed, output int dropped);
    int expected_of_user [128][$];
    int received_of_user [128][$];
    int shown = 0;
    dropped = 0;
    for (int i = 0; i < case_counts[1]; i++) begin
      expected_of_user[case_symbols[i][43:37]].push_back(i);
    end
    foreach (sym_beats[i]) begin
      received_of_user[sym_beats[i].data[43:37]].push_back(i);
      if (sym_beats[i].last !== (sym_beats[i].data[36:32] == 5'd31)) begin
        fail($sformatf("%s: symbol %0d of user %0d has tlast %0d", what, sym_beats[i].data[36:32],
                       sym_beats[i].data[43:37], sym_beats[i].last));
      end
    end
    for (int u = 0; u < 128; u++) begin
      int position = 0;
      if (received_of_user[u].size() > 0 && expected_of_user[u].size() == 0) begin
        fail($sformatf("%s: %0d symbols of user %0d, which the case does not despread", what,
                       received_of_user[u].size(), u));
        continue;
      end
      foreach (received_of_user[u][k]) begin
        logic [47:0] got = sym_beats[received_of_user[u][k]].data[47:0];
        bit          hit = 1'b0;
        while (position < expected_of_user[u].size()) begin
          logic [47:0] want = case_symbols[expected_of_user[u][position]][47:0];
          position++;
          if (got === want) begin
            hit = 1'b1;
            break;
          end
          if (!drops_allowed || want[36:32] == 5'd31 || want[36:32] >= got[36:32]) begin
            if (shown < 8) begin
              fail($sformatf("%s: user %0d symbol %0d is %012h, expected %012h", what, u,
                             got[36:32], got, want));
            end else begin
              error_count++;
            end
            shown++;
            hit = 1'b1;
            break;
          end
          dropped++;
        end
        if (!hit) begin
          fail($sformatf("%s: user %0d has more symbols than expected", what, u));
          break;
        end
      end
      if (position < expected_of_user[u].size()) begin
        int left = expected_of_user[u].size() - position;
        if (!drops_allowed || case_symbols[expected_of_user[u][$]][36:32] == 5'd31) begin
          fail($sformatf("%s: user %0d missing its last %0d symbols", what, u, left));
        end
        dropped += left;
      end
    end
    if (!drops_allowed) begin
      check(sym_beats.size() == case_counts[1],
            $sformatf("%s: %0d symbols, expected %0d", what, sym_beats.size(), case_counts[1]));
      for (int i = 0; i < sym_beats.size() && i < case_counts[1]; i++) begin
        if (sym_beats[i].data[47:0] !== case_symbols[i][47:0]) begin
          fail($sformatf("%s: symbol %0d in port order is %012h, expected %012h (interleaving)", what, i,
                         sym_beats[i].data[47:0], case_symbols[i][47:0]));
          break;
        end
      end
    end
  endtask

  // Symbols the case expects to be dropped: 32 for every user it despreads,
  // less those in its file
  function automatic int case_drops();
    bit users [128];
    int count = 0;
    for (int u = 0; u < 128; u++) users[u] = 1'b0;
    for (int i = 0; i < case_counts[1]; i++) users[case_symbols[i][43:37]] = 1'b1;
    for (int u = 0; u < 128; u++) if (users[u]) count++;
    return 32 * count - int'(case_counts[1]);
  endfunction

  task automatic compare_table(input string what);
    logic [31:0] value;
    int          shown = 0;
    for (int w = 0; w < 256; w++) begin
      ahb_read(REG_TABLE + 12'(4 * w), value);
      if (value !== case_table[w][31:0]) begin
        if (shown < 8) begin
          fail($sformatf("%s: table word %0d is %08h, expected %08h", what, w, value, case_table[w][31:0]));
        end else begin
          error_count++;
        end
        shown++;
      end
    end
  endtask

  // Report port held low from the frame's start until its first report has
  // waited this many cycles, then ready at random (0: always ready)
  int rpt_hold = 0;

  task automatic hold_reports(input string name);
    logic [31:0] value;
    longint      waited = 0;
    // A frame that ends with no report ends the wait too
    ahb_write(REG_IRQ_ENABLE, 32'(1) << IRQ_FRAME_DONE);
    while (!m_axis_rpt_tvalid && !irq && waited < case_frame_limit()) begin
      @(posedge core_clk);
      waited++;
    end
    check(m_axis_rpt_tvalid, {name, ": no report arrived to hold"});
    core_cycles(rpt_hold);
    ahb_read(REG_STATUS, value);
    check(rpt_beats.size() == 0 && sym_beats.size() == 0,
          $sformatf("%s: %0d reports and %0d symbols passed a held report port", name, rpt_beats.size(),
                    sym_beats.size()));
    // The report step waits on a full FIFO, so no pass may start
    if (case_counts[0] > REPORT_FIFO_DEPTH) begin
      check(value[2:0] == 3'd4, $sformatf("%s: STATUS %08h with %0d reports held, expected report", name, value,
                                          REPORT_FIFO_DEPTH));
    end
    step($sformatf("%s: report port released, STATUS %08h", name, value));
    rpt_ready_percent = 50;
  endtask

  // One frame of a case, from an idle core to its results
  //
  // With stop written once ingest ends, the core finishes the frame and
  // idles, so the frame-done event closes the run.
  task automatic run_case_frame(input string name, input bit drops_allowed, input bit figures);
    logic [31:0] value;
    longint      begun;
    longint      limit;
    longint      last_sample;
    int          dropped;
    frame_cycles = 0;
    load_case(name);
    if (case_loaded == "") return;
    limit = case_frame_limit();
    configure_case();
    ahb_write(REG_IRQ_STATUS, 32'hF);
    init();
    east_clear();
    measure_latency = figures;
    begun = cycle_now();
    if (rpt_hold > 0) rpt_ready_percent = 0;
    start_core();
    queue_case_frame();
    west_wait_idle(4 * SAMPLES, name);
    last_sample = west_last_cycle;
    ahb_write(REG_CMD, CMD_STOP);
    if (rpt_hold > 0) hold_reports(name);
    wait_irq_bit(IRQ_FRAME_DONE, limit, {name, ": frame done"});
    rpt_ready_percent = 100;
    if (first_fft_access > last_sample) begin
      note($sformatf("%s: search began %0d cycles after the last sample", name, first_fft_access - last_sample));
    end
    east_wait_quiet(600, 200000);
    measure_latency = 1'b0;
    ahb_read(REG_STATUS, value);
    check(value[3:0] == 4'h0, $sformatf("%s: STATUS %08h after the frame, expected idle", name, value));
    compare_reports(name);
    compare_symbols(name, drops_allowed, dropped);
    compare_table(name);
    check(pass_count() == case_counts[2],
          $sformatf("%s: %0d passes seen, expected %0d", name, pass_count(), case_counts[2]));
    if (!drops_allowed) dropped = case_drops();
    ahb_read(REG_DROPS, value);
    check(value[15:0] == 16'(dropped),
          $sformatf("%s: DROPS counts %0d symbols, %0d went missing", name, value[15:0], dropped));
    if (dropped > 0) begin
      ahb_read(REG_IRQ_STATUS, value);
      check(value[IRQ_SYM_DROP], $sformatf("%s: %0d symbols dropped but IRQ_STATUS is %08h", name, dropped, value));
    end
    note($sformatf("%s: frame took %0d cycles, %0d symbols received, %0d dropped, %0d lane streams",
                   name, cycle_now() - begun, sym_beats.size(), dropped, lane_stream_count));
    if (figures) begin
      print_srams();
      collect_figures(name);
    end
    frame_cycles = cycle_now() - begun;
  endtask

  // Figures of the run, the longest over its frames, printed once at its end

  longint run_fft       = -1;
  longint run_lane_pass = -1;
  longint run_writeback = -1;
  longint run_spread    = -1;
  longint run_latency   = -1;
  longint run_pass      = -1;
  bit     run_figures   = 1'b0;

  function automatic longint longest(longint a, longint b);
    return a > b ? a : b;
  endfunction

  task automatic collect_figures(input string what);
    run_figures = 1'b1;
    if (fft_count == 0) fail({what, ": no transform seen, so fft_cycles is not measured"});
    if (lane_stream_count == 0) fail({what, ": no lane read stream seen, so lane_pass_cycles is not measured"});
    if (writeback_count == 0) fail({what, ": no residual write-back seen, so writeback_cycles is not measured"});
    if (latency_count == 0) fail({what, ": no symbol latency measured"});
    if (pass_cycles_max() < 0) fail({what, ": fewer than two passes in a row, so pass_cycles is not measured"});
    run_fft       = longest(run_fft, fft_max);
    run_lane_pass = longest(run_lane_pass, lane_stream_max);
    if (writeback_count > 0) begin
      run_writeback = longest(run_writeback, writeback_max);
      run_spread    = longest(run_spread, writeback_max - writeback_min);
    end
    run_latency   = longest(run_latency, latency_max);
    run_pass      = longest(run_pass, pass_cycles_max());
    note($sformatf("%s: transforms %0d (%0d to %0d cycles), write-backs %0d (%0d to %0d cycles), latency %0d to %0d over %0d symbols",
                   what, fft_count, fft_min, fft_max, writeback_count, writeback_min, writeback_max,
                   latency_min, latency_max, latency_count));
  endtask

  task automatic print_figures();
    if (!run_figures) return;
    if (run_fft >= 0)       $display("FIGURE fft_cycles %0d", run_fft);
    if (run_lane_pass >= 0) $display("FIGURE lane_pass_cycles %0d", run_lane_pass);
    if (run_writeback >= 0) $display("FIGURE writeback_cycles %0d", run_writeback);
    if (run_spread >= 0)    $display("FIGURE writeback_spread %0d", run_spread);
    if (run_latency >= 0)   $display("FIGURE symbol_latency_cycles %0d", run_latency);
    if (run_pass >= 0)      $display("FIGURE pass_cycles %0d", run_pass);
  endtask

  // Bring-up from power-on: both resets at their minimum length
  task automatic power_up();
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    #(7.0);
    apply_reset(1'b1, 1'b1);
    @(posedge hclk);
    expect_read(REG_ID, ID_VALUE, "ID in the first cycle after reset");
    wait_core_up("power-up");
    xcheck_on = 1'b1;
  endtask

  // Background AHB traffic
  //
  // Reads STATUS and ID in turn. STATUS may get ERROR only near a core reset
  // and must get it while core_rst_n is held low. A transfer that meets a
  // fabric reset is not judged.

  bit     traffic_on    = 1'b0;
  longint traffic_reads = 0;

  task automatic traffic_pause();
    traffic_on = 1'b0;
    while (ahb_busy) @(posedge hclk);
  endtask

  initial begin
    logic [31:0] value;
    bit          error;
    forever begin
      if (!traffic_on) begin
        @(posedge hclk);
      end else begin
        // Two idle cycles before each transfer leave the bus to the test
        repeat (2) @(negedge hclk);
        ahb_read_raw(REG_STATUS, value, error);
        if (!fabric_reset_near(ahb_began, ahb_ended)) begin
          if (error && !core_reset_near(ahb_began, ahb_ended, 12 * hclk_period)) begin
            fail($sformatf("STATUS read at %0t got ERROR away from any core reset", ahb_began));
          end
          if (!error && core_reset_near(ahb_began + 3 * hclk_period, ahb_ended, 0) && core_rst_n == 1'b0) begin
            fail($sformatf("STATUS read at %0t got OKAY while core_rst_n was low", ahb_began));
          end
        end
        if (traffic_on) begin
          repeat (2) @(negedge hclk);
          ahb_read_raw(REG_ID, value, error);
          if (!fabric_reset_near(ahb_began, ahb_ended)) begin
            check(!error && value == ID_VALUE, $sformatf("ID read at %0t gave %08h error %0d", ahb_began, value, error));
          end
        end
        traffic_reads++;
      end
    end
  end

  // Reset at a given number of core cycles after a reference edge, 1.3 ns
  // after that edge so that it never meets one exactly
  task automatic reset_at(input longint cycle, input bit core, input bit fabric);
    wait_core_cycle(cycle);
    #(1.3);
    apply_reset(core, fabric);
  endtask

  // Accesses in the first hclk cycle after a reset ends
  task automatic first_access_after_core_reset(input string what);
    logic [31:0] value;
    bit          error;
    @(posedge hclk);
    ahb_read_raw(REG_STATUS, value, error);
    check(error, $sformatf("%s: STATUS read in the first hclk cycle after core reset got OKAY", what));
    ahb_read_raw(REG_ID, value, error);
    check(!error && value == ID_VALUE, $sformatf("%s: ID read after core reset gave %08h error %0d", what, value, error));
  endtask

  task automatic first_access_after_fabric_reset(input string what);
    @(posedge hclk);
    expect_read(REG_ID, ID_VALUE, {what, ": ID in the first hclk cycle after hresetn rises"});
    expect_read(REG_SEARCH, SEARCH_RESET, {what, ": SEARCH after fabric reset"});
    expect_read(REG_DETECT, DETECT_RESET, {what, ": DETECT after fabric reset"});
    expect_read(REG_LOOP, LOOP_RESET, {what, ": LOOP after fabric reset"});
    expect_read(REG_IRQ_ENABLE, 32'h0, {what, ": IRQ_ENABLE after fabric reset"});
  endtask

  function automatic string first_case();
    int comma = -1;
    for (int i = 0; i < case_names.len(); i++) begin
      if (case_names[i] == ",") begin
        comma = i;
        break;
      end
    end
    return comma < 0 ? case_names : case_names.substr(0, comma - 1);
  endfunction

  task automatic split_cases(output string names [$]);
    int start = 0;
    names.delete();
    for (int i = 0; i <= case_names.len(); i++) begin
      if (i == case_names.len() || case_names[i] == ",") begin
        if (i > start) names.push_back(case_names.substr(start, i - 1));
        start = i + 1;
      end
    end
  endtask

  task automatic wait_phase(input int phase, input longint limit_cycles, input string what);
    logic [31:0] value;
    longint      begun = cycle_now();
    value = '0;
    while (cycle_now() - begun < limit_cycles) begin
      ahb_read(REG_STATUS, value);
      if (value[2:0] == 3'(phase)) return;
      core_cycles(200);
    end
    fail($sformatf("%s: phase %0d not reached in %0d cycles, STATUS %08h", what, phase, limit_cycles, value));
  endtask

  // Tests

  task automatic test_workload();
    power_up();
    run_case_frame(first_case(), 1'b0, 1'b1);
    if (frame_cycles > 0) $display("FIGURE frame_cycles %0d", frame_cycles);
  endtask

  // Each case from a fresh core, so that its frame count and table start as
  // the reference model's do
  task automatic test_cases();
    string names [$];
    split_cases(names);
    power_up();
    foreach (names[i]) begin
      if (i > 0) begin
        apply_reset(1'b1, 1'b0);
        wait_core_up(names[i]);
      end
      run_case_frame(names[i], 1'b0, 1'b1);
    end
  endtask

  // Core reset alone in mid-ingest and in mid-pass, with AHB traffic, then a
  // whole frame that must match the reference again
  task automatic test_core_reset();
    string  name = first_case();
    longint accepted_before;
    load_case(name);
    if (case_loaded == "") return;
    power_up();
    configure_case();
    init();
    east_clear();
    start_core();
    queue_case_frame();
    traffic_on = 1'b1;
    accepted_before = west_accepted;
    while (west_accepted - accepted_before < 3001) @(posedge core_clk);
    traffic_pause();
    step("core reset in ingest");
    reset_at(cycle_now() + 1, 1'b1, 1'b0);
    first_access_after_core_reset("core reset in ingest");
    check(west_queue.size() > 0, "core reset in ingest: the west queue ran dry, so tready was not tested");
    wait_core_up("core reset in ingest");
    check_core_fresh("core reset in ingest", 1'b1);
    expect_read(REG_SEARCH, case_regs[0][31:0], "SEARCH kept through a core reset");

    west_flush();
    core_cycles(4);
    init();
    east_clear();
    configure_case();
    start_core();
    queue_case_frame();
    traffic_on = 1'b1;
    step("second ingest");
    west_wait_idle(4 * SAMPLES, "second ingest");
    ahb_write(REG_CMD, CMD_STOP);
    begin
      longint begun = cycle_now();
      while (sym_beats.size() < 12 && cycle_now() - begun < case_frame_limit()) begin
        @(posedge core_clk);
        if ((cycle_now() - begun) % 65536 == 0) begin
          logic [31:0] status;
          ahb_read(REG_STATUS, status);
          step($sformatf("waiting for symbols, STATUS %08h", status));
        end
      end
    end
    check(sym_beats.size() >= 12, "core reset in a pass: no symbols arrived");
    traffic_pause();
    step("core reset in a pass");
    reset_at(cycle_now() + 3, 1'b1, 1'b0);
    first_access_after_core_reset("core reset in a pass");
    wait_core_up("core reset in a pass");
    check_core_fresh("core reset in a pass", 1'b1);
    check(traffic_reads > 20, $sformatf("only %0d background AHB reads ran", traffic_reads));

    run_case_frame(name, 1'b0, 1'b0);
  endtask

  // Fabric reset alone in search and in a pass: the core must finish its frame
  // as the reference does, and no command may be invented
  task automatic test_fabric_reset();
    string       name = first_case();
    logic [31:0] value;
    longint      waited;
    int          dropped;
    load_case(name);
    if (case_loaded == "") return;
    power_up();
    configure_case();
    init();
    east_clear();
    start_core();
    queue_case_frame();
    west_wait_idle(4 * SAMPLES, name);
    core_cycles(400);
    traffic_on = 1'b1;
    hclk_cycles(40);
    traffic_pause();
    step("fabric reset in search");
    apply_reset(1'b0, 1'b1);
    first_access_after_fabric_reset("fabric reset in search");
    ahb_read(REG_STATUS, value);
    check(value[3] && value[2:0] != 3'd0, $sformatf("fabric reset in search: STATUS %08h, core should still run", value));

    traffic_on = 1'b1;
    waited = 0;
    while (sym_beats.size() < 20 && waited < case_frame_limit()) begin
      @(posedge core_clk);
      waited++;
    end
    check(sym_beats.size() >= 20, "fabric reset in a pass: no symbols arrived");
    traffic_pause();
    step("fabric reset in a pass");
    // A table read cut by the reset
    fork
      begin
        logic [31:0] ignored;
        bit          error;
        ahb_read_raw(REG_TABLE, ignored, error);
      end
      begin
        wait (hsel === 1'b1);
        @(posedge hclk);
        core_cycles(2);
        apply_reset(1'b0, 1'b1);
      end
    join
    first_access_after_fabric_reset("fabric reset in a pass");
    traffic_on = 1'b1;

    wait_irq_bit(IRQ_FRAME_DONE, case_frame_limit(), "fabric reset: frame done");
    traffic_pause();
    // Still running, so ingest must open again unless a stop was invented
    waited = 0;
    while (!s_axis_tready && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    check(s_axis_tready, "after the frame ingest did not open again, as if a stop had been injected");
    ahb_write(REG_CMD, CMD_STOP);
    hclk_cycles(20);
    check(!s_axis_tready, "stop did not close an ingest with no sample");
    east_wait_quiet(600, 100000);
    compare_reports(name);
    compare_symbols(name, 1'b0, dropped);
    compare_table(name);
  endtask

  // Random start, then both resets together and each alone at exactly the
  // minimum length. The start state is random when the run has
  // +verilator+rand+reset+2; the inputs are random here in any case.
  task automatic test_reset_min();
    logic [31:0] value;
    bit          error;
    int          random_cycles = 150 + $urandom_range(350);
    longint      accepted_before;
    // Nothing is judged until the resets below have acted. The design's own
    // assertions are held off too, since they see random state until then.
    $assertoff;
    checks_on  = 1'b0;
    xcheck_on  = 1'b0;
    west_quiet = 1'b0;
    east_quiet = 1'b0;
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    random_inputs = 1'b1;
    for (int k = 0; k < random_cycles; k++) begin
      @(negedge hclk);
      hsel   = 1'($urandom);
      haddr  = 12'($urandom);
      htrans = 2'($urandom);
      hwrite = 1'($urandom);
      hsize  = 3'($urandom);
      hwdata = $urandom;
    end
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hsize  = 3'd2;
    @(posedge core_clk);
    random_inputs = 1'b0;
    #(real'($urandom_range(9000)) / 1000.0);
    step("both resets from a random start");
    apply_reset(1'b1, 1'b1);
    $asserton;
    @(posedge hclk);
    expect_read(REG_ID, ID_VALUE, "ID in the first cycle after both resets");
    wait_core_up("both resets from a random start");
    xcheck_on = 1'b1;
    check_core_fresh("both resets from a random start", 1'b1);
    first_access_after_fabric_reset("both resets from a random start");

    init();
    start_core();
    accepted_before = west_accepted;
    for (int n = 0; n < 600; n++) west_push(16'($urandom), 1'b0, n);
    while (west_accepted - accepted_before < 400) @(posedge core_clk);
    check(ingest_writes > 100 && roles_known(), $sformatf("ingest wrote %0d pairs and found %0d frame banks",
                                                         ingest_writes, frame_banks_found));
    #(real'($urandom_range(9000)) / 1000.0);
    step("core reset alone at minimum length");
    apply_reset(1'b1, 1'b0);
    first_access_after_core_reset("core reset alone at minimum length");
    wait_core_up("core reset alone at minimum length");
    check_core_fresh("core reset alone at minimum length", 1'b0);
    west_flush();

    ahb_write(REG_SEARCH, 32'h0101_0001);
    #(real'($urandom_range(9000)) / 1000.0);
    step("fabric reset alone at minimum length");
    apply_reset(1'b0, 1'b1);
    first_access_after_fabric_reset("fabric reset alone at minimum length");
    ahb_read(REG_STATUS, value);
    check(value[3:0] == 4'h0, $sformatf("fabric reset alone: STATUS %08h, core should be idle", value));

    #(real'($urandom_range(9000)) / 1000.0);
    step("both resets again");
    apply_reset(1'b1, 1'b1);
    @(posedge hclk);
    expect_read(REG_ID, ID_VALUE, "ID in the first cycle after both resets again");
    wait_core_up("both resets again");
    check_core_fresh("both resets again", 1'b0);

    init();
    start_core();
    for (int n = 0; n < 64; n++) west_push(16'($urandom), 1'b0, n);
    west_wait_idle(2000, "ingest after the resets");
    ahb_write(REG_CMD, CMD_STOP);
    core_cycles(64);
    ahb_read_raw(REG_STATUS, value, error);
    check(!error, "STATUS read after stop got ERROR");
  endtask

  // Each reset alone in each core cycle of a command crossing. A command may
  // be lost, but never repeated or invented, and the next one must be taken.
  task automatic expect_tready(input bit level, input int limit_hclk, input string what);
    int waited = 0;
    while (s_axis_tready !== level && waited < limit_hclk) begin
      @(posedge hclk);
      waited++;
    end
    check(s_axis_tready === level, $sformatf("%s: tready not %0d within %0d hclk cycles", what, level, limit_hclk));
  endtask

  task automatic expect_tready_steady(input int hclk_count, input string what);
    bit level = s_axis_tready;
    for (int k = 0; k < hclk_count; k++) begin
      @(negedge hclk);
      if (s_axis_tready !== level) begin
        fail($sformatf("%s: tready changed with no command", what));
        return;
      end
    end
  endtask

  task automatic test_reset_command();
    int     offsets = 24;
    longint written;
    void'($value$plusargs("offsets=%d", offsets));
    power_up();
    west_quiet = 1'b0;
    for (int k = 0; k < 2; k++) begin
      hclk_cycles(200);
      ahb_write(REG_CMD, CMD_START);
      written = cycle_now();
      expect_tready(1'b1, 100, "first start");
      note($sformatf("ingest opened %0d core cycles after the start write ended", cycle_now() - written));
      ahb_write(REG_CMD, CMD_STOP);
      written = cycle_now();
      expect_tready(1'b0, 100, "first stop");
      note($sformatf("ingest closed %0d core cycles after the stop write ended", cycle_now() - written));
    end
    for (int kind = 0; kind < 2; kind++) begin
      for (int d = 0; d < offsets; d++) begin
        string what = $sformatf("%s reset %0d core cycles into a start command", kind == 0 ? "core" : "fabric", d);
        longint reference;
        fork
          ahb_write(REG_CMD, CMD_START);
          begin
            wait (hsel === 1'b1);
            @(posedge hclk);
            reference = cycle_now();
            reset_at(reference + d, kind == 0, kind == 1);
          end
        join
        west_quiet = 1'b0;
        if (kind == 0) begin
          west_quiet = 1'b1;
          first_access_after_core_reset(what);
          wait_core_up(what);
          hclk_cycles(150);
          west_quiet = 1'b0;
          check(!s_axis_tready, {what, ": ingest open after the core reset, so the start was repeated"});
        end else begin
          first_access_after_fabric_reset(what);
          hclk_cycles(40);
          expect_tready_steady(40, what);
          if (s_axis_tready) begin
            ahb_write(REG_CMD, CMD_STOP);
            expect_tready(1'b0, 40, {what, ": stop after a start that was taken"});
          end
        end
        ahb_write(REG_CMD, CMD_START);
        expect_tready(1'b1, 40, {what, ": the next start"});
        expect_tready_steady(20, what);
        ahb_write(REG_CMD, CMD_STOP);
        expect_tready(1'b0, 40, {what, ": the next stop"});
        expect_tready_steady(20, what);
      end
    end
  endtask

  // Each reset alone in each core cycle of the configuration copy that
  // follows the end of ingest. The frame is cut short by a core reset after
  // each fabric reset to keep the run short.
  task automatic test_reset_config();
    string       name = first_case();
    logic [31:0] value;
    int          offsets = 40;
    int          step    = 1;
    void'($value$plusargs("offsets=%d", offsets));
    void'($value$plusargs("step=%d", step));
    load_case(name);
    if (case_loaded == "") return;
    power_up();
    for (int kind = 0; kind < 2; kind++) begin
      for (int d = 0; d < offsets; d += step) begin
        string what = $sformatf("%s reset %0d core cycles after the last sample", kind == 0 ? "core" : "fabric", d);
        configure_case();
        init();
        start_core();
        queue_case_frame();
        west_wait_idle(4 * SAMPLES, what);
        check(west_last_tlast, {what, ": last beat had no tlast"});
        reset_at(west_last_cycle + d, kind == 0, kind == 1);
        if (kind == 0) begin
          first_access_after_core_reset(what);
          wait_core_up(what);
          ahb_read(REG_STATUS, value);
          check(value[3:0] == 4'h0, $sformatf("%s: STATUS %08h, expected idle", what, value));
          expect_read(REG_SEARCH, case_regs[0][31:0], {what, ": SEARCH"});
          expect_read(REG_LOOP, case_regs[2][31:0], {what, ": LOOP"});
        end else begin
          first_access_after_fabric_reset(what);
          ahb_read(REG_STATUS, value);
          check(value[3] && value[2:0] == 3'd2, $sformatf("%s: STATUS %08h, expected search", what, value));
          check(!s_axis_tready, {what, ": ingest open during search"});
          apply_reset(1'b1, 1'b0);
          wait_core_up(what);
        end
      end
    end
  endtask

  // Each reset alone in each core cycle of an AHB read of the user table.
  // The read ends with ERROR or with the word as written, and a read after a
  // fabric reset must not take the answer of the one it cut.
  task automatic test_reset_table();
    int offsets = 32;
    void'($value$plusargs("offsets=%d", offsets));
    power_up();
    begin
      logic [31:0] value;
      for (int k = 0; k < 2; k++) begin
        hclk_cycles(200);
        ahb_read(REG_TABLE + 12'h04C, value);
        note($sformatf("an idle table read takes %0d wait states", ahb_waits));
      end
    end
    for (int kind = 0; kind < 2; kind++) begin
      for (int d = 0; d < offsets; d++) begin
        string       what = $sformatf("%s reset %0d core cycles into a table read", kind == 0 ? "core" : "fabric", d);
        logic [31:0] first_word  = 32'hA500_0000 | 32'(kind << 12) | 32'(d);
        logic [31:0] second_word = 32'h5A00_0000 | 32'(kind << 12) | 32'(d);
        logic [31:0] value;
        bit          error;
        ahb_write(REG_TABLE + 12'h04C, first_word);
        ahb_write(REG_TABLE + 12'h054, second_word);
        fork
          ahb_read_raw(REG_TABLE + 12'h04C, value, error);
          begin
            wait (hsel === 1'b1);
            @(posedge hclk);
            reset_at(cycle_now() + d, kind == 0, kind == 1);
          end
        join
        if (kind == 0) begin
          check(error || value == first_word,
                $sformatf("%s: OKAY with %08h, written %08h", what, value, first_word));
          wait_core_up(what);
          ahb_read(REG_TABLE + 12'h048, value);
          check(value[13:12] == 2'd0, $sformatf("%s: entry 9 is %08h after the reset, not FREE", what, value));
        end else begin
          ahb_read(REG_TABLE + 12'h054, value);
          check(value == second_word,
                $sformatf("%s: next read in the first cycle gave %08h, expected %08h", what, value, second_word));
          expect_read(REG_TABLE + 12'h04C, first_word, {what, ": word kept by the core"});
        end
      end
    end
  endtask

  // Backpressure on both east ports
  //
  // In the first pass two lanes that finish symbols in consecutive cycles
  // are found. The symbol port is then stalled so that exactly those two
  // symbols find no free entry: the stall covers the N symbols before them,
  // and N is corrected from DROPS until exactly two are dropped. Those two
  // drop events must still raise irq. The rest of the frame runs with random
  // tready on both ports.
  task automatic test_double_drop();
    string       name = first_case();
    logic [31:0] value;
    longint      arrival [8];
    bit          seen [8];
    int          lane_user [8];
    int          pair_index = -1;
    int          lanes_seen = 0;
    int          first_lane = -1;
    int          second_lane = -1;
    int          fill = 11;
    bit          done = 1'b0;
    int          dropped;
    longint      waited;
    load_case(name);
    if (case_loaded == "") return;
    power_up();
    configure_case();
    ahb_write(REG_IRQ_STATUS, 32'hF);
    init();
    east_clear();
    foreach (seen[l]) begin
      seen[l]    = 1'b0;
      arrival[l] = 0;
    end
    rpt_ready_percent = 20;
    start_core();
    queue_case_frame();
    west_wait_idle(4 * SAMPLES, name);
    ahb_write(REG_CMD, CMD_STOP);

    // Symbol 1 of every lane of the first pass, with tready high
    waited = 0;
    while (waited < case_frame_limit()) begin
      @(negedge core_clk);
      waited++;
      if (sym_beats.size() > 0) begin
        east_beat_t beat = sym_beats[$];
        int lane  = beat.data[47:45];
        int index = beat.data[36:32];
        if (!seen[lane] && index <= 1) begin
          seen[lane]    = 1'b1;
          arrival[lane] = beat.valid_cycle - 256 * index;
          lane_user[lane] = beat.data[43:37];
          lanes_seen++;
        end
        if (index >= 2) break;
      end
    end
    rpt_ready_percent = 100;
    fill = 16 - lanes_seen;
    for (int a = 0; a < 8; a++) begin
      for (int b = 0; b < 8; b++) begin
        if (seen[a] && seen[b] && arrival[b] == arrival[a] + 1 && first_lane < 0) begin
          first_lane  = a;
          second_lane = b;
        end
      end
    end
    note($sformatf("backpressure: %0d lanes in the first pass, lanes finishing in consecutive cycles: %0d",
                   lanes_seen, first_lane));
    if (first_lane < 0) begin
      fail("backpressure: no two lanes finish symbols in consecutive cycles, so the double-drop check cannot run");
    end else begin
      for (int attempt = 0; attempt < 6 && !done; attempt++) begin
        longint pair_cycle;
        longint upcoming [$];
        int     index;
        int     drops_before;
        ahb_read(REG_DROPS, value);
        drops_before = value[15:0];
        ahb_write(REG_IRQ_STATUS, 32'h1 << IRQ_SYM_DROP);
        ahb_write(REG_IRQ_ENABLE, 32'h1 << IRQ_SYM_DROP);
        // The first pair of symbols whose stall begins in the future
        index = (cycle_now() - arrival[first_lane]) / 256 + 2;
        forever begin
          upcoming.delete();
          pair_cycle = arrival[first_lane] + 256 * index;
          for (int j = 0; j <= index; j++) begin
            for (int l = 0; l < 8; l++) begin
              if (seen[l] && arrival[l] + 256 * j < pair_cycle) upcoming.push_back(arrival[l] + 256 * j);
            end
          end
          upcoming.sort();
          if (fill < 1) fill = 1;
          if (upcoming.size() >= fill && upcoming[upcoming.size() - fill] > cycle_now() + 32) break;
          index++;
        end
        if (index > 29) break;
        sym_stall_first = upcoming[upcoming.size() - fill];
        sym_stall_last  = pair_cycle + 1;
        wait_core_cycle(pair_cycle + 2 + 2 * fill + 40);
        hclk_cycles(30);
        ahb_read(REG_DROPS, value);
        note($sformatf("backpressure: stall of %0d symbols before symbol %0d of lanes %0d and %0d dropped %0d",
                       fill, index, first_lane, second_lane, value[15:0] - drops_before));
        if (value[15:0] - drops_before == 2) begin
          ahb_read(REG_IRQ_STATUS, value);
          check(value[IRQ_SYM_DROP], $sformatf("two drops in consecutive cycles left IRQ_STATUS %08h", value));
          check(irq, "two drops in consecutive cycles did not raise irq");
          done       = 1'b1;
          pair_index = index;
        end else begin
          fill += 2 - (value[15:0] - drops_before);
          ahb_write(REG_IRQ_STATUS, 32'h1 << IRQ_SYM_DROP);
        end
      end
      check(done, "backpressure: no stall dropped exactly the two symbols");
    end
    ahb_write(REG_IRQ_ENABLE, 32'h0);

    sym_ready_percent = 35;
    rpt_ready_percent = 50;
    wait_irq_bit(IRQ_FRAME_DONE, case_frame_limit(), {name, ": frame done under backpressure"});
    sym_ready_percent = 100;
    rpt_ready_percent = 100;
    east_wait_quiet(600, 200000);
    compare_reports(name);
    compare_symbols(name, 1'b1, dropped);
    compare_table(name);
    ahb_read(REG_DROPS, value);
    check(value[15:0] == 16'(dropped),
          $sformatf("%s: DROPS counts %0d symbols, %0d went missing", name, value[15:0], dropped));
    if (pair_index >= 0) begin
      foreach (sym_beats[i]) begin
        int user  = sym_beats[i].data[43:37];
        int index = sym_beats[i].data[36:32];
        if (index == pair_index && (user == lane_user[first_lane] || user == lane_user[second_lane])) begin
          fail($sformatf("symbol %0d of user %0d arrived, but the stall should have dropped it", index, user));
        end
      end
    end
    note($sformatf("backpressure: %0d symbols received, %0d dropped", sym_beats.size(), dropped));
  endtask

  // Backpressure on the symbol port by the case's own tready rule, so that
  // the reference model predicts exactly which symbols are dropped
  task automatic test_backpressure();
    void'($value$plusargs("stall_after=%d", stall_after));
    void'($value$plusargs("stall_gap=%d", stall_gap));
    void'($value$plusargs("stall_low=%d", stall_low));
    check(stall_after >= 0 && stall_low > 0, "backpressure: no tready rule given (+stall_after, +stall_gap, +stall_low)");
    power_up();
    run_case_frame(first_case(), 1'b0, 1'b0);
    check(sym_stall_first >= 0, "backpressure: the tready rule never started");
  endtask

  // Reports held at the east port until more are waiting than the report
  // FIFO holds, then taken at random. None may be lost, repeated or reordered.
  task automatic test_report_fifo();
    rpt_hold = 300;
    void'($value$plusargs("rpt_hold=%d", rpt_hold));
    power_up();
    run_case_frame(first_case(), 1'b0, 1'b0);
    rpt_hold = 0;
  endtask

  // Silent frames back to back with the core running. FRAMES must count every
  // one of them, past 15, and each must raise the frame-done event.
  task automatic test_frame_count();
    logic [31:0] value;
    int          frames = 16;
    void'($value$plusargs("frames=%d", frames));
    power_up();
    ahb_write(REG_SEARCH, 32'h0101_0001);
    ahb_write(REG_IRQ_STATUS, 32'hF);
    init();
    east_clear();
    start_core();
    for (int f = 0; f < frames; f++) begin
      for (int n = 0; n < SAMPLES; n++) west_push(16'h0000, n == SAMPLES - 1, n);
    end
    for (int f = 1; f <= frames; f++) begin
      wait_irq_bit(IRQ_FRAME_DONE, 100000, $sformatf("silent frame %0d", f));
      ahb_read(REG_FRAMES, value);
      check(value == 32'(f), $sformatf("FRAMES %08h after silent frame %0d", value, f));
    end
    ahb_write(REG_CMD, CMD_STOP);
    hclk_cycles(20);
    check(!s_axis_tready, "stop did not close an ingest with no sample");
    ahb_read(REG_STATUS, value);
    check(value[3:0] == 4'h0, $sformatf("STATUS %08h after the silent frames, expected idle", value));
    check(rpt_beats.size() == 0 && sym_beats.size() == 0,
          $sformatf("silent frames gave %0d reports and %0d symbols", rpt_beats.size(), sym_beats.size()));
    expect_read(REG_DROPS, 32'h0, "DROPS after the silent frames");
  endtask

  // Framing errors on the west port, then a good frame that must be stored
  // whole from its first sample
  task automatic test_framing();
    logic [31:0] value;
    logic [15:0] good [SAMPLES];
    longint      accepted_before;
    power_up();
    ahb_write(REG_IRQ_STATUS, 32'hF);
    init();
    west_gap_percent = 30;
    start_core();

    west_push(16'($urandom), 1'b1, 0);
    for (int n = 0; n < 300; n++) west_push(16'($urandom), n == 299, n);
    for (int n = 0; n < 151; n++) west_push(16'($urandom), n == 150, n);
    for (int n = 0; n < SAMPLES; n++) west_push(16'($urandom), 1'b0, n);
    for (int n = 0; n < 40; n++) west_push(16'($urandom), n == 39, -1);
    west_wait_idle(6 * SAMPLES, "framing errors");
    core_cycles(40);
    ahb_read(REG_FRAMES, value);
    check(value[31:16] == 16'd4, $sformatf("FRAMES %08h after four framing errors", value));
    check(value[15:0] == 16'd0, $sformatf("FRAMES %08h counts a dropped frame", value));
    ahb_read(REG_IRQ_STATUS, value);
    check(value[IRQ_FRAMING], $sformatf("IRQ_STATUS %08h after framing errors", value));
    ahb_read(REG_STATUS, value);
    check(value[2:0] == 3'd1, $sformatf("STATUS %08h after framing errors, expected ingest", value));
    check(s_axis_tready, "tready low after framing errors, ingest should still be open");

    for (int m = 0; m < PAIRS; m++) frame_pair_written[m] = 1'b0;
    accepted_before = west_accepted;
    for (int n = 0; n < SAMPLES; n++) begin
      good[n] = 16'($urandom);
      west_push(good[n], n == SAMPLES - 1, n);
    end
    for (int n = 0; n < 16; n++) west_push(16'($urandom), 1'b0, -1);
    while (west_queue.size() > 16) @(posedge core_clk);
    core_cycles(400);
    check(west_accepted - accepted_before == SAMPLES,
          $sformatf("%0d beats accepted for a frame of %0d, so ingest did not close at tlast",
                    west_accepted - accepted_before, SAMPLES));
    for (int m = 0; m < PAIRS; m++) begin
      if (!frame_pair_written[m] || frame_pair[m] !== {good[2 * m + 1], good[2 * m]}) begin
        fail($sformatf("good frame after framing errors: pair %0d holds %08h, expected %08h",
                       m, frame_pair[m], {good[2 * m + 1], good[2 * m]}));
        break;
      end
    end
    ahb_read(REG_STATUS, value);
    check(value[3] && value[2:0] == 3'd2, $sformatf("STATUS %08h after the good frame, expected search", value));
    ahb_read(REG_FRAMES, value);
    check(value[31:16] == 16'd4, $sformatf("FRAMES %08h after the good frame", value));
    west_flush();
    west_gap_percent = 0;
    apply_reset(1'b1, 1'b0);
    wait_core_up("framing");
    check_core_fresh("framing", 1'b0);
  endtask

  // Register map, commands, and reads of the user table that meet the engine
  task automatic ahb_expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size, input string what);
    logic [31:0] value;
    bit          error;
    ahb_bad_error = 1'b0;
    ahb_transfer(write, addr, 32'hFFFF_FFFF, size, value, error);
    check(error, {what, ": expected ERROR"});
    check(!ahb_bad_error, {what, ": ERROR response was not two cycles"});
  endtask

  task automatic test_ahb();
    string       name = first_case();
    logic [31:0] value;
    int          collisions = 0;
    int          waited_reads = 0;
    int          reads = 0;
    int          dropped;
    power_up();

    expect_read(REG_ID, ID_VALUE, "ID");
    check(ahb_waits == 0, $sformatf("ID read took %0d wait states", ahb_waits));
    expect_read(REG_SEARCH, SEARCH_RESET, "SEARCH reset value");
    expect_read(REG_DETECT, DETECT_RESET, "DETECT reset value");
    expect_read(REG_LOOP, LOOP_RESET, "LOOP reset value");
    expect_read(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    ahb_write(REG_SEARCH, 32'hFFFF_FFFF);
    check(ahb_waits == 0, "SEARCH write took wait states");
    expect_read(REG_SEARCH, 32'h0F3F_FF1F, "SEARCH fields");
    ahb_write(REG_DETECT, 32'hFFFF_FFFF);
    expect_read(REG_DETECT, 32'h0000_00FF, "DETECT fields");
    ahb_write(REG_LOOP, 32'hFFFF_FFFF);
    expect_read(REG_LOOP, 32'h00FF_FFFF, "LOOP fields");
    ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(REG_IRQ_ENABLE, 32'h0000_000F, "IRQ_ENABLE fields");
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    ahb_write(12'h028, 32'hFFFF_FFFF);
    expect_read(12'h028, 32'h0, "unused offset 0x028");
    ahb_write(12'h3FC, 32'hFFFF_FFFF);
    expect_read(12'h3FC, 32'h0, "unused offset 0x3FC");
    ahb_expect_error(1'b0, REG_ID, 3'd0, "byte read of ID");
    ahb_expect_error(1'b0, REG_ID, 3'd1, "halfword read of ID");
    ahb_expect_error(1'b0, REG_SEARCH + 12'd2, 3'd2, "unaligned word read");
    ahb_expect_error(1'b1, REG_DETECT, 3'd0, "byte write of DETECT");
    expect_read(REG_DETECT, 32'h0000_00FF, "DETECT after a refused byte write");
    ahb_expect_error(1'b0, REG_TABLE + 12'd1, 3'd2, "unaligned table read");
    ahb_write(REG_SEARCH, SEARCH_RESET);
    ahb_write(REG_DETECT, DETECT_RESET);
    ahb_write(REG_LOOP, LOOP_RESET);

    // Table in the idle phase, then clear and combined commands
    ahb_write(REG_TABLE + 12'h018, 32'hFFFF_FFFF);
    expect_read(REG_TABLE + 12'h018, 32'hFFFF_37FF, "table word 0 fields");
    ahb_write(REG_TABLE + 12'h01C, 32'h1234_5678);
    expect_read(REG_TABLE + 12'h01C, 32'h1234_5678, "table word 1");
    ahb_write(REG_CMD, CMD_CLEAR);
    hclk_cycles(200);
    ahb_read(REG_TABLE + 12'h018, value);
    check(value[13:12] == 2'd0, $sformatf("entry 3 is %08h after clear", value));
    ahb_write(REG_TABLE + 12'h020, 32'h0001_1005);
    west_quiet = 1'b0;
    east_quiet = 1'b0;
    ahb_write(REG_CMD, CMD_START | CMD_CLEAR);
    expect_tready(1'b1, 40, "start with clear");
    hclk_cycles(200);
    expect_read(REG_TABLE + 12'h020, 32'h0001_1005, "clear after start in one write must be ignored");
    ahb_write(REG_TABLE + 12'h020, 32'h0);
    expect_read(REG_TABLE + 12'h020, 32'h0001_1005, "table write outside idle must be ignored");
    ahb_write(REG_CMD, CMD_STOP);
    expect_tready(1'b0, 40, "stop");
    ahb_write(REG_CMD, CMD_START | CMD_STOP);
    hclk_cycles(40);
    check(!s_axis_tready, "start and stop in one write left ingest open");
    ahb_read(REG_STATUS, value);
    check(value[3:0] == 4'h0, $sformatf("STATUS %08h after start and stop in one write", value));
    ahb_write(REG_CMD, CMD_STOP | CMD_CLEAR);
    hclk_cycles(200);
    ahb_read(REG_TABLE + 12'h020, value);
    check(value[13:12] == 2'd0, $sformatf("entry 4 is %08h after stop with clear", value));

    // A frame with the table read continuously once the users are reported
    load_case(name);
    if (case_loaded == "") return;
    configure_case();
    init();
    east_clear();
    start_core();
    queue_case_frame();
    west_wait_idle(4 * SAMPLES, name);
    ahb_write(REG_CMD, CMD_STOP);
    fork
      wait_irq_bit(IRQ_FRAME_DONE, case_frame_limit(), {name, ": frame done"});
      begin
        while (!irq) begin
          for (int u = 0; u < 128 && !irq; u++) begin
            logic [31:0] word0;
            logic [31:0] word1;
            logic [31:0] final0 = case_table[2 * u][31:0];
            logic [31:0] final1 = case_table[2 * u + 1][31:0];
            logic [63:0] report;
            longint      first_cycle;
            longint      last_cycle;
            if (user_phase[u] < 0) continue;
            report = '0;
            foreach (rpt_beats[i]) if (rpt_beats[i].data[46:40] == 7'(u)) report = rpt_beats[i].data;
            ahb_read(REG_TABLE + 12'(8 * u), word0);
            first_cycle = longint'($floor(ahb_began / core_period));
            ahb_read(REG_TABLE + 12'(8 * u + 4), word1);
            last_cycle = longint'($floor(ahb_ended / core_period));
            reads += 2;
            if (ahb_waits > 0) waited_reads++;
            foreach (table_write_cycle[i]) begin
              if (table_write_cycle[i] >= first_cycle && table_write_cycle[i] <= last_cycle) begin
                collisions++;
                break;
              end
            end
            if (!(word0 == {report[31:16], 2'b00, 2'd1, 2'b00, report[9:0]} ||
                  word0 == {final0[31:14], 2'd2, final0[11:0]} || word0 == final0)) begin
              fail($sformatf("table entry %0d word 0 read %08h during the frame: not its detected, despread or final value", u, word0));
            end
            if (!(word1 == {report[39:32], 24'(signed'(report[39:32])) << 14} || word1 == final1)) begin
              fail($sformatf("table entry %0d word 1 read %08h during the frame: not its detected or final value", u, word1));
            end
          end
          hclk_cycles(1);
        end
      end
    join
    east_wait_quiet(600, 200000);
    note($sformatf("table reads during the frame: %0d, %0d with wait states, %0d meeting an engine write",
                   reads, waited_reads, collisions));
    check(collisions > 0, "no AHB table read met an engine write of the table, so the collision case did not run");
    compare_reports(name);
    compare_symbols(name, 1'b0, dropped);
    compare_table(name);
  endtask

  // Transfers at the edges that the slave's synchronized reset still covers
  //
  // hresetn reaches the slave through a two-stage synchronizer, so in an RTL
  // run that reset still covers E1 and E2, the first and second rising edges
  // of hclk after hresetn rises. A transfer whose address phase is sampled
  // at E1 or E2 must be held (hreadyout low) and carried out once that reset
  // has ended, at E3, with its normal response: OKAY at E4 for an hclk
  // register, the two-cycle ERROR ending at E5 for an illegal one, and a core
  // access served, or ERROR while the fabric domain sees the core in reset.

  // Rising edges of hclk, counted from any start value, since only
  // differences are used; read only at falling edges or between edges
  longint hclk_edges;

  always @(posedge hclk) hclk_edges++;

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
  } edge_req_t;

  typedef struct {
    bit          done;          // hreadyout seen high in the data phase
    bit          error;         // the response was ERROR
    bit          shape_ok;      // waits, then OKAY, or waits, then ERROR for two cycles
    int          first_answer;  // n of the first falling edge of the data phase that was no wait
    int          done_edge;     // the rising edge, En, at which the transfer ended
    logic [31:0] rdata;
    string       trace;         // En:hreadyout hresp at each falling edge of the data phase
  } edge_resp_t;

  function automatic edge_req_t edge_req(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size);
    edge_req_t req;
    req.write = write;
    req.addr  = addr;
    req.wdata = wdata;
    req.size  = size;
    return req;
  endfunction

  // Distance from t to the nearest rising edge of core_clk
  function automatic real core_edge_distance(realtime t);
    real d = t - core_period / 2.0;
    d = d - core_period * $floor(d / core_period);
    return (d < core_period - d) ? d : core_period - d;
  endfunction

  // Data phase of one transfer, from the falling edge after its address edge,
  // whose signals the caller has just driven, to the one at which hreadyout
  // is high. n counts the rising edges since hresetn rose, so what the master
  // sees at a falling edge was registered at En.
  task automatic edge_data_phase(input longint base, input int limit, output edge_resp_t r);
    bit err_first = 1'b0;
    int cycles    = 0;
    r.done         = 1'b0;
    r.error        = 1'b0;
    r.shape_ok     = 1'b1;
    r.first_answer = -1;
    r.done_edge    = -1;
    r.rdata        = 32'h0;
    r.trace        = "";
    forever begin
      int n = int'(hclk_edges - base);
      r.trace = {r.trace, $sformatf(" E%0d:%b%b", n, hreadyout, hresp)};
      if (r.first_answer < 0 && (hreadyout !== 1'b0 || hresp !== 1'b0)) r.first_answer = n;
      if (hreadyout === 1'b1) begin
        r.done      = 1'b1;
        r.error     = (hresp === 1'b1);
        r.done_edge = n + 1;
        r.rdata     = hrdata;
        // ERROR with no first cycle, OKAY after one, or hresp unknown
        if (r.error != err_first || hresp === 1'bx || hresp === 1'bz) r.shape_ok = 1'b0;
        break;
      end
      if (hreadyout !== 1'b0) r.shape_ok = 1'b0;
      if (hresp === 1'b1) begin
        if (err_first) r.shape_ok = 1'b0;  // ERROR held more than one cycle with hreadyout low
        err_first = 1'b1;
      end else if (err_first) begin
        r.shape_ok = 1'b0;                 // hresp dropped before hreadyout rose
      end
      cycles++;
      if (cycles > limit) break;
      @(negedge hclk);
    end
  endtask

  // A transfer whose address phase the slave samples at E<edge_no> (1 or 2)
  // after the next rise of hresetn, and optionally a second one back to back:
  // its address phase is driven in the first one's data phase and held until
  // hready is high, also through an ERROR response. Called before hresetn
  // falls. Ends with 8 idle cycles in which the slave must give no response.
  task automatic ahb_edge_pair(input string what, input int edge_no, input edge_req_t first,
                               input bit follow, input edge_req_t second, input int limit,
                               output edge_resp_t r1, output edge_resp_t r2, output realtime rise);
    longint base;
    while (ahb_busy) @(negedge hclk);
    ahb_busy = 1'b1;
    @(posedge hresetn);
    rise = $realtime;
    base = hclk_edges;
    // The master drives at falling edges, so for E1 the rise must come before
    // the one ahead of it
    if (edge_no == 1 && hclk !== 1'b1) begin
      fail($sformatf("%s: hresetn rose after the falling edge before E1, no address phase fits at E1", what));
    end
    do @(negedge hclk); while (hclk_edges - base < longint'(edge_no) - 1);
    check(hclk_edges - base == longint'(edge_no) - 1 && hresetn === 1'b1,
          $sformatf("%s: the master is not in the cycle before E%0d", what, edge_no));
    check(hreadyout === 1'b1 && hresp === 1'b0,
          $sformatf("%s: hreadyout %b hresp %b in the cycle before E%0d, so no transfer can start there",
                    what, hreadyout, hresp, edge_no));
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = first.addr;
    hwrite = first.write;
    hsize  = first.size;
    @(negedge hclk);
    hwdata = first.write ? first.wdata : 32'h0;
    if (follow) begin
      haddr  = second.addr;
      hwrite = second.write;
      hsize  = second.size;
    end else begin
      hsel   = 1'b0;
      htrans = 2'b00;
    end
    edge_data_phase(base, limit, r1);
    ahb_count++;
    r2.done = 1'b0;
    if (follow && r1.done) begin
      @(negedge hclk);
      hsel   = 1'b0;
      htrans = 2'b00;
      hwdata = second.write ? second.wdata : 32'h0;
      edge_data_phase(base, limit, r2);
      ahb_count++;
    end
    hsel   = 1'b0;
    htrans = 2'b00;
    if (r1.done && (r2.done || !follow)) begin
      for (int k = 0; k < 8; k++) begin
        @(negedge hclk);
        hwdata = 32'h0;
        if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
          fail($sformatf("%s: hreadyout %b hresp %b after E%0d with the bus idle since the transfer ended: a response that no transfer asked for",
                         what, hreadyout, hresp, hclk_edges - base));
          break;
        end
      end
    end
    hwdata = 32'h0;
    hwrite = 1'b0;
    hsize  = 3'd2;
    ahb_busy = 1'b0;
  endtask

  // A fabric reset of exactly the minimum length (with core_rst_n too if
  // core), whose rise comes phase ns after a rising edge of hclk, moved on by
  // 0.3 ns steps while core_rst_n would meet a core_clk edge; then the
  // transfers of ahb_edge_pair
  task automatic edge_trial(input string what, input bit core, input int edge_no, input real phase,
                            input edge_req_t first, input bit follow, input edge_req_t second,
                            output edge_resp_t r1, output edge_resp_t r2);
    realtime rise;
    real     delay = phase - 0.7;
    while (ahb_busy) @(posedge hclk);
    hclk_cycles(2);
    fork
      begin
        @(posedge hclk);
        while (core && (core_edge_distance($realtime + delay + 0.7) < 0.5 ||
                        core_edge_distance($realtime + delay + 0.7 + RESET_NS) < 0.5)) begin
          delay += 0.3;
        end
        repeat (int'(delay * 10.0)) #(0.1);
        apply_reset(core, 1'b1);
      end
      ahb_edge_pair(what, edge_no, first, follow, second, 60, r1, r2, rise);
    join
    check(fabric_rise[$] - fabric_fall[$] < RESET_NS + 0.001,
          $sformatf("%s: hresetn low for %0.3f ns, not the minimum", what, fabric_rise[$] - fabric_fall[$]));
    if (core) begin
      check(core_rise[$] - core_fall[$] < RESET_NS + 0.001 && core_rise[$] == fabric_rise[$],
            $sformatf("%s: core_rst_n not low for the minimum together with hresetn", what));
    end
    note($sformatf("%s: hresetn rose at %0.1f ns, %0.1f ns after an hclk edge;%s%s%s", what, rise, delay + 0.7,
                   r1.trace, follow ? "; then" : "", follow ? r2.trace : ""));
  endtask

  // The checks of one transfer. For the first one of a trial, every falling
  // edge of its data phase before E3 must show a wait, since the slave's
  // reset still held at E1 and E2.
  task automatic expect_edge(input string what, input bit held, input edge_resp_t r, input bit want_error,
                             input bit check_data, input logic [31:0] want_data, input int latest_edge);
    check(r.done, $sformatf("%s: no response (%s)", what, r.trace));
    if (!r.done) return;
    if (held) begin
      check(r.first_answer >= 3,
            $sformatf("%s: no wait state after E%0d, an edge that the slave's synchronized reset still covers (%s)",
                      what, r.first_answer, r.trace));
    end
    check(r.shape_ok, $sformatf("%s: neither waits then OKAY nor a two-cycle ERROR (%s)", what, r.trace));
    check(r.error == want_error, $sformatf("%s: %s response, expected %s (%s)", what,
                                           r.error ? string'("ERROR") : string'("OKAY"),
                                           want_error ? string'("ERROR") : string'("OKAY"), r.trace));
    check(r.done_edge <= latest_edge,
          $sformatf("%s: ended at E%0d, expected by E%0d (%s)", what, r.done_edge, latest_edge, r.trace));
    if (check_data && !r.error) begin
      check(r.rdata === want_data, $sformatf("%s: read %08h, expected %08h", what, r.rdata, want_data));
    end
  endtask

  task automatic expect_idle_core(input string what);
    logic [31:0] value;
    ahb_read(REG_STATUS, value);
    check(value[3:0] == 4'h0, $sformatf("%s: STATUS %08h, expected idle", what, value));
  endtask

  // For each of E1 and E2, after a reset of minimum length: an hclk register
  // write (read back at once, back to back), a register read, a wrong size
  // and a misaligned address (ERROR, no effect), a table write and a table
  // read, and a start command, with hresetn alone; then with both resets a
  // register write followed by a second one, a table access (ERROR) and a
  // start command (OKAY, but lost while the core is in reset)
  task automatic test_reset_edges();
    localparam int REG_DONE  = 4;    // OKAY from an hclk register at E4
    localparam int CORE_DONE = 43;   // a core access, carried out from E3
    edge_resp_t  r1;
    edge_resp_t  r2;
    edge_req_t   none;
    real         phase;
    logic [31:0] value;
    none = edge_req(1'b0, REG_ID, 32'h0, 3'd2);
    power_up();
    for (int e = 1; e <= 2; e++) begin
      string       at        = $sformatf("E%0d", e);
      logic [31:0] search_a  = (e == 1) ? 32'h0A15_F307 : 32'h0D2B_9C11;
      logic [31:0] search_b  = (e == 1) ? 32'h0312_0A04 : 32'h0C01_4D02;
      logic [11:0] tbl_w     = REG_TABLE + 12'(8 * (20 + e) + 4);
      logic [11:0] tbl_r     = REG_TABLE + 12'(8 * (40 + e) + 4);
      logic [31:0] tbl_wdata = (e == 1) ? 32'hC3A5_5A3C : 32'h3C5A_A5C3;
      logic [31:0] tbl_rdata = (e == 1) ? 32'h2468_ACE1 : 32'h1357_9BDF;
      string       what;

      // hresetn alone
      what = $sformatf("hresetn alone, SEARCH write at %s", at);
      phase = (e == 1) ? 0.7 : 13.7;
      edge_trial(what, 1'b0, e, phase, edge_req(1'b1, REG_SEARCH, search_a, 3'd2),
                 1'b1, edge_req(1'b0, REG_SEARCH, 32'h0, 3'd2), r1, r2);
      expect_edge(what, 1'b1, r1, 1'b0, 1'b0, 32'h0, REG_DONE);
      expect_edge({what, ", SEARCH read back to back"}, 1'b0, r2, 1'b0, 1'b1, search_a, r1.done_edge + 1);
      expect_read(REG_SEARCH, search_a, {what, ": SEARCH afterwards"});
      expect_read(REG_DETECT, DETECT_RESET, {what, ": DETECT afterwards"});
      expect_read(REG_LOOP, LOOP_RESET, {what, ": LOOP afterwards"});

      what = $sformatf("hresetn alone, %s read at %s", e == 1 ? string'("LOOP") : string'("DETECT"), at);
      edge_trial(what, 1'b0, e, 6.7, edge_req(1'b0, e == 1 ? REG_LOOP : REG_DETECT, 32'h0, 3'd2),
                 1'b1, edge_req(1'b0, REG_ID, 32'h0, 3'd2), r1, r2);
      expect_edge(what, 1'b1, r1, 1'b0, 1'b1, e == 1 ? LOOP_RESET : DETECT_RESET, REG_DONE);
      expect_edge({what, ", ID read back to back"}, 1'b0, r2, 1'b0, 1'b1, ID_VALUE, r1.done_edge + 1);

      what = (e == 1) ? "hresetn alone, halfword read of ID at E1" : "hresetn alone, byte write of DETECT at E2";
      edge_trial(what, 1'b0, e, 0.7, e == 1 ? edge_req(1'b0, REG_ID, 32'h0, 3'd1)
                                            : edge_req(1'b1, REG_DETECT, 32'hFFFF_FFFF, 3'd0),
                 1'b1, edge_req(1'b0, REG_DETECT, 32'h0, 3'd2), r1, r2);
      expect_edge(what, 1'b1, r1, 1'b1, 1'b0, 32'h0, REG_DONE + 1);
      expect_edge({what, ", DETECT read back to back"}, 1'b0, r2, 1'b0, 1'b1, DETECT_RESET, r1.done_edge + 1);

      what = (e == 1) ? "hresetn alone, misaligned write of SEARCH at E1" : "hresetn alone, misaligned table read at E2";
      edge_trial(what, 1'b0, e, (e == 1) ? 6.7 : 13.7,
                 e == 1 ? edge_req(1'b1, REG_SEARCH + 12'd2, 32'hFFFF_FFFF, 3'd2)
                        : edge_req(1'b0, REG_TABLE + 12'd1, 32'h0, 3'd2),
                 1'b1, edge_req(1'b0, REG_SEARCH, 32'h0, 3'd2), r1, r2);
      expect_edge(what, 1'b1, r1, 1'b1, 1'b0, 32'h0, REG_DONE + 1);
      expect_edge({what, ", SEARCH read back to back"}, 1'b0, r2, 1'b0, 1'b1, SEARCH_RESET, r1.done_edge + 1);

      expect_idle_core({at, " table write"});
      what = $sformatf("hresetn alone, table write at %s", at);
      edge_trial(what, 1'b0, e, (e == 1) ? 0.7 : 6.7, edge_req(1'b1, tbl_w, tbl_wdata, 3'd2),
                 1'b1, edge_req(1'b0, tbl_w, 32'h0, 3'd2), r1, r2);
      expect_edge(what, 1'b1, r1, 1'b0, 1'b0, 32'h0, CORE_DONE);
      expect_edge({what, ", read back to back"}, 1'b0, r2, 1'b0, 1'b1, tbl_wdata, r1.done_edge + 40);
      expect_read(tbl_w, tbl_wdata, {what, ": the word afterwards"});

      ahb_write(tbl_r, tbl_rdata);
      what = $sformatf("hresetn alone, table read at %s", at);
      edge_trial(what, 1'b0, e, (e == 1) ? 6.7 : 0.7, edge_req(1'b0, tbl_r, 32'h0, 3'd2),
                 1'b0, none, r1, r2);
      expect_edge(what, 1'b1, r1, 1'b0, 1'b1, tbl_rdata, CORE_DONE);

      west_quiet = 1'b0;
      east_quiet = 1'b0;
      expect_idle_core({at, " start command"});
      what = $sformatf("hresetn alone, start command at %s", at);
      edge_trial(what, 1'b0, e, (e == 1) ? 0.7 : 13.7, edge_req(1'b1, REG_CMD, CMD_START, 3'd2),
                 1'b0, none, r1, r2);
      expect_edge(what, 1'b1, r1, 1'b0, 1'b0, 32'h0, REG_DONE);
      expect_tready(1'b1, 40, {what, ": ingest must open"});
      ahb_write(REG_CMD, CMD_STOP);
      expect_tready(1'b0, 40, {what, ": stop"});
      expect_idle_core({what, ": after stop"});

      // Both resets together
      what = $sformatf("both resets, SEARCH write at %s", at);
      edge_trial(what, 1'b1, e, 6.7, edge_req(1'b1, REG_SEARCH, search_a, 3'd2),
                 1'b1, edge_req(1'b1, REG_SEARCH, search_b, 3'd2), r1, r2);
      expect_edge(what, 1'b1, r1, 1'b0, 1'b0, 32'h0, REG_DONE);
      expect_edge({what, ", second write back to back"}, 1'b0, r2, 1'b0, 1'b0, 32'h0, r1.done_edge + 1);
      expect_read(REG_SEARCH, search_b, {what, ": SEARCH must hold the second write"});
      wait_core_up(what);

      what = $sformatf("both resets, table %s at %s", e == 1 ? string'("read") : string'("write"), at);
      edge_trial(what, 1'b1, e, (e == 1) ? 0.7 : 13.7,
                 edge_req(e == 2, tbl_r, 32'hFFFF_FFFF, 3'd2),
                 1'b1, edge_req(1'b0, REG_ID, 32'h0, 3'd2), r1, r2);
      expect_edge(what, 1'b1, r1, 1'b1, 1'b0, 32'h0, CORE_DONE);
      expect_edge({what, ", ID read back to back"}, 1'b0, r2, 1'b0, 1'b1, ID_VALUE, r1.done_edge + 1);
      wait_core_up(what);

      what = $sformatf("both resets, start command at %s", at);
      edge_trial(what, 1'b1, e, (e == 1) ? 6.7 : 0.7, edge_req(1'b1, REG_CMD, CMD_START, 3'd2),
                 1'b0, none, r1, r2);
      expect_edge(what, 1'b1, r1, 1'b0, 1'b0, 32'h0, REG_DONE);
      wait_core_up(what);
      core_cycles(300);
      hclk_cycles(100);
      check(!s_axis_tready, {what, ": ingest open, so a start written while the core was in reset was taken"});
      expect_idle_core({what, ": afterwards"});
      ahb_read(REG_TABLE + 12'(8 * (40 + e)), value);
      check(value[13:12] == 2'd0, $sformatf("%s: table entry %0d is %08h, not FREE", what, 40 + e, value));
    end
    expect_read(REG_ID, ID_VALUE, "ID after the reset edges");
  endtask

  // Stop against ingest
  //
  // Each trial starts from a fresh core. Once the stop has acted, either no
  // beat has transferred since the point given and ingest is closed, or
  // every beat belongs to a frame that is taken whole and processed as the
  // case predicts.

  longint stop_pairs_from = 0;

  task automatic read_status(output logic [31:0] value);
    ahb_read(REG_STATUS, value);
    if (value[3:0] == 4'h0) stop_idle_read = 1'b1;
  endtask

  task automatic stop_fresh_core(input string what);
    west_flush();
    apply_reset(1'b1, 1'b0);
    wait_core_up(what);
    core_cycles(300);
    init();
    east_clear();
    stop_idle_read = 1'b0;
    ahb_write(REG_IRQ_STATUS, 32'hF);
  endtask

  // Called before the frame's first pair can be written, after the last
  // write of anything sent earlier
  task automatic stop_track_frame();
    for (int m = 0; m < PAIRS; m++) frame_pair_written[m] = 1'b0;
    stop_pairs_from = ingest_writes;
  endtask

  // Wait while the west queue drains, up to a stall of the given length
  task automatic west_wait_drained(input int stall_cycles);
    int still = 0;
    while ((west_queue.size() > 0 || west_busy) && still < stall_cycles) begin
      @(posedge core_clk);
      if (west_transfer) still = 0;
      else still++;
    end
  endtask

  // A frame taken whole is processed to its end only with whole set. Without
  // it the trial ends once the frame is stored as sent and the core is past
  // ingest with running clear. The stop held over a frame is judged to its
  // end by every case run, which writes stop once ingest has ended.
  task automatic stop_outcome(input string what, input longint from_accepted, input int frames_before,
                              input int framing_errors, input bit whole, output bit taken);
    logic [31:0] value;
    logic [31:0] status;
    longint      beats;
    int          dropped;
    int          missing = 0;
    longint      waited = 0;
    taken = 1'b0;
    core_cycles(200);
    beats = west_accepted - from_accepted;
    if (beats == 0) begin
      check(!s_axis_tready, {what, ": no sample taken, but ingest is still open"});
      read_status(value);
      check(value[3:0] == 4'h0, $sformatf("%s: no sample taken, STATUS %08h, expected idle", what, value));
      hclk_cycles(100);
      check(west_accepted == from_accepted,
            $sformatf("%s: %0d beats transferred after STATUS read idle", what, west_accepted - from_accepted));
      ahb_read(REG_FRAMES, value);
      check(value == {16'(framing_errors), 16'(frames_before)},
            $sformatf("%s: FRAMES %08h with no frame taken", what, value));
      note($sformatf("%s: no sample taken, ingest closed", what));
      return;
    end

    west_wait_drained(2000);
    beats = west_accepted - from_accepted;
    if (beats != SAMPLES) begin
      read_status(value);
      fail($sformatf("%s: %0d beats of the frame transferred, the last at cycle %0d (%0.1f ns), then ingest stayed shut for 2000 cycles (STATUS %08h)",
                     what, beats, west_last_cycle, (west_last_cycle + 0.5) * core_period, value));
      return;
    end
    taken = 1'b1;

    if (!whole) begin
      core_cycles(100);
      foreach (frame_pair_written[m]) if (!frame_pair_written[m]) missing++;
      check(missing == 0 && ingest_writes - stop_pairs_from == PAIRS,
            $sformatf("%s: %0d pairs of the frame not stored, %0d ingest writes", what, missing,
                      ingest_writes - stop_pairs_from));
      ahb_read(REG_STATUS, status);
      while (status[2:0] == 3'd1 && waited < 4000) begin
        core_cycles(100);
        waited += 100;
        ahb_read(REG_STATUS, status);
      end
      check(status[2:0] >= 3'd2 && status[2:0] <= 3'd5 && !status[3],
            $sformatf("%s: STATUS %08h once the frame is in, expected search or later with running clear", what,
                      status));
      check(!s_axis_tready, {what, ": ingest open again once the frame is in"});
      ahb_read(REG_FRAMES, value);
      check(value == {16'(framing_errors), 16'(frames_before)},
            $sformatf("%s: FRAMES %08h once the frame is in", what, value));
      note($sformatf("%s: frame taken whole and stored, STATUS %08h FRAMES %08h", what, status, value));
      return;
    end

    wait_irq_bit(IRQ_FRAME_DONE, case_frame_limit(), {what, ": frame done"});
    east_wait_quiet(600, 200000);
    read_status(value);
    check(value[3:0] == 4'h0, $sformatf("%s: STATUS %08h after the frame, expected idle", what, value));
    check(!s_axis_tready, {what, ": ingest open after the frame"});
    ahb_read(REG_FRAMES, value);
    check(value == {16'(framing_errors), 16'(frames_before + 1)},
          $sformatf("%s: FRAMES %08h after the frame", what, value));
    // The reports carry the count of frames completed before this one
    for (int i = 0; i < case_counts[0]; i++) case_reports[i][63:52] = 12'(frames_before);
    compare_reports(what);
    for (int i = 0; i < case_counts[0]; i++) case_reports[i][63:52] = 12'd0;
    compare_symbols(what, 1'b0, dropped);
    compare_table(what);
    note($sformatf("%s: frame taken whole and processed", what));
  endtask

  // Cycles from the end of a start write until tready rises, and from the end
  // of a stop write until it falls, on an idle core
  task automatic stop_latencies(output int open_cycles, output int close_cycles, output int write_cycles);
    longint mark;
    stop_fresh_core("stop latencies");
    start_core();
    mark = cycle_now();
    while (!s_axis_tready && cycle_now() - mark < 200) @(posedge core_clk);
    open_cycles = int'(cycle_now() - mark);
    core_cycles(20);
    mark = cycle_now();
    ahb_write(REG_CMD, CMD_STOP);
    write_cycles = int'(cycle_now() - mark);
    mark = cycle_now();
    while (s_axis_tready && cycle_now() - mark < 200) @(posedge core_clk);
    close_cycles = int'(cycle_now() - mark);
    check(open_cycles < 200 && close_cycles < 200,
          $sformatf("stop latencies: ingest opened after %0d and closed after %0d cycles", open_cycles, close_cycles));
    note($sformatf("ingest opens %0d cycles after a start write, closes %0d after a stop write, a write takes %0d",
                   open_cycles, close_cycles, write_cycles));
  endtask

  // Start, then stop as the next transfer, with the frame offered from
  // offset cycles after the start write
  task automatic stop_at_first_samples(input int offset);
    string  what = $sformatf("stop after start, frame offered from cycle %0d", offset);
    longint mark;
    longint from;
    bit     taken;
    stop_fresh_core(what);
    configure_case();
    stop_track_frame();
    start_core();
    mark = cycle_now();
    from = west_accepted;
    fork
      begin
        wait_core_cycle(mark + offset);
        queue_case_frame();
      end
    join_none
    ahb_write(REG_CMD, CMD_STOP);
    wait_core_cycle(mark + offset + 1);
    stop_outcome(what, from, 0, 0, 1'b0, taken);
  endtask

  // A running core whose front end offers the next frame before ingest
  // reopens, with the stop placed round the reopening. The first frame is
  // silent, searched on one segment, to keep the trial short. The first
  // trial of the sweep that takes the frame processes it to its end.
  task automatic stop_at_reopen(input int offset, input int close_cycles, input int write_cycles,
                                inout int reopen_cycles, inout bit processed);
    string       what = $sformatf("stop %0d cycles from the reopening of ingest", offset);
    longint      last;
    longint      from;
    longint      mark;
    bit          taken;
    stop_fresh_core(what);
    ahb_write(REG_SEARCH, 32'h0101_0001);
    ahb_write(REG_DETECT, case_regs[1][31:0]);
    ahb_write(REG_LOOP, case_regs[2][31:0]);
    start_core();
    for (int n = 0; n < SAMPLES; n++) west_push(16'h0000, n == SAMPLES - 1, n);
    west_wait_idle(4 * SAMPLES, what);
    last = west_last_cycle;
    // The copy has ended some cycles before STATUS can show search
    wait_phase(2, 4000, what);
    hclk_cycles(20);
    configure_case();
    if (reopen_cycles < 0) begin
      what = "reopening of ingest";
      while (!s_axis_tready && cycle_now() - last < 200000) @(posedge core_clk);
      reopen_cycles = int'(cycle_now() - last);
      note($sformatf("ingest reopens %0d cycles after the last sample of a silent frame", reopen_cycles));
      ahb_write(REG_CMD, CMD_STOP);
      expect_tready(1'b0, 40, {what, ": stop with no sample"});
      return;
    end
    stop_track_frame();
    for (int n = 0; n < SAMPLES; n++) west_push(case_frame[n][15:0], n == SAMPLES - 1, n);
    from = west_accepted;
    mark = last + reopen_cycles + offset - close_cycles - write_cycles;
    check(mark > cycle_now(), $sformatf("%s: the stop write would start in the past", what));
    wait_core_cycle(mark);
    ahb_write(REG_CMD, CMD_STOP);
    wait_irq_bit(IRQ_FRAME_DONE, 200000, {what, ": silent frame done"});
    stop_outcome(what, from, 1, 0, !processed, taken);
    if (taken) processed = 1'b1;
  endtask

  // Early tlast on sample last_index, sample 0 of the next frame at the
  // following edge, the stop gap cycles later, then the rest of the frame
  task automatic stop_after_early_tlast(input int last_index, input int gap);
    string  what = $sformatf("stop %0d cycles after sample 0 that followed tlast on sample %0d", gap, last_index);
    longint from;
    longint mark;
    bit     taken;
    stop_fresh_core(what);
    configure_case();
    start_core();
    from = west_accepted;
    for (int n = 0; n <= last_index; n++) west_push(16'($urandom), n == last_index, n);
    west_push(case_frame[0][15:0], 1'b0, 0);
    mark = cycle_now();
    while (west_accepted - from < last_index + 2 && cycle_now() - mark < 4 * SAMPLES) @(posedge core_clk);
    check(west_accepted - from == last_index + 2, $sformatf("%s: the first %0d beats did not transfer", what,
                                                            last_index + 2));
    from = west_accepted - 1;
    core_cycles(gap);
    ahb_write(REG_CMD, CMD_STOP);
    core_cycles(100);
    stop_track_frame();
    for (int n = 1; n < SAMPLES; n++) west_push(case_frame[n][15:0], n == SAMPLES - 1, n);
    stop_outcome(what, from, 0, 1, 1'b0, taken);
  endtask

  // tlast missing on sample 8,191, then extra beats of which the last has
  // tlast. With during set, the stop comes while beats are still discarded,
  // and the next frame follows the end of the discard back to back.
  task automatic stop_after_discard(input int extra, input int gap, input bit during);
    string       what = during ? $sformatf("stop during a discard of %0d beats", extra)
                               : $sformatf("stop %0d cycles after a discard of %0d beats", gap, extra);
    logic [31:0] value;
    longint      from;
    longint      mark;
    bit          taken;
    int          first_part = during ? extra / 2 : extra;
    stop_fresh_core(what);
    configure_case();
    start_core();
    from = west_accepted;
    for (int n = 0; n < SAMPLES; n++) west_push(16'($urandom), 1'b0, n);
    for (int k = 0; k < first_part; k++) west_push(16'($urandom), k == extra - 1, -1);
    mark = cycle_now();
    while (west_accepted - from < SAMPLES + first_part && cycle_now() - mark < 4 * SAMPLES) @(posedge core_clk);
    core_cycles(gap);
    ahb_write(REG_CMD, CMD_STOP);
    if (during) begin
      core_cycles(100);
      check(s_axis_tready, {what, ": ingest closed before the discard ended"});
      stop_track_frame();
      for (int k = first_part; k < extra; k++) west_push(16'($urandom), k == extra - 1, -1);
      for (int n = 0; n < SAMPLES; n++) west_push(case_frame[n][15:0], n == SAMPLES - 1, n);
      while (west_accepted - from < SAMPLES + extra && cycle_now() - mark < 4 * SAMPLES) @(posedge core_clk);
      stop_outcome(what, from + SAMPLES + extra, 0, 1, 1'b0, taken);
      return;
    end

    core_cycles(100);
    check(!s_axis_tready, {what, ": ingest still open with no sample taken"});
    read_status(value);
    check(value[3:0] == 4'h0, $sformatf("%s: STATUS %08h, expected idle", what, value));
    if (value[3:0] != 4'h0) begin
      ahb_write(REG_CMD, CMD_STOP);
      hclk_cycles(40);
      read_status(value);
      check(value[3:0] == 4'h0, $sformatf("%s: STATUS %08h after a second stop", what, value));
    end
    ahb_write(REG_TABLE + 12'h02C, 32'h5A5A_0000 | 32'(gap));
    expect_read(REG_TABLE + 12'h02C, 32'h5A5A_0000 | 32'(gap), {what, ": table write in idle"});
    ahb_write(REG_TABLE + 12'h028, 32'h0000_1123);
    ahb_write(REG_CMD, CMD_CLEAR);
    hclk_cycles(200);
    ahb_read(REG_TABLE + 12'h028, value);
    check(value[13:12] == 2'd0, $sformatf("%s: entry 5 is %08h after clear", what, value));
    check(west_accepted - from == SAMPLES + extra,
          $sformatf("%s: %0d beats transferred, %0d sent", what, west_accepted - from, SAMPLES + extra));
  endtask

  // A start after the stop, while the frame is still in ingest, cancels the stop
  task automatic stop_then_start();
    string  what = "start after stop in mid-ingest";
    longint from;
    int     dropped;
    stop_fresh_core(what);
    configure_case();
    start_core();
    from = west_accepted;
    queue_case_frame();
    while (west_accepted - from < 1000) @(posedge core_clk);
    ahb_write(REG_CMD, CMD_STOP);
    ahb_write(REG_CMD, CMD_START);
    west_wait_idle(4 * SAMPLES, what);
    wait_irq_bit(IRQ_FRAME_DONE, case_frame_limit(), {what, ": frame done"});
    expect_tready(1'b1, 2000, {what, ": ingest must reopen, the stop was cancelled"});
    ahb_write(REG_CMD, CMD_STOP);
    expect_tready(1'b0, 40, {what, ": stop with no sample"});
    east_wait_quiet(600, 200000);
    compare_reports(what);
    compare_symbols(what, 1'b0, dropped);
    compare_table(what);
  endtask

  // The stop write is aligned to hclk, so neighbouring offsets of the reopen
  // sweep often give the same stop edge. The default of -3 to 5 holds the
  // outcome boundary of revision D (between -1 and 2) and the partial frames
  // of revision B (0 to 4), both of which move with the phase of hclk.
  task automatic test_stop_rule();
    string name = first_case();
    int    open_cycles;
    int    close_cycles;
    int    write_cycles;
    int    reopen_cycles = -1;
    bit    processed = 1'b0;
    int    span = 8;
    int    reopen_from = -3;
    int    reopen_to = 5;
    void'($value$plusargs("stop_case=%s", name));
    void'($value$plusargs("stop_span=%d", span));
    void'($value$plusargs("reopen_from=%d", reopen_from));
    void'($value$plusargs("reopen_to=%d", reopen_to));
    load_case(name);
    if (case_loaded == "") return;
    power_up();
    stop_latencies(open_cycles, close_cycles, write_cycles);

    for (int k = (open_cycles > 3 ? open_cycles - 3 : 0); k <= open_cycles + span; k++) begin
      stop_at_first_samples(k);
    end

    stop_at_reopen(0, close_cycles, write_cycles, reopen_cycles, processed);
    for (int d = reopen_from; d <= reopen_to; d++) begin
      stop_at_reopen(d, close_cycles, write_cycles, reopen_cycles, processed);
    end
    check(processed, "no trial of the reopen sweep took the frame, so none was processed to its end");

    stop_after_early_tlast(150, 20);
    stop_after_early_tlast(2047, 117);
    stop_after_early_tlast(8190, 220);

    stop_after_discard(1, 20, 1'b0);
    stop_after_discard(7, 93, 1'b0);
    stop_after_discard(20, 220, 1'b0);
    stop_after_discard(12, 0, 1'b1);

    stop_then_start();
  endtask

  // A fabric reset over the configuration copy, from power-up, so that the
  // frame runs on the core's reset copy. The case's registers must be the
  // reset values and its users must lock only with lock_threshold 384.
  //
  // The reset copy searches five hypotheses on 32 segments before the first
  // pass (about 5 million cycles), so the test stops at the end of the
  // stream of the first user that locks. It compares the reports and
  // symbols up to there and that user's table entry, then resets the core.
  task automatic test_lock_reset();
    string       folder = "tb/cases/lock_reset";
    string       root = "";
    string       name;
    string       saved_root = case_root;
    logic [31:0] value;
    logic [31:0] word;
    longint      from;
    realtime     hold;
    longint      rise_cycle;
    longint      waited = 0;
    int          first_locked = -1;
    int          stream_end = -1;
    int          user;
    int          lock_only = 0;
    int          shown = 0;
    void'($value$plusargs("lock_case=%s", folder));
    while (folder.len() > 1 && folder[folder.len() - 1] == "/") folder = folder.substr(0, folder.len() - 2);
    name = folder;
    for (int i = folder.len() - 1; i >= 0; i--) begin
      if (folder[i] == "/") begin
        root = folder.substr(0, i);
        name = folder.substr(i + 1, folder.len() - 1);
        break;
      end
    end
    case_root = root;
    load_case(name);
    case_root = saved_root;
    if (case_loaded == "") return;
    check(case_regs[0][31:0] == SEARCH_RESET && case_regs[1][31:0] == DETECT_RESET &&
          case_regs[2][31:0] == LOOP_RESET,
          $sformatf("%s: SEARCH, DETECT and LOOP are not the reset values, so the case cannot judge the reset copy",
                    name));
    for (int i = 0; i < case_counts[1]; i++) begin
      if (case_symbols[i][44]) begin
        first_locked = i;
        break;
      end
    end
    if (first_locked < 0) begin
      fail($sformatf("%s: no symbol of the case is locked", name));
      return;
    end
    user = case_symbols[first_locked][43:37];
    for (int i = first_locked; i < case_counts[1] && stream_end < 0; i++) begin
      if (case_symbols[i][43:37] == user && case_symbols[i][36:32] == 5'd31) stream_end = i;
    end
    if (stream_end < 0) begin
      fail($sformatf("%s: user %0d has no symbol 31 in the case", name, user));
      return;
    end

    west_flush();
    power_up();
    init();
    east_clear();
    start_core();
    from = west_accepted;
    queue_case_frame();
    while (west_accepted - from < SAMPLES - 200) @(posedge core_clk);

    // hresetn from 200 samples before the last one to 3 us after it
    hold = 200.0 * core_period + 3000.0;
    step("fabric reset over the end of ingest");
    apply_reset(1'b0, 1'b1, hold);
    rise_cycle = cycle_now();
    check(west_accepted - from == SAMPLES && west_last_tlast,
          $sformatf("%s: %0d samples in before hresetn rose", name, west_accepted - from));
    check(rise_cycle - west_last_cycle > 250,
          $sformatf("%s: hresetn rose only %0d cycles after the last sample", name, rise_cycle - west_last_cycle));
    check(first_fft_access > west_last_cycle && first_fft_access < rise_cycle,
          $sformatf("%s: search began at cycle %0d, not inside the fabric reset (last sample %0d, rise %0d)",
                    name, first_fft_access, west_last_cycle, rise_cycle));
    first_access_after_fabric_reset(name);
    ahb_write(REG_CMD, CMD_STOP);

    // Up to symbol 31 of the first user that locks
    step($sformatf("waiting for symbol 31 of user %0d, symbol %0d in port order", user, stream_end));
    while (sym_beats.size() <= stream_end && waited < case_frame_limit()) begin
      core_cycles(256);
      waited += 256;
    end
    if (sym_beats.size() <= stream_end) begin
      fail($sformatf("%s: %0d symbols within %0d cycles, expected %0d", name, sym_beats.size(), waited,
                     stream_end + 1));
      return;
    end

    check(rpt_beats.size() > 0 && rpt_beats.size() <= case_counts[0],
          $sformatf("%s: %0d reports before the end of the first locked stream, the case has %0d", name,
                    rpt_beats.size(), case_counts[0]));
    for (int i = 0; i < rpt_beats.size() && i < case_counts[0]; i++) begin
      check(rpt_beats[i].data === case_reports[i][63:0] && rpt_beats[i].last === report_last_expected(i),
            $sformatf("%s: report %0d is %016h last %0d, expected %016h last %0d", name, i, rpt_beats[i].data,
                      rpt_beats[i].last, case_reports[i][63:0], report_last_expected(i)));
    end
    for (int i = 0; i <= stream_end; i++) begin
      logic [47:0] got  = sym_beats[i].data[47:0];
      logic [47:0] want = case_symbols[i][47:0];
      if ((got ^ want) == 48'h1000_0000_0000) lock_only++;
      if (got !== want || sym_beats[i].last !== (want[36:32] == 5'd31)) begin
        if (shown < 8) begin
          fail($sformatf("%s: symbol %0d in port order is %012h last %0d, expected %012h", name, i, got,
                         sym_beats[i].last, want));
        end else begin
          error_count++;
        end
        shown++;
      end
    end

    // The entry is written once the stream ends. Its state goes on to
    // CANCELLED later in the frame, where the case has it, so state is not
    // compared.
    waited = 0;
    ahb_read(REG_TABLE + 12'(8 * user), word);
    while (word[13:12] < 2'd2 && waited < 20000) begin
      core_cycles(100);
      waited += 100;
      ahb_read(REG_TABLE + 12'(8 * user), word);
    end
    check(word[13:12] >= 2'd2, $sformatf("%s: entry %0d word 0 is %08h, not despread", name, user, word));
    if (((word ^ case_table[2 * user][31:0]) & 32'hFFFF_CFFF) == 32'h0000_0400) lock_only++;
    check(((word ^ case_table[2 * user][31:0]) & 32'hFFFF_CFFF) == 32'h0,
          $sformatf("%s: entry %0d word 0 is %08h, expected %08h apart from the state", name, user, word,
                    case_table[2 * user][31:0]));
    ahb_read(REG_TABLE + 12'(8 * user + 4), value);
    check(value === case_table[2 * user + 1][31:0],
          $sformatf("%s: entry %0d word 1 is %08h, expected %08h", name, user, value, case_table[2 * user + 1][31:0]));
    check(lock_only == 0,
          $sformatf("%s: %0d symbols and table words differ from the case in the lock flag alone, so the frame did not run on lock_threshold %0d",
                    name, lock_only, LOOP_RESET[23:8]));
    note($sformatf("%s: %0d reports and %0d symbols compared, up to symbol 31 of user %0d at cycle %0d", name,
                   rpt_beats.size(), stream_end + 1, user, cycle_now()));

    step("core reset, the rest of the frame is not needed");
    apply_reset(1'b1, 1'b0);
    wait_core_up(name);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload":       test_workload();
      "cases":          test_cases();
      "core_reset":     test_core_reset();
      "fabric_reset":   test_fabric_reset();
      "reset_min":      test_reset_min();
      "reset_command":  test_reset_command();
      "reset_config":   test_reset_config();
      "reset_table":    test_reset_table();
      "backpressure":   test_backpressure();
      "report_fifo":    test_report_fifo();
      "frame_count":    test_frame_count();
      "double_drop":    test_double_drop();
      "framing":        test_framing();
      "ahb":            test_ahb();
      "reset_edges":    test_reset_edges();
      "stop_rule":      test_stop_rule();
      "lock_reset":     test_lock_reset();
      default:          fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Run control

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_names));
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    // The design's assertions see the start state until the first reset has
    // acted, and gate-level runs start from random values or all ones.
    $assertoff;
    init();
    east_clear();
    note($sformatf("test %s, cases %s, seed %0d, core period %0.3f ns", test_name, case_names, seed, core_period));
    begin
      int start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          if (i > start) run_test(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
    end
    finish_run();
  end

  initial begin
    longint limit_us = 20000;
    void'($value$plusargs("timeout_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    fail($sformatf("watchdog: still running after %0d us", limit_us));
    finish_run();
  end

  task automatic finish_run();
    print_figures();
    note($sformatf("%0d checks, %0d failures, %0d AHB transfers, %0d core cycles",
                   check_count, error_count, ahb_count, cycle_now()));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", error_count);
    $finish;
  endtask

endmodule
