// Search sequencer and address generator of the FFT engine, 115 MHz grade.
// For each code segment it runs the code load and its transform into the
// code spectrum, then for each lag block the sample load, forward transform,
// product, inverse transform and magnitudes. Each pass issues one operation
// per cycle and then drains for as many cycles as an operation takes from
// its read to its write-back, so that its last write lands before the next
// pass reads, and each operation carries its addresses down a pipeline
// record to the stage where the data path writes it back.
module desp_fft_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [7:0]  hyp,
  input  logic [5:0]  segments,
  output logic        busy,
  output logic        done,

  output logic        code_load,
  output logic [12:0] code_index,
  input  logic        code_ready,
  output logic        code_step,
  input  logic        code_chip,

  output logic [1:0]  work_rd_en,
  output logic [8:0]  work_rd_addr0,
  output logic [8:0]  work_rd_addr1,
  output logic [1:0]  spec_rd_en,
  output logic [8:0]  spec_rd_addr0,
  output logic [8:0]  spec_rd_addr1,
  output logic        frm_rd_en,
  output logic [2:0]  frm_rd_bank,
  output logic [8:0]  frm_rd_word,
  output logic [8:0]  twiddle_index,

  output logic [1:0]  data_mode,
  output logic        data_second_bank,
  output logic        data_spec_bank,
  output logic        data_acc_bank,
  output logic        data_acc_extra,
  output logic        data_acc_first,

  output logic [1:0]  work_wr_en,
  output logic [1:0]  spec_wr_en,
  output logic [8:0]  wr_addr0,
  output logic [8:0]  wr_addr1,
  output logic        wr_second_bank,
  output logic [1:0]  wr_source,
  output logic        wr_code_zero,
  output logic        wr_code_first,
  output logic        wr_code_second,

  output logic        acc_rd_en,
  output logic        acc_rd_bank,
  output logic [8:0]  acc_rd_word,
  output logic        acc_wr_en,
  output logic        acc_wr_bank,
  output logic [8:0]  acc_wr_word,
  output logic        acc_extra_wr_en
);

  localparam logic [2:0] KIND_CODE      = 3'd0;
  localparam logic [2:0] KIND_SAMPLE    = 3'd1;
  localparam logic [2:0] KIND_DIF       = 3'd2;
  localparam logic [2:0] KIND_DIT       = 3'd3;
  localparam logic [2:0] KIND_PRODUCT   = 3'd4;
  localparam logic [2:0] KIND_MAGNITUDE = 3'd5;

  localparam logic [1:0] SOURCE_CODE      = 2'd0;
  localparam logic [1:0] SOURCE_SAMPLE    = 2'd1;
  localparam logic [1:0] SOURCE_BUTTERFLY = 2'd2;

  // Two cycles from the read to the operands, then the butterfly
  localparam int DEPTH = 2 + desp_fft_butterfly_pkg::LATENCY;

  typedef logic [$clog2(DEPTH)-1:0] drain_t;

  localparam drain_t DRAIN_LAST = drain_t'(DEPTH - 1);

  typedef enum logic [2:0] {
    S_IDLE,
    S_JUMP,
    S_ISSUE,
    S_DRAIN,
    S_FINISH
  } state_t;

  typedef struct packed {
    logic [2:0] kind;
    logic [1:0] bank_en;
    logic [8:0] addr0;
    logic [8:0] addr1;
    logic       second_bank;
    logic       spec_bank;
    logic       to_spec;
    logic       first_segment;
    logic [10:0] bin;
  } record_t;

  state_t      state;
  logic [2:0]  kind;
  logic [3:0]  stage;
  logic        code_pass;
  logic        block;
  logic [5:0]  segment;
  logic [10:0] count;
  drain_t      drain;
  logic [7:0]  hyp_held;
  logic [5:0]  segments_held;
  logic        chip_previous;

  // Pass lengths. The magnitude pass of lag block 1 also takes element 512
  // (lag 1,024) into bin 1,024.
  logic [10:0] last_count;
  logic        last_op;

  always_comb begin
    if (kind == KIND_PRODUCT) begin
      last_count = 11'd1023;
    end else if (kind == KIND_MAGNITUDE && block) begin
      last_count = 11'd512;
    end else begin
      last_count = 11'd511;
    end
  end

  assign last_op    = (count == last_count);

  logic last_segment;

  assign last_segment = (segment + 6'd1 >= segments_held);

  // Butterfly element pair: a zero or a one inserted into j at the span bit
  logic [8:0] j;
  logic [3:0] span_bit;
  logic [9:0] element_a;
  logic [9:0] element_b;
  logic [3:0] twiddle_shift;

  assign j             = count[8:0];
  assign span_bit      = (kind == KIND_DIF) ? 4'd9 - stage : stage;
  assign twiddle_shift = (kind == KIND_DIF) ? stage : 4'd9 - stage;

  logic [9:0] j_wide;
  logic [9:0] low_mask;

  assign j_wide    = {1'b0, j};
  assign low_mask  = (10'd1 << span_bit) - 10'd1;
  assign element_a = ((j_wide & ~low_mask) << 1) | (j_wide & low_mask);

  assign element_b = element_a | (10'd1 << span_bit);

  // Product: code spectrum position of bin (k - hyp) for sample position q
  function automatic logic [9:0] bitrev10(input logic [9:0] value);
    logic [9:0] result;
    for (int n = 0; n < 10; n++) begin
      result[n] = value[9-n];
    end
    return result;
  endfunction

  logic [9:0] spec_position;

  assign spec_position = bitrev10(bitrev10(count[9:0]) - {{2{hyp_held[7]}}, hyp_held});

  // Frame sample of element 2u of the sample load
  logic [12:0] sample;

  assign sample = {segment[4:0], 8'd0} + {3'd0, block, 9'd0} + {3'd0, count[8:0], 1'b0};

  // Code load: odd ops write the chip pair (u - 1, u) at word u >> 1, even
  // ops below 256 clear words 128 to 255 meanwhile, later ops words 256 up.
  logic [8:0] code_word;
  logic       code_zero;

  always_comb begin
    if (count[8]) begin
      code_word = count[8:0];
      code_zero = 1'b1;
    end else if (count[0]) begin
      code_word = {2'b00, count[7:1]};
      code_zero = 1'b0;
    end else begin
      code_word = {2'b01, count[7:1]};
      code_zero = 1'b1;
    end
  end

  assign code_step = (state == S_ISSUE) && (kind == KIND_CODE) && !count[8];

  // Operation issued this cycle
  record_t issue;
  logic    issue_valid;
  logic    issue_chip_first;
  logic    issue_chip_second;
  logic    issue_code_zero;
  logic    issue_frm;
  logic [2:0] issue_frm_bank;
  logic [8:0] issue_frm_word;
  logic [1:0] issue_spec_en;
  logic [8:0] issue_twiddle;

  always_comb begin
    issue               = '0;
    issue_valid         = (state == S_ISSUE);
    issue.kind          = kind;
    issue.first_segment = (segment == 6'd0);
    issue.bin           = {1'b0, block, 9'd0} + count;
    issue_chip_first    = chip_previous;
    issue_chip_second   = code_chip;
    issue_code_zero     = code_zero;
    issue_frm           = 1'b0;
    issue_frm_bank      = sample[3:1];
    issue_frm_word      = sample[12:4];
    issue_spec_en       = 2'b00;
    issue_twiddle       = 9'((j << twiddle_shift));
    case (kind)
      KIND_CODE: begin
        issue.bank_en     = 2'b11;
        issue.addr0       = code_word;
        issue.addr1       = code_word;
        issue.second_bank = ~^code_word;
      end
      KIND_SAMPLE: begin
        issue.bank_en     = 2'b11;
        issue.addr0       = count[8:0];
        issue.addr1       = count[8:0];
        issue.second_bank = ~^count[8:0];
        issue_frm         = (state == S_ISSUE);
      end
      KIND_PRODUCT: begin
        issue.bank_en     = ^count[9:0] ? 2'b10 : 2'b01;
        issue.addr0       = count[9:1];
        issue.addr1       = count[9:1];
        issue.second_bank = ^count[9:0];
        issue.spec_bank   = ^spec_position;
        issue_spec_en     = ^spec_position ? 2'b10 : 2'b01;
      end
      KIND_MAGNITUDE: begin
        issue.bank_en     = ^count[9:0] ? 2'b10 : 2'b01;
        issue.addr0       = count[9:1];
        issue.addr1       = count[9:1];
        issue.second_bank = ^count[9:0];
      end
      default: begin
        issue.bank_en     = 2'b11;
        issue.addr0       = ^j ? element_b[9:1] : element_a[9:1];
        issue.addr1       = ^j ? element_a[9:1] : element_b[9:1];
        issue.second_bank = ~^j;
        issue.to_spec     = code_pass && (stage == 4'd9);
      end
    endcase
  end

  // Issue registers drive the read ports
  logic [DEPTH:0] pipe_valid;
  record_t        pipe [DEPTH+1];
  logic           pipe_chip_first;
  logic           pipe_chip_second;
  logic           pipe_code_zero;
  logic [1:0]     pipe_spec_en;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid   <= '0;
      frm_rd_en    <= 1'b0;
      frm_rd_bank  <= 3'd0;
      frm_rd_word  <= 9'd0;
      pipe_spec_en <= 2'b00;
    end else begin
      pipe_valid   <= {pipe_valid[DEPTH-1:0], issue_valid};
      frm_rd_en    <= issue_frm;
      frm_rd_bank  <= issue_frm_bank;
      frm_rd_word  <= issue_frm_word;
      pipe_spec_en <= issue_valid ? issue_spec_en : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    pipe[0]          <= issue;
    pipe_chip_first  <= issue_chip_first;
    pipe_chip_second <= issue_chip_second;
    pipe_code_zero   <= issue_code_zero;
    spec_rd_addr0    <= spec_position[9:1];
    spec_rd_addr1    <= spec_position[9:1];
    twiddle_index    <= issue_twiddle;
  end

  // Records follow the data down the pipeline
  always_ff @(posedge clk) begin
    for (int s = 1; s <= DEPTH; s++) begin
      pipe[s] <= pipe[s-1];
    end
  end

  // Reads
  logic reads_work;

  assign reads_work = pipe_valid[0] && (pipe[0].kind != KIND_CODE) && (pipe[0].kind != KIND_SAMPLE);

  assign work_rd_en    = reads_work ? pipe[0].bank_en : 2'b00;
  assign work_rd_addr0 = pipe[0].addr0;
  assign work_rd_addr1 = pipe[0].addr1;
  assign spec_rd_en    = pipe_spec_en;

  // Data path controls, two cycles after the read
  always_comb begin
    case (pipe[2].kind)
      KIND_DIF: data_mode = 2'd0;
      KIND_DIT: data_mode = 2'd1;
      default:  data_mode = 2'd2;
    endcase
  end

  assign data_second_bank = pipe[2].second_bank;
  assign data_spec_bank   = pipe[2].spec_bank;
  assign data_acc_bank    = pipe[4].bin[0];
  assign data_acc_extra   = pipe[4].bin[10];
  assign data_acc_first   = pipe[4].first_segment;

  // Writes: code load at the issue stage, sample load at stage 3, butterflies
  // and products at stage DEPTH
  logic write_code;
  logic write_sample;
  logic write_butterfly;

  assign write_code      = pipe_valid[0] && (pipe[0].kind == KIND_CODE);
  assign write_sample    = pipe_valid[3] && (pipe[3].kind == KIND_SAMPLE);
  assign write_butterfly = pipe_valid[DEPTH] && (pipe[DEPTH].kind inside {KIND_DIF, KIND_DIT, KIND_PRODUCT});

  always_comb begin
    work_wr_en     = 2'b00;
    spec_wr_en     = 2'b00;
    wr_addr0       = pipe[DEPTH].addr0;
    wr_addr1       = pipe[DEPTH].addr1;
    wr_second_bank = pipe[DEPTH].second_bank;
    wr_source      = SOURCE_BUTTERFLY;
    if (write_code) begin
      work_wr_en     = pipe[0].bank_en;
      wr_addr0       = pipe[0].addr0;
      wr_addr1       = pipe[0].addr1;
      wr_second_bank = pipe[0].second_bank;
      wr_source      = SOURCE_CODE;
    end else if (write_sample) begin
      work_wr_en     = pipe[3].bank_en;
      wr_addr0       = pipe[3].addr0;
      wr_addr1       = pipe[3].addr1;
      wr_second_bank = pipe[3].second_bank;
      wr_source      = SOURCE_SAMPLE;
    end else if (write_butterfly) begin
      if (pipe[DEPTH].to_spec) begin
        spec_wr_en = pipe[DEPTH].bank_en;
      end else begin
        work_wr_en = pipe[DEPTH].bank_en;
      end
    end
  end

  assign wr_code_zero   = pipe_code_zero;
  assign wr_code_first  = pipe_chip_first;
  assign wr_code_second = pipe_chip_second;

  // Accumulator: read at stage 2, written at stage 5, with bin 1,024 in a
  // register of its own. The first segment writes its magnitudes without
  // reading, so no clear is needed before a search.
  logic magnitude_read;
  logic magnitude_write;

  assign magnitude_read  = pipe_valid[2] && (pipe[2].kind == KIND_MAGNITUDE) && !pipe[2].first_segment;
  assign magnitude_write = pipe_valid[5] && (pipe[5].kind == KIND_MAGNITUDE);

  assign acc_rd_en       = magnitude_read && !pipe[2].bin[10];
  assign acc_rd_bank     = pipe[2].bin[0];
  assign acc_rd_word     = pipe[2].bin[9:1];
  assign acc_wr_en       = magnitude_write && !pipe[5].bin[10];
  assign acc_wr_bank     = pipe[5].bin[0];
  assign acc_wr_word     = pipe[5].bin[9:1];
  assign acc_extra_wr_en = magnitude_write && pipe[5].bin[10];

  // Code generator jump at each segment start
  logic new_segment;

  assign new_segment = (state == S_DRAIN) && (drain == DRAIN_LAST) && (kind == KIND_MAGNITUDE) && block && !last_segment;
  assign code_load   = ((state == S_IDLE) && start) || new_segment;
  assign code_index  = new_segment ? {segment[4:0] + 5'd1, 8'd0} : 13'd0;

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= S_IDLE;
      kind          <= KIND_CODE;
      stage         <= 4'd0;
      code_pass     <= 1'b0;
      block         <= 1'b0;
      segment       <= 6'd0;
      count         <= 11'd0;
      drain         <= '0;
      hyp_held      <= 8'd0;
      segments_held <= 6'd0;
      chip_previous <= 1'b0;
      busy          <= 1'b0;
      done          <= 1'b0;
    end else begin
      done <= 1'b0;
      if (code_step) begin
        chip_previous <= code_chip;
      end
      case (state)
        S_IDLE: begin
          if (start) begin
            hyp_held      <= hyp;
            segments_held <= segments;
            segment       <= 6'd0;
            busy          <= 1'b1;
            state         <= S_JUMP;
          end
        end

        S_JUMP: begin
          if (code_ready) begin
            kind      <= KIND_CODE;
            stage     <= 4'd0;
            code_pass <= 1'b1;
            block     <= 1'b0;
            count     <= 11'd0;
            state     <= S_ISSUE;
          end
        end

        S_ISSUE: begin
          count <= count + 11'd1;
          if (last_op) begin
            drain <= '0;
            state <= S_DRAIN;
          end
        end

        S_DRAIN: begin
          drain <= drain + 1'b1;
          if (drain == DRAIN_LAST) begin
            count <= 11'd0;
            state <= S_ISSUE;
            case (kind)
              KIND_CODE: begin
                kind  <= KIND_DIF;
                stage <= 4'd0;
              end
              KIND_SAMPLE: begin
                kind  <= KIND_DIF;
                stage <= 4'd0;
              end
              KIND_DIF: begin
                if (stage != 4'd9) begin
                  stage <= stage + 4'd1;
                end else if (code_pass) begin
                  code_pass <= 1'b0;
                  kind      <= KIND_SAMPLE;
                end else begin
                  kind <= KIND_PRODUCT;
                end
              end
              KIND_PRODUCT: begin
                kind  <= KIND_DIT;
                stage <= 4'd0;
              end
              KIND_DIT: begin
                if (stage != 4'd9) begin
                  stage <= stage + 4'd1;
                end else begin
                  kind <= KIND_MAGNITUDE;
                end
              end
              default: begin
                if (!block) begin
                  block <= 1'b1;
                  kind  <= KIND_SAMPLE;
                end else if (last_segment) begin
                  state <= S_FINISH;
                end else begin
                  segment <= segment + 6'd1;
                  state   <= S_JUMP;
                end
              end
            endcase
          end
        end

        default: begin
          busy  <= 1'b0;
          done  <= 1'b1;
          state <= S_IDLE;
        end
      endcase
    end
  end

endmodule
