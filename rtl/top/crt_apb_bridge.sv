// APB slave and request side of the register crossing
module crt_apb_bridge (
  input  logic        pclk,
  input  logic        rst_n,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Crossing to the core domain
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  logic acknowledge_sync;
  logic start;

  // Synchronize the acknowledge
  crt_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk       (pclk),
    .level_in  (acknowledge),
    .level_out (acknowledge_sync)
  );

  // Start once the previous handshake has fully returned to idle
  assign start = apb_psel & ~request & ~apb_pready & ~acknowledge_sync;

  // Hold the access while it crosses
  // These registers have no reset because the core side may still sample them after an APB reset.
  always_ff @(posedge pclk) begin
    if (start) begin
      request_write <= apb_pwrite;
      request_address <= apb_paddr[11:2];
      request_data <= apb_pwdata;
    end
  end

  // Run the handshake
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      if (start) begin
        request <= 1'b1;
      end else if (request && acknowledge_sync && apb_penable) begin
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_prdata <= response_data;
        apb_pslverr <= response_error;
      end
    end
  end

endmodule
