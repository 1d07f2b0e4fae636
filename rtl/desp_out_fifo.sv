// First-word-fall-through FIFO whose head is the output register at the pins.
// DEPTH counts the head, so the store holds DEPTH - 1 entries. A push into an
// empty FIFO goes straight to the head register in the same cycle. An offer
// writes the free entry at the tail before the push decision is known, and
// only a push keeps it.
module desp_out_fifo #(
  parameter int WIDTH        = 49,
  parameter int DEPTH        = 16,
  parameter int POINTER_BITS = 4,
  parameter int COUNT_BITS   = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  offer,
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
  logic                    store_full;
  logic                    load;
  logic                    take_store;
  logic                    bypass;
  logic                    write_store;
  logic                    write_slot;
  logic                    pop;
  logic [WIDTH-1:0]        head_data;
  logic [POINTER_BITS-1:0] tail_next;
  logic [POINTER_BITS-1:0] head_next;
  logic [COUNT_BITS-1:0]   stored_up;
  logic [COUNT_BITS-1:0]   stored_down;
  logic [COUNT_BITS-1:0]   count_up;
  logic [COUNT_BITS-1:0]   count_down;
  logic [COUNT_BITS-1:0]   stored_held;
  logic [COUNT_BITS-1:0]   stored_loaded;
  logic [COUNT_BITS-1:0]   count_held;
  logic [COUNT_BITS-1:0]   count_popped;

  assign store_full  = (stored == COUNT_BITS'(STORE));
  assign load        = ~out_valid | out_ready;
  assign take_store  = load & ~store_empty;
  assign bypass      = load & store_empty & push;
  assign write_store = push & ~bypass;
  assign write_slot  = offer & ~store_full;
  assign pop         = out_valid & out_ready;

  // Head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= ~store_empty | push;
    end
  end

  // The head pointer never passes the last entry, and the loop reads 0 there
  // rather than the unknown value of an index past the end.
  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < STORE; entry++) begin
      if (head == POINTER_BITS'(entry)) begin
        head_data = store[entry];
      end
    end
  end

  // Only the load enable waits for out_ready
  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= store_empty ? push_data : head_data;
    end
  end

  // Store
  always_ff @(posedge clk) begin
    if (write_slot) begin
      store[tail] <= push_data;
    end
  end

  // Pointers and counts
  // The next values are formed from the registers alone, so the late push
  // and out_ready only select among them.
  assign tail_next   = (tail == POINTER_BITS'(STORE - 1)) ? '0 : tail + 1'b1;
  assign head_next   = (head == POINTER_BITS'(STORE - 1)) ? '0 : head + 1'b1;
  assign stored_up   = stored + 1'b1;
  assign stored_down = stored - 1'b1;
  assign count_up    = count + 1'b1;
  assign count_down  = count - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (write_store) begin
      tail <= tail_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
    end else if (take_store) begin
      head <= head_next;
    end
  end

  // Each next state is chosen last by load or pop, which carry out_ready,
  // from values that only push feeds. On a load the head takes one entry, or
  // the push itself when the store is empty.
  assign stored_held   = push ? stored_up : stored;
  assign stored_loaded = store_empty ? '0 : (push ? stored : stored_down);
  assign count_held    = push ? count_up : count;
  assign count_popped  = push ? count : count_down;

  // The empty flag is a register of its own, because it selects the head
  // register's input on the longest path of the FIFO.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_empty <= 1'b1;
    end else if (load) begin
      store_empty <= store_empty | (~push & (stored == COUNT_BITS'(1)));
    end else begin
      store_empty <= store_empty & ~push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
    end else begin
      stored <= load ? stored_loaded : stored_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= pop ? count_popped : count_held;
    end
  end

  // Overflow
  no_push_when_full : assert property (@(posedge clk) disable iff (!rst_n)
    push |-> offer && (count < COUNT_BITS'(DEPTH)));

endmodule
