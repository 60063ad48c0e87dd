// Crossbar arbiter and output mux of one slice
module crt_xbar_arbiter
  import crt_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // Offers of the ports
  input  logic [PORTS-1:0]                    offer_valid,
  input  logic [PORTS-1:0][1:0]               offer_slice,
  input  logic [PORTS-1:0]                    offer_write,
  input  logic [PORTS-1:0]                    offer_resv,
  output logic [PORTS-1:0]                    grant,

  // Request taken this cycle, for the credit counters
  output logic                                send_write,
  output logic                                send_read,
  output logic                                send_resv,
  output logic [1:0]                          send_port,

  // Port output registers
  input  logic [PORTS-1:0][HDR_BITS-1:0]      port_hdr,
  input  logic [PORTS-1:0][DATA_BITS-1:0]     port_data,
  input  logic [PORTS-1:0][BE_BITS-1:0]       port_be,
  input  logic [PORTS-1:0][SEQ_BITS-1:0]      port_seq,
  input  logic [PORTS-1:0]                    port_resv,
  input  logic [PORTS-1:0]                    port_met,

  // Slice input
  output logic                                xb_valid,
  output logic                                xb_resv,
  output logic [HDR_BITS-1:0]                 xb_hdr,
  output logic [DATA_BITS-1:0]                xb_data,
  output logic [BE_BITS-1:0]                  xb_be,
  output logic [1:0]                          xb_port,
  output logic [SEQ_BITS-1:0]                 xb_seq,
  output logic                                xb_met
);

  logic [PORTS-1:0] request;
  logic [1:0]       last;
  logic [PORTS-1:0] grant_q;

  // Collect the offers to this slice
  for (genvar p = 0; p < PORTS; p++) begin : g_request
    assign request[p] = offer_valid[p] & (offer_slice[p] == 2'(SLICE));
  end

  // Pick round robin, starting after the last port served
  always_comb begin
    logic [1:0] candidate;
    logic       found;
    grant = '0;
    found = 1'b0;
    for (int k = 1; k <= PORTS; k++) begin
      candidate = last + 2'(k);
      if (request[candidate] && !found) begin
        grant[candidate] = 1'b1;
        found = 1'b1;
      end
    end
  end

  // Report the request taken
  assign send_write = |(grant & offer_write);
  assign send_read = |(grant & ~offer_write);
  assign send_resv = |(grant & offer_resv);
  assign send_port = {grant[3] | grant[2], grant[3] | grant[1]};

  // Register the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      last <= 2'd3;
    end else begin
      grant_q <= grant;
      if (|grant) begin
        last <= send_port;
      end
    end
  end

  // Select the granted port output register
  always_comb begin
    xb_resv = 1'b0;
    xb_met = 1'b0;
    xb_hdr = '0;
    xb_data = '0;
    xb_be = '0;
    xb_seq = '0;
    for (int p = 0; p < PORTS; p++) begin
      xb_resv = xb_resv | (grant_q[p] & port_resv[p]);
      xb_met = xb_met | (grant_q[p] & port_met[p]);
      xb_hdr = xb_hdr | ({HDR_BITS{grant_q[p]}} & port_hdr[p]);
      xb_data = xb_data | ({DATA_BITS{grant_q[p]}} & port_data[p]);
      xb_be = xb_be | ({BE_BITS{grant_q[p]}} & port_be[p]);
      xb_seq = xb_seq | ({SEQ_BITS{grant_q[p]}} & port_seq[p]);
    end
  end

  assign xb_valid = |grant_q;
  assign xb_port = {grant_q[3] | grant_q[2], grant_q[3] | grant_q[1]};

endmodule
