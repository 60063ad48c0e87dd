// Ordering partition
module crt_order
  import crt_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               ctrl_gate_enable,

  // Reports, one lane a slice
  input  logic [SLICES-1:0]                  arr_valid,
  input  logic [2*SLICES-1:0]                arr_port,
  input  logic [SEQ_BITS*SLICES-1:0]         arr_seq,
  input  logic [TAG_BITS*SLICES-1:0]         arr_entry,
  input  logic [SLICES-1:0]                  arr_merged,
  input  logic [SLICES-1:0]                  arr_ready,
  input  logic [SLICES-1:0]                  rdy_valid,
  input  logic [TAG_BITS*SLICES-1:0]         rdy_entry,
  input  logic [TRACKER_ENTRIES*SLICES-1:0]  revoke,

  // Permits, one lane a root port
  output logic [PORTS-1:0]                   prm_valid,
  output logic [2*PORTS-1:0]                 prm_slice,
  output logic [TAG_BITS*PORTS-1:0]          prm_entry,

  // Write pointers to the ingress
  output logic [SEQ_BITS*PORTS-1:0]          wr_pointer,

  // Status
  output logic                               busy,

  // Scan
  input  logic                               scan_en,
  input  logic [3:0]                         scan_in,
  output logic [3:0]                         scan_out
);
endmodule
