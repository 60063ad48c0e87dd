// Tracker parameters and field layout
package crt_pkg;

  // Size
  localparam int TRACKER_ENTRIES = 40;
  localparam int READ_SLOTS = 16;
  localparam int PORTS = 4;
  localparam int SLICES = 4;

  // Widths
  localparam int LINE_BITS = 40;
  localparam int HDR_BITS = 100;
  localparam int DATA_BITS = 512;
  localparam int BE_BITS = 64;
  localparam int SEQ_BITS = 7;
  localparam int TAG_BITS = 6;
  localparam int PAYLOAD_BITS = 64;
  localparam int SNOOP_TAG_BITS = 4;
  localparam int WB_COUNT_BITS = 6;
  localparam int XBAR_BITS = HDR_BITS + DATA_BITS + BE_BITS + 2 + SEQ_BITS;

  // Read slots use tags and SRAM rows from this base
  localparam int READ_TAG_BASE = 48;

  // Header fields
  localparam int HDR_WRITE = 0;
  localparam int HDR_RELAXED = 1;
  localparam int HDR_NO_SNOOP = 2;
  localparam int HDR_TC_LSB = 3;
  localparam int HDR_LINE_LSB = 6;
  localparam int HDR_REQUESTER_LSB = 46;
  localparam int HDR_TAG_LSB = 62;
  localparam int HDR_PASID_LSB = 72;
  localparam int HDR_STEERING_LSB = 92;

  // Fabric request opcodes
  localparam logic [1:0] REQ_OWN = 2'd0;
  localparam logic [1:0] REQ_READ = 2'd1;

  // Writeback kinds
  localparam logic [1:0] WB_KEEP = 2'd0;
  localparam logic [1:0] WB_RELEASE = 2'd1;
  localparam logic [1:0] WB_SNOOPED = 2'd2;

  // Snoop responses
  localparam logic RSP_INVALID = 1'b0;
  localparam logic RSP_GIVEN_UP = 1'b1;

  // Credits after a link reset
  localparam int SNOOP_CREDITS = 2;
  localparam int COMPLETION_CREDITS = 16;

  // Slice hash of a line address
  function automatic logic [1:0] slice_of(input logic [LINE_BITS-1:0] line);
    slice_of = line[1:0] ^ line[9:8] ^ line[17:16];
  endfunction

endpackage
