// Markab-DESP despreader
module markab_desp #(
  parameter int LANES = 3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // West: samples in
  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  // East: symbols and reports out
  output logic [47:0] m_axis_sym_tdata,
  output logic        m_axis_sym_tvalid,
  input  logic        m_axis_sym_tready,
  output logic        m_axis_sym_tlast,
  output logic [63:0] m_axis_rpt_tdata,
  output logic        m_axis_rpt_tvalid,
  input  logic        m_axis_rpt_tready,
  output logic        m_axis_rpt_tlast,

  // North: AHB-Lite slave
  input  logic        hclk,
  input  logic        hresetn,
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

  // South: interrupt and scan
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Resets
  logic core_rst_sync_n;
  logic core_hrst_n;
  logic hrst_n;
  logic hcore_rst_n;

  // Gated clocks
  logic ingest_clk;
  logic fft_clk;
  logic peak_clk;
  logic out_clk;
  logic ingest_en;
  logic fft_en;
  logic peak_en;
  logic out_en;
  logic out_busy;

  // Configuration, commands and status
  logic        cfg_req;
  logic        cfg_done;
  logic [4:0]  cfg_hyp_count;
  logic [7:0]  cfg_hyp_first;
  logic [5:0]  cfg_segments;
  logic [3:0]  cfg_max_iter;
  logic [7:0]  cfg_threshold;
  logic [3:0]  cfg_kp;
  logic [3:0]  cfg_ki;
  logic [15:0] cfg_lock_thr;
  logic        cmd_start;
  logic        cmd_stop;
  logic        cmd_clear;
  logic [31:0] status;
  logic [31:0] drops;
  logic [31:0] frames;
  logic        evt_frame_done;
  logic        evt_sym_drop;
  logic        evt_table_full;

  // AHB table access
  logic        tbl_req;
  logic [7:0]  tbl_addr;
  logic        tbl_write;
  logic [31:0] tbl_wdata;
  logic        tbl_ack;
  logic [31:0] tbl_rdata;

  // Fabric side of the crossings
  logic [63:0] h_cfg_live;
  logic [2:0]  h_cmd;
  logic        h_req;
  logic [8:0]  h_addr;
  logic        h_write;
  logic [31:0] h_wdata;
  logic        h_ack;
  logic [31:0] h_rdata;
  logic        h_error;
  logic        h_core_down;
  logic [3:0]  h_irq_set;

  // Phases
  logic [2:0]  phase;
  logic [3:0]  iteration;
  logic [11:0] frame_number;
  logic [7:0]  hyp;

  // Ingest
  logic        ingest_open;
  logic        ingest_beat;
  logic        ingest_done;
  logic        framing_error;
  logic        ing_wr_en;
  logic [2:0]  ing_wr_bank;
  logic [8:0]  ing_wr_word;
  logic [31:0] ing_wr_data;

  // Search
  logic        fft_start;
  logic        fft_busy;
  logic        fft_done;
  logic        fft_rd_en;
  logic [2:0]  fft_rd_bank;
  logic [8:0]  fft_rd_word;
  logic [31:0] fft_rd_data;
  logic        acc_rd_en;
  logic [10:0] acc_rd_bin;
  logic [31:0] acc_rd_data;
  logic        acc_wr_en;
  logic [10:0] acc_wr_bin;
  logic [31:0] acc_wr_data;

  // Detect and report
  logic        detect_start;
  logic        detect_done;
  logic        report_start;
  logic        report_done;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_last;
  logic        rpt_ready;
  logic [15:0] peak_drops;
  logic [15:0] symbol_drops;

  // User table
  logic         clr_wr_en;
  logic [7:0]   clr_addr;
  logic         table_writable;
  logic         peak_rd_en;
  logic         peak_wr_en;
  logic [7:0]   peak_addr;
  logic [31:0]  peak_wdata;
  logic         peak_fresh;
  logic         sched_rd_en;
  logic         sched_wr_en;
  logic [7:0]   sched_addr;
  logic [3:0]   sched_mask;
  logic [31:0]  sched_wdata;
  logic [31:0]  eng_rd_data;
  logic         fresh_clear;
  logic [127:0] fresh;
  logic [7:0]   user_count;
  logic         found;

  // Passes
  logic                sched_start;
  logic                sched_done;
  logic [3:0]          pass_index;
  logic                pass_start;
  logic                pass_done;
  logic                fifo_room;
  logic [LANES-1:0]    lane_active;
  logic [LANES-1:0]    lane_write;
  logic [8*LANES-1:0]  lane_start;
  logic [13*LANES-1:0] lane_phase;
  logic [LANES-1:0]    lane_desp;
  logic [7*LANES-1:0]  lane_user;

  // Lane ports
  logic [LANES-1:0]    lane_en;
  logic                cfg_load;
  logic [LANES-1:0]    cfg_desp_valid;
  logic [13*LANES-1:0] cfg_desp_phase;
  logic [24*LANES-1:0] cfg_desp_freq;
  logic [LANES-1:0]    cfg_cancel_valid;
  logic [13*LANES-1:0] cfg_cancel_phase;
  logic [LANES-1:0]    smp_valid;
  logic [16*LANES-1:0] smp_data;
  logic [LANES-1:0]    res_valid;
  logic [16*LANES-1:0] res_data;
  logic [LANES-1:0]    sym_valid;
  logic [16*LANES-1:0] sym_i;
  logic [16*LANES-1:0] sym_q;
  logic [5*LANES-1:0]  sym_index;
  logic [LANES-1:0]    sym_lock;
  logic [LANES-1:0]    sym_last;
  logic [LANES-1:0]    stat_valid;
  logic [24*LANES-1:0] stat_freq;
  logic [16*LANES-1:0] stat_amp;
  logic [LANES-1:0]    stat_lock;
  logic [5*LANES-1:0]  lane_scan_out;

  // Reset synchronizers, two for each reset input
  // The other domain's copy of a reset is taken from the synchronized reset,
  // not from the pin. Each raw reset then meets one synchronizer only, and
  // the copy starts at a register, inside the crossing bound.
  sync_reset u_core_rst_core (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  sync_reset u_core_rst_fabric (
    .clk       (hclk),
    .rst_n_in  (core_rst_sync_n),
    .rst_n_out (hcore_rst_n)
  );

  sync_reset u_fabric_rst_fabric (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .rst_n_out (hrst_n)
  );

  sync_reset u_fabric_rst_core (
    .clk       (core_clk),
    .rst_n_in  (hrst_n),
    .rst_n_out (core_hrst_n)
  );

  // Clock gates
  // Each gate is also open while the core reset is asserted, so that every
  // gated register sees a clock edge during reset.
  assign out_busy = out_en | m_axis_sym_tvalid | m_axis_rpt_tvalid;

  clock_gate u_ingest_gate (
    .clk         (core_clk),
    .enable      (ingest_en | ~core_rst_sync_n),
    .test_enable (test_mode),
    .gated_clk   (ingest_clk)
  );

  clock_gate u_fft_gate (
    .clk         (core_clk),
    .enable      (fft_en | ~core_rst_sync_n),
    .test_enable (test_mode),
    .gated_clk   (fft_clk)
  );

  clock_gate u_peak_gate (
    .clk         (core_clk),
    .enable      (peak_en | ~core_rst_sync_n),
    .test_enable (test_mode),
    .gated_clk   (peak_clk)
  );

  clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (out_busy | ~core_rst_sync_n),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  // Registers and AHB slave
  desp_regs u_regs (
    .hclk        (hclk),
    .hrst_n      (hrst_n),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .irq         (irq),
    .h_cfg_live  (h_cfg_live),
    .h_cmd       (h_cmd),
    .h_req       (h_req),
    .h_addr      (h_addr),
    .h_write     (h_write),
    .h_wdata     (h_wdata),
    .h_ack       (h_ack),
    .h_rdata     (h_rdata),
    .h_error     (h_error),
    .h_core_down (h_core_down),
    .h_irq_set   (h_irq_set)
  );

  // Crossings
  assign drops = {peak_drops, symbol_drops};

  desp_cdc u_cdc (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .core_hrst_n    (core_hrst_n),
    .cfg_req        (cfg_req),
    .cfg_done       (cfg_done),
    .cfg_hyp_count  (cfg_hyp_count),
    .cfg_hyp_first  (cfg_hyp_first),
    .cfg_segments   (cfg_segments),
    .cfg_max_iter   (cfg_max_iter),
    .cfg_threshold  (cfg_threshold),
    .cfg_kp         (cfg_kp),
    .cfg_ki         (cfg_ki),
    .cfg_lock_thr   (cfg_lock_thr),
    .cmd_start      (cmd_start),
    .cmd_stop       (cmd_stop),
    .cmd_clear      (cmd_clear),
    .status         (status),
    .drops          (drops),
    .frames         (frames),
    .tbl_req        (tbl_req),
    .tbl_addr       (tbl_addr),
    .tbl_write      (tbl_write),
    .tbl_wdata      (tbl_wdata),
    .tbl_ack        (tbl_ack),
    .tbl_rdata      (tbl_rdata),
    .evt_frame_done (evt_frame_done),
    .evt_sym_drop   (evt_sym_drop),
    .evt_table_full (evt_table_full),
    .evt_framing    (framing_error),
    .hclk           (hclk),
    .hrst_n         (hrst_n),
    .hcore_rst_n    (hcore_rst_n),
    .h_cfg_live     (h_cfg_live),
    .h_cmd          (h_cmd),
    .h_req          (h_req),
    .h_addr         (h_addr),
    .h_write        (h_write),
    .h_wdata        (h_wdata),
    .h_ack          (h_ack),
    .h_rdata        (h_rdata),
    .h_error        (h_error),
    .h_core_down    (h_core_down),
    .h_irq_set      (h_irq_set)
  );

  // Sequencer
  // The first accepted beat is registered here, next to the west pins, for
  // the stop rule of an ingest that has not started.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      ingest_beat <= 1'b0;
    end else begin
      ingest_beat <= s_axis_tvalid & s_axis_tready;
    end
  end

  assign found = |fresh;

  desp_seq u_seq (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .cmd_start      (cmd_start),
    .cmd_stop       (cmd_stop),
    .cmd_clear      (cmd_clear),
    .cfg_req        (cfg_req),
    .cfg_done       (cfg_done),
    .cfg_hyp_count  (cfg_hyp_count),
    .cfg_hyp_first  (cfg_hyp_first),
    .cfg_max_iter   (cfg_max_iter),
    .ingest_open    (ingest_open),
    .ingest_beat    (ingest_beat),
    .ingest_done    (ingest_done),
    .framing_error  (framing_error),
    .fft_start      (fft_start),
    .hyp            (hyp),
    .fft_done       (fft_done),
    .detect_start   (detect_start),
    .detect_done    (detect_done),
    .report_start   (report_start),
    .report_done    (report_done),
    .found          (found),
    .fresh_clear    (fresh_clear),
    .sched_start    (sched_start),
    .sched_done     (sched_done),
    .pass_index     (pass_index),
    .clr_wr_en      (clr_wr_en),
    .clr_addr       (clr_addr),
    .table_writable (table_writable),
    .user_count     (user_count),
    .ingest_en      (ingest_en),
    .fft_en         (fft_en),
    .peak_en        (peak_en),
    .out_en         (out_en),
    .phase          (phase),
    .iteration      (iteration),
    .frame_number   (frame_number),
    .status         (status),
    .frames         (frames),
    .evt_frame_done (evt_frame_done)
  );

  // Ingest
  desp_ingest u_ingest (
    .clk           (ingest_clk),
    .rst_n         (core_rst_sync_n),
    .open          (ingest_open),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .wr_en         (ing_wr_en),
    .wr_bank       (ing_wr_bank),
    .wr_word       (ing_wr_word),
    .wr_data       (ing_wr_data),
    .done          (ingest_done),
    .framing_error (framing_error)
  );

  // Frame buffer
  desp_frame #(
    .LANES (LANES)
  ) u_frame (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .test_mode   (test_mode),
    .mode        (phase),
    .ing_wr_en   (ing_wr_en),
    .ing_wr_bank (ing_wr_bank),
    .ing_wr_word (ing_wr_word),
    .ing_wr_data (ing_wr_data),
    .fft_rd_en   (fft_rd_en),
    .fft_rd_bank (fft_rd_bank),
    .fft_rd_word (fft_rd_word),
    .fft_rd_data (fft_rd_data),
    .pass_start  (pass_start),
    .lane_active (lane_active),
    .lane_write  (lane_write),
    .lane_start  (lane_start),
    .lane_phase  (lane_phase),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .pass_done   (pass_done)
  );

  // FFT engine
  desp_fft u_fft (
    .clk         (fft_clk),
    .rst_n       (core_rst_sync_n),
    .test_mode   (test_mode),
    .start       (fft_start),
    .hyp         (hyp),
    .segments    (cfg_segments),
    .busy        (fft_busy),
    .done        (fft_done),
    .frm_rd_en   (fft_rd_en),
    .frm_rd_bank (fft_rd_bank),
    .frm_rd_word (fft_rd_word),
    .frm_rd_data (fft_rd_data),
    .acc_rd_en   (acc_rd_en),
    .acc_rd_bin  (acc_rd_bin),
    .acc_rd_data (acc_rd_data),
    .acc_wr_en   (acc_wr_en),
    .acc_wr_bin  (acc_wr_bin),
    .acc_wr_data (acc_wr_data)
  );

  // Peak detector
  desp_peak u_peak (
    .clk            (peak_clk),
    .rst_n          (core_rst_sync_n),
    .detect_start   (detect_start),
    .detect_done    (detect_done),
    .report_start   (report_start),
    .report_done    (report_done),
    .hyp            (hyp),
    .threshold      (cfg_threshold),
    .iteration      (iteration),
    .frame_number   (frame_number),
    .acc_rd_en      (acc_rd_en),
    .acc_rd_bin     (acc_rd_bin),
    .acc_rd_data    (acc_rd_data),
    .acc_wr_en      (acc_wr_en),
    .acc_wr_bin     (acc_wr_bin),
    .acc_wr_data    (acc_wr_data),
    .tbl_rd_en      (peak_rd_en),
    .tbl_wr_en      (peak_wr_en),
    .tbl_addr       (peak_addr),
    .tbl_wdata      (peak_wdata),
    .tbl_fresh      (peak_fresh),
    .tbl_rd_data    (eng_rd_data),
    .fresh          (fresh),
    .rpt_valid      (rpt_valid),
    .rpt_data       (rpt_data),
    .rpt_last       (rpt_last),
    .rpt_ready      (rpt_ready),
    .evt_table_full (evt_table_full),
    .peak_drops     (peak_drops)
  );

  // User table
  desp_users u_users (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .test_mode   (test_mode),
    .clr_wr_en   (clr_wr_en),
    .clr_addr    (clr_addr),
    .peak_rd_en  (peak_rd_en),
    .peak_wr_en  (peak_wr_en),
    .peak_addr   (peak_addr),
    .peak_wdata  (peak_wdata),
    .peak_fresh  (peak_fresh),
    .sched_rd_en (sched_rd_en),
    .sched_wr_en (sched_wr_en),
    .sched_addr  (sched_addr),
    .sched_mask  (sched_mask),
    .sched_wdata (sched_wdata),
    .eng_rd_data (eng_rd_data),
    .fresh_clear (fresh_clear),
    .fresh       (fresh),
    .user_count  (user_count),
    .writable    (table_writable),
    .tbl_req     (tbl_req),
    .tbl_addr    (tbl_addr),
    .tbl_write   (tbl_write),
    .tbl_wdata   (tbl_wdata),
    .tbl_ack     (tbl_ack),
    .tbl_rdata   (tbl_rdata)
  );

  // Scheduler
  desp_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .start            (sched_start),
    .done             (sched_done),
    .pass_index       (pass_index),
    .fresh            (fresh),
    .tbl_rd_en        (sched_rd_en),
    .tbl_wr_en        (sched_wr_en),
    .tbl_addr         (sched_addr),
    .tbl_mask         (sched_mask),
    .tbl_wdata        (sched_wdata),
    .tbl_rd_data      (eng_rd_data),
    .lane_en          (lane_en),
    .cfg_load         (cfg_load),
    .cfg_desp_valid   (cfg_desp_valid),
    .cfg_desp_phase   (cfg_desp_phase),
    .cfg_desp_freq    (cfg_desp_freq),
    .cfg_cancel_valid (cfg_cancel_valid),
    .cfg_cancel_phase (cfg_cancel_phase),
    .stat_valid       (stat_valid),
    .stat_freq        (stat_freq),
    .stat_amp         (stat_amp),
    .stat_lock        (stat_lock),
    .pass_start       (pass_start),
    .lane_active      (lane_active),
    .lane_write       (lane_write),
    .lane_start       (lane_start),
    .lane_phase       (lane_phase),
    .lane_desp        (lane_desp),
    .lane_user        (lane_user),
    .pass_done        (pass_done),
    .fifo_room        (fifo_room)
  );

  // Output ports
  desp_out #(
    .LANES (LANES)
  ) u_out (
    .clk               (out_clk),
    .rst_n             (core_rst_sync_n),
    .pass_start        (pass_start),
    .lane_desp         (lane_desp),
    .lane_user         (lane_user),
    .sym_valid         (sym_valid),
    .sym_i             (sym_i),
    .sym_q             (sym_q),
    .sym_index         (sym_index),
    .sym_lock          (sym_lock),
    .sym_last          (sym_last),
    .fifo_room         (fifo_room),
    .rpt_valid         (rpt_valid),
    .rpt_data          (rpt_data),
    .rpt_last          (rpt_last),
    .rpt_ready         (rpt_ready),
    .m_axis_sym_tdata  (m_axis_sym_tdata),
    .m_axis_sym_tvalid (m_axis_sym_tvalid),
    .m_axis_sym_tready (m_axis_sym_tready),
    .m_axis_sym_tlast  (m_axis_sym_tlast),
    .m_axis_rpt_tdata  (m_axis_rpt_tdata),
    .m_axis_rpt_tvalid (m_axis_rpt_tvalid),
    .m_axis_rpt_tready (m_axis_rpt_tready),
    .m_axis_rpt_tlast  (m_axis_rpt_tlast),
    .evt_sym_drop      (evt_sym_drop),
    .drop_count        (symbol_drops)
  );

  // Lanes
  // The lanes are written out one by one, because the layout and the lane's
  // own sign-off address them as u_lane0 to u_lane2, names that a generate
  // loop cannot give. A change of LANES needs this list changed to match.
  lanes_written : assert property (@(posedge core_clk) LANES == 3);

  // Each lane's five chains join the core chains: u_lane2, at the south end
  // of the column, takes chains 0 to 4.
  desp_lane u_lane0 (
    .core_clk         (core_clk),
    .rst_n            (core_rst_sync_n),
    .lane_en          (lane_en[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[14:10]),
    .scan_out         (lane_scan_out[4:0]),
    .cfg_load         (cfg_load),
    .cfg_desp_valid   (cfg_desp_valid[0]),
    .cfg_desp_phase   (cfg_desp_phase[12:0]),
    .cfg_desp_freq    (cfg_desp_freq[23:0]),
    .cfg_cancel_valid (cfg_cancel_valid[0]),
    .cfg_cancel_phase (cfg_cancel_phase[12:0]),
    .cfg_kp           (cfg_kp),
    .cfg_ki           (cfg_ki),
    .cfg_lock_thr     (cfg_lock_thr),
    .smp_valid        (smp_valid[0]),
    .smp_data         (smp_data[15:0]),
    .res_valid        (res_valid[0]),
    .res_data         (res_data[15:0]),
    .sym_valid        (sym_valid[0]),
    .sym_i            (sym_i[15:0]),
    .sym_q            (sym_q[15:0]),
    .sym_index        (sym_index[4:0]),
    .sym_lock         (sym_lock[0]),
    .sym_last         (sym_last[0]),
    .stat_valid       (stat_valid[0]),
    .stat_freq        (stat_freq[23:0]),
    .stat_amp         (stat_amp[15:0]),
    .stat_lock        (stat_lock[0])
  );

  desp_lane u_lane1 (
    .core_clk         (core_clk),
    .rst_n            (core_rst_sync_n),
    .lane_en          (lane_en[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[9:5]),
    .scan_out         (lane_scan_out[9:5]),
    .cfg_load         (cfg_load),
    .cfg_desp_valid   (cfg_desp_valid[1]),
    .cfg_desp_phase   (cfg_desp_phase[25:13]),
    .cfg_desp_freq    (cfg_desp_freq[47:24]),
    .cfg_cancel_valid (cfg_cancel_valid[1]),
    .cfg_cancel_phase (cfg_cancel_phase[25:13]),
    .cfg_kp           (cfg_kp),
    .cfg_ki           (cfg_ki),
    .cfg_lock_thr     (cfg_lock_thr),
    .smp_valid        (smp_valid[1]),
    .smp_data         (smp_data[31:16]),
    .res_valid        (res_valid[1]),
    .res_data         (res_data[31:16]),
    .sym_valid        (sym_valid[1]),
    .sym_i            (sym_i[31:16]),
    .sym_q            (sym_q[31:16]),
    .sym_index        (sym_index[9:5]),
    .sym_lock         (sym_lock[1]),
    .sym_last         (sym_last[1]),
    .stat_valid       (stat_valid[1]),
    .stat_freq        (stat_freq[47:24]),
    .stat_amp         (stat_amp[31:16]),
    .stat_lock        (stat_lock[1])
  );

  desp_lane u_lane2 (
    .core_clk         (core_clk),
    .rst_n            (core_rst_sync_n),
    .lane_en          (lane_en[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[4:0]),
    .scan_out         (lane_scan_out[14:10]),
    .cfg_load         (cfg_load),
    .cfg_desp_valid   (cfg_desp_valid[2]),
    .cfg_desp_phase   (cfg_desp_phase[38:26]),
    .cfg_desp_freq    (cfg_desp_freq[71:48]),
    .cfg_cancel_valid (cfg_cancel_valid[2]),
    .cfg_cancel_phase (cfg_cancel_phase[38:26]),
    .cfg_kp           (cfg_kp),
    .cfg_ki           (cfg_ki),
    .cfg_lock_thr     (cfg_lock_thr),
    .smp_valid        (smp_valid[2]),
    .smp_data         (smp_data[47:32]),
    .res_valid        (res_valid[2]),
    .res_data         (res_data[47:32]),
    .sym_valid        (sym_valid[2]),
    .sym_i            (sym_i[47:32]),
    .sym_q            (sym_q[47:32]),
    .sym_index        (sym_index[14:10]),
    .sym_lock         (sym_lock[2]),
    .sym_last         (sym_last[2]),
    .stat_valid       (stat_valid[2]),
    .stat_freq        (stat_freq[71:48]),
    .stat_amp         (stat_amp[47:32]),
    .stat_lock        (stat_lock[2])
  );

  // Scan chains are stitched in the layout
  assign scan_out = 16'd0;

endmodule
