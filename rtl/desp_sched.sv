// Pass scheduler
// The users detected in this iteration are taken in table order, LANES at a
// time, and each group is despread in one pass and cancelled in the next, so
// an iteration runs one pass more than it has groups. While a pass runs we
// plan the next one: read the group's entries, then pick each lane's start
// cycle by trying candidates in order against the lanes already placed. The
// lanes' end-of-pass results and the cancellations go back into the table.
module desp_sched #(
  parameter int LANES = 5
) (
  input  logic               clk,
  input  logic               rst_n,

  // Sequencer
  input  logic               start,
  output logic               done,
  output logic [3:0]         pass_index,
  input  logic [127:0]       fresh,

  // User table
  output logic               tbl_rd_en,
  output logic               tbl_wr_en,
  output logic [7:0]         tbl_addr,
  output logic [3:0]         tbl_mask,
  output logic [31:0]        tbl_wdata,
  input  logic [31:0]        tbl_rd_data,

  // Lane set-up and results
  output logic [LANES-1:0]   lane_en,
  output logic               cfg_load,
  output logic [LANES-1:0]   cfg_desp_valid,
  output logic [13*LANES-1:0] cfg_desp_phase,
  output logic [24*LANES-1:0] cfg_desp_freq,
  output logic [LANES-1:0]   cfg_cancel_valid,
  output logic [13*LANES-1:0] cfg_cancel_phase,
  input  logic [LANES-1:0]   stat_valid,
  input  logic [24*LANES-1:0] stat_freq,
  input  logic [16*LANES-1:0] stat_amp,
  input  logic [LANES-1:0]   stat_lock,

  // Frame and output units
  output logic               pass_start,
  output logic [LANES-1:0]   lane_active,
  output logic [LANES-1:0]   lane_write,
  output logic [8*LANES-1:0] lane_start,
  output logic [13*LANES-1:0] lane_phase,
  output logic [LANES-1:0]   lane_desp,
  output logic [7*LANES-1:0] lane_user,
  input  logic               pass_done,
  input  logic               fifo_room
);

  localparam int LANE_BITS = $clog2(LANES + 1);

  localparam logic [1:0] STATE_DESPREAD  = 2'd2;
  localparam logic [1:0] STATE_CANCELLED = 2'd3;

  typedef enum logic [2:0] {
    P_IDLE,
    P_PLAN,
    P_LOAD,
    P_SETUP,
    P_RUN,
    P_FINISH
  } pass_state_t;

  typedef enum logic [3:0] {
    PL_IDLE,
    PL_SCAN,
    PL_READ0,
    PL_READ1,
    PL_WAIT0,
    PL_WAIT1,
    PL_WAIT,
    PL_CAPTURE,
    PL_PLACE,
    PL_START,
    PL_FIRST,
    PL_CHECK,
    PL_JUDGE,
    PL_DONE
  } plan_state_t;

  typedef enum logic [1:0] {
    W_IDLE,
    W_WORD0,
    W_WORD1
  } write_state_t;

  pass_state_t  pass_state;
  plan_state_t  plan_state;
  write_state_t write_state;

  // Next pass, from the planner
  logic             next_valid [LANES];
  logic [6:0]       next_user  [LANES];
  logic [9:0]       next_phase [LANES];
  logic [23:0]      next_freq  [LANES];
  logic [7:0]       next_start [LANES];
  logic [12:0]      next_offset[LANES];
  logic [LANES-1:0] placed;

  // Current pass
  logic             desp_valid  [LANES];
  logic [6:0]       desp_user   [LANES];
  logic [9:0]       desp_phase  [LANES];
  logic [23:0]      desp_freq   [LANES];
  logic             desp_lock   [LANES];
  logic             cancel_valid[LANES];
  logic [6:0]       cancel_user [LANES];
  logic [9:0]       cancel_phase[LANES];
  logic             cancel_lock [LANES];
  logic [7:0]       start_cycle [LANES];
  logic [9:0]       read_phase  [LANES];

  // Lane results
  logic [23:0]      result_freq [LANES];
  logic [15:0]      result_amp  [LANES];
  logic [LANES-1:0] stat_seen;
  logic [LANES-1:0] stat_pending;
  logic [LANES-1:0] cancel_pending;

  logic             plan_go;
  logic             plan_ready;
  logic [7:0]       cursor;
  logic [LANE_BITS-1:0] slot;
  logic [LANE_BITS-1:0] lane;
  logic [6:0]       plan_user;
  logic [9:0]       plan_phase;
  logic [8:0]       candidate;
  logic [12:0]      offset;
  logic [9:0]       lane_read_phase;
  logic             lane_has_read;
  logic [9:0]       place_phase;
  logic [12:0]      start_offset;
  logic [12:0]      next_candidate_offset;
  logic [LANES-1:0] bank_clash;
  logic [LANES-1:0] start_clash;
  logic [12:0]      distance [LANES];
  logic [LANES-1:0] near;
  logic             any_next;
  logic             any_desp;
  logic             writer_wants;
  logic             writer_go;
  logic             plan_reading;
  logic [7:0]       setup_count;
  logic             pass_ended;

  logic             stat_write;
  logic [LANE_BITS-1:0] write_lane;
  logic [LANE_BITS-1:0] write_pick;
  logic [LANE_BITS-1:0] lane_pick;
  logic [LANE_BITS-1:0] stat_lane;
  logic [LANE_BITS-1:0] cancel_lane;

  logic             port_rd_en;
  logic             port_wr_en;
  logic [7:0]       port_addr;
  logic [3:0]       port_mask;
  logic [31:0]      port_wdata;

  // Lowest pending lanes
  always_comb begin
    stat_lane   = '0;
    cancel_lane = '0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (stat_pending[k]) begin
        stat_lane = LANE_BITS'(k);
      end
      if (cancel_pending[k]) begin
        cancel_lane = LANE_BITS'(k);
      end
    end
  end

  always_comb begin
    any_next = 1'b0;
    any_desp = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      any_next = any_next | next_valid[k];
      any_desp = any_desp | desp_valid[k];
    end
  end

  assign writer_wants = (|stat_pending) | (|cancel_pending);
  assign plan_reading = (plan_state == PL_READ0) | (plan_state == PL_READ1);
  assign writer_go    = (write_state == W_IDLE) & writer_wants & ~plan_reading;

  // Pass sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_state  <= P_IDLE;
      done        <= 1'b0;
      pass_index  <= 4'd0;
      plan_go     <= 1'b0;
      cfg_load    <= 1'b0;
      pass_start  <= 1'b0;
      setup_count <= 8'd0;
      pass_ended  <= 1'b0;
      lane_en     <= '0;
    end else begin
      done       <= 1'b0;
      plan_go    <= 1'b0;
      cfg_load   <= 1'b0;
      pass_start <= 1'b0;
      lane_en    <= {LANES{pass_state != P_IDLE}};

      if (pass_done) begin
        pass_ended <= 1'b1;
      end

      case (pass_state)
        P_IDLE: begin
          pass_index <= 4'd0;
          if (start) begin
            plan_go    <= 1'b1;
            pass_state <= P_PLAN;
          end
        end

        P_PLAN: begin
          if (plan_ready && !plan_go) begin
            pass_state <= (any_next | any_desp) ? P_LOAD : P_FINISH;
          end
        end

        P_LOAD: begin
          cfg_load    <= 1'b1;
          plan_go     <= 1'b1;
          setup_count <= 8'd0;
          pass_ended  <= 1'b0;
          pass_state  <= P_SETUP;
        end

        P_SETUP: begin
          // pass_start leaves in the last of the 256 set-up cycles, and not
          // before the symbol FIFO has room for every lane
          if (setup_count != 8'd254) begin
            setup_count <= setup_count + 8'd1;
          end else if (fifo_room) begin
            pass_start <= 1'b1;
            pass_state <= P_RUN;
          end
        end

        P_RUN: begin
          if (pass_ended && plan_ready && !plan_go && write_state == W_IDLE && !writer_wants &&
              stat_seen == lane_desp) begin
            pass_index <= pass_index + 4'd1;
            pass_state <= P_PLAN;
          end
        end

        P_FINISH: begin
          done       <= 1'b1;
          pass_state <= P_IDLE;
        end

        default: begin
          pass_state <= P_IDLE;
        end
      endcase
    end
  end

  // Current pass registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < LANES; k++) begin
        desp_valid[k]   <= 1'b0;
        desp_user[k]    <= 7'd0;
        desp_phase[k]   <= 10'd0;
        desp_freq[k]    <= 24'd0;
        desp_lock[k]    <= 1'b0;
        cancel_valid[k] <= 1'b0;
        cancel_user[k]  <= 7'd0;
        cancel_phase[k] <= 10'd0;
        cancel_lock[k]  <= 1'b0;
        start_cycle[k]  <= 8'd0;
        read_phase[k]   <= 10'd0;
      end
    end else if (pass_state == P_IDLE) begin
      for (int k = 0; k < LANES; k++) begin
        desp_valid[k]   <= 1'b0;
        cancel_valid[k] <= 1'b0;
      end
    end else if (pass_state == P_LOAD) begin
      for (int k = 0; k < LANES; k++) begin
        // Each lane cancels the user it despread in the pass before
        cancel_valid[k] <= desp_valid[k];
        cancel_user[k]  <= desp_user[k];
        cancel_phase[k] <= desp_phase[k];
        cancel_lock[k]  <= desp_lock[k];
        desp_valid[k]   <= next_valid[k];
        desp_user[k]    <= next_user[k];
        desp_phase[k]   <= next_phase[k];
        desp_freq[k]    <= next_freq[k];
        desp_lock[k]    <= 1'b0;
        start_cycle[k]  <= next_start[k];
        read_phase[k]   <= next_valid[k] ? next_phase[k] : desp_phase[k];
      end
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (stat_valid[k] && desp_valid[k]) begin
          desp_lock[k] <= stat_lock[k];
        end
      end
    end
  end

  // Lane results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_seen      <= '0;
      stat_pending   <= '0;
      cancel_pending <= '0;
      for (int k = 0; k < LANES; k++) begin
        result_freq[k] <= 24'd0;
        result_amp[k]  <= 16'd0;
      end
    end else begin
      if (pass_state == P_LOAD) begin
        stat_seen <= '0;
      end else begin
        for (int k = 0; k < LANES; k++) begin
          if (stat_valid[k] && desp_valid[k] && !stat_seen[k]) begin
            stat_seen[k]    <= 1'b1;
            stat_pending[k] <= 1'b1;
            result_freq[k]  <= stat_freq[24*k +: 24];
            result_amp[k]   <= stat_amp[16*k +: 16];
          end
        end
      end

      // Cancel users are marked once the last write-back has landed
      if (pass_done && pass_state == P_RUN) begin
        for (int k = 0; k < LANES; k++) begin
          cancel_pending[k] <= cancel_valid[k];
        end
      end

      if (writer_go) begin
        if (|stat_pending) begin
          stat_pending[stat_lane] <= 1'b0;
        end else begin
          cancel_pending[cancel_lane] <= 1'b0;
        end
      end
    end
  end

  // Table writer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state <= W_IDLE;
      stat_write  <= 1'b0;
      write_lane  <= '0;
    end else begin
      case (write_state)
        W_IDLE: begin
          if (writer_go) begin
            stat_write  <= |stat_pending;
            write_lane  <= (|stat_pending) ? stat_lane : cancel_lane;
            write_state <= W_WORD0;
          end
        end
        W_WORD0: begin
          write_state <= stat_write ? W_WORD1 : W_IDLE;
        end
        W_WORD1: begin
          write_state <= W_IDLE;
        end
        default: begin
          write_state <= W_IDLE;
        end
      endcase
    end
  end

  // Planner
  // Lane indexes are held inside the arrays, so that the lane count need not
  // be a power of 2
  assign lane_pick  = (lane < LANE_BITS'(LANES)) ? lane : '0;
  assign write_pick = (write_lane < LANE_BITS'(LANES)) ? write_lane : '0;

  // The start offset goes through a register of its own, so that synthesis
  // does not share one adder between the start and the step
  assign next_candidate_offset = offset + 13'd2;

  assign lane_has_read   = next_valid[lane_pick] | desp_valid[lane_pick];
  assign lane_read_phase = next_valid[lane_pick] ? next_phase[lane_pick] : desp_phase[lane_pick];

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      near[j] = placed[j] & ((distance[j][12:3] == 10'd0) |
                             ((distance[j][12:3] == 10'h3FF) & (distance[j][2:0] != 3'd0)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_state  <= PL_IDLE;
      plan_ready  <= 1'b0;
      cursor      <= 8'd0;
      slot        <= '0;
      lane        <= '0;
      plan_user   <= 7'd0;
      plan_phase  <= 10'd0;
      place_phase <= 10'd0;
      start_offset <= 13'd0;
      candidate   <= 9'd0;
      offset      <= 13'd0;
      placed      <= '0;
      bank_clash  <= '0;
      start_clash <= '0;
      for (int k = 0; k < LANES; k++) begin
        next_valid[k]  <= 1'b0;
        next_user[k]   <= 7'd0;
        next_phase[k]  <= 10'd0;
        next_freq[k]   <= 24'd0;
        next_start[k]  <= 8'd0;
        next_offset[k] <= 13'd0;
        distance[k]    <= 13'd0;
      end
    end else begin
      if (pass_state == P_IDLE && start) begin
        cursor <= 8'd0;
      end

      case (plan_state)
        PL_IDLE: begin
          if (plan_go) begin
            plan_ready <= 1'b0;
            slot       <= '0;
            placed     <= '0;
            for (int k = 0; k < LANES; k++) begin
              next_valid[k] <= 1'b0;
            end
            plan_state <= PL_SCAN;
          end
        end

        PL_SCAN: begin
          if (slot == LANE_BITS'(LANES) || cursor[7]) begin
            lane       <= '0;
            plan_state <= PL_PLACE;
          end else if (fresh[cursor[6:0]]) begin
            plan_user <= cursor[6:0];
            if (write_state == W_IDLE && !writer_wants) begin
              plan_state <= PL_READ0;
            end
          end else begin
            cursor <= cursor + 8'd1;
          end
        end

        PL_READ0: begin
          plan_state <= PL_READ1;
        end

        PL_READ1: begin
          plan_state <= PL_WAIT0;
        end

        PL_WAIT0: begin
          plan_state <= PL_WAIT1;
        end

        PL_WAIT1: begin
          plan_state <= PL_WAIT;
        end

        PL_WAIT: begin
          plan_phase <= tbl_rd_data[9:0];
          plan_state <= PL_CAPTURE;
        end

        PL_CAPTURE: begin
          next_valid[slot] <= 1'b1;
          next_user[slot]  <= plan_user;
          next_phase[slot] <= plan_phase;
          next_freq[slot]  <= tbl_rd_data[23:0];
          slot             <= slot + 1'b1;
          cursor           <= cursor + 8'd1;
          plan_state       <= PL_SCAN;
        end

        PL_PLACE: begin
          // Lanes in index order; a lane with no user takes no place
          if (lane == LANE_BITS'(LANES)) begin
            plan_ready <= 1'b1;
            plan_state <= PL_DONE;
          end else if (!lane_has_read) begin
            next_start[lane_pick] <= 8'd0;
            lane             <= lane + 1'b1;
          end else begin
            place_phase <= lane_read_phase;
            plan_state  <= PL_START;
          end
        end

        PL_START: begin
          // Only starts of the read phase's parity give an even offset
          candidate    <= {8'd0, place_phase[0]};
          start_offset <= 13'd0 - {3'd0, place_phase[9:1], 1'b0};
          plan_state   <= PL_FIRST;
        end

        PL_FIRST: begin
          offset     <= start_offset;
          plan_state <= PL_CHECK;
        end

        PL_CHECK: begin
          for (int j = 0; j < LANES; j++) begin
            bank_clash[j]  <= placed[j] & (offset[3:1] == next_offset[j][3:1]);
            start_clash[j] <= placed[j] & (candidate[7:0] == next_start[j]);
            distance[j]    <= offset - next_offset[j];
          end
          plan_state <= PL_JUDGE;
        end

        PL_JUDGE: begin
          if (bank_clash == '0 && start_clash == '0 && near == '0) begin
            next_start[lane_pick]  <= candidate[7:0];
            next_offset[lane_pick] <= offset;
            placed[lane_pick]      <= 1'b1;
            lane              <= lane + 1'b1;
            plan_state        <= PL_PLACE;
          end else begin
            candidate  <= candidate + 9'd2;
            offset     <= next_candidate_offset;
            plan_state <= PL_CHECK;
          end
        end

        PL_DONE: begin
          if (plan_go) begin
            plan_ready <= 1'b0;
            slot       <= '0;
            placed     <= '0;
            for (int k = 0; k < LANES; k++) begin
              next_valid[k] <= 1'b0;
            end
            plan_state <= PL_SCAN;
          end
        end

        default: begin
          plan_state <= PL_IDLE;
        end
      endcase
    end
  end

  // Table port
  // The requests leave from registers, because the table sits at the far
  // end of the die. Read data come four cycles after a request is formed here.
  always_comb begin
    port_rd_en = 1'b0;
    port_wr_en = 1'b0;
    port_addr  = 8'd0;
    port_mask  = 4'b1111;
    port_wdata = 32'd0;
    case (plan_state)
      PL_READ0: begin
        port_rd_en = 1'b1;
        port_addr  = {plan_user, 1'b0};
      end
      PL_READ1: begin
        port_rd_en = 1'b1;
        port_addr  = {plan_user, 1'b1};
      end
      default: begin
      end
    endcase
    case (write_state)
      W_WORD0: begin
        port_wr_en = 1'b1;
        if (stat_write) begin
          port_addr  = {desp_user[write_pick], 1'b0};
          port_wdata = {result_amp[write_pick], 2'b00, STATE_DESPREAD, 1'b0,
                       desp_lock[write_pick], desp_phase[write_pick]};
        end else begin
          // Only the byte that holds the state is written
          port_addr  = {cancel_user[write_pick], 1'b0};
          port_mask  = 4'b0010;
          port_wdata = {16'd0, 2'b00, STATE_CANCELLED, 1'b0,
                       cancel_lock[write_pick], cancel_phase[write_pick]};
        end
      end
      W_WORD1: begin
        port_wr_en = 1'b1;
        port_addr  = {desp_user[write_pick], 1'b1};
        // The hypothesis byte stays as detect wrote it
        port_mask  = 4'b0111;
        port_wdata = {8'd0, result_freq[write_pick]};
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_rd_en <= 1'b0;
      tbl_wr_en <= 1'b0;
    end else begin
      tbl_rd_en <= port_rd_en;
      tbl_wr_en <= port_wr_en;
    end
  end

  always_ff @(posedge clk) begin
    tbl_addr  <= port_addr;
    tbl_mask  <= port_mask;
    tbl_wdata <= port_wdata;
  end

  // Outputs to lanes, frame and output units
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      cfg_desp_valid[k]             = desp_valid[k];
      cfg_desp_phase[13*k +: 13]    = {3'd0, desp_phase[k]};
      cfg_desp_freq[24*k +: 24]     = desp_freq[k];
      cfg_cancel_valid[k]           = cancel_valid[k];
      cfg_cancel_phase[13*k +: 13]  = {3'd0, cancel_phase[k]};
      lane_active[k]                = desp_valid[k] | cancel_valid[k];
      lane_write[k]                 = cancel_valid[k];
      lane_start[8*k +: 8]          = start_cycle[k];
      lane_phase[13*k +: 13]        = {3'd0, read_phase[k]};
      lane_desp[k]                  = desp_valid[k];
      lane_user[7*k +: 7]           = desp_user[k];
    end
  end

endmodule
