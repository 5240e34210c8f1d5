// Transmit side of a link port. Each cycle the channel register takes a
// restart marker, else the down word from the broadcast register, else an up
// word from the skid buffer if an up credit is held, and the pin register
// follows it. A restart clears both credit counters and drops the rest of any
// packet being sent, on both channels, up to its announced length. While the
// link is not Up, a packet that has not started is dropped whole, so that
// neither the scheduler nor the down path waits for this port.
module cru_link_tx
  import cru_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  output logic [63:0] tx_data,
  output logic        tx_valid,
  output logic        tx_sop,
  output logic        tx_vc,
  output logic        tx_err,
  input  logic [1:0]  tx_credit,

  input  logic        link_up,
  input  logic        send_request,
  input  logic        send_reply,
  input  logic        clear_credits,
  input  logic        accept_credits,

  input  logic        up_valid,
  input  logic [63:0] up_word,
  input  logic        up_sop,
  input  logic        up_err,
  output logic        up_ready,

  input  logic        dn_valid,
  input  logic [63:0] dn_word,
  input  logic        dn_sop,
  input  logic        dn_err,
  input  logic        dn_last,
  output logic [5:0]  dn_credits
);

  // Credit pin register
  logic [1:0] credit_pin;

  always_ff @(posedge clk) begin
    credit_pin <= tx_credit;
  end

  logic up_credit_in;
  logic down_credit_in;

  assign up_credit_in = credit_pin[0] && accept_credits;
  assign down_credit_in = credit_pin[1] && accept_credits;

  // Skid buffer for up words
  logic [1:0][65:0] skid;
  logic skid_write;
  logic skid_read;
  logic [1:0] skid_used;
  logic skid_push;
  logic skid_pop;
  logic [63:0] head_word;
  logic head_sop;
  logic head_err;
  logic head_valid;
  header_t head_header;

  assign skid_push = up_valid && up_ready;
  assign {head_err, head_sop, head_word} = skid[skid_read];
  assign head_valid = (skid_used != 2'd0);
  assign head_header = header_fields(head_word);

  // Each skid slot has a clock gate of its own
  logic [1:0] slot_write;
  logic [1:0] slot_clock;

  assign slot_write[0] = skid_push && !skid_write;
  assign slot_write[1] = skid_push && skid_write;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    cru_clock_gate u_gate (
      .clk(clk),
      .enable(slot_write[slot]),
      .test_enable(test_enable),
      .gclk(slot_clock[slot])
    );

    always_ff @(posedge slot_clock[slot]) begin
      skid[slot] <= {up_err, up_sop, up_word};
    end
  end

  logic [1:0] skid_used_next;

  assign skid_used_next = skid_used + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      skid_used <= 2'd0;
      up_ready <= 1'b0;
    end else begin
      skid_write <= skid_write ^ skid_push;
      skid_read <= skid_read ^ skid_pop;
      skid_used <= skid_used_next;
      up_ready <= (skid_used_next != 2'd2);
    end
  end

  // Channel choice
  logic [7:0] up_credits;
  logic [5:0] down_count;
  logic [5:0] up_left;
  logic [5:0] up_drop;
  logic down_open;
  logic down_drop;
  logic marker;
  logic down_dropping;
  logic down_take;
  logic up_discard_header;
  logic up_discard_word;
  logic up_discard;
  logic up_send;

  // The down path stops sending to a link that is not Up one cycle after it
  // goes down, so a header that arrives while the link is not Up is dropped
  // here with the rest of its packet.
  assign marker = send_request || send_reply;
  assign down_dropping = down_drop || clear_credits || !link_up;
  assign down_take = dn_valid && !down_dropping;

  // An up header at the head while the link is not Up is dropped with the
  // data words that its length announces, without credits
  assign up_discard_header = head_valid && head_sop && !link_up;
  assign up_discard_word = head_valid && (up_drop != 6'd0);
  assign up_discard = up_discard_header || up_discard_word;
  assign up_send = head_valid && (up_drop == 6'd0) && (up_credits != 8'd0) && link_up
                   && !clear_credits && !marker && !dn_valid;
  assign skid_pop = up_send || up_discard;

  // Credit counters
  // A down credit in the pin register is offered to the down path now, one
  // edge before it is counted. The count plus one is kept in a register of
  // its own, so that the offer is a multiplexer and not an adder. The channel
  // choice waits for the broadcast valid from the die centre, so the
  // counters take it last.
  logic [5:0] down_count_next;
  logic [5:0] down_count_plus;
  logic [7:0] up_credits_kept;
  logic [7:0] up_credits_spent;
  logic [5:0] down_count_kept;
  logic [5:0] down_count_spent;

  assign up_credits_kept = up_credits + 8'(up_credit_in);
  assign up_credits_spent = up_credits_kept - 8'd1;
  assign down_count_kept = down_count + 6'(down_credit_in);
  assign down_count_spent = down_count_kept - 6'd1;
  assign down_count_next = down_take ? down_count_spent : down_count_kept;

  always_ff @(posedge clk) begin
    if (rst || clear_credits) begin
      up_credits <= 8'd0;
      down_count <= 6'd0;
      down_count_plus <= 6'd1;
    end else begin
      up_credits <= up_send ? up_credits_spent : up_credits_kept;
      down_count <= down_count_next;
      down_count_plus <= down_take ? down_count_kept : down_count_kept + 6'd1;
    end
  end

  assign dn_credits = down_credit_in ? down_count_plus : down_count;

  // Framing of the packets being sent, for the drop after a restart
  always_ff @(posedge clk) begin
    if (rst) begin
      up_left <= 6'd0;
      up_drop <= 6'd0;
      down_open <= 1'b0;
      down_drop <= 1'b0;
    end else begin
      if (clear_credits) begin
        up_left <= 6'd0;
      end else if (up_send && head_sop) begin
        up_left <= head_header.length;
      end else if (up_send && up_left != 6'd0) begin
        up_left <= up_left - 6'd1;
      end
      up_drop <= up_drop - 6'(up_discard_word) + (up_discard_header ? head_header.length : 6'd0)
                 + (clear_credits ? up_left : 6'd0);

      if (clear_credits) begin
        down_open <= 1'b0;
      end else if (down_take) begin
        down_open <= !dn_last;
      end
      if (dn_valid && down_dropping) begin
        down_drop <= !dn_last;
      end else if (clear_credits) begin
        down_drop <= down_open;
      end
    end
  end

  // Channel register
  logic [63:0] out_data;
  logic out_valid;
  logic out_sop;
  logic out_vc;
  logic out_err;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_sop <= 1'b0;
      out_vc <= 1'b0;
    end else if (marker) begin
      out_valid <= 1'b0;
      out_sop <= 1'b1;
      out_vc <= send_reply;
    end else if (down_take) begin
      out_valid <= 1'b1;
      out_sop <= dn_sop;
      out_vc <= 1'b1;
    end else if (up_send) begin
      out_valid <= 1'b1;
      out_sop <= head_sop;
      out_vc <= 1'b0;
    end else begin
      out_valid <= 1'b0;
      out_sop <= 1'b0;
    end
  end

  // The broadcast word is selected by its valid bit alone, to keep the logic
  // after the long wires from the broadcast register short
  always_ff @(posedge clk) begin
    if (dn_valid) begin
      out_data <= dn_word;
      out_err <= dn_err;
    end else begin
      out_data <= head_word;
      out_err <= head_err;
    end
  end

  // Pin registers
  always_ff @(posedge clk) begin
    tx_data <= out_data;
    tx_valid <= out_valid;
    tx_sop <= out_sop;
    tx_vc <= out_vc;
    tx_err <= out_err;
  end

endmodule
