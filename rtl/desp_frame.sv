// Frame buffer: eight banks, the lanes' read and write crossbars and the port
// owners. Ingest owns port 0 in the ingest phase and search owns port 1 in the
// search phase. In a pass every lane reads one sample a cycle through the read
// crossbar and writes its residual back through the write crossbar six cycles
// after the read, and the schedule keeps every bank to one read and one write.
module desp_frame #(
  parameter int LANES = 5
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic [2:0]          mode,
  input  logic                ing_wr_en,
  input  logic [2:0]          ing_wr_bank,
  input  logic [8:0]          ing_wr_word,
  input  logic [31:0]         ing_wr_data,
  input  logic                fft_rd_en,
  input  logic [2:0]          fft_rd_bank,
  input  logic [8:0]          fft_rd_word,
  output logic [31:0]         fft_rd_data,
  input  logic                pass_start,
  input  logic [LANES-1:0]    lane_active,
  input  logic [LANES-1:0]    lane_write,
  input  logic [8*LANES-1:0]  lane_start,
  input  logic [13*LANES-1:0] lane_phase,
  output logic [LANES-1:0]    smp_valid,
  output logic [16*LANES-1:0] smp_data,
  input  logic [LANES-1:0]    res_valid,
  input  logic [16*LANES-1:0] res_data,
  output logic                pass_done
);

  localparam logic [2:0] MODE_INGEST = 3'd1;
  localparam logic [2:0] MODE_SEARCH = 3'd2;
  localparam logic [2:0] MODE_PASS   = 3'd5;

  logic [7:0]       lane_issue_bank   [LANES];
  logic [8:0]       lane_issue_word   [LANES];
  logic [LANES-1:0] lane_return_valid;
  logic [15:0]      lane_return_select [LANES];
  logic [7:0]       lane_write_bank   [LANES];
  logic [8:0]       lane_write_word   [LANES];
  logic [LANES-1:0] lane_write_half;
  logic [LANES-1:0] lane_write_valid;
  logic [LANES-1:0] lane_expect_residual;
  logic [LANES-1:0] lane_finished;

  logic [LANES-1:0] read_select  [8];
  logic [LANES-1:0] write_select [8];
  logic [255:0]     bank_data;

  logic             ingest_owner;
  logic             search_owner;
  logic             pass_owner;
  logic             pass_active;
  logic [8:0]       pass_cycle;
  logic             start_window;
  logic [2:0]       tail;
  logic             all_finished;

  // Port owners
  // The phase code is registered here, so that it only has to reach
  // registers on its way from the sequencer. An owner takes the ports one
  // cycle after the phase changes, and every phase starts using them later
  // than that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingest_owner <= 1'b0;
      search_owner <= 1'b0;
      pass_owner   <= 1'b0;
    end else begin
      ingest_owner <= (mode == MODE_INGEST);
      search_owner <= (mode == MODE_SEARCH);
      pass_owner   <= (mode == MODE_PASS);
    end
  end

  // Pass timing
  assign start_window = pass_active & ~pass_cycle[8];
  assign all_finished = &lane_finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
    end else if (pass_start) begin
      pass_active <= 1'b1;
    end else if (pass_done) begin
      pass_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_cycle <= 9'd0;
    end else if (start_window) begin
      pass_cycle <= pass_cycle + 9'd1;
    end
  end

  // The last read is at the macro in the cycle after it is issued, and
  // pass_done rises 8 cycles after that read, once its write has landed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 3'd0;
    end else if (pass_start) begin
      tail <= 3'd0;
    end else if (pass_active & all_finished & ~start_window) begin
      tail <= tail + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= ~pass_start & pass_active & ~pass_done & all_finished & ~start_window & (&tail);
    end
  end

  // Lane address generators
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    desp_frame_lane u_addr (
      .clk             (clk),
      .rst_n           (rst_n),
      .pass_start      (pass_start),
      .lane_active     (lane_active[k]),
      .lane_write      (lane_write[k]),
      .lane_start      (lane_start[8*k +: 8]),
      .lane_phase      (lane_phase[13*k +: 13]),
      .start_window    (start_window),
      .pass_cycle      (pass_cycle[7:0]),
      .finished        (lane_finished[k]),
      .issue_bank      (lane_issue_bank[k]),
      .issue_word      (lane_issue_word[k]),
      .return_valid    (lane_return_valid[k]),
      .return_select   (lane_return_select[k]),
      .write_valid     (lane_write_valid[k]),
      .write_bank      (lane_write_bank[k]),
      .write_word      (lane_write_word[k]),
      .write_half      (lane_write_half[k]),
      .expect_residual (lane_expect_residual[k])
    );

    desp_frame_rxbar u_rxbar (
      .clk          (clk),
      .rst_n        (rst_n),
      .bank_data    (bank_data),
      .select_valid (lane_return_valid[k]),
      .select       (lane_return_select[k]),
      .smp_valid    (smp_valid[k]),
      .smp_data     (smp_data[16*k +: 16])
    );

    // Residual timing
    residual_when_written : assert property (@(posedge clk) disable iff (!rst_n)
      lane_write_valid[k] |-> res_valid[k]);
    residual_only_in_flight : assert property (@(posedge clk) disable iff (!rst_n)
      res_valid[k] |-> lane_expect_residual[k]);
  end

  // Banks and their crossbars
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic        lane_read;
    logic [8:0]  lane_read_word;
    logic        lane_write_en;
    logic [8:0]  lane_write_word_b;
    logic        lane_write_half_b;
    logic [15:0] lane_write_data;
    logic        write_en_next;
    logic [8:0]  write_addr_next;
    logic [3:0]  write_mask_next;
    logic [31:0] write_data_next;

    for (genvar k = 0; k < LANES; k++) begin : g_select
      assign read_select[b][k]  = lane_issue_bank[k][b];
      assign write_select[b][k] = lane_write_bank[k][b];
    end

    always_comb begin
      lane_read_word    = 9'd0;
      lane_write_word_b = 9'd0;
      lane_write_half_b = 1'b0;
      lane_write_data   = 16'd0;
      for (int k = 0; k < LANES; k++) begin
        lane_read_word    = lane_read_word | (lane_issue_word[k] & {9{read_select[b][k]}});
        lane_write_word_b = lane_write_word_b | (lane_write_word[k] & {9{write_select[b][k]}});
        lane_write_half_b = lane_write_half_b | (lane_write_half[k] & write_select[b][k]);
        lane_write_data   = lane_write_data | (res_data[16*k +: 16] & {16{write_select[b][k]}});
      end
    end

    assign lane_read     = pass_owner & (|read_select[b]);
    assign lane_write_en = pass_owner & (|write_select[b]);

    // Port 0 owner
    always_comb begin
      if (ingest_owner) begin
        write_en_next   = ing_wr_en & (ing_wr_bank == b);
        write_addr_next = ing_wr_word;
        write_mask_next = 4'b1111;
        write_data_next = ing_wr_data;
      end else begin
        write_en_next   = lane_write_en;
        write_addr_next = lane_write_word_b;
        write_mask_next = lane_write_half_b ? 4'b1100 : 4'b0011;
        write_data_next = {lane_write_data, lane_write_data};
      end
    end

    desp_frame_bank u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (test_mode),
      .search          (search_owner),
      .search_en       (fft_rd_en & (fft_rd_bank == b)),
      .search_addr     (fft_rd_word),
      .read_en_next    (lane_read),
      .read_addr_next  (lane_read_word),
      .write_en_next   (write_en_next),
      .write_addr_next (write_addr_next),
      .write_mask_next (write_mask_next),
      .write_data_next (write_data_next),
      .rd_data         (bank_data[32*b +: 32])
    );

    // One lane read and one lane write per bank
    one_lane_read : assert property (@(posedge clk) disable iff (!rst_n)
      (read_select[b] & (read_select[b] - 1'b1)) == '0);
    one_lane_write : assert property (@(posedge clk) disable iff (!rst_n)
      (write_select[b] & (write_select[b] - 1'b1)) == '0);
  end

  // Search read return
  logic [7:0] search_select_1;
  logic [7:0] search_select_2;

  always_ff @(posedge clk) begin
    search_select_1 <= 8'd0;
    search_select_1[fft_rd_bank] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_select_2 <= 8'd0;
    end else begin
      search_select_2 <= search_select_1;
    end
  end

  always_comb begin
    fft_rd_data = 32'd0;
    for (int b = 0; b < 8; b++) begin
      fft_rd_data = fft_rd_data | (bank_data[32*b +: 32] & {32{search_select_2[b]}});
    end
  end

endmodule
