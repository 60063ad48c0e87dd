// Tracker slice
module crt_slice
  import crt_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [1:0]                 slice_id,
  input  logic                       ctrl_merge_enable,
  input  logic                       ctrl_gate_enable,

  // Crossbar input
  input  logic                       xb_valid,
  input  logic                       xb_resv,
  input  logic [HDR_BITS-1:0]        xb_hdr,
  input  logic [DATA_BITS-1:0]       xb_data,
  input  logic [BE_BITS-1:0]         xb_be,
  input  logic [1:0]                 xb_port,
  input  logic [SEQ_BITS-1:0]        xb_seq,

  // Credit returns to the top
  output logic [1:0]                 crd_wr_valid,
  output logic [1:0]                 crd_wr_resv,
  output logic [3:0]                 crd_wr_port,
  output logic                       crd_rd_valid,

  // Reports to the ordering partition
  output logic                       arr_valid,
  output logic [1:0]                 arr_port,
  output logic [SEQ_BITS-1:0]        arr_seq,
  output logic [TAG_BITS-1:0]        arr_entry,
  output logic                       arr_merged,
  output logic                       arr_ready,
  output logic                       rdy_valid,
  output logic [TAG_BITS-1:0]        rdy_entry,
  output logic [TRACKER_ENTRIES-1:0] revoke,

  // Permits, one lane a root port
  input  logic [PORTS-1:0]           prm_valid,
  input  logic [2*PORTS-1:0]         prm_slice,
  input  logic [TAG_BITS*PORTS-1:0]  prm_entry,

  // Fabric request channel
  output logic                       fab_req_valid,
  output logic [1:0]                 fab_req_op,
  output logic [TAG_BITS-1:0]        fab_req_tag,
  output logic [LINE_BITS-1:0]       fab_req_line,
  output logic [1:0]                 fab_req_port,
  output logic [PAYLOAD_BITS-1:0]    fab_req_payload,
  output logic [BE_BITS-1:0]         fab_req_be,
  input  logic                       fab_req_crd,

  // Fabric data channel
  output logic                       fab_dat_valid,
  output logic [1:0]                 fab_dat_kind,
  output logic [TAG_BITS-1:0]        fab_dat_tag,
  output logic [LINE_BITS-1:0]       fab_dat_line,
  output logic [DATA_BITS-1:0]       fab_dat_data,
  output logic [BE_BITS-1:0]         fab_dat_be,
  input  logic                       fab_dat_crd,

  // Fabric snoop channel
  input  logic                       fab_snp_valid,
  input  logic [SNOOP_TAG_BITS-1:0]  fab_snp_tag,
  input  logic [LINE_BITS-1:0]       fab_snp_line,
  output logic                       fab_snp_crd,

  // Fabric snoop response channel
  output logic                       fab_srsp_valid,
  output logic [SNOOP_TAG_BITS-1:0]  fab_srsp_tag,
  output logic                       fab_srsp_rsp,
  output logic [WB_COUNT_BITS-1:0]   fab_srsp_wb_count,
  input  logic                       fab_srsp_crd,

  // Fabric completion lanes
  input  logic [1:0]                 fab_cmp_valid,
  input  logic [2*TAG_BITS-1:0]      fab_cmp_tag,
  output logic [1:0]                 fab_cmp_crd,
  output logic                       fab_lnk_up,

  // Status
  output logic                       busy,
  output logic                       err_valid,
  output logic                       err_lane,
  output logic [TAG_BITS-1:0]        err_tag,

  // Scan
  input  logic                       scan_en,
  input  logic [7:0]                 scan_in,
  output logic [7:0]                 scan_out
);
endmodule
