// Frame sequencer
// One state machine walks a frame through ingest, the configuration copy,
// search and detect for each hypothesis, the report step and the passes, and
// repeats search on the residual until max_iter or an iteration that finds
// nobody. It also takes the start, stop and clear commands, clears the user
// table after reset, keeps the STATUS and FRAMES words and drives the enables
// of the gated units.
module desp_seq (
  input  logic        clk,
  input  logic        rst_n,

  // Commands and configuration
  input  logic        cmd_start,
  input  logic        cmd_stop,
  input  logic        cmd_clear,
  output logic        cfg_req,
  input  logic        cfg_done,
  input  logic [4:0]  cfg_hyp_count,
  input  logic [7:0]  cfg_hyp_first,
  input  logic [3:0]  cfg_max_iter,

  // Ingest
  output logic        ingest_open,
  input  logic        ingest_beat,
  input  logic        ingest_done,
  input  logic        framing_error,

  // Search
  output logic        fft_start,
  output logic [7:0]  hyp,
  input  logic        fft_done,

  // Detect and report
  output logic        detect_start,
  input  logic        detect_done,
  output logic        report_start,
  input  logic        report_done,
  input  logic        found,
  output logic        fresh_clear,

  // Passes
  output logic        sched_start,
  input  logic        sched_done,
  input  logic [3:0]  pass_index,

  // Table clear
  output logic        clr_wr_en,
  output logic [7:0]  clr_addr,
  output logic        table_writable,
  input  logic [7:0]  user_count,

  // Unit enables and state
  output logic        ingest_en,
  output logic        fft_en,
  output logic        peak_en,
  output logic        out_en,
  output logic [2:0]  phase,
  output logic [3:0]  iteration,
  output logic [11:0] frame_number,
  output logic [31:0] status,
  output logic [31:0] frames,
  output logic        evt_frame_done
);

  localparam logic [2:0] PHASE_IDLE   = 3'd0;
  localparam logic [2:0] PHASE_INGEST = 3'd1;
  localparam logic [2:0] PHASE_SEARCH = 3'd2;
  localparam logic [2:0] PHASE_DETECT = 3'd3;
  localparam logic [2:0] PHASE_REPORT = 3'd4;
  localparam logic [2:0] PHASE_PASS   = 3'd5;

  // A gated unit keeps its clock this many cycles after its phase, so that
  // its outputs settle to their idle values before the gate closes
  localparam int TAIL = 4;

  typedef enum logic [3:0] {
    S_CLEAR,
    S_IDLE,
    S_INGEST,
    S_CONFIG,
    S_SEARCH,
    S_DETECT,
    S_REPORT,
    S_PASS
  } state_t;

  state_t state;

  logic        running;
  logic        started;
  logic [4:0]  hyp_index;
  logic [15:0] frames_done;
  logic [15:0] framing_errors;
  logic        stop_now;
  logic        start_now;
  logic        frame_end;
  state_t      after_frame;

  logic [TAIL-1:0] ingest_tail;
  logic [TAIL-1:0] fft_tail;
  logic [TAIL-1:0] peak_tail;
  logic [TAIL-1:0] out_tail;
  logic            ingest_phase;
  logic            fft_phase;
  logic            peak_phase;
  logic            out_phase;

  // Commands of one CMD write are taken in the order start, stop, clear
  assign start_now = cmd_start & ~cmd_stop;
  assign stop_now  = cmd_stop;

  // End of a frame: after a report step that found nobody, or after the
  // passes of the last iteration
  assign frame_end = ((state == S_REPORT) & report_done & ~found) |
                     ((state == S_PASS) & sched_done & ({1'b0, iteration} + 5'd1 >= {1'b0, cfg_max_iter}));
  assign after_frame = (running | start_now) & ~stop_now ? S_INGEST : S_IDLE;

  // Frame state machine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= S_CLEAR;
      running        <= 1'b0;
      started        <= 1'b0;
      hyp_index      <= 5'd0;
      hyp            <= 8'd0;
      iteration      <= 4'd0;
      clr_addr       <= 8'd0;
      cfg_req        <= 1'b0;
      fft_start      <= 1'b0;
      detect_start   <= 1'b0;
      report_start   <= 1'b0;
      sched_start    <= 1'b0;
      fresh_clear    <= 1'b0;
    end else begin
      cfg_req        <= 1'b0;
      fft_start      <= 1'b0;
      detect_start   <= 1'b0;
      report_start   <= 1'b0;
      sched_start    <= 1'b0;
      fresh_clear    <= 1'b0;

      if (cmd_start) begin
        running <= 1'b1;
      end
      if (cmd_stop) begin
        running <= 1'b0;
      end

      case (state)
        S_CLEAR: begin
          clr_addr <= clr_addr + 8'd1;
          if (clr_addr == 8'd255) begin
            state <= after_frame;
          end
        end

        S_IDLE: begin
          if (start_now) begin
            state <= S_INGEST;
          end else if (cmd_clear) begin
            clr_addr <= 8'd0;
            state    <= S_CLEAR;
          end
        end

        S_INGEST: begin
          if (ingest_done) begin
            cfg_req <= 1'b1;
            state   <= S_CONFIG;
          end else if (stop_now && !started) begin
            // Nothing of the frame has arrived yet, so stop closes it now
            if (cmd_clear) begin
              clr_addr <= 8'd0;
              state    <= S_CLEAR;
            end else begin
              state <= S_IDLE;
            end
          end
        end

        S_CONFIG: begin
          if (cfg_done) begin
            iteration   <= 4'd0;
            hyp_index   <= 5'd0;
            hyp         <= cfg_hyp_first;
            fresh_clear <= 1'b1;
            fft_start   <= 1'b1;
            state       <= S_SEARCH;
          end
        end

        S_SEARCH: begin
          if (fft_done) begin
            detect_start <= 1'b1;
            state        <= S_DETECT;
          end
        end

        S_DETECT: begin
          if (detect_done) begin
            if (hyp_index + 5'd1 < cfg_hyp_count) begin
              hyp_index <= hyp_index + 5'd1;
              hyp       <= hyp + 8'd1;
              fft_start <= 1'b1;
              state     <= S_SEARCH;
            end else begin
              report_start <= 1'b1;
              state        <= S_REPORT;
            end
          end
        end

        S_REPORT: begin
          if (report_done) begin
            if (found) begin
              sched_start <= 1'b1;
              state       <= S_PASS;
            end else begin
              state <= after_frame;
            end
          end
        end

        S_PASS: begin
          if (sched_done) begin
            if ({1'b0, iteration} + 5'd1 < {1'b0, cfg_max_iter}) begin
              iteration   <= iteration + 4'd1;
              hyp_index   <= 5'd0;
              hyp         <= cfg_hyp_first;
              fresh_clear <= 1'b1;
              fft_start   <= 1'b1;
              state       <= S_SEARCH;
            end else begin
              state <= after_frame;
            end
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      // First sample of the frame
      if (state != S_INGEST || framing_error) begin
        started <= 1'b0;
      end else if (ingest_beat) begin
        started <= 1'b1;
      end
    end
  end

  // Phase code
  always_comb begin
    case (state)
      S_INGEST: phase = PHASE_INGEST;
      S_CONFIG: phase = PHASE_INGEST;
      S_SEARCH: phase = PHASE_SEARCH;
      S_DETECT: phase = PHASE_DETECT;
      S_REPORT: phase = PHASE_REPORT;
      S_PASS:   phase = PHASE_PASS;
      default:  phase = PHASE_IDLE;
    endcase
  end

  assign ingest_open    = state == S_INGEST;
  assign clr_wr_en      = state == S_CLEAR;
  assign table_writable = state == S_IDLE;

  // Unit enables
  assign ingest_phase = state == S_INGEST;
  assign fft_phase    = (state == S_SEARCH) | (state == S_DETECT);
  assign peak_phase   = (state == S_DETECT) | (state == S_REPORT);
  assign out_phase    = (state == S_REPORT) | (state == S_PASS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingest_tail <= '0;
      fft_tail    <= '0;
      peak_tail   <= '0;
      out_tail    <= '0;
    end else begin
      ingest_tail <= {ingest_tail[TAIL-2:0], ingest_phase};
      fft_tail    <= {fft_tail[TAIL-2:0], fft_phase};
      peak_tail   <= {peak_tail[TAIL-2:0], peak_phase};
      out_tail    <= {out_tail[TAIL-2:0], out_phase};
    end
  end

  assign ingest_en = ingest_phase | (|ingest_tail);
  assign fft_en    = fft_phase | (|fft_tail);
  assign peak_en   = peak_phase | (|peak_tail);
  assign out_en    = out_phase | (|out_tail);

  // Frame counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_frame_done <= 1'b0;
      frames_done    <= 16'd0;
      frame_number   <= 12'd0;
    end else begin
      evt_frame_done <= frame_end;
      if (evt_frame_done) begin
        frame_number <= frame_number + 12'd1;
        if (frames_done != 16'hFFFF) begin
          frames_done <= frames_done + 16'd1;
        end
      end
    end
  end

  // Framing errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_errors <= 16'd0;
    end else if (framing_error && framing_errors != 16'hFFFF) begin
      framing_errors <= framing_errors + 16'd1;
    end
  end

  // STATUS and FRAMES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 32'd0;
      frames <= 32'd0;
    end else begin
      status <= {12'd0, pass_index, iteration, user_count, running, phase};
      frames <= {framing_errors, frames_done};
    end
  end

endmodule
