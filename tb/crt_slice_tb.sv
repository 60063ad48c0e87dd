// Slice partition testbench
module crt_slice_tb;
  import crt_pkg::*;

  localparam int ENTRIES = TRACKER_ENTRIES;
  localparam int REQUESTS = 40000;
  localparam int FABRIC_CREDITS = 16;
  localparam int RESPONSE_CREDITS = 2;
  localparam int WATCHDOG = 150000;
  localparam logic [BE_BITS-1:0] FULL = '1;

  // Design ports
  logic                       clk;
  logic                       rst_n;
  logic [1:0]                 slice_id;
  logic                       ctrl_merge_enable;
  logic                       ctrl_gate_enable;
  logic                       xb_valid;
  logic                       xb_resv;
  logic [HDR_BITS-1:0]        xb_hdr;
  logic [DATA_BITS-1:0]       xb_data;
  logic [BE_BITS-1:0]         xb_be;
  logic [1:0]                 xb_port;
  logic [SEQ_BITS-1:0]        xb_seq;
  logic                       xb_met;
  logic [SEQ_BITS*PORTS-1:0]  wr_pointer;
  logic [1:0]                 crd_wr_valid;
  logic [1:0]                 crd_wr_resv;
  logic [3:0]                 crd_wr_port;
  logic                       crd_rd_valid;
  logic                       arr_valid;
  logic [1:0]                 arr_port;
  logic [SEQ_BITS-1:0]        arr_seq;
  logic [TAG_BITS-1:0]        arr_entry;
  logic                       arr_merged;
  logic                       arr_ready;
  logic                       rdy_valid;
  logic [TAG_BITS-1:0]        rdy_entry;
  logic [TRACKER_ENTRIES-1:0] revoke;
  logic [PORTS-1:0]           prm_valid;
  logic [2*PORTS-1:0]         prm_slice;
  logic [TAG_BITS*PORTS-1:0]  prm_entry;
  logic                       fab_req_valid;
  logic [1:0]                 fab_req_op;
  logic [TAG_BITS-1:0]        fab_req_tag;
  logic [LINE_BITS-1:0]       fab_req_line;
  logic [1:0]                 fab_req_port;
  logic [PAYLOAD_BITS-1:0]    fab_req_payload;
  logic [BE_BITS-1:0]         fab_req_be;
  logic                       fab_req_crd;
  logic                       fab_dat_valid;
  logic [1:0]                 fab_dat_kind;
  logic [TAG_BITS-1:0]        fab_dat_tag;
  logic [LINE_BITS-1:0]       fab_dat_line;
  logic [DATA_BITS-1:0]       fab_dat_data;
  logic [BE_BITS-1:0]         fab_dat_be;
  logic                       fab_dat_crd;
  logic                       fab_snp_valid;
  logic [SNOOP_TAG_BITS-1:0]  fab_snp_tag;
  logic [LINE_BITS-1:0]       fab_snp_line;
  logic                       fab_snp_crd;
  logic                       fab_srsp_valid;
  logic [SNOOP_TAG_BITS-1:0]  fab_srsp_tag;
  logic                       fab_srsp_rsp;
  logic [WB_COUNT_BITS-1:0]   fab_srsp_wb_count;
  logic                       fab_srsp_crd;
  logic [1:0]                 fab_cmp_valid;
  logic [2*TAG_BITS-1:0]      fab_cmp_tag;
  logic [1:0]                 fab_cmp_crd;
  logic                       fab_lnk_up;
  logic                       busy;
  logic [1:0]                 err_valid;
  logic [TAG_BITS-1:0]        err_tag;
  logic                       scan_en;
  logic [13:0]                scan_in;
  logic [13:0]                scan_out;

  crt_slice dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .slice_id          (slice_id),
    .ctrl_merge_enable (ctrl_merge_enable),
    .ctrl_gate_enable  (ctrl_gate_enable),
    .xb_valid          (xb_valid),
    .xb_resv           (xb_resv),
    .xb_hdr            (xb_hdr),
    .xb_data           (xb_data),
    .xb_be             (xb_be),
    .xb_port           (xb_port),
    .xb_seq            (xb_seq),
    .xb_met            (xb_met),
    .crd_wr_valid      (crd_wr_valid),
    .crd_wr_resv       (crd_wr_resv),
    .crd_wr_port       (crd_wr_port),
    .crd_rd_valid      (crd_rd_valid),
    .arr_valid         (arr_valid),
    .arr_port          (arr_port),
    .arr_seq           (arr_seq),
    .arr_entry         (arr_entry),
    .arr_merged        (arr_merged),
    .arr_ready         (arr_ready),
    .rdy_valid         (rdy_valid),
    .rdy_entry         (rdy_entry),
    .revoke            (revoke),
    .prm_valid         (prm_valid),
    .prm_slice         (prm_slice),
    .prm_entry         (prm_entry),
    .wr_pointer        (wr_pointer),
    .fab_req_valid     (fab_req_valid),
    .fab_req_op        (fab_req_op),
    .fab_req_tag       (fab_req_tag),
    .fab_req_line      (fab_req_line),
    .fab_req_port      (fab_req_port),
    .fab_req_payload   (fab_req_payload),
    .fab_req_be        (fab_req_be),
    .fab_req_crd       (fab_req_crd),
    .fab_dat_valid     (fab_dat_valid),
    .fab_dat_kind      (fab_dat_kind),
    .fab_dat_tag       (fab_dat_tag),
    .fab_dat_line      (fab_dat_line),
    .fab_dat_data      (fab_dat_data),
    .fab_dat_be        (fab_dat_be),
    .fab_dat_crd       (fab_dat_crd),
    .fab_snp_valid     (fab_snp_valid),
    .fab_snp_tag       (fab_snp_tag),
    .fab_snp_line      (fab_snp_line),
    .fab_snp_crd       (fab_snp_crd),
    .fab_srsp_valid    (fab_srsp_valid),
    .fab_srsp_tag      (fab_srsp_tag),
    .fab_srsp_rsp      (fab_srsp_rsp),
    .fab_srsp_wb_count (fab_srsp_wb_count),
    .fab_srsp_crd      (fab_srsp_crd),
    .fab_cmp_valid     (fab_cmp_valid),
    .fab_cmp_tag       (fab_cmp_tag),
    .fab_cmp_crd       (fab_cmp_crd),
    .fab_lnk_up        (fab_lnk_up),
    .busy              (busy),
    .err_valid         (err_valid),
    .err_tag           (err_tag),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Run settings
  string test_name;
  int    seed;
  real   period_ns;
  int    cycle;
  int    errors;
  bit    trace;
  bit    in_reset;
  int    reset_fall_cycle;
  int    reset_rise_cycle;
  int    link_up_cycle;

  // Requests, indexed by the order in which the top accepted them
  bit                    req_write  [REQUESTS];
  int                    req_port   [REQUESTS];
  int                    req_seq    [REQUESTS];
  logic [LINE_BITS-1:0]  req_line   [REQUESTS];
  logic [DATA_BITS-1:0]  req_data   [REQUESTS];
  logic [BE_BITS-1:0]    req_be     [REQUESTS];
  logic [HDR_BITS-1:0]   req_hdr    [REQUESTS];
  bit                    req_resv   [REQUESTS];
  int                    req_in     [REQUESTS];
  int                    req_entry  [REQUESTS];
  bit                    req_merged [REQUESTS];
  int                    req_permit [REQUESTS];
  bit                    req_ready  [REQUESTS];
  int                    req_barrier[REQUESTS];
  int                    req_issue  [REQUESTS];
  int                    req_backlog[REQUESTS];
  int                    request_count;
  int                    xb_seq_id;

  // Top side: accepted requests and credits
  int write_queue [PORTS][$];
  int read_queue  [PORTS][$];
  int free_entries;
  int free_reads;
  bit resv_used [PORTS];
  int round_robin;
  int next_seq [PORTS];
  int pipe [$];
  int open_reads [$];
  typedef struct {
    bit resv;
    int port;
    int due;
  } credit_due_t;
  credit_due_t credit_due [$];
  int read_credit_due [$];
  int read_credit_early [$];

  // Entries as seen from the ports
  bit                   ent_live      [ENTRIES];
  logic [LINE_BITS-1:0] ent_line      [ENTRIES];
  int                   ent_port      [ENTRIES];
  int                   ent_newest    [ENTRIES];
  int                   ent_first     [ENTRIES];
  bit                   ent_resv      [ENTRIES];
  logic [DATA_BITS-1:0] ent_data      [ENTRIES];
  logic [BE_BITS-1:0]   ent_mask      [ENTRIES];
  int                   ent_writes    [ENTRIES];
  int                   ent_alloc     [ENTRIES];
  int                   ent_permit    [ENTRIES];
  int                   ent_wb        [ENTRIES];
  int                   ent_wb_kind   [ENTRIES];
  int                   ent_free      [ENTRIES];
  int                   ent_own_req   [ENTRIES];
  bit                   ent_ready_rep [ENTRIES];
  bit                   ent_revoked   [ENTRIES];
  bit                   ent_snooped   [ENTRIES];
  bit                   ent_lost      [ENTRIES];
  int                   ent_ready_at  [ENTRIES];
  int                   line_response [logic [LINE_BITS-1:0]];
  int                   commit_queue [$];

  // Ordering model, one queue of slots a port
  typedef struct {
    int seq;
    int id;
    int pass_at;
  } slot_t;
  slot_t order_queue [PORTS][$];
  bit order_ready [ENTRIES];
  int order_hold [PORTS];
  int order_stall_percent;
  int passed_writes [PORTS];
  int accepted_writes [PORTS];

  // Home agent of the fabric, one record a line
  bit                   home_owned      [logic [LINE_BITS-1:0]];
  int                   home_pending    [logic [LINE_BITS-1:0]];
  bit                   home_inflight   [logic [LINE_BITS-1:0]];
  int                   home_grant_at   [logic [LINE_BITS-1:0]];
  int                   home_last_grant [logic [LINE_BITS-1:0]];
  int                   home_snoop      [logic [LINE_BITS-1:0]];
  int                   home_after      [logic [LINE_BITS-1:0]];
  logic [DATA_BITS-1:0] home_memory     [logic [LINE_BITS-1:0]];
  logic [LINE_BITS-1:0] pending_lines [$];

  // Fabric channels and credits
  typedef struct {
    int tag;
    int due;
  } completion_t;
  completion_t lane_queue [2][$];
  int lane_credits [2];
  int snoop_credits;
  int slice_req_credits;
  int slice_dat_credits;
  int slice_srsp_credits;
  int req_credit_due [$];
  int dat_credit_due [$];
  int srsp_credit_due [$];
  int req_credits_to_give;
  int dat_credits_to_give;
  int srsp_credits_to_give;
  bit hold_dat_credits;
  bit hold_all_credits;
  int dat_credit_pulse_at;
  int done_hold_tag;
  bit grant_hold;
  bit grant_release [logic [LINE_BITS-1:0]];
  int done_hold_until;
  int grant_latency_max;
  int done_latency_max;
  int lane_returned [2];
  int snoop_returned;

  // Snoops by tag
  bit                   snp_active [16];
  logic [LINE_BITS-1:0] snp_line   [16];
  int                   snp_start  [16];
  int                   snoop_percent;
  bit                   race_permits;
  int                   snoop_hot_percent;
  bit                   snoop_force;
  logic [LINE_BITS-1:0] snoop_force_line;
  int                   worst_response;
  int                   best_response;
  int                   snoops_answered;

  // Expected error reports
  typedef struct {
    int lane;
    int tag;
    int due;
  } error_due_t;
  error_due_t error_due [$];

  // Entry states met by snoops
  localparam int STATES = 10;
  int    state_count [STATES];
  string state_name  [STATES];

  // Event counts
  int count_writes;
  int count_reads;
  int count_merges;
  int count_own_requests;
  int count_writebacks;
  int count_keep;
  int count_release;
  int count_after_snoop;
  int count_given_up;
  int count_permits;
  int own_requests_of [logic [LINE_BITS-1:0]];

  // Workload settings
  bit generate_on;
  int request_percent;
  int write_percent;
  int partial_percent;
  int gap_percent;
  logic [LINE_BITS-1:0] hot_lines [$];
  int burst_left [PORTS];
  logic [LINE_BITS-1:0] burst_line [PORTS];

  // Report a mismatch
  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors > 40) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  function automatic int random_range(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic logic [DATA_BITS-1:0] random_data();
    logic [DATA_BITS-1:0] value;
    for (int i = 0; i < DATA_BITS / 32; i++) begin
      value[32*i +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic logic [DATA_BITS-1:0] byte_mask(input logic [BE_BITS-1:0] be);
    logic [DATA_BITS-1:0] mask;
    for (int i = 0; i < BE_BITS; i++) begin
      mask[8*i +: 8] = {8{be[i]}};
    end
    return mask;
  endfunction

  // Pick a line that maps to this slice
  function automatic logic [LINE_BITS-1:0] line_of_slice(input int index);
    logic [LINE_BITS-1:0] line;
    line = {8'h5a, 16'(index * 7 + 3), 16'(index)};
    line[1:0] = 2'b00;
    line[1:0] = slice_id ^ slice_of(line);
    return line;
  endfunction

  // Look up a line of the home agent, creating it on first use
  function automatic void touch_line(input logic [LINE_BITS-1:0] line);
    if (!home_owned.exists(line)) begin
      home_owned[line] = 1'b0;
      home_pending[line] = -1;
      home_inflight[line] = 1'b0;
      home_grant_at[line] = 0;
      home_last_grant[line] = -100;
      home_snoop[line] = -1;
      home_after[line] = 0;
      home_memory[line] = '0;
      own_requests_of[line] = 0;
      line_response[line] = -100;
    end
  endfunction

  // Header of a request
  function automatic logic [HDR_BITS-1:0] make_header(input bit write, input logic [LINE_BITS-1:0] line);
    logic [HDR_BITS-1:0] hdr;
    hdr = {$urandom(), $urandom(), $urandom(), $urandom()};
    hdr[HDR_WRITE] = write;
    hdr[HDR_LINE_LSB +: LINE_BITS] = line;
    return hdr;
  endfunction

  function automatic logic [PAYLOAD_BITS-1:0] payload_of(input logic [HDR_BITS-1:0] hdr);
    logic [PAYLOAD_BITS-1:0] payload;
    payload = '0;
    payload[0] = hdr[HDR_RELAXED];
    payload[1] = hdr[HDR_NO_SNOOP];
    payload[4:2] = hdr[HDR_TC_LSB +: 3];
    payload[20:5] = hdr[HDR_REQUESTER_LSB +: 16];
    payload[30:21] = hdr[HDR_TAG_LSB +: 10];
    payload[50:31] = hdr[HDR_PASID_LSB +: 20];
    payload[58:51] = hdr[HDR_STEERING_LSB +: 8];
    return payload;
  endfunction

  // Accept a request at the top
  function automatic int accept(input bit write, input int p, input logic [LINE_BITS-1:0] line,
                                input logic [BE_BITS-1:0] be);
    int id;
    id = request_count;
    if (id >= REQUESTS) begin
      return -1;
    end
    request_count++;
    touch_line(line);
    req_write[id] = write;
    req_port[id] = p;
    req_line[id] = line;
    req_data[id] = random_data();
    req_be[id] = be;
    req_hdr[id] = make_header(write, line);
    req_resv[id] = 1'b0;
    req_in[id] = -1;
    req_entry[id] = -1;
    req_merged[id] = 1'b0;
    req_permit[id] = -1;
    req_barrier[id] = accepted_writes[p];
    req_issue[id] = -1;
    req_backlog[id] = 0;
    if (write) begin
      req_seq[id] = next_seq[p];
      order_queue[p].push_back('{seq: next_seq[p], id: id, pass_at: 0});
      next_seq[p] = (next_seq[p] + 1) % 128;
      accepted_writes[p]++;
      write_queue[p].push_back(id);
      count_writes++;
    end else begin
      req_seq[id] = next_seq[p];
      read_queue[p].push_back(id);
      count_reads++;
    end
    return id;
  endfunction

  // Stand in for writes of the port that go to other slices
  task automatic accept_foreign(input int p, input int delay);
    order_queue[p].push_back('{seq: next_seq[p], id: -1, pass_at: cycle + delay});
    next_seq[p] = (next_seq[p] + 1) % 128;
    accepted_writes[p]++;
  endtask

  function automatic int outstanding_writes(input int p);
    return accepted_writes[p] - passed_writes[p];
  endfunction

  // Clear every model for a new epoch
  task automatic clear_models();
    request_count = 0;
    free_entries = ENTRIES;
    free_reads = READ_SLOTS;
    round_robin = 0;
    pipe.delete();
    open_reads.delete();
    credit_due.delete();
    read_credit_due.delete();
    read_credit_early.delete();
    commit_queue.delete();
    pending_lines.delete();
    error_due.delete();
    for (int p = 0; p < PORTS; p++) begin
      write_queue[p].delete();
      read_queue[p].delete();
      order_queue[p].delete();
      resv_used[p] = 1'b0;
      next_seq[p] = 0;
      order_hold[p] = 0;
      passed_writes[p] = 0;
      accepted_writes[p] = 0;
      burst_left[p] = 0;
      burst_line[p] = '0;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      ent_live[e] = 1'b0;
      ent_line[e] = '0;
      ent_port[e] = 0;
      ent_newest[e] = -1;
      ent_first[e] = -1;
      ent_resv[e] = 1'b0;
      ent_data[e] = '0;
      ent_mask[e] = '0;
      ent_writes[e] = 0;
      ent_alloc[e] = -1;
      ent_permit[e] = -1;
      ent_wb[e] = -1;
      ent_wb_kind[e] = -1;
      ent_free[e] = -100;
      ent_own_req[e] = -1;
      ent_ready_rep[e] = 1'b0;
      ent_revoked[e] = 1'b0;
      ent_snooped[e] = 1'b0;
      ent_lost[e] = 1'b0;
      ent_ready_at[e] = -1;
      order_ready[e] = 1'b0;
    end
    home_owned.delete();
    home_pending.delete();
    home_inflight.delete();
    home_grant_at.delete();
    home_last_grant.delete();
    home_snoop.delete();
    home_after.delete();
    home_memory.delete();
    own_requests_of.delete();
    line_response.delete();
    for (int lane = 0; lane < 2; lane++) begin
      lane_queue[lane].delete();
      lane_credits[lane] = 0;
      lane_returned[lane] = 0;
    end
    snoop_credits = 0;
    snoop_returned = 0;
    slice_req_credits = 0;
    slice_dat_credits = 0;
    slice_srsp_credits = 0;
    req_credit_due.delete();
    dat_credit_due.delete();
    srsp_credit_due.delete();
    req_credits_to_give = 0;
    dat_credits_to_give = 0;
    srsp_credits_to_give = 0;
    link_up_cycle = -1;
    for (int t = 0; t < 16; t++) begin
      snp_active[t] = 1'b0;
      snp_line[t] = '0;
      snp_start[t] = 0;
    end
  endtask

  // Count other owned writes of the line around a writeback decision
  function automatic int other_owners(input int self, input logic [LINE_BITS-1:0] line, input int decide,
                                      input bit sure);
    int found;
    found = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      bit counted;
      bit recent_snoop;
      if (e == self || ent_line[e] != line || ent_alloc[e] < 0) begin
        continue;
      end
      recent_snoop = line_response[line] >= decide - 2;
      if (sure) begin
        counted = ent_live[e] && !ent_snooped[e] && !recent_snoop &&
                  (ent_permit[e] >= 0 && ent_permit[e] <= decide - 1 && (ent_wb[e] < 0 || ent_wb[e] >= decide + 2) ||
                   (ent_permit[e] < 0 || ent_permit[e] >= decide) && ent_ready_rep[e] && !ent_revoked[e] &&
                   !ent_lost[e] && ent_ready_at[e] <= decide - 1);
      end else begin
        counted = (ent_live[e] || ent_free[e] >= decide - 2) && (!ent_snooped[e] || recent_snoop) &&
                  (ent_permit[e] >= 0 || ent_ready_rep[e] || ent_lost[e] ||
                   home_last_grant[line] >= ent_alloc[e] - 2);
      end
      found += counted;
    end
    return found;
  endfunction

  // Entries that show that the slice holds the line
  function automatic int holders(input logic [LINE_BITS-1:0] line, input int self);
    int found;
    found = 0;
    if (home_snoop[line] >= 0 || line_response[line] >= cycle - 3) begin
      return 0;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (e != self && ent_live[e] && ent_line[e] == line && !ent_lost[e]) begin
        if (ent_permit[e] < 0 && ent_ready_rep[e] && !ent_revoked[e] && ent_ready_at[e] <= cycle - 3 ||
            ent_permit[e] >= 0 && ent_permit[e] <= cycle - 3 && ent_wb[e] < 0) begin
          found++;
        end
      end
    end
    return found;
  endfunction

  // Slice outputs: credits to the top
  task automatic take_top_credits();
    for (int i = 0; i < 2; i++) begin
      if (crd_wr_valid[i]) begin
        int match;
        bit resv;
        int p;
        resv = crd_wr_resv[i];
        p = int'(crd_wr_port[2*i +: 2]);
        match = -1;
        foreach (credit_due[j]) begin
          if (credit_due[j].resv == resv && (!resv || credit_due[j].port == p)) begin
            match = j;
            break;
          end
        end
        if (match < 0) begin
          fail($sformatf("entry credit returned (reservation %0b, port %0d) that no freed entry owes", resv, p));
        end else begin
          credit_due.delete(match);
        end
        free_entries++;
        if (resv) begin
          if (!resv_used[p]) begin
            fail($sformatf("reservation of port %0d returned while unused", p));
          end
          resv_used[p] = 1'b0;
        end
      end
    end
    if (crd_rd_valid) begin
      if (read_credit_due.size() == 0) begin
        read_credit_early.push_back(cycle);
      end else begin
        void'(read_credit_due.pop_front());
      end
      free_reads++;
    end
    if (read_credit_early.size() > 0 && read_credit_early[0] + 2 < cycle) begin
      fail("read slot credit returned with no read issued within two cycles");
      void'(read_credit_early.pop_front());
    end
    foreach (credit_due[j]) begin
      if (cycle > credit_due[j].due) begin
        fail($sformatf("entry credit (reservation %0b, port %0d) not returned", credit_due[j].resv, credit_due[j].port));
        credit_due.delete(j);
        break;
      end
    end
    if (read_credit_due.size() > 0 && cycle > read_credit_due[0]) begin
      fail("read slot credit not returned");
      void'(read_credit_due.pop_front());
    end
  endtask

  // Slice outputs: arrival report
  task automatic take_arrival();
    int id;
    int target;
    bit may_merge;
    bit must_merge;
    int e;

    // Drop reads that have left the pipeline
    while (pipe.size() > 0 && !req_write[pipe[0]] && req_in[pipe[0]] + 3 <= cycle) begin
      void'(pipe.pop_front());
    end
    if (!arr_valid) begin
      if (pipe.size() > 0 && req_in[pipe[0]] + 3 < cycle) begin
        fail($sformatf("no arrival report for port %0d seq %0d sent in cycle %0d", req_port[pipe[0]],
                       req_seq[pipe[0]], req_in[pipe[0]]));
        void'(pipe.pop_front());
      end
      return;
    end
    if (pipe.size() == 0) begin
      fail("arrival report without a write");
      return;
    end
    id = pipe.pop_front();
    e = int'(arr_entry);
    if (req_in[id] + 3 != cycle) begin
      fail($sformatf("arrival report of port %0d seq %0d in cycle %0d of its pipeline, expected 3",
                     req_port[id], req_seq[id], cycle - req_in[id]));
    end
    if (int'(arr_port) != req_port[id] || int'(arr_seq) != req_seq[id]) begin
      fail($sformatf("arrival report port %0d seq %0d, expected port %0d seq %0d", arr_port, arr_seq,
                     req_port[id], req_seq[id]));
    end

    // Decide the merge from the spec's rule
    target = -1;
    for (int t = 0; t < ENTRIES; t++) begin
      if (ent_live[t] && ent_line[t] == req_line[id] && ent_port[t] == req_port[id] &&
          ent_newest[t] >= 0 && (req_seq[ent_newest[t]] + 1) % 128 == req_seq[id]) begin
        target = t;
      end
    end
    may_merge = ctrl_merge_enable && req_be[id] != FULL && target >= 0 &&
                (ent_permit[target] < 0 || ent_permit[target] >= req_in[id] + 1);
    must_merge = may_merge && (ent_permit[target] < 0 || ent_permit[target] >= req_in[id] + 2);
    if (arr_merged) begin
      if (!may_merge) begin
        fail($sformatf("port %0d seq %0d merged into entry %0d against the merge rule", req_port[id], req_seq[id], e));
      end else if (e != target) begin
        fail($sformatf("port %0d seq %0d merged into entry %0d, expected %0d", req_port[id], req_seq[id], e, target));
      end
      if (arr_ready) begin
        fail("merged arrival reports ready");
      end
      req_merged[id] = 1'b1;
      req_entry[id] = e;
      count_merges++;
      ent_data[e] = (ent_data[e] & ~byte_mask(req_be[id])) | (req_data[id] & byte_mask(req_be[id]));
      ent_mask[e] |= req_be[id];
      ent_newest[e] = id;
      ent_writes[e]++;
      credit_due.push_back('{resv: req_resv[id], port: req_port[id], due: cycle + 6});
      return;
    end
    if (must_merge) begin
      fail($sformatf("port %0d seq %0d did not merge into entry %0d", req_port[id], req_seq[id], target));
    end

    // Allocate the entry in the model
    if (e >= ENTRIES) begin
      fail($sformatf("arrival names entry %0d", e));
      return;
    end
    if (ent_live[e]) begin
      fail($sformatf("port %0d seq %0d allocated entry %0d that is still live", req_port[id], req_seq[id], e));
    end else if (ent_free[e] > req_in[id]) begin
      fail($sformatf("entry %0d reused before its writeback-done was taken", e));
    end
    req_entry[id] = e;
    req_ready[id] = arr_ready;
    ent_live[e] = 1'b1;
    ent_line[e] = req_line[id];
    ent_port[e] = req_port[id];
    ent_newest[e] = id;
    ent_first[e] = id;
    ent_resv[e] = req_resv[id];
    ent_data[e] = req_data[id] & byte_mask(req_be[id]);
    ent_mask[e] = req_be[id];
    ent_writes[e] = 1;
    ent_alloc[e] = req_in[id] + 1;
    ent_permit[e] = -1;
    ent_wb[e] = -1;
    ent_wb_kind[e] = -1;
    ent_own_req[e] = -1;
    ent_ready_rep[e] = 1'b0;
    ent_revoked[e] = 1'b0;
    ent_snooped[e] = 1'b0;
    ent_lost[e] = 1'b0;
    order_ready[e] = 1'b0;
    if (arr_ready) begin
      check_ready(e, 1'b1);
    end
  endtask

  // A ready report needs the line held and no snoop taking it
  task automatic check_ready(input int e, input bit at_arrival);
    logic [LINE_BITS-1:0] line;
    int t;
    line = ent_line[e];
    if (!ent_live[e]) begin
      fail($sformatf("ready report for entry %0d that is not live", e));
      return;
    end
    if (!home_owned[line]) begin
      fail($sformatf("entry %0d reports ready while the slice does not own line %h", e, line));
    end else if (cycle < home_last_grant[line] + 3) begin
      fail($sformatf("entry %0d reports ready %0d cycles after the grant, earliest is 3", e,
                     cycle - home_last_grant[line]));
    end
    t = home_snoop[line];
    if (t >= 0) begin
      if (cycle >= snp_start[t] + 2) begin
        fail($sformatf("entry %0d reports ready in cycle %0d of a snoop of its line", e, cycle - snp_start[t]));
      end
      if (at_arrival && cycle - 1 >= snp_start[t] + 1) begin
        fail($sformatf("entry %0d owned too with its cycle 2 in cycle %0d of a snoop", e, cycle - 1 - snp_start[t]));
      end
    end
    ent_ready_rep[e] = 1'b1;
    ent_revoked[e] = 1'b0;
    ent_lost[e] = 1'b0;
    ent_ready_at[e] = at_arrival ? cycle - 1 : cycle;
    order_ready[e] = 1'b1;
  endtask

  // Slice outputs: ready and revoke
  task automatic take_ready_revoke();
    if (rdy_valid) begin
      int e;
      e = int'(rdy_entry);
      if (e >= ENTRIES) begin
        fail($sformatf("ready report names entry %0d", e));
      end else if (ent_permit[e] >= 0) begin
        fail($sformatf("ready report for committed entry %0d", e));
      end else begin
        check_ready(e, 1'b0);
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (revoke[e]) begin
        order_ready[e] = 1'b0;
        if (ent_ready_rep[e] && ent_permit[e] < 0) begin
          ent_revoked[e] = 1'b1;
        end
      end
    end
  endtask

  // Slice outputs: fabric request
  task automatic take_request();
    int tag;
    logic [LINE_BITS-1:0] line;
    if (!fab_req_valid) begin
      return;
    end
    if (slice_req_credits <= 0) begin
      fail("fabric request sent without a credit");
    end
    slice_req_credits--;
    req_credit_due.push_back(cycle + random_range(1, 4));
    tag = int'(fab_req_tag);
    line = fab_req_line;
    touch_line(line);
    if (fab_req_op == REQ_OWN) begin
      count_own_requests++;
      own_requests_of[line]++;
      if (tag >= ENTRIES || !ent_live[tag]) begin
        fail($sformatf("ownership request with tag %0d of no live entry", tag));
        return;
      end
      if (ent_line[tag] != line) begin
        fail($sformatf("ownership request of entry %0d for line %h, entry holds %h", tag, line, ent_line[tag]));
      end
      if (int'(fab_req_port) != ent_port[tag]) begin
        fail($sformatf("ownership request of entry %0d names port %0d", tag, fab_req_port));
      end
      if (fab_req_payload != payload_of(req_hdr[ent_first[tag]]) && fab_req_payload != payload_of(req_hdr[ent_newest[tag]])) begin
        fail($sformatf("ownership request of entry %0d carries payload %h", tag, fab_req_payload));
      end
      if (fab_req_be != '0) begin
        fail("ownership request with byte enables");
      end
      if (home_pending[line] >= 0 || home_inflight[line]) begin
        fail($sformatf("second ownership request for line %h (entry %0d) while one is outstanding", line, tag));
      end else if (holders(line, tag) > 0) begin
        fail($sformatf("ownership request for line %h (entry %0d) that the slice holds", line, tag));
      end
      home_owned[line] = 1'b0;
      if (ent_permit[tag] >= 0) begin
        fail($sformatf("ownership request from committed entry %0d", tag));
      end
      ent_own_req[tag] = cycle;
      home_pending[line] = tag;
      home_grant_at[line] = cycle + random_range(2, grant_latency_max);
      pending_lines.push_back(line);
      return;
    end
    if (fab_req_op != REQ_READ) begin
      fail($sformatf("fabric request with opcode %0d", fab_req_op));
      return;
    end

    // Match the read and check what it waited for
    begin
      int match;
      match = -1;
      foreach (open_reads[i]) begin
        int id;
        id = open_reads[i];
        if (req_line[id] == line && int'(fab_req_port) == req_port[id] && fab_req_payload == payload_of(req_hdr[id])) begin
          match = i;
          break;
        end
      end
      if (match < 0) begin
        fail($sformatf("read request for line %h port %0d that no open read matches", line, fab_req_port));
        return;
      end
      if (tag < READ_TAG_BASE || tag >= READ_TAG_BASE + READ_SLOTS) begin
        fail($sformatf("read request with tag %0d", tag));
      end
      if (fab_req_be != req_be[open_reads[match]]) begin
        fail("read request with other byte enables than the read");
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (ent_live[e] && ent_line[e] == line && ent_alloc[e] <= req_in[open_reads[match]]) begin
          fail($sformatf("read of line %h issued before entry %0d, live at its compare, was freed", line, e));
        end
      end
      if (passed_writes[req_port[open_reads[match]]] < req_barrier[open_reads[match]]) begin
        fail("read issued before its barrier was met");
      end
      req_issue[open_reads[match]] = cycle;
      open_reads.delete(match);
      if (read_credit_early.size() > 0) begin
        void'(read_credit_early.pop_front());
      end else begin
        read_credit_due.push_back(cycle + 6);
      end
    end
  endtask

  // Slice outputs: writeback
  task automatic take_writeback();
    int e;
    logic [LINE_BITS-1:0] line;
    int kind;
    if (!fab_dat_valid) begin
      return;
    end
    if (slice_dat_credits <= 0) begin
      fail("writeback sent without a data credit");
    end
    slice_dat_credits--;
    dat_credit_due.push_back(cycle + random_range(1, 4));
    count_writebacks++;
    e = int'(fab_dat_tag);
    line = fab_dat_line;
    kind = int'(fab_dat_kind);
    touch_line(line);
    if (e >= ENTRIES || !ent_live[e]) begin
      fail($sformatf("writeback with tag %0d of no live entry", e));
      return;
    end
    if (ent_permit[e] < 0) begin
      fail($sformatf("writeback of entry %0d that is not committed", e));
    end
    if (ent_wb[e] >= 0) begin
      fail($sformatf("second writeback of entry %0d", e));
    end
    if (commit_queue.size() > 0 && commit_queue[0] != e) begin
      fail($sformatf("writeback of entry %0d out of commit order, expected entry %0d", e, commit_queue[0]));
    end
    foreach (commit_queue[i]) begin
      if (commit_queue[i] == e) begin
        commit_queue.delete(i);
        break;
      end
    end
    if (line != ent_line[e]) begin
      fail($sformatf("writeback of entry %0d for line %h, entry holds %h", e, line, ent_line[e]));
    end
    if (fab_dat_be != ent_mask[e]) begin
      fail($sformatf("writeback of entry %0d with byte enables %h, expected %h", e, fab_dat_be, ent_mask[e]));
    end
    if ((fab_dat_data & byte_mask(ent_mask[e])) != ent_data[e]) begin
      fail($sformatf("writeback of entry %0d carries wrong data", e));
    end
    ent_wb[e] = cycle;
    ent_wb_kind[e] = kind;

    // Check the kind against the home agent
    if (ent_snooped[e]) begin
      if (kind != WB_SNOOPED) begin
        fail($sformatf("writeback of entry %0d counted by a snoop has kind %0d", e, kind));
      end
      home_after[line]--;
      count_after_snoop++;
    end else if (kind == WB_SNOOPED) begin
      fail($sformatf("writeback of entry %0d has kind 'after a snoop' and no snoop counted it", e));
    end else if (kind == WB_KEEP || kind == WB_RELEASE) begin
      if (!home_owned[line]) begin
        fail($sformatf("writeback of entry %0d (kind %0d) for line %h that the slice does not own", e, kind, line));
      end
      if (home_snoop[line] >= 0 && cycle >= snp_start[home_snoop[line]] + 4) begin
        fail($sformatf("writeback of entry %0d keeps kind %0d in cycle %0d of a snoop", e, kind,
                       cycle - snp_start[home_snoop[line]]));
      end
      if (kind == WB_RELEASE) begin
        home_owned[line] = 1'b0;
        count_release++;
      end else begin
        count_keep++;
      end
      begin
        int sure;
        int maybe;
        sure = other_owners(e, line, cycle - 1, 1'b1);
        maybe = other_owners(e, line, cycle - 1, 1'b0);
        if (kind == WB_RELEASE && sure > 0) begin
          fail($sformatf("writeback of entry %0d releases line %h while %0d other writes own it", e, line, sure));
        end
        if (kind == WB_KEEP && maybe == 0) begin
          fail($sformatf("writeback of entry %0d keeps line %h with no other owned write", e, line));
        end
      end
    end else begin
      fail($sformatf("writeback kind %0d", kind));
    end
    home_memory[line] = (home_memory[line] & ~byte_mask(fab_dat_be)) | (fab_dat_data & byte_mask(fab_dat_be));
    lane_queue[1].push_back('{tag: e, due: cycle + random_range(2, done_latency_max)});
  endtask

  // Slice outputs: snoop response
  task automatic take_response();
    int t;
    logic [LINE_BITS-1:0] line;
    int expected;
    if (!fab_srsp_valid) begin
      return;
    end
    if (slice_srsp_credits <= 0) begin
      fail("snoop response sent without a credit");
    end
    slice_srsp_credits--;
    srsp_credit_due.push_back(cycle + random_range(1, 3));
    t = int'(fab_srsp_tag);
    if (!snp_active[t]) begin
      fail($sformatf("snoop response with tag %0d of no open snoop", t));
      return;
    end
    line = snp_line[t];
    snp_active[t] = 1'b0;
    home_snoop[line] = -1;
    snoops_answered++;
    if (cycle - snp_start[t] > worst_response) begin
      worst_response = cycle - snp_start[t];
    end
    if (cycle - snp_start[t] < best_response) begin
      best_response = cycle - snp_start[t];
    end
    if (cycle - snp_start[t] != 4) begin
      fail($sformatf("snoop response of line %h in cycle %0d, expected 4", line, cycle - snp_start[t]));
    end

    // Count committed rows not yet on the data pins by snoop cycle 3
    expected = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (ent_live[e] && ent_line[e] == line && ent_permit[e] >= 0 && ent_permit[e] <= snp_start[t] + 2 &&
          (ent_wb[e] < 0 || ent_wb[e] >= snp_start[t] + 4)) begin
        expected++;
        if (ent_wb[e] < 0) begin
          ent_snooped[e] = 1'b1;
        end
      end
    end
    if (int'(fab_srsp_wb_count) != expected) begin
      fail($sformatf("snoop of line %h counts %0d writebacks, expected %0d", line, fab_srsp_wb_count, expected));
    end
    if (fab_srsp_rsp == RSP_GIVEN_UP && !home_owned[line]) begin
      fail($sformatf("snoop of line %h gives up ownership that the slice does not have", line));
    end
    begin
      int owners;
      owners = expected;
      for (int e = 0; e < ENTRIES; e++) begin
        if (ent_live[e] && ent_line[e] == line && ent_permit[e] < 0 && ent_ready_rep[e] && !ent_lost[e] &&
            ent_ready_at[e] <= snp_start[t]) begin
          owners++;
        end
      end
      if (fab_srsp_rsp == RSP_INVALID && owners > 0) begin
        fail($sformatf("snoop of line %h answers 'not held' while %0d entries own it", line, owners));
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (ent_live[e] && ent_line[e] == line) begin
        ent_lost[e] = 1'b1;
      end
    end
    if (fab_srsp_rsp == RSP_GIVEN_UP) begin
      count_given_up++;
    end
    home_owned[line] = 1'b0;
    home_after[line] += int'(fab_srsp_wb_count);
    line_response[line] = cycle;
  endtask

  // Slice outputs: credits to the fabric and errors
  task automatic take_fabric_credits();
    for (int lane = 0; lane < 2; lane++) begin
      if (fab_cmp_crd[lane]) begin
        if (!fab_lnk_up) begin
          fail($sformatf("completion credit of lane %0d returned while the link is down", lane));
        end else begin
          lane_credits[lane]++;
          lane_returned[lane]++;
          if (lane_credits[lane] > COMPLETION_CREDITS) begin
            fail($sformatf("lane %0d holds %0d completion credits", lane, lane_credits[lane]));
          end
        end
      end
    end
    if (fab_snp_crd) begin
      int open_snoops;
      open_snoops = 0;
      for (int t = 0; t < 16; t++) begin
        open_snoops += snp_active[t];
      end
      if (!fab_lnk_up) begin
        fail("snoop credit returned while the link is down");
      end else begin
        snoop_credits++;
        snoop_returned++;
        if (snoop_credits + open_snoops > SNOOP_CREDITS) begin
          fail($sformatf("slice grants %0d snoops", snoop_credits + open_snoops));
        end
        if (snoop_credits + open_snoops > slice_srsp_credits) begin
          fail($sformatf("slice grants %0d snoops with %0d response credits", snoop_credits + open_snoops,
                         slice_srsp_credits));
        end
      end
    end
    // Each lane's drop raises its own err_valid bit; err_tag is lane 0's tag when both drop
    for (int l = 0; l < 2; l++) begin
      if (err_valid[l]) begin
        int match;
        bit tag_shown;
        match = -1;
        tag_shown = (l == 0) || !err_valid[0];
        foreach (error_due[i]) begin
          if (match < 0 && error_due[i].lane == l && (!tag_shown || error_due[i].tag == int'(err_tag))) begin
            match = i;
          end
        end
        if (match < 0) begin
          fail($sformatf("unexpected error report, lane %0d tag %0d", l, err_tag));
        end else begin
          error_due.delete(match);
        end
      end
    end
    foreach (error_due[i]) begin
      if (cycle > error_due[i].due) begin
        fail($sformatf("completion for unknown tag %0d on lane %0d not reported", error_due[i].tag, error_due[i].lane));
        error_due.delete(i);
        break;
      end
    end
  endtask

  // Inputs of this cycle: what the slice now knows
  task automatic apply_inputs();
    // Crossbar request
    if (xb_valid) begin
      int id;
      id = int'(xb_seq_id);
      req_in[id] = cycle;
      pipe.push_back(id);
      if (!req_write[id]) begin
        open_reads.push_back(id);
        req_backlog[id] = commit_queue.size();
      end
    end

    // Permits in port order
    for (int p = 0; p < PORTS; p++) begin
      if (prm_valid[p] && prm_slice[2*p +: 2] == slice_id) begin
        int e;
        e = int'(prm_entry[TAG_BITS*p +: TAG_BITS]);
        ent_permit[e] = cycle;
        commit_queue.push_back(e);
        count_permits++;
        if (home_snoop[ent_line[e]] >= 0 && cycle >= snp_start[home_snoop[ent_line[e]]] + 3) begin
          fail($sformatf("entry %0d of a snooped line permitted in snoop cycle %0d, its ready was not revoked", e,
                         cycle - snp_start[home_snoop[ent_line[e]]]));
        end
        if (home_snoop[ent_line[e]] >= 0 && cycle == snp_start[home_snoop[ent_line[e]]] + 2) begin
          state_count[5]++;
        end
        if (ent_first[e] >= 0) begin
          req_permit[ent_first[e]] = cycle;
        end
      end
    end

    // Completions
    if (fab_cmp_valid[0]) begin
      int tag;
      tag = int'(fab_cmp_tag[5:0]);
      if (tag < ENTRIES && ent_live[tag] && home_pending[ent_line[tag]] == tag) begin
        home_owned[ent_line[tag]] = 1'b1;
        home_pending[ent_line[tag]] = -1;
        home_inflight[ent_line[tag]] = 1'b0;
        home_last_grant[ent_line[tag]] = cycle;
      end
    end
    if (fab_cmp_valid[1]) begin
      int tag;
      tag = int'(fab_cmp_tag[11:6]);
      if (tag < ENTRIES && ent_live[tag] && ent_wb[tag] >= 0) begin
        ent_live[tag] = 1'b0;
        ent_free[tag] = cycle;
        credit_due.push_back('{resv: ent_resv[tag], port: ent_port[tag], due: cycle + 8});
      end
    end

    // Snoop
    if (fab_snp_valid) begin
      classify_snoop(fab_snp_line);
    end
  endtask

  // Count the states of the entries that a snoop meets
  task automatic classify_snoop(input logic [LINE_BITS-1:0] line);
    for (int e = 0; e < ENTRIES; e++) begin
      if (!ent_live[e] || ent_line[e] != line) begin
        continue;
      end
      if (ent_writes[e] > 1) begin
        state_count[9]++;
      end
      if (ent_wb[e] >= 0 && ent_wb_kind[e] == WB_RELEASE) begin
        state_count[8]++;
      end else if (ent_wb[e] >= 0) begin
        state_count[7]++;
      end else if (ent_permit[e] >= 0) begin
        state_count[6]++;
      end else if (ent_revoked[e]) begin
        state_count[4]++;
      end else if (ent_ready_rep[e]) begin
        state_count[3]++;
      end else if (home_owned[line]) begin
        state_count[2]++;
      end else if (ent_own_req[e] >= 0 && home_pending[line] == e) begin
        state_count[1]++;
      end else begin
        state_count[0]++;
      end
    end
  endtask

  // Ordering model: pass heads and launch permits for the next cycle
  task automatic decide_permits(output logic [PORTS-1:0] valid, output logic [2*PORTS-1:0] slices,
                                output logic [TAG_BITS*PORTS-1:0] entries);
    valid = '0;
    slices = '0;
    entries = '0;
    for (int p = 0; p < PORTS; p++) begin
      slot_t head;
      int other;

      // Fill idle lanes with permits for other slices
      other = int'($urandom_range(3));
      if (other != int'(slice_id) && chance(20)) begin
        valid[p] = 1'b1;
        slices[2*p +: 2] = 2'(other);
        entries[TAG_BITS*p +: TAG_BITS] = TAG_BITS'($urandom_range(ENTRIES - 1));
      end
      if (order_queue[p].size() == 0 || cycle < order_hold[p] || chance(order_stall_percent)) begin
        continue;
      end
      head = order_queue[p][0];
      if (head.id < 0) begin
        if (cycle >= head.pass_at) begin
          void'(order_queue[p].pop_front());
          passed_writes[p]++;
        end
        continue;
      end
      if (req_entry[head.id] < 0) begin
        continue;
      end
      if (req_merged[head.id]) begin
        void'(order_queue[p].pop_front());
        passed_writes[p]++;
        continue;
      end
      if (order_ready[req_entry[head.id]]) begin
        order_ready[req_entry[head.id]] = 1'b0;
        valid[p] = 1'b1;
        slices[2*p +: 2] = slice_id;
        entries[TAG_BITS*p +: TAG_BITS] = TAG_BITS'(req_entry[head.id]);
        void'(order_queue[p].pop_front());
        passed_writes[p]++;
      end
    end
  endtask

  // Top: pick the crossbar request for the next cycle
  task automatic decide_crossbar(output bit valid, output int id);
    int unused;
    valid = 1'b0;
    id = -1;
    unused = 0;
    for (int p = 0; p < PORTS; p++) begin
      unused += !resv_used[p];
    end
    for (int i = 0; i < PORTS; i++) begin
      int p;
      int pick;
      p = (round_robin + i) % PORTS;
      pick = -1;

      // Offer the oldest request of the port that can be sent
      if (write_queue[p].size() > 0) begin
        if (free_entries > unused) begin
          pick = write_queue[p][0];
          req_resv[pick] = 1'b0;
        end else if (!resv_used[p] && free_entries > 0) begin
          pick = write_queue[p][0];
          req_resv[pick] = 1'b1;
        end
      end
      if (read_queue[p].size() > 0 && free_reads > 0 && (pick < 0 || read_queue[p][0] < pick)) begin
        pick = read_queue[p][0];
      end
      if (pick < 0) begin
        continue;
      end
      valid = 1'b1;
      id = pick;
      round_robin = (p + 1) % PORTS;
      if (req_write[pick]) begin
        void'(write_queue[p].pop_front());
        free_entries--;
        if (req_resv[pick]) begin
          resv_used[p] = 1'b1;
        end
      end else begin
        void'(read_queue[p].pop_front());
        free_reads--;
      end
      break;
    end
  endtask

  // Fabric: pick a snoop for the next cycle
  task automatic decide_snoop(output bit valid, output int tag, output logic [LINE_BITS-1:0] line);
    int free_tag;
    logic [LINE_BITS-1:0] candidates [$];
    valid = 1'b0;
    tag = 0;
    line = '0;
    if (snoop_credits == 0 || !(snoop_force || chance(snoop_percent))) begin
      return;
    end
    free_tag = -1;
    for (int i = 0; i < 16; i++) begin
      if (!snp_active[(i + cycle) % 16] && free_tag < 0) begin
        free_tag = (i + cycle) % 16;
      end
    end
    if (free_tag < 0) begin
      return;
    end
    if (snoop_force) begin
      candidates.push_back(snoop_force_line);
    end else if (chance(snoop_hot_percent)) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (ent_live[e]) begin
          candidates.push_back(ent_line[e]);
        end
      end
    end
    if (candidates.size() == 0 && hot_lines.size() > 0) begin
      candidates.push_back(hot_lines[$urandom_range(hot_lines.size() - 1)]);
    end
    if (candidates.size() == 0) begin
      return;
    end
    line = candidates[$urandom_range(candidates.size() - 1)];
    touch_line(line);
    if (home_snoop[line] >= 0 || home_inflight[line] || home_after[line] > 0) begin
      return;
    end
    valid = 1'b1;
    tag = free_tag;
    snoop_credits--;
    snoop_force = 1'b0;
    snp_active[tag] = 1'b1;
    snp_line[tag] = line;
    snp_start[tag] = cycle + 1;
    home_snoop[line] = tag;

    // Let a ready head of the line be permitted in cycle 2 of the snoop
    for (int p = 0; p < PORTS; p++) begin
      if (order_queue[p].size() > 0 && order_queue[p][0].id >= 0) begin
        int e;
        e = req_entry[order_queue[p][0].id];
        if (race_permits && e >= 0 && !req_merged[order_queue[p][0].id] && ent_line[e] == line && order_ready[e] &&
            chance(50)) begin
          order_hold[p] = cycle + 2;
        end
      end
    end
  endtask

  // Fabric: grants and writeback-dones for the next cycle
  task automatic decide_completions(output logic [1:0] valid, output logic [2*TAG_BITS-1:0] tags);
    valid = '0;
    tags = '0;

    // Start grants that the home can give
    foreach (pending_lines[i]) begin
      logic [LINE_BITS-1:0] line;
      line = pending_lines[i];
      if (home_pending[line] >= 0 && !home_inflight[line] && cycle >= home_grant_at[line] &&
          (!grant_hold || grant_release.exists(line)) &&
          home_snoop[line] < 0 && home_after[line] == 0) begin
        home_inflight[line] = 1'b1;
        lane_queue[0].push_back('{tag: home_pending[line], due: cycle});
        pending_lines.delete(i);
        break;
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      int pick;
      pick = -1;
      if (lane_credits[lane] == 0 || hold_all_credits) begin
        continue;
      end
      foreach (lane_queue[lane][i]) begin
        if (lane_queue[lane][i].due <= cycle + 1 &&
            !(lane == 1 && lane_queue[lane][i].tag == done_hold_tag && cycle + 1 < done_hold_until)) begin
          pick = i;
          break;
        end
      end
      if (pick >= 0) begin
        valid[lane] = 1'b1;
        tags[TAG_BITS*lane +: TAG_BITS] = TAG_BITS'(lane_queue[lane][pick].tag);
        lane_queue[lane].delete(pick);
        lane_credits[lane]--;
      end
    end
  endtask

  // Fabric: credits returned to the slice for the next cycle
  task automatic decide_credits(output bit req, output bit dat, output bit srsp);
    req = 1'b0;
    dat = 1'b0;
    srsp = 1'b0;
    if (!fab_lnk_up || hold_all_credits) begin
      return;
    end
    if (req_credits_to_give > 0) begin
      req = 1'b1;
      req_credits_to_give--;
    end else if (req_credit_due.size() > 0 && req_credit_due[0] <= cycle) begin
      req = 1'b1;
      void'(req_credit_due.pop_front());
    end
    if (hold_dat_credits && cycle + 1 == dat_credit_pulse_at && dat_credit_due.size() > 0) begin
      dat = 1'b1;
      void'(dat_credit_due.pop_front());
    end
    if (!hold_dat_credits) begin
      if (dat_credits_to_give > 0) begin
        dat = 1'b1;
        dat_credits_to_give--;
      end else if (dat_credit_due.size() > 0 && dat_credit_due[0] <= cycle) begin
        dat = 1'b1;
        void'(dat_credit_due.pop_front());
      end
    end
    if (srsp_credits_to_give > 0) begin
      srsp = 1'b1;
      srsp_credits_to_give--;
    end else if (srsp_credit_due.size() > 0 && srsp_credit_due[0] <= cycle) begin
      srsp = 1'b1;
      void'(srsp_credit_due.pop_front());
    end
    slice_req_credits += req;
    slice_dat_credits += dat;
    slice_srsp_credits += srsp;
  endtask

  // Workload: accept requests at random
  task automatic generate_requests();
    if (!generate_on) begin
      return;
    end
    for (int p = 0; p < PORTS; p++) begin
      logic [LINE_BITS-1:0] line;
      logic [BE_BITS-1:0] be;
      if (!chance(request_percent) || outstanding_writes(p) > 100 || write_queue[p].size() > 6 ||
          read_queue[p].size() > 4 || request_count >= REQUESTS - 10) begin
        continue;
      end
      if (chance(gap_percent)) begin
        accept_foreign(p, random_range(0, 30));
      end
      if (burst_left[p] > 0) begin
        burst_left[p]--;
        be = {$urandom(), $urandom()} & ~(64'(1) << $urandom_range(63));
        void'(accept(1'b1, p, burst_line[p], be));
        continue;
      end
      line = chance(80) ? hot_lines[$urandom_range(hot_lines.size() - 1)] : line_of_slice(random_range(100, 100000));
      if (chance(write_percent)) begin
        be = chance(partial_percent) ? ({$urandom(), $urandom()} & {$urandom(), $urandom()}) : FULL;
        if (chance(3)) begin
          be = '0;
        end
        if (be != FULL && chance(30)) begin
          burst_left[p] = random_range(1, 4);
          burst_line[p] = line;
        end
        void'(accept(1'b1, p, line, be));
      end else begin
        void'(accept(1'b0, p, line, {$urandom(), $urandom()}));
      end
    end
  endtask

  // Drive idle inputs
  task automatic drive_idle();
    xb_valid <= 1'b0;
    xb_resv <= 1'b0;
    xb_hdr <= '0;
    xb_data <= '0;
    xb_be <= '0;
    xb_port <= '0;
    xb_seq <= '0;
    xb_met <= 1'b0;
    wr_pointer <= '0;
    prm_valid <= '0;
    prm_slice <= '0;
    prm_entry <= '0;
    fab_req_crd <= 1'b0;
    fab_dat_crd <= 1'b0;
    fab_snp_valid <= 1'b0;
    fab_snp_tag <= '0;
    fab_snp_line <= '0;
    fab_srsp_crd <= 1'b0;
    fab_cmp_valid <= '0;
    fab_cmp_tag <= '0;
  endtask

  // Set every input idle at time zero
  task automatic clear_inputs();
    xb_valid = 1'b0;
    xb_resv = 1'b0;
    xb_hdr = '0;
    xb_data = '0;
    xb_be = '0;
    xb_port = '0;
    xb_seq = '0;
    xb_met = 1'b0;
    wr_pointer = '0;
    prm_valid = '0;
    prm_slice = '0;
    prm_entry = '0;
    fab_req_crd = 1'b0;
    fab_dat_crd = 1'b0;
    fab_snp_valid = 1'b0;
    fab_snp_tag = '0;
    fab_snp_line = '0;
    fab_srsp_crd = 1'b0;
    fab_cmp_valid = '0;
    fab_cmp_tag = '0;
  endtask

  // Check the link and the transmit counters around a reset
  task automatic check_link();
    if (in_reset) begin
      if (cycle >= reset_fall_cycle + 2 && fab_lnk_up) begin
        fail("lnk_up high during reset");
      end
      if (cycle >= reset_fall_cycle + 3 && (fab_req_valid || fab_dat_valid || fab_srsp_valid || arr_valid || rdy_valid)) begin
        fail("slice sends during reset");
      end
      if (cycle >= reset_fall_cycle + 3 && (crd_wr_valid != '0 || crd_rd_valid || fab_snp_crd || fab_cmp_crd != '0)) begin
        fail("slice returns credits during reset");
      end
      return;
    end
    if (link_up_cycle < 0 && fab_lnk_up) begin
      link_up_cycle = cycle;
      req_credits_to_give = FABRIC_CREDITS;
      dat_credits_to_give = FABRIC_CREDITS;
      srsp_credits_to_give = RESPONSE_CREDITS;
      if (cycle > reset_rise_cycle + 2) begin
        fail($sformatf("lnk_up rises %0d cycles after the reset ends", cycle - reset_rise_cycle));
      end
    end
    if (link_up_cycle < 0 && cycle > reset_rise_cycle + 2) begin
      fail("lnk_up does not rise after reset");
      link_up_cycle = cycle;
    end
    if (link_up_cycle >= 0 && !fab_lnk_up) begin
      fail("lnk_up falls without a reset");
    end
  endtask

  // Check that the fields of every output channel hold while its valid is low
  typedef struct packed {
    logic [1:0]                resv;
    logic [3:0]                port;
    logic [1:0]                arr_port;
    logic [SEQ_BITS-1:0]       arr_seq;
    logic [TAG_BITS-1:0]       arr_entry;
    logic                      arr_merged;
    logic                      arr_ready;
    logic [TAG_BITS-1:0]       rdy_entry;
    logic [1:0]                req_op;
    logic [TAG_BITS-1:0]       req_tag;
    logic [LINE_BITS-1:0]      req_line;
    logic [1:0]                req_port;
    logic [PAYLOAD_BITS-1:0]   req_payload;
    logic [BE_BITS-1:0]        req_be;
    logic [1:0]                dat_kind;
    logic [TAG_BITS-1:0]       dat_tag;
    logic [LINE_BITS-1:0]      dat_line;
    logic [DATA_BITS-1:0]      dat_data;
    logic [BE_BITS-1:0]        dat_be;
    logic [SNOOP_TAG_BITS-1:0] srsp_tag;
    logic                      srsp_rsp;
    logic [WB_COUNT_BITS-1:0]  srsp_wb_count;
    logic [TAG_BITS-1:0]       err_tag;
  } fields_t;
  fields_t last_fields;
  bit      fields_known;
  int      held_field_checks;

  task automatic check_held_fields();
    fields_t now;
    now = '{crd_wr_resv, crd_wr_port, arr_port, arr_seq, arr_entry, arr_merged, arr_ready, rdy_entry, fab_req_op,
            fab_req_tag, fab_req_line, fab_req_port, fab_req_payload, fab_req_be, fab_dat_kind, fab_dat_tag,
            fab_dat_line, fab_dat_data, fab_dat_be, fab_srsp_tag, fab_srsp_rsp, fab_srsp_wb_count, err_tag};
    if (in_reset || cycle <= reset_rise_cycle + 2) begin
      fields_known = 1'b0;
    end else if (fields_known) begin
      held_field_checks++;
      for (int i = 0; i < 2; i++) begin
        if (!crd_wr_valid[i] && (now.resv[i] !== last_fields.resv[i] || now.port[2*i +: 2] !== last_fields.port[2*i +: 2])) begin
          fail($sformatf("entry credit lane %0d fields change while crd_wr_valid is low", i));
        end
      end
      if (!arr_valid && {now.arr_port, now.arr_seq, now.arr_entry, now.arr_merged, now.arr_ready} !==
                        {last_fields.arr_port, last_fields.arr_seq, last_fields.arr_entry, last_fields.arr_merged,
                         last_fields.arr_ready}) begin
        fail("arrival report fields change while arr_valid is low");
      end
      if (!rdy_valid && now.rdy_entry !== last_fields.rdy_entry) begin
        fail("rdy_entry changes while rdy_valid is low");
      end
      if (!fab_req_valid && {now.req_op, now.req_tag, now.req_line, now.req_port, now.req_payload, now.req_be} !==
                            {last_fields.req_op, last_fields.req_tag, last_fields.req_line, last_fields.req_port,
                             last_fields.req_payload, last_fields.req_be}) begin
        fail("request fields change while fab_req_valid is low");
      end
      if (!fab_dat_valid && {now.dat_kind, now.dat_tag, now.dat_line, now.dat_data, now.dat_be} !==
                            {last_fields.dat_kind, last_fields.dat_tag, last_fields.dat_line, last_fields.dat_data,
                             last_fields.dat_be}) begin
        fail("data fields change while fab_dat_valid is low");
      end
      if (!fab_srsp_valid && {now.srsp_tag, now.srsp_rsp, now.srsp_wb_count} !==
                             {last_fields.srsp_tag, last_fields.srsp_rsp, last_fields.srsp_wb_count}) begin
        fail("snoop response fields change while fab_srsp_valid is low");
      end
      if (!err_valid && now.err_tag !== last_fields.err_tag) begin
        fail("error report fields change while err_valid is low");
      end
    end else begin
      fields_known = 1'b1;
    end
    last_fields = now;
  endtask

  // Print the ports of each cycle
  always @(posedge clk) begin
    if (trace) begin
      if (xb_valid) $display("%0d: xb port %0d seq %0d write %0b line %h be %h resv %0b", cycle, xb_port, xb_seq,
                             xb_hdr[0], xb_hdr[HDR_LINE_LSB +: LINE_BITS], xb_be, xb_resv);
      if (arr_valid) $display("%0d: arrival port %0d seq %0d entry %0d merged %0b ready %0b", cycle, arr_port, arr_seq,
                              arr_entry, arr_merged, arr_ready);
      if (rdy_valid) $display("%0d: ready entry %0d", cycle, rdy_entry);
      if (revoke != '0) $display("%0d: revoke %h", cycle, revoke);
      for (int p = 0; p < PORTS; p++) begin
        if (prm_valid[p] && prm_slice[2*p +: 2] == slice_id) $display("%0d: permit port %0d entry %0d", cycle, p,
                                                                    prm_entry[TAG_BITS*p +: TAG_BITS]);
      end
      if (fab_req_valid) $display("%0d: request op %0d tag %0d line %h", cycle, fab_req_op, fab_req_tag, fab_req_line);
      if (fab_dat_valid) $display("%0d: writeback kind %0d tag %0d line %h", cycle, fab_dat_kind, fab_dat_tag, fab_dat_line);
      if (fab_snp_valid) $display("%0d: snoop tag %0d line %h", cycle, fab_snp_tag, fab_snp_line);
      if (fab_srsp_valid) $display("%0d: response tag %0d rsp %0d count %0d", cycle, fab_srsp_tag, fab_srsp_rsp,
                                   fab_srsp_wb_count);
      if (fab_cmp_valid[0]) $display("%0d: grant tag %0d", cycle, fab_cmp_tag[5:0]);
      if (fab_cmp_valid[1]) $display("%0d: writeback-done tag %0d", cycle, fab_cmp_tag[11:6]);
      if (crd_wr_valid != '0) $display("%0d: entry credits %b resv %b port %h", cycle, crd_wr_valid, crd_wr_resv, crd_wr_port);
    end
  end

  // Cycle process
  always @(posedge clk) begin
    check_link();
    check_held_fields();
    if (in_reset) begin
      drive_idle();
    end else begin
      logic [PORTS-1:0]          next_prm_valid;
      logic [2*PORTS-1:0]        next_prm_slice;
      logic [TAG_BITS*PORTS-1:0] next_prm_entry;
      logic [1:0]                next_cmp_valid;
      logic [2*TAG_BITS-1:0]     next_cmp_tag;
      bit                        next_xb;
      int                        next_id;
      bit                        next_snoop;
      int                        next_snoop_tag;
      logic [LINE_BITS-1:0]      next_snoop_line;
      bit                        next_req_crd;
      bit                        next_dat_crd;
      bit                        next_srsp_crd;
      logic [SEQ_BITS*PORTS-1:0] next_pointer;

      // Take what the slice sent in this cycle
      take_request();
      take_response();
      take_arrival();
      take_ready_revoke();
      take_writeback();
      take_fabric_credits();

      // Record what the slice received in this cycle
      apply_inputs();
      take_top_credits();

      // Choose the inputs of the next cycle
      generate_requests();
      decide_snoop(next_snoop, next_snoop_tag, next_snoop_line);
      decide_permits(next_prm_valid, next_prm_slice, next_prm_entry);
      decide_completions(next_cmp_valid, next_cmp_tag);
      decide_credits(next_req_crd, next_dat_crd, next_srsp_crd);
      decide_crossbar(next_xb, next_id);
      xb_valid <= next_xb;
      xb_seq_id <= next_id;
      if (next_xb) begin
        xb_resv <= req_resv[next_id];
        xb_hdr <= req_hdr[next_id];
        xb_data <= req_data[next_id];
        xb_be <= req_be[next_id];
        xb_port <= 2'(req_port[next_id]);
        xb_seq <= SEQ_BITS'(req_seq[next_id]);
        xb_met <= req_write[next_id] ? 1'($urandom_range(1)) : passed_writes[req_port[next_id]] >= req_barrier[next_id];
      end else begin
        xb_met <= 1'($urandom_range(1));
        xb_resv <= 1'($urandom_range(1));
        xb_hdr <= make_header(1'b1, line_of_slice(1));
        xb_data <= random_data();
        xb_be <= {$urandom(), $urandom()};
        xb_port <= 2'($urandom_range(3));
        xb_seq <= SEQ_BITS'($urandom_range(127));
      end
      for (int p = 0; p < PORTS; p++) begin
        next_pointer[SEQ_BITS*p +: SEQ_BITS] = SEQ_BITS'(order_queue[p].size() > 0 ? order_queue[p][0].seq : next_seq[p]);
      end
      // Drive junk in the fields of idle input channels, which the slice must ignore
      for (int p = 0; p < PORTS; p++) begin
        if (!next_prm_valid[p]) begin
          next_prm_slice[2*p +: 2] = 2'($urandom_range(3));
          next_prm_entry[TAG_BITS*p +: TAG_BITS] = TAG_BITS'($urandom_range(63));
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (!next_cmp_valid[lane]) begin
          next_cmp_tag[TAG_BITS*lane +: TAG_BITS] = TAG_BITS'($urandom_range(63));
        end
      end
      if (!next_snoop) begin
        next_snoop_tag = int'($urandom_range(15));
        next_snoop_line = ent_line[$urandom_range(ENTRIES - 1)];
      end
      wr_pointer <= next_pointer;
      prm_valid <= next_prm_valid;
      prm_slice <= next_prm_slice;
      prm_entry <= next_prm_entry;
      fab_cmp_valid <= next_cmp_valid;
      fab_cmp_tag <= next_cmp_tag;
      fab_snp_valid <= next_snoop;
      fab_snp_tag <= SNOOP_TAG_BITS'(next_snoop_tag);
      fab_snp_line <= next_snoop_line;
      fab_req_crd <= next_req_crd;
      fab_dat_crd <= next_dat_crd;
      fab_srsp_crd <= next_srsp_crd;
    end
    cycle++;
    if (cycle > WATCHDOG) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // Clock
  initial begin
    clk = 1'b0;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  // Apply a core reset and restart every model
  task automatic apply_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    in_reset = 1'b1;
    reset_fall_cycle = cycle;
    wait_cycles(length);
    clear_models();
    rst_n = 1'b1;
    in_reset = 1'b0;
    reset_rise_cycle = cycle;
  endtask

  // Wait until the link is up and the credits are in
  task automatic wait_link();
    while (link_up_cycle < 0) begin
      wait_cycles(1);
    end
  endtask

  // Wait until every accepted request has left the slice
  task automatic drain(input int limit);
    int start;
    bit done;
    start = cycle;
    generate_on = 1'b0;
    snoop_percent = 0;
    hold_dat_credits = 1'b0;
    done = 1'b0;
    while (!done && cycle - start < limit) begin
      wait_cycles(1);
      done = pipe.size() == 0 && open_reads.size() == 0 && credit_due.size() == 0 && read_credit_due.size() == 0;
      for (int p = 0; p < PORTS; p++) begin
        done &= write_queue[p].size() == 0 && read_queue[p].size() == 0 && order_queue[p].size() == 0;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        done &= !ent_live[e];
      end
      for (int t = 0; t < 16; t++) begin
        done &= !snp_active[t];
      end
    end
    if (!done) begin
      fail($sformatf("traffic did not drain in %0d cycles", limit));
      for (int e = 0; e < ENTRIES; e++) begin
        if (ent_live[e]) begin
          $display("  entry %0d line %h own request %0d permit %0d writeback %0d ready %0b revoked %0b", e, ent_line[e],
                   ent_own_req[e], ent_permit[e], ent_wb[e], ent_ready_rep[e], ent_revoked[e]);
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        $display("  port %0d: %0d unsent writes, %0d unsent reads, %0d slots", p, write_queue[p].size(),
                 read_queue[p].size(), order_queue[p].size());
      end
    end
  endtask

  // Check the final state after a drain
  task automatic check_quiet();
    wait_cycles(30);
    if (free_entries != ENTRIES || free_reads != READ_SLOTS) begin
      fail($sformatf("top holds %0d entry and %0d read credits after the drain", free_entries, free_reads));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (resv_used[p]) begin
        fail($sformatf("reservation of port %0d not returned", p));
      end
    end
    if (lane_credits[0] != COMPLETION_CREDITS || lane_credits[1] != COMPLETION_CREDITS) begin
      fail($sformatf("completion credits %0d and %0d after the drain", lane_credits[0], lane_credits[1]));
    end
    foreach (home_memory[line]) begin
      if (home_after[line] != 0) begin
        fail($sformatf("line %h still waits for %0d writebacks after a snoop", line, home_after[line]));
      end
      if (home_pending[line] >= 0) begin
        fail($sformatf("line %h still requested with nothing live", line));
      end
    end
    if (busy) begin
      fail("busy stays high with nothing live");
    end
  endtask

  // Settings for random traffic on a few hot lines
  task automatic set_workload();
    generate_on = 1'b1;
    request_percent = 30;
    write_percent = 75;
    partial_percent = 50;
    gap_percent = 10;
    snoop_percent = 6;
    race_permits = 1'b1;
    snoop_hot_percent = 85;
    order_stall_percent = 20;
    grant_latency_max = 10;
    done_latency_max = 10;
    hot_lines.delete();
    for (int i = 0; i < 6; i++) begin
      hot_lines.push_back(line_of_slice(i));
    end
  endtask

  // Sustained workload with snoops against every entry state
  task automatic test_workload();
    set_workload();
    for (int round = 0; round < 20; round++) begin
      wait_cycles(700);
      hold_dat_credits = 1'b1;
      wait_cycles(random_range(20, 60));
      hold_dat_credits = 1'b0;
    end
    drain(3000);
    check_quiet();
    $display("snoops met entries in these states:");
    for (int s = 0; s < STATES; s++) begin
      $display("  %-40s %0d", state_name[s], state_count[s]);
      if (state_count[s] == 0) begin
        fail($sformatf("no snoop met an entry in state '%s'", state_name[s]));
      end
    end
  endtask

  // Wait until a request reached the slice
  task automatic wait_sent(input int id);
    while (req_in[id] < 0) begin
      wait_cycles(1);
    end
  endtask

  // Conflict check sees the entry allocated the cycle before
  task automatic test_conflict();
    set_workload();
    generate_on = 1'b0;
    snoop_percent = 0;
    race_permits = 1'b0;
    order_stall_percent = 0;
    for (int round = 0; round < 40; round++) begin
      logic [LINE_BITS-1:0] line;
      int first;
      int second;
      line = line_of_slice(1000 + round);
      touch_line(line);

      // Two writes of different ports, or one port twice, in consecutive cycles
      first = accept(1'b1, round % PORTS, line, round % 3 == 0 ? FULL : 64'h00ff);
      second = accept(1'b1, round % 5 == 0 ? round % PORTS : (round + 1) % PORTS, line, round % 2 ? FULL : 64'hff00);
      wait_sent(first);
      wait_sent(second);
      if (req_in[second] - req_in[first] != 1 && req_in[first] - req_in[second] != 1) begin
        fail("conflict test did not get consecutive cycles");
      end
      if (round % 4 == 3) begin
        void'(accept(1'b0, (round + 2) % PORTS, line, FULL));
      end
      drain(400);
      if (own_requests_of[line] != 1) begin
        fail($sformatf("line %h with two writes in consecutive cycles sent %0d ownership requests", line,
                       own_requests_of[line]));
      end
    end
    check_quiet();
  endtask

  // Merge chains, long runs and a merge beside the target's permit
  task automatic test_merge();
    logic [LINE_BITS-1:0] line;
    set_workload();
    generate_on = 1'b0;
    snoop_percent = 0;
    race_permits = 1'b0;
    order_stall_percent = 0;

    // Three to six partial writes of one port in consecutive cycles
    for (int n = 3; n <= 6; n++) begin
      int earlier;
      earlier = count_merges;
      line = line_of_slice(2000 + n);
      order_hold[n % PORTS] = cycle + 1000;
      for (int i = 0; i < n; i++) begin
        void'(accept(1'b1, n % PORTS, line, 64'(1) << (i * 9)));
      end
      wait_cycles(n + 8);
      order_hold[n % PORTS] = 0;
      drain(400);
      if (count_merges - earlier != n - 1) begin
        fail($sformatf("%0d partial writes gave %0d merges, expected %0d", n, count_merges - earlier, n - 1));
      end
    end

    // More than forty merges in a row
    begin
      int earlier;
      earlier = count_merges;
      line = line_of_slice(2100);
      order_hold[2] = cycle + 100000;
      for (int i = 0; i < 48; i++) begin
        void'(accept(1'b1, 2, line, {$urandom(), $urandom()} & ~(64'(1) << (i % 64))));
        wait_cycles(1);
      end
      wait_cycles(10);
      order_hold[2] = 0;
      drain(600);
      if (count_merges - earlier != 47) begin
        fail($sformatf("48 partial writes gave %0d merges, expected 47", count_merges - earlier));
      end
    end

    // A partial write at each cycle offset of the target's permit
    for (int offset = -2; offset <= 3; offset++) begin
      int target;
      int late;
      int start;
      line = line_of_slice(2200 + offset + 10);
      order_hold[1] = cycle + 100000;
      target = accept(1'b1, 1, line, 64'h0f);
      start = cycle;
      while ((req_entry[target] < 0 || !order_ready[req_entry[target]]) && cycle - start < 200) begin
        wait_cycles(1);
      end

      // Permit at the pins in cycle start+3+offset, the write at the pins in cycle start+3
      start = cycle;
      order_hold[1] = start + 2 + offset;
      wait_cycles(2);
      late = accept(1'b1, 1, line, 64'hf0);
      wait_cycles(4);
      drain(400);
      $display("permit in cycle %0d of a partial write to its line: merged %0b", req_permit[target] - req_in[late],
               req_merged[late]);
      if (req_in[late] != start + 3 || req_permit[target] - req_in[late] != offset) begin
        fail($sformatf("merge offset %0d not reached (write at %0d, permit at %0d)", offset, req_in[late] - start,
                       req_permit[target] - start));
      end
    end

    // Random traffic rich in merges
    set_workload();
    partial_percent = 90;
    snoop_percent = 3;
    wait_cycles(3000);
    drain(3000);
    check_quiet();
  endtask

  // Snoop a line with committed rows and no data credit
  task automatic test_snoop_rows();
    set_workload();
    generate_on = 1'b0;
    snoop_percent = 0;
    race_permits = 1'b0;
    order_stall_percent = 0;
    for (int rows = 1; rows <= 4; rows++) begin
      for (int extra = 0; extra < 2; extra++) begin
        logic [LINE_BITS-1:0] line;
        int ids [$];
        int earlier;
        line = line_of_slice(3000 + rows * 2 + extra);
        touch_line(line);
        hold_dat_credits = 1'b1;
        while (slice_dat_credits > 0) begin
          void'(accept(1'b1, 3, line_of_slice(3500 + cycle % 64), FULL));
          wait_cycles(4);
        end
        for (int i = 0; i < rows; i++) begin
          ids.push_back(accept(1'b1, i % PORTS, line, FULL));
        end
        for (int i = 0; i < rows; i++) begin
          for (int n = 0; n < 300 && (req_entry[ids[i]] < 0 || ent_permit[req_entry[ids[i]]] < 0); n++) begin
            wait_cycles(1);
          end
        end

        // One more write that stays owned and uncommitted
        if (extra == 1) begin
          order_hold[3] = cycle + 100000;
          ids.push_back(accept(1'b1, 3, line, FULL));
          wait_cycles(10);
        end
        wait_cycles(4);
        earlier = count_after_snoop;
        snoop_force_line = line;
        snoop_force = 1'b1;
        while (snoop_force) begin
          wait_cycles(1);
        end
        wait_cycles(8);
        hold_dat_credits = 1'b0;
        order_hold[3] = 0;
        drain(600);
        if (count_after_snoop - earlier != rows) begin
          fail($sformatf("snoop of %0d committed rows gave %0d writebacks after the snoop", rows,
                         count_after_snoop - earlier));
        end
      end
    end
    check_quiet();
  endtask

  // Writeback kinds, keep while another write of the line lives
  task automatic test_writeback_kind();
    logic [LINE_BITS-1:0] line;
    int a;
    int b;
    set_workload();
    generate_on = 1'b0;
    snoop_percent = 0;
    race_permits = 1'b0;
    order_stall_percent = 0;

    // Port 0 write A and port 1 write B, both owned, B permitted first
    for (int round = 0; round < 6; round++) begin
      int keeps;
      line = line_of_slice(4000 + round);
      order_hold[0] = cycle + 100000;
      a = accept(1'b1, 0, line, FULL);
      b = accept(1'b1, 1, line, FULL);
      for (int n = 0; n < 300 && (req_entry[b] < 0 || ent_wb[req_entry[b]] < 0); n++) begin
        wait_cycles(1);
      end
      if (req_entry[a] < 0 || !order_ready[req_entry[a]]) begin
        fail("write A is not ready while B writes back");
      end
      if (ent_wb_kind[req_entry[b]] != WB_KEEP) begin
        fail($sformatf("writeback of B kind %0d while A is owned, expected keep", ent_wb_kind[req_entry[b]]));
      end
      order_hold[0] = 0;
      for (int n = 0; n < 300 && ent_wb[req_entry[a]] < 0; n++) begin
        wait_cycles(1);
      end
      drain(400);
    end

    // W5 X, W6 X unmerged, W7 Y
    begin
      int w5;
      int w6;
      int w7;
      line = line_of_slice(4100);
      w5 = accept(1'b1, 0, line, 64'h3);
      w6 = accept(1'b1, 0, line, FULL);
      w7 = accept(1'b1, 0, line_of_slice(4101), FULL);
      drain(400);
      if (req_merged[w6] || ent_wb_kind[req_entry[w5]] != WB_KEEP) begin
        fail("W5 did not keep the line for W6");
      end
    end

    // Random kinds under traffic on two lines
    set_workload();
    hot_lines.delete();
    hot_lines.push_back(line_of_slice(4200));
    hot_lines.push_back(line_of_slice(4201));
    snoop_percent = 2;
    wait_cycles(3000);
    drain(3000);
    check_quiet();
    if (count_keep == 0 || count_release == 0) begin
      fail($sformatf("vacuous kinds: keep %0d, release %0d", count_keep, count_release));
    end
  endtask

  // A write arriving during a snoop of its line requests ownership afresh
  task automatic test_snoop_arrival();
    set_workload();
    generate_on = 1'b0;
    snoop_percent = 0;
    race_permits = 1'b0;
    order_stall_percent = 0;
    for (int offset = -3; offset <= 4; offset++) begin
      logic [LINE_BITS-1:0] line;
      int a;
      int b;
      int earlier;
      line = line_of_slice(5000 + offset + 10);
      touch_line(line);
      order_hold[0] = cycle + 100000;
      a = accept(1'b1, 0, line, FULL);
      for (int n = 0; n < 300 && (req_entry[a] < 0 || !order_ready[req_entry[a]]); n++) begin
        wait_cycles(1);
      end
      earlier = own_requests_of[line];

      // Send B so that it reaches the pins at the snoop cycle plus the offset
      snoop_force_line = line;
      if (offset < 0) begin
        b = accept(1'b1, 1, line, FULL);
        wait_cycles(-offset);
        snoop_force = 1'b1;
      end else begin
        snoop_force = 1'b1;
        wait_cycles(offset);
        b = accept(1'b1, 1, line, FULL);
      end
      wait_sent(b);
      wait_cycles(6);
      $display("write at snoop cycle %0d: arrival ready %0b", req_in[b] - last_snoop_start(line), req_ready[b]);
      if (req_in[b] - last_snoop_start(line) != offset) begin
        fail($sformatf("write reached snoop cycle %0d, wanted %0d", req_in[b] - last_snoop_start(line), offset));
      end
      if (req_ready[b] != (offset <= -2)) begin
        fail($sformatf("write at snoop cycle %0d reports ready %0b at arrival", offset, req_ready[b]));
      end
      wait_cycles(14);
      order_hold[0] = 0;
      drain(600);
      if (own_requests_of[line] - earlier != 1) begin
        fail($sformatf("writes of a snooped line sent %0d ownership requests after the snoop, expected 1",
                       own_requests_of[line] - earlier));
      end
    end
    check_quiet();
  endtask

  function automatic int last_snoop_start(input logic [LINE_BITS-1:0] line);
    int best;
    best = -1;
    for (int t = 0; t < 16; t++) begin
      if (snp_line[t] == line && snp_start[t] > best) begin
        best = snp_start[t];
      end
    end
    return best;
  endfunction

  // Use up the slice's data credits with writebacks of other lines
  task automatic empty_data_credits(input int base);
    int fillers;
    hold_dat_credits = 1'b1;
    fillers = slice_dat_credits;
    for (int i = 0; i < fillers; i++) begin
      void'(accept(1'b1, 3, line_of_slice(base + i), FULL));
    end
    for (int n = 0; n < 600 && (slice_dat_credits > 0 || commit_queue.size() > 0); n++) begin
      wait_cycles(1);
    end
  endtask

  // Cases found by the protocol models
  task automatic test_findings();
    logic [LINE_BITS-1:0] line;
    int a;
    int b;
    int c;
    int s0;
    int earlier;
    set_workload();
    generate_on = 1'b0;
    snoop_percent = 0;
    race_permits = 1'b0;
    order_stall_percent = 0;

    // Waiting writes do not make a writeback keep
    for (int round = 0; round < 3; round++) begin
      line = line_of_slice(7000 + round);
      touch_line(line);
      empty_data_credits(7100 + 20 * round);
      a = accept(1'b1, 0, line, FULL);
      for (int n = 0; n < 300 && (req_entry[a] < 0 || ent_permit[req_entry[a]] < 0); n++) begin
        wait_cycles(1);
      end
      wait_cycles(2);
      dat_credit_pulse_at = cycle + 1;
      wait_cycles(2 - round);
      snoop_force_line = line;
      snoop_force = 1'b1;
      b = accept(1'b1, 0, line, FULL);
      wait_cycles(1);
      s0 = last_snoop_start(line);
      for (int n = 0; n < 300 && ent_wb[req_entry[a]] < 0; n++) begin
        wait_cycles(1);
      end
      $display("waiting write in snoop cycle %0d, credit in cycle %0d: writeback of A in cycle %0d kind %0d",
               req_in[b] + 2 - s0, dat_credit_pulse_at - s0, ent_wb[req_entry[a]] - s0, ent_wb_kind[req_entry[a]]);
      if (req_in[b] + 2 != s0 + 2) begin
        fail($sformatf("write B reached S2 in snoop cycle %0d, wanted 2", req_in[b] + 2 - s0));
      end
      if (ent_wb[req_entry[a]] <= s0 + 3 && ent_wb_kind[req_entry[a]] != WB_RELEASE) begin
        fail("writeback of A beside a waiting write is not a release");
      end
      if (round == 0 && ent_wb[req_entry[a]] > s0 + 3) begin
        fail("writeback of A did not leave by snoop cycle 3");
      end
      hold_dat_credits = 1'b0;
      dat_credit_pulse_at = -1;
      drain(600);
    end

    // Writes that lose the line wait for an unfinished release
    line = line_of_slice(7500);
    touch_line(line);
    a = accept(1'b1, 0, line, FULL);
    for (int n = 0; n < 300 && (req_entry[a] < 0 || ent_permit[req_entry[a]] < 0); n++) begin
      wait_cycles(1);
    end
    done_hold_tag = req_entry[a];
    done_hold_until = cycle + 100000;
    for (int n = 0; n < 300 && ent_wb[req_entry[a]] < 0; n++) begin
      wait_cycles(1);
    end
    if (ent_wb_kind[req_entry[a]] != WB_RELEASE) begin
      fail("single write of a line does not release it");
    end
    b = accept(1'b1, 0, line, FULL);
    wait_sent(b);
    wait_cycles(4);
    snoop_force_line = line;
    snoop_force = 1'b1;
    c = accept(1'b1, 1, line, FULL);
    wait_sent(c);
    s0 = last_snoop_start(line);
    earlier = own_requests_of[line];
    wait_cycles(10);
    $display("write C in snoop cycle %0d, ownership requests before the writeback-done: %0d", req_in[c] + 2 - s0,
             own_requests_of[line] - earlier);
    if (own_requests_of[line] != earlier) begin
      fail("ownership request for a line whose releasing writeback is not done");
    end
    done_hold_until = cycle + 1;
    wait_cycles(40);
    if (own_requests_of[line] - earlier != 1) begin
      fail($sformatf("%0d ownership requests after the release was done, expected 1", own_requests_of[line] - earlier));
    end
    if (req_entry[b] < 0 || req_entry[c] < 0 || !ent_ready_rep[req_entry[b]] && ent_permit[req_entry[b]] < 0 ||
        !ent_ready_rep[req_entry[c]] && ent_permit[req_entry[c]] < 0) begin
      fail("writes B and C not ready after the grant");
    end
    done_hold_tag = -1;
    drain(600);

    // A permit at the pins in snoop cycle 1 or 2 commits before the decision
    for (int offset = 1; offset <= 2; offset++) begin
      int e;
      int requests_before;
      int given_up_before;
      line = line_of_slice(7600 + offset);
      touch_line(line);
      order_hold[0] = cycle + 100000;
      a = accept(1'b1, 0, line, FULL);
      for (int n = 0; n < 300 && (req_entry[a] < 0 || !order_ready[req_entry[a]]); n++) begin
        wait_cycles(1);
      end
      e = req_entry[a];
      wait_cycles(3);
      requests_before = own_requests_of[line];
      given_up_before = count_given_up;
      snoop_force_line = line;
      snoop_force = 1'b1;
      wait_cycles(1);
      s0 = last_snoop_start(line);
      order_hold[0] = s0 + offset - 1;
      for (int n = 0; n < 300 && ent_wb[e] < 0; n++) begin
        wait_cycles(1);
      end
      $display("permit in snoop cycle %0d: writeback kind %0d in snoop cycle %0d", ent_permit[e] - s0, ent_wb_kind[e],
               ent_wb[e] - s0);
      if (ent_permit[e] != s0 + offset) begin
        fail($sformatf("permit reached the pins in snoop cycle %0d, wanted %0d", ent_permit[e] - s0, offset));
      end
      if (count_given_up != given_up_before + 1) begin
        fail($sformatf("snoop with a permit in cycle %0d not answered ownership given up", offset));
      end
      if (ent_wb_kind[e] != WB_SNOOPED) begin
        fail($sformatf("write permitted in snoop cycle %0d written back with kind %0d, expected after a snoop", offset,
                       ent_wb_kind[e]));
      end
      wait_cycles(30);
      if (own_requests_of[line] != requests_before) begin
        fail($sformatf("write permitted in snoop cycle %0d requested ownership again", offset));
      end
      drain(600);
    end

    // A reused entry whose grant comes 20 cycles late is not passed before it
    line = line_of_slice(7700);
    touch_line(line);
    a = accept(1'b1, 1, line, FULL);
    drain(600);
    grant_hold = 1'b1;
    b = accept(1'b1, 1, line, FULL);
    for (int n = 0; n < 300 && own_requests_of[line] < 2; n++) begin
      wait_cycles(1);
    end
    earlier = count_writebacks;
    wait_cycles(20);
    $display("reused entry %0d (first write in entry %0d): ready %0b, permit %0d, writeback %0d before the grant",
             req_entry[b], req_entry[a], ent_ready_rep[req_entry[b]], ent_permit[req_entry[b]], ent_wb[req_entry[b]]);
    if (req_entry[a] != req_entry[b]) begin
      fail("the second write did not reuse the first write's entry");
    end
    if (ent_ready_rep[req_entry[b]] || ent_permit[req_entry[b]] >= 0 || count_writebacks != earlier) begin
      fail("reused entry reported ready, was permitted or wrote back before its grant");
    end
    grant_hold = 1'b0;
    drain(600);
    if (count_writebacks != earlier + 1) begin
      fail($sformatf("reused entry wrote back %0d times after its grant, expected once", count_writebacks - earlier));
    end
    check_quiet();
  endtask

  // Every entry in use, the last four on the ports' reservations
  task automatic test_reservations();
    int first;
    set_workload();
    generate_on = 1'b0;
    snoop_percent = 0;
    race_permits = 1'b0;
    order_stall_percent = 0;
    for (int round = 0; round < 4; round++) begin
      int resv_of_last;
      grant_hold = 1'b1;
      for (int k = 0; k < ENTRIES + 4; k++) begin
        void'(accept(1'b1, (k + round) % PORTS, line_of_slice(8000 + 40 * round + k), FULL));
      end
      for (int n = 0; n < 300 && !(ent_live[ENTRIES - 1] && ent_alloc[ENTRIES - 1] >= 0 && free_entries == 0); n++) begin
        wait_cycles(1);
      end
      wait_cycles(10);
      resv_of_last = 0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (!ent_live[e]) begin
          fail($sformatf("entry %0d not in use with every entry sent", e));
        end
        resv_of_last += (e >= ENTRIES - PORTS) && ent_resv[e];
      end
      $display("round %0d: all %0d entries live, %0d of the last four on reservations", round, ENTRIES, resv_of_last);
      if (resv_of_last != PORTS) begin
        fail("the last four entries were not taken on the four reservations");
      end
      grant_hold = 1'b0;
      drain(1500);
    end

    // A reservation used by an entry in the middle of the table
    begin
      int ids [$];
      int x;
      int y;
      grant_hold = 1'b1;
      grant_release.delete();
      for (int k = 0; k < 15; k++) begin
        ids.push_back(accept(1'b1, 1, line_of_slice(8500 + k), FULL));
      end
      foreach (ids[i]) begin
        wait_sent(ids[i]);
      end
      x = accept(1'b1, 0, line_of_slice(8600), FULL);
      wait_sent(x);
      for (int k = 0; k < 12; k++) begin
        void'(accept(1'b1, 2, line_of_slice(8700 + k), FULL));
        void'(accept(1'b1, 3, line_of_slice(8800 + k), FULL));
      end
      void'(accept(1'b1, 1, line_of_slice(8520), FULL));
      void'(accept(1'b1, 1, line_of_slice(8521), FULL));
      wait_cycles(64);
      $display("write X in entry %0d, free entries at the top %0d", req_entry[x], free_entries);
      if (req_entry[x] != 15) begin
        fail($sformatf("write X took entry %0d, wanted 15", req_entry[x]));
      end
      grant_release[line_of_slice(8600)] = 1'b1;
      // Send Y in the cycle of X's writeback-done, before its credit is back at the top
      for (int n = 0; n < 300 && ent_live[15]; n++) begin
        wait_cycles(1);
      end
      y = accept(1'b1, 0, line_of_slice(8601), FULL);
      wait_sent(y);
      wait_cycles(4);
      $display("write Y in entry %0d on reservation %0b", req_entry[y], req_resv[y]);
      if (req_entry[y] != 15 || !req_resv[y]) begin
        fail($sformatf("write Y took entry %0d with reservation %0b, wanted entry 15 on port 0's reservation",
                       req_entry[y], req_resv[y]));
      end
      grant_hold = 1'b0;
      grant_release.delete();
      drain(2000);
    end
    test_read_slots();
    set_workload();
    wait_cycles(500);
    drain(2000);
    check_quiet();
  endtask

  // Every read slot waiting on one write, and reads among streaming writebacks
  task automatic test_read_slots();
    logic [LINE_BITS-1:0] line;
    int w;
    int reads [$];
    int early;
    int contended;
    int worst;

    // Sixteen reads of a line whose write holds no grant
    line = line_of_slice(9000);
    touch_line(line);
    grant_hold = 1'b1;
    grant_release.delete();
    w = accept(1'b1, 0, line, FULL);
    for (int n = 0; n < 300 && own_requests_of[line] == 0; n++) begin
      wait_cycles(1);
    end
    for (int i = 0; i < READ_SLOTS; i++) begin
      reads.push_back(accept(1'b0, 3, line, {$urandom(), $urandom()}));
    end
    foreach (reads[i]) begin
      wait_sent(reads[i]);
    end

    // Send a write of another line behind them and let it finish
    grant_release[line_of_slice(9001)] = 1'b1;
    void'(accept(1'b1, 1, line_of_slice(9001), FULL));
    wait_cycles(60);
    early = 0;
    foreach (reads[i]) begin
      early += req_issue[reads[i]] >= 0;
    end
    $display("all %0d read slots wait on entry %0d: %0d reads issued before its grant", READ_SLOTS, req_entry[w],
             early);
    if (free_reads != 0) begin
      fail($sformatf("%0d read slots left free with sixteen reads sent", free_reads));
    end
    if (early != 0) begin
      fail($sformatf("%0d reads issued while the write of their line waits for its grant", early));
    end
    grant_hold = 1'b0;
    grant_release.delete();
    drain(600);
    foreach (reads[i]) begin
      if (req_issue[reads[i]] < ent_free[req_entry[w]] + 2) begin
        fail($sformatf("read %0d issued in cycle %0d, the write of its line was freed in cycle %0d", i,
                       req_issue[reads[i]], ent_free[req_entry[w]]));
      end
    end

    // Reads while 36 committed writes queue for the data channel
    reads.delete();
    for (int p = 0; p < 3; p++) begin
      order_hold[p] = cycle + 100000;
    end
    for (int k = 0; k < 36; k++) begin
      void'(accept(1'b1, k % 3, line_of_slice(9100 + k), FULL));
    end
    for (int n = 0; n < 600 && !(pipe.size() == 0 && write_queue[0].size() + write_queue[1].size() +
                                 write_queue[2].size() == 0 && ready_count() == 36); n++) begin
      wait_cycles(1);
    end
    if (ready_count() != 36) begin
      fail($sformatf("%0d of 36 held writes ready", ready_count()));
    end
    for (int p = 0; p < 3; p++) begin
      order_hold[p] = 0;
    end
    wait_cycles(6);
    for (int i = 0; i < 6; i++) begin
      reads.push_back(accept(1'b0, 3, line_of_slice(9200 + i), {$urandom(), $urandom()}));
      wait_cycles(4);
    end
    drain(600);
    contended = 0;
    worst = 0;
    foreach (reads[i]) begin
      if (req_issue[reads[i]] - req_in[reads[i]] > worst) begin
        worst = req_issue[reads[i]] - req_in[reads[i]];
      end
      if (req_backlog[reads[i]] > 2) begin
        contended++;
        if (req_issue[reads[i]] - req_in[reads[i]] > 8) begin
          fail($sformatf("read %0d issued %0d cycles after it reached the slice, %0d writebacks queued", i,
                         req_issue[reads[i]] - req_in[reads[i]], req_backlog[reads[i]]));
        end
      end
    end
    $display("reads among queued writebacks: %0d of %0d met a backlog, slowest %0d cycles", contended,
             reads.size(), worst);
    if (contended < 4) begin
      fail($sformatf("only %0d reads met queued writebacks", contended));
    end
  endtask

  function automatic int ready_count();
    int found;
    found = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      found += ent_live[e] && order_ready[e];
    end
    return found;
  endfunction

  // Resets in mid-traffic and after idle, credits and unknown tags
  task automatic test_reset();
    int first;
    set_workload();
    wait_cycles(random_range(400, 900));
    $display("reset in mid-traffic at cycle %0d, gate enable %0b", cycle, ctrl_gate_enable);
    apply_reset(16);

    // Withhold the fabric's credits and offer a write in the first cycle after reset
    hold_all_credits = 1'b1;
    generate_on = 1'b0;
    snoop_percent = 0;
    first = accept(1'b1, 0, line_of_slice(6000), FULL);
    wait_link();
    if (req_in[first] != reset_rise_cycle + 1) begin
      fail($sformatf("first write after reset reached the pins %0d cycles after the reset", req_in[first] - reset_rise_cycle));
    end
    wait_cycles(40);
    if (lane_returned[0] != COMPLETION_CREDITS || lane_returned[1] != COMPLETION_CREDITS) begin
      fail($sformatf("after reset the slice returned %0d and %0d completion credits, expected %0d",
                     lane_returned[0], lane_returned[1], COMPLETION_CREDITS));
    end
    if (snoop_returned != 0) begin
      fail("snoop credits returned before any response credit");
    end
    hold_all_credits = 1'b0;
    wait_cycles(30);
    if (snoop_returned != SNOOP_CREDITS) begin
      fail($sformatf("after reset the slice returned %0d snoop credits, expected %0d", snoop_returned, SNOOP_CREDITS));
    end
    drain(400);

    // Completions for tags that wait for none
    begin
      int e;
      e = 7;
      lane_queue[0].push_back('{tag: e, due: cycle});
      error_due.push_back('{lane: 0, tag: e, due: cycle + 12});
      wait_cycles(2);
      lane_queue[1].push_back('{tag: READ_TAG_BASE + 2, due: cycle});
      error_due.push_back('{lane: 1, tag: READ_TAG_BASE + 2, due: cycle + 12});
      wait_cycles(20);
      // Both lanes drop in one cycle
      lane_queue[0].push_back('{tag: 9, due: cycle});
      lane_queue[1].push_back('{tag: READ_TAG_BASE + 3, due: cycle});
      error_due.push_back('{lane: 0, tag: 9, due: cycle + 12});
      error_due.push_back('{lane: 1, tag: READ_TAG_BASE + 3, due: cycle + 12});
      wait_cycles(20);
    end
    set_workload();
    wait_cycles(600);
    drain(2000);
    check_quiet();

    // Reset after idle with the root gate allowed to close
    ctrl_gate_enable = 1'b1;
    wait_cycles(50);
    $display("reset after idle at cycle %0d, busy %0b", cycle, busy);
    if (busy) begin
      fail("busy high after 50 idle cycles");
    end
    apply_reset(16);
    first = accept(1'b1, 1, line_of_slice(6001), 64'h1);
    wait_cycles(2);
    if (req_in[first] != reset_rise_cycle + 1) begin
      fail($sformatf("first write after reset reached the pins %0d cycles after the reset", req_in[first] - reset_rise_cycle));
    end
    set_workload();
    wait_cycles(800);
    drain(2000);
    check_quiet();
  endtask

  // Test program
  initial begin
    errors = 0;
    cycle = 0;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    slice_id = 2'(seed % 4);
    ctrl_merge_enable = 1'b1;
    ctrl_gate_enable = !$test$plusargs("gate_open");
    scan_en = 1'b0;
    scan_in = '0;
    xb_seq_id = 0;
    state_name[0] = "waiting for ownership";
    state_name[1] = "ownership requested";
    state_name[2] = "owned, not ready-reported";
    state_name[3] = "ready reported";
    state_name[4] = "revoked";
    state_name[5] = "permitted in cycle 2 of the snoop";
    state_name[6] = "committed, writeback not sent";
    state_name[7] = "writeback sent";
    state_name[8] = "releasing";
    state_name[9] = "merged";
    for (int s = 0; s < STATES; s++) begin
      state_count[s] = 0;
    end
    count_writes = 0;
    count_reads = 0;
    count_merges = 0;
    count_own_requests = 0;
    count_writebacks = 0;
    count_keep = 0;
    count_release = 0;
    count_after_snoop = 0;
    count_given_up = 0;
    count_permits = 0;
    worst_response = 0;
    best_response = 1000;
    snoops_answered = 0;
    generate_on = 1'b0;
    hold_dat_credits = 1'b0;
    hold_all_credits = 1'b0;
    dat_credit_pulse_at = -1;
    done_hold_tag = -1;
    done_hold_until = 0;
    grant_hold = 1'b0;
    fields_known = 1'b0;
    held_field_checks = 0;
    snoop_force = 1'b0;
    snoop_force_line = '0;
    set_workload();
    generate_on = 1'b0;
    in_reset = 1'b1;
    reset_fall_cycle = 0;
    reset_rise_cycle = 0;
    rst_n = 1'b0;
    clear_inputs();
    clear_models();
    $display("test %s seed %0d period %.3f ns slice %0d gate enable %0b", test_name, seed, period_ns, slice_id,
             ctrl_gate_enable);

    // Power-up reset
    wait_cycles(20);
    rst_n = 1'b1;
    in_reset = 1'b0;
    reset_rise_cycle = cycle;
    wait_link();
    wait_cycles(20);

    case (test_name)
      "workload":       test_workload();
      "conflict":       test_conflict();
      "merge":          test_merge();
      "snoop_rows":     test_snoop_rows();
      "writeback_kind": test_writeback_kind();
      "snoop_arrival":  test_snoop_arrival();
      "reset":          test_reset();
      "findings":       test_findings();
      "reservations":   test_reservations();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    $display("writes %0d, reads %0d, merges %0d, ownership requests %0d, permits %0d", count_writes, count_reads,
             count_merges, count_own_requests, count_permits);
    $display("writebacks %0d: keep %0d, release %0d, after a snoop %0d", count_writebacks, count_keep, count_release,
             count_after_snoop);
    $display("snoops answered %0d, ownership given up %0d, response in cycles %0d to %0d", snoops_answered,
             count_given_up, best_response, worst_response);
    if (test_name == "workload") begin
      $display("FIGURE snoop_response_cycles %0d", worst_response);
    end
    if (count_writebacks == 0 || count_permits == 0) begin
      fail("no writeback seen");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
