// Core-domain register block
module crt_apb_regs
  import crt_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        apb_reset_n,

  // Crossing from the APB domain
  input  logic                        request,
  input  logic                        request_write,
  input  logic [9:0]                  request_address,
  input  logic [31:0]                 request_data,
  output logic                        acknowledge,
  output logic [31:0]                 response_data,
  output logic                        response_error,

  // Control
  output logic [PORTS-1:0]            port_enable,
  output logic                        merge_enable,
  output logic                        gate_enable,

  // Status and events
  input  logic [SLICES-1:0]           slice_busy,
  input  logic                        order_busy,
  input  logic [PORTS-1:0]            ingress_busy,
  input  logic [PORTS-1:0]            accepted,
  input  logic [SLICES-1:0][1:0]      err_valid,
  input  logic [SLICES-1:0][TAG_BITS-1:0] err_tag
);

  localparam logic [31:0] ID_VALUE = 32'h4352_5401;

  // Register word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_REQS0 = 10'h004;
  localparam logic [9:0] ADDR_REQS1 = 10'h005;
  localparam logic [9:0] ADDR_REQS2 = 10'h006;
  localparam logic [9:0] ADDR_REQS3 = 10'h007;
  localparam logic [9:0] ADDR_ERRORS = 10'h008;
  localparam logic [9:0] ADDR_ERRLOG = 10'h009;

  logic request_sync;
  logic apb_running;
  logic access;

  // Synchronize the request
  crt_sync #(.WIDTH(1)) u_request_sync (
    .clk       (clk),
    .level_in  (request),
    .level_out (request_sync)
  );

  // Follow the APB reset
  // The core side takes no access while the APB reset is asserted. The APB side's request
  // register is only cleared once that reset has passed its own synchronizer, so without this
  // a request flop that powers up high could write CTRL after the core reset ends.
  crt_sync #(.WIDTH(1)) u_apb_reset_sync (
    .clk       (clk),
    .level_in  (apb_reset_n),
    .level_out (apb_running)
  );

  // Serve a request once, and never during either reset
  assign access = request_sync & ~acknowledge & rst_n & apb_running;

  // Follow the handshake
  // A reset may only lower the acknowledge, after the request has fallen, so the APB side never sees a cut pulse.
  always_ff @(posedge clk) begin
    if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Decode the access
  logic write_ctrl;
  logic write_errors;
  logic clear_errors;

  assign write_ctrl = access & request_write & (request_address == ADDR_CTRL);
  assign write_errors = access & request_write & (request_address == ADDR_ERRORS);
  assign clear_errors = write_errors & (|request_data[15:0]);

  // Hold the control register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 4'hF;
      merge_enable <= 1'b1;
      gate_enable <= 1'b1;
    end else if (write_ctrl) begin
      port_enable <= request_data[3:0];
      merge_enable <= request_data[4];
      gate_enable <= request_data[5];
    end
  end

  // Count accepted requests
  logic [PORTS-1:0][31:0] requests;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requests <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        requests[p] <= requests[p] + 32'(accepted[p]);
      end
    end
  end

  // Register the drop reports where they enter the block
  // The reports come from the slices across the band, slice 3 from its far end; the count
  // and the log work on them one cycle later, so that the band's crossing and the count's adder
  // or the log's slice selection are not in one cycle. ERRORS and ERRLOG change one cycle after
  // the report, and a clear of ERRORS acts on the reports registered before it.
  logic [SLICES-1:0][1:0]          err_valid_q;
  logic [SLICES-1:0][TAG_BITS-1:0] err_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid_q <= '0;
    end else begin
      err_valid_q <= err_valid;
    end
  end

  // A tag is read only with its valid bits, so it takes no reset
  always_ff @(posedge clk) begin
    err_tag_q <= err_tag;
  end

  // Count dropped completions, each lane's drop once, saturating
  logic [15:0] errors;
  logic [15:0] errors_kept;
  logic [3:0]  errors_new;
  logic [16:0] errors_sum;

  always_comb begin
    errors_new = '0;
    for (int s = 0; s < SLICES; s++) begin
      errors_new = errors_new + 4'(err_valid_q[s][0]) + 4'(err_valid_q[s][1]);
    end
  end

  assign errors_kept = clear_errors ? 16'd0 : errors;
  assign errors_sum = 17'(errors_kept) + 17'(errors_new);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
    end else if (errors_sum[16]) begin
      errors <= 16'hFFFF;
    end else begin
      errors <= errors_sum[15:0];
    end
  end

  // Log the first dropped completion, lowest slice first, lane 0 first
  logic                errlog_valid;
  logic [1:0]          errlog_slice;
  logic                errlog_lane;
  logic [TAG_BITS-1:0] errlog_tag;
  logic                errlog_open;
  logic [1:0]          first_slice;

  always_comb begin
    first_slice = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (|err_valid_q[s]) begin
        first_slice = 2'(s);
      end
    end
  end

  assign errlog_open = ~errlog_valid | clear_errors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errlog_valid <= 1'b0;
      errlog_slice <= '0;
      errlog_lane <= 1'b0;
      errlog_tag <= '0;
    end else if (errlog_open && (|err_valid_q)) begin
      errlog_valid <= 1'b1;
      errlog_slice <= first_slice;
      errlog_lane <= ~err_valid_q[first_slice][0];
      errlog_tag <= err_tag_q[first_slice];
    end else if (clear_errors) begin
      errlog_valid <= 1'b0;
      errlog_slice <= '0;
      errlog_lane <= 1'b0;
      errlog_tag <= '0;
    end
  end

  // Select the read data
  logic [31:0] read_data;
  logic        read_error;

  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    case (request_address)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CTRL: read_data = {26'd0, gate_enable, merge_enable, port_enable};
      ADDR_STATUS: read_data = {20'd0, ingress_busy, 3'd0, order_busy, slice_busy};
      ADDR_REQS0: read_data = requests[0];
      ADDR_REQS1: read_data = requests[1];
      ADDR_REQS2: read_data = requests[2];
      ADDR_REQS3: read_data = requests[3];
      ADDR_ERRORS: read_data = {16'd0, errors};
      ADDR_ERRLOG: read_data = {errlog_valid, 22'd0, errlog_tag, errlog_lane, errlog_slice};
      default: read_error = 1'b1;
    endcase
  end

  // Return the response with the acknowledge
  // These registers have no reset so that they hold still while the APB side samples them.
  always_ff @(posedge clk) begin
    if (access) begin
      response_data <= request_write ? 32'd0 : read_data;
      response_error <= read_error;
    end
  end

endmodule
