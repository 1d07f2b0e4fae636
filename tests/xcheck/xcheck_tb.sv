// Four-state run of the top from X through both resets at minimum length
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 9.52;
  localparam real HCLK_PERIOD = 20.0;
  localparam real RESET_NS    = 120.0;

  int run_cycles = 400;

  logic        core_clk = 1'b0;
  logic        hclk     = 1'b0;
  logic        core_rst_n;
  logic        hresetn;
  logic [15:0] s_axis_tdata  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tready;
  logic [47:0] m_axis_sym_tdata;
  logic        m_axis_sym_tvalid;
  logic        m_axis_sym_tready = 1'b1;
  logic        m_axis_sym_tlast;
  logic [63:0] m_axis_rpt_tdata;
  logic        m_axis_rpt_tvalid;
  logic        m_axis_rpt_tready = 1'b1;
  logic        m_axis_rpt_tlast;
  logic        hsel   = 1'b0;
  logic [11:0] haddr  = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize  = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in   = '0;
  logic [15:0] scan_out;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  markab_desp dut (.*);

  // Misses by kind, with the first of each printed
  int misses [string];

  task automatic miss(input string kind, input string text);
    if (!misses.exists(kind)) begin
      misses[kind] = 0;
      $display("MISS %s: %s at %0t ps", kind, text, $time);
    end
    misses[kind]++;
  endtask

  // Handshake outputs low in reset
  logic in_reset = 1'b0;

  task automatic check_low(input string name, input logic value);
    if (value !== 1'b0) miss({name, " in reset"}, $sformatf("%s is %b", name, value));
  endtask

  always @(posedge core_clk) begin
    #(0.1);
    if (in_reset) begin
      check_low("s_axis_tready", s_axis_tready);
      check_low("m_axis_sym_tvalid", m_axis_sym_tvalid);
      check_low("m_axis_rpt_tvalid", m_axis_rpt_tvalid);
    end
  end

  // No control output unknown after reset, judged after both clocks' edges
  logic after_reset = 1'b0;

  task automatic check_known(input string name, input logic value);
    if ($isunknown(value)) miss({name, " after reset"}, $sformatf("%s is %b", name, value));
  endtask

  task automatic check_controls();
    check_known("s_axis_tready", s_axis_tready);
    check_known("m_axis_sym_tvalid", m_axis_sym_tvalid);
    check_known("m_axis_sym_tlast", m_axis_sym_tlast);
    check_known("m_axis_rpt_tvalid", m_axis_rpt_tvalid);
    check_known("m_axis_rpt_tlast", m_axis_rpt_tlast);
    check_known("hreadyout", hreadyout);
    check_known("hresp", hresp);
    check_known("irq", irq);
  endtask

  always @(posedge core_clk) if (after_reset) begin #(0.1); check_controls(); end
  always @(posedge hclk) if (after_reset) begin #(0.1); check_controls(); end

  // The bench never selects the slave, so from the end of reset on the bus
  // must read ready with an OKAY response at every hclk edge
  always @(posedge hclk) if (after_reset) begin
    #(0.1);
    if (hreadyout !== 1'b1) miss("hreadyout idle", $sformatf("hreadyout is %b with no transfer", hreadyout));
    if (hresp !== 1'b0) miss("hresp idle", $sformatf("hresp is %b with no transfer", hresp));
  end

  // Probe of a power-up state: +power_up_reset_wait puts the AHB slave in
  // its reset-wait state, holding an illegal transfer, when the synchronized
  // reset takes hold, as a register may power up. RTL only.
  bit power_up_reset_wait = 1'b0;

`ifndef GATES
  initial begin
    #(1.0);
    if (power_up_reset_wait) begin
      wait (dut.hrst_n === 1'b0);
      #(1.0);
      dut.u_regs.u_ahb.state   = dut.u_regs.u_ahb.ST_RESET_WAIT;
      dut.u_regs.u_ahb.legal_q = 1'b0;
      $display("PROBE: AHB slave put in its reset-wait state with an illegal transfer at %0t ps", $time);
    end
  end
`endif

  initial begin
    void'($value$plusargs("cycles=%d", run_cycles));
    power_up_reset_wait = $test$plusargs("power_up_reset_wait");
    core_rst_n = 1'b1;
    hresetn    = 1'b1;

    // The RTL's assertions are disabled by their reset, which is X until the
    // synchronizers have seen the reset, and an X does not disable them. They
    // are therefore turned on once the synchronized reset has acted.
    $assertoff(0, dut);

    // Registers start unknown, or the run proves nothing
    #(1.0);
`ifdef GATES
    if (!$isunknown(dut.\u_core_rst_core/stage1 )) begin
`else
    if (!$isunknown(dut.core_rst_sync_n)) begin
`endif
      miss("start", "the core's reset synchronizer is known at the start, so the run is not from X");
    end

    // A few cycles from X, then both resets together, falling clear of an edge
    repeat (4) @(posedge core_clk);
    #(0.7);
    core_rst_n = 1'b0;
    hresetn    = 1'b0;

    // The synchronized reset acts from the third core_clk edge on
    fork
      begin
        repeat (3) @(posedge core_clk);
        in_reset = 1'b1;
        $asserton(0, dut);
      end
      #(RESET_NS);
    join
    core_rst_n  = 1'b1;
    hresetn     = 1'b1;
    in_reset    = 1'b0;
    after_reset = 1'b1;

    repeat (run_cycles) @(posedge core_clk);
    #(1.0);
    if (misses.size() == 0) begin
      $display("XCHECK PASS: %0d core cycles after both resets of %0.0f ns", run_cycles, RESET_NS);
    end else begin
      foreach (misses[kind]) $display("MISS %s: %0d samples", kind, misses[kind]);
      $display("XCHECK FAIL: %0d kinds of miss", misses.size());
      $fatal(1, "control outputs unknown after reset, handshakes high in reset or the bus not idle");
    end
    $finish;
  end

endmodule
