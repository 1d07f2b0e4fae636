// AHB-Lite slave for the block's registers and core resources, revision B.
// It replaces the slave of releases 1.0 and 1.1 in the revised tops: a reset
// of the minimum length now defines its state, held transfer and outputs
// from any state, unused state codes included.
// hclk registers answer in the data phase without a wait state, but for a CMD
// write that finds the command queue full. Core resources (STATUS, DROPS,
// FRAMES and the user table) hold hreadyout low while the crossing runs, and
// illegal sizes, misaligned addresses and refused core accesses end with the
// two-cycle ERROR response.
module desp_ahb (
  input  logic        hclk,
  input  logic        hrst_n,

  // Bus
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

  // hclk registers
  output logic [9:0]  reg_addr,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        cmd_busy,

  // Core resources, through the crossing
  output logic        h_req,
  output logic [8:0]  h_addr,
  output logic        h_write,
  output logic [31:0] h_wdata,
  input  logic        h_ack,
  input  logic [31:0] h_rdata,
  input  logic        h_error,
  input  logic        h_core_down
);

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_REG,
    ST_ERROR1,
    ST_ERROR2,
    ST_CORE_DATA,
    ST_CORE_WAIT,
    ST_CORE_DONE,
    ST_RESET_WAIT,
    ST_CMD_WAIT
  } state_t;

  state_t      state;
  logic [9:0]  addr_q;
  logic        write_q;
  logic        legal_q;
  logic        core_q;
  logic        cmd_q;
  logic [31:0] core_rdata;

  // Address phase decode
  logic [9:0] word;
  logic       start;
  logic       legal;
  logic       to_core;
  logic       to_cmd;

  assign word    = haddr[11:2];
  assign start   = hsel && hready && htrans[1] && hreadyout;
  assign legal   = hsize == 3'd2 && haddr[1:0] == 2'b00;
  assign to_core = word == 10'd2 || word == 10'd8 || word == 10'd9 || word[9:8] == 2'b01;
  assign to_cmd  = word == 10'd1 && hwrite;

  // Record of transfers taken at the last two edges of the synchronized
  // reset. That reset ends two or three edges after hresetn rises (three
  // where its first stage resolves late), so a transfer that the master
  // starts after the rise is taken at one of the last three edges of the
  // reset: this edge (start) or one of the two before it (started). Only
  // edges of the reset are recorded, so a transfer taken before the reset
  // began is never held. While hresetn is low the bus is idle, so from the
  // third edge after hresetn falls the record is empty and defined, whatever
  // state the slave was in.
  logic [1:0] started;
  logic       hold;

  always_ff @(posedge hclk) begin
    started <= {started[0], start && !hrst_n};
  end

  assign hold = start || started[0] || started[1];

  // A transfer taken in the last three edges of the reset keeps its address
  // until the reset ends; every other edge of the reset clears it.
  always_ff @(posedge hclk) begin
    if (start) begin
      addr_q  <= word;
      write_q <= hwrite;
      legal_q <= legal;
      core_q  <= to_core;
      cmd_q   <= to_cmd;
    end else if (!hrst_n && !hold) begin
      addr_q  <= 10'd0;
      write_q <= 1'b0;
      legal_q <= 1'b0;
      core_q  <= 1'b0;
      cmd_q   <= 1'b0;
    end
  end

  // First state of a transfer, from the bus or held over the end of a reset
  state_t next_state;
  logic   next_ready;
  logic   next_error;
  logic   next_legal;
  logic   next_core;
  logic   next_cmd;

  assign next_legal = state == ST_RESET_WAIT ? legal_q : legal;
  assign next_core  = state == ST_RESET_WAIT ? core_q : to_core;
  assign next_cmd   = state == ST_RESET_WAIT ? cmd_q : to_cmd;

  always_comb begin
    if (!next_legal || (next_core && h_core_down)) begin
      next_state = ST_ERROR1;
      next_ready = 1'b0;
      next_error = 1'b1;
    end else if (next_core) begin
      next_state = ST_CORE_DATA;
      next_ready = 1'b0;
      next_error = 1'b0;
    end else if (next_cmd && cmd_busy) begin
      next_state = ST_CMD_WAIT;
      next_ready = 1'b0;
      next_error = 1'b0;
    end else begin
      next_state = ST_REG;
      next_ready = 1'b1;
      next_error = 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      hresp <= 1'b0;
      h_req <= 1'b0;
      // The synchronized reset ends two or three cycles after hresetn, when
      // the master may already have started a transfer. It waits until the
      // reset is over. Any other state, the reset-wait state included, goes
      // idle.
      if (hold) begin
        hreadyout <= 1'b0;
        state     <= ST_RESET_WAIT;
      end else begin
        hreadyout <= 1'b1;
        state     <= ST_IDLE;
      end
    end else begin
      case (state)
        ST_ERROR1: begin
          hreadyout <= 1'b1;
          state     <= ST_ERROR2;
        end

        ST_CORE_DATA: begin
          h_req <= 1'b1;
          state <= ST_CORE_WAIT;
        end

        ST_CORE_WAIT: begin
          if (h_ack) begin
            h_req <= 1'b0;
            // A core reset in the acknowledge cycle also ends the access
            if (h_error || h_core_down) begin
              hresp <= 1'b1;
              state <= ST_ERROR1;
            end else begin
              hreadyout <= 1'b1;
              state     <= ST_CORE_DONE;
            end
          end
        end

        ST_RESET_WAIT: begin
          hreadyout <= next_ready;
          hresp     <= next_error;
          state     <= next_state;
        end

        ST_CMD_WAIT: begin
          if (!cmd_busy) begin
            hreadyout <= 1'b1;
            state     <= ST_REG;
          end
        end

        default: begin
          if (start) begin
            hreadyout <= next_ready;
            hresp     <= next_error;
            state     <= next_state;
          end else begin
            hresp <= 1'b0;
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  // Core write data is taken in the first data cycle
  always_ff @(posedge hclk) begin
    if (state == ST_CORE_DATA) begin
      h_wdata <= hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == ST_CORE_WAIT && h_ack) begin
      core_rdata <= h_rdata;
    end
  end

  assign h_addr  = addr_q[8:0];
  assign h_write = write_q;

  assign reg_addr  = addr_q;
  assign reg_write = state == ST_REG && write_q;
  assign reg_wdata = hwdata;

  assign hrdata = state == ST_CORE_DONE ? core_rdata : reg_rdata;

endmodule
