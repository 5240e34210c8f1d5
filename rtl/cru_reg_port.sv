// Register port. The clk_reg side runs the four-phase handshake at the pins and
// passes one access at a time to the tree domain by a request and answer pair of
// levels, with the address and data held in registers while the request is high.
// The tree side holds the register map and the counters, reaches the routes and the
// flush command through their own handshakes, and answers with the read data held.
module cru_reg_port
  import cru_pkg::*;
#(
  parameter int LEAVES = 6
) (
  input  logic              clk_reg,
  input  logic              rst_reg,
  input  logic              clk_tree,
  input  logic              rst_tree,

  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [7:0]        reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,

  output logic              route_req,
  output logic              route_write,
  output logic [5:0]        route_class,
  output logic [27:0]       route_wdata,
  input  logic [27:0]       route_rdata,
  input  logic              route_done,

  output logic              flush_req,
  output logic [5:0]        flush_class,
  input  logic              flush_ack,

  output logic [19:0]       wait_limit,
  input  logic              wait_flag,
  input  logic [2:0]        wait_source,
  input  logic [5:0]        wait_class,
  input  logic [LINKS-1:0]  link_up,

  input  logic              count_mismatch,
  input  logic              count_unrouted_up,
  input  logic              count_unrouted_down,
  input  logic [LINKS-1:0]  count_cut,
  input  logic [2:0]        count_flushed
);

  // Register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_WAIT_LIMIT = 8'h02;
  localparam logic [7:0] ADDR_FLUSH = 8'h03;
  localparam logic [7:0] ADDR_COUNT_MISMATCH = 8'h04;
  localparam logic [7:0] ADDR_COUNT_UNROUTED = 8'h05;
  localparam logic [7:0] ADDR_COUNT_CUT = 8'h06;
  localparam logic [7:0] ADDR_COUNT_FLUSHED = 8'h07;

  localparam logic [31:0] ID_VALUE = {16'h4352, 8'h01, 8'(LEAVES)};

  // After a tree reset the first access waits this many tree cycles. It keeps
  // the held read data steady until the register side has sampled an answer
  // that it may have seen just before the reset, at most four clk_reg cycles.
  localparam int HOLD_OFF = 64;

  // Register side
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACK
  } port_state_t;

  port_state_t port_state;
  logic pin_req;
  logic pin_write;
  logic [7:0] pin_addr;
  logic [31:0] pin_wdata;
  logic request;
  logic held_write;
  logic [7:0] held_addr;
  logic [31:0] held_wdata;
  logic answer;
  logic answer_seen;
  logic [31:0] answer_data;
  logic port_start;
  logic acknowledge;

  always_ff @(posedge clk_reg) begin
    pin_req <= reg_req;
    pin_write <= reg_write;
    pin_addr <= reg_addr;
    pin_wdata <= reg_wdata;
  end

  cru_sync #(
    .WIDTH(1)
  ) u_answer_sync (
    .clk(clk_reg),
    .rst(rst_reg),
    .d(answer),
    .q(answer_seen)
  );

  assign port_start = (port_state == PORT_IDLE) && pin_req && !answer_seen;

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      port_state <= PORT_IDLE;
      request <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (port_start) begin
            request <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (answer_seen) begin
            request <= 1'b0;
            acknowledge <= 1'b1;
            port_state <= PORT_ACK;
          end
        end
        PORT_ACK: begin
          if (!pin_req) begin
            acknowledge <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
        default: port_state <= PORT_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!rst_reg && port_start) begin
      held_write <= pin_write;
      held_addr <= pin_addr;
      held_wdata <= pin_wdata;
    end
  end

  // The acknowledge falls with rst, one edge before its register clears
  assign reg_ack = acknowledge && !rst_reg;

  always_ff @(posedge clk_reg) begin
    if (!rst_reg && port_state == PORT_WAIT && answer_seen) begin
      reg_rdata <= answer_data;
    end
  end

  // Tree side
  typedef enum logic [2:0] {
    SERVE_IDLE,
    SERVE_ACCESS,
    SERVE_ROUTE,
    SERVE_FLUSH,
    SERVE_ANSWER
  } serve_state_t;

  serve_state_t serve_state;
  logic request_seen;
  logic dropped;
  logic [6:0] hold_off;
  logic access_write;
  logic [7:0] access_addr;
  logic [31:0] access_wdata;

  cru_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk_tree),
    .rst(rst_tree),
    .d(request),
    .q(request_seen)
  );

  // The held bus is sampled only once the synchronized request is seen
  always_ff @(posedge clk_tree) begin
    if (serve_state == SERVE_IDLE && request_seen) begin
      access_write <= held_write;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  logic route_access;
  logic flush_write;
  logic finish;

  assign route_access = (access_addr[7:6] == 2'b01);
  assign flush_write = access_write && (access_addr == ADDR_FLUSH);

  always_comb begin
    case (serve_state)
      SERVE_ACCESS: finish = !route_access && !flush_write;
      SERVE_ROUTE: finish = route_done;
      SERVE_FLUSH: finish = flush_ack;
      default: finish = 1'b0;
    endcase
  end

  // An access whose request fell while it was served, as a register-side reset
  // does, completes without an answer.
  always_ff @(posedge clk_tree) begin
    if (rst_tree) begin
      serve_state <= SERVE_IDLE;
      answer <= 1'b0;
      dropped <= 1'b0;
      hold_off <= 7'(HOLD_OFF);
    end else begin
      if (hold_off != '0) begin
        hold_off <= hold_off - 7'd1;
      end
      case (serve_state)
        SERVE_IDLE: begin
          dropped <= 1'b0;
          if (request_seen && hold_off == '0) begin
            serve_state <= SERVE_ACCESS;
          end
        end
        SERVE_ACCESS, SERVE_ROUTE, SERVE_FLUSH: begin
          if (!request_seen) begin
            dropped <= 1'b1;
          end
          if (finish && (dropped || !request_seen)) begin
            serve_state <= SERVE_IDLE;
          end else if (finish) begin
            answer <= 1'b1;
            serve_state <= SERVE_ANSWER;
          end else if (serve_state == SERVE_ACCESS && route_access) begin
            serve_state <= SERVE_ROUTE;
          end else if (serve_state == SERVE_ACCESS) begin
            serve_state <= SERVE_FLUSH;
          end
        end
        SERVE_ANSWER: begin
          if (!request_seen) begin
            answer <= 1'b0;
            serve_state <= SERVE_IDLE;
          end
        end
        default: serve_state <= SERVE_IDLE;
      endcase
    end
  end

  // Routes
  assign route_req = (serve_state == SERVE_ACCESS) && route_access;
  assign route_write = access_write;
  assign route_class = access_addr[5:0];
  assign route_wdata = access_wdata[27:0];

  // Flush command
  always_ff @(posedge clk_tree) begin
    if (rst_tree) begin
      flush_req <= 1'b0;
    end else if (serve_state == SERVE_ACCESS && flush_write) begin
      flush_req <= 1'b1;
    end else if (flush_ack) begin
      flush_req <= 1'b0;
    end
  end

  always_ff @(posedge clk_tree) begin
    if (serve_state == SERVE_ACCESS && flush_write) begin
      flush_class <= access_wdata[5:0];
    end
  end

  // Control registers
  logic register_write;

  assign register_write = (serve_state == SERVE_ACCESS) && access_write;

  always_ff @(posedge clk_tree) begin
    if (rst_tree) begin
      wait_limit <= 20'hF_FFFF;
    end else if (register_write && access_addr == ADDR_WAIT_LIMIT) begin
      wait_limit <= access_wdata[19:0];
    end
  end

  // Counters
  // A write clears a counter, and an event in the same cycle is lost.
  logic [15:0] mismatch_count;
  logic [15:0] unrouted_count;
  logic [15:0] cut_count;
  logic [15:0] flushed_count;
  logic [2:0] cut_events;

  always_comb begin
    cut_events = '0;
    for (int link = 0; link < LINKS; link++) begin
      cut_events = cut_events + {2'b00, count_cut[link]};
    end
  end

  always_ff @(posedge clk_tree) begin
    if (rst_tree) begin
      mismatch_count <= '0;
      unrouted_count <= '0;
      cut_count <= '0;
      flushed_count <= '0;
    end else begin
      if (register_write && access_addr == ADDR_COUNT_MISMATCH) begin
        mismatch_count <= '0;
      end else begin
        mismatch_count <= mismatch_count + {15'd0, count_mismatch};
      end
      if (register_write && access_addr == ADDR_COUNT_UNROUTED) begin
        unrouted_count <= '0;
      end else begin
        unrouted_count <= unrouted_count + {15'd0, count_unrouted_up} + {15'd0, count_unrouted_down};
      end
      if (register_write && access_addr == ADDR_COUNT_CUT) begin
        cut_count <= '0;
      end else begin
        cut_count <= cut_count + {13'd0, cut_events};
      end
      if (register_write && access_addr == ADDR_COUNT_FLUSHED) begin
        flushed_count <= '0;
      end else begin
        flushed_count <= flushed_count + {13'd0, count_flushed};
      end
    end
  end

  // Answer data
  logic [31:0] read_value;

  always_comb begin
    case (access_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = {10'd0, wait_class, 4'd0, wait_source, wait_flag, 2'd0, link_up};
      ADDR_WAIT_LIMIT: read_value = {12'd0, wait_limit};
      ADDR_COUNT_MISMATCH: read_value = {16'd0, mismatch_count};
      ADDR_COUNT_UNROUTED: read_value = {16'd0, unrouted_count};
      ADDR_COUNT_CUT: read_value = {16'd0, cut_count};
      ADDR_COUNT_FLUSHED: read_value = {16'd0, flushed_count};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk_tree) begin
    if (serve_state == SERVE_ACCESS && !route_access) begin
      answer_data <= access_write ? 32'd0 : read_value;
    end else if (serve_state == SERVE_ROUTE && route_done) begin
      answer_data <= access_write ? 32'd0 : {4'd0, route_rdata};
    end
  end

endmodule
