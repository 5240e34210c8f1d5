  // Link 4's snoop flag is low only when its address is an entry that the
  // link buffer no longer holds, as proof mutant_105_link shows
  wire [6:0] snoop_offset = src_snoop_addr[34:28] - src_head[34:28];

  always_comb begin
    if (age != 2'd0) assume (src_snoop_valid[4] || !({1'b0, snoop_offset} < src_count[39:32]));
  end
