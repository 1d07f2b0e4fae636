// Symbol store of 33 entries of 96 bits in flip-flops, with a map from symbol
// to entry for the cancel user and one for the despread user. Despread symbol
// j >= 1 takes the entry of cancel symbol (k0 + j) mod 32, which has been
// replayed by then, and symbol 0 takes the free entry. Cancel symbol k0
// straddles the pass start, so its entry is kept and becomes the next free one.
module desp_lane_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        swap,
  input  logic [4:0]  first_symbol,
  input  logic        wr_en,
  input  logic [4:0]  wr_symbol,
  input  logic [95:0] wr_data,
  input  logic        rd_en,
  input  logic [4:0]  rd_symbol,
  output logic [95:0] rd_data
);

  localparam int ENTRIES = 33;

  logic [95:0] entry [ENTRIES];
  logic [5:0]  cancel_map [32];
  logic [5:0]  despread_map [32];
  logic [5:0]  free_entry;

  // Write address
  logic [4:0]  reuse_symbol;
  logic [5:0]  wr_target;

  assign reuse_symbol = first_symbol + wr_symbol;
  assign wr_target    = (wr_symbol == 5'd0) ? free_entry : cancel_map[reuse_symbol];

  // Maps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 32; i++) begin
        cancel_map[i]   <= 6'(i);
        despread_map[i] <= 6'(i);
      end
      free_entry <= 6'd32;
    end else if (swap) begin
      for (int i = 0; i < 32; i++) begin
        cancel_map[i] <= despread_map[i];
      end
    end else if (wr_en) begin
      despread_map[wr_symbol] <= wr_target;
      if (wr_symbol == 5'd0) begin
        free_entry <= cancel_map[first_symbol];
      end
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (wr_en && wr_target == 6'(e)) begin
        entry[e] <= wr_data;
      end
    end
  end

  // Read, two cycles after the request
  logic [5:0] rd_entry;

  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_entry <= cancel_map[rd_symbol];
    end
  end

  // Entry numbers above 32 never occur, and read as 0 so that every tool agrees
  always_ff @(posedge clk) begin
    if (rd_entry < 6'(ENTRIES)) begin
      rd_data <= entry[rd_entry];
    end else begin
      rd_data <= '0;
    end
  end

endmodule
