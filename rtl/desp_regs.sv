// hclk registers and interrupt behind the AHB slave, with the fabric end of
// the crossings. CMD writes go into a queue of four that sends one command to
// the crossing every other cycle, in the order start, stop, clear within a
// write, and a CMD write waits while the queue may not take it.
module desp_regs (
  input  logic        hclk,
  input  logic        hrst_n,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  // To desp_cdc
  output logic [63:0] h_cfg_live,
  output logic [2:0]  h_cmd,
  output logic        h_req,
  output logic [8:0]  h_addr,
  output logic        h_write,
  output logic [31:0] h_wdata,
  input  logic        h_ack,
  input  logic [31:0] h_rdata,
  input  logic        h_error,
  input  logic        h_core_down,
  input  logic [3:0]  h_irq_set
);

  logic [9:0]  reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        cmd_busy;

  desp_ahb u_ahb (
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
    .reg_addr    (reg_addr),
    .reg_write   (reg_write),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .cmd_busy    (cmd_busy),
    .h_req       (h_req),
    .h_addr      (h_addr),
    .h_write     (h_write),
    .h_wdata     (h_wdata),
    .h_ack       (h_ack),
    .h_rdata     (h_rdata),
    .h_error     (h_error),
    .h_core_down (h_core_down)
  );

  localparam logic [31:0] ID_VALUE = 32'h4D44_0001;

  // Registers
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [4:0]  hyp_count;
  logic [7:0]  hyp_first;
  logic [5:0]  segments;
  logic [3:0]  max_iter;
  logic [7:0]  threshold;
  logic [3:0]  kp;
  logic [3:0]  ki;
  logic [15:0] lock_thr;

  logic [31:0] search_word;
  logic [31:0] detect_word;
  logic [31:0] loop_word;

  assign search_word = {4'd0, max_iter, 2'd0, segments, hyp_first, 3'd0, hyp_count};
  assign detect_word = {24'd0, threshold};
  assign loop_word   = {8'd0, lock_thr, ki, kp};

  logic wr_cmd;
  logic wr_irq_status;
  logic wr_irq_enable;
  logic wr_search;
  logic wr_detect;
  logic wr_loop;

  assign wr_cmd        = reg_write && reg_addr == 10'd1;
  assign wr_irq_status = reg_write && reg_addr == 10'd3;
  assign wr_irq_enable = reg_write && reg_addr == 10'd4;
  assign wr_search     = reg_write && reg_addr == 10'd5;
  assign wr_detect     = reg_write && reg_addr == 10'd6;
  assign wr_loop       = reg_write && reg_addr == 10'd7;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
      hyp_count  <= 5'd5;
      hyp_first  <= 8'hFE;
      segments   <= 6'd32;
      max_iter   <= 4'd2;
      threshold  <= 8'h60;
      kp         <= 4'd3;
      ki         <= 4'd6;
      lock_thr   <= 16'd384;
      irq        <= 1'b0;
    end else begin
      // A set in the same cycle as its clear wins
      if (wr_irq_status) begin
        irq_status <= (irq_status & ~reg_wdata[3:0]) | h_irq_set;
      end else begin
        irq_status <= irq_status | h_irq_set;
      end

      if (wr_irq_enable) begin
        irq_enable <= reg_wdata[3:0];
      end

      if (wr_search) begin
        hyp_count <= reg_wdata[4:0];
        hyp_first <= reg_wdata[15:8];
        segments  <= reg_wdata[21:16];
        max_iter  <= reg_wdata[27:24];
      end

      if (wr_detect) begin
        threshold <= reg_wdata[7:0];
      end

      if (wr_loop) begin
        kp       <= reg_wdata[3:0];
        ki       <= reg_wdata[7:4];
        lock_thr <= reg_wdata[23:8];
      end

      irq <= |(irq_status & irq_enable);
    end
  end

  // Command queue
  logic [2:0] cmd_queue [4];
  logic [2:0] cmd_count;
  logic       cmd_gap;
  logic [2:0] cmd_head;
  logic [2:0] cmd_pick;
  logic [2:0] cmd_rest;
  logic       cmd_fire;
  logic       cmd_pop;
  logic       cmd_push;
  logic [2:0] cmd_slot;

  assign cmd_head = cmd_queue[0];
  assign cmd_fire = cmd_count != 3'd0 && !cmd_gap;

  always_comb begin
    cmd_pick = 3'b000;
    if (cmd_head[0]) begin
      cmd_pick = 3'b001;
    end else if (cmd_head[1]) begin
      cmd_pick = 3'b010;
    end else if (cmd_head[2]) begin
      cmd_pick = 3'b100;
    end
  end

  assign cmd_rest = cmd_head & ~cmd_pick;
  assign cmd_pop  = cmd_fire && cmd_rest == 3'b000;
  assign cmd_push = wr_cmd && reg_wdata[2:0] != 3'b000;
  assign cmd_slot = cmd_pop ? cmd_count - 3'd1 : cmd_count;

  // A write in its data phase is not counted yet, so the next one waits
  // while fewer than two entries are free
  assign cmd_busy = cmd_count > 3'd2;

  // Commands that meet the core in reset are dropped, so none is taken late
  // once the core is back
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      h_cmd     <= 3'b000;
      cmd_count <= 3'd0;
      cmd_gap   <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        cmd_queue[i] <= 3'b000;
      end
    end else if (h_core_down) begin
      h_cmd     <= 3'b000;
      cmd_count <= 3'd0;
      cmd_gap   <= 1'b0;
    end else begin
      h_cmd   <= cmd_fire ? cmd_pick : 3'b000;
      cmd_gap <= cmd_fire;

      if (cmd_pop) begin
        for (int i = 0; i < 3; i++) begin
          cmd_queue[i] <= cmd_queue[i + 1];
        end
        cmd_queue[3] <= 3'b000;
      end else if (cmd_fire) begin
        cmd_queue[0] <= cmd_rest;
      end

      if (cmd_push) begin
        cmd_queue[cmd_slot[1:0]] <= reg_wdata[2:0];
      end

      cmd_count <= cmd_count + {2'b00, cmd_push} - {2'b00, cmd_pop};
    end
  end

  // Read back
  always_comb begin
    case (reg_addr)
      10'd0:   reg_rdata = ID_VALUE;
      10'd3:   reg_rdata = {28'd0, irq_status};
      10'd4:   reg_rdata = {28'd0, irq_enable};
      10'd5:   reg_rdata = search_word;
      10'd6:   reg_rdata = detect_word;
      10'd7:   reg_rdata = loop_word;
      default: reg_rdata = 32'd0;
    endcase
  end

  assign h_cfg_live = {lock_thr, ki, kp, threshold, search_word};

endmodule
