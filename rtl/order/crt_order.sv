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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                         scan_out
);

  localparam int READY_BITS = SLICES * TRACKER_ENTRIES;

  logic                            reset;
  logic                            root_enable;
  logic                            gated_clk;
  logic                            busy_next;
  logic [PORTS*SLICES-1:0]         port_hit;
  logic [PORTS-1:0]                arrival_valid;
  logic [PORTS*SEQ_BITS-1:0]       arrival_seq;
  logic [PORTS*2-1:0]              arrival_slice;
  logic [PORTS*TAG_BITS-1:0]       arrival_entry;
  logic [PORTS-1:0]                arrival_merged;
  logic [READY_BITS-1:0]           ready;
  logic [READY_BITS-1:0]           ready_next;
  logic [READY_BITS-1:0]           ready_set;
  logic [READY_BITS-1:0]           ready_available;
  logic [READY_BITS-1:0]           ready_used;
  logic [PORTS*READY_BITS-1:0]     port_used;
  logic [PORTS-1:0]                pending;
  logic                            check_enable;

  // Register the reset at the pin
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Open the root gate for work, reports, reset or a disabled gate. The report valids
  // open it in their own cycle, so the gated registers take every report.
  assign root_enable = busy | (|arr_valid) | (|rdy_valid) | reset | ~ctrl_gate_enable;

  crt_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Route each arrival to its port
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        port_hit[SLICES*p + s] = arr_valid[s] & (arr_port[2*s +: 2] == 2'(p));
      end
    end
  end

  always_comb begin
    arrival_valid = '0;
    arrival_seq = '0;
    arrival_slice = '0;
    arrival_entry = '0;
    arrival_merged = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        if (port_hit[SLICES*p + s]) begin
          arrival_valid[p] = 1'b1;
          arrival_seq[SEQ_BITS*p +: SEQ_BITS] = arrival_seq[SEQ_BITS*p +: SEQ_BITS] | arr_seq[SEQ_BITS*s +: SEQ_BITS];
          arrival_slice[2*p +: 2] = arrival_slice[2*p +: 2] | 2'(s);
          arrival_entry[TAG_BITS*p +: TAG_BITS] = arrival_entry[TAG_BITS*p +: TAG_BITS] | arr_entry[TAG_BITS*s +: TAG_BITS];
          arrival_merged[p] = arrival_merged[p] | arr_merged[s];
        end
      end
    end
  end

  // Queues
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    crt_order_queue u_queue (
      .clk            (clk),
      .gated_clk      (gated_clk),
      .reset          (reset),
      .check_enable   (check_enable),
      .scan_en        (scan_en),
      .arrival_valid  (arrival_valid[p]),
      .arrival_seq    (arrival_seq[SEQ_BITS*p +: SEQ_BITS]),
      .arrival_slice  (arrival_slice[2*p +: 2]),
      .arrival_entry  (arrival_entry[TAG_BITS*p +: TAG_BITS]),
      .arrival_merged (arrival_merged[p]),
      .entry_ready    (ready_available),
      .entry_used     (port_used[READY_BITS*p +: READY_BITS]),
      .permit_valid   (prm_valid[p]),
      .permit_slice   (prm_slice[2*p +: 2]),
      .permit_entry   (prm_entry[TAG_BITS*p +: TAG_BITS]),
      .head_seq       (wr_pointer[SEQ_BITS*p +: SEQ_BITS]),
      .pending        (pending[p])
    );
  end

  // Collect ready reports. A merged arrival sets no ready bit, because its entry is
  // the target's and may already have been permitted.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
        ready_set[TRACKER_ENTRIES*s + e] =
          (rdy_valid[s] & (rdy_entry[TAG_BITS*s +: TAG_BITS] == TAG_BITS'(e))) |
          (arr_valid[s] & arr_ready[s] & ~arr_merged[s] & (arr_entry[TAG_BITS*s +: TAG_BITS] == TAG_BITS'(e)));
      end
    end
  end

  // Merge the permits' ready bits
  always_comb begin
    ready_used = '0;
    for (int p = 0; p < PORTS; p++) begin
      ready_used = ready_used | port_used[READY_BITS*p +: READY_BITS];
    end
  end

  // Update the ready bits. A revoke clears a bit in its own cycle and wins over a
  // report of the same cycle.
  assign ready_available = ready & ~revoke;
  assign ready_next = (ready_available & ~ready_used) | (ready_set & ~revoke);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      ready <= '0;
    end else begin
      ready <= ready_next;
    end
  end

  // Register busy from this cycle's slots, ready bits and report valids. These cover
  // every cause of work in the next cycle and keep the reports off a long path.
  assign busy_next = (|pending) | (|ready) | (|rdy_valid);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

  // Arm the checks once the pin reset and its register agree
  assign check_enable = rst_n & ~reset;

  // Tie off scan until stitching
  assign scan_out = '0;

  // Check one arrival a port a cycle
  for (genvar p = 0; p < PORTS; p++) begin : g_check_port
    assert property (@(posedge clk) disable iff (!check_enable)
      (port_hit[SLICES*p +: SLICES] & (port_hit[SLICES*p +: SLICES] - 1'b1)) == '0);
  end

  // Check ready reports
  for (genvar s = 0; s < SLICES; s++) begin : g_check_slice
    assert property (@(posedge clk) disable iff (!check_enable)
      !rdy_valid[s] || rdy_entry[TAG_BITS*s +: TAG_BITS] < TAG_BITS'(TRACKER_ENTRIES));
  end

  // Check that permits take distinct, unrevoked ready bits
  assert property (@(posedge clk) disable iff (!check_enable)
    (ready_used & revoke) == '0);
  assert property (@(posedge clk) disable iff (!check_enable)
    (ready_used & ready_set) == '0);
  for (genvar p = 0; p < PORTS; p++) begin : g_check_used
    for (genvar q = p + 1; q < PORTS; q++) begin : g_other
      assert property (@(posedge clk) disable iff (!check_enable)
        (port_used[READY_BITS*p +: READY_BITS] & port_used[READY_BITS*q +: READY_BITS]) == '0);
    end
  end

  // Check that a closed root gate holds only idle state
  assert property (@(posedge clk) disable iff (!check_enable)
    root_enable || !busy_next);

endmodule
