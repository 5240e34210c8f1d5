// Route tables. The scheduler copy and the down copy hold the same 64 routes, each
// in its own single-port macro beside a flop array of valid bits that reset clears.
// A register write goes to the scheduler copy in one cycle and to the down copy in
// the next, with the scheduler held off in both. While the down copy is written,
// a down lookup reads the scheduler copy instead, so it is never delayed.
module cru_route
  import cru_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        sched_lookup,
  input  logic [5:0]  sched_class,
  output logic [27:0] sched_route,
  output logic        sched_stall,

  input  logic        down_lookup,
  input  logic [5:0]  down_class,
  output logic [27:0] down_route,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_class,
  input  logic [27:0] reg_wdata,
  output logic [27:0] reg_rdata,
  output logic        reg_done
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_SCHED,
    WRITE_DOWN,
    READ,
    READ_CAPTURE
  } state_t;

  state_t state;
  logic [5:0] request_class;
  logic [27:0] request_data;

  // Register access sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req && reg_write) begin
            state <= WRITE_SCHED;
          end else if (reg_req) begin
            state <= READ;
          end
        end
        WRITE_SCHED: state <= WRITE_DOWN;
        WRITE_DOWN: state <= IDLE;
        READ: state <= READ_CAPTURE;
        READ_CAPTURE: state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && reg_req) begin
      request_class <= reg_class;
      request_data <= reg_wdata;
    end
  end

  assign sched_stall = (state == WRITE_SCHED) || (state == WRITE_DOWN) || (state == READ);

  // Scheduler copy
  logic sched_enable;
  logic sched_write;
  logic [5:0] sched_addr;
  logic [27:0] sched_rdata;
  logic [CLASSES-1:0] sched_valid;
  logic sched_valid_read;

  always_comb begin
    sched_enable = sched_lookup;
    sched_write = 1'b0;
    sched_addr = sched_class;
    if (state == WRITE_SCHED) begin
      sched_enable = 1'b1;
      sched_write = 1'b1;
      sched_addr = request_class;
    end else if (state == READ) begin
      sched_enable = 1'b1;
      sched_addr = request_class;
    end else if (state == WRITE_DOWN) begin
      sched_enable = down_lookup;
      sched_addr = down_class;
    end
  end

  cru_ram_1rw_64x28 u_sched_table (
    .clk(clk),
    .enable(sched_enable),
    .write(sched_write),
    .addr(sched_addr),
    .wdata(request_data),
    .rdata(sched_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      sched_valid <= '0;
    end else if (state == WRITE_SCHED) begin
      sched_valid[request_class] <= request_data[ROUTE_VALID_BIT];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sched_valid_read <= 1'b0;
    end else if (sched_enable && !sched_write) begin
      sched_valid_read <= sched_valid[sched_addr];
    end
  end

  // Down copy
  logic down_enable;
  logic down_write;
  logic [5:0] down_addr;
  logic [27:0] down_rdata;
  logic [CLASSES-1:0] down_valid;
  logic down_valid_read;
  logic down_from_sched;

  assign down_enable = (state == WRITE_DOWN) || down_lookup;
  assign down_write = (state == WRITE_DOWN);
  assign down_addr = (state == WRITE_DOWN) ? request_class : down_class;

  cru_ram_1rw_64x28 u_down_table (
    .clk(clk),
    .enable(down_enable),
    .write(down_write),
    .addr(down_addr),
    .wdata(request_data),
    .rdata(down_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      down_valid <= '0;
    end else if (state == WRITE_DOWN) begin
      down_valid[request_class] <= request_data[ROUTE_VALID_BIT];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      down_valid_read <= 1'b0;
    end else if (down_enable && !down_write) begin
      down_valid_read <= down_valid[down_addr];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      down_from_sched <= 1'b0;
    end else if (down_lookup) begin
      down_from_sched <= (state == WRITE_DOWN);
    end
  end

  // Route words
  // Bit 18 of every word read comes from the valid flops, because the macros are
  // not cleared by reset.
  logic [27:0] sched_word;
  logic [27:0] down_word;

  always_comb begin
    sched_word = sched_rdata;
    sched_word[ROUTE_VALID_BIT] = sched_valid_read;
    down_word = down_rdata;
    down_word[ROUTE_VALID_BIT] = down_valid_read;
  end

  assign sched_route = sched_word;
  assign down_route = down_from_sched ? sched_word : down_word;

  // Register reply
  always_ff @(posedge clk) begin
    if (state == READ_CAPTURE) begin
      reg_rdata <= sched_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= (state == WRITE_DOWN) || (state == READ_CAPTURE);
    end
  end

endmodule
