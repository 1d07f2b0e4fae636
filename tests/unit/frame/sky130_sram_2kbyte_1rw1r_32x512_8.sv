// Behavioural frame bank macro for the unit testbenches (kit pin names)
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] mem [512];
  logic        write_pending;
  logic [8:0]  write_addr;
  logic [3:0]  write_mask;
  logic [31:0] write_data;
  logic        read_pending;
  logic [8:0]  read_addr;

  assign dout0 = 32'd0;

  // Inputs are sampled at the rising edge
  always @(posedge clk0) begin
    write_pending <= !csb0 && !web0;
    write_addr    <= addr0;
    write_mask    <= wmask0;
    write_data    <= din0;
  end

  // Read data are poisoned at the rising edge, so only a register that loads
  // at the edge after the read sees them.
  always @(posedge clk1) begin
    read_pending <= !csb1;
    read_addr    <= addr1;
    dout1        <= 32'hDEAD_BEEF;
    if (!csb0 && !web0 && !csb1 && addr0 == addr1) begin
      $error("%m: read and write of word %0d in one cycle", addr1);
    end
  end

  // Read, then write, after the falling edge
  always @(negedge clk0) begin
    if (read_pending) begin
      dout1 <= mem[read_addr];
    end
    if (write_pending) begin
      for (int part = 0; part < 4; part++) begin
        if (write_mask[part]) begin
          mem[write_addr][8*part +: 8] <= write_data[8*part +: 8];
        end
      end
    end
  end

endmodule
