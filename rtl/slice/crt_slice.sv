// Tracker slice
module crt_slice
  import crt_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [1:0]                 slice_id,
  input  logic                       ctrl_merge_enable,
  input  logic                       ctrl_gate_enable,

  // Crossbar input
  input  logic                       xb_valid,
  input  logic                       xb_resv,
  input  logic [HDR_BITS-1:0]        xb_hdr,
  input  logic [DATA_BITS-1:0]       xb_data,
  input  logic [BE_BITS-1:0]         xb_be,
  input  logic [1:0]                 xb_port,
  input  logic [SEQ_BITS-1:0]        xb_seq,
  input  logic                       xb_met,

  // Credit returns to the top
  output logic [1:0]                 crd_wr_valid,
  output logic [1:0]                 crd_wr_resv,
  output logic [3:0]                 crd_wr_port,
  output logic                       crd_rd_valid,

  // Reports to the ordering partition
  output logic                       arr_valid,
  output logic [1:0]                 arr_port,
  output logic [SEQ_BITS-1:0]        arr_seq,
  output logic [TAG_BITS-1:0]        arr_entry,
  output logic                       arr_merged,
  output logic                       arr_ready,
  output logic                       rdy_valid,
  output logic [TAG_BITS-1:0]        rdy_entry,
  output logic [TRACKER_ENTRIES-1:0] revoke,

  // Permits, one lane a root port
  input  logic [PORTS-1:0]           prm_valid,
  input  logic [2*PORTS-1:0]         prm_slice,
  input  logic [TAG_BITS*PORTS-1:0]  prm_entry,

  // Write pointers of the ordering partition
  input  logic [SEQ_BITS*PORTS-1:0]  wr_pointer,

  // Fabric request channel
  output logic                       fab_req_valid,
  output logic [1:0]                 fab_req_op,
  output logic [TAG_BITS-1:0]        fab_req_tag,
  output logic [LINE_BITS-1:0]       fab_req_line,
  output logic [1:0]                 fab_req_port,
  output logic [PAYLOAD_BITS-1:0]    fab_req_payload,
  output logic [BE_BITS-1:0]         fab_req_be,
  input  logic                       fab_req_crd,

  // Fabric data channel
  output logic                       fab_dat_valid,
  output logic [1:0]                 fab_dat_kind,
  output logic [TAG_BITS-1:0]        fab_dat_tag,
  output logic [LINE_BITS-1:0]       fab_dat_line,
  output logic [DATA_BITS-1:0]       fab_dat_data,
  output logic [BE_BITS-1:0]         fab_dat_be,
  input  logic                       fab_dat_crd,

  // Fabric snoop channel
  input  logic                       fab_snp_valid,
  input  logic [SNOOP_TAG_BITS-1:0]  fab_snp_tag,
  input  logic [LINE_BITS-1:0]       fab_snp_line,
  output logic                       fab_snp_crd,

  // Fabric snoop response channel
  output logic                       fab_srsp_valid,
  output logic [SNOOP_TAG_BITS-1:0]  fab_srsp_tag,
  output logic                       fab_srsp_rsp,
  output logic [WB_COUNT_BITS-1:0]   fab_srsp_wb_count,
  input  logic                       fab_srsp_crd,

  // Fabric completion lanes
  input  logic [1:0]                 fab_cmp_valid,
  input  logic [2*TAG_BITS-1:0]      fab_cmp_tag,
  output logic [1:0]                 fab_cmp_crd,
  output logic                       fab_lnk_up,

  // Status; a dropped completion raises the err_valid bit of its lane, and err_tag
  // holds lane 0's tag when both lanes drop in one cycle
  output logic                       busy,
  output logic [1:0]                 err_valid,
  output logic [TAG_BITS-1:0]        err_tag,

  // Scan
  input  logic                       scan_en,
  input  logic [13:0]                scan_in,
  output logic [13:0]                scan_out
);

  localparam int ENTRIES = TRACKER_ENTRIES;
  localparam int SLOT_BITS = 4;
  localparam int COUNT_BITS = 5;
  localparam int CREDIT_BITS = 8;

  // Entry index functions
  function automatic logic [ENTRIES-1:0] lowest_entry(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] below;
    below = vector << 1;
    for (int shift = 1; shift < ENTRIES; shift = shift * 2) begin
      below = below | (below << shift);
    end
    lowest_entry = vector & ~below;
  endfunction

  function automatic logic [TAG_BITS-1:0] encode_entry(input logic [ENTRIES-1:0] onehot);
    encode_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        encode_entry = encode_entry | TAG_BITS'(i);
      end
    end
  endfunction

  function automatic logic [ENTRIES-1:0] decode_entry(input logic [TAG_BITS-1:0] index);
    for (int i = 0; i < ENTRIES; i++) begin
      decode_entry[i] = (index == TAG_BITS'(i));
    end
  endfunction

  function automatic logic [SLOT_BITS-1:0] first_slot(input logic [READ_SLOTS-1:0] vector);
    first_slot = '0;
    for (int i = READ_SLOTS - 1; i >= 0; i--) begin
      if (vector[i]) begin
        first_slot = SLOT_BITS'(i);
      end
    end
  endfunction

  // Fabric fields of a header
  function automatic logic [PAYLOAD_BITS-1:0] payload_of(input logic [HDR_BITS-1:0] header);
    payload_of = '0;
    payload_of[0] = header[HDR_RELAXED];
    payload_of[1] = header[HDR_NO_SNOOP];
    payload_of[4:2] = header[HDR_TC_LSB +: 3];
    payload_of[20:5] = header[HDR_REQUESTER_LSB +: 16];
    payload_of[30:21] = header[HDR_TAG_LSB +: 10];
    payload_of[50:31] = header[HDR_PASID_LSB +: 20];
    payload_of[58:51] = header[HDR_STEERING_LSB +: 8];
  endfunction

  // Select one line of the entries
  function automatic logic [LINE_BITS-1:0] pick_line(input logic [ENTRIES-1:0] onehot,
                                                     input logic [ENTRIES-1:0][LINE_BITS-1:0] lines);
    pick_line = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      pick_line = pick_line | (lines[i] & {LINE_BITS{onehot[i]}});
    end
  endfunction

  // Register the reset at the pin
  logic reset_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
    fab_lnk_up <= rst_n & reset_n_q;
  end

  assign reset = ~reset_n_q;

  // Return no credit once the pin reset falls, so none leaves while the link is down
  logic link_down;

  assign link_down = ~(rst_n & reset_n_q);

  // Capture control levels
  logic merge_enable_q;
  logic gate_enable_q;

  always_ff @(posedge clk) begin
    merge_enable_q <= ctrl_merge_enable;
    gate_enable_q <= ctrl_gate_enable;
  end

  // Capture the crossbar request
  logic                 capture_clk;
  logic                 cap_valid;
  logic [HDR_BITS-1:0]  cap_hdr;
  logic [DATA_BITS-1:0] cap_data;
  logic [BE_BITS-1:0]   cap_be;
  logic [1:0]           cap_port;
  logic [SEQ_BITS-1:0]  cap_seq;
  logic                 cap_resv;
  logic                 cap_met;
  logic                 cap_write;
  logic [LINE_BITS-1:0] cap_line;

  crt_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (xb_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cap_hdr <= xb_hdr;
    cap_data <= xb_data;
    cap_be <= xb_be;
    cap_port <= xb_port;
    cap_seq <= xb_seq;
    cap_resv <= xb_resv;
    cap_met <= xb_met;
  end

  assign cap_write = cap_hdr[HDR_WRITE];
  assign cap_line = cap_hdr[HDR_LINE_LSB +: LINE_BITS];

  // Capture fabric inputs and permits
  logic                        snp_cap_valid;
  logic [SNOOP_TAG_BITS-1:0]   snp_cap_tag;
  logic [LINE_BITS-1:0]        snp_cap_line;
  logic [1:0]                  cmp_cap_valid;
  logic [2*TAG_BITS-1:0]       cmp_cap_tag;
  logic [PORTS-1:0]            prm_cap_valid;
  logic [2*PORTS-1:0]          prm_cap_slice;
  logic [TAG_BITS*PORTS-1:0]   prm_cap_entry;
  logic                        req_crd_q;
  logic                        dat_crd_q;
  logic                        srsp_crd_q;
  logic [PORTS-1:0][SEQ_BITS-1:0] pointer_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      cap_valid <= 1'b0;
      snp_cap_valid <= 1'b0;
      cmp_cap_valid <= '0;
      prm_cap_valid <= '0;
      req_crd_q <= 1'b0;
      dat_crd_q <= 1'b0;
      srsp_crd_q <= 1'b0;
    end else begin
      cap_valid <= xb_valid;
      snp_cap_valid <= fab_snp_valid;
      cmp_cap_valid <= fab_cmp_valid;
      prm_cap_valid <= prm_valid;
      req_crd_q <= fab_req_crd;
      dat_crd_q <= fab_dat_crd;
      srsp_crd_q <= fab_srsp_crd;
    end
    snp_cap_tag <= fab_snp_tag;
    cmp_cap_tag <= fab_cmp_tag;
    prm_cap_slice <= prm_slice;
    prm_cap_entry <= prm_entry;
    pointer_q <= wr_pointer;
  end

  // Load the snoop line, or else the line of the next writeback head
  // The snoop comparator checks the writeback kind in cycles without a snoop, so the
  // register holds the head's line whenever snp_cap_valid is low.
  logic [LINE_BITS-1:0] next_head_line;

  always_ff @(posedge clk) begin
    if (fab_snp_valid) begin
      snp_cap_line <= fab_snp_line;
    end else begin
      snp_cap_line <= next_head_line;
    end
  end

  // Return completion credits
  // Each completion's credit goes back the next cycle. The initial credits fill the cycles
  // without a completion, so no return is lost when both fall in one cycle.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [COUNT_BITS-1:0] init_count;
    logic                  credit_q;

    always_ff @(posedge clk) begin
      if (link_down) begin
        init_count <= COUNT_BITS'(COMPLETION_CREDITS);
        credit_q <= 1'b0;
      end else begin
        credit_q <= fab_cmp_valid[lane] | (init_count != '0);
        if (!fab_cmp_valid[lane] && init_count != '0) begin
          init_count <= init_count - 1'b1;
        end
      end
    end

    assign fab_cmp_crd[lane] = credit_q;
  end

  // Gate the partition clock
  logic gated_clk;
  logic root_enable;

  crt_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Entry state
  logic [ENTRIES-1:0][LINE_BITS-1:0] entry_line;
  logic [ENTRIES-1:0][1:0]           entry_port;
  logic [ENTRIES-1:0]                entry_resv;
  logic [ENTRIES-1:0][TAG_BITS-1:0]  wait_on;
  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] owned;
  logic [ENTRIES-1:0] committed;
  logic [ENTRIES-1:0] wb_sent;
  logic [ENTRIES-1:0] snooped;
  logic [ENTRIES-1:0] req_pending;
  logic [ENTRIES-1:0] req_out;
  logic [ENTRIES-1:0] release_out;
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] ready_pending;
  logic [ENTRIES-1:0] lost;
  logic [ENTRIES-1:0] leader;

  // Mark a releasing writeback from its stage register, one cycle after the issue, so that
  // the kind decision stays off the release flops. The bypass keeps the entry a leader in
  // the cycle between.
  logic                 wb1_valid;
  logic [1:0]           wb1_kind;
  logic [TAG_BITS-1:0]  wb1_tag;
  logic [ENTRIES-1:0]   wb1_release_vec;
  logic [ENTRIES-1:0]   releasing;

  assign wb1_release_vec = (wb1_valid && wb1_kind == WB_RELEASE) ? decode_entry(wb1_tag) : '0;
  assign releasing = release_out | wb1_release_vec;
  assign leader = req_pending | req_out | releasing;

  // Read slot state
  logic [READ_SLOTS-1:0][1:0]           slot_port;
  logic [READ_SLOTS-1:0][ENTRIES-1:0]   slot_wait;
  logic [READ_SLOTS-1:0][SEQ_BITS-1:0]  slot_barrier;
  logic [READ_SLOTS-1:0] slot_met;
  logic [READ_SLOTS-1:0] slot_valid;
  logic [READ_SLOTS-1:0] slot_armed;
  logic [READ_SLOTS-1:0] slot_ready;

  // Pick the free entry and slot for the next cycle
  logic [TAG_BITS-1:0]   entry_pick;
  logic [SLOT_BITS-1:0]  slot_pick;
  logic                  allocate;
  logic                  take_slot;
  logic [ENTRIES-1:0]    allocate_vec;
  logic [READ_SLOTS-1:0] take_slot_vec;

  assign allocate = cap_valid & cap_write;
  assign take_slot = cap_valid & ~cap_write;
  assign allocate_vec = allocate ? decode_entry(entry_pick) : '0;
  assign take_slot_vec = take_slot ? READ_SLOTS'(1) << slot_pick : '0;

  always_ff @(posedge gated_clk) begin
    entry_pick <= encode_entry(lowest_entry(~live & ~allocate_vec));
    slot_pick <= first_slot(~slot_valid & ~take_slot_vec);
  end

  // Write the line of an allocated entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                 entry_clk;
    logic [LINE_BITS-1:0] line_q;
    logic [1:0]           port_q;
    logic                 resv_q;

    crt_clock_gate u_line_gate (
      .clk         (gated_clk),
      .enable      (allocate_vec[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_q <= cap_line;
      port_q <= cap_port;
      resv_q <= cap_resv;
    end

    assign entry_line[e] = line_q;
    assign entry_port[e] = port_q;
    assign entry_resv[e] = resv_q;
  end

  // Write the fields of a taken read slot
  // The read's line and byte enables are kept in the memories at the slot's row.
  for (genvar s = 0; s < READ_SLOTS; s++) begin : g_slot
    logic                 slot_clk;
    logic [1:0]           port_q;
    logic [SEQ_BITS-1:0]  barrier_q;

    crt_clock_gate u_slot_gate (
      .clk         (gated_clk),
      .enable      (take_slot_vec[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      port_q <= cap_port;
      barrier_q <= cap_seq;
    end

    assign slot_port[s] = port_q;
    assign slot_barrier[s] = barrier_q;
  end

  // Compare the request and the snoop with every live entry
  logic [ENTRIES-1:0] request_hit;
  logic [ENTRIES-1:0] snoop_hit;

  crt_slice_match u_request_match (
    .line       (cap_line),
    .entry_line (entry_line),
    .valid      (live),
    .hit        (request_hit)
  );

  crt_slice_match u_snoop_match (
    .line       (snp_cap_line),
    .entry_line (entry_line),
    .valid      (live),
    .hit        (snoop_hit)
  );

  // Register the request for S2
  logic                 stage_clk;
  logic                 s2_valid;
  logic                 s2_write;
  logic [TAG_BITS-1:0]  s2_entry;
  logic [SLOT_BITS-1:0] s2_slot;
  logic [1:0]           s2_port;
  logic [SEQ_BITS-1:0]  s2_seq;
  logic                 s2_resv;
  logic [ENTRIES-1:0]   s2_hit;
  logic                 s2_window2;
  logic                 s2_window3;
  logic [DATA_BITS-1:0] s2_data;
  logic [BE_BITS-1:0]   s2_be;
  logic [LINE_BITS-1:0] s2_line;
  logic                 snp2_valid;
  logic [LINE_BITS-1:0] snp2_line;

  crt_clock_gate u_stage_gate (
    .clk         (gated_clk),
    .enable      (cap_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= cap_valid;
    end
    s2_write <= cap_write;
    s2_entry <= entry_pick;
    s2_slot <= slot_pick;
    s2_port <= cap_port;
    s2_seq <= cap_seq;
    s2_resv <= cap_resv;
    s2_hit <= request_hit;
    s2_window2 <= snp_cap_valid & (cap_line == snp_cap_line);
    s2_window3 <= snp2_valid & (cap_line == snp2_line);
  end

  always_ff @(posedge stage_clk) begin
    s2_data <= cap_data;
    s2_be <= cap_be;
    s2_line <= cap_line;
  end

  // Decode the completions and permits
  logic [TAG_BITS-1:0] grant_tag;
  logic [TAG_BITS-1:0] done_tag;
  logic [ENTRIES-1:0]  grant_vec;
  logic [ENTRIES-1:0]  done_vec;
  logic [ENTRIES-1:0]  done_release_vec;
  logic                grant_ok;
  logic                done_ok;
  logic                done_release;
  logic [ENTRIES-1:0]  wait_on_grant;
  logic [ENTRIES-1:0]  done_group;
  logic [ENTRIES-1:0]  wait_on_done;
  logic [PORTS-1:0]    permit_lane;
  logic [PORTS-1:0][TAG_BITS-1:0] permit_entry;
  logic [ENTRIES-1:0]  permit_vec;
  logic [PORTS-1:0][ENTRIES-1:0] permit_lane_vec;

  assign grant_tag = cmp_cap_tag[TAG_BITS-1:0];
  assign done_tag = cmp_cap_tag[2*TAG_BITS-1:TAG_BITS];
  assign grant_vec = cmp_cap_valid[0] ? decode_entry(grant_tag) & req_out : '0;
  assign done_vec = cmp_cap_valid[1] ? decode_entry(done_tag) & wb_sent : '0;
  assign done_release_vec = done_vec & releasing;
  assign grant_ok = |grant_vec;
  assign done_ok = |done_vec;
  assign done_release = |done_release_vec;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      wait_on_grant[e] = grant_ok & waiting[e] & ~done_group[e] & (wait_on[e] == grant_tag);
      wait_on_done[e] = done_release & waiting[e] & ~done_group[e] & (wait_on[e] == done_tag);
    end
  end

  always_comb begin
    permit_vec = '0;
    for (int k = 0; k < PORTS; k++) begin
      permit_lane[k] = prm_cap_valid[k] & (prm_cap_slice[2*k +: 2] == slice_id);
      permit_entry[k] = prm_cap_entry[TAG_BITS*k +: TAG_BITS];
      permit_lane_vec[k] = permit_lane[k] ? decode_entry(permit_entry[k]) : '0;
      permit_vec = permit_vec | permit_lane_vec[k];
    end
  end

  // Decide the merge
  logic [PORTS-1:0][TAG_BITS-1:0] last_entry;
  logic [PORTS-1:0][SEQ_BITS-1:0] last_seq;
  logic [PORTS-1:0]   last_valid;
  logic [ENTRIES-1:0] same_line;
  logic [TAG_BITS-1:0] merge_entry;
  logic [ENTRIES-1:0] merge_vec;
  logic               merge;
  logic               s2_partial;
  logic               s2_follows;
  logic               newest_same_port;
  logic               newest_valid;
  logic [TAG_BITS-1:0] newest_entry;
  logic [SEQ_BITS-1:0] newest_seq;

  assign same_line = s2_hit & live;
  assign merge = s2_valid & s2_write & s2_partial & merge_enable_q & s2_follows
               & |(merge_vec & same_line & ~committed);

  // Find the newest write of the S1 request's port, as the port registers will hold it in S2
  // The merge target and its sequence check are registered from S1, which keeps the port
  // select, the decode and the increment off the merge decision.
  assign newest_same_port = s2_valid & s2_write & (s2_port == cap_port);
  assign newest_entry = newest_same_port ? (merge ? merge_entry : s2_entry) : last_entry[cap_port];
  assign newest_seq = newest_same_port ? s2_seq : last_seq[cap_port];
  assign newest_valid = newest_same_port
                      | (last_valid[cap_port] & ~(done_ok & last_entry[cap_port] == done_tag));

  always_ff @(posedge gated_clk) begin
    merge_entry <= newest_entry;
    merge_vec <= decode_entry(newest_entry);
    s2_follows <= newest_valid & (SEQ_BITS'(newest_seq + 1'b1) == cap_seq);
    s2_partial <= ~&cap_be;
  end

  // Decide ownership of an arriving write
  logic               arrival;
  logic [ENTRIES-1:0] arrival_vec;
  logic [ENTRIES-1:0] s2_store_vec;
  logic               window;
  logic               s2_line_match;
  logic [ENTRIES-1:0] arrival_leader_vec;
  logic [TAG_BITS-1:0] arrival_leader;
  logic               arrival_held;
  logic               arrival_lost;
  logic               arrival_wait;
  logic               arrival_owned;
  logic               arrival_request;
  logic               arrival_joins_grant;
  logic               arrival_joins_done;

  assign arrival = s2_valid & s2_write & ~merge;
  assign s2_store_vec = (s2_valid & s2_write) ? decode_entry(s2_entry) : '0;
  assign arrival_vec = merge ? '0 : s2_store_vec;
  assign s2_line_match = s2_line == snp_cap_line;
  assign window = (snp_cap_valid & s2_line_match) | s2_window2 | s2_window3;
  assign arrival_leader_vec = same_line & leader;
  assign arrival_leader = encode_entry(arrival_leader_vec);
  assign arrival_held = |(same_line & owned & ~wb_sent);
  assign arrival_lost = arrival & window;
  assign arrival_wait = arrival & ~window & |arrival_leader_vec;
  assign arrival_owned = arrival & ~window & ~|arrival_leader_vec & arrival_held;
  assign arrival_request = arrival & ~window & ~|arrival_leader_vec & ~arrival_held;
  assign arrival_joins_grant = arrival_wait & |(arrival_leader_vec & grant_vec);
  assign arrival_joins_done = arrival_wait & |(arrival_leader_vec & done_release_vec);

  // Carry the snoop to cycle 3
  logic                      snp3_valid;
  logic [SNOOP_TAG_BITS-1:0] snp2_tag;
  logic [SNOOP_TAG_BITS-1:0] snp3_tag;
  logic [ENTRIES-1:0]        snp2_hit;
  logic [ENTRIES-1:0]        snp3_hit;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      snp2_valid <= 1'b0;
      snp3_valid <= 1'b0;
      revoke <= '0;
    end else begin
      snp2_valid <= snp_cap_valid;
      snp3_valid <= snp2_valid;
      revoke <= snp_cap_valid ? snoop_hit & owned & ~committed : '0;
    end
    snp2_tag <= snp_cap_tag;
    snp2_line <= snp_cap_line;
    snp2_hit <= snoop_hit;
    snp3_tag <= snp2_tag;
    snp3_hit <= snp2_hit | ((arrival & s2_window2) ? arrival_vec : '0);
  end

  // Settle the snooped line in cycle 3
  logic [ENTRIES-1:0] snoop_set;
  logic [ENTRIES-1:0] committed_now;
  logic [ENTRIES-1:0] snoop_counted;
  logic [ENTRIES-1:0] snoop_lose;
  logic [ENTRIES-1:0] snoop_elect;
  logic [ENTRIES-1:0] snoop_leader_vec;
  logic [ENTRIES-1:0] snoop_new_vec;
  logic [ENTRIES-1:0] snoop_wait_vec;
  logic [TAG_BITS-1:0] snoop_target;
  logic               snoop_has_leader;
  logic               snoop_joins_grant;
  logic               snoop_joins_done;
  logic               snoop_held;
  logic [WB_COUNT_BITS-1:0] snoop_wb_count;

  assign snoop_set = snp3_valid ? snp3_hit & live : '0;
  assign committed_now = committed | permit_vec;
  assign snoop_counted = snoop_set & committed_now & ~wb_sent;
  assign snoop_held = |(snoop_set & owned & ~wb_sent);
  assign snoop_lose = snoop_set & owned;
  assign snoop_elect = (snoop_set & ~committed_now & (owned | lost))
                     | ((arrival & s2_window3) ? arrival_vec : '0);
  assign snoop_leader_vec = snoop_set & leader;
  assign snoop_has_leader = |snoop_leader_vec;
  assign snoop_joins_grant = |(snoop_leader_vec & grant_vec);
  assign snoop_joins_done = |(snoop_leader_vec & done_release_vec);
  assign snoop_new_vec = snoop_has_leader ? '0 : lowest_entry(snoop_elect);
  assign snoop_target = snoop_has_leader ? encode_entry(snoop_leader_vec) : encode_entry(snoop_new_vec);
  assign snoop_wait_vec = (snoop_joins_grant | snoop_joins_done) ? '0 : snoop_elect & ~snoop_new_vec;

  always_comb begin
    snoop_wb_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      snoop_wb_count = snoop_wb_count + WB_COUNT_BITS'(snoop_counted[e]);
    end
  end

  // Gather the owners of a grant and the waiters of a finished release
  logic [ENTRIES-1:0] grant_group;
  logic [ENTRIES-1:0] done_waiters;
  logic [ENTRIES-1:0] done_leader_vec;
  logic [TAG_BITS-1:0] done_leader;

  assign grant_group = grant_vec | wait_on_grant
                     | (arrival_joins_grant ? arrival_vec : '0)
                     | (snoop_joins_grant ? snoop_elect : '0);
  assign done_waiters = wait_on_done
                      | (arrival_joins_done ? arrival_vec : '0)
                      | (snoop_joins_done ? snoop_elect : '0);
  assign done_leader_vec = lowest_entry(done_waiters);
  assign done_leader = encode_entry(done_leader_vec);

  // Queue committed entries for writeback
  logic [ENTRIES-1:0][TAG_BITS-1:0] wb_next;
  logic [TAG_BITS-1:0] wb_head;
  logic [TAG_BITS-1:0] wb_tail;
  logic [TAG_BITS-1:0] wb_count;
  logic [TAG_BITS-1:0] push_first;
  logic [TAG_BITS-1:0] push_last;
  logic [2:0]          push_count;
  logic [PORTS-1:0]    link_valid;
  logic [PORTS-1:0][TAG_BITS-1:0] link_value;

  always_comb begin
    push_first = '0;
    push_last = '0;
    push_count = '0;
    for (int k = PORTS - 1; k >= 0; k--) begin
      if (permit_lane[k]) begin
        push_first = permit_entry[k];
      end
    end
    for (int k = 0; k < PORTS; k++) begin
      if (permit_lane[k]) begin
        push_last = permit_entry[k];
        push_count = push_count + 1'b1;
      end
    end
    for (int k = 0; k < PORTS; k++) begin
      link_valid[k] = 1'b0;
      link_value[k] = '0;
      for (int j = PORTS - 1; j > k; j--) begin
        if (permit_lane[j]) begin
          link_valid[k] = permit_lane[k];
          link_value[k] = permit_entry[j];
        end
      end
    end
  end

  // Pick the writeback and its kind
  logic [ENTRIES-1:0]   head_vec;
  logic [ENTRIES-1:0]   head_others;
  logic [TAG_BITS-1:0]  wb_head_next;
  logic [TAG_BITS-1:0]  head_link;
  logic                 wb_ready;
  logic                 read_issue;
  logic                 read_port;
  logic                 wb_issue;
  logic                 wb_keep;
  logic [1:0]           wb_kind;
  logic [ENTRIES-1:0]   wb_issue_vec;
  logic [CREDIT_BITS-1:0] dat_credits;

  assign head_vec = decode_entry(wb_head);

  always_comb begin
    head_link = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      head_link = head_link | (wb_next[e] & {TAG_BITS{head_vec[e]}});
    end
  end

  // Hold writebacks in snoop cycles 1 to 3. In cycle 1 the snoop comparator is busy,
  // and a writeback that the response does not count must reach the pins by cycle 3.
  assign wb_ready = (wb_count != '0) & (dat_credits != '0) & ~snp_cap_valid & ~snp2_valid & ~snp3_valid;
  assign wb_issue = wb_ready & ~read_port;
  assign wb_issue_vec = wb_issue ? head_vec : '0;

  // Keep the line while another write of it is owned or becomes owned too in S2
  assign head_others = snoop_hit & owned & ~wb_sent & ~head_vec;
  assign wb_keep = |head_others | (arrival_owned & s2_line_match);

  always_comb begin
    if (|(head_vec & snooped)) begin
      wb_kind = WB_SNOOPED;
    end else if (wb_keep) begin
      wb_kind = WB_KEEP;
    end else begin
      wb_kind = WB_RELEASE;
    end
  end

  // Find the head of the next cycle
  always_comb begin
    if (wb_issue) begin
      wb_head_next = (wb_count == TAG_BITS'(1)) ? push_first : head_link;
    end else if (wb_count == '0) begin
      wb_head_next = push_first;
    end else begin
      wb_head_next = wb_head;
    end
  end

  assign next_head_line = pick_line(decode_entry(wb_head_next), entry_line);

  // Pick the fabric request
  logic [CREDIT_BITS-1:0] req_credits;
  logic               own_any;
  logic               read_any;
  logic               last_was_own;
  logic               choose_own;
  logic               request_issue;
  logic [ENTRIES-1:0] own_issue_vec;
  logic [TAG_BITS-1:0] own_issue_entry;
  logic [SLOT_BITS-1:0] read_issue_slot;
  logic [READ_SLOTS-1:0] read_issue_vec;

  always_comb begin
    for (int s = 0; s < READ_SLOTS; s++) begin
      slot_ready[s] = slot_armed[s] & slot_met[s] & ~|slot_wait[s];
    end
  end

  assign own_any = |req_pending;
  // Let a read use the memory read port when no writeback wants it, or in a cycle that
  // was reserved for reads. A reserved cycle also puts the read ahead of an ownership request.
  assign read_any = |slot_ready & (~wb_ready | read_port);
  assign choose_own = own_any & (~read_any | (~last_was_own & ~read_port));
  assign request_issue = (req_credits != '0) & (own_any | read_any);
  assign read_issue = request_issue & ~choose_own;
  assign own_issue_vec = (request_issue & choose_own) ? lowest_entry(req_pending) : '0;
  assign own_issue_entry = encode_entry(lowest_entry(req_pending));
  assign read_issue_slot = first_slot(slot_ready);
  assign read_issue_vec = read_issue ? READ_SLOTS'(1) << read_issue_slot : '0;

  // Pick the ready report
  // Every ready report waits while a snoop is in cycles 1 to 3, so that none can reach
  // crt_order after the revoke of its entry.
  logic               snoop_window_any;
  logic [ENTRIES-1:0] ready_candidates;
  logic [ENTRIES-1:0] ready_pick_vec;

  assign snoop_window_any = snp_cap_valid | snp2_valid | snp3_valid;
  assign ready_candidates = snoop_window_any ? '0 : ready_pending;
  assign ready_pick_vec = lowest_entry(ready_candidates);

  // Update the entries
  logic [ENTRIES-1:0] live_next;
  logic [ENTRIES-1:0] free_vec;

  assign free_vec = ((merge ? s2_store_vec : '0) | done_vec);
  assign live_next = allocate_vec | (live & ~free_vec);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      live <= '0;
      owned <= '0;
      committed <= '0;
      wb_sent <= '0;
      snooped <= '0;
      req_pending <= '0;
      req_out <= '0;
      release_out <= '0;
      waiting <= '0;
      ready_pending <= '0;
      lost <= '0;
    end else begin
      live <= live_next;
      owned <= live_next & ((owned & ~snoop_lose) | grant_group | (arrival_owned ? arrival_vec : '0));
      committed <= live_next & committed_now;
      wb_sent <= live_next & (wb_sent | wb_issue_vec);
      snooped <= live_next & (snooped | snoop_counted);
      req_pending <= live_next & ((req_pending & ~own_issue_vec) | done_leader_vec | snoop_new_vec
                                  | (arrival_request ? arrival_vec : '0));
      req_out <= live_next & ((req_out & ~grant_vec) | own_issue_vec);
      release_out <= live_next & releasing;
      waiting <= live_next & ((waiting & ~grant_group & ~done_waiters) | (done_waiters & ~done_leader_vec)
                              | snoop_wait_vec
                              | ((arrival_wait & ~arrival_joins_grant & ~arrival_joins_done) ? arrival_vec : '0));
      ready_pending <= live_next & ((ready_pending & ~ready_pick_vec & ~snoop_lose) | grant_group);
      lost <= live_next & ((lost | (arrival_lost ? arrival_vec : '0)) & ~snoop_elect);
    end
  end

  // Point the waiters at their leader
  // The waiters of a finished release are pointed at the new leader one cycle later, from
  // registers, to keep the election off the wait_on flops. The new leader's request cannot
  // be granted before then.
  logic [TAG_BITS-1:0] done_leader_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      done_group <= '0;
    end else begin
      done_group <= live_next & done_waiters & ~done_leader_vec;
    end
    done_leader_q <= done_leader;
  end

  // Load the S2 entry's leader whether or not it merges, since a merged entry is freed.
  always_ff @(posedge gated_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (done_group[e]) begin
        wait_on[e] <= done_leader_q;
      end else if (snoop_wait_vec[e]) begin
        wait_on[e] <= snoop_target;
      end else if (s2_store_vec[e]) begin
        wait_on[e] <= arrival_leader;
      end
    end
  end

  // Track the port's newest write for merges
  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (reset) begin
        last_valid[p] <= 1'b0;
      end else if (s2_valid && s2_write && s2_port == 2'(p)) begin
        last_valid[p] <= 1'b1;
      end else if (done_ok && last_entry[p] == done_tag) begin
        last_valid[p] <= 1'b0;
      end
      if (s2_valid && s2_write && s2_port == 2'(p)) begin
        last_entry[p] <= merge ? merge_entry : s2_entry;
        last_seq[p] <= s2_seq;
      end
    end
  end

  // Link the pushed entries behind the tail and behind each other
  // The tail and the entries of the lanes are distinct, so the writes are merged by OR.
  logic [ENTRIES-1:0]                tail_write;
  logic [ENTRIES-1:0]                link_write;
  logic [ENTRIES-1:0][TAG_BITS-1:0]  link_data;

  assign tail_write = (push_count != '0 && wb_count != '0) ? decode_entry(wb_tail) : '0;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      link_write[e] = tail_write[e];
      link_data[e] = push_first & {TAG_BITS{tail_write[e]}};
      for (int k = 0; k < PORTS; k++) begin
        link_write[e] = link_write[e] | (link_valid[k] & permit_lane_vec[k][e]);
        link_data[e] = link_data[e] | (link_value[k] & {TAG_BITS{link_valid[k] & permit_lane_vec[k][e]}});
      end
    end
  end

  // Update the writeback queue
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      wb_count <= '0;
    end else begin
      wb_count <= wb_count + TAG_BITS'(push_count) - TAG_BITS'(wb_issue);
    end
    if (push_count != '0) begin
      wb_tail <= push_last;
    end
    wb_head <= wb_head_next;
    for (int e = 0; e < ENTRIES; e++) begin
      if (link_write[e]) begin
        wb_next[e] <= link_data[e];
      end
    end
  end

  // Update the read slots
  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < READ_SLOTS; s++) begin
      if (reset) begin
        slot_valid[s] <= 1'b0;
        slot_armed[s] <= 1'b0;
      end else if (take_slot_vec[s]) begin
        slot_valid[s] <= 1'b1;
        slot_armed[s] <= 1'b0;
      end else if (read_issue_vec[s]) begin
        slot_valid[s] <= 1'b0;
        slot_armed[s] <= 1'b0;
      end else if (s2_valid && !s2_write && s2_slot == SLOT_BITS'(s)) begin
        slot_armed[s] <= 1'b1;
      end
      if (reset) begin
        slot_met[s] <= 1'b0;
      end else if (take_slot_vec[s]) begin
        slot_met[s] <= cap_met | (pointer_q[cap_port] == cap_seq);
      end else begin
        slot_met[s] <= slot_met[s] | (pointer_q[slot_port[s]] == slot_barrier[s]);
      end
      if (s2_valid && !s2_write && s2_slot == SLOT_BITS'(s)) begin
        slot_wait[s] <= same_line & ~done_vec;
      end else begin
        slot_wait[s] <= slot_wait[s] & ~done_vec;
      end
    end
  end

  // Count transmit credits
  logic [1:0]             snoop_outstanding;
  logic [CREDIT_BITS-1:0] srsp_credits;
  logic                   snoop_credit_return;

  assign snoop_credit_return = (snoop_outstanding < 2'(SNOOP_CREDITS))
                             & (srsp_credits > CREDIT_BITS'(snoop_outstanding));

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      req_credits <= '0;
      dat_credits <= '0;
      srsp_credits <= '0;
      snoop_outstanding <= '0;
      fab_snp_crd <= 1'b0;
      last_was_own <= 1'b0;
      read_port <= 1'b0;
    end else begin
      req_credits <= req_credits + CREDIT_BITS'(req_crd_q) - CREDIT_BITS'(request_issue);
      dat_credits <= dat_credits + CREDIT_BITS'(dat_crd_q) - CREDIT_BITS'(wb_issue);
      srsp_credits <= srsp_credits + CREDIT_BITS'(srsp_crd_q) - CREDIT_BITS'(snp3_valid);
      snoop_outstanding <= snoop_outstanding + 2'(snoop_credit_return && !link_down) - 2'(snp3_valid);
      fab_snp_crd <= snoop_credit_return & ~link_down;
      if (request_issue) begin
        last_was_own <= choose_own;
      end
      read_port <= ~read_port & wb_issue & |slot_ready;
    end
  end

  // Report arrivals, readiness and freed credits
  logic [1:0] done_port;

  always_comb begin
    done_port = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      done_port = done_port | (entry_port[e] & {2{done_vec[e]}});
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      arr_valid <= 1'b0;
      rdy_valid <= 1'b0;
      crd_wr_valid <= '0;
      crd_rd_valid <= 1'b0;
      err_valid <= '0;
    end else begin
      arr_valid <= s2_valid & s2_write;
      rdy_valid <= |ready_candidates;
      crd_wr_valid <= {done_ok, merge};
      crd_rd_valid <= |read_issue_vec;
      err_valid <= {cmp_cap_valid[1] & ~done_ok, cmp_cap_valid[0] & ~grant_ok};
    end
  end

  // Hold the report fields while their valid is low
  logic arrival_clk;

  crt_clock_gate u_arrival_gate (
    .clk         (gated_clk),
    .enable      (s2_valid & s2_write),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arr_port <= s2_port;
    arr_seq <= s2_seq;
    arr_entry <= merge ? merge_entry : s2_entry;
    arr_merged <= merge;
    arr_ready <= arrival_owned;
  end

  always_ff @(posedge gated_clk) begin
    if (|ready_candidates) begin
      rdy_entry <= encode_entry(ready_pick_vec);
    end
    if (done_ok) begin
      crd_wr_resv[1] <= |(entry_resv & done_vec);
      crd_wr_port[3:2] <= done_port;
    end
    if (merge) begin
      crd_wr_resv[0] <= s2_resv;
      crd_wr_port[1:0] <= s2_port;
    end
    if ((cmp_cap_valid[0] & ~grant_ok) | (cmp_cap_valid[1] & ~done_ok)) begin
      err_tag <= (cmp_cap_valid[0] & ~grant_ok) ? grant_tag : done_tag;
    end
  end

  // Send the snoop response from a flop in cycle 4
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fab_srsp_valid <= 1'b0;
    end else begin
      fab_srsp_valid <= snp3_valid;
    end
  end

  // Hold the response fields by a clock gate, to keep the count path free of a hold mux
  logic srsp_clk;

  crt_clock_gate u_srsp_gate (
    .clk         (gated_clk),
    .enable      (snp3_valid),
    .test_enable (scan_en),
    .gated_clk   (srsp_clk)
  );

  always_ff @(posedge srsp_clk) begin
    fab_srsp_tag <= snp3_tag;
    fab_srsp_rsp <= snoop_held ? RSP_GIVEN_UP : RSP_INVALID;
    fab_srsp_wb_count <= snoop_wb_count;
  end

  // Write the memories in S2
  // A write uses its entry's row (the target's for a merge). A read keeps its line in data
  // memory 0 and its byte enables in the mask memory, at its slot's row.
  logic [TAG_BITS-1:0]  write_row;
  logic [TAG_BITS-1:0]  store_row;
  logic [BE_BITS*8-1:0] s2_bit_mask;
  logic                 s2_store;
  logic                 s2_read;
  logic [63:0]          line_store_data;
  logic [63:0]          line_store_mask;

  assign s2_store = s2_valid & s2_write;
  assign s2_read = s2_valid & ~s2_write;
  assign write_row = merge ? merge_entry : s2_entry;
  assign store_row = s2_write ? write_row : TAG_BITS'(READ_TAG_BASE) | TAG_BITS'(s2_slot);
  assign line_store_data = s2_write ? s2_data[63:0] : 64'(s2_line);
  assign line_store_mask = s2_bit_mask[63:0] | {64{~s2_write}};

  always_comb begin
    for (int b = 0; b < DATA_BITS; b++) begin
      s2_bit_mask[b] = s2_be[b / 8];
    end
  end

  // Read the memories for the writeback and the request
  logic [LINE_BITS-1:0] wb1_line;
  logic                 rq1_valid;
  logic                 rq1_own;
  logic [TAG_BITS-1:0]  rq1_entry;
  logic [SLOT_BITS-1:0] rq1_slot;
  logic [TAG_BITS-1:0]  payload_read_row;
  logic [TAG_BITS-1:0]  memory_read_row;
  logic [DATA_BITS-1:0] wb_data;
  logic [BE_BITS-1:0]   wb_mask;
  logic [PAYLOAD_BITS-1:0] request_payload;

  assign payload_read_row = choose_own ? own_issue_entry : TAG_BITS'(READ_TAG_BASE) | TAG_BITS'(read_issue_slot);
  assign memory_read_row = wb_issue ? wb_head : TAG_BITS'(READ_TAG_BASE) | TAG_BITS'(read_issue_slot);

  crt_sram_64x64 u_data_line (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (wb_issue | read_issue),
    .read_address  (memory_read_row),
    .read_data     (wb_data[63:0]),
    .write_enable  ((s2_store & |s2_be[7:0]) | s2_read),
    .write_address (store_row),
    .write_data    (line_store_data),
    .write_mask    (line_store_mask)
  );

  for (genvar k = 1; k < DATA_BITS / 64; k++) begin : g_data
    crt_sram_64x64 u_data (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (wb_issue),
      .read_address  (memory_read_row),
      .read_data     (wb_data[64*k +: 64]),
      .write_enable  (s2_store & |s2_be[8*k +: 8]),
      .write_address (store_row),
      .write_data    (s2_data[64*k +: 64]),
      .write_mask    (s2_bit_mask[64*k +: 64])
    );
  end

  crt_sram_64x64 u_mask (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (wb_issue | read_issue),
    .read_address  (memory_read_row),
    .read_data     (wb_mask),
    .write_enable  (s2_valid),
    .write_address (store_row),
    .write_data    (s2_be | {BE_BITS{merge}}),
    .write_mask    (s2_be | {BE_BITS{~merge}})
  );

  // Write the payload in S1 at the picked entry or slot. A write that merges leaves it in
  // its own row, which is freed in S2 and never read.
  logic [TAG_BITS-1:0] payload_row;

  assign payload_row = cap_write ? entry_pick : TAG_BITS'(READ_TAG_BASE) | TAG_BITS'(slot_pick);

  crt_sram_64x64 u_payload (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (request_issue),
    .read_address  (payload_read_row),
    .read_data     (request_payload),
    .write_enable  (cap_valid),
    .write_address (payload_row),
    .write_data    (payload_of(cap_hdr)),
    .write_mask    ({PAYLOAD_BITS{1'b1}})
  );

  // Stage the writeback and the request behind the memory read
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      wb1_valid <= 1'b0;
      rq1_valid <= 1'b0;
    end else begin
      wb1_valid <= wb_issue;
      rq1_valid <= request_issue;
    end
    wb1_kind <= wb_kind;
    wb1_tag <= wb_head;
    wb1_line <= snp_cap_line;
    rq1_own <= choose_own;
    rq1_entry <= own_issue_entry;
    rq1_slot <= read_issue_slot;
  end

  // Drive the data channel
  logic dat_clk;
  logic req_clk;

  crt_clock_gate u_dat_gate (
    .clk         (gated_clk),
    .enable      (wb1_valid),
    .test_enable (scan_en),
    .gated_clk   (dat_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fab_dat_valid <= 1'b0;
      fab_req_valid <= 1'b0;
    end else begin
      fab_dat_valid <= wb1_valid;
      fab_req_valid <= rq1_valid;
    end
  end

  always_ff @(posedge dat_clk) begin
    fab_dat_kind <= wb1_kind;
    fab_dat_tag <= wb1_tag;
    fab_dat_line <= wb1_line;
    fab_dat_data <= wb_data;
    fab_dat_be <= wb_mask;
  end

  // Drive the request channel
  crt_clock_gate u_req_gate (
    .clk         (gated_clk),
    .enable      (rq1_valid),
    .test_enable (scan_en),
    .gated_clk   (req_clk)
  );

  // Select the line and port of the request with AND-OR trees
  logic [ENTRIES-1:0]    rq1_entry_vec;
  logic [READ_SLOTS-1:0] rq1_slot_vec;
  logic [LINE_BITS-1:0]  rq1_line;
  logic [1:0]            rq1_port;

  assign rq1_entry_vec = rq1_own ? decode_entry(rq1_entry) : '0;
  assign rq1_slot_vec = rq1_own ? '0 : READ_SLOTS'(1) << rq1_slot;

  always_comb begin
    rq1_line = pick_line(rq1_entry_vec, entry_line) | (wb_data[LINE_BITS-1:0] & {LINE_BITS{~rq1_own}});
    rq1_port = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      rq1_port = rq1_port | (entry_port[e] & {2{rq1_entry_vec[e]}});
    end
    for (int s = 0; s < READ_SLOTS; s++) begin
      rq1_port = rq1_port | (slot_port[s] & {2{rq1_slot_vec[s]}});
    end
  end

  always_ff @(posedge req_clk) begin
    fab_req_op <= rq1_own ? REQ_OWN : REQ_READ;
    fab_req_tag <= rq1_own ? rq1_entry : TAG_BITS'(READ_TAG_BASE) | TAG_BITS'(rq1_slot);
    fab_req_line <= rq1_line;
    fab_req_port <= rq1_port;
    fab_req_payload <= request_payload;
    fab_req_be <= rq1_own ? '0 : wb_mask;
  end

  // Report activity and keep the root gate open
  logic activity;

  assign activity = |live | |slot_valid | cap_valid | snp_cap_valid | |cmp_cap_valid | |permit_lane
                  | req_crd_q | dat_crd_q | srsp_crd_q | s2_valid | snp2_valid | snp3_valid
                  | wb1_valid | rq1_valid | snoop_credit_return;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= activity;
    end
  end

  assign root_enable = reset | ~gate_enable_q | activity | busy
                     | arr_valid | rdy_valid | |revoke | |crd_wr_valid | crd_rd_valid
                     | fab_req_valid | fab_dat_valid | fab_srsp_valid | fab_snp_crd | |err_valid;

  // Check the invariants that the pipeline relies on
  // The checks also wait for the pin reset, because the reset register itself holds a
  // random value until the first edge after power-up.
  logic [ENTRIES-1:0] requesting;
  logic               check_enable;

  assign requesting = req_pending | req_out;
  assign check_enable = rst_n & ~reset;

  always_ff @(posedge gated_clk) begin
    if (check_enable) begin
      assert (!allocate || !live[entry_pick]);
      assert (!take_slot || !slot_valid[slot_pick]);
      assert ((permit_vec & ~(live & owned & ~committed)) == '0);
      assert (32'(wb_count) + 32'(push_count) <= ENTRIES);
      assert (!(wb_issue && s2_store && write_row == wb_head));
      assert (!(wb_issue && read_issue));
      assert (!snp3_valid || srsp_credits != '0);
      assert (!req_crd_q || req_credits != '1);
      assert (!dat_crd_q || dat_credits != '1);
      assert ((owned & (requesting | waiting | lost)) == '0);
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = i + 1; j < ENTRIES; j++) begin
          assert (!(requesting[i] && requesting[j] && entry_line[i] == entry_line[j]));
        end
      end
    end
  end

  // Tie the scan outputs until stitching
  assign scan_out = '0;

endmodule
