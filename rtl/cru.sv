// PAITA-CRU collective reduction unit. Contributions from the six links and
// the local cores are aligned word by word, combined in a fixed order and
// sent to the parent link; results coming down are broadcast to the child
// links and the cores.
module cru
  import cru_pkg::*;
#(
  parameter int LEAVES = 4,
  parameter int SCAN_CHAINS = 96
) (
  input  logic        clk_tree,
  input  logic        clk_noc,
  input  logic        clk_reg,
  input  logic        scan_clk,
  input  logic        rst_tree_n,
  input  logic        rst_noc_n,
  input  logic        rst_reg_n,

  input  logic [63:0] link0_rx_data,
  input  logic        link0_rx_valid,
  input  logic        link0_rx_sop,
  input  logic        link0_rx_vc,
  input  logic        link0_rx_err,
  output logic [1:0]  link0_rx_credit,
  output logic [63:0] link0_tx_data,
  output logic        link0_tx_valid,
  output logic        link0_tx_sop,
  output logic        link0_tx_vc,
  output logic        link0_tx_err,
  input  logic [1:0]  link0_tx_credit,

  input  logic [63:0] link1_rx_data,
  input  logic        link1_rx_valid,
  input  logic        link1_rx_sop,
  input  logic        link1_rx_vc,
  input  logic        link1_rx_err,
  output logic [1:0]  link1_rx_credit,
  output logic [63:0] link1_tx_data,
  output logic        link1_tx_valid,
  output logic        link1_tx_sop,
  output logic        link1_tx_vc,
  output logic        link1_tx_err,
  input  logic [1:0]  link1_tx_credit,

  input  logic [63:0] link2_rx_data,
  input  logic        link2_rx_valid,
  input  logic        link2_rx_sop,
  input  logic        link2_rx_vc,
  input  logic        link2_rx_err,
  output logic [1:0]  link2_rx_credit,
  output logic [63:0] link2_tx_data,
  output logic        link2_tx_valid,
  output logic        link2_tx_sop,
  output logic        link2_tx_vc,
  output logic        link2_tx_err,
  input  logic [1:0]  link2_tx_credit,

  input  logic [63:0] link3_rx_data,
  input  logic        link3_rx_valid,
  input  logic        link3_rx_sop,
  input  logic        link3_rx_vc,
  input  logic        link3_rx_err,
  output logic [1:0]  link3_rx_credit,
  output logic [63:0] link3_tx_data,
  output logic        link3_tx_valid,
  output logic        link3_tx_sop,
  output logic        link3_tx_vc,
  output logic        link3_tx_err,
  input  logic [1:0]  link3_tx_credit,

  input  logic [63:0] link4_rx_data,
  input  logic        link4_rx_valid,
  input  logic        link4_rx_sop,
  input  logic        link4_rx_vc,
  input  logic        link4_rx_err,
  output logic [1:0]  link4_rx_credit,
  output logic [63:0] link4_tx_data,
  output logic        link4_tx_valid,
  output logic        link4_tx_sop,
  output logic        link4_tx_vc,
  output logic        link4_tx_err,
  input  logic [1:0]  link4_tx_credit,

  input  logic [63:0] link5_rx_data,
  input  logic        link5_rx_valid,
  input  logic        link5_rx_sop,
  input  logic        link5_rx_vc,
  input  logic        link5_rx_err,
  output logic [1:0]  link5_rx_credit,
  output logic [63:0] link5_tx_data,
  output logic        link5_tx_valid,
  output logic        link5_tx_sop,
  output logic        link5_tx_vc,
  output logic        link5_tx_err,
  input  logic [1:0]  link5_tx_credit,
  input  logic [63:0] axis_in_tdata,
  input  logic        axis_in_tvalid,
  input  logic        axis_in_tlast,
  output logic        axis_in_tready,

  output logic [63:0] axis_out_tdata,
  output logic        axis_out_tvalid,
  output logic        axis_out_tlast,
  input  logic        axis_out_tready,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic [2:0]  occ_tree_pulses,
  input  logic [2:0]  occ_noc_pulses
);

  // Clock roots
  logic clk_tree_root;
  logic clk_noc_root;
  logic clk_reg_root;

  cru_occ u_occ_tree (
    .clk_pll(clk_tree),
    .scan_clk(scan_clk),
    .rst_n(rst_tree_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .pulses(occ_tree_pulses),
    .clk_out(clk_tree_root)
  );

  cru_occ u_occ_noc (
    .clk_pll(clk_noc),
    .scan_clk(scan_clk),
    .rst_n(rst_noc_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .pulses(occ_noc_pulses),
    .clk_out(clk_noc_root)
  );

  cru_clock_mux u_mux_reg (
    .clk_func(clk_reg),
    .clk_test(scan_clk),
    .select_test(test_mode),
    .rst_n(rst_reg_n),
    .clk_out(clk_reg_root)
  );

  // Resets
  logic rst_tree;
  logic rst_noc;
  logic rst_reg;

  cru_reset_sync u_rst_tree (
    .clk(clk_tree_root),
    .rst_n(rst_tree_n),
    .test_mode(test_mode),
    .rst(rst_tree)
  );

  cru_reset_sync u_rst_noc (
    .clk(clk_noc_root),
    .rst_n(rst_noc_n),
    .test_mode(test_mode),
    .rst(rst_noc)
  );

  cru_reset_sync u_rst_reg (
    .clk(clk_reg_root),
    .rst_n(rst_reg_n),
    .test_mode(test_mode),
    .rst(rst_reg)
  );

  // Link pins as arrays
  logic [LINKS-1:0][63:0] rx_data;
  logic [LINKS-1:0] rx_valid;
  logic [LINKS-1:0] rx_sop;
  logic [LINKS-1:0] rx_vc;
  logic [LINKS-1:0] rx_err;
  logic [LINKS-1:0][1:0] rx_credit;
  logic [LINKS-1:0][63:0] tx_data;
  logic [LINKS-1:0] tx_valid;
  logic [LINKS-1:0] tx_sop;
  logic [LINKS-1:0] tx_vc;
  logic [LINKS-1:0] tx_err;
  logic [LINKS-1:0][1:0] tx_credit;

  assign rx_data[0] = link0_rx_data;
  assign rx_valid[0] = link0_rx_valid;
  assign rx_sop[0] = link0_rx_sop;
  assign rx_vc[0] = link0_rx_vc;
  assign rx_err[0] = link0_rx_err;
  assign link0_rx_credit = rx_credit[0];
  assign link0_tx_data = tx_data[0];
  assign link0_tx_valid = tx_valid[0];
  assign link0_tx_sop = tx_sop[0];
  assign link0_tx_vc = tx_vc[0];
  assign link0_tx_err = tx_err[0];
  assign tx_credit[0] = link0_tx_credit;

  assign rx_data[1] = link1_rx_data;
  assign rx_valid[1] = link1_rx_valid;
  assign rx_sop[1] = link1_rx_sop;
  assign rx_vc[1] = link1_rx_vc;
  assign rx_err[1] = link1_rx_err;
  assign link1_rx_credit = rx_credit[1];
  assign link1_tx_data = tx_data[1];
  assign link1_tx_valid = tx_valid[1];
  assign link1_tx_sop = tx_sop[1];
  assign link1_tx_vc = tx_vc[1];
  assign link1_tx_err = tx_err[1];
  assign tx_credit[1] = link1_tx_credit;

  assign rx_data[2] = link2_rx_data;
  assign rx_valid[2] = link2_rx_valid;
  assign rx_sop[2] = link2_rx_sop;
  assign rx_vc[2] = link2_rx_vc;
  assign rx_err[2] = link2_rx_err;
  assign link2_rx_credit = rx_credit[2];
  assign link2_tx_data = tx_data[2];
  assign link2_tx_valid = tx_valid[2];
  assign link2_tx_sop = tx_sop[2];
  assign link2_tx_vc = tx_vc[2];
  assign link2_tx_err = tx_err[2];
  assign tx_credit[2] = link2_tx_credit;

  assign rx_data[3] = link3_rx_data;
  assign rx_valid[3] = link3_rx_valid;
  assign rx_sop[3] = link3_rx_sop;
  assign rx_vc[3] = link3_rx_vc;
  assign rx_err[3] = link3_rx_err;
  assign link3_rx_credit = rx_credit[3];
  assign link3_tx_data = tx_data[3];
  assign link3_tx_valid = tx_valid[3];
  assign link3_tx_sop = tx_sop[3];
  assign link3_tx_vc = tx_vc[3];
  assign link3_tx_err = tx_err[3];
  assign tx_credit[3] = link3_tx_credit;

  assign rx_data[4] = link4_rx_data;
  assign rx_valid[4] = link4_rx_valid;
  assign rx_sop[4] = link4_rx_sop;
  assign rx_vc[4] = link4_rx_vc;
  assign rx_err[4] = link4_rx_err;
  assign link4_rx_credit = rx_credit[4];
  assign link4_tx_data = tx_data[4];
  assign link4_tx_valid = tx_valid[4];
  assign link4_tx_sop = tx_sop[4];
  assign link4_tx_vc = tx_vc[4];
  assign link4_tx_err = tx_err[4];
  assign tx_credit[4] = link4_tx_credit;

  assign rx_data[5] = link5_rx_data;
  assign rx_valid[5] = link5_rx_valid;
  assign rx_sop[5] = link5_rx_sop;
  assign rx_vc[5] = link5_rx_vc;
  assign rx_err[5] = link5_rx_err;
  assign link5_rx_credit = rx_credit[5];
  assign link5_tx_data = tx_data[5];
  assign link5_tx_valid = tx_valid[5];
  assign link5_tx_sop = tx_sop[5];
  assign link5_tx_vc = tx_vc[5];
  assign link5_tx_err = tx_err[5];
  assign tx_credit[5] = link5_tx_credit;
  // Up-path sources: links 0 to 5 and the injection buffer
  logic [SOURCES-1:0][7:0] src_count;
  logic [SOURCES-1:0][6:0] src_head;
  logic [SOURCES-1:0] src_rd_en;
  logic [SOURCES-1:0][6:0] src_rd_addr;
  logic [SOURCES-1:0][63:0] src_rd_data;
  logic [SOURCES-1:0] src_rd_err;
  logic [SOURCES-1:0][5:0] src_pop;
  logic [SOURCES-1:0] src_snoop_valid;
  logic [SOURCES-1:0][6:0] src_snoop_addr;
  logic [SOURCES-1:0][63:0] src_snoop_word;

  // Down-path sources from the links
  logic [LINKS-1:0] dn_valid;
  logic [LINKS-1:0][63:0] dn_word;
  logic [LINKS-1:0] dn_sop;
  logic [LINKS-1:0] dn_err;
  logic [LINKS-1:0] dn_pop;
  logic [LINKS-1:0] dn_peek_valid;
  logic [LINKS-1:0][5:0] dn_peek_class;

  // Link restart control, receive side to transmit side
  logic [LINKS-1:0] link_up;
  logic [LINKS-1:0] link_send_request;
  logic [LINKS-1:0] link_send_reply;
  logic [LINKS-1:0] link_clear_credits;
  logic [LINKS-1:0] link_accept_credits;
  logic [LINKS-1:0] link_cut;

  // Up results to the transmit ports
  logic [LINKS-1:0] res_valid;
  logic [63:0] res_word;
  logic res_sop;
  logic res_err;
  logic [LINKS-1:0] res_ready;

  // Down broadcast to the transmit ports
  logic [LINKS-1:0] bc_valid;
  logic [63:0] bc_word;
  logic bc_sop;
  logic bc_err;
  logic bc_last;
  logic [LINKS-1:0][5:0] tx_down_credits;

  genvar link;
  generate
    for (link = 0; link < LINKS; link++) begin : gen_link
      cru_link_rx #(.INDEX(link)) u_rx (
        .clk(clk_tree_root),
        .rst(rst_tree),
        .test_enable(scan_en),
        .rx_data(rx_data[link]),
        .rx_valid(rx_valid[link]),
        .rx_sop(rx_sop[link]),
        .rx_vc(rx_vc[link]),
        .rx_err(rx_err[link]),
        .rx_credit(rx_credit[link]),
        .up_count(src_count[link]),
        .up_head(src_head[link]),
        .up_rd_en(src_rd_en[link]),
        .up_rd_addr(src_rd_addr[link]),
        .up_rd_data(src_rd_data[link]),
        .up_rd_err(src_rd_err[link]),
        .up_pop(src_pop[link]),
        .up_snoop_valid(src_snoop_valid[link]),
        .up_snoop_addr(src_snoop_addr[link]),
        .up_snoop_word(src_snoop_word[link]),
        .dn_valid(dn_valid[link]),
        .dn_word(dn_word[link]),
        .dn_sop(dn_sop[link]),
        .dn_err(dn_err[link]),
        .dn_pop(dn_pop[link]),
        .dn_peek_valid(dn_peek_valid[link]),
        .dn_peek_class(dn_peek_class[link]),
        .link_up(link_up[link]),
        .send_request(link_send_request[link]),
        .send_reply(link_send_reply[link]),
        .clear_credits(link_clear_credits[link]),
        .accept_credits(link_accept_credits[link]),
        .cut(link_cut[link])
      );

      cru_link_tx #(.INDEX(link)) u_tx (
        .clk(clk_tree_root),
        .rst(rst_tree),
        .test_enable(scan_en),
        .tx_data(tx_data[link]),
        .tx_valid(tx_valid[link]),
        .tx_sop(tx_sop[link]),
        .tx_vc(tx_vc[link]),
        .tx_err(tx_err[link]),
        .tx_credit(tx_credit[link]),
        .link_up(link_up[link]),
        .send_request(link_send_request[link]),
        .send_reply(link_send_reply[link]),
        .clear_credits(link_clear_credits[link]),
        .accept_credits(link_accept_credits[link]),
        .up_valid(res_valid[link]),
        .up_word(res_word),
        .up_sop(res_sop),
        .up_err(res_err),
        .up_ready(res_ready[link]),
        .dn_valid(bc_valid[link]),
        .dn_word(bc_word),
        .dn_sop(bc_sop),
        .dn_err(bc_err),
        .dn_last(bc_last),
        .dn_credits(tx_down_credits[link])
      );
    end
  endgenerate

  // Route tables
  logic sched_lookup;
  logic [5:0] sched_class;
  logic [27:0] sched_route;
  logic sched_stall;
  logic down_lookup;
  logic [5:0] down_class;
  logic [27:0] down_route;
  logic route_req;
  logic route_write;
  logic [5:0] route_class;
  logic [27:0] route_wdata;
  logic [27:0] route_rdata;
  logic route_done;

  cru_route u_route (
    .clk(clk_tree_root),
    .rst(rst_tree),
    .sched_lookup(sched_lookup),
    .sched_class(sched_class),
    .sched_route(sched_route),
    .sched_stall(sched_stall),
    .down_lookup(down_lookup),
    .down_class(down_class),
    .down_route(down_route),
    .reg_req(route_req),
    .reg_write(route_write),
    .reg_class(route_class),
    .reg_wdata(route_wdata),
    .reg_rdata(route_rdata),
    .reg_done(route_done)
  );

  // Scheduler, leaf select, combine tree and result queue
  logic root_valid;
  logic [63:0] root_word;
  logic root_sop;
  logic root_err;
  logic root_ready;
  logic flush_req;
  logic [5:0] flush_class;
  logic flush_ack;
  logic [19:0] wait_limit;
  logic wait_flag;
  logic [2:0] wait_source;
  logic [5:0] wait_class;
  logic count_mismatch;
  logic count_unrouted_up;
  logic [2:0] count_flushed;

  cru_align #(.LEAVES(LEAVES)) u_align (
    .clk(clk_tree_root),
    .rst(rst_tree),
    .test_enable(scan_en),
    .src_count(src_count),
    .src_head(src_head),
    .src_rd_en(src_rd_en),
    .src_rd_addr(src_rd_addr),
    .src_rd_data(src_rd_data),
    .src_rd_err(src_rd_err),
    .src_pop(src_pop),
    .src_snoop_valid(src_snoop_valid),
    .src_snoop_addr(src_snoop_addr),
    .src_snoop_word(src_snoop_word),
    .sched_lookup(sched_lookup),
    .sched_class(sched_class),
    .sched_route(sched_route),
    .sched_stall(sched_stall),
    .res_valid(res_valid),
    .res_word(res_word),
    .res_sop(res_sop),
    .res_err(res_err),
    .res_ready(res_ready),
    .root_valid(root_valid),
    .root_word(root_word),
    .root_sop(root_sop),
    .root_err(root_err),
    .root_ready(root_ready),
    .flush_req(flush_req),
    .flush_class(flush_class),
    .flush_ack(flush_ack),
    .wait_limit(wait_limit),
    .wait_flag(wait_flag),
    .wait_source(wait_source),
    .wait_class(wait_class),
    .count_mismatch(count_mismatch),
    .count_unrouted(count_unrouted_up),
    .count_flushed(count_flushed)
  );

  // Down path
  logic ej_valid;
  logic [63:0] ej_word;
  logic ej_sop;
  logic ej_err;
  logic ej_last;
  logic [7:0] ej_space;
  logic count_unrouted_down;

  cru_down u_down (
    .clk(clk_tree_root),
    .rst(rst_tree),
    .test_enable(scan_en),
    .dn_valid(dn_valid),
    .dn_word(dn_word),
    .dn_sop(dn_sop),
    .dn_err(dn_err),
    .dn_pop(dn_pop),
    .dn_peek_valid(dn_peek_valid),
    .dn_peek_class(dn_peek_class),
    .root_valid(root_valid),
    .root_word(root_word),
    .root_sop(root_sop),
    .root_err(root_err),
    .root_ready(root_ready),
    .lookup(down_lookup),
    .lookup_class(down_class),
    .lookup_route(down_route),
    .link_up(link_up),
    .tx_credits(tx_down_credits),
    .bc_valid(bc_valid),
    .bc_word(bc_word),
    .bc_sop(bc_sop),
    .bc_err(bc_err),
    .bc_last(bc_last),
    .ej_valid(ej_valid),
    .ej_word(ej_word),
    .ej_sop(ej_sop),
    .ej_err(ej_err),
    .ej_last(ej_last),
    .ej_space(ej_space),
    .count_unrouted(count_unrouted_down)
  );

  // Local streams
  cru_inject u_inject (
    .clk_noc(clk_noc_root),
    .rst_noc(rst_noc),
    .clk_tree(clk_tree_root),
    .rst_tree(rst_tree),
    .axis_tdata(axis_in_tdata),
    .axis_tvalid(axis_in_tvalid),
    .axis_tlast(axis_in_tlast),
    .axis_tready(axis_in_tready),
    .src_count(src_count[LOCAL_SOURCE]),
    .src_head(src_head[LOCAL_SOURCE]),
    .src_rd_en(src_rd_en[LOCAL_SOURCE]),
    .src_rd_addr(src_rd_addr[LOCAL_SOURCE]),
    .src_rd_data(src_rd_data[LOCAL_SOURCE]),
    .src_pop(src_pop[LOCAL_SOURCE])
  );

  assign src_rd_err[LOCAL_SOURCE] = 1'b0;
  assign src_snoop_valid[LOCAL_SOURCE] = 1'b0;
  assign src_snoop_addr[LOCAL_SOURCE] = '0;
  assign src_snoop_word[LOCAL_SOURCE] = '0;

  cru_eject u_eject (
    .clk_tree(clk_tree_root),
    .rst_tree(rst_tree),
    .clk_noc(clk_noc_root),
    .rst_noc(rst_noc),
    .wr_valid(ej_valid),
    .wr_word(ej_word),
    .wr_sop(ej_sop),
    .wr_err(ej_err),
    .wr_last(ej_last),
    .wr_space(ej_space),
    .axis_tdata(axis_out_tdata),
    .axis_tvalid(axis_out_tvalid),
    .axis_tlast(axis_out_tlast),
    .axis_tready(axis_out_tready)
  );

  // Register port
  cru_reg_port #(.LEAVES(LEAVES)) u_reg_port (
    .clk_reg(clk_reg_root),
    .rst_reg(rst_reg),
    .clk_tree(clk_tree_root),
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
    .route_rdata(route_rdata),
    .route_done(route_done),
    .flush_req(flush_req),
    .flush_class(flush_class),
    .flush_ack(flush_ack),
    .wait_limit(wait_limit),
    .wait_flag(wait_flag),
    .wait_source(wait_source),
    .wait_class(wait_class),
    .link_up(link_up),
    .count_mismatch(count_mismatch),
    .count_unrouted_up(count_unrouted_up),
    .count_unrouted_down(count_unrouted_down),
    .count_cut(link_cut),
    .count_flushed(count_flushed)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
