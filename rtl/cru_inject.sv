// Injection stream from the cores to the tree side. Words from the AXI4-Stream
// port go into the two-clock buffer as they arrive, and a packet ends at tlast
// or at its 33rd word. The header is held back and written last into the
// entry reserved for it, with its length set to the data words kept and its
// error flag set if that differs from what was sent. The packet is then
// published to the tree side, the seventh source of the scheduler.
module cru_inject (
  input  logic        clk_noc,
  input  logic        rst_noc,
  input  logic        clk_tree,
  input  logic        rst_tree,

  input  logic [63:0] axis_tdata,
  input  logic        axis_tvalid,
  input  logic        axis_tlast,
  output logic        axis_tready,

  output logic [7:0]  src_count,
  output logic [6:0]  src_head,
  input  logic        src_rd_en,
  input  logic [6:0]  src_rd_addr,
  output logic [63:0] src_rd_data,
  input  logic [5:0]  src_pop
);

  import cru_pkg::*;

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    TAKE_DATA,
    DROP_REST
  } mode_t;

  // Pin registers
  logic [63:0] in_data;
  logic        in_valid;
  logic        in_last;
  logic        ready_before;

  always_ff @(posedge clk_noc) begin
    in_data <= axis_tdata;
    in_valid <= axis_tvalid;
    in_last <= axis_tlast;
    ready_before <= axis_tready;
  end

  // Word taken at the last edge
  mode_t       mode;
  logic [6:0]  packet_start;
  logic [63:0] held_header;
  logic [5:0]  data_count;
  logic [5:0]  count_after;
  logic        take;
  logic        take_header;
  logic        take_data;
  logic        take_drop;
  logic        close;
  logic        cut;

  assign take = in_valid & ready_before & ~rst_noc;
  assign take_header = take & (mode == EXPECT_HEADER);
  assign take_data = take & (mode == TAKE_DATA);
  assign take_drop = take & (mode == DROP_REST);
  assign count_after = take_data ? data_count + 6'd1 : 6'd0;
  assign cut = take_data & ~in_last & (count_after == 6'(MAX_DATA_WORDS));
  assign close = (take_header & in_last) | (take_data & (in_last | cut));

  always_ff @(posedge clk_noc) begin
    if (rst_noc) begin
      mode <= EXPECT_HEADER;
    end else if (take_header && !in_last) begin
      mode <= TAKE_DATA;
    end else if (cut) begin
      mode <= DROP_REST;
    end else if ((take_data || take_drop) && in_last) begin
      mode <= EXPECT_HEADER;
    end
  end

  // Packet being received
  logic [7:0] wr_next;

  always_ff @(posedge clk_noc) begin
    if (take_header) begin
      held_header <= in_data;
      packet_start <= wr_next[6:0];
    end
    if (take_header || take_data) begin
      data_count <= count_after;
    end
  end

  // Header write, one cycle after the last word
  logic [63:0] base_header;
  logic [63:0] final_header;
  logic        length_wrong;
  logic        pending;
  logic [63:0] pending_word;
  logic [6:0]  pending_addr;
  logic [7:0]  pending_end;

  assign base_header = take_header ? in_data : held_header;
  assign length_wrong = (base_header[HDR_LENGTH_LSB +: 6] != count_after) | cut;

  always_comb begin
    final_header = base_header;
    final_header[HDR_LENGTH_LSB +: 6] = count_after;
    final_header[HDR_ERROR_BIT] = base_header[HDR_ERROR_BIT] | length_wrong;
  end

  always_ff @(posedge clk_noc) begin
    if (rst_noc) begin
      pending <= 1'b0;
    end else begin
      pending <= close;
    end
    if (close) begin
      pending_word <= final_header;
      pending_addr <= take_header ? wr_next[6:0] : packet_start;
      pending_end <= wr_next + 8'd1;
    end
  end

  // Buffer writes
  // A data word never meets a header write, because the word after a
  // packet's last word is a header, which waits in held_header.
  logic        wr_en;
  logic [6:0]  wr_addr;
  logic [63:0] wr_data;
  logic [7:0]  wr_space;

  assign wr_en = pending | take_data;
  assign wr_addr = pending ? pending_addr : wr_next[6:0];
  assign wr_data = pending ? pending_word : in_data;

  // Ready
  // Three free entries cover the word in the pin register, the word taken
  // at this edge and the word that the new tready lets in.
  logic tree_busy;
  logic tree_busy_sync;

  cru_sync #(.WIDTH(1)) u_busy_sync (
    .clk(clk_noc),
    .rst(1'b0),
    .d(tree_busy),
    .q(tree_busy_sync)
  );

  always_ff @(posedge clk_noc) begin
    if (rst_noc) begin
      axis_tready <= 1'b0;
    end else begin
      axis_tready <= ~tree_busy_sync & (wr_space >= 8'd3);
    end
  end

  // Two-clock buffer
  logic [7:0] rd_head;

  cru_cdc_fifo u_fifo (
    .wr_clk(clk_noc),
    .wr_rst(rst_noc),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_reserve(take_header | take_data),
    .wr_publish(pending),
    .wr_publish_end(pending_end),
    .wr_next(wr_next),
    .wr_space(wr_space),
    .rd_clk(clk_tree),
    .rd_rst(rst_tree),
    .rd_en(src_rd_en),
    .rd_addr(src_rd_addr),
    .rd_data(src_rd_data),
    .rd_pop(src_pop),
    .rd_head(rd_head),
    .rd_count(src_count),
    .rd_flushing(tree_busy)
  );

  assign src_head = rd_head[6:0];

endmodule
