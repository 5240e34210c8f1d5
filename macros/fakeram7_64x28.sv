// Behavioural model of the fakeram7_64x28 route table macro
module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] memory [64];

  // Single port
  // An unknown enable, write enable or address spoils what it may have touched, so
  // that four-state runs show a control fault instead of hiding it.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      if ($isunknown(addr_in)) begin
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in];
      end
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      if ($isunknown(addr_in)) begin
        for (int entry = 0; entry < 64; entry++) begin
          memory[entry] <= 'x;
        end
      end else begin
        memory[addr_in] <= wd_in;
      end
    end else if (ce_in !== 1'b0) begin
      if (we_in !== 1'b1) begin
        rd_out <= 'x;
      end
      if (we_in !== 1'b0 && !$isunknown(addr_in)) begin
        memory[addr_in] <= 'x;
      end else if (we_in !== 1'b0) begin
        for (int entry = 0; entry < 64; entry++) begin
          memory[entry] <= 'x;
        end
      end
    end
  end

endmodule
