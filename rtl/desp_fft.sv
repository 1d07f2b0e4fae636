// FFT engine of the search.
// A memory-based radix-2 transform of 1,024 points runs in place in two work
// banks, one butterfly per cycle, with element a in bank parity(a) at word
// a >> 1 so that both operands of every butterfly sit in different banks.
// The code segment's spectrum goes to two code-spectrum banks, and the
// correlation magnitudes are summed into two accumulator banks, which
// detect reads and clears through the acc ports while the engine is idle.
module desp_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic [7:0]  hyp,
  input  logic [5:0]  segments,
  output logic        busy,
  output logic        done,
  output logic        frm_rd_en,
  output logic [2:0]  frm_rd_bank,
  output logic [8:0]  frm_rd_word,
  input  logic [31:0] frm_rd_data,
  input  logic        acc_rd_en,
  input  logic [10:0] acc_rd_bin,
  output logic [31:0] acc_rd_data,
  input  logic        acc_wr_en,
  input  logic [10:0] acc_wr_bin,
  input  logic [31:0] acc_wr_data
);

  localparam logic [1:0] SOURCE_CODE   = 2'd0;
  localparam logic [1:0] SOURCE_SAMPLE = 2'd1;

  // Code generator
  logic        code_load;
  logic [12:0] code_index;
  logic        code_ready;
  logic        code_step;
  logic        code_chip;

  desp_code u_code (
    .clk      (clk),
    .rst_n    (rst_n),
    .load     (code_load),
    .index_in (code_index),
    .ready    (code_ready),
    .step     (code_step),
    .chip     (code_chip),
    .index    ()
  );

  // Sequencer
  logic [1:0]  work_rd_en;
  logic [8:0]  work_rd_addr0;
  logic [8:0]  work_rd_addr1;
  logic [1:0]  spec_rd_en;
  logic [8:0]  spec_rd_addr0;
  logic [8:0]  spec_rd_addr1;
  logic [8:0]  twiddle_index;
  logic [1:0]  data_mode;
  logic        data_second_bank;
  logic        data_spec_bank;
  logic        data_acc_bank;
  logic        data_acc_extra;
  logic        data_acc_first;
  logic [1:0]  work_wr_en;
  logic [1:0]  spec_wr_en;
  logic [8:0]  wr_addr0;
  logic [8:0]  wr_addr1;
  logic        wr_second_bank;
  logic [1:0]  wr_source;
  logic        wr_code_zero;
  logic        wr_code_first;
  logic        wr_code_second;
  logic        engine_acc_rd_en;
  logic        engine_acc_rd_bank;
  logic [8:0]  engine_acc_rd_word;
  logic        engine_acc_wr_en;
  logic        engine_acc_wr_bank;
  logic [8:0]  engine_acc_wr_word;
  logic        engine_acc_extra_wr_en;

  desp_fft_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start),
    .hyp              (hyp),
    .segments         (segments),
    .busy             (busy),
    .done             (done),
    .code_load        (code_load),
    .code_index       (code_index),
    .code_ready       (code_ready),
    .code_step        (code_step),
    .code_chip        (code_chip),
    .work_rd_en       (work_rd_en),
    .work_rd_addr0    (work_rd_addr0),
    .work_rd_addr1    (work_rd_addr1),
    .spec_rd_en       (spec_rd_en),
    .spec_rd_addr0    (spec_rd_addr0),
    .spec_rd_addr1    (spec_rd_addr1),
    .frm_rd_en        (frm_rd_en),
    .frm_rd_bank      (frm_rd_bank),
    .frm_rd_word      (frm_rd_word),
    .twiddle_index    (twiddle_index),
    .data_mode        (data_mode),
    .data_second_bank (data_second_bank),
    .data_spec_bank   (data_spec_bank),
    .data_acc_bank    (data_acc_bank),
    .data_acc_extra   (data_acc_extra),
    .data_acc_first   (data_acc_first),
    .work_wr_en       (work_wr_en),
    .spec_wr_en       (spec_wr_en),
    .wr_addr0         (wr_addr0),
    .wr_addr1         (wr_addr1),
    .wr_second_bank   (wr_second_bank),
    .wr_source        (wr_source),
    .wr_code_zero     (wr_code_zero),
    .wr_code_first    (wr_code_first),
    .wr_code_second   (wr_code_second),
    .acc_rd_en        (engine_acc_rd_en),
    .acc_rd_bank      (engine_acc_rd_bank),
    .acc_rd_word      (engine_acc_rd_word),
    .acc_wr_en        (engine_acc_wr_en),
    .acc_wr_bank      (engine_acc_wr_bank),
    .acc_wr_word      (engine_acc_wr_word),
    .acc_extra_wr_en  (engine_acc_extra_wr_en)
  );

  // Work and code-spectrum banks
  logic [31:0] wr_data0;
  logic [31:0] wr_data1;
  logic [31:0] work_rd_data0;
  logic [31:0] work_rd_data1;
  logic [31:0] spec_rd_data0;
  logic [31:0] spec_rd_data1;

  sram_512x32 u_work0 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (work_wr_en[0]),
    .wr_addr   (wr_addr0),
    .wr_mask   (4'b1111),
    .wr_data   (wr_data0),
    .rd_en     (work_rd_en[0]),
    .rd_addr   (work_rd_addr0),
    .rd_data   (work_rd_data0)
  );

  sram_512x32 u_work1 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (work_wr_en[1]),
    .wr_addr   (wr_addr1),
    .wr_mask   (4'b1111),
    .wr_data   (wr_data1),
    .rd_en     (work_rd_en[1]),
    .rd_addr   (work_rd_addr1),
    .rd_data   (work_rd_data1)
  );

  sram_512x32 u_spec0 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (spec_wr_en[0]),
    .wr_addr   (wr_addr0),
    .wr_mask   (4'b1111),
    .wr_data   (wr_data0),
    .rd_en     (spec_rd_en[0]),
    .rd_addr   (spec_rd_addr0),
    .rd_data   (spec_rd_data0)
  );

  sram_512x32 u_spec1 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (spec_wr_en[1]),
    .wr_addr   (wr_addr1),
    .wr_mask   (4'b1111),
    .wr_data   (wr_data1),
    .rd_en     (spec_rd_en[1]),
    .rd_addr   (spec_rd_addr1),
    .rd_data   (spec_rd_data1)
  );

  // Operands: first from the bank of element a, second from the other
  logic [31:0] first_word;
  logic [31:0] second_word;
  logic [31:0] spec_word;

  assign first_word  = data_second_bank ? work_rd_data0 : work_rd_data1;
  assign second_word = data_second_bank ? work_rd_data1 : work_rd_data0;
  assign spec_word   = data_spec_bank ? spec_rd_data1 : spec_rd_data0;

  // Twiddles, or the code spectrum in the product
  logic signed [15:0] twiddle_cosine;
  logic signed [15:0] twiddle_sine;
  logic signed [15:0] coef_re;
  logic signed [15:0] coef_im;

  desp_fft_twiddle u_twiddle (
    .clk    (clk),
    .index  (twiddle_index),
    .cosine (twiddle_cosine),
    .sine   (twiddle_sine)
  );

  assign coef_re = (data_mode == 2'd2) ? spec_word[15:0] : twiddle_cosine;
  assign coef_im = (data_mode == 2'd2) ? spec_word[31:16] : twiddle_sine;

  // Butterfly
  logic [31:0] out_a;
  logic [31:0] out_b;

  desp_fft_butterfly u_butterfly (
    .clk     (clk),
    .mode    (data_mode),
    .first   (first_word),
    .second  (second_word),
    .coef_re (coef_re),
    .coef_im (coef_im),
    .out_a   (out_a),
    .out_b   (out_b)
  );

  // Sample load: I << 7 and Q << 7 of both samples in the frame word
  logic [31:0] sample_even;
  logic [31:0] sample_odd;

  always_ff @(posedge clk) begin
    sample_even <= {frm_rd_data[15], frm_rd_data[15:8], 7'd0, frm_rd_data[7], frm_rd_data[7:0], 7'd0};
    sample_odd  <= {frm_rd_data[31], frm_rd_data[31:24], 7'd0, frm_rd_data[23], frm_rd_data[23:16], 7'd0};
  end

  // Code load: +16384 for chip bit 0, -16384 for chip bit 1
  logic [31:0] code_even;
  logic [31:0] code_odd;

  assign code_even = wr_code_zero ? 32'd0 : {16'd0, wr_code_first ? 16'hC000 : 16'h4000};
  assign code_odd  = wr_code_zero ? 32'd0 : {16'd0, wr_code_second ? 16'hC000 : 16'h4000};

  // Write data
  logic [31:0] write_first;
  logic [31:0] write_second;

  always_comb begin
    case (wr_source)
      SOURCE_CODE: begin
        write_first  = code_even;
        write_second = code_odd;
      end
      SOURCE_SAMPLE: begin
        write_first  = sample_even;
        write_second = sample_odd;
      end
      default: begin
        write_first  = out_a;
        write_second = out_b;
      end
    endcase
  end

  assign wr_data0 = wr_second_bank ? write_first : write_second;
  assign wr_data1 = wr_second_bank ? write_second : write_first;

  // Magnitude: max(|re|, |im|) + min(|re|, |im|) / 2
  logic [15:0] abs_re;
  logic [15:0] abs_im;
  logic [16:0] magnitude;

  always_ff @(posedge clk) begin
    abs_re <= second_word[15] ? 16'(-second_word[15:0]) : second_word[15:0];
    abs_im <= second_word[31] ? 16'(-second_word[31:16]) : second_word[31:16];
  end

  always_ff @(posedge clk) begin
    if (abs_re > abs_im) begin
      magnitude <= {1'b0, abs_re} + {2'b00, abs_im[15:1]};
    end else begin
      magnitude <= {1'b0, abs_im} + {2'b00, abs_re[15:1]};
    end
  end

  // Accumulator banks, shared with detect while the engine is idle
  logic [31:0] acc_rd_data0;
  logic [31:0] acc_rd_data1;
  logic [31:0] acc_sum;
  logic [31:0] acc_previous;
  logic [1:0]  acc_port_rd_en;
  logic [8:0]  acc_port_rd_word;
  logic [1:0]  acc_port_wr_en;
  logic [8:0]  acc_port_wr_word;
  logic [31:0] acc_port_wr_data;

  logic [31:0] acc_extra;

  always_comb begin
    if (data_acc_extra) begin
      acc_previous = acc_extra;
    end else if (data_acc_bank) begin
      acc_previous = acc_rd_data1;
    end else begin
      acc_previous = acc_rd_data0;
    end
  end

  always_ff @(posedge clk) begin
    acc_sum <= (data_acc_first ? 32'd0 : acc_previous) + {15'd0, magnitude};
  end

  // Detect's accesses: bins 0 to 1,023 in the banks, bin 1,024 in acc_extra
  logic detect_rd_bank;
  logic detect_wr_bank;
  logic detect_wr_extra;

  assign detect_rd_bank  = acc_rd_en & ~acc_rd_bin[10];
  assign detect_wr_bank  = acc_wr_en & ~acc_wr_bin[10];
  assign detect_wr_extra = acc_wr_en & acc_wr_bin[10] & ~busy;

  always_ff @(posedge clk) begin
    if (engine_acc_extra_wr_en) begin
      acc_extra <= acc_sum;
    end else if (detect_wr_extra) begin
      acc_extra <= acc_wr_data;
    end
  end

  always_comb begin
    if (busy) begin
      acc_port_rd_en   = {engine_acc_rd_en & engine_acc_rd_bank, engine_acc_rd_en & ~engine_acc_rd_bank};
      acc_port_rd_word = engine_acc_rd_word;
      acc_port_wr_en   = {engine_acc_wr_en & engine_acc_wr_bank, engine_acc_wr_en & ~engine_acc_wr_bank};
      acc_port_wr_word = engine_acc_wr_word;
      acc_port_wr_data = acc_sum;
    end else begin
      acc_port_rd_en   = {detect_rd_bank & acc_rd_bin[0], detect_rd_bank & ~acc_rd_bin[0]};
      acc_port_rd_word = acc_rd_bin[9:1];
      acc_port_wr_en   = {detect_wr_bank & acc_wr_bin[0], detect_wr_bank & ~acc_wr_bin[0]};
      acc_port_wr_word = acc_wr_bin[9:1];
      acc_port_wr_data = acc_wr_data;
    end
  end

  sram_512x32 u_acc0 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (acc_port_wr_en[0]),
    .wr_addr   (acc_port_wr_word),
    .wr_mask   (4'b1111),
    .wr_data   (acc_port_wr_data),
    .rd_en     (acc_port_rd_en[0]),
    .rd_addr   (acc_port_rd_word),
    .rd_data   (acc_rd_data0)
  );

  sram_512x32 u_acc1 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (acc_port_wr_en[1]),
    .wr_addr   (acc_port_wr_word),
    .wr_mask   (4'b1111),
    .wr_data   (acc_port_wr_data),
    .rd_en     (acc_port_rd_en[1]),
    .rd_addr   (acc_port_rd_word),
    .rd_data   (acc_rd_data1)
  );

  // Detect's read data, two cycles after its request. The source select
  // holds between reads, as the bank read registers do, and bin 1,024 is
  // copied one cycle after its request to arrive alongside.
  logic        detect_read;
  logic [1:0]  detect_source;
  logic [1:0]  detect_source_data;
  logic [31:0] detect_extra_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detect_read <= 1'b0;
    end else begin
      detect_read <= acc_rd_en & ~busy;
    end
  end

  always_ff @(posedge clk) begin
    detect_source <= {acc_rd_bin[10], acc_rd_bin[0]};
    if (detect_read) begin
      detect_source_data <= detect_source;
    end
    if (detect_read && detect_source[1]) begin
      detect_extra_data <= acc_extra;
    end
  end

  always_comb begin
    case (detect_source_data)
      2'b00:   acc_rd_data = acc_rd_data0;
      2'b01:   acc_rd_data = acc_rd_data1;
      default: acc_rd_data = detect_extra_data;
    endcase
  end

  // No bank reads and writes one word in one cycle
  work0_same_word : assert property (@(posedge clk) disable iff (!rst_n)
    !(work_rd_en[0] && work_wr_en[0] && (work_rd_addr0 == wr_addr0)));
  work1_same_word : assert property (@(posedge clk) disable iff (!rst_n)
    !(work_rd_en[1] && work_wr_en[1] && (work_rd_addr1 == wr_addr1)));
  spec0_same_word : assert property (@(posedge clk) disable iff (!rst_n)
    !(spec_rd_en[0] && spec_wr_en[0] && (spec_rd_addr0 == wr_addr0)));
  spec1_same_word : assert property (@(posedge clk) disable iff (!rst_n)
    !(spec_rd_en[1] && spec_wr_en[1] && (spec_rd_addr1 == wr_addr1)));
  acc0_same_word : assert property (@(posedge clk) disable iff (!rst_n)
    !(acc_port_rd_en[0] && acc_port_wr_en[0] && (acc_port_rd_word == acc_port_wr_word)));
  acc1_same_word : assert property (@(posedge clk) disable iff (!rst_n)
    !(acc_port_rd_en[1] && acc_port_wr_en[1] && (acc_port_rd_word == acc_port_wr_word)));

endmodule
