// User table and its arbiter
// The 128 entries live in one sram_256x32, two words each. The engine (table
// clear, peak detector, scheduler) has the table whenever it asks, and an AHB
// request from the crossings is served in the first cycle the engine leaves it
// free. Flops beside the memory track which entries are in use and which were
// detected in the current iteration.
module desp_users (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Table clear from the sequencer
  input  logic         clr_wr_en,
  input  logic [7:0]   clr_addr,

  // Peak detector
  input  logic         peak_rd_en,
  input  logic         peak_wr_en,
  input  logic [7:0]   peak_addr,
  input  logic [31:0]  peak_wdata,
  input  logic         peak_fresh,

  // Scheduler
  input  logic         sched_rd_en,
  input  logic         sched_wr_en,
  input  logic [7:0]   sched_addr,
  input  logic [3:0]   sched_mask,
  input  logic [31:0]  sched_wdata,

  // Engine read data, two cycles after the read
  output logic [31:0]  eng_rd_data,

  // Bookkeeping
  input  logic         fresh_clear,
  output logic [127:0] fresh,
  output logic [7:0]   user_count,

  // AHB side from the crossings
  input  logic         writable,
  input  logic         tbl_req,
  input  logic [7:0]   tbl_addr,
  input  logic         tbl_write,
  input  logic [31:0]  tbl_wdata,
  output logic         tbl_ack,
  output logic [31:0]  tbl_rdata
);

  // Word 0 has unused bits 11, 15 and 14, which always read 0
  localparam logic [31:0] WORD0_BITS = 32'hFFFF_37FF;

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_READ,
    HOST_DONE
  } host_state_t;

  host_state_t host_state;

  logic        eng_rd_en;
  logic        eng_wr_en;
  logic [7:0]  eng_addr;
  logic [3:0]  eng_mask;
  logic [31:0] eng_wdata;
  logic        eng_fresh;
  logic        eng_busy;

  logic        host_go;
  logic        host_wr;
  logic        host_rd;
  logic [1:0]  host_rd_wait;
  logic [31:0] host_wdata;

  logic        mem_wr_en;
  logic [7:0]  mem_wr_addr;
  logic [3:0]  mem_wr_mask;
  logic [31:0] mem_wr_data;
  logic        mem_wr_fresh;
  logic        mem_rd_en;
  logic [7:0]  mem_rd_addr;
  logic [31:0] mem_rd_data;

  logic        port_wr_en;
  logic [7:0]  port_wr_addr;
  logic [3:0]  port_wr_mask;
  logic [31:0] port_wr_data;
  logic        port_wr_fresh;
  logic        port_rd_en;
  logic [7:0]  port_rd_addr;

  logic        track_valid;
  logic [6:0]  track_index;
  logic        track_used;
  logic        track_was_used;

  // Engine clients
  // Only one phase owns the table at a time, so at most one client asks in a
  // cycle. The fixed order below only matters if that is ever broken.
  always_comb begin
    eng_rd_en = 1'b0;
    eng_wr_en = 1'b0;
    eng_addr  = 8'd0;
    eng_mask  = 4'b1111;
    eng_wdata = 32'd0;
    eng_fresh = 1'b0;
    if (clr_wr_en) begin
      eng_wr_en = 1'b1;
      eng_addr  = clr_addr;
    end else if (peak_rd_en || peak_wr_en) begin
      eng_rd_en = peak_rd_en;
      eng_wr_en = peak_wr_en;
      eng_addr  = peak_addr;
      eng_wdata = peak_wdata;
      eng_fresh = peak_fresh;
    end else if (sched_rd_en || sched_wr_en) begin
      eng_rd_en = sched_rd_en;
      eng_wr_en = sched_wr_en;
      eng_addr  = sched_addr;
      eng_mask  = sched_mask;
      eng_wdata = sched_wdata;
    end
  end

  assign eng_busy = eng_rd_en | eng_wr_en;

  // AHB request
  assign host_go    = (host_state == HOST_IDLE) & tbl_req & ~eng_busy;
  assign host_wr    = host_go & tbl_write & writable;
  assign host_rd    = host_go & ~tbl_write;
  assign host_wdata = tbl_addr[0] ? tbl_wdata : (tbl_wdata & WORD0_BITS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_state   <= HOST_IDLE;
      host_rd_wait <= 2'd0;
      tbl_ack      <= 1'b0;
      tbl_rdata    <= 32'd0;
    end else begin
      tbl_ack <= 1'b0;
      case (host_state)
        HOST_IDLE: begin
          if (host_go) begin
            if (tbl_write) begin
              tbl_ack    <= 1'b1;
              host_state <= HOST_DONE;
            end else begin
              host_rd_wait <= 2'd2;
              host_state   <= HOST_READ;
            end
          end
        end
        HOST_READ: begin
          if (host_rd_wait == 2'd0) begin
            tbl_ack    <= 1'b1;
            tbl_rdata  <= mem_rd_data;
            host_state <= HOST_DONE;
          end else begin
            host_rd_wait <= host_rd_wait - 2'd1;
          end
        end
        HOST_DONE: begin
          // A held request stays high for a while after its acknowledge
          if (!tbl_req) begin
            host_state <= HOST_IDLE;
          end
        end
        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  // Memory ports
  // Every macro input comes from a register beside it, which costs the
  // engine one cycle: its read data arrive three cycles after the read.
  assign mem_wr_en    = eng_wr_en | host_wr;
  assign mem_wr_addr  = eng_wr_en ? eng_addr : tbl_addr;
  assign mem_wr_mask  = eng_wr_en ? eng_mask : 4'b1111;
  assign mem_wr_data  = eng_wr_en ? eng_wdata : host_wdata;
  assign mem_wr_fresh = eng_wr_en & eng_fresh;
  assign mem_rd_en    = eng_rd_en | host_rd;
  assign mem_rd_addr  = eng_rd_en ? eng_addr : tbl_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_wr_en    <= 1'b0;
      port_wr_fresh <= 1'b0;
      port_rd_en    <= 1'b0;
    end else begin
      port_wr_en    <= mem_wr_en;
      port_wr_fresh <= mem_wr_fresh;
      port_rd_en    <= mem_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    port_wr_addr <= mem_wr_addr;
    port_wr_mask <= mem_wr_mask;
    port_wr_data <= mem_wr_data;
    port_rd_addr <= mem_rd_addr;
  end

  sram_256x32 u_table (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (port_wr_en),
    .wr_addr   (port_wr_addr),
    .wr_mask   (port_wr_mask),
    .wr_data   (port_wr_data),
    .rd_en     (port_rd_en),
    .rd_addr   (port_rd_addr),
    .rd_data   (mem_rd_data)
  );

  assign eng_rd_data = mem_rd_data;

  // Entry tracking
  // Every write that covers the state byte of word 0 is taken from the port
  // registers, which keeps the 128-way decode off the client multiplexers.
  assign track_valid = port_wr_en & ~port_wr_addr[0] & port_wr_mask[1];
  assign track_index = port_wr_addr[7:1];
  assign track_used  = port_wr_data[13:12] != 2'd0;

  logic [127:0] used;
  logic         count_up;
  logic         count_down;

  assign track_was_used = used[track_index];

  // The count follows one cycle behind the flags, for the same reason
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used       <= 128'd0;
      count_up   <= 1'b0;
      count_down <= 1'b0;
    end else begin
      count_up   <= track_valid & track_used & ~track_was_used;
      count_down <= track_valid & ~track_used & track_was_used;
      if (track_valid) begin
        used[track_index] <= track_used;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      user_count <= 8'd0;
    end else if (count_up) begin
      user_count <= user_count + 8'd1;
    end else if (count_down) begin
      user_count <= user_count - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 128'd0;
    end else if (fresh_clear) begin
      fresh <= 128'd0;
    end else if (track_valid && port_wr_fresh) begin
      fresh[track_index] <= 1'b1;
    end
  end

endmodule
