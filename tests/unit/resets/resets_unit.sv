// Reset synchronizers, both two-clock buffers and the register port, wired as in the top
module resets_unit (
  input  logic        clk_tree,
  input  logic        clk_noc,
  input  logic        clk_reg,
  input  logic        rst_tree_n,
  input  logic        rst_noc_n,
  input  logic        rst_reg_n,

  input  logic [63:0] in_tdata,
  input  logic        in_tvalid,
  input  logic        in_tlast,
  output logic        in_tready,
  output logic [7:0]  src_count,
  output logic [6:0]  src_head,
  input  logic        src_rd_en,
  input  logic [6:0]  src_rd_addr,
  output logic [63:0] src_rd_data,
  input  logic [5:0]  src_pop,

  input  logic        ej_valid,
  input  logic [63:0] ej_word,
  input  logic        ej_sop,
  input  logic        ej_err,
  input  logic        ej_last,
  output logic [7:0]  ej_space,
  output logic [63:0] out_tdata,
  output logic        out_tvalid,
  output logic        out_tlast,
  input  logic        out_tready,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        route_req,
  input  logic        route_done,
  output logic        flush_req,
  input  logic        flush_ack,
  input  logic        count_event
);

  import cru_pkg::*;

  logic rst_tree;
  logic rst_noc;
  logic rst_reg;

  cru_reset_sync u_rst_tree (
    .clk(clk_tree),
    .rst_n(rst_tree_n),
    .test_mode(1'b0),
    .rst(rst_tree)
  );

  cru_reset_sync u_rst_noc (
    .clk(clk_noc),
    .rst_n(rst_noc_n),
    .test_mode(1'b0),
    .rst(rst_noc)
  );

  cru_reset_sync u_rst_reg (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .test_mode(1'b0),
    .rst(rst_reg)
  );

  cru_inject u_inject (
    .clk_noc(clk_noc),
    .rst_noc(rst_noc),
    .clk_tree(clk_tree),
    .rst_tree(rst_tree),
    .axis_tdata(in_tdata),
    .axis_tvalid(in_tvalid),
    .axis_tlast(in_tlast),
    .axis_tready(in_tready),
    .src_count(src_count),
    .src_head(src_head),
    .src_rd_en(src_rd_en),
    .src_rd_addr(src_rd_addr),
    .src_rd_data(src_rd_data),
    .src_pop(src_pop)
  );

  cru_eject u_eject (
    .clk_tree(clk_tree),
    .rst_tree(rst_tree),
    .clk_noc(clk_noc),
    .rst_noc(rst_noc),
    .wr_valid(ej_valid),
    .wr_word(ej_word),
    .wr_sop(ej_sop),
    .wr_err(ej_err),
    .wr_last(ej_last),
    .wr_space(ej_space),
    .axis_tdata(out_tdata),
    .axis_tvalid(out_tvalid),
    .axis_tlast(out_tlast),
    .axis_tready(out_tready)
  );

  logic        route_write;
  logic [5:0]  route_class;
  logic [27:0] route_wdata;
  logic [5:0]  flush_class;
  logic [19:0] wait_limit;

  cru_reg_port #(.LEAVES(6)) u_reg_port (
    .clk_reg(clk_reg),
    .rst_reg(rst_reg),
    .clk_tree(clk_tree),
    .rst_tree(rst_tree),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .route_req(route_req),
    .route_write(route_write),
    .route_class(route_class),
    .route_wdata(route_wdata),
    .route_rdata({22'd0, route_class}),
    .route_done(route_done),
    .flush_req(flush_req),
    .flush_class(flush_class),
    .flush_ack(flush_ack),
    .wait_limit(wait_limit),
    .wait_flag(count_event),
    .wait_source(3'd1),
    .wait_class(6'd5),
    .link_up({LINKS{1'b1}}),
    .count_mismatch(count_event),
    .count_unrouted_up(count_event),
    .count_unrouted_down(1'b0),
    .count_cut({LINKS{count_event}}),
    .count_flushed({2'd0, count_event})
  );

endmodule
