// East output ports. The lanes' symbol registers are merged into one 48-bit
// symbol with the lane and user index added, and queued in a 16-entry FIFO
// whose head is the output register, so that a symbol reaches the port in the
// cycle after the lane offers it. Each lane that still owes its last symbol
// holds one entry in reserve, and any other symbol that would take a reserved
// entry is dropped and counted. Reports queue in an 8-entry FIFO of their own.
module desp_out #(
  parameter int LANES = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pass_start,
  input  logic [LANES-1:0]   lane_desp,
  input  logic [7*LANES-1:0] lane_user,
  input  logic [LANES-1:0]   sym_valid,
  input  logic [16*LANES-1:0] sym_i,
  input  logic [16*LANES-1:0] sym_q,
  input  logic [5*LANES-1:0] sym_index,
  input  logic [LANES-1:0]   sym_lock,
  input  logic [LANES-1:0]   sym_last,
  output logic               fifo_room,
  input  logic               rpt_valid,
  input  logic [63:0]        rpt_data,
  input  logic               rpt_last,
  output logic               rpt_ready,
  output logic [47:0]        m_axis_sym_tdata,
  output logic               m_axis_sym_tvalid,
  input  logic               m_axis_sym_tready,
  output logic               m_axis_sym_tlast,
  output logic [63:0]        m_axis_rpt_tdata,
  output logic               m_axis_rpt_tvalid,
  input  logic               m_axis_rpt_tready,
  output logic               m_axis_rpt_tlast,
  output logic               evt_sym_drop,
  output logic [15:0]        drop_count
);

  localparam int SYMBOL_DEPTH = 16;
  localparam int REPORT_DEPTH = 8;

  logic [6:0]       user [LANES];
  logic [3:0]       owed;
  logic [3:0]       desp_count;
  logic [4:0]       symbol_count;
  logic [4:0]       symbol_free;
  logic [47:0]      merged;
  logic             merged_last;
  logic             offered;
  logic             room_last;
  logic             room_plain;
  logic [LANES-1:0] lane_accept;
  logic             accept;
  logic             drop;
  logic [3:0]       report_count;

  // Pass set-up
  for (genvar k = 0; k < LANES; k++) begin : g_user
    always_ff @(posedge clk) begin
      if (pass_start) begin
        user[k] <= lane_user[7*k +: 7];
      end
    end
  end

  // Last symbols still owed
  // Only lanes with a despread user send symbols, and each sends exactly one
  // last symbol in a pass, so a count set at pass start is enough.
  always_comb begin
    desp_count = 4'd0;
    for (int k = 0; k < LANES; k++) begin
      desp_count = desp_count + {3'd0, lane_desp[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 4'd0;
    end else if (pass_start) begin
      owed <= desp_count;
    end else if (|(sym_valid & sym_last)) begin
      owed <= owed - 4'd1;
    end
  end

  // Merge
  // At most one lane offers a symbol in a cycle, so an OR of the selected
  // lanes is the merge.
  always_comb begin
    merged      = 48'd0;
    merged_last = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      merged = merged | ({3'(k), sym_lock[k], user[k], sym_index[5*k +: 5], sym_q[16*k +: 16], sym_i[16*k +: 16]} & {48{sym_valid[k]}});
      merged_last = merged_last | (sym_last[k] & sym_valid[k]);
    end
  end

  assign offered = |sym_valid;

  // Reserve rule
  // Both room tests come from registers, so each lane's offer only picks one.
  assign symbol_free = 5'(SYMBOL_DEPTH) - symbol_count;
  assign room_last   = (symbol_free != 5'd0);
  assign room_plain  = (symbol_free > {1'b0, owed});
  assign lane_accept = sym_valid & ((sym_last & {LANES{room_last}}) | (~sym_last & {LANES{room_plain}}));
  assign accept      = |lane_accept;
  assign drop        = offered & ~accept;

  desp_out_fifo #(
    .WIDTH        (49),
    .DEPTH        (SYMBOL_DEPTH),
    .POINTER_BITS (4),
    .COUNT_BITS   (5)
  ) u_symbol_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .offer     (offered),
    .push      (accept),
    .push_data ({merged_last, merged}),
    .out_valid (m_axis_sym_tvalid),
    .out_data  ({m_axis_sym_tlast, m_axis_sym_tdata}),
    .out_ready (m_axis_sym_tready),
    .count     (symbol_count)
  );

  assign fifo_room = (symbol_free >= 5'(LANES));

  // Drops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_sym_drop <= 1'b0;
    end else begin
      evt_sym_drop <= drop;
    end
  end

  // The count follows the registered event, one cycle after the drop, to keep
  // its carry chain off the merge path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else if (evt_sym_drop & ~(&drop_count)) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // Reports
  assign rpt_ready = (report_count != 4'(REPORT_DEPTH));

  desp_out_fifo #(
    .WIDTH        (65),
    .DEPTH        (REPORT_DEPTH),
    .POINTER_BITS (3),
    .COUNT_BITS   (4)
  ) u_report_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .offer     (rpt_valid & rpt_ready),
    .push      (rpt_valid & rpt_ready),
    .push_data ({rpt_last, rpt_data}),
    .out_valid (m_axis_rpt_tvalid),
    .out_data  ({m_axis_rpt_tlast, m_axis_rpt_tdata}),
    .out_ready (m_axis_rpt_tready),
    .count     (report_count)
  );

  // Schedule rule 3 and the reserve
  one_symbol_a_cycle : assert property (@(posedge clk) disable iff (!rst_n)
    (sym_valid & (sym_valid - 1'b1)) == '0);
  last_never_dropped : assert property (@(posedge clk) disable iff (!rst_n)
    !(drop & merged_last));

endmodule
