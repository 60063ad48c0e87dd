// Line comparator bank
module crt_slice_match
  import crt_pkg::*;
(
  input  logic [LINE_BITS-1:0]                      line,
  input  logic [TRACKER_ENTRIES-1:0][LINE_BITS-1:0] entry_line,
  input  logic [TRACKER_ENTRIES-1:0]                valid,
  output logic [TRACKER_ENTRIES-1:0]                hit
);

  // Compare the line with every valid entry
  always_comb begin
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      hit[e] = valid[e] & (entry_line[e] == line);
    end
  end

endmodule
