// First-word-fall-through FIFO whose head is the output register at the pins.
// DEPTH counts the head, so the store holds DEPTH - 1 entries. A push into an
// empty FIFO goes straight to the head register in the same cycle.
module desp_out_fifo #(
  parameter int WIDTH        = 49,
  parameter int DEPTH        = 16,
  parameter int POINTER_BITS = 4,
  parameter int COUNT_BITS   = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  output logic                  out_valid,
  output logic [WIDTH-1:0]      out_data,
  input  logic                  out_ready,
  output logic [COUNT_BITS-1:0] count
);

  localparam int STORE = DEPTH - 1;

  logic [WIDTH-1:0]        store [STORE];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [COUNT_BITS-1:0]   stored;
  logic                    store_empty;
  logic                    load;
  logic                    take_store;
  logic                    bypass;
  logic                    write_store;
  logic                    pop;

  assign store_empty = (stored == '0);
  assign load        = ~out_valid | out_ready;
  assign take_store  = load & ~store_empty;
  assign bypass      = load & store_empty & push;
  assign write_store = push & ~bypass;
  assign pop         = out_valid & out_ready;

  // Head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= ~store_empty | push;
    end
  end

  always_ff @(posedge clk) begin
    if (take_store) begin
      out_data <= store[head];
    end else if (bypass) begin
      out_data <= push_data;
    end
  end

  // Store
  always_ff @(posedge clk) begin
    if (write_store) begin
      store[tail] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (write_store) begin
      tail <= (tail == POINTER_BITS'(STORE - 1)) ? '0 : tail + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
    end else if (take_store) begin
      head <= (head == POINTER_BITS'(STORE - 1)) ? '0 : head + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
    end else if (write_store & ~take_store) begin
      stored <= stored + 1'b1;
    end else if (take_store & ~write_store) begin
      stored <= stored - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push & ~pop) begin
      count <= count + 1'b1;
    end else if (pop & ~push) begin
      count <= count - 1'b1;
    end
  end

  // Overflow
  no_push_when_full : assert property (@(posedge clk) disable iff (!rst_n)
    push |-> (count < COUNT_BITS'(DEPTH)) || pop);

endmodule
