// Crossbar credits of one slice
module crt_credit
  import crt_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Request taken this cycle
  input  logic             send_write,
  input  logic             send_read,
  input  logic             send_resv,
  input  logic [1:0]       send_port,

  // Credit returns of the slice
  input  logic [1:0]       return_write_valid,
  input  logic [1:0]       return_write_resv,
  input  logic [3:0]       return_write_port,
  input  logic             return_read_valid,

  // Credit state
  output logic             write_credit,
  output logic [PORTS-1:0] reservation_used,
  output logic             read_slot
);

  localparam int ENTRY_BITS = $clog2(TRACKER_ENTRIES + 1);
  localparam int SLOT_BITS = $clog2(READ_SLOTS + 1);

  logic [ENTRY_BITS-1:0] free_entries;
  logic [SLOT_BITS-1:0]  free_slots;
  logic [2:0]            unused_reservations;

  // Count the reservations not in use
  always_comb begin
    unused_reservations = 3'(PORTS);
    for (int p = 0; p < PORTS; p++) begin
      unused_reservations = unused_reservations - 3'(reservation_used[p]);
    end
  end

  // A write without reservation must leave an entry for every unused reservation
  assign write_credit = free_entries > ENTRY_BITS'(unused_reservations);
  assign read_slot = free_slots != '0;

  // Update the counters
  logic [ENTRY_BITS-1:0] entries_back;
  logic [PORTS-1:0]      reservation_set;
  logic [PORTS-1:0]      reservation_clear;

  assign entries_back = ENTRY_BITS'(return_write_valid[0]) + ENTRY_BITS'(return_write_valid[1]);

  for (genvar p = 0; p < PORTS; p++) begin : g_reservation
    assign reservation_set[p] = send_write & send_resv & (send_port == 2'(p));
    assign reservation_clear[p] = (return_write_valid[0] & return_write_resv[0] & (return_write_port[1:0] == 2'(p)))
                                | (return_write_valid[1] & return_write_resv[1] & (return_write_port[3:2] == 2'(p)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entries <= ENTRY_BITS'(TRACKER_ENTRIES);
      free_slots <= SLOT_BITS'(READ_SLOTS);
      reservation_used <= '0;
    end else begin
      free_entries <= free_entries + entries_back - ENTRY_BITS'(send_write);
      free_slots <= free_slots + SLOT_BITS'(return_read_valid) - SLOT_BITS'(send_read);
      reservation_used <= (reservation_used & ~reservation_clear) | reservation_set;
    end
  end

endmodule
