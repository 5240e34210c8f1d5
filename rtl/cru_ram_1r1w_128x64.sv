// Buffer memory: one fakeregfile_128x64 with an output register on the read clock
module cru_ram_1r1w_128x64 (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic [63:0] macro_data;
  logic read_done;

  fakeregfile_128x64 u_macro (
    .rclk(rd_clk),
    .wclk(wr_clk),
    .ren_in(rd_en),
    .wen_in(wr_en),
    .raddr_in(rd_addr),
    .waddr_in(wr_addr),
    .wdata_in(wr_data),
    .wmask_in({64{1'b1}}),
    .rdata_out(macro_data)
  );

  // Output register, loaded one edge after each read
  always_ff @(posedge rd_clk) begin
    read_done <= rd_en;
  end

  always_ff @(posedge rd_clk) begin
    if (read_done) begin
      rd_data <= macro_data;
    end
  end

endmodule
