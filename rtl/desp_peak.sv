// Peak detector and report step
// Detect reads the accumulator twice through the FFT engine. The first scan
// sums bins 0 to 1,023 for the threshold, the second clears bins 0 to 1,024
// and stops at every peak to search the user table for an entry within one chip,
// then adds, replaces or drops the user. The report step walks the entries
// detected in this iteration and sends one 64-bit report for each.
module desp_peak (
  input  logic         clk,
  input  logic         rst_n,

  // Sequencer
  input  logic         detect_start,
  output logic         detect_done,
  input  logic         report_start,
  output logic         report_done,
  input  logic [7:0]   hyp,
  input  logic [7:0]   threshold,
  input  logic [3:0]   iteration,
  input  logic [11:0]  frame_number,

  // Accumulator through the FFT engine
  output logic         acc_rd_en,
  output logic [10:0]  acc_rd_bin,
  input  logic [31:0]  acc_rd_data,
  output logic         acc_wr_en,
  output logic [10:0]  acc_wr_bin,
  output logic [31:0]  acc_wr_data,

  // User table
  output logic         tbl_rd_en,
  output logic         tbl_wr_en,
  output logic [7:0]   tbl_addr,
  output logic [31:0]  tbl_wdata,
  output logic         tbl_fresh,
  input  logic [31:0]  tbl_rd_data,
  input  logic [127:0] fresh,

  // Reports
  output logic         rpt_valid,
  output logic [63:0]  rpt_data,
  output logic         rpt_last,
  input  logic         rpt_ready,

  // Full table
  output logic         evt_table_full,
  output logic [15:0]  peak_drops
);

  localparam logic [1:0] STATE_FREE     = 2'd0;
  localparam logic [1:0] STATE_DETECTED = 2'd1;

  typedef enum logic [4:0] {
    D_IDLE,
    D_SUM,
    D_SUM_DRAIN,
    D_MEAN,
    D_MULTIPLY,
    D_LEVEL,
    D_READ,
    D_WAIT,
    D_WAIT2,
    D_SHIFT,
    D_COMPARE,
    D_DECIDE,
    D_BOUNDS,
    D_LOOKUP,
    D_LOOKUP_DRAIN,
    D_UPDATE,
    D_WRITE0,
    D_WRITE1,
    D_NEXT,
    D_DONE
  } detect_state_t;

  typedef enum logic [3:0] {
    R_IDLE,
    R_FIND,
    R_READ0,
    R_READ1,
    R_WAIT0,
    R_WAIT1,
    R_WAIT,
    R_CAPTURE,
    R_SEND,
    R_DONE
  } report_state_t;

  detect_state_t detect_state;
  report_state_t report_state;

  // First scan
  logic [10:0] sum_bin;
  logic [2:0]  sum_valid;
  logic [31:0] acc_data;
  logic [13:0] sum_part0;
  logic [13:0] sum_part1;
  logic [13:0] sum_part2;
  logic [14:0] sum_part0_next;
  logic [14:0] sum_part1_next;
  logic        sum_carry0;
  logic        sum_carry1;
  logic [17:0] sum_upper;
  logic [3:0]  sum_top;
  logic        sum_valid1;
  logic        sum_valid2;
  logic [31:0] mean;

  // Threshold
  logic [31:0] mean_held;
  logic [39:0] product;
  logic [39:0] product_shifted;
  logic [31:0] addend;
  logic [14:0] product_part0_next;
  logic [14:0] product_part1_next;
  logic [25:0] upper_shifted;
  logic        multiply_carry;
  logic [1:0]  multiply_part;
  logic [2:0]  multiply_bit;
  logic [35:0] level;

  // Second scan
  logic [10:0] bin;
  logic [31:0] value_prev;
  logic [31:0] value_peak;
  logic [31:0] value_next;
  logic        over_level;
  logic        above_prev;
  logic        not_below_next;
  logic        left_stronger;
  logic [9:0]  peak_phase;
  logic [10:0] bin_less_1;
  logic [10:0] bin_less_2;
  logic [10:0] pair_phase;
  logic [15:0] peak_amp;

  // Table lookup
  logic [7:0]  lookup_issue;
  logic [3:0]  lookup_valid;
  logic [6:0]  lookup_index_1;
  logic [6:0]  lookup_index_2;
  logic [6:0]  lookup_index_3;
  logic [6:0]  lookup_index_4;
  logic [10:0] phase_low;
  logic [10:0] phase_high;
  logic [1:0]  entry_state;
  logic [9:0]  entry_phase;
  logic [15:0] entry_amp;
  logic        entry_near;
  logic        match_found;
  logic [6:0]  match_index;
  logic        match_replace;
  logic        free_found;
  logic [6:0]  free_index;
  logic [6:0]  target_index;
  logic [23:0] hyp_freq;

  // Report walk
  logic [7:0]  cursor;
  logic        pending;
  logic [6:0]  report_user;
  logic [9:0]  report_phase;
  logic [15:0] report_amp;

  logic        detect_rd_en;
  logic [7:0]  detect_addr;
  logic        detect_wr_en;
  logic [31:0] detect_wdata;
  logic        detect_fresh;
  logic        report_rd_en;
  logic [7:0]  report_addr;

  // First scan sum
  // The 42-bit sum is kept in three 14-bit parts, each of which adds the
  // carry of the part below one cycle later, so that no carry chain is
  // longer than 14 bits.
  assign sum_part0_next = {1'b0, sum_part0} + {1'b0, acc_data[13:0]};
  assign sum_part1_next = {1'b0, sum_part1} + {1'b0, sum_upper[13:0]} + {14'd0, sum_carry0};
  assign mean           = {sum_part2, sum_part1, sum_part0[13:10]};

  // Threshold product, most significant bit of the threshold first
  // Each shift-and-add step takes three cycles, one for each 14-bit part.
  assign product_shifted    = {product[38:0], 1'b0};
  assign product_part0_next = {1'b0, product_shifted[13:0]} + {1'b0, addend[13:0]};
  assign product_part1_next = {1'b0, upper_shifted[13:0]} + {1'b0, addend[27:14]} + {14'd0, multiply_carry};

  // Second scan values
  assign entry_state = tbl_rd_data[13:12];
  assign entry_phase = tbl_rd_data[9:0];
  assign entry_amp   = tbl_rd_data[31:16];
  assign entry_near  = ({1'b0, entry_phase} == phase_low) |
                       (entry_phase == peak_phase) |
                       ({1'b0, entry_phase} == phase_high);
  assign hyp_freq    = {{2{hyp[7]}}, hyp, 14'd0};
  assign bin_less_1  = bin - 11'd1;
  assign bin_less_2  = bin - 11'd2;
  assign pair_phase  = left_stronger ? bin_less_2 : bin_less_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detect_state   <= D_IDLE;
      detect_done    <= 1'b0;
      sum_bin        <= 11'd0;
      sum_valid      <= 3'b000;
      acc_data       <= 32'd0;
      mean_held      <= 32'd0;
      addend         <= 32'd0;
      upper_shifted  <= 26'd0;
      multiply_carry <= 1'b0;
      multiply_part  <= 2'd0;
      sum_part0      <= 14'd0;
      sum_part1      <= 14'd0;
      sum_part2      <= 14'd0;
      sum_carry0     <= 1'b0;
      sum_carry1     <= 1'b0;
      sum_upper      <= 18'd0;
      sum_top        <= 4'd0;
      sum_valid1     <= 1'b0;
      sum_valid2     <= 1'b0;
      product        <= 40'd0;
      multiply_bit   <= 3'd7;
      level          <= 36'd0;
      bin            <= 11'd0;
      value_prev     <= 32'd0;
      value_peak     <= 32'd0;
      value_next     <= 32'd0;
      over_level     <= 1'b0;
      above_prev     <= 1'b0;
      not_below_next <= 1'b0;
      left_stronger  <= 1'b0;
      peak_phase     <= 10'd0;
      peak_amp       <= 16'd0;
      phase_low      <= 11'd0;
      phase_high     <= 11'd0;
      lookup_issue   <= 8'd0;
      lookup_valid   <= 4'b0000;
      lookup_index_1 <= 7'd0;
      lookup_index_2 <= 7'd0;
      lookup_index_3 <= 7'd0;
      lookup_index_4 <= 7'd0;
      match_found    <= 1'b0;
      match_index    <= 7'd0;
      match_replace  <= 1'b0;
      free_found     <= 1'b0;
      free_index     <= 7'd0;
      target_index   <= 7'd0;
      evt_table_full <= 1'b0;
      peak_drops     <= 16'd0;
      acc_rd_en      <= 1'b0;
      acc_rd_bin     <= 11'd0;
      acc_wr_en      <= 1'b0;
      acc_wr_bin     <= 11'd0;
    end else begin
      detect_done    <= 1'b0;
      evt_table_full <= 1'b0;
      acc_rd_en      <= 1'b0;
      acc_wr_en      <= 1'b0;

      // Each full-table event counts one dropped peak
      if (evt_table_full && peak_drops != 16'hFFFF) begin
        peak_drops <= peak_drops + 16'd1;
      end

      // Sum pipeline, running under the first scan
      // Read data are registered once before the adder
      acc_data  <= acc_rd_data;
      sum_valid <= {sum_valid[1:0], acc_rd_en & ((detect_state == D_SUM) | (detect_state == D_SUM_DRAIN))};
      sum_valid1 <= sum_valid[2];
      sum_valid2 <= sum_valid1;
      if (sum_valid[2]) begin
        sum_part0  <= sum_part0_next[13:0];
        sum_carry0 <= sum_part0_next[14];
        sum_upper  <= acc_data[31:14];
      end
      if (sum_valid1) begin
        sum_part1  <= sum_part1_next[13:0];
        sum_carry1 <= sum_part1_next[14];
        sum_top    <= sum_upper[17:14];
      end
      if (sum_valid2) begin
        sum_part2 <= sum_part2 + {10'd0, sum_top} + {13'd0, sum_carry1};
      end

      // Lookup read pipeline
      lookup_valid   <= {lookup_valid[2:0], detect_rd_en & (detect_state == D_LOOKUP)};
      lookup_index_1 <= detect_addr[7:1];
      lookup_index_2 <= lookup_index_1;
      lookup_index_3 <= lookup_index_2;
      lookup_index_4 <= lookup_index_3;

      case (detect_state)
        D_IDLE: begin
          if (detect_start) begin
            sum_bin      <= 11'd0;
            sum_part0    <= 14'd0;
            sum_part1    <= 14'd0;
            sum_part2    <= 14'd0;
            detect_state <= D_SUM;
          end
        end

        D_SUM: begin
          acc_rd_en  <= 1'b1;
          acc_rd_bin <= {1'b0, sum_bin[9:0]};
          sum_bin    <= sum_bin + 11'd1;
          if (sum_bin == 11'd1023) begin
            sum_bin      <= 11'd0;
            detect_state <= D_SUM_DRAIN;
          end
        end

        D_SUM_DRAIN: begin
          // Two cycles of read latency, the capture register and two carries
          sum_bin <= sum_bin + 11'd1;
          if (sum_bin == 11'd6) begin
            detect_state <= D_MEAN;
          end
        end

        D_MEAN: begin
          mean_held    <= mean;
          addend       <= threshold[7] ? mean : 32'd0;
          product       <= 40'd0;
          multiply_bit  <= 3'd7;
          multiply_part <= 2'd0;
          detect_state  <= D_MULTIPLY;
        end

        D_MULTIPLY: begin
          multiply_part <= multiply_part + 2'd1;
          case (multiply_part)
            2'd0: begin
              product[13:0]  <= product_part0_next[13:0];
              multiply_carry <= product_part0_next[14];
              upper_shifted  <= product_shifted[39:14];
            end
            2'd1: begin
              product[27:14] <= product_part1_next[13:0];
              multiply_carry <= product_part1_next[14];
            end
            default: begin
              product[39:28] <= upper_shifted[25:14] + {8'd0, addend[31:28]} + {11'd0, multiply_carry};
              multiply_part  <= 2'd0;
              multiply_bit   <= multiply_bit - 3'd1;
              addend         <= threshold[multiply_bit - 3'd1] ? mean_held : 32'd0;
              if (multiply_bit == 3'd0) begin
                detect_state <= D_LEVEL;
              end
            end
          endcase
        end

        D_LEVEL: begin
          level        <= product[39:4];
          bin          <= 11'd0;
          value_peak   <= 32'd0;
          value_next   <= 32'd0;
          detect_state <= D_READ;
        end

        D_READ: begin
          if (bin != 11'd1025) begin
            acc_rd_en  <= 1'b1;
            acc_rd_bin <= bin;
          end
          detect_state <= D_WAIT;
        end

        D_WAIT: begin
          detect_state <= D_WAIT2;
        end

        D_WAIT2: begin
          detect_state <= D_SHIFT;
        end

        D_SHIFT: begin
          value_prev <= value_peak;
          value_peak <= value_next;
          if (bin != 11'd1025) begin
            value_next  <= acc_rd_data;
            acc_wr_en   <= 1'b1;
            acc_wr_bin  <= bin;
          end else begin
            value_next <= 32'd0;
          end
          detect_state <= (bin == 11'd0) ? D_NEXT : D_COMPARE;
        end

        D_COMPARE: begin
          // Candidate bin is bin - 1
          over_level     <= {4'd0, value_peak} >= level;
          above_prev     <= value_peak > value_prev;
          not_below_next <= value_peak >= value_next;
          left_stronger  <= value_prev > value_next;
          detect_state   <= D_DECIDE;
        end

        D_DECIDE: begin
          if (over_level && above_prev && not_below_next) begin
            // Bin 1,024 is a lag, not a phase, so its users sit at 1,023
            peak_phase   <= pair_phase[10] ? 10'd1023 : pair_phase[9:0];
            peak_amp     <= (value_peak[31:16] != 16'd0) ? 16'hFFFF : value_peak[15:0];
            lookup_issue <= 8'd0;
            match_found  <= 1'b0;
            free_found   <= 1'b0;
            detect_state <= D_BOUNDS;
          end else begin
            detect_state <= D_NEXT;
          end
        end

        D_BOUNDS: begin
          // The 11-bit bounds never match an entry below 0 or above 1,023
          phase_low    <= {1'b0, peak_phase} - 11'd1;
          phase_high   <= {1'b0, peak_phase} + 11'd1;
          detect_state <= D_LOOKUP;
        end

        D_LOOKUP: begin
          // Reads go out one per cycle and are judged four cycles later
          if (lookup_issue != 8'd128) begin
            lookup_issue <= lookup_issue + 8'd1;
          end
          if (lookup_valid[3] && !match_found) begin
            if (entry_state != STATE_FREE && entry_near) begin
              match_found   <= 1'b1;
              match_index   <= lookup_index_4;
              match_replace <= fresh[lookup_index_4] & (entry_state == STATE_DETECTED) & (entry_amp < peak_amp);
              detect_state  <= D_LOOKUP_DRAIN;
            end else begin
              if (entry_state == STATE_FREE && !free_found) begin
                free_found <= 1'b1;
                free_index <= lookup_index_4;
              end
              if (lookup_index_4 == 7'd127) begin
                detect_state <= D_LOOKUP_DRAIN;
              end
            end
          end
        end

        D_LOOKUP_DRAIN: begin
          // Reads still in flight are ignored
          if (lookup_valid == 4'b0000) begin
            detect_state <= D_UPDATE;
          end
        end

        D_UPDATE: begin
          if (match_found) begin
            target_index <= match_index;
            detect_state <= match_replace ? D_WRITE0 : D_NEXT;
          end else if (free_found) begin
            target_index <= free_index;
            detect_state <= D_WRITE0;
          end else begin
            evt_table_full <= 1'b1;
            detect_state   <= D_NEXT;
          end
        end

        D_WRITE0: begin
          detect_state <= D_WRITE1;
        end

        D_WRITE1: begin
          detect_state <= D_NEXT;
        end

        D_NEXT: begin
          if (bin == 11'd1025) begin
            detect_state <= D_DONE;
          end else begin
            bin          <= bin + 11'd1;
            detect_state <= D_READ;
          end
        end

        D_DONE: begin
          detect_done  <= 1'b1;
          detect_state <= D_IDLE;
        end

        default: begin
          detect_state <= D_IDLE;
        end
      endcase
    end
  end

  assign acc_wr_data = 32'd0;

  // Detect's table port
  always_comb begin
    detect_rd_en = 1'b0;
    detect_addr  = 8'd0;
    detect_wr_en = 1'b0;
    detect_wdata = 32'd0;
    detect_fresh = 1'b0;
    case (detect_state)
      D_LOOKUP: begin
        detect_rd_en = (lookup_issue != 8'd128) & ~match_found;
        detect_addr  = {lookup_issue[6:0], 1'b0};
      end
      D_WRITE0: begin
        detect_wr_en = 1'b1;
        detect_addr  = {target_index, 1'b0};
        detect_wdata = {peak_amp, 2'b00, STATE_DETECTED, 2'b00, peak_phase};
        detect_fresh = 1'b1;
      end
      D_WRITE1: begin
        detect_wr_en = 1'b1;
        detect_addr  = {target_index, 1'b1};
        detect_wdata = {hyp, hyp_freq};
      end
      default: begin
      end
    endcase
  end

  // Report step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_state <= R_IDLE;
      report_done  <= 1'b0;
      cursor       <= 8'd0;
      pending      <= 1'b0;
      report_user  <= 7'd0;
      report_phase <= 10'd0;
      report_amp   <= 16'd0;
      rpt_valid    <= 1'b0;
      rpt_data     <= 64'd0;
      rpt_last     <= 1'b0;
    end else begin
      report_done <= 1'b0;
      case (report_state)
        R_IDLE: begin
          if (report_start) begin
            cursor       <= 8'd0;
            pending      <= 1'b0;
            report_state <= R_FIND;
          end
        end

        R_FIND: begin
          // One entry is held back until the next one is found, so that we
          // know whether it is the last of the iteration
          if (cursor[7]) begin
            if (pending) begin
              rpt_valid    <= 1'b1;
              rpt_last     <= 1'b1;
              report_state <= R_SEND;
            end else begin
              report_state <= R_DONE;
            end
          end else if (fresh[cursor[6:0]]) begin
            if (pending) begin
              rpt_valid    <= 1'b1;
              rpt_last     <= 1'b0;
              report_state <= R_SEND;
            end else begin
              report_user  <= cursor[6:0];
              report_state <= R_READ0;
            end
          end else begin
            cursor <= cursor + 8'd1;
          end
        end

        R_READ0: begin
          report_state <= R_READ1;
        end

        R_READ1: begin
          report_state <= R_WAIT0;
        end

        R_WAIT0: begin
          report_state <= R_WAIT1;
        end

        R_WAIT1: begin
          report_state <= R_WAIT;
        end

        R_WAIT: begin
          report_phase <= tbl_rd_data[9:0];
          report_amp   <= tbl_rd_data[31:16];
          report_state <= R_CAPTURE;
        end

        R_CAPTURE: begin
          rpt_data     <= {frame_number, iteration, 1'b0, report_user, tbl_rd_data[31:24],
                           report_amp, 6'd0, report_phase};
          pending      <= 1'b1;
          cursor       <= cursor + 8'd1;
          report_state <= R_FIND;
        end

        R_SEND: begin
          if (rpt_ready) begin
            rpt_valid    <= 1'b0;
            pending      <= 1'b0;
            report_state <= rpt_last ? R_DONE : R_FIND;
          end
        end

        R_DONE: begin
          report_done  <= 1'b1;
          report_state <= R_IDLE;
        end

        default: begin
          report_state <= R_IDLE;
        end
      endcase
    end
  end

  assign report_rd_en = (report_state == R_READ0) | (report_state == R_READ1);
  assign report_addr  = {report_user, report_state == R_READ1};

  // Table port
  // The requests leave from registers, because the table sits at the far
  // end of the die from most of the engine. Read data come four cycles after
  // a request is formed here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_rd_en <= 1'b0;
      tbl_wr_en <= 1'b0;
      tbl_fresh <= 1'b0;
    end else begin
      tbl_rd_en <= detect_rd_en | report_rd_en;
      tbl_wr_en <= detect_wr_en;
      tbl_fresh <= detect_fresh;
    end
  end

  always_ff @(posedge clk) begin
    tbl_addr  <= report_rd_en ? report_addr : detect_addr;
    tbl_wdata <= detect_wdata;
  end

endmodule
