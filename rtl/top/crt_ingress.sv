// Root-port ingress
module crt_ingress
  import crt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 port_enable,

  // Root port
  input  logic                 rp_valid,
  output logic [1:0]           rp_ready,
  input  logic [HDR_BITS-1:0]  rp_hdr,
  input  logic [DATA_BITS-1:0] rp_data,
  input  logic [BE_BITS-1:0]   rp_be,

  // Ordering progress of this port
  input  logic [SEQ_BITS-1:0]  wr_pointer,

  // Credit state, one bit a slice
  input  logic [SLICES-1:0]    write_credit,
  input  logic [SLICES-1:0]    reservation_used,
  input  logic [SLICES-1:0]    read_slot,

  // Offer to the slice arbiters
  output logic                 offer_valid,
  output logic [1:0]           offer_slice,
  output logic                 offer_write,
  output logic                 offer_resv,
  input  logic                 picked,

  // Port output register
  output logic [HDR_BITS-1:0]  out_hdr,
  output logic [DATA_BITS-1:0] out_data,
  output logic [BE_BITS-1:0]   out_be,
  output logic [SEQ_BITS-1:0]  out_seq,
  output logic                 out_resv,
  output logic                 out_met,

  // Status
  output logic                 busy,
  output logic                 accepted
);

  // Control state
  logic [1:0]          ready_q;
  logic [1:0]          write_valid;
  logic [1:0]          read_valid;
  logic [1:0]          read_met;
  logic [SEQ_BITS-1:0] next_seq;

  // Age of the buffers, writes 0 and 1 and reads 2 and 3: older[i][j] is set when i was taken before j
  logic [3:0][3:0]     older;

  // Buffer contents
  logic [HDR_BITS-1:0]  write_hdr [2];
  logic [DATA_BITS-1:0] write_data [2];
  logic [BE_BITS-1:0]   write_be [2];
  logic [SEQ_BITS-1:0]  write_seq [2];
  logic [1:0]           write_slice [2];
  logic [HDR_BITS-1:0]  read_hdr [2];
  logic [BE_BITS-1:0]   read_be [2];
  logic [SEQ_BITS-1:0]  read_barrier [2];
  logic [1:0]           read_slice [2];

  // Accept a request
  logic       take_write;
  logic       take_read;
  logic [1:0] load_write;
  logic [1:0] load_read;
  logic [1:0] request_slice;
  logic       none_outstanding;

  // Hold both ready bits low from the first cycle of reset
  assign rp_ready = ready_q & {2{rst_n}};

  assign take_write = rp_valid & rp_ready[0] & rp_hdr[HDR_WRITE];
  assign take_read = rp_valid & rp_ready[1] & ~rp_hdr[HDR_WRITE];
  assign load_write[0] = take_write & ~write_valid[0];
  assign load_write[1] = take_write & write_valid[0];
  assign load_read[0] = take_read & ~read_valid[0];
  assign load_read[1] = take_read & read_valid[0];
  assign request_slice = slice_of(rp_hdr[HDR_LINE_LSB +: LINE_BITS]);
  assign none_outstanding = wr_pointer == next_seq;

  // Store buffer contents
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic write_clk;
    logic read_clk;

    crt_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (load_write[b] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    crt_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (load_read[b] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    logic [HDR_BITS-1:0]  write_hdr_q;
    logic [DATA_BITS-1:0] write_data_q;
    logic [BE_BITS-1:0]   write_be_q;
    logic [SEQ_BITS-1:0]  write_seq_q;
    logic [1:0]           write_slice_q;
    logic [HDR_BITS-1:0]  read_hdr_q;
    logic [BE_BITS-1:0]   read_be_q;
    logic [SEQ_BITS-1:0]  read_barrier_q;
    logic [1:0]           read_slice_q;

    always_ff @(posedge write_clk) begin
      write_hdr_q <= rp_hdr;
      write_data_q <= rp_data;
      write_be_q <= rp_be;
      write_seq_q <= next_seq;
      write_slice_q <= request_slice;
    end

    always_ff @(posedge read_clk) begin
      read_hdr_q <= rp_hdr;
      read_be_q <= rp_be;
      read_barrier_q <= next_seq;
      read_slice_q <= request_slice;
    end

    assign write_hdr[b] = write_hdr_q;
    assign write_data[b] = write_data_q;
    assign write_be[b] = write_be_q;
    assign write_seq[b] = write_seq_q;
    assign write_slice[b] = write_slice_q;
    assign read_hdr[b] = read_hdr_q;
    assign read_be[b] = read_be_q;
    assign read_barrier[b] = read_barrier_q;
    assign read_slice[b] = read_slice_q;
  end

  // Find the writes that can be sent now
  logic [1:0] write_first;
  logic [1:0] write_free;
  logic [3:0] can_send;

  for (genvar b = 0; b < 2; b++) begin : g_write_go
    logic order_ok;
    logic reserve_ok;

    // A write is its port's oldest unsent write when the other write buffer is empty or younger
    assign write_first[b] = ~write_valid[1-b] | older[b][1-b];
    assign order_ok = write_first[b] | (write_slice[1-b] != write_slice[b]);
    assign write_free[b] = write_credit[write_slice[b]];
    assign reserve_ok = write_first[b] & ~reservation_used[write_slice[b]];
    assign can_send[b] = write_valid[b] & order_ok & (write_free[b] | reserve_ok);
  end

  // Find the reads that can be sent now
  for (genvar b = 0; b < 2; b++) begin : g_read_go
    assign can_send[2+b] = read_valid[b] & read_slot[read_slice[b]];
  end

  // Offer the oldest request that can be sent
  logic [3:0] select;

  for (genvar i = 0; i < 4; i++) begin : g_select
    logic [3:0] blocked_by;

    for (genvar j = 0; j < 4; j++) begin : g_other
      if (i == j) begin : g_self
        assign blocked_by[j] = 1'b0;
      end else begin : g_pair
        assign blocked_by[j] = can_send[j] & older[j][i];
      end
    end

    assign select[i] = can_send[i] & ~(|blocked_by);
  end

  assign offer_valid = |can_send;
  assign offer_write = |select[1:0];
  assign offer_slice = ({2{select[0]}} & write_slice[0])
                     | ({2{select[1]}} & write_slice[1])
                     | ({2{select[2]}} & read_slice[0])
                     | ({2{select[3]}} & read_slice[1]);
  assign offer_resv = (select[0] & ~write_free[0]) | (select[1] & ~write_free[1]);

  // Update buffer state
  logic [1:0]          write_valid_next;
  logic [1:0]          read_valid_next;
  logic [1:0]          barrier_reached;
  logic [1:0]          read_met_next;
  logic [3:0]          load;
  logic [SEQ_BITS-1:0] outstanding;
  logic                below_limit;
  logic [1:0]          ready_next;

  for (genvar b = 0; b < 2; b++) begin : g_next
    assign write_valid_next[b] = (write_valid[b] & ~(picked & select[b])) | load_write[b];
    assign read_valid_next[b] = (read_valid[b] & ~(picked & select[2+b])) | load_read[b];

    // The pointer moves by one at most, so it equals the barrier in some cycle
    assign barrier_reached[b] = read_valid[b] & (wr_pointer == read_barrier[b]);
    assign read_met_next[b] = load_read[b] ? none_outstanding : (read_met[b] | barrier_reached[b]);
  end

  assign load = {load_read, load_write};

  // Check the write limit after this cycle's acceptance
  assign outstanding = next_seq - wr_pointer;
  assign below_limit = take_write ? (outstanding != 7'd126) : (outstanding != 7'd127);

  assign ready_next[0] = port_enable & ~(&write_valid_next) & below_limit;
  assign ready_next[1] = port_enable & ~(&read_valid_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      write_valid <= '0;
      read_valid <= '0;
      read_met <= '0;
      next_seq <= '0;
      accepted <= 1'b0;
    end else begin
      ready_q <= ready_next;
      write_valid <= write_valid_next;
      read_valid <= read_valid_next;
      read_met <= read_met_next;
      accepted <= take_write | take_read;
      if (take_write) begin
        next_seq <= next_seq + 1'b1;
      end
    end
  end

  // Age a new request behind every buffered one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (load[k]) begin
          for (int j = 0; j < 4; j++) begin
            older[k][j] <= 1'b0;
            older[j][k] <= j != k;
          end
        end
      end
    end
  end

  // Copy the offered request into the port output register
  logic out_clk;

  crt_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (busy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  logic [1:0] data_select;

  assign data_select = {select[1], ~select[1]};

  always_ff @(posedge out_clk) begin
    out_hdr <= ({HDR_BITS{select[0]}} & write_hdr[0])
             | ({HDR_BITS{select[1]}} & write_hdr[1])
             | ({HDR_BITS{select[2]}} & read_hdr[0])
             | ({HDR_BITS{select[3]}} & read_hdr[1]);
    out_data <= ({DATA_BITS{data_select[0]}} & write_data[0])
              | ({DATA_BITS{data_select[1]}} & write_data[1]);
    out_be <= ({BE_BITS{select[0]}} & write_be[0])
            | ({BE_BITS{select[1]}} & write_be[1])
            | ({BE_BITS{select[2]}} & read_be[0])
            | ({BE_BITS{select[3]}} & read_be[1]);
    out_seq <= ({SEQ_BITS{select[0]}} & write_seq[0])
             | ({SEQ_BITS{select[1]}} & write_seq[1])
             | ({SEQ_BITS{select[2]}} & read_barrier[0])
             | ({SEQ_BITS{select[3]}} & read_barrier[1]);
    out_resv <= offer_resv;
    out_met <= (select[2] & read_met_next[0]) | (select[3] & read_met_next[1]);
  end

  assign busy = (|write_valid) | (|read_valid);

endmodule
