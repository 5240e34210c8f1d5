  // Neighbours. Up words that the port accepts form whole packets, a header
  // when no word of the last packet is owed. The partner sends only on a
  // credit, so the buffer never holds more than its 128 entries, and the
  // scheduler pops only words that the buffer counts.
  wire accept_up = gold__pin_valid && !gold__pin_vc && (gold__state == 2'd2);

  always_comb begin
    if (age != 2'd0) begin
      if (accept_up) assume (gold__pin_sop == (gold__up_left == 6'd0));
      if (accept_up) assume ({1'b0, gold__up_count} < 9'd128 + {3'd0, up_pop});
      assume ({2'd0, up_pop} <= gold__up_count);
    end
  end

  // Snoop of the newest header
  wire [6:0] snoop_distance = gold__up_tail - gold__up_snoop_addr;
  wire [6:0] snoop_offset = gold__up_snoop_addr - gold__up_head;
  wire snoop_held = {1'b0, snoop_offset} < gold__up_count;
  wire buffer_fresh = (gold__up_tail == 7'd0) && (gold__up_head == 7'd0) && (gold__up_count == 8'd0)
                      && (gold__up_left == 6'd0) && !gold__up_snoop_valid;

  always_comb begin
    if (age != 2'd0) begin
      count_matches: assert ((gold__up_count <= 8'd128) && (gold__up_count[6:0] == gold__up_tail - gold__up_head));
      snoop_near_tail: assert (buffer_fresh
                               || ((snoop_distance != 7'd0) && ({1'b0, snoop_distance} + {2'd0, gold__up_left} <= 8'd33)));
      snoop_valid_when_held: assert (gold__up_snoop_valid || !snoop_held);
    end
  end

  // The link comes up, data words arrive, and the snoop's entry is popped
  // while later words are still held
  always_comb begin
    if (age != 2'd0) begin
      cover (accept_up && !gold__pin_sop);
      cover (!gold__up_snoop_valid && (gold__up_count != 8'd0));
    end
  end
