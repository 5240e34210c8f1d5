// Ejection stream from the down path to the cores. The tree side writes the
// data words into the two-clock buffer as they come, then the header, with its
// length set to the words written and its error flag ORed with every word's
// error bit, and publishes the packet. The stream side reads ahead into a
// three-word skid buffer behind the AXI4-Stream output registers, so it sends
// one word per cycle while tready is high.
module cru_eject (
  input  logic        clk_tree,
  input  logic        rst_tree,
  input  logic        clk_noc,
  input  logic        rst_noc,

  input  logic        wr_valid,
  input  logic [63:0] wr_word,
  input  logic        wr_sop,
  input  logic        wr_err,
  input  logic        wr_last,
  output logic [7:0]  wr_space,

  output logic [63:0] axis_tdata,
  output logic        axis_tvalid,
  output logic        axis_tlast,
  input  logic        axis_tready
);

  import cru_pkg::*;

  localparam int SKID_DEPTH = 3;

  // Packet being written
  logic [7:0]  wr_next;
  logic [63:0] held_header;
  logic [6:0]  packet_start;
  logic [5:0]  data_count;
  logic        error_seen;
  logic        take_header;
  logic        take_data;
  logic        close;
  logic [5:0]  count_after;
  logic        error_after;

  assign take_header = wr_valid & wr_sop & ~rst_tree;
  assign take_data = wr_valid & ~wr_sop & ~rst_tree;
  assign close = wr_valid & wr_last & ~rst_tree;
  assign count_after = take_data ? data_count + 6'd1 : 6'd0;
  assign error_after = take_data ? error_seen | wr_err : wr_err;

  always_ff @(posedge clk_tree) begin
    if (take_header) begin
      held_header <= wr_word;
      packet_start <= wr_next[6:0];
    end
    if (take_header || take_data) begin
      data_count <= count_after;
      error_seen <= error_after;
    end
  end

  // Header write, one cycle after the last word
  logic [63:0] base_header;
  logic [63:0] final_header;
  logic        pending;
  logic [63:0] pending_word;
  logic [6:0]  pending_addr;
  logic [7:0]  pending_end;

  assign base_header = take_header ? wr_word : held_header;

  always_comb begin
    final_header = base_header;
    final_header[HDR_LENGTH_LSB +: 6] = count_after;
    final_header[HDR_ERROR_BIT] = base_header[HDR_ERROR_BIT] | error_after;
  end

  always_ff @(posedge clk_tree) begin
    if (rst_tree) begin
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
  // The word after a packet's last word is a header, which is held in
  // held_header, so a data write never meets the header write.
  logic        buffer_wr_en;
  logic [6:0]  buffer_wr_addr;
  logic [63:0] buffer_wr_data;

  assign buffer_wr_en = pending | take_data;
  assign buffer_wr_addr = pending ? pending_addr : wr_next[6:0];
  assign buffer_wr_data = pending ? pending_word : wr_word;

  // Two-clock buffer
  logic        issue;
  logic [7:0]  rd_head;
  logic [7:0]  rd_count;
  logic [63:0] rd_data;

  cru_cdc_fifo u_fifo (
    .wr_clk(clk_tree),
    .wr_rst(rst_tree),
    .wr_en(buffer_wr_en),
    .wr_addr(buffer_wr_addr),
    .wr_data(buffer_wr_data),
    .wr_reserve(take_header | take_data),
    .wr_publish(pending),
    .wr_publish_end(pending_end),
    .wr_next(wr_next),
    .wr_space(wr_space),
    .rd_clk(clk_noc),
    .rd_rst(rst_noc),
    .rd_en(issue),
    .rd_addr(rd_head[6:0]),
    .rd_data(rd_data),
    .rd_pop({5'd0, issue}),
    .rd_head(rd_head),
    .rd_count(rd_count),
    .rd_flushing()
  );

  // Read-ahead
  // A read is issued only if the skid buffer can take it and every word
  // still in the read pipeline, even if tready stays low.
  logic       read_sampled;
  logic       read_loaded;
  logic [1:0] skid_count;
  logic [2:0] committed;

  assign committed = {1'b0, skid_count} + {2'd0, read_sampled} + {2'd0, read_loaded};
  assign issue = ~rst_noc & (rd_count != 8'd0) & (committed < 3'(SKID_DEPTH));

  always_ff @(posedge clk_noc) begin
    if (rst_noc) begin
      read_sampled <= 1'b0;
      read_loaded <= 1'b0;
    end else begin
      read_sampled <= issue;
      read_loaded <= read_sampled;
    end
  end

  // Packet framing
  // The stream side finds each tlast from the length in the header, which
  // the tree side has set to the number of data words written.
  logic [5:0] remaining;
  logic       word_is_header;
  logic       word_last;

  assign word_is_header = remaining == 6'd0;
  assign word_last = word_is_header ? (rd_data[HDR_LENGTH_LSB +: 6] == 6'd0) : (remaining == 6'd1);

  always_ff @(posedge clk_noc) begin
    if (rst_noc) begin
      remaining <= 6'd0;
    end else if (read_loaded) begin
      if (word_is_header) begin
        remaining <= rd_data[HDR_LENGTH_LSB +: 6];
      end else begin
        remaining <= remaining - 6'd1;
      end
    end
  end

  // Skid buffer
  // Every word from the read pipeline is written into the entry at
  // skid_write, and the pointer moves on only if the output register did not
  // take the word at once. The pointers and the count are worked out for
  // both values of tready, which picks one at the last gate.
  logic [63:0] skid_data [SKID_DEPTH];
  logic        skid_last [SKID_DEPTH];
  logic [1:0]  skid_read;
  logic [1:0]  skid_write;
  logic        skid_empty;
  logic        output_free;
  logic [1:0]  read_after_move;
  logic [1:0]  write_after_move;
  logic [1:0]  write_after_stall;
  logic [1:0]  count_after_move;
  logic [1:0]  count_after_stall;

  function automatic logic [1:0] skid_step(input logic [1:0] index);
    return (index == 2'(SKID_DEPTH - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  assign skid_empty = skid_count == 2'd0;
  assign output_free = ~axis_tvalid | axis_tready;

  // The output register takes the oldest word, from the skid buffer if it
  // holds one and else straight from the read pipeline
  assign read_after_move = skid_empty ? skid_read : skid_step(skid_read);
  assign write_after_move = (read_loaded && !skid_empty) ? skid_step(skid_write) : skid_write;
  assign count_after_move = skid_empty ? skid_count : skid_count - 2'd1 + {1'b0, read_loaded};

  // The output register holds, so a word from the read pipeline waits
  assign write_after_stall = read_loaded ? skid_step(skid_write) : skid_write;
  assign count_after_stall = skid_count + {1'b0, read_loaded};

  always_ff @(posedge clk_noc) begin
    if (rst_noc) begin
      skid_read <= 2'd0;
      skid_write <= 2'd0;
      skid_count <= 2'd0;
    end else if (output_free) begin
      skid_read <= read_after_move;
      skid_write <= write_after_move;
      skid_count <= count_after_move;
    end else begin
      skid_write <= write_after_stall;
      skid_count <= count_after_stall;
    end
    if (read_loaded) begin
      skid_data[skid_write] <= rd_data;
      skid_last[skid_write] <= word_last;
    end
  end

  // Output registers
  // The next word is chosen from registers alone, and tready from the pin
  // only decides whether the output registers load it.
  logic [63:0] next_data;
  logic        next_last;
  logic        next_valid;

  always_comb begin
    if (skid_empty) begin
      next_data = rd_data;
      next_last = word_last;
    end else if (skid_read == 2'd0) begin
      next_data = skid_data[0];
      next_last = skid_last[0];
    end else if (skid_read == 2'd1) begin
      next_data = skid_data[1];
      next_last = skid_last[1];
    end else begin
      next_data = skid_data[2];
      next_last = skid_last[2];
    end
  end
  assign next_valid = ~skid_empty | read_loaded;

  always_ff @(posedge clk_noc) begin
    if (rst_noc) begin
      axis_tvalid <= 1'b0;
    end else if (output_free) begin
      axis_tvalid <= next_valid;
    end
    if (output_free) begin
      axis_tdata <= next_data;
      axis_tlast <= next_last;
    end
  end

endmodule
