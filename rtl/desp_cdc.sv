// Crossings between the fabric clock (hclk) and the core clock.
// Configuration, table and status accesses use a four-phase request and
// acknowledge, commands cross as toggles and interrupt events as sticky
// levels. Every receiver ignores its inputs while it sees either reset and
// for two cycles after, and every sender holds its acknowledge and data until
// the request drops, so a reset of either side alone loses at most the
// transfer it hits and never invents or repeats one.
module desp_cdc (
  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_hrst_n,
  input  logic        cfg_req,
  output logic        cfg_done,
  output logic [4:0]  cfg_hyp_count,
  output logic [7:0]  cfg_hyp_first,
  output logic [5:0]  cfg_segments,
  output logic [3:0]  cfg_max_iter,
  output logic [7:0]  cfg_threshold,
  output logic [3:0]  cfg_kp,
  output logic [3:0]  cfg_ki,
  output logic [15:0] cfg_lock_thr,
  output logic        cmd_start,
  output logic        cmd_stop,
  output logic        cmd_clear,
  input  logic [31:0] status,
  input  logic [31:0] drops,
  input  logic [31:0] frames,
  output logic        tbl_req,
  output logic [7:0]  tbl_addr,
  output logic        tbl_write,
  output logic [31:0] tbl_wdata,
  input  logic        tbl_ack,
  input  logic [31:0] tbl_rdata,
  input  logic        evt_frame_done,
  input  logic        evt_sym_drop,
  input  logic        evt_table_full,
  input  logic        evt_framing,

  // Fabric side
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        hcore_rst_n,
  input  logic [63:0] h_cfg_live,
  input  logic [2:0]  h_cmd,
  input  logic        h_req,
  input  logic [8:0]  h_addr,
  input  logic        h_write,
  input  logic [31:0] h_wdata,
  output logic        h_ack,
  output logic [31:0] h_rdata,
  output logic        h_error,
  output logic        h_core_down,
  output logic [3:0]  h_irq_set
);

  // Crossing flops
  logic        cfg_creq;
  logic        cfg_hack;
  logic [54:0] cfg_hold;
  logic [2:0]  cmd_toggle;
  logic        acc_hreq;
  logic        acc_cack;
  logic [8:0]  acc_haddr;
  logic        acc_hwrite;
  logic [31:0] acc_hwdata;
  logic [31:0] acc_crdata;
  logic [3:0]  irq_creq;
  logic [3:0]  irq_hack;

  // Synchronizer outputs
  logic        cfg_hack_core;
  logic        cfg_creq_fab;
  logic [2:0]  cmd_toggle_core;
  logic        acc_hreq_core;
  logic        acc_cack_fab;
  logic [3:0]  irq_creq_fab;
  logic [3:0]  irq_hack_core;

  // Into the core
  sync_bit u_sync_cfg_ack (
    .clk (core_clk),
    .d   (cfg_hack),
    .q   (cfg_hack_core)
  );

  sync_bit u_sync_acc_req (
    .clk (core_clk),
    .d   (acc_hreq),
    .q   (acc_hreq_core)
  );

  for (genvar i = 0; i < 3; i++) begin : g_sync_cmd
    sync_bit u_sync (
      .clk (core_clk),
      .d   (cmd_toggle[i]),
      .q   (cmd_toggle_core[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_sync_irq_ack
    sync_bit u_sync (
      .clk (core_clk),
      .d   (irq_hack[i]),
      .q   (irq_hack_core[i])
    );
  end

  // Into the fabric
  sync_bit u_sync_cfg_req (
    .clk (hclk),
    .d   (cfg_creq),
    .q   (cfg_creq_fab)
  );

  sync_bit u_sync_acc_ack (
    .clk (hclk),
    .d   (acc_cack),
    .q   (acc_cack_fab)
  );

  for (genvar i = 0; i < 4; i++) begin : g_sync_irq_req
    sync_bit u_sync (
      .clk (hclk),
      .d   (irq_creq[i]),
      .q   (irq_creq_fab[i])
    );
  end

  // ------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------

  // Quiet window after either reset
  logic [1:0] core_quiet;
  logic       core_live;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !core_hrst_n) begin
      core_quiet <= 2'b00;
    end else begin
      core_quiet <= {core_quiet[0], 1'b1};
    end
  end

  assign core_live = core_quiet[1] & core_rst_n & core_hrst_n;

  // Configuration shadow
  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_WAIT_LOW,
    CFG_WAIT_ACK
  } cfg_state_t;

  cfg_state_t cfg_state;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_state     <= CFG_IDLE;
      cfg_creq      <= 1'b0;
      cfg_done      <= 1'b0;
      cfg_hyp_count <= 5'd5;
      cfg_hyp_first <= 8'hFE;
      cfg_segments  <= 6'd32;
      cfg_max_iter  <= 4'd2;
      cfg_threshold <= 8'h60;
      cfg_kp        <= 4'd3;
      cfg_ki        <= 4'd6;
      cfg_lock_thr  <= 16'd256;
    end else begin
      cfg_done <= 1'b0;
      case (cfg_state)
        CFG_IDLE: begin
          if (cfg_req) begin
            if (!core_live) begin
              cfg_done <= 1'b1;
            end else if (cfg_hack_core) begin
              cfg_state <= CFG_WAIT_LOW;
            end else begin
              cfg_creq  <= 1'b1;
              cfg_state <= CFG_WAIT_ACK;
            end
          end
        end

        CFG_WAIT_LOW: begin
          if (!core_live) begin
            cfg_done  <= 1'b1;
            cfg_state <= CFG_IDLE;
          end else if (!cfg_hack_core) begin
            cfg_creq  <= 1'b1;
            cfg_state <= CFG_WAIT_ACK;
          end
        end

        CFG_WAIT_ACK: begin
          if (!core_live) begin
            // Abandoned: the previous shadow stays
            cfg_creq  <= 1'b0;
            cfg_done  <= 1'b1;
            cfg_state <= CFG_IDLE;
          end else if (cfg_hack_core) begin
            cfg_hyp_count <= cfg_hold[4:0];
            cfg_hyp_first <= cfg_hold[12:5];
            cfg_segments  <= cfg_hold[18:13];
            cfg_max_iter  <= cfg_hold[22:19];
            cfg_threshold <= cfg_hold[30:23];
            cfg_kp        <= cfg_hold[34:31];
            cfg_ki        <= cfg_hold[38:35];
            cfg_lock_thr  <= cfg_hold[54:39];
            cfg_creq      <= 1'b0;
            cfg_done      <= 1'b1;
            cfg_state     <= CFG_IDLE;
          end
        end

        default: begin
          cfg_state <= CFG_IDLE;
        end
      endcase
    end
  end

  // Command toggles
  logic [2:0] cmd_seen;

  always_ff @(posedge core_clk) begin
    cmd_seen <= cmd_toggle_core;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_start <= 1'b0;
      cmd_stop  <= 1'b0;
      cmd_clear <= 1'b0;
    end else begin
      cmd_start <= core_live & (cmd_toggle_core[0] ^ cmd_seen[0]);
      cmd_stop  <= core_live & (cmd_toggle_core[1] ^ cmd_seen[1]);
      cmd_clear <= core_live & (cmd_toggle_core[2] ^ cmd_seen[2]);
    end
  end

  // Status and table accesses
  typedef enum logic [1:0] {
    ACC_IDLE,
    ACC_DECODE,
    ACC_TABLE,
    ACC_HOLD
  } acc_state_t;

  acc_state_t acc_state;
  logic [8:0] acc_caddr;
  logic       acc_orphan;
  logic       acc_take;

  assign acc_take = acc_state == ACC_IDLE && core_live && acc_hreq_core;

  always_ff @(posedge core_clk) begin
    if (acc_state == ACC_IDLE && acc_hreq_core) begin
      acc_caddr <= acc_haddr;
      tbl_write <= acc_hwrite;
      tbl_wdata <= acc_hwdata;
    end
  end

  assign tbl_addr = acc_caddr[7:0];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acc_state  <= ACC_IDLE;
      acc_cack   <= 1'b0;
      acc_orphan <= 1'b0;
      tbl_req    <= 1'b0;
    end else begin
      case (acc_state)
        ACC_IDLE: begin
          acc_orphan <= 1'b0;
          if (acc_take) begin
            acc_state <= ACC_DECODE;
          end
        end

        ACC_DECODE: begin
          if (acc_caddr[8]) begin
            tbl_req   <= 1'b1;
            acc_state <= ACC_TABLE;
          end else begin
            acc_cack  <= 1'b1;
            acc_state <= ACC_HOLD;
          end
        end

        ACC_TABLE: begin
          // A fabric reset drops the request while the table is busy. The
          // table access still completes, but its answer is not sent, so the
          // fabric's next request cannot take it.
          if (!core_live || !acc_hreq_core) begin
            acc_orphan <= 1'b1;
          end
          if (tbl_ack) begin
            tbl_req <= 1'b0;
            if (acc_orphan || !core_live || !acc_hreq_core) begin
              acc_state <= ACC_IDLE;
            end else begin
              acc_cack  <= 1'b1;
              acc_state <= ACC_HOLD;
            end
          end
        end

        ACC_HOLD: begin
          if (!acc_hreq_core) begin
            acc_cack  <= 1'b0;
            acc_state <= ACC_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (acc_state == ACC_DECODE) begin
      case (acc_caddr)
        9'd2:    acc_crdata <= status;
        9'd8:    acc_crdata <= drops;
        9'd9:    acc_crdata <= frames;
        default: acc_crdata <= 32'd0;
      endcase
    end else if (acc_state == ACC_TABLE && tbl_ack) begin
      acc_crdata <= tbl_rdata;
    end
  end

  // Interrupt events
  logic [3:0] irq_events;
  logic [3:0] irq_pending;
  logic [3:0] irq_launch;

  assign irq_events = {evt_framing, evt_table_full, evt_sym_drop, evt_frame_done};
  assign irq_launch = irq_pending & ~irq_creq & ~irq_hack_core;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      irq_pending <= 4'd0;
      irq_creq    <= 4'd0;
    end else begin
      irq_pending <= (irq_pending & ~irq_launch) | irq_events;
      if (core_live) begin
        irq_creq <= (irq_creq & ~irq_hack_core) | irq_launch;
      end else begin
        irq_creq <= irq_creq | irq_launch;
      end
    end
  end

  // ------------------------------------------------------------------
  // Fabric side
  // ------------------------------------------------------------------

  logic [1:0] fab_quiet;
  logic       fab_live;

  always_ff @(posedge hclk) begin
    if (!hrst_n || !hcore_rst_n) begin
      fab_quiet <= 2'b00;
    end else begin
      fab_quiet <= {fab_quiet[0], 1'b1};
    end
  end

  assign fab_live = fab_quiet[1] & hrst_n & hcore_rst_n;

  // Core down for 4 cycles after its reset
  logic [2:0] core_down_count;

  always_ff @(posedge hclk) begin
    if (!hcore_rst_n) begin
      core_down_count <= 3'd4;
    end else if (core_down_count != 3'd0) begin
      core_down_count <= core_down_count - 3'd1;
    end
  end

  assign h_core_down = !hcore_rst_n || core_down_count != 3'd0;

  // Configuration holding register
  logic [4:0] live_hyp_count;
  logic [7:0] live_hyp_first;
  logic [5:0] live_segments;
  logic [3:0] live_max_iter;
  logic [4:0] hold_hyp_count;
  logic [5:0] hold_segments;
  logic [3:0] hold_max_iter;
  logic       cfg_loaded;
  logic       cfg_load;

  assign live_hyp_count = h_cfg_live[4:0];
  assign live_hyp_first = h_cfg_live[15:8];
  assign live_segments  = h_cfg_live[21:16];
  assign live_max_iter  = h_cfg_live[27:24];

  always_comb begin
    hold_hyp_count = live_hyp_count;
    if (live_hyp_count == 5'd0) begin
      hold_hyp_count = 5'd1;
    end else if (live_hyp_count > 5'd16) begin
      hold_hyp_count = 5'd16;
    end

    hold_segments = live_segments;
    if (live_segments == 6'd0) begin
      hold_segments = 6'd1;
    end else if (live_segments > 6'd32) begin
      hold_segments = 6'd32;
    end

    hold_max_iter = live_max_iter;
    if (live_max_iter == 4'd0) begin
      hold_max_iter = 4'd1;
    end
  end

  assign cfg_load = fab_live & cfg_creq_fab & ~cfg_loaded & ~cfg_hack;

  // The holding register has no reset: a fabric reset during the copy must
  // not change what the core is loading.
  always_ff @(posedge hclk) begin
    if (cfg_load) begin
      cfg_hold <= {h_cfg_live[63:32], hold_max_iter, hold_segments, live_hyp_first, hold_hyp_count};
    end
  end

  // The acknowledge only falls with the request, so it survives a fabric reset
  always_ff @(posedge hclk) begin
    if (!cfg_creq_fab) begin
      cfg_loaded <= 1'b0;
      cfg_hack   <= 1'b0;
    end else begin
      cfg_loaded <= cfg_loaded | cfg_load;
      cfg_hack   <= cfg_hack | cfg_loaded;
    end
  end

  // Command toggles. desp_regs sends one command per pulse, at least two
  // cycles apart, so toggles of different commands reach the core in order.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      cmd_toggle <= 3'b000;
    end else begin
      cmd_toggle <= cmd_toggle ^ h_cmd;
    end
  end

  // Status and table accesses
  typedef enum logic [1:0] {
    FAB_IDLE,
    FAB_WAIT_ACK,
    FAB_WAIT_LOW
  } fab_state_t;

  fab_state_t fab_state;
  logic       fab_start;

  assign fab_start = fab_state == FAB_IDLE && h_req && !h_ack;

  always_ff @(posedge hclk) begin
    if (fab_start) begin
      acc_haddr  <= h_addr;
      acc_hwrite <= h_write;
      acc_hwdata <= h_wdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      // The core may still hold an acknowledge of an access cut by this reset
      fab_state <= FAB_WAIT_LOW;
      acc_hreq  <= 1'b0;
      h_ack     <= 1'b0;
      h_error   <= 1'b0;
    end else begin
      h_ack   <= 1'b0;
      h_error <= 1'b0;
      case (fab_state)
        FAB_IDLE: begin
          // Just after a fabric reset the request waits for the quiet window
          if (fab_start) begin
            if (h_core_down) begin
              h_ack   <= 1'b1;
              h_error <= 1'b1;
            end else if (fab_live) begin
              acc_hreq  <= 1'b1;
              fab_state <= FAB_WAIT_ACK;
            end
          end
        end

        FAB_WAIT_ACK: begin
          if (!hcore_rst_n || !fab_live) begin
            // The core reset cut the access
            acc_hreq  <= 1'b0;
            h_ack     <= 1'b1;
            h_error   <= 1'b1;
            fab_state <= FAB_WAIT_LOW;
          end else if (acc_cack_fab) begin
            acc_hreq  <= 1'b0;
            h_ack     <= 1'b1;
            fab_state <= FAB_WAIT_LOW;
          end
        end

        FAB_WAIT_LOW: begin
          if (!acc_cack_fab) begin
            fab_state <= FAB_IDLE;
          end
        end

        default: begin
          fab_state <= FAB_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (fab_state == FAB_WAIT_ACK && acc_cack_fab) begin
      h_rdata <= acc_crdata;
    end
  end

  // Interrupt events
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      h_irq_set <= 4'd0;
    end else begin
      h_irq_set <= {4{fab_live}} & irq_creq_fab & ~irq_hack;
    end
  end

  // The acknowledge only falls with the request, so an event taken before a
  // fabric reset is not taken again after it
  always_ff @(posedge hclk) begin
    for (int i = 0; i < 4; i++) begin
      if (!irq_creq_fab[i]) begin
        irq_hack[i] <= 1'b0;
      end else if (fab_live) begin
        irq_hack[i] <= 1'b1;
      end
    end
  end

endmodule
