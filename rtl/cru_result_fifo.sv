// Result queue: a flop array behind an output register whose valid bits are one-hot by destination
module cru_result_fifo
  import cru_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,

  input  logic               in_valid,
  input  logic [63:0]        in_word,
  input  logic               in_sop,
  input  logic               in_err,
  input  logic [LINKS:0]     in_dest,

  output logic [LINKS-1:0]   res_valid,
  output logic [63:0]        res_word,
  output logic               res_sop,
  output logic               res_err,
  input  logic [LINKS-1:0]   res_ready,

  output logic               root_valid,
  output logic [63:0]        root_word,
  output logic               root_sop,
  output logic               root_err,
  input  logic               root_ready,

  output logic               taken
);

  // DEPTH is a power of two, so the pointers wrap by themselves
  localparam int POINTER_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic [LINKS:0] dest;
    logic sop;
    logic err;
    logic [63:0] word;
  } entry_t;

  entry_t [DEPTH-1:0] storage;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0] stored;

  logic [LINKS:0] out_dest;
  logic [63:0] out_word;
  logic out_sop;
  logic out_err;

  // Output hand-off
  logic out_free;
  logic load_stored;
  logic load_input;
  logic store_input;
  entry_t input_entry;

  assign taken = |(out_dest & {root_ready, res_ready});
  assign out_free = taken || (out_dest == '0);
  assign load_stored = out_free && (stored != '0);
  assign load_input = out_free && (stored == '0) && in_valid;
  assign store_input = in_valid && !load_input;

  assign input_entry.dest = in_dest;
  assign input_entry.sop = in_sop;
  assign input_entry.err = in_err;
  assign input_entry.word = in_word;

  // Queue pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
    end else begin
      if (load_stored) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (store_input) begin
        write_pointer <= write_pointer + 1'b1;
      end
      stored <= stored + (POINTER_BITS + 1)'(store_input) - (POINTER_BITS + 1)'(load_stored);
    end
  end

  // Each entry has a clock gate of its own
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clock;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    assign entry_write[entry] = store_input && (write_pointer == POINTER_BITS'(entry));

    cru_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write[entry]),
      .test_enable(test_enable),
      .gclk(entry_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      storage[entry] <= input_entry;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_dest <= '0;
    end else if (load_stored) begin
      out_dest <= storage[read_pointer].dest;
    end else if (load_input) begin
      out_dest <= in_dest;
    end else if (taken) begin
      out_dest <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_stored) begin
      out_word <= storage[read_pointer].word;
      out_sop <= storage[read_pointer].sop;
      out_err <= storage[read_pointer].err;
    end else if (load_input) begin
      out_word <= in_word;
      out_sop <= in_sop;
      out_err <= in_err;
    end
  end

  assign res_valid = out_dest[LINKS-1:0];
  assign res_word = out_word;
  assign res_sop = out_sop;
  assign res_err = out_err;
  assign root_valid = out_dest[LINKS];
  assign root_word = out_word;
  assign root_sop = out_sop;
  assign root_err = out_err;

endmodule
