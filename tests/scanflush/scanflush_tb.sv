// Scan shift of a placed netlist: a pattern of its own through every chain,
// entered from functional mode
`timescale 1ns/1ps

module scanflush_tb;

`ifdef LEVEL_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 5;
`endif
  localparam real PERIOD = 20.0;
  localparam int  PATTERN_BITS = 64;
  localparam int  FUNC_CYCLES = 8;

  logic              clock = 1'b0;
  logic              scan_en = 1'b0;
  logic              test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clock = ~clock;

  // Functional inputs are held at 0, resets asserted
`ifdef LEVEL_TOP
  markab_desp dut (
    .core_clk (clock), .core_rst_n (1'b0), .hclk (clock), .hresetn (1'b0),
    .s_axis_tdata ('0), .s_axis_tvalid (1'b0), .s_axis_tready (), .s_axis_tlast (1'b0),
    .m_axis_sym_tdata (), .m_axis_sym_tvalid (), .m_axis_sym_tready (1'b0), .m_axis_sym_tlast (),
    .m_axis_rpt_tdata (), .m_axis_rpt_tvalid (), .m_axis_rpt_tready (1'b0), .m_axis_rpt_tlast (),
    .hsel (1'b0), .haddr ('0), .htrans ('0), .hwrite (1'b0), .hsize ('0), .hwdata ('0),
    .hready (1'b1), .hreadyout (), .hresp (), .hrdata (), .irq (),
    .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in), .scan_out (scan_out)
  );
`else
  desp_lane dut (
    .core_clk (clock), .rst_n (1'b0), .lane_en (1'b0),
    .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in), .scan_out (scan_out),
    .cfg_load (1'b0), .cfg_desp_valid (1'b0), .cfg_desp_phase ('0), .cfg_desp_freq ('0),
    .cfg_cancel_valid (1'b0), .cfg_cancel_phase ('0), .cfg_kp ('0), .cfg_ki ('0),
    .cfg_lock_thr ('0), .smp_valid (1'b0), .smp_data ('0),
    .res_valid (), .res_data (), .sym_valid (), .sym_i (), .sym_q (), .sym_index (),
    .sym_lock (), .sym_last (), .stat_valid (), .stat_freq (), .stat_amp (), .stat_lock ()
  );
`endif

  // Chain lengths from the flow's chain record, one plusarg a chain
  int lengths [CHAINS];
  int longest = 0;

  // Pattern of chain c: a marker, the chain's number, then 0011 repeated.
  // The marker and the number keep a chain that is one flop off, or fed by
  // another chain, from matching.
  function automatic logic pattern(input int chain, input int position);
    logic [11:0] head;
    head = {4'b1110, 6'(chain), 2'b01};
    if (position < 0) return 1'bx;
    if (position < 12) return head[11 - position];
    if (position < PATTERN_BITS) return ((position - 12) % 4) >= 2;
    return 1'b0;
  endfunction

  int errors [CHAINS];
  int failed = 0;
  int late_enable = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $fatal(1, "no +length%0d", chain);
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
      errors[chain] = 0;
    end

    // A fault for the check itself: scan_en one edge late, so that every
    // chain loses the bit of its first shift edge
    void'($value$plusargs("late_enable=%d", late_enable));

    // Functional mode first, so that the first shift edge follows a mode
    // change as on a tester. A lane that registered scan_en would lose the
    // bit of that edge.
    repeat (FUNC_CYCLES) @(negedge clock);

    // Bits go in after the falling edge, and come out after the rising one
    for (int cycle = 0; cycle < longest + PATTERN_BITS + 4; cycle++) begin
      @(negedge clock);
      test_mode = 1'b1;
      scan_en = (cycle >= late_enable);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
        // Before edge cycle + 1, the last flop holds the bit that went in
        // at cycle - length
        if (cycle >= lengths[chain] && cycle < lengths[chain] + PATTERN_BITS) begin
          if (scan_out[chain] !== pattern(chain, cycle - lengths[chain])) begin
            if (cycle == lengths[chain]) begin
              $display("MISS chain %0d: the bit of the first shift edge reads %b, expected %b",
                       chain, scan_out[chain], pattern(chain, 0));
            end
            if (errors[chain] == 0) begin
              $display("MISS chain %0d: bit %0d of the pattern reads %b, expected %b",
                       chain, cycle - lengths[chain], scan_out[chain],
                       pattern(chain, cycle - lengths[chain]));
            end
            errors[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        failed++;
        $display("MISS chain %0d: %0d of %0d bits wrong after %0d shifts", chain, errors[chain],
                 PATTERN_BITS, lengths[chain]);
      end else begin
        $display("chain %0d: %0d bits after exactly %0d shifts, the first from the first shift edge",
                 chain, PATTERN_BITS, lengths[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCANFLUSH PASS: %0d chains", CHAINS);
    end else begin
      $display("SCANFLUSH FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan chains do not shift as recorded");
    end
    $finish;
  end

endmodule
