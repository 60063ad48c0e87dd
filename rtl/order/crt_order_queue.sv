// Write queue of one root port
module crt_order_queue
  import crt_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     gated_clk,
  input  logic                                     reset,
  input  logic                                     check_enable,
  input  logic                                     scan_en,

  // Arrival of one of this port's writes
  input  logic                                     arrival_valid,
  input  logic [SEQ_BITS-1:0]                      arrival_seq,
  input  logic [1:0]                               arrival_slice,
  input  logic [TAG_BITS-1:0]                      arrival_entry,
  input  logic                                     arrival_merged,

  // Ready bits after this cycle's revoke, and the bit that this port's permit takes
  input  logic [SLICES*TRACKER_ENTRIES-1:0]        entry_ready,
  output logic [SLICES*TRACKER_ENTRIES-1:0]        entry_used,

  // Permit lane and write pointer
  output logic                                     permit_valid,
  output logic [1:0]                               permit_slice,
  output logic [TAG_BITS-1:0]                      permit_entry,
  output logic [SEQ_BITS-1:0]                      head_seq,

  // Queue holds or takes a slot
  output logic                                     pending
);

  localparam int SLOTS = 2 ** SEQ_BITS;
  localparam int ROW_BITS = 1 + 2 + TAG_BITS;
  localparam int ROW_PAD = 64 - ROW_BITS;

  logic [SLOTS-1:0]    arrived;
  logic [SLOTS-1:0]    arrived_next;
  logic [ROW_BITS-1:0] arrival_row;
  logic [ROW_BITS-1:0] held_row;
  logic [ROW_BITS-1:0] head_row;
  logic                from_memory;
  logic                from_memory_next;
  logic [SEQ_BITS-1:0] next_seq;
  logic                arrival_at_head;
  logic                arrival_at_next;
  logic                head_arrived;
  logic                head_merged;
  logic [1:0]          head_slice;
  logic [TAG_BITS-1:0] head_entry;
  logic [TRACKER_ENTRIES-1:0] slice_ready;
  logic                head_ready;
  logic                pass;
  logic                permit;

  // Only the row bits of the read port are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]         read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Pack the stored row
  assign arrival_row = {arrival_merged, arrival_slice, arrival_entry};

  // Look ahead one slot
  assign next_seq = head_seq + 1'b1;
  assign arrival_at_head = arrival_valid & (arrival_seq == head_seq);
  assign arrival_at_next = arrival_valid & (arrival_seq == next_seq);

  // Queue memory, written at the arrival's sequence, read at the slot behind the head.
  // The read runs whenever the head has arrived, so the row is on the output in the
  // cycle after the head passes.
  crt_sram_128x64 u_memory (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (head_arrived),
    .read_address  (next_seq),
    .read_data     (read_data),
    .write_enable  (arrival_valid),
    .write_address (arrival_seq),
    .write_data    ({{ROW_PAD{1'b0}}, arrival_row}),
    .write_mask    ({{ROW_PAD{1'b0}}, {ROW_BITS{1'b1}}})
  );

  // Select the head row
  assign head_row = from_memory ? read_data[ROW_BITS-1:0] : held_row;
  assign head_merged = head_row[ROW_BITS-1];
  assign head_slice = head_row[TAG_BITS +: 2];
  assign head_entry = head_row[TAG_BITS-1:0];

  // Select the head entry's ready bit
  always_comb begin
    slice_ready = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (head_slice == 2'(s)) begin
        slice_ready = entry_ready[TRACKER_ENTRIES*s +: TRACKER_ENTRIES];
      end
    end
  end

  assign head_ready = slice_ready[head_entry];

  // Decide the head
  assign head_arrived = arrived[head_seq];
  assign pass = head_arrived & (head_merged | head_ready);
  assign permit = pass & ~head_merged;

  // Take the ready bit
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
        entry_used[TRACKER_ENTRIES*s + e] = permit & (head_slice == 2'(s)) & (head_entry == TAG_BITS'(e));
      end
    end
  end

  // Update the arrived flags
  always_comb begin
    arrived_next = arrived;
    if (pass) begin
      arrived_next[head_seq] = 1'b0;
    end
    if (arrival_valid) begin
      arrived_next[arrival_seq] = 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      arrived <= '0;
    end else begin
      arrived <= arrived_next;
    end
  end

  // Advance the head
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      head_seq <= '0;
    end else if (pass) begin
      head_seq <= next_seq;
    end
  end

  // Keep the next head's row. After a pass it comes from the memory read unless the
  // slot arrives in the same cycle, because that read returns the row before the write.
  assign from_memory_next = pass & ~arrival_at_next;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      from_memory <= 1'b0;
      held_row <= '0;
    end else begin
      from_memory <= from_memory_next;
      if (pass) begin
        if (arrival_at_next) begin
          held_row <= arrival_row;
        end
      end else if (arrival_at_head) begin
        held_row <= arrival_row;
      end else begin
        held_row <= head_row;
      end
    end
  end

  // Launch the permit
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      permit_valid <= 1'b0;
      permit_slice <= '0;
      permit_entry <= '0;
    end else begin
      permit_valid <= permit;
      if (permit) begin
        permit_slice <= head_slice;
        permit_entry <= head_entry;
      end
    end
  end

  // Report stored or arriving slots
  assign pending = (|arrived) | arrival_valid;

  // Check the arrival against the queue. The checks wait for the pin reset as well,
  // because the registered reset holds a random value until the first edge.
  assert property (@(posedge clk) disable iff (!check_enable)
    !arrival_valid || !arrived[arrival_seq]);
  assert property (@(posedge clk) disable iff (!check_enable)
    !arrival_valid || (arrival_seq - head_seq) != {SEQ_BITS{1'b1}});
  assert property (@(posedge clk) disable iff (!check_enable)
    !arrival_valid || arrival_entry < TAG_BITS'(TRACKER_ENTRIES));

  // Check the head row
  assert property (@(posedge clk) disable iff (!check_enable)
    !head_arrived || head_entry < TAG_BITS'(TRACKER_ENTRIES));

endmodule
