// Receive side of a link port. Words from the pin registers go by channel into
// the link buffer (up) or the down FIFO, and every freed entry is returned to
// the partner as a credit pulse. The restart state machine brings the link up
// with request and reply markers and, on a request, pads any partial packet to
// its announced length with zero words that carry the error bit.
module cru_link_rx
  import cru_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic [63:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_sop,
  input  logic        rx_vc,
  input  logic        rx_err,
  output logic [1:0]  rx_credit,

  output logic [7:0]  up_count,
  output logic [6:0]  up_head,
  input  logic        up_rd_en,
  input  logic [6:0]  up_rd_addr,
  output logic [63:0] up_rd_data,
  output logic        up_rd_err,
  input  logic [5:0]  up_pop,
  output logic        up_snoop_valid,
  output logic [6:0]  up_snoop_addr,
  output logic [63:0] up_snoop_word,

  output logic        dn_valid,
  output logic [63:0] dn_word,
  output logic        dn_sop,
  output logic        dn_err,
  input  logic        dn_pop,
  output logic        dn_peek_valid,
  output logic [5:0]  dn_peek_class,

  output logic        link_up,
  output logic        send_request,
  output logic        send_reply,
  output logic        clear_credits,
  output logic        accept_credits,
  output logic        cut
);

  typedef enum logic [1:0] {
    LINK_DOWN,
    LINK_QUIET,
    LINK_UP
  } link_state_t;

  localparam logic [6:0] QUIET_LAST = 7'd31;
  localparam logic [6:0] REPLY_WINDOW = 7'd18;
  localparam logic [7:0] UP_ENTRIES = 8'(UP_DEPTH);
  localparam logic [5:0] DOWN_ENTRIES = 6'(DOWN_DEPTH);

  // Pin registers
  logic [63:0] pin_data;
  logic pin_valid;
  logic pin_sop;
  logic pin_vc;
  logic pin_err;

  always_ff @(posedge clk) begin
    pin_data <= rx_data;
    pin_valid <= rx_valid;
    pin_sop <= rx_sop;
    pin_vc <= rx_vc;
    pin_err <= rx_err;
  end

  // Channel split
  link_state_t state;
  logic request_in;
  logic reply_in;
  logic up_accept;
  logic down_accept;
  header_t pin_header;

  assign request_in = !pin_valid && pin_sop && !pin_vc;
  assign reply_in = !pin_valid && pin_sop && pin_vc;
  assign up_accept = pin_valid && !pin_vc && (state == LINK_UP);
  assign down_accept = pin_valid && pin_vc && (state == LINK_UP);
  assign pin_header = header_fields(pin_data);

  // Restart state machine
  logic [6:0] timer;
  logic [5:0] up_left;
  logic [5:0] down_left;
  logic restart;
  logic quiet_done;
  link_state_t state_next;

  assign restart = request_in && (state != LINK_QUIET);
  assign quiet_done = (state == LINK_QUIET) && (timer == QUIET_LAST)
                      && (up_left == 6'd0) && (down_left == 6'd0);

  // In Down we ignore a reply that reaches the pin register less than 16
  // cycles after our request left the transmit pin register, which is two
  // edges after the timer starts. Such a reply crossed the request, so the
  // partner restarts once more, and credits returned now would be dropped in
  // its Quiet.
  // state_change is set in each branch rather than compared afterwards,
  // because it clears the timer that the branches test
  logic state_change;

  always_comb begin
    state_next = state;
    state_change = 1'b0;
    case (state)
      LINK_DOWN: begin
        if (restart) begin
          state_next = LINK_QUIET;
          state_change = 1'b1;
        end else if (reply_in && timer >= REPLY_WINDOW) begin
          state_next = LINK_UP;
          state_change = 1'b1;
        end
      end
      LINK_QUIET: begin
        if (quiet_done) begin
          state_next = LINK_UP;
          state_change = 1'b1;
        end
      end
      LINK_UP: begin
        if (restart) begin
          state_next = LINK_QUIET;
          state_change = 1'b1;
        end
      end
      default: begin
        state_next = LINK_DOWN;
        state_change = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= LINK_DOWN;
      timer <= 7'd0;
    end else begin
      state <= state_next;
      if (state_change) begin
        timer <= 7'd0;
      end else if (state == LINK_DOWN) begin
        timer <= timer + 7'd1;
      end else if (state == LINK_QUIET && timer != QUIET_LAST) begin
        timer <= timer + 7'd1;
      end
    end
  end

  // The Up state goes to the down path and the transmitter from registers
  // of their own, because both feed the admission logic at the die centre
  always_ff @(posedge clk) begin
    if (rst) begin
      send_reply <= 1'b0;
      clear_credits <= 1'b0;
      link_up <= 1'b0;
      accept_credits <= 1'b0;
    end else begin
      send_reply <= quiet_done;
      clear_credits <= restart;
      link_up <= (state_next == LINK_UP);
      accept_credits <= (state_next == LINK_UP);
    end
  end

  assign send_request = (state == LINK_DOWN) && (timer == 7'd0);

  // Up buffer
  // The padding choice is a register, set one cycle ahead from the next
  // state, length and count, because the write enable fans out to the whole
  // error-bit array and must not wait for the count compare.
  logic up_pad;
  logic up_write;
  logic [6:0] up_tail;
  logic [63:0] up_write_data;
  logic up_write_err;
  logic [7:0] up_count_next;
  logic [5:0] up_left_next;

  assign up_write = up_accept || up_pad;
  assign up_write_data = up_pad ? 64'd0 : pin_data;
  assign up_write_err = up_pad || pin_err;

  cru_ram_1r1w_128x64 u_buffer (
    .wr_clk(clk),
    .wr_en(up_write),
    .wr_addr(up_tail),
    .wr_data(up_write_data),
    .rd_clk(clk),
    .rd_en(up_rd_en),
    .rd_addr(up_rd_addr),
    .rd_data(up_rd_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      up_tail <= 7'd0;
      up_head <= 7'd0;
      up_count <= 8'd0;
    end else begin
      up_tail <= up_tail + 7'(up_write);
      up_head <= up_head + 7'(up_pop);
      up_count <= up_count_next;
    end
  end

  assign up_count_next = up_count + 8'(up_write) - 8'(up_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      up_pad <= 1'b0;
    end else begin
      up_pad <= (state_next == LINK_QUIET) && (up_left_next != 6'd0) && (up_count_next != UP_ENTRIES);
    end
  end

  // Error bits beside the buffer
  // The read address is registered and the bit chosen in the next cycle, in
  // step with the macro's read data. The entry can't be rewritten in between,
  // because only a returned credit or the padding refills a freed entry, and
  // both come at least an edge after the pop.
  logic [UP_DEPTH-1:0] error_bits;
  logic [6:0] read_address;
  logic read_done;

  always_ff @(posedge clk) begin
    if (up_write) begin
      error_bits[up_tail] <= up_write_err;
    end
    if (up_rd_en) begin
      read_address <= up_rd_addr;
    end
    if (read_done) begin
      up_rd_err <= error_bits[read_address];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= up_rd_en;
    end
  end

  // Snoop of the newest header
  logic [6:0] snoop_offset;
  logic snoop_popped;

  assign snoop_offset = up_snoop_addr - up_head;
  assign snoop_popped = {1'b0, snoop_offset} < {2'b00, up_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      up_snoop_valid <= 1'b0;
    end else if (up_accept && pin_sop) begin
      up_snoop_valid <= 1'b1;
    end else if (snoop_popped) begin
      up_snoop_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (up_accept && pin_sop) begin
      up_snoop_addr <= up_tail;
      up_snoop_word <= pin_data;
    end
  end

  // Down FIFO
  logic down_pad;
  logic down_push;
  logic [5:0] down_used;

  // A partial down packet was credited whole, so its padding needs no room
  // check. The padding choice steers the write data of every store entry, so
  // it is a register of its own, set one cycle ahead.
  always_ff @(posedge clk) begin
    if (rst) begin
      down_pad <= 1'b0;
    end else begin
      down_pad <= (state_next == LINK_QUIET) && (down_pad ? down_left > 6'd1 : down_left != 6'd0);
    end
  end

  assign down_push = down_accept || down_pad;

  cru_down_fifo #(.DEPTH(DOWN_DEPTH)) u_down_fifo (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .push(down_push),
    .push_word(down_pad ? 64'd0 : pin_data),
    .push_sop(pin_sop && !down_pad),
    .push_err(pin_err || down_pad),
    .head_valid(dn_valid),
    .head_word(dn_word),
    .head_sop(dn_sop),
    .head_err(dn_err),
    .pop(dn_pop),
    .used(down_used)
  );

  // Every accepted down header is offered for an early route lookup. The Up
  // state comes from the link_up register rather than a compare of the state,
  // because the offer starts the lookup path into the route table.
  assign dn_peek_valid = pin_valid && pin_vc && pin_sop && link_up;
  assign dn_peek_class = pin_data[HDR_CLASS_LSB +: 6];

  // Packet framing, for the padding that closes a packet
  always_comb begin
    if (up_accept && pin_sop) begin
      up_left_next = pin_header.length;
    end else if (up_write && up_left != 6'd0) begin
      up_left_next = up_left - 6'd1;
    end else begin
      up_left_next = up_left;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      up_left <= 6'd0;
      down_left <= 6'd0;
    end else begin
      up_left <= up_left_next;
      if (down_accept && pin_sop) begin
        down_left <= pin_header.length;
      end else if ((down_accept || down_pad) && down_left != 6'd0) begin
        down_left <= down_left - 6'd1;
      end
    end
  end

  // Closed packets, one count pulse each
  logic [1:0] cut_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      cut_pending <= 2'b00;
    end else if (restart) begin
      cut_pending <= {down_left != 6'd0, up_left != 6'd0};
    end else if (cut_pending[0]) begin
      cut_pending[0] <= 1'b0;
    end else begin
      cut_pending[1] <= 1'b0;
    end
  end

  assign cut = |cut_pending;

  // Credit return
  // Credits wait two cycles after the link comes up, so that they reach the
  // partner after our reply marker and not in the same cycle as it.
  logic [1:0] up_age;
  logic [7:0] up_owed;
  logic [5:0] down_owed;
  logic credit_open;
  logic up_credit;
  logic down_credit;
  logic owed_reload;
  logic down_pop_returned;

  assign credit_open = (state == LINK_UP) && (up_age == 2'd2);
  assign up_credit = credit_open && (up_owed != 8'd0);
  assign down_credit = credit_open && (down_owed != 6'd0 || dn_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      up_age <= 2'd0;
    end else if (state != LINK_UP) begin
      up_age <= 2'd0;
    end else if (up_age != 2'd2) begin
      up_age <= up_age + 2'd1;
    end
  end

  // Outside Up the partner holds no credits, so every free entry is owed.
  // The select is the present state and not the next one, to keep it off the
  // pop path. That is exact, because the cycle that leaves Quiet or Down for
  // Up writes nothing into either buffer.
  assign owed_reload = (state != LINK_UP);

  // The pops come late in the cycle, so both sums take them directly and the
  // present state picks one. A down pop met by nothing owed goes out as a
  // credit at once.
  logic [7:0] up_free;
  logic [7:0] up_kept;
  logic [5:0] down_free;
  logic [5:0] down_kept;

  assign up_free = UP_ENTRIES - up_count + 8'(up_pop);
  assign up_kept = up_owed - 8'(up_credit) + 8'(up_pop);
  assign down_free = DOWN_ENTRIES - down_used;
  assign down_kept = down_owed - 6'(credit_open && down_owed != 6'd0);
  assign down_pop_returned = credit_open && (down_owed == 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      up_owed <= 8'd0;
      down_owed <= 6'd0;
    end else if (owed_reload) begin
      up_owed <= up_free;
      down_owed <= dn_pop ? down_free + 6'd1 : down_free;
    end else begin
      up_owed <= up_kept;
      down_owed <= (dn_pop && !down_pop_returned) ? down_kept + 6'd1 : down_kept;
    end
  end

  always_ff @(posedge clk) begin
    rx_credit <= {down_credit, up_credit};
  end

endmodule
