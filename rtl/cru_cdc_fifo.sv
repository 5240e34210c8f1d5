// Two-clock packet buffer of 128 words in a register-file macro. The writer
// reserves entries, writes them in any order and publishes whole packets, and
// the published pointer goes to the reader as a held value with a toggle
// handshake, because one publish moves it by a whole packet. The reader frees
// entries back through a Gray pointer that steps one code per cycle. Pointers
// are cleared only while both sides are in reset, and a reset of one side
// alone drops the unpublished entries (writer) or the published ones (reader)
// without touching a pointer that the other side sees.
module cru_cdc_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        wr_reserve,
  input  logic        wr_publish,
  input  logic [7:0]  wr_publish_end,
  output logic [7:0]  wr_next,
  output logic [7:0]  wr_space,

  input  logic        rd_clk,
  input  logic        rd_rst,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic [5:0]  rd_pop,
  output logic [7:0]  rd_head,
  output logic [7:0]  rd_count,
  output logic        rd_flushing
);

  localparam logic [7:0] DEPTH = 8'd128;

  function automatic logic [7:0] binary_to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] gray_to_binary(input logic [7:0] code);
    logic [7:0] value;
    value[7] = code[7];
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index + 1] ^ code[bit_index];
    end
    return value;
  endfunction

  // Registers that cross between the clocks
  logic [7:0] publish_hold;
  logic       publish_toggle;
  logic       publish_ack;
  logic [7:0] freed_gray;
  logic       wr_in_reset;
  logic       rd_in_reset;

  // Clear with both sides in reset
  // A side clears its pointers only while it is in reset and sees the other
  // side in reset too. The two resets must then overlap long enough for both
  // sides to clear, because a side that clears alone makes the other side's
  // copy of its pointer jump. Each reset crosses from a local flip-flop, not
  // from the reset tree.
  logic wr_clear;
  logic rd_clear;
  logic rd_reset_seen;
  logic wr_reset_seen;

  always_ff @(posedge wr_clk) begin
    wr_in_reset <= wr_rst;
  end

  always_ff @(posedge rd_clk) begin
    rd_in_reset <= rd_rst;
  end

  cru_sync #(.WIDTH(1)) u_rd_reset_sync (
    .clk(wr_clk),
    .rst(1'b0),
    .d(rd_in_reset),
    .q(rd_reset_seen)
  );

  cru_sync #(.WIDTH(1)) u_wr_reset_sync (
    .clk(rd_clk),
    .rst(1'b0),
    .d(wr_in_reset),
    .q(wr_reset_seen)
  );

  assign wr_clear = wr_rst & rd_reset_seen;
  assign rd_clear = rd_rst & wr_reset_seen;

  // Storage
  cru_ram_1r1w_128x64 u_ram (
    .wr_clk(wr_clk),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_clk(rd_clk),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data)
  );

  // Writer pointers
  logic [7:0] published;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_next <= 8'd0;
    end else if (wr_rst) begin
      wr_next <= published;
    end else if (wr_reserve) begin
      wr_next <= wr_next + 8'd1;
    end
    if (wr_clear) begin
      published <= 8'd0;
    end else if (wr_publish && !wr_rst) begin
      published <= wr_publish_end;
    end
  end

  // Publish handshake, writer side
  logic publish_ack_sync;

  cru_sync #(.WIDTH(1)) u_ack_sync (
    .clk(wr_clk),
    .rst(1'b0),
    .d(publish_ack),
    .q(publish_ack_sync)
  );

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      publish_hold <= 8'd0;
      publish_toggle <= 1'b0;
    end else if (publish_ack_sync == publish_toggle && publish_hold != published) begin
      publish_hold <= published;
      publish_toggle <= ~publish_toggle;
    end
  end

  // Writer space
  // Space counts only entries that the reader has freed. A distance above
  // the depth is only seen while a reset brings the pointers together, and
  // counts as full. Each outcome of this edge is worked out from registers,
  // so the late wr_reserve only picks one.
  logic [7:0] freed_gray_sync;
  logic [7:0] freed_seen;
  logic [7:0] space_kept;
  logic [7:0] space_taken;
  logic [7:0] space_reset;

  cru_sync #(.WIDTH(8)) u_freed_sync (
    .clk(wr_clk),
    .rst(1'b0),
    .d(freed_gray),
    .q(freed_gray_sync)
  );

  function automatic logic [7:0] free_entries(input logic [7:0] used);
    return (used > DEPTH) ? 8'd0 : DEPTH - used;
  endfunction

  assign space_kept = free_entries(wr_next - freed_seen);
  assign space_taken = free_entries(wr_next + 8'd1 - freed_seen);
  assign space_reset = free_entries(published - freed_seen);

  always_ff @(posedge wr_clk) begin
    freed_seen <= gray_to_binary(freed_gray_sync);
    if (wr_rst) begin
      wr_space <= space_reset;
    end else if (wr_reserve) begin
      wr_space <= space_taken;
    end else begin
      wr_space <= space_kept;
    end
  end

  // Publish handshake, reader side
  logic       publish_toggle_sync;
  logic [7:0] publish_seen;

  cru_sync #(.WIDTH(1)) u_toggle_sync (
    .clk(rd_clk),
    .rst(1'b0),
    .d(publish_toggle),
    .q(publish_toggle_sync)
  );

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      publish_seen <= 8'd0;
      publish_ack <= 1'b0;
    end else if (publish_toggle_sync != publish_ack) begin
      publish_seen <= publish_hold;
      publish_ack <= publish_toggle_sync;
    end
  end

  // Reader pointers
  // In reset the head follows the published pointer, which discards every
  // published packet without touching a pointer that the writer sees.
  logic [7:0] published_ahead;

  assign published_ahead = publish_seen - rd_head;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_head <= 8'd0;
      rd_count <= 8'd0;
    end else if (rd_rst) begin
      rd_head <= publish_seen;
      rd_count <= 8'd0;
    end else begin
      rd_head <= rd_head + {2'd0, rd_pop};
      rd_count <= published_ahead - {2'd0, rd_pop};
    end
  end

  // Freed pointer
  // The freed pointer steps one entry a cycle behind the head, and its Gray
  // copy follows one cycle later, so the copy that crosses changes by one
  // code at a time.
  logic [7:0] freed;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      freed <= 8'd0;
      freed_gray <= 8'd0;
    end else begin
      if (freed != rd_head) begin
        freed <= freed + 8'd1;
      end
      freed_gray <= binary_to_gray(freed);
    end
  end

  // Flush status
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_flushing <= 1'b1;
    end else if (freed == rd_head) begin
      rd_flushing <= 1'b0;
    end
  end

endmodule
