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
  // no decoder
  logic [65:0] store [STORE];
  logic [STORE-1:0] write_slot;
  logic [STORE-1:0] read_slot;
  logic [5:0] stored;
  logic store_filled;
  logic [65:0] store_head;

  logic fill;
  logic store_write;
  logic store_read;
  logic head_load;
  logic [65:0] head_next;

  // The next head is chosen before the pop is known, so the pop only enables
  // the head register. The store is empty whenever the head is, and a word
  // written and taken in the same cycle comes from the push.
  assign fill = !head_valid && push;
  assign store_write = head_valid && push;
  assign store_read = head_valid && pop && (store_filled || push);
  assign head_load = fill || store_read;
  assign head_next = store_filled ? store_head : {push_err, push_sop, push_word};

  logic [5:0] stored_kept;
  logic [5:0] stored_less;

  assign stored_kept = stored + 6'(store_write);
  assign stored_less = stored_kept - 6'd1;

  // Pointers and fill
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      write_slot <= STORE'(1);
      read_slot <= STORE'(1);
      stored <= 6'd0;
      store_filled <= 1'b0;
    end else begin
      if (fill) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= store_read;
      end
      if (store_write) begin
        write_slot <= {write_slot[STORE-2:0], write_slot[STORE-1]};
      end
      if (store_read) begin
        read_slot <= {read_slot[STORE-2:0], read_slot[STORE-1]};
      end
      stored <= store_read ? stored_less : stored_kept;
      store_filled <= store_read ? (stored_less != 6'd0) : (stored_kept != 6'd0);
    end
  end

  // Store
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < STORE; slot++) begin
      if (store_write && write_slot[slot]) begin
        store[slot] <= {push_err, push_sop, push_word};
      end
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
    if (head_load) begin
      {head_err, head_sop, head_word} <= head_next;
    end
  end

  assign used = stored + 6'(head_valid);

endmodule
