// Unit bench of the fakeregfile_128x64 model and the buffer wrapper around it
module tb_ram;

  logic clk;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic        wr_en;
  logic [6:0]  wr_addr;
  logic [63:0] wr_data;
  logic        rd_en;
  logic [6:0]  rd_addr;
  logic [63:0] rd_data;

  cru_ram_1r1w_128x64 dut (
    .wr_clk(clk),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_clk(clk),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data)
  );

  // A second model on its own, for the write mask
  logic        mask_wen;
  logic [6:0]  mask_addr;
  logic [63:0] mask_data;
  logic [63:0] mask_bits;
  logic        mask_ren;
  logic [63:0] mask_out;

  fakeregfile_128x64 u_masked (
    .rclk(clk),
    .wclk(clk),
    .ren_in(mask_ren),
    .wen_in(mask_wen),
    .raddr_in(mask_addr),
    .waddr_in(mask_addr),
    .wdata_in(mask_data),
    .wmask_in(mask_bits),
    .rdata_out(mask_out)
  );

  logic [63:0] model [128];
  int errors = 0;
  int reads = 0;
  int fault = 0;
  bit four_state;

  task automatic fail(input string text);
    $display("MISMATCH %s", text);
    errors++;
  endtask

  // Each read is checked in the cycle after the edge that loads the wrapper register
  logic [1:0] read_stage;
  logic [6:0] read_address [2];
  logic [63:0] read_expect [2];
  bit check_on = 1'b0;

  always @(posedge clk) begin
    read_stage <= {read_stage[0], rd_en && check_on};
    read_address[0] <= rd_addr;
    read_address[1] <= read_address[0];
    read_expect[0] <= model[rd_addr];
    read_expect[1] <= read_expect[0];
    if (wr_en) begin
      model[wr_addr] <= wr_data;
    end
  end

  always @(negedge clk) begin
    int stage;
    stage = (fault == 1) ? 0 : 1;
    if (read_stage[stage] && rd_data !== read_expect[stage]) begin
      fail($sformatf("read of %0d gave %h, expected %h", read_address[stage], rd_data, read_expect[stage]));
    end
    if (read_stage[stage]) begin
      reads++;
    end
  end

  initial begin
    logic probe;
    logic [63:0] held;
    probe = 1'bx;
    four_state = $isunknown(probe);
    if (!$value$plusargs("fault=%d", fault)) begin
      fault = 0;
    end
    read_stage = 2'b00;
    wr_en = 1'b0;
    rd_en = 1'b0;
    mask_wen = 1'b0;
    mask_ren = 1'b0;
    @(negedge clk);

    // Fill every entry
    for (int a = 0; a < 128; a++) begin
      wr_en = 1'b1;
      wr_addr = 7'(a);
      wr_data = {$urandom(), $urandom()};
      @(negedge clk);
    end
    wr_en = 1'b0;
    @(negedge clk);

    // Random reads and writes of different addresses
    check_on = 1'b1;
    for (int step = 0; step < 4000; step++) begin
      wr_en = $urandom_range(1) != 0;
      wr_addr = 7'($urandom_range(127));
      wr_data = {$urandom(), $urandom()};
      rd_en = $urandom_range(3) != 0;
      rd_addr = 7'($urandom_range(127));
      if (wr_en && rd_addr == wr_addr) begin
        rd_addr = rd_addr + 7'd1;
      end
      @(negedge clk);
    end
    wr_en = 1'b0;
    rd_en = 1'b0;
    check_on = 1'b0;
    repeat (3) @(negedge clk);

    // The output holds while no read is made, through writes of its address
    held = rd_data;
    wr_en = 1'b1;
    wr_addr = read_address[1];
    wr_data = ~held;
    @(negedge clk);
    wr_en = 1'b0;
    repeat (5) @(negedge clk);
    if (rd_data !== held) begin
      fail($sformatf("output changed to %h without a read", rd_data));
    end

    // A read of the address written at the same edge is unknown until the next read
    wr_en = 1'b1;
    wr_addr = 7'd9;
    wr_data = 64'h0123_4567_89AB_CDEF;
    rd_en = 1'b1;
    rd_addr = 7'd9;
    @(negedge clk);
    wr_en = 1'b0;
    rd_en = 1'b0;
    repeat (3) @(negedge clk);
    if (four_state && !$isunknown(rd_data)) begin
      fail($sformatf("read colliding with a write gave %h", rd_data));
    end
    rd_en = 1'b1;
    @(negedge clk);
    rd_en = 1'b0;
    @(negedge clk);
    if (rd_data !== 64'h0123_4567_89AB_CDEF) begin
      fail($sformatf("read after the collision gave %h", rd_data));
    end

    // Write mask: only the masked bits change
    mask_wen = 1'b1;
    mask_addr = 7'd3;
    mask_data = 64'hFFFF_FFFF_FFFF_FFFF;
    mask_bits = 64'hFFFF_FFFF_FFFF_FFFF;
    @(negedge clk);
    mask_data = 64'h0;
    mask_bits = 64'h00FF_0000_0000_FF00;
    @(negedge clk);
    mask_wen = 1'b0;
    mask_ren = 1'b1;
    @(negedge clk);
    mask_ren = 1'b0;
    @(negedge clk);
    if (mask_out !== 64'hFF00_FFFF_FFFF_00FF) begin
      fail($sformatf("masked write left %h", mask_out));
    end

    $display("RESULT ram reads %0d four_state %0d errors %0d", reads, four_state, errors);
    if (errors != 0 || reads < 2000) begin
      $fatal(1, "ram failed");
    end
    $display("PASS ram %0d", reads);
    $finish;
  end

endmodule
