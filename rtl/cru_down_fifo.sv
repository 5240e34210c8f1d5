// Flop FIFO behind a show-ahead head register, which counts as one of its
// DEPTH entries. A word pushed while the head register is empty goes straight
// into it and is visible at the next cycle. Otherwise a push goes into the
// store, whose write side never waits for the pop, because the pop comes late
// in the cycle.
module cru_down_fifo
  import cru_pkg::*;
#(
  parameter int DEPTH = DOWN_DEPTH
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        push,
  input  logic [63:0] push_word,
  input  logic        push_sop,
  input  logic        push_err,

  output logic        head_valid,
  output logic [63:0] head_word,
  output logic        head_sop,
  output logic        head_err,
  input  logic        pop,

  output logic [5:0]  used
);

  localparam int STORE = DEPTH - 1;

  // Pointers are one-hot rings, so the read is an AND-OR and the write needs
  // no decoder. Each ring steps a cycle after its read or write, from a
  // register, so that the late pop and the widely loaded push drive a few
  // flops instead of every slot, and the slot in use looks one place ahead
  // while that step is due. The step registers are kept in four copies,
  // each for a quarter of the ring.
  localparam int DUE_COPIES = (STORE < 4) ? STORE : 4;
  localparam int DUE_SPAN = (STORE + DUE_COPIES - 1) / DUE_COPIES;

  logic [STORE-1:0][65:0] store;
  logic [STORE-1:0] write_ring;
  logic [DUE_COPIES-1:0] write_due;
  logic [STORE-1:0] write_slot;
  logic [STORE-1:0] read_ring;
  logic [DUE_COPIES-1:0] read_due;
  logic [STORE-1:0] read_slot;
  logic [5:0] stored;
  logic store_filled;
  logic [65:0] store_head;

  logic fill;
  logic store_write;
  logic store_read;
  logic [1:0] head_load;
  logic [65:0] head_next;

  // The next head is chosen before the pop is known, so the pop only enables
  // the head register. The store is empty whenever the head is, and a word
  // written and taken in the same cycle comes from the push. The two halves
  // of the head register are enabled from their own copies of the store
  // flag, so that the late pop drives two small trees.
  logic [1:0] half_filled;

  assign fill = !head_valid && push;
  assign store_write = head_valid && push;
  assign store_read = head_valid && pop && (store_filled || push);
  assign head_next = store_filled ? store_head : {push_err, push_sop, push_word};

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      head_load[half] = fill || (head_valid && pop && (half_filled[half] || push));
    end
  end

  // The count is prepared both ways before the pop is known
  logic [5:0] stored_if_read;
  logic [5:0] stored_if_kept;
  logic filled_if_read;
  logic filled_if_kept;

  assign stored_if_read = store_write ? stored : stored - 6'd1;
  assign stored_if_kept = store_write ? stored + 6'd1 : stored;
  assign filled_if_read = (stored_if_read != 6'd0);
  assign filled_if_kept = (stored_if_kept != 6'd0);

  // Pointers and fill
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      write_ring <= STORE'(1);
      write_due <= '0;
      read_ring <= STORE'(1);
      read_due <= '0;
      stored <= 6'd0;
      store_filled <= 1'b0;
      half_filled <= '0;
    end else begin
      if (fill) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= store_read;
      end
      write_ring <= write_slot;
      write_due <= {DUE_COPIES{store_write}};
      read_ring <= read_slot;
      read_due <= {DUE_COPIES{store_read}};
      stored <= store_read ? stored_if_read : stored_if_kept;
      store_filled <= store_read ? filled_if_read : filled_if_kept;
      half_filled <= store_read ? {2{filled_if_read}} : {2{filled_if_kept}};
    end
  end

  // Store
  // Each slot has a clock gate of its own, so that a slot is clocked only in
  // the cycle that writes it, and its flops need no hold mux.
  logic [STORE-1:0] slot_write;
  logic [STORE-1:0] slot_clock;

  assign slot_write = {STORE{store_write}} & write_slot;

  for (genvar slot = 0; slot < STORE; slot++) begin : g_slot
    cru_clock_gate u_gate (
      .clk(clk),
      .enable(slot_write[slot]),
      .test_enable(test_enable),
      .gclk(slot_clock[slot])
    );

    always_ff @(posedge slot_clock[slot]) begin
      store[slot] <= {push_err, push_sop, push_word};
    end
  end

  always_comb begin
    for (int slot = 0; slot < STORE; slot++) begin
      write_slot[slot] = write_due[slot / DUE_SPAN] ? write_ring[(slot + STORE - 1) % STORE] : write_ring[slot];
      read_slot[slot] = read_due[slot / DUE_SPAN] ? read_ring[(slot + STORE - 1) % STORE] : read_ring[slot];
    end
  end

  always_comb begin
    store_head = '0;
    for (int slot = 0; slot < STORE; slot++) begin
      store_head = store_head | (store[slot] & {66{read_slot[slot]}});
    end
  end

  // Head register
  always_ff @(posedge clk) begin
    if (head_load[0]) begin
      head_word[31:0] <= head_next[31:0];
    end
    if (head_load[1]) begin
      {head_err, head_sop, head_word[63:32]} <= head_next[65:32];
    end
  end

  assign used = stored + 6'(head_valid);

endmodule
