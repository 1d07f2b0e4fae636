// One frame bank with its read address and write crossbar registers
module desp_frame_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        search,
  input  logic        search_en,
  input  logic [8:0]  search_addr,
  input  logic        read_en_next,
  input  logic [8:0]  read_addr_next,
  input  logic        write_en_next,
  input  logic [8:0]  write_addr_next,
  input  logic [3:0]  write_mask_next,
  input  logic [31:0] write_data_next,
  output logic [31:0] rd_data
);

  logic        read_en;
  logic [8:0]  read_addr;
  logic        write_en;
  logic [8:0]  write_addr;
  logic [3:0]  write_mask;
  logic [31:0] write_data;
  logic        port_rd_en;
  logic [8:0]  port_rd_addr;

  // Bank register for lane reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_en <= 1'b0;
    end else begin
      read_en <= read_en_next;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= read_addr_next;
  end

  // Write crossbar register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= write_en_next;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= write_addr_next;
    write_mask <= write_mask_next;
    write_data <= write_data_next;
  end

  // Search reads go straight to the macro from the engine's own request
  // register, so that its data come back two cycles after the request.
  assign port_rd_en   = search ? search_en : read_en;
  assign port_rd_addr = search ? search_addr : read_addr;

  sram_512x32 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (write_en),
    .wr_addr   (write_addr),
    .wr_mask   (write_mask),
    .wr_data   (write_data),
    .rd_en     (port_rd_en),
    .rd_addr   (port_rd_addr),
    .rd_data   (rd_data)
  );

  // Same-word access
  same_word_read_write : assert property (@(posedge clk) disable iff (!rst_n)
    !(port_rd_en & write_en & (port_rd_addr == write_addr)));

endmodule
