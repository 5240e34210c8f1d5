// Behavioural model of the fakeregfile_128x64 macro (128 x 64, one read and one write port)
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  logic [63:0] read_word;

  // Edge times and addresses of the last read and write, to find a read and a
  // write of one address at the same instant whichever clock block runs first
  realtime read_time;
  realtime write_time;
  logic [6:0] read_address;
  logic [6:0] write_address;
  int unsigned read_count;
  int unsigned spoiled_read;
  logic read_spoiled;

  initial begin
    read_time = -1.0;
    write_time = -1.0;
    read_count = 0;
    spoiled_read = 0;
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time = $realtime;
      write_address = waddr_in;
      if (read_time == $realtime && read_address == waddr_in) begin
        spoiled_read <= read_count;
      end
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      read_count = read_count + 1;
      read_time = $realtime;
      read_address = raddr_in;
      read_word <= memory[raddr_in];
      read_spoiled <= (write_time == $realtime) && (write_address == raddr_in);
    end
  end

  // A read of the address written at the same edge returns unknown data
  // until the next read
  assign rdata_out = (read_spoiled || spoiled_read == read_count) ? 'x : read_word;

endmodule
