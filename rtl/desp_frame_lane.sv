// Read and write-back addresses of one lane. The lane issues one read a cycle
// for 8,192 cycles from its start cycle, circularly from p_read. A valid bit
// follows each read down the pipeline, and two counters that start at p_read
// give the half-word that the read crossbar takes and the half-word that the
// write crossbar writes back.
module desp_frame_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_start,
  input  logic        lane_active,
  input  logic        lane_write,
  input  logic [7:0]  lane_start,
  input  logic [12:0] lane_phase,
  input  logic        start_window,
  input  logic [7:0]  pass_cycle,
  output logic        finished,
  output logic [7:0]  issue_bank,
  output logic [8:0]  issue_word,
  output logic        return_valid,
  output logic [15:0] return_select,
  output logic        write_valid,
  output logic [7:0]  write_bank,
  output logic [8:0]  write_word,
  output logic        write_half,
  output logic        expect_residual
);

  logic        active;
  logic        write_back;
  logic [7:0]  start;
  logic [12:0] phase;
  logic        begin_read;
  logic        issue_valid;
  logic [12:0] issue_index;
  logic [12:0] issue_count;
  logic        issue_last;
  logic [3:0]  return_low_1;
  logic [3:0]  return_low_2;
  logic [6:1]  in_flight;
  logic [12:0] write_index;

  // Pass set-up
  always_ff @(posedge clk) begin
    if (pass_start) begin
      start <= lane_start;
      phase <= lane_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      write_back <= 1'b0;
    end else if (pass_start) begin
      active     <= lane_active;
      write_back <= lane_write;
    end
  end

  // The start cycle comes round once in the window of 256 cycles
  assign begin_read = start_window & active & (pass_cycle == start);

  // Read issue
  assign issue_last = &issue_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (pass_start) begin
      issue_valid <= 1'b0;
    end else if (begin_read) begin
      issue_valid <= 1'b1;
    end else if (issue_last) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_read) begin
      issue_index <= phase;
      issue_count <= 13'd0;
    end else if (issue_valid) begin
      issue_index <= issue_index + 13'd1;
      issue_count <= issue_count + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= 1'b1;
    end else if (pass_start) begin
      finished <= ~lane_active;
    end else if (issue_valid & issue_last) begin
      finished <= 1'b1;
    end
  end

  always_comb begin
    issue_bank = 8'd0;
    issue_bank[issue_index[3:1]] = issue_valid;
  end

  assign issue_word = issue_index[12:4];

  // Reads in flight
  // Bit i marks the read issued i cycles ago. The bank register holds it in
  // stage 1, the read crossbar register loads at the end of stage 3 and the
  // write crossbar register at the end of stage 6.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 6'd0;
    end else begin
      in_flight <= {in_flight[5:1], issue_valid};
    end
  end

  // Read crossbar select
  always_ff @(posedge clk) begin
    return_low_1 <= issue_index[3:0];
    return_low_2 <= return_low_1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_select <= 16'd0;
    end else begin
      return_select <= 16'd0;
      return_select[return_low_2] <= in_flight[2];
    end
  end

  assign return_valid = in_flight[3];

  // Write-back address
  always_ff @(posedge clk) begin
    if (begin_read) begin
      write_index <= phase;
    end else if (in_flight[6]) begin
      write_index <= write_index + 13'd1;
    end
  end

  assign write_valid = in_flight[6] & write_back;

  always_comb begin
    write_bank = 8'd0;
    write_bank[write_index[3:1]] = write_valid;
  end

  assign write_word      = write_index[12:4];
  assign write_half      = write_index[0];
  assign expect_residual = in_flight[6];

endmodule
