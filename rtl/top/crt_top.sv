// Tracker top level
module crt_top
  import crt_pkg::*;
(
  // Clocks, resets and scan
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        pclk,
  input  logic                        presetn,
  input  logic                        scan_en,
  input  logic [77:0]                 scan_in,
  output logic [77:0]                 scan_out,

  // Root port 0
  input  logic                        rp0_valid,
  output logic [1:0]                  rp0_ready,
  input  logic [HDR_BITS-1:0]         rp0_hdr,
  input  logic [DATA_BITS-1:0]        rp0_data,
  input  logic [BE_BITS-1:0]          rp0_be,

  // Root port 1
  input  logic                        rp1_valid,
  output logic [1:0]                  rp1_ready,
  input  logic [HDR_BITS-1:0]         rp1_hdr,
  input  logic [DATA_BITS-1:0]        rp1_data,
  input  logic [BE_BITS-1:0]          rp1_be,

  // Root port 2
  input  logic                        rp2_valid,
  output logic [1:0]                  rp2_ready,
  input  logic [HDR_BITS-1:0]         rp2_hdr,
  input  logic [DATA_BITS-1:0]        rp2_data,
  input  logic [BE_BITS-1:0]          rp2_be,

  // Root port 3
  input  logic                        rp3_valid,
  output logic [1:0]                  rp3_ready,
  input  logic [HDR_BITS-1:0]         rp3_hdr,
  input  logic [DATA_BITS-1:0]        rp3_data,
  input  logic [BE_BITS-1:0]          rp3_be,

  // Fabric channels of slice 0
  output logic                        fab0_req_valid,
  output logic [1:0]                  fab0_req_op,
  output logic [TAG_BITS-1:0]         fab0_req_tag,
  output logic [LINE_BITS-1:0]        fab0_req_line,
  output logic [1:0]                  fab0_req_port,
  output logic [PAYLOAD_BITS-1:0]     fab0_req_payload,
  output logic [BE_BITS-1:0]          fab0_req_be,
  input  logic                        fab0_req_crd,
  output logic                        fab0_dat_valid,
  output logic [1:0]                  fab0_dat_kind,
  output logic [TAG_BITS-1:0]         fab0_dat_tag,
  output logic [LINE_BITS-1:0]        fab0_dat_line,
  output logic [DATA_BITS-1:0]        fab0_dat_data,
  output logic [BE_BITS-1:0]          fab0_dat_be,
  input  logic                        fab0_dat_crd,
  input  logic                        fab0_snp_valid,
  input  logic [SNOOP_TAG_BITS-1:0]   fab0_snp_tag,
  input  logic [LINE_BITS-1:0]        fab0_snp_line,
  output logic                        fab0_snp_crd,
  output logic                        fab0_srsp_valid,
  output logic [SNOOP_TAG_BITS-1:0]   fab0_srsp_tag,
  output logic                        fab0_srsp_rsp,
  output logic [WB_COUNT_BITS-1:0]    fab0_srsp_wb_count,
  input  logic                        fab0_srsp_crd,
  input  logic [1:0]                  fab0_cmp_valid,
  input  logic [2*TAG_BITS-1:0]       fab0_cmp_tag,
  output logic [1:0]                  fab0_cmp_crd,
  output logic                        fab0_lnk_up,

  // Fabric channels of slice 1
  output logic                        fab1_req_valid,
  output logic [1:0]                  fab1_req_op,
  output logic [TAG_BITS-1:0]         fab1_req_tag,
  output logic [LINE_BITS-1:0]        fab1_req_line,
  output logic [1:0]                  fab1_req_port,
  output logic [PAYLOAD_BITS-1:0]     fab1_req_payload,
  output logic [BE_BITS-1:0]          fab1_req_be,
  input  logic                        fab1_req_crd,
  output logic                        fab1_dat_valid,
  output logic [1:0]                  fab1_dat_kind,
  output logic [TAG_BITS-1:0]         fab1_dat_tag,
  output logic [LINE_BITS-1:0]        fab1_dat_line,
  output logic [DATA_BITS-1:0]        fab1_dat_data,
  output logic [BE_BITS-1:0]          fab1_dat_be,
  input  logic                        fab1_dat_crd,
  input  logic                        fab1_snp_valid,
  input  logic [SNOOP_TAG_BITS-1:0]   fab1_snp_tag,
  input  logic [LINE_BITS-1:0]        fab1_snp_line,
  output logic                        fab1_snp_crd,
  output logic                        fab1_srsp_valid,
  output logic [SNOOP_TAG_BITS-1:0]   fab1_srsp_tag,
  output logic                        fab1_srsp_rsp,
  output logic [WB_COUNT_BITS-1:0]    fab1_srsp_wb_count,
  input  logic                        fab1_srsp_crd,
  input  logic [1:0]                  fab1_cmp_valid,
  input  logic [2*TAG_BITS-1:0]       fab1_cmp_tag,
  output logic [1:0]                  fab1_cmp_crd,
  output logic                        fab1_lnk_up,

  // Fabric channels of slice 2
  output logic                        fab2_req_valid,
  output logic [1:0]                  fab2_req_op,
  output logic [TAG_BITS-1:0]         fab2_req_tag,
  output logic [LINE_BITS-1:0]        fab2_req_line,
  output logic [1:0]                  fab2_req_port,
  output logic [PAYLOAD_BITS-1:0]     fab2_req_payload,
  output logic [BE_BITS-1:0]          fab2_req_be,
  input  logic                        fab2_req_crd,
  output logic                        fab2_dat_valid,
  output logic [1:0]                  fab2_dat_kind,
  output logic [TAG_BITS-1:0]         fab2_dat_tag,
  output logic [LINE_BITS-1:0]        fab2_dat_line,
  output logic [DATA_BITS-1:0]        fab2_dat_data,
  output logic [BE_BITS-1:0]          fab2_dat_be,
  input  logic                        fab2_dat_crd,
  input  logic                        fab2_snp_valid,
  input  logic [SNOOP_TAG_BITS-1:0]   fab2_snp_tag,
  input  logic [LINE_BITS-1:0]        fab2_snp_line,
  output logic                        fab2_snp_crd,
  output logic                        fab2_srsp_valid,
  output logic [SNOOP_TAG_BITS-1:0]   fab2_srsp_tag,
  output logic                        fab2_srsp_rsp,
  output logic [WB_COUNT_BITS-1:0]    fab2_srsp_wb_count,
  input  logic                        fab2_srsp_crd,
  input  logic [1:0]                  fab2_cmp_valid,
  input  logic [2*TAG_BITS-1:0]       fab2_cmp_tag,
  output logic [1:0]                  fab2_cmp_crd,
  output logic                        fab2_lnk_up,

  // Fabric channels of slice 3
  output logic                        fab3_req_valid,
  output logic [1:0]                  fab3_req_op,
  output logic [TAG_BITS-1:0]         fab3_req_tag,
  output logic [LINE_BITS-1:0]        fab3_req_line,
  output logic [1:0]                  fab3_req_port,
  output logic [PAYLOAD_BITS-1:0]     fab3_req_payload,
  output logic [BE_BITS-1:0]          fab3_req_be,
  input  logic                        fab3_req_crd,
  output logic                        fab3_dat_valid,
  output logic [1:0]                  fab3_dat_kind,
  output logic [TAG_BITS-1:0]         fab3_dat_tag,
  output logic [LINE_BITS-1:0]        fab3_dat_line,
  output logic [DATA_BITS-1:0]        fab3_dat_data,
  output logic [BE_BITS-1:0]          fab3_dat_be,
  input  logic                        fab3_dat_crd,
  input  logic                        fab3_snp_valid,
  input  logic [SNOOP_TAG_BITS-1:0]   fab3_snp_tag,
  input  logic [LINE_BITS-1:0]        fab3_snp_line,
  output logic                        fab3_snp_crd,
  output logic                        fab3_srsp_valid,
  output logic [SNOOP_TAG_BITS-1:0]   fab3_srsp_tag,
  output logic                        fab3_srsp_rsp,
  output logic [WB_COUNT_BITS-1:0]    fab3_srsp_wb_count,
  input  logic                        fab3_srsp_crd,
  input  logic [1:0]                  fab3_cmp_valid,
  input  logic [2*TAG_BITS-1:0]       fab3_cmp_tag,
  output logic [1:0]                  fab3_cmp_crd,
  output logic                        fab3_lnk_up,

  // APB
  input  logic                        apb_psel,
  input  logic                        apb_penable,
  input  logic                        apb_pwrite,
  input  logic [11:0]                 apb_paddr,
  input  logic [31:0]                 apb_pwdata,
  output logic [31:0]                 apb_prdata,
  output logic                        apb_pready,
  output logic                        apb_pslverr
);

  // Reset synchronizers
  logic core_rst_n;
  logic apb_rst_n;

  crt_clock_root u_clock_root (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .core_rst_n (core_rst_n),
    .apb_rst_n  (apb_rst_n)
  );

  // Control and status
  logic [PORTS-1:0]               port_enable;
  logic                           merge_enable;
  logic                           gate_enable;
  logic [SLICES-1:0]              slice_busy;
  logic                           order_busy;
  logic [PORTS-1:0]               ingress_busy;
  logic [PORTS-1:0]               accepted;
  logic [SLICES-1:0][1:0]         err_valid;
  logic [SLICES-1:0][TAG_BITS-1:0] err_tag;

  // Gather the root ports
  logic [PORTS-1:0]                rp_valid;
  logic [PORTS-1:0][1:0]           rp_ready;
  logic [PORTS-1:0][HDR_BITS-1:0]  rp_hdr;
  logic [PORTS-1:0][DATA_BITS-1:0] rp_data;
  logic [PORTS-1:0][BE_BITS-1:0]   rp_be;

  assign rp_valid = {rp3_valid, rp2_valid, rp1_valid, rp0_valid};
  assign rp_hdr = {rp3_hdr, rp2_hdr, rp1_hdr, rp0_hdr};
  assign rp_data = {rp3_data, rp2_data, rp1_data, rp0_data};
  assign rp_be = {rp3_be, rp2_be, rp1_be, rp0_be};
  assign rp0_ready = rp_ready[0];
  assign rp1_ready = rp_ready[1];
  assign rp2_ready = rp_ready[2];
  assign rp3_ready = rp_ready[3];

  // Ordering partition outputs
  logic [PORTS-1:0]                  prm_valid;
  logic [2*PORTS-1:0]                prm_slice;
  logic [TAG_BITS*PORTS-1:0]         prm_entry;
  logic [PORTS-1:0][SEQ_BITS-1:0]    wr_pointer;

  // Crossbar credits
  logic [SLICES-1:0]                 write_credit;
  logic [SLICES-1:0][PORTS-1:0]      reservation_used;
  logic [SLICES-1:0]                 read_slot;

  // Offers and port output registers
  logic [PORTS-1:0]                  offer_valid;
  logic [PORTS-1:0][1:0]             offer_slice;
  logic [PORTS-1:0]                  offer_write;
  logic [PORTS-1:0]                  offer_resv;
  logic [PORTS-1:0]                  picked;
  logic [PORTS-1:0][HDR_BITS-1:0]    port_hdr;
  logic [PORTS-1:0][DATA_BITS-1:0]   port_data;
  logic [PORTS-1:0][BE_BITS-1:0]     port_be;
  logic [PORTS-1:0][SEQ_BITS-1:0]    port_seq;
  logic [PORTS-1:0]                  port_resv;
  logic [PORTS-1:0]                  port_met;

  // Root-port ingress
  for (genvar p = 0; p < PORTS; p++) begin : g_ingress
    logic [SLICES-1:0] port_reservation;

    for (genvar s = 0; s < SLICES; s++) begin : g_reservation
      assign port_reservation[s] = reservation_used[s][p];
    end

    crt_ingress u_ingress (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .port_enable      (port_enable[p]),
      .rp_valid         (rp_valid[p]),
      .rp_ready         (rp_ready[p]),
      .rp_hdr           (rp_hdr[p]),
      .rp_data          (rp_data[p]),
      .rp_be            (rp_be[p]),
      .wr_pointer       (wr_pointer[p]),
      .write_credit     (write_credit),
      .reservation_used (port_reservation),
      .read_slot        (read_slot),
      .offer_valid      (offer_valid[p]),
      .offer_slice      (offer_slice[p]),
      .offer_write      (offer_write[p]),
      .offer_resv       (offer_resv[p]),
      .picked           (picked[p]),
      .out_hdr          (port_hdr[p]),
      .out_data         (port_data[p]),
      .out_be           (port_be[p]),
      .out_seq          (port_seq[p]),
      .out_resv         (port_resv[p]),
      .out_met          (port_met[p]),
      .busy             (ingress_busy[p]),
      .accepted         (accepted[p])
    );
  end

  // Slice inputs and credit returns
  logic [SLICES-1:0]                 xb_valid;
  logic [SLICES-1:0]                 xb_resv;
  logic [SLICES-1:0][HDR_BITS-1:0]   xb_hdr;
  logic [SLICES-1:0][DATA_BITS-1:0]  xb_data;
  logic [SLICES-1:0][BE_BITS-1:0]    xb_be;
  logic [SLICES-1:0][1:0]            xb_port;
  logic [SLICES-1:0][SEQ_BITS-1:0]   xb_seq;
  logic [SLICES-1:0]                 xb_met;
  logic [SLICES-1:0][1:0]            crd_wr_valid;
  logic [SLICES-1:0][1:0]            crd_wr_resv;
  logic [SLICES-1:0][3:0]            crd_wr_port;
  logic [SLICES-1:0]                 crd_rd_valid;
  logic [SLICES-1:0][PORTS-1:0]      grant;

  // Crossbar arbiters and credits, one a slice
  for (genvar s = 0; s < SLICES; s++) begin : g_xbar
    logic       send_write;
    logic       send_read;
    logic       send_resv;
    logic [1:0] send_port;

    crt_xbar_arbiter #(.SLICE(s)) u_arbiter (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .offer_valid (offer_valid),
      .offer_slice (offer_slice),
      .offer_write (offer_write),
      .offer_resv  (offer_resv),
      .grant       (grant[s]),
      .send_write  (send_write),
      .send_read   (send_read),
      .send_resv   (send_resv),
      .send_port   (send_port),
      .port_hdr    (port_hdr),
      .port_data   (port_data),
      .port_be     (port_be),
      .port_seq    (port_seq),
      .port_resv   (port_resv),
      .port_met    (port_met),
      .xb_valid    (xb_valid[s]),
      .xb_resv     (xb_resv[s]),
      .xb_hdr      (xb_hdr[s]),
      .xb_data     (xb_data[s]),
      .xb_be       (xb_be[s]),
      .xb_port     (xb_port[s]),
      .xb_seq      (xb_seq[s]),
      .xb_met      (xb_met[s])
    );

    crt_credit u_credit (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .send_write         (send_write),
      .send_read          (send_read),
      .send_resv          (send_resv),
      .send_port          (send_port),
      .return_write_valid (crd_wr_valid[s]),
      .return_write_resv  (crd_wr_resv[s]),
      .return_write_port  (crd_wr_port[s]),
      .return_read_valid  (crd_rd_valid[s]),
      .write_credit       (write_credit[s]),
      .reservation_used   (reservation_used[s]),
      .read_slot          (read_slot[s])
    );
  end

  // Tell each port whether a slice took its offer
  for (genvar p = 0; p < PORTS; p++) begin : g_picked
    assign picked[p] = grant[0][p] | grant[1][p] | grant[2][p] | grant[3][p];
  end

  // Slice reports to the ordering partition
  logic [SLICES-1:0]                      arr_valid;
  logic [SLICES-1:0][1:0]                 arr_port;
  logic [SLICES-1:0][SEQ_BITS-1:0]        arr_seq;
  logic [SLICES-1:0][TAG_BITS-1:0]        arr_entry;
  logic [SLICES-1:0]                      arr_merged;
  logic [SLICES-1:0]                      arr_ready;
  logic [SLICES-1:0]                      rdy_valid;
  logic [SLICES-1:0][TAG_BITS-1:0]        rdy_entry;
  logic [SLICES-1:0][TRACKER_ENTRIES-1:0] revoke;

  // Ordering partition
  crt_order u_order (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ctrl_gate_enable (gate_enable),
    .arr_valid        (arr_valid),
    .arr_port         (arr_port),
    .arr_seq          (arr_seq),
    .arr_entry        (arr_entry),
    .arr_merged       (arr_merged),
    .arr_ready        (arr_ready),
    .rdy_valid        (rdy_valid),
    .rdy_entry        (rdy_entry),
    .revoke           (revoke),
    .prm_valid        (prm_valid),
    .prm_slice        (prm_slice),
    .prm_entry        (prm_entry),
    .wr_pointer       (wr_pointer),
    .busy             (order_busy),
    .scan_en          (scan_en),
    .scan_in          (scan_in[59:56]),
    .scan_out         (scan_out[59:56])
  );

  // Tie the top's own chains until stitching
  assign scan_out[77:60] = '0;

  // APB slave
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  crt_apb_bridge u_apb_bridge (
    .pclk            (pclk),
    .rst_n           (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  // Core-domain registers
  crt_apb_regs u_apb_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .apb_reset_n     (presetn),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .port_enable     (port_enable),
    .merge_enable    (merge_enable),
    .gate_enable     (gate_enable),
    .slice_busy      (slice_busy),
    .order_busy      (order_busy),
    .ingress_busy    (ingress_busy),
    .accepted        (accepted),
    .err_valid       (err_valid),
    .err_tag         (err_tag)
  );

  // Slice 0
  crt_slice u_slice0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .slice_id          (2'd0),
    .ctrl_merge_enable (merge_enable),
    .ctrl_gate_enable  (gate_enable),
    .xb_valid          (xb_valid[0]),
    .xb_resv           (xb_resv[0]),
    .xb_hdr            (xb_hdr[0]),
    .xb_data           (xb_data[0]),
    .xb_be             (xb_be[0]),
    .xb_port           (xb_port[0]),
    .xb_seq            (xb_seq[0]),
    .xb_met            (xb_met[0]),
    .crd_wr_valid      (crd_wr_valid[0]),
    .crd_wr_resv       (crd_wr_resv[0]),
    .crd_wr_port       (crd_wr_port[0]),
    .crd_rd_valid      (crd_rd_valid[0]),
    .arr_valid         (arr_valid[0]),
    .arr_port          (arr_port[0]),
    .arr_seq           (arr_seq[0]),
    .arr_entry         (arr_entry[0]),
    .arr_merged        (arr_merged[0]),
    .arr_ready         (arr_ready[0]),
    .rdy_valid         (rdy_valid[0]),
    .rdy_entry         (rdy_entry[0]),
    .revoke            (revoke[0]),
    .prm_valid         (prm_valid),
    .prm_slice         (prm_slice),
    .prm_entry         (prm_entry),
    .wr_pointer        (wr_pointer),
    .fab_req_valid     (fab0_req_valid),
    .fab_req_op        (fab0_req_op),
    .fab_req_tag       (fab0_req_tag),
    .fab_req_line      (fab0_req_line),
    .fab_req_port      (fab0_req_port),
    .fab_req_payload   (fab0_req_payload),
    .fab_req_be        (fab0_req_be),
    .fab_req_crd       (fab0_req_crd),
    .fab_dat_valid     (fab0_dat_valid),
    .fab_dat_kind      (fab0_dat_kind),
    .fab_dat_tag       (fab0_dat_tag),
    .fab_dat_line      (fab0_dat_line),
    .fab_dat_data      (fab0_dat_data),
    .fab_dat_be        (fab0_dat_be),
    .fab_dat_crd       (fab0_dat_crd),
    .fab_snp_valid     (fab0_snp_valid),
    .fab_snp_tag       (fab0_snp_tag),
    .fab_snp_line      (fab0_snp_line),
    .fab_snp_crd       (fab0_snp_crd),
    .fab_srsp_valid    (fab0_srsp_valid),
    .fab_srsp_tag      (fab0_srsp_tag),
    .fab_srsp_rsp      (fab0_srsp_rsp),
    .fab_srsp_wb_count (fab0_srsp_wb_count),
    .fab_srsp_crd      (fab0_srsp_crd),
    .fab_cmp_valid     (fab0_cmp_valid),
    .fab_cmp_tag       (fab0_cmp_tag),
    .fab_cmp_crd       (fab0_cmp_crd),
    .fab_lnk_up        (fab0_lnk_up),
    .busy              (slice_busy[0]),
    .err_valid         (err_valid[0]),
    .err_tag           (err_tag[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[13:0]),
    .scan_out          (scan_out[13:0])
  );

  // Slice 1
  crt_slice u_slice1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .slice_id          (2'd1),
    .ctrl_merge_enable (merge_enable),
    .ctrl_gate_enable  (gate_enable),
    .xb_valid          (xb_valid[1]),
    .xb_resv           (xb_resv[1]),
    .xb_hdr            (xb_hdr[1]),
    .xb_data           (xb_data[1]),
    .xb_be             (xb_be[1]),
    .xb_port           (xb_port[1]),
    .xb_seq            (xb_seq[1]),
    .xb_met            (xb_met[1]),
    .crd_wr_valid      (crd_wr_valid[1]),
    .crd_wr_resv       (crd_wr_resv[1]),
    .crd_wr_port       (crd_wr_port[1]),
    .crd_rd_valid      (crd_rd_valid[1]),
    .arr_valid         (arr_valid[1]),
    .arr_port          (arr_port[1]),
    .arr_seq           (arr_seq[1]),
    .arr_entry         (arr_entry[1]),
    .arr_merged        (arr_merged[1]),
    .arr_ready         (arr_ready[1]),
    .rdy_valid         (rdy_valid[1]),
    .rdy_entry         (rdy_entry[1]),
    .revoke            (revoke[1]),
    .prm_valid         (prm_valid),
    .prm_slice         (prm_slice),
    .prm_entry         (prm_entry),
    .wr_pointer        (wr_pointer),
    .fab_req_valid     (fab1_req_valid),
    .fab_req_op        (fab1_req_op),
    .fab_req_tag       (fab1_req_tag),
    .fab_req_line      (fab1_req_line),
    .fab_req_port      (fab1_req_port),
    .fab_req_payload   (fab1_req_payload),
    .fab_req_be        (fab1_req_be),
    .fab_req_crd       (fab1_req_crd),
    .fab_dat_valid     (fab1_dat_valid),
    .fab_dat_kind      (fab1_dat_kind),
    .fab_dat_tag       (fab1_dat_tag),
    .fab_dat_line      (fab1_dat_line),
    .fab_dat_data      (fab1_dat_data),
    .fab_dat_be        (fab1_dat_be),
    .fab_dat_crd       (fab1_dat_crd),
    .fab_snp_valid     (fab1_snp_valid),
    .fab_snp_tag       (fab1_snp_tag),
    .fab_snp_line      (fab1_snp_line),
    .fab_snp_crd       (fab1_snp_crd),
    .fab_srsp_valid    (fab1_srsp_valid),
    .fab_srsp_tag      (fab1_srsp_tag),
    .fab_srsp_rsp      (fab1_srsp_rsp),
    .fab_srsp_wb_count (fab1_srsp_wb_count),
    .fab_srsp_crd      (fab1_srsp_crd),
    .fab_cmp_valid     (fab1_cmp_valid),
    .fab_cmp_tag       (fab1_cmp_tag),
    .fab_cmp_crd       (fab1_cmp_crd),
    .fab_lnk_up        (fab1_lnk_up),
    .busy              (slice_busy[1]),
    .err_valid         (err_valid[1]),
    .err_tag           (err_tag[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[27:14]),
    .scan_out          (scan_out[27:14])
  );

  // Slice 2
  crt_slice u_slice2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .slice_id          (2'd2),
    .ctrl_merge_enable (merge_enable),
    .ctrl_gate_enable  (gate_enable),
    .xb_valid          (xb_valid[2]),
    .xb_resv           (xb_resv[2]),
    .xb_hdr            (xb_hdr[2]),
    .xb_data           (xb_data[2]),
    .xb_be             (xb_be[2]),
    .xb_port           (xb_port[2]),
    .xb_seq            (xb_seq[2]),
    .xb_met            (xb_met[2]),
    .crd_wr_valid      (crd_wr_valid[2]),
    .crd_wr_resv       (crd_wr_resv[2]),
    .crd_wr_port       (crd_wr_port[2]),
    .crd_rd_valid      (crd_rd_valid[2]),
    .arr_valid         (arr_valid[2]),
    .arr_port          (arr_port[2]),
    .arr_seq           (arr_seq[2]),
    .arr_entry         (arr_entry[2]),
    .arr_merged        (arr_merged[2]),
    .arr_ready         (arr_ready[2]),
    .rdy_valid         (rdy_valid[2]),
    .rdy_entry         (rdy_entry[2]),
    .revoke            (revoke[2]),
    .prm_valid         (prm_valid),
    .prm_slice         (prm_slice),
    .prm_entry         (prm_entry),
    .wr_pointer        (wr_pointer),
    .fab_req_valid     (fab2_req_valid),
    .fab_req_op        (fab2_req_op),
    .fab_req_tag       (fab2_req_tag),
    .fab_req_line      (fab2_req_line),
    .fab_req_port      (fab2_req_port),
    .fab_req_payload   (fab2_req_payload),
    .fab_req_be        (fab2_req_be),
    .fab_req_crd       (fab2_req_crd),
    .fab_dat_valid     (fab2_dat_valid),
    .fab_dat_kind      (fab2_dat_kind),
    .fab_dat_tag       (fab2_dat_tag),
    .fab_dat_line      (fab2_dat_line),
    .fab_dat_data      (fab2_dat_data),
    .fab_dat_be        (fab2_dat_be),
    .fab_dat_crd       (fab2_dat_crd),
    .fab_snp_valid     (fab2_snp_valid),
    .fab_snp_tag       (fab2_snp_tag),
    .fab_snp_line      (fab2_snp_line),
    .fab_snp_crd       (fab2_snp_crd),
    .fab_srsp_valid    (fab2_srsp_valid),
    .fab_srsp_tag      (fab2_srsp_tag),
    .fab_srsp_rsp      (fab2_srsp_rsp),
    .fab_srsp_wb_count (fab2_srsp_wb_count),
    .fab_srsp_crd      (fab2_srsp_crd),
    .fab_cmp_valid     (fab2_cmp_valid),
    .fab_cmp_tag       (fab2_cmp_tag),
    .fab_cmp_crd       (fab2_cmp_crd),
    .fab_lnk_up        (fab2_lnk_up),
    .busy              (slice_busy[2]),
    .err_valid         (err_valid[2]),
    .err_tag           (err_tag[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[41:28]),
    .scan_out          (scan_out[41:28])
  );

  // Slice 3
  crt_slice u_slice3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .slice_id          (2'd3),
    .ctrl_merge_enable (merge_enable),
    .ctrl_gate_enable  (gate_enable),
    .xb_valid          (xb_valid[3]),
    .xb_resv           (xb_resv[3]),
    .xb_hdr            (xb_hdr[3]),
    .xb_data           (xb_data[3]),
    .xb_be             (xb_be[3]),
    .xb_port           (xb_port[3]),
    .xb_seq            (xb_seq[3]),
    .xb_met            (xb_met[3]),
    .crd_wr_valid      (crd_wr_valid[3]),
    .crd_wr_resv       (crd_wr_resv[3]),
    .crd_wr_port       (crd_wr_port[3]),
    .crd_rd_valid      (crd_rd_valid[3]),
    .arr_valid         (arr_valid[3]),
    .arr_port          (arr_port[3]),
    .arr_seq           (arr_seq[3]),
    .arr_entry         (arr_entry[3]),
    .arr_merged        (arr_merged[3]),
    .arr_ready         (arr_ready[3]),
    .rdy_valid         (rdy_valid[3]),
    .rdy_entry         (rdy_entry[3]),
    .revoke            (revoke[3]),
    .prm_valid         (prm_valid),
    .prm_slice         (prm_slice),
    .prm_entry         (prm_entry),
    .wr_pointer        (wr_pointer),
    .fab_req_valid     (fab3_req_valid),
    .fab_req_op        (fab3_req_op),
    .fab_req_tag       (fab3_req_tag),
    .fab_req_line      (fab3_req_line),
    .fab_req_port      (fab3_req_port),
    .fab_req_payload   (fab3_req_payload),
    .fab_req_be        (fab3_req_be),
    .fab_req_crd       (fab3_req_crd),
    .fab_dat_valid     (fab3_dat_valid),
    .fab_dat_kind      (fab3_dat_kind),
    .fab_dat_tag       (fab3_dat_tag),
    .fab_dat_line      (fab3_dat_line),
    .fab_dat_data      (fab3_dat_data),
    .fab_dat_be        (fab3_dat_be),
    .fab_dat_crd       (fab3_dat_crd),
    .fab_snp_valid     (fab3_snp_valid),
    .fab_snp_tag       (fab3_snp_tag),
    .fab_snp_line      (fab3_snp_line),
    .fab_snp_crd       (fab3_snp_crd),
    .fab_srsp_valid    (fab3_srsp_valid),
    .fab_srsp_tag      (fab3_srsp_tag),
    .fab_srsp_rsp      (fab3_srsp_rsp),
    .fab_srsp_wb_count (fab3_srsp_wb_count),
    .fab_srsp_crd      (fab3_srsp_crd),
    .fab_cmp_valid     (fab3_cmp_valid),
    .fab_cmp_tag       (fab3_cmp_tag),
    .fab_cmp_crd       (fab3_cmp_crd),
    .fab_lnk_up        (fab3_lnk_up),
    .busy              (slice_busy[3]),
    .err_valid         (err_valid[3]),
    .err_tag           (err_tag[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[55:42]),
    .scan_out          (scan_out[55:42])
  );

endmodule
