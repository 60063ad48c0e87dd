// Clock root reset synchronizers
module crt_clock_root (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  output logic core_rst_n,
  output logic apb_rst_n
);

  // Synchronize the core reset
  crt_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk       (clk),
    .level_in  (rst_n),
    .level_out (core_rst_n)
  );

  // Synchronize the APB reset
  crt_sync #(.WIDTH(1)) u_apb_reset_sync (
    .clk       (pclk),
    .level_in  (presetn),
    .level_out (apb_rst_n)
  );

endmodule
