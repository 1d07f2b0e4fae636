// West sample port. Beats are counted and registered at the pins, then pairs
// of samples are packed into one frame word, which is written at the second
// sample of the pair. A tlast on the wrong beat restarts the frame, and a
// missing tlast on sample 8,191 makes us discard beats up to the next tlast.
module desp_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        open,
  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  output logic        wr_en,
  output logic [2:0]  wr_bank,
  output logic [8:0]  wr_word,
  output logic [31:0] wr_data,
  output logic        done,
  output logic        framing_error
);

  logic        accept;
  logic        take;
  logic        final_beat;
  logic        frame_end;
  logic [12:0] sample;
  logic        discarding;
  logic        complete;
  logic [15:0] first_half;
  logic        beat_take;
  logic        beat_write;
  logic        beat_done;
  logic        beat_error;
  logic [15:0] beat_data;
  logic [12:0] beat_sample;

  assign accept     = s_axis_tvalid & s_axis_tready;
  assign take       = accept & open;
  assign final_beat = (sample == 13'd8191) & ~discarding;
  assign frame_end  = take & final_beat & s_axis_tlast;

  // Ready
  // The frame is complete at the beat that carries sample 8,191 with tlast, so
  // ready drops in the next cycle and no beat of the next frame is taken
  // before the phase closes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= open & ~complete & ~frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else if (!open) begin
      complete <= 1'b0;
    end else if (frame_end) begin
      complete <= 1'b1;
    end
  end

  // Beat position and framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample     <= 13'd0;
      discarding <= 1'b0;
    end else if (!open) begin
      sample     <= 13'd0;
      discarding <= 1'b0;
    end else if (accept) begin
      if (discarding) begin
        discarding <= ~s_axis_tlast;
      end else if (final_beat) begin
        sample     <= 13'd0;
        discarding <= ~s_axis_tlast;
      end else if (s_axis_tlast) begin
        sample <= 13'd0;
      end else begin
        sample <= sample + 13'd1;
      end
    end
  end

  // Pin registers
  // The sample count stays at 0 while beats are discarded, so a discarded
  // beat never looks like the second sample of a pair.
  always_ff @(posedge clk) begin
    beat_data   <= s_axis_tdata;
    beat_sample <= sample;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_take  <= 1'b0;
      beat_write <= 1'b0;
      beat_done  <= 1'b0;
      beat_error <= 1'b0;
    end else begin
      beat_take  <= take;
      beat_write <= take & sample[0];
      beat_done  <= frame_end;
      beat_error <= take & ~discarding & (final_beat ^ s_axis_tlast);
    end
  end

  // Word packing
  always_ff @(posedge clk) begin
    if (beat_take & ~beat_sample[0]) begin
      first_half <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_write) begin
      wr_data <= {beat_data, first_half};
      wr_bank <= beat_sample[3:1];
      wr_word <= beat_sample[12:4];
    end
  end

  // Write and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en         <= 1'b0;
      done          <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      wr_en         <= beat_write;
      done          <= beat_done;
      framing_error <= beat_error;
    end
  end

endmodule
