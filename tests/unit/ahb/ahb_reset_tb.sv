// Unit testbench of the AHB slave's reset from every state, and of the transfer held over its end
`timescale 1ns/1ps

module ahb_reset_tb;

  localparam real HCLK_PERIOD = 20.0;
  localparam int  SPEC_RESET  = 6;
  localparam int  QUIET       = 8;
  localparam int  CORE_DELAY  = 3;
  localparam int  CMD_BUSY    = 3;
  localparam int  TIMEOUT     = 24;

  localparam logic [11:0] A_CMD        = 12'h004;
  localparam logic [11:0] A_STATUS     = 12'h008;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] A_SEARCH     = 12'h014;
  localparam logic [11:0] A_DETECT     = 12'h018;
  localparam logic [11:0] A_TABLE      = 12'h400;

  localparam logic [31:0] REG_TAG  = 32'h5A00_0000;
  localparam logic [31:0] CORE_TAG = 32'hC000_0000;

  typedef enum int {ILLEGAL, REG_READ, REG_WRITE, CMD_WRITE, CORE_READ, CORE_WRITE} kind_t;

  // Patterns of two edges: bit 1 is the first edge, and the fifth is X on both
  localparam int X_PATTERN = 4;

  logic        hclk = 1'b0;
  logic        hrst_n;
  logic        hsel   = 1'b0;
  logic [11:0] haddr  = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize  = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [9:0]  reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        cmd_busy = 1'b0;
  logic        h_req;
  logic [8:0]  h_addr;
  logic        h_write;
  logic [31:0] h_wdata;
  logic        h_ack = 1'b0;
  logic [31:0] h_rdata = '0;
  logic        h_error = 1'b0;
  logic        h_core_down = 1'b0;

  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // A single slave drives the bus's ready
  assign hready = hreadyout;

  desp_ahb dut (.*);

  // Register side: each register reads as its word address with a tag
  assign reg_rdata = REG_TAG | 32'(reg_addr);

  // Core side: a request is acknowledged after a few cycles, and the crossing
  // is reset with the fabric
  int core_wait = 0;

  always @(posedge hclk) begin
    h_ack <= 1'b0;
    if (hrst_n !== 1'b1 || h_req !== 1'b1) begin
      core_wait <= 0;
    end else if (!h_ack) begin
      if (core_wait == CORE_DELAY) begin
        h_ack   <= 1'b1;
        h_rdata <= CORE_TAG | 32'(h_addr);
        core_wait <= 0;
      end else begin
        core_wait <= core_wait + 1;
      end
    end
  end

  // Bus and access monitor
  int          edges = 0;
  int          writes;
  logic [9:0]  write_addr;
  logic [31:0] write_data;
  bit          write_busy;
  int          handshakes;
  logic [8:0]  core_addr;
  logic        core_write;
  logic [31:0] core_wdata;
  bit          data_phase;
  int          taken_at;
  int          done_at;
  logic        done_resp;
  logic [31:0] done_rdata;
  bit          error_first;
  logic        last_ready;
  logic        last_resp;

  task automatic clear_monitor();
    writes      = 0;
    write_busy  = 1'b0;
    handshakes  = 0;
    data_phase  = 1'b0;
    taken_at    = -1;
    done_at     = -1;
    done_resp   = 1'bx;
    done_rdata  = 'x;
    error_first = 1'b0;
  endtask

  always @(posedge hclk) begin
    edges++;
    if (reg_write === 1'b1) begin
      writes++;
      write_addr = reg_addr;
      write_data = reg_wdata;
      if (cmd_busy && reg_addr == A_CMD[11:2]) write_busy = 1'b1;
    end
    if (h_req === 1'b1 && h_ack === 1'b1) begin
      handshakes++;
      core_addr  = h_addr;
      core_write = h_write;
      core_wdata = h_wdata;
    end
    if (data_phase && hreadyout === 1'b1) begin
      data_phase  = 1'b0;
      done_at     = edges;
      done_resp   = hresp;
      done_rdata  = hrdata;
      error_first = last_resp === 1'b1 && last_ready === 1'b0;
    end
    if (hsel && htrans[1] && hready === 1'b1 && hreadyout === 1'b1) begin
      data_phase = 1'b1;
      taken_at   = edges;
    end
    last_ready = hreadyout;
    last_resp  = hresp;
  end

  // Misses by group, the first few printed in full
  int    misses = 0;
  int    group_cases;
  int    group_misses;
  bit    case_missed;
  string case_name;

  // The first miss of the first few cases in a group is printed
  task automatic miss(input string text);
    misses++;
    if (case_missed) return;
    case_missed = 1'b1;
    group_misses++;
    if (group_misses <= 4) begin
      $display("MISS %s: %s at %0t", case_name, text, $time);
    end
  endtask

  task automatic open_group();
    group_cases  = 0;
    group_misses = 0;
  endtask

  task automatic open_case(input string name);
    group_cases++;
    case_missed = 1'b0;
    case_name   = name;
  endtask

  task automatic close_group(input string name);
    if (group_misses == 0) $display("pass  %s: %0d cases", name, group_cases);
    else $display("FAIL  %s: %0d of %0d cases", name, group_misses, group_cases);
  endtask

  // Transfers of each kind
  function automatic logic [11:0] kind_addr(kind_t kind);
    case (kind)
      ILLEGAL:   return A_DETECT;
      REG_READ:  return A_IRQ_ENABLE;
      REG_WRITE: return A_SEARCH;
      CMD_WRITE: return A_CMD;
      CORE_READ: return A_STATUS;
      default:   return A_TABLE + 12'h004;
    endcase
  endfunction

  function automatic logic [9:0] kind_word(kind_t kind);
    return 10'(kind_addr(kind) >> 2);
  endfunction

  function automatic logic kind_write(kind_t kind);
    return kind inside {ILLEGAL, REG_WRITE, CMD_WRITE, CORE_WRITE};
  endfunction

  function automatic logic [31:0] kind_data(kind_t kind);
    return 32'h0000_1230 + 32'(kind);
  endfunction

  // The illegal transfer is a halfword write, which must never reach a register
  task automatic drive_address(kind_t kind);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = kind_addr(kind);
    hwrite = kind_write(kind);
    hsize  = kind == ILLEGAL ? 3'd1 : 3'd2;
  endtask

  task automatic drive_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = '0;
    hwrite = 1'b0;
    hsize  = 3'd2;
  endtask

  // Inputs change at the falling edge, so the bench takes one rising edge and
  // returns half a period later with the registers settled
  task automatic tick();
    @(posedge hclk);
    @(negedge hclk);
  endtask

  function automatic logic pattern_bit(int pattern, int index);
    return pattern == X_PATTERN ? 1'bx : pattern[index];
  endfunction

  function automatic string pattern_name(int pattern);
    return pattern == X_PATTERN ? "xx" : $sformatf("%b", pattern[1:0]);
  endfunction

  // Idle slave: with clear set, the held transfer must be cleared too
  task automatic check_idle(input string when, input bit clear);
    logic [3:0] state;
    state = {dut.state};
    if (state !== 4'd0 || hreadyout !== 1'b1 || hresp !== 1'b0 || h_req !== 1'b0 || reg_write !== 1'b0)
      miss($sformatf("%s: state %0d, hreadyout %b, hresp %b, h_req %b, reg_write %b",
                     when, state, hreadyout, hresp, h_req, reg_write));
    if (clear && {dut.addr_q, dut.write_q, dut.legal_q, dut.core_q, dut.cmd_q} !== '0)
      miss($sformatf("%s: held transfer not cleared (addr_q %h, write_q %b, legal_q %b, core_q %b, cmd_q %b)",
                     when, dut.addr_q, dut.write_q, dut.legal_q, dut.core_q, dut.cmd_q));
  endtask

  task automatic check_no_access(input string when);
    if (writes != 0) miss($sformatf("%s: %0d register writes, the last to %h", when, writes, write_addr));
    if (handshakes != 0) miss($sformatf("%s: %0d core requests, the last to %h", when, handshakes, core_addr));
  endtask

  bit four_state;
  int case_index = 0;

  // Reset from a deposited state. Transfers at two reset edges first set the
  // record of starts that revision B keeps (to the pattern, or X), because
  // the released file has no such register for the bench to name. Then the
  // state, the held transfer and the outputs are deposited, and the minimum
  // sequence follows with two edges of idle bus, hrst_n as the pattern says,
  // and length edges of reset.
  task automatic from_state(int code, kind_t kind, int record, int lead_in, int length);
    logic [2:0] noise;

    case_index++;
    open_case($sformatf("state %0d, held %s, record %s, hrst_n %s ahead, reset of %0d",
                        code, kind.name(), pattern_name(record), pattern_name(lead_in), length));
    cmd_busy = case_index[0];

    for (int index = 1; index >= 0; index--) begin
      hrst_n = record == X_PATTERN ? 1'bx : 1'b0;
      {dut.hreadyout} = 1'b1;
      if (record == X_PATTERN || record[index]) drive_address(kind);
      else drive_idle();
      tick();
    end
    drive_idle();

    noise = 3'(case_index * 5);
    {dut.state}   = 4'(code);
    dut.addr_q    = kind_word(kind);
    dut.write_q   = kind_write(kind);
    dut.legal_q   = kind != ILLEGAL;
    dut.core_q    = kind inside {CORE_READ, CORE_WRITE};
    dut.cmd_q     = kind == CMD_WRITE;
    if (four_state) begin
      {dut.hreadyout} = 1'bx;
      {dut.hresp}     = 1'bx;
      {dut.h_req}     = 1'bx;
    end else begin
      {dut.hreadyout} = noise[0];
      {dut.hresp}     = noise[1];
      {dut.h_req}     = noise[2];
    end
    clear_monitor();

    for (int index = 1; index >= 0; index--) begin
      hrst_n = pattern_bit(lead_in, index);
      tick();
    end

    for (int edge_count = 1; edge_count <= length; edge_count++) begin
      hrst_n = 1'b0;
      tick();
      check_idle($sformatf("after reset edge %0d", edge_count), 1'b1);
    end

    clear_monitor();
    hrst_n = 1'b1;
    for (int cycle = 1; cycle <= QUIET; cycle++) begin
      tick();
      check_idle($sformatf("cycle %0d after reset", cycle), 1'b1);
    end
    check_no_access("after reset");
    if (done_at >= 0) miss("a transfer completed with none on the bus");
  endtask

  // Transfer taken at a reset edge, before_end edges before its last one.
  // The slave must hold one taken at the last three edges and carry it out
  // after the reset, and drop any earlier one with no access.
  task automatic across_reset(kind_t kind, int length, int before_end);
    bit held;
    int taken_edge;
    int last_reset;
    int busy_left;

    held = before_end <= 2;
    taken_edge = length - before_end;
    open_case($sformatf("%s taken at reset edge %0d of %0d", kind.name(), taken_edge, length));

    drive_idle();
    hrst_n = 1'b1;
    cmd_busy = 1'b0;
    tick();
    tick();
    clear_monitor();
    if (kind == CMD_WRITE) cmd_busy = 1'b1;

    for (int edge_count = 1; edge_count <= length; edge_count++) begin
      hrst_n = 1'b0;
      if (edge_count == taken_edge) drive_address(kind);
      tick();
      if (edge_count == taken_edge) begin
        if (taken_at != edges) miss("transfer not taken");
        drive_idle();
        hwdata = kind_data(kind);
      end
      if (!held && edge_count >= taken_edge + 3) check_idle($sformatf("after reset edge %0d", edge_count), 1'b1);
    end
    last_reset = edges;

    hrst_n = 1'b1;
    busy_left = CMD_BUSY;
    for (int cycle = 1; cycle <= TIMEOUT && (data_phase || cycle <= 2); cycle++) begin
      if (busy_left > 0) busy_left--;
      else cmd_busy = 1'b0;
      tick();
    end
    cmd_busy = 1'b0;

    if (done_at < 0) begin
      miss($sformatf("transfer not completed %0d cycles after reset", TIMEOUT));
    end else if (!held) begin
      if (done_at > last_reset + 1) miss($sformatf("dropped transfer completed %0d edges after reset", done_at - last_reset));
      if (done_resp !== 1'b0) miss($sformatf("dropped transfer answered with hresp %b", done_resp));
      check_no_access("dropped transfer");
    end else begin
      if (done_at < last_reset + 2) miss("held transfer completed before the reset ended");
      case (kind)
        ILLEGAL: begin
          if (done_resp !== 1'b1 || !error_first) miss($sformatf("no two-cycle ERROR (hresp %b)", done_resp));
          check_no_access("illegal transfer");
        end
        REG_READ, CORE_READ: begin
          logic [31:0] expected;
          expected = kind == REG_READ ? REG_TAG | 32'(kind_word(kind)) : CORE_TAG | 32'(kind_word(kind));
          if (done_resp !== 1'b0) miss($sformatf("read answered with hresp %b", done_resp));
          if (done_rdata !== expected) miss($sformatf("read returned %h for %h", done_rdata, expected));
          if (writes != 0) miss($sformatf("read made %0d register writes", writes));
          if (handshakes != int'(kind == CORE_READ))
            miss($sformatf("read made %0d core requests", handshakes));
          else if (kind == CORE_READ && (core_addr !== 9'(kind_word(kind)) || core_write !== 1'b0))
            miss($sformatf("core request to %h with h_write %b", core_addr, core_write));
        end
        REG_WRITE, CMD_WRITE: begin
          if (done_resp !== 1'b0) miss($sformatf("write answered with hresp %b", done_resp));
          if (writes != 1 || write_addr !== kind_word(kind) || write_data !== kind_data(kind))
            miss($sformatf("%0d register writes, the last %h to %h", writes, write_data, write_addr));
          if (write_busy) miss("command written while the queue was busy");
          if (handshakes != 0) miss($sformatf("write made %0d core requests", handshakes));
        end
        CORE_WRITE: begin
          if (done_resp !== 1'b0) miss($sformatf("write answered with hresp %b", done_resp));
          if (handshakes != 1 || core_addr !== 9'(kind_word(kind)) || core_write !== 1'b1 || core_wdata !== kind_data(kind))
            miss($sformatf("%0d core requests, the last %h to %h with h_write %b",
                           handshakes, core_wdata, core_addr, core_write));
          if (writes != 0) miss($sformatf("write made %0d register writes", writes));
        end
      endcase
    end

    // The slave is idle again, and stays so on an idle bus
    clear_monitor();
    for (int cycle = 1; cycle <= QUIET; cycle++) begin
      tick();
      check_idle($sformatf("cycle %0d after the transfer", cycle), !held);
    end
    check_no_access("after the transfer");
  endtask

  // Transfer taken in normal operation one or two edges before a short reset.
  // The sequence of record has an idle bus there, but the slave records only
  // starts at reset edges, so such a transfer must not be held and repeated.
  task automatic before_reset(kind_t kind, int length, int ahead);
    open_case($sformatf("%s taken %0d edges before a reset of %0d", kind.name(), ahead, length));

    drive_idle();
    hrst_n = 1'b1;
    cmd_busy = 1'b0;
    tick();
    tick();
    clear_monitor();

    for (int edge_count = ahead; edge_count >= 1; edge_count--) begin
      if (edge_count == ahead) drive_address(kind);
      tick();
      if (edge_count == ahead) begin
        if (taken_at != edges) miss("transfer not taken");
        drive_idle();
        hwdata = kind_data(kind);
      end
    end

    for (int edge_count = 1; edge_count <= length; edge_count++) begin
      hrst_n = 1'b0;
      tick();
      check_idle($sformatf("after reset edge %0d", edge_count), 1'b1);
    end

    writes = 0;
    handshakes = 0;
    hrst_n = 1'b1;
    for (int cycle = 1; cycle <= QUIET; cycle++) begin
      tick();
      check_idle($sformatf("cycle %0d after reset", cycle), 1'b1);
    end
    check_no_access("after reset");
    if (data_phase) miss("transfer never completed");
  endtask

  // Reset lengths in edges of hrst_n low: 3 and 6 follow from the minimum and
  // the specified hresetn, 4 and 7 are the same with a late first stage
  int state_lengths[2]   = '{1, SPEC_RESET};
  int held_lengths[6]    = '{1, 2, 3, 4, SPEC_RESET, SPEC_RESET + 1};
  int dropped_lengths[3] = '{4, SPEC_RESET, SPEC_RESET + 1};

  initial begin
    int records;
    int lead_patterns;

    $timeformat(-9, 0, " ns", 0);
    four_state = $test$plusargs("four_state");
    records = four_state ? 5 : 4;
    lead_patterns = four_state ? 5 : 4;
    hrst_n = 1'bx;
    clear_monitor();
    @(negedge hclk);

    // Power-up: nothing deposited, every register as the simulator starts it
    open_group();
    open_case("power-up");
    tick();
    tick();
    hrst_n = 1'b0;
    tick();
    check_idle("after reset edge 1", 1'b1);
    clear_monitor();
    hrst_n = 1'b1;
    for (int cycle = 1; cycle <= QUIET; cycle++) begin
      tick();
      check_idle($sformatf("cycle %0d after reset", cycle), 1'b1);
    end
    check_no_access("after reset");
    close_group(four_state ? "power-up from X, minimum reset" : "power-up, minimum reset");

    foreach (state_lengths[index]) begin
      open_group();
      for (int code = 0; code < 16; code++)
        for (int kind = ILLEGAL; kind <= CORE_WRITE; kind++)
          for (int record = 0; record < records; record++)
            for (int lead_in = 0; lead_in < lead_patterns; lead_in++)
              from_state(code, kind_t'(kind), record, lead_in, state_lengths[index]);
      close_group(state_lengths[index] == 1 ? "every state, minimum reset" : "every state, 120 ns reset");
    end

    // B1 has the minimum hresetn and a late first stage, so hrst_n is low at
    // E1, E2 and E3 after hresetn rises (reset edges 2 to 4 of 4), and the
    // transfer is taken at E1. The 120 ns reset has E1 at edge 5 of 7.
    open_group();
    for (int kind = ILLEGAL; kind <= CORE_WRITE; kind++) begin
      across_reset(kind_t'(kind), 4, 2);
      across_reset(kind_t'(kind), SPEC_RESET + 1, 2);
    end
    close_group("B1, transfer at E1 of a reset that ends at E3");

    open_group();
    foreach (held_lengths[index])
      for (int kind = ILLEGAL; kind <= CORE_WRITE; kind++)
        for (int before_end = 0; before_end <= 2 && before_end < held_lengths[index]; before_end++)
          across_reset(kind_t'(kind), held_lengths[index], before_end);
    close_group("transfer at one of the last three reset edges, carried out");

    open_group();
    foreach (dropped_lengths[index])
      for (int kind = ILLEGAL; kind <= CORE_WRITE; kind++)
        for (int before_end = 3; before_end < dropped_lengths[index]; before_end++)
          across_reset(kind_t'(kind), dropped_lengths[index], before_end);
    close_group("transfer four or more reset edges before the end, dropped");

    open_group();
    for (int length = 1; length <= 3; length++)
      for (int kind = ILLEGAL; kind <= CORE_WRITE; kind++)
        for (int ahead = 1; ahead <= 2; ahead++)
          before_reset(kind_t'(kind), length, ahead);
    close_group("transfer just before the reset, not repeated");

    if (misses == 0) begin
      $display("ahb_reset_tb PASS");
      $finish;
    end else begin
      $display("ahb_reset_tb FAIL: %0d misses", misses);
      $fatal(1, "ahb_reset_tb: %0d misses", misses);
    end
  end

endmodule
