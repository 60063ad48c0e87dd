// Request tracker top-level testbench
module crt_top_tb;
  import crt_pkg::*;
  import crt_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Channel indices of the credits that the fabric grants
  localparam int REQ = 0;
  localparam int DAT = 1;
  localparam int SRSP = 2;
  localparam int SRSP_CREDITS = 4;

  // Register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_REQS = 12'h010;
  localparam logic [11:0] ADDR_ERRORS = 12'h020;
  localparam logic [11:0] ADDR_ERRLOG = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h43525401;
  localparam logic [31:0] CTRL_RESET = 32'h0000003F;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  real period_ns = 1.111;
  string test_name = "workload";
  bit verbose = 1'b0;
  int seed = 1;
  longint cycle = 0;

  // Root ports
  logic                 rp_valid [PORTS];
  logic [1:0]           rp_ready [PORTS];
  logic [HDR_BITS-1:0]  rp_hdr   [PORTS];
  logic [DATA_BITS-1:0] rp_data  [PORTS];
  logic [BE_BITS-1:0]   rp_be    [PORTS];

  // Fabric channels
  logic                      fab_req_valid     [SLICES];
  logic [1:0]                fab_req_op        [SLICES];
  logic [TAG_BITS-1:0]       fab_req_tag       [SLICES];
  logic [LINE_BITS-1:0]      fab_req_line      [SLICES];
  logic [1:0]                fab_req_port      [SLICES];
  logic [PAYLOAD_BITS-1:0]   fab_req_payload   [SLICES];
  logic [BE_BITS-1:0]        fab_req_be        [SLICES];
  logic                      fab_req_crd       [SLICES];
  logic                      fab_dat_valid     [SLICES];
  logic [1:0]                fab_dat_kind      [SLICES];
  logic [TAG_BITS-1:0]       fab_dat_tag       [SLICES];
  logic [LINE_BITS-1:0]      fab_dat_line      [SLICES];
  logic [DATA_BITS-1:0]      fab_dat_data      [SLICES];
  logic [BE_BITS-1:0]        fab_dat_be        [SLICES];
  logic                      fab_dat_crd       [SLICES];
  logic                      fab_snp_valid     [SLICES];
  logic [SNOOP_TAG_BITS-1:0] fab_snp_tag       [SLICES];
  logic [LINE_BITS-1:0]      fab_snp_line      [SLICES];
  logic                      fab_snp_crd       [SLICES];
  logic                      fab_srsp_valid    [SLICES];
  logic [SNOOP_TAG_BITS-1:0] fab_srsp_tag      [SLICES];
  logic                      fab_srsp_rsp      [SLICES];
  logic [WB_COUNT_BITS-1:0]  fab_srsp_wb_count [SLICES];
  logic                      fab_srsp_crd      [SLICES];
  logic [1:0]                fab_cmp_valid     [SLICES];
  logic [2*TAG_BITS-1:0]     fab_cmp_tag       [SLICES];
  logic [1:0]                fab_cmp_crd       [SLICES];
  logic                      fab_lnk_up        [SLICES];

  // APB
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Scan
  logic        scan_en = 1'b0;
  logic [47:0] scan_in = '0;
  logic [47:0] scan_out;

  // Design under test
  `define CRT_TB_ROOT_PORT(n) \
    .rp``n``_valid (rp_valid[n]), \
    .rp``n``_ready (rp_ready[n]), \
    .rp``n``_hdr   (rp_hdr[n]), \
    .rp``n``_data  (rp_data[n]), \
    .rp``n``_be    (rp_be[n]),

  `define CRT_TB_FABRIC(n) \
    .fab``n``_req_valid     (fab_req_valid[n]), \
    .fab``n``_req_op        (fab_req_op[n]), \
    .fab``n``_req_tag       (fab_req_tag[n]), \
    .fab``n``_req_line      (fab_req_line[n]), \
    .fab``n``_req_port      (fab_req_port[n]), \
    .fab``n``_req_payload   (fab_req_payload[n]), \
    .fab``n``_req_be        (fab_req_be[n]), \
    .fab``n``_req_crd       (fab_req_crd[n]), \
    .fab``n``_dat_valid     (fab_dat_valid[n]), \
    .fab``n``_dat_kind      (fab_dat_kind[n]), \
    .fab``n``_dat_tag       (fab_dat_tag[n]), \
    .fab``n``_dat_line      (fab_dat_line[n]), \
    .fab``n``_dat_data      (fab_dat_data[n]), \
    .fab``n``_dat_be        (fab_dat_be[n]), \
    .fab``n``_dat_crd       (fab_dat_crd[n]), \
    .fab``n``_snp_valid     (fab_snp_valid[n]), \
    .fab``n``_snp_tag       (fab_snp_tag[n]), \
    .fab``n``_snp_line      (fab_snp_line[n]), \
    .fab``n``_snp_crd       (fab_snp_crd[n]), \
    .fab``n``_srsp_valid    (fab_srsp_valid[n]), \
    .fab``n``_srsp_tag      (fab_srsp_tag[n]), \
    .fab``n``_srsp_rsp      (fab_srsp_rsp[n]), \
    .fab``n``_srsp_wb_count (fab_srsp_wb_count[n]), \
    .fab``n``_srsp_crd      (fab_srsp_crd[n]), \
    .fab``n``_cmp_valid     (fab_cmp_valid[n]), \
    .fab``n``_cmp_tag       (fab_cmp_tag[n]), \
    .fab``n``_cmp_crd       (fab_cmp_crd[n]), \
    .fab``n``_lnk_up        (fab_lnk_up[n]),

  crt_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    `CRT_TB_ROOT_PORT(0)
    `CRT_TB_ROOT_PORT(1)
    `CRT_TB_ROOT_PORT(2)
    `CRT_TB_ROOT_PORT(3)
    `CRT_TB_FABRIC(0)
    `CRT_TB_FABRIC(1)
    `CRT_TB_FABRIC(2)
    `CRT_TB_FABRIC(3)
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  `undef CRT_TB_ROOT_PORT
  `undef CRT_TB_FABRIC

  crt_ref_model model = new();

  // ---------------------------------------------------------------------------
  // Random numbers and request contents
  // ---------------------------------------------------------------------------

  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    value ^= value >> 16;
    value *= 32'h7feb352d;
    value ^= value >> 15;
    value *= 32'h846ca68b;
    value ^= value >> 16;
    return value;
  endfunction

  typedef struct {
    int uid;
    bit write;
    line_t line;
    logic [BE_BITS-1:0] be;
    logic [DATA_BITS-1:0] data;
    logic [HDR_BITS-1:0] hdr;
  } request_t;

  int next_uid = 1;
  int line_counter = 1;

  // Pick a new line of a slice
  function automatic line_t fresh_line(int slice);
    line_t line;
    line = {random32(), random32()};
    line[LINE_BITS-1] = 1'b0;
    line[38:18] = line_counter[20:0];
    line_counter++;
    line[1:0] = 2'(slice) ^ line[9:8] ^ line[17:16];
    return line;
  endfunction

  // Build a request with unique data and header fields
  function automatic request_t make_request(int port, bit write, line_t line, logic [BE_BITS-1:0] be);
    request_t request;
    request.uid = next_uid;
    next_uid++;
    request.write = write;
    request.line = line;
    request.be = be;
    for (int k = 0; k < DATA_BITS / 32; k++) begin
      request.data[32*k +: 32] = mix32(request.uid * 16 + k + seed * 32'h01000193);
    end
    request.hdr = '0;
    request.hdr[HDR_WRITE] = write;
    request.hdr[HDR_RELAXED] = random32() % 2;
    request.hdr[HDR_NO_SNOOP] = random32() % 2;
    request.hdr[HDR_TC_LSB +: 3] = 3'(random32());
    request.hdr[HDR_LINE_LSB +: LINE_BITS] = line;
    request.hdr[HDR_REQUESTER_LSB +: 16] = {2'(port), 14'(random32())};
    request.hdr[HDR_TAG_LSB +: 10] = 10'(request.uid);
    request.hdr[HDR_PASID_LSB +: 20] = 20'(random32());
    request.hdr[HDR_STEERING_LSB +: 8] = 8'(random32());
    return request;
  endfunction

  function automatic logic [BE_BITS-1:0] partial_mask();
    logic [BE_BITS-1:0] be;
    be = {random32(), random32()} & {random32(), random32()};
    if (&be || be == '0) begin
      be[random_below(BE_BITS)] = 1'b0;
      be[random_below(BE_BITS)] = 1'b1;
    end
    if (&be) begin
      be[0] = 1'b0;
    end
    return be;
  endfunction

  // ---------------------------------------------------------------------------
  // Root-port drivers
  // ---------------------------------------------------------------------------

  request_t rp_queue [PORTS][$];
  int rp_pick [PORTS];
  bit rp_decoy [PORTS];
  bit decoys_enabled = 1'b1;
  longint accepted_total = 0;
  longint accepted_mark_start = -1;
  longint accepted_mark_end = -1;
  realtime mark_start_time = 0;
  realtime mark_end_time = 0;
  longint accept_cycle_of_uid [int];
  longint decoys_presented = 0;

  function automatic void push_request(int port, request_t request);
    rp_queue[port].push_back(request);
  endfunction

  function automatic int push_write(int port, line_t line, logic [BE_BITS-1:0] be);
    request_t request = make_request(port, 1'b1, line, be);
    rp_queue[port].push_back(request);
    return request.uid;
  endfunction

  function automatic int push_read(int port, line_t line);
    request_t request = make_request(port, 1'b0, line, {random32(), random32()});
    rp_queue[port].push_back(request);
    return request.uid;
  endfunction

  // Present each port's next request, or a decoy while its ready bit is low
  function automatic void drive_root_ports();
    for (int p = 0; p < PORTS; p++) begin
      int pick = 0;
      int kind;
      rp_pick[p] = -1;
      rp_decoy[p] = 1'b0;
      rp_valid[p] = 1'b0;
      if (rp_queue[p].size() == 0) begin
        continue;
      end

      // Let the oldest write pass a read that cannot go, as PCIe allows
      if (!rp_queue[p][0].write && rp_ready[p][1] !== 1'b1 && rp_ready[p][0] === 1'b1) begin
        foreach (rp_queue[p][i]) begin
          if (rp_queue[p][i].write) begin
            pick = i;
            break;
          end
        end
      end
      kind = rp_queue[p][pick].write ? 0 : 1;
      rp_valid[p] = 1'b1;
      if (rp_ready[p][kind] !== 1'b1 && decoys_enabled && random_below(3) == 0) begin
        rp_decoy[p] = 1'b1;
        rp_hdr[p] = {random32(), random32(), random32(), random32()};
        rp_hdr[p][HDR_WRITE] = rp_queue[p][pick].write;
        rp_hdr[p][HDR_LINE_LSB + LINE_BITS - 1] = 1'b1;
        rp_data[p] = {16{random32()}};
        rp_be[p] = {random32(), random32()};
        decoys_presented++;
      end else begin
        rp_pick[p] = pick;
        rp_hdr[p] = rp_queue[p][pick].hdr;
        rp_data[p] = rp_queue[p][pick].data;
        rp_be[p] = rp_queue[p][pick].be;
      end
    end
  endfunction

  // Take the requests that transferred at this edge
  bit in_reset_window = 1'b0;

  function automatic void monitor_root_ports();
    for (int p = 0; p < PORTS; p++) begin
      int kind;
      if (rp_valid[p] !== 1'b1) begin
        continue;
      end
      kind = rp_hdr[p][HDR_WRITE] ? 0 : 1;
      if (rp_ready[p][kind] !== 1'b1) begin
        continue;
      end
      if (in_reset_window) begin
        model.fail($sformatf("root port %0d took a request while the core was in reset", p));
      end
      if (rp_decoy[p]) begin
        model.fail($sformatf("root port %0d ready bit %0d rose within a cycle", p, kind));
        continue;
      end
      begin
        request_t request = rp_queue[p][rp_pick[p]];
        rp_queue[p].delete(rp_pick[p]);
        if (verbose) begin
          $display("[%0t] port %0d accepted %s line %h mask %h", $realtime, p, request.write ? "write" : "read", request.line, request.be);
        end
        if (request.write) begin
          void'(model.accept_write(p, request.uid, request.hdr, request.data, request.be));
        end else begin
          model.accept_read(p, request.uid, request.hdr, request.be);
        end
        accept_cycle_of_uid[request.uid] = cycle;
        accepted_total++;
        if (accepted_total == accepted_mark_start) begin
          mark_start_time = $realtime;
        end
        if (accepted_total == accepted_mark_end) begin
          mark_end_time = $realtime;
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Fabric of each slice
  // ---------------------------------------------------------------------------

  typedef struct {
    longint due;
    int tag;
    line_t line;
  } completion_t;

  typedef struct {
    int channel;
    longint due;
  } credit_return_t;

  typedef struct {
    line_t line;
    bit write;
    bit force_snoop;
    int state;
    int tag;
    longint sent;
  } cpu_access_t;

  int dut_credits [SLICES][3];
  int initial_credits [SLICES][3];

  // Keep the credit returns of all channels in one queue of structs a slice. Verilator 5.046 keeps
  // only the last entry when a function pushes to a queue of longint inside an unpacked array.
  credit_return_t credit_queue [SLICES][$];
  bit hold_credits [SLICES][3];
  int snoop_credits [SLICES];
  int completion_credits [SLICES][2];
  int credits_since_link_up [SLICES][3];
  bit link_state [SLICES];
  completion_t grant_queue [SLICES][$];
  completion_t done_queue [SLICES][$];
  cpu_access_t cpu_queue [SLICES][$];
  int snoop_tag_next [SLICES];
  int snoops_open [SLICES];
  bit hold_line [line_t];
  bit hold_done [line_t];
  logic [DATA_BITS-1:0] memory [line_t];
  int grant_latency = 10;
  int done_latency = 10;
  int latency_jitter = 0;
  int not_held_snoop_percent = 0;
  int request_credits = 16;
  int data_credits = 16;
  int credit_return_cycles = 1;
  bit stray_pending [SLICES];
  int stray_burst [SLICES];
  int stray_lane [SLICES];
  int stray_tag [SLICES];
  bit stray_pair_pending [SLICES];
  int stray_pair_tag [SLICES][2];

  // Events seen at the fabric, for the directed cases
  int ownership_of_line [line_t];
  int writebacks_of_line [line_t];
  int kinds_of_line [line_t][$];
  int late_grants_dropped = 0;
  int link_resets = 0;
  int cpu_accesses_done = 0;
  int reads_to_memory = 0;
  int reads_snooped = 0;

  function automatic bit cpu_busy_on(int slice, line_t line);
    foreach (cpu_queue[slice][i]) begin
      if (cpu_queue[slice][i].line == line && cpu_queue[slice][i].state != 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit grant_blocked(int slice, line_t line);
    if (hold_line.exists(line) && hold_line[line]) begin
      return 1'b1;
    end
    return cpu_busy_on(slice, line);
  endfunction

  // Forget the link, as the link reset contract requires
  function automatic void link_down(int slice);
    link_state[slice] = 1'b0;
    late_grants_dropped += grant_queue[slice].size();
    grant_queue[slice].delete();
    done_queue[slice].delete();
    cpu_queue[slice].delete();
    snoop_credits[slice] = 0;
    snoops_open[slice] = 0;
    stray_pending[slice] = 1'b0;
    stray_pair_pending[slice] = 1'b0;
    stray_burst[slice] = 0;
    credit_queue[slice].delete();
    for (int lane = 0; lane < 2; lane++) begin
      completion_credits[slice][lane] = 0;
    end
    for (int channel = 0; channel < 3; channel++) begin
      dut_credits[slice][channel] = 0;
      initial_credits[slice][channel] = 0;
      credits_since_link_up[slice][channel] = 0;
    end
  endfunction

  function automatic void link_up(int slice);
    link_state[slice] = 1'b1;
    initial_credits[slice][REQ] = request_credits;
    initial_credits[slice][DAT] = data_credits;
    initial_credits[slice][SRSP] = SRSP_CREDITS;
  endfunction

  // Perform a CPU access once the line is free of the tracker
  function automatic void cpu_access(int slice, cpu_access_t access);
    cpu_accesses_done++;
    model.observe(access.line);
    if (access.write) begin
      memory[access.line] = {16{random32()}};
      model.count_cpu_writes++;
    end
  endfunction

  // Check that the fields of an output channel hold while its valid is low
  typedef struct packed {
    logic [1:0]                op;
    logic [TAG_BITS-1:0]       tag;
    logic [LINE_BITS-1:0]      line;
    logic [1:0]                port;
    logic [PAYLOAD_BITS-1:0]   payload;
    logic [BE_BITS-1:0]        be;
  } req_fields_t;
  typedef struct packed {
    logic [1:0]                kind;
    logic [TAG_BITS-1:0]       tag;
    logic [LINE_BITS-1:0]      line;
    logic [DATA_BITS-1:0]      data;
    logic [BE_BITS-1:0]        be;
  } dat_fields_t;
  typedef struct packed {
    logic [SNOOP_TAG_BITS-1:0] tag;
    logic                      rsp;
    logic [WB_COUNT_BITS-1:0]  wb_count;
  } srsp_fields_t;
  req_fields_t  last_req  [SLICES];
  dat_fields_t  last_dat  [SLICES];
  srsp_fields_t last_srsp [SLICES];
  bit           fields_known [SLICES];
  int           held_field_checks = 0;

  function automatic void check_held_fields(int s);
    req_fields_t  req;
    dat_fields_t  dat;
    srsp_fields_t srsp;
    req = '{fab_req_op[s], fab_req_tag[s], fab_req_line[s], fab_req_port[s], fab_req_payload[s], fab_req_be[s]};
    dat = '{fab_dat_kind[s], fab_dat_tag[s], fab_dat_line[s], fab_dat_data[s], fab_dat_be[s]};
    srsp = '{fab_srsp_tag[s], fab_srsp_rsp[s], fab_srsp_wb_count[s]};
    if (in_reset_window || rst_n !== 1'b1) begin
      fields_known[s] = 1'b0;
    end else if (fields_known[s]) begin
      held_field_checks++;
      if (fab_req_valid[s] !== 1'b1 && req !== last_req[s]) begin
        model.fail($sformatf("slice %0d request fields change while fab%0d_req_valid is low", s, s));
      end
      if (fab_dat_valid[s] !== 1'b1 && dat !== last_dat[s]) begin
        model.fail($sformatf("slice %0d data fields change while fab%0d_dat_valid is low", s, s));
      end
      if (fab_srsp_valid[s] !== 1'b1 && srsp !== last_srsp[s]) begin
        model.fail($sformatf("slice %0d snoop response fields change while fab%0d_srsp_valid is low", s, s));
      end
    end else begin
      fields_known[s] = 1'b1;
    end
    last_req[s] = req;
    last_dat[s] = dat;
    last_srsp[s] = srsp;
  endfunction

  // Take the outputs of a slice's link at this edge
  function automatic void monitor_fabric(int s);
    bit up = (fab_lnk_up[s] === 1'b1);
    bit response_first;
    check_held_fields(s);
    if (!up && link_state[s]) begin
      if (link_state.and() == 1'b1) begin
        model.clear();
        link_resets++;
      end
      link_down(s);
    end
    if (up && !link_state[s]) begin
      link_up(s);
    end
    if (!up) begin
      return;
    end

    // Count the credits that the slice returns
    if (fab_snp_crd[s] === 1'b1) begin
      snoop_credits[s]++;
      credits_since_link_up[s][0]++;
      if (snoop_credits[s] > SNOOP_CREDITS) begin
        model.fail($sformatf("slice %0d returned more than %0d snoop credits", s, SNOOP_CREDITS));
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (fab_cmp_crd[s][lane] === 1'b1) begin
        completion_credits[s][lane]++;
        credits_since_link_up[s][1 + lane]++;
        if (completion_credits[s][lane] > COMPLETION_CREDITS) begin
          model.fail($sformatf("slice %0d returned more than %0d credits on completion lane %0d", s, COMPLETION_CREDITS, lane));
        end
      end
    end
    if (snoop_credits[s] + snoops_open[s] > dut_credits[s][SRSP]) begin
      model.fail($sformatf("slice %0d granted %0d snoop credits with %0d snoop-response credits", s,
                           snoop_credits[s] + snoops_open[s], dut_credits[s][SRSP]));
    end

    // Writebacks reach the home before a later response, except those that follow it
    response_first = fab_dat_valid[s] === 1'b1 && fab_dat_kind[s] == WB_SNOOPED;
    if (!response_first) begin
      monitor_writeback(s);
    end
    monitor_snoop_response(s);
    if (response_first) begin
      monitor_writeback(s);
    end
    monitor_request(s);
  endfunction

  function automatic bit take_credit(int s, int channel, string name);
    credit_return_t credit;
    if (dut_credits[s][channel] <= 0) begin
      model.fail($sformatf("slice %0d sent on the %s channel without a credit", s, name));
      return 1'b0;
    end
    dut_credits[s][channel]--;

    // Count the return delay from pins to pins, as for grants. A message taken at edge N gets its
    // credit pulse at the falling edge before edge N + credit_return_cycles, where the slice samples it.
    credit.channel = channel;
    credit.due = cycle + (channel == SRSP ? 1 : credit_return_cycles) - 1;
    credit_queue[s].push_back(credit);
    return 1'b1;
  endfunction

  function automatic void monitor_writeback(int s);
    line_t line;
    completion_t done;
    if (fab_dat_valid[s] !== 1'b1) begin
      return;
    end
    line = fab_dat_line[s];
    void'(take_credit(s, DAT, "data"));
    if (line[LINE_BITS-1]) begin
      model.fail($sformatf("slice %0d wrote back line %h of a request taken while ready was low", s, line));
      return;
    end
    if (verbose) begin
      $display("[%0t] slice %0d writeback kind %0d tag %0d line %h mask %h", $realtime, s, fab_dat_kind[s], fab_dat_tag[s], line, fab_dat_be[s]);
    end
    model.writeback(s, fab_dat_kind[s], fab_dat_tag[s], line, fab_dat_data[s], fab_dat_be[s]);
    if (!memory.exists(line)) begin
      memory[line] = '0;
    end
    memory[line] = (memory[line] & ~bit_mask(fab_dat_be[s])) | (fab_dat_data[s] & bit_mask(fab_dat_be[s]));
    if (!writebacks_of_line.exists(line)) begin
      writebacks_of_line[line] = 0;
    end
    writebacks_of_line[line]++;
    kinds_of_line[line].push_back(fab_dat_kind[s]);
    done.due = cycle + done_latency - 1 + (latency_jitter > 0 ? random_below(latency_jitter + 1) : 0);
    done.tag = fab_dat_tag[s];
    done.line = line;
    done_queue[s].push_back(done);
  endfunction

  function automatic void monitor_snoop_response(int s);
    int found = -1;
    if (fab_srsp_valid[s] !== 1'b1) begin
      return;
    end
    void'(take_credit(s, SRSP, "snoop response"));
    foreach (cpu_queue[s][i]) begin
      if (found < 0 && cpu_queue[s][i].state == 1 && cpu_queue[s][i].tag == fab_srsp_tag[s]) begin
        found = i;
      end
    end
    if (found < 0) begin
      model.fail($sformatf("slice %0d snoop response with tag %0d answers no open snoop", s, fab_srsp_tag[s]));
      return;
    end
    snoops_open[s]--;
    cpu_queue[s][found].state = 2;
    if (verbose) begin
      $display("[%0t] slice %0d snoop response tag %0d line %h rsp %0d writebacks %0d", $realtime, s, fab_srsp_tag[s],
               cpu_queue[s][found].line, fab_srsp_rsp[s], fab_srsp_wb_count[s]);
    end
    model.snoop_response(s, cpu_queue[s][found].line, fab_srsp_rsp[s], fab_srsp_wb_count[s],
                         int'(cycle - cpu_queue[s][found].sent - 1));
  endfunction

  function automatic void monitor_request(int s);
    line_t line;
    completion_t grant;
    if (fab_req_valid[s] !== 1'b1) begin
      return;
    end
    line = fab_req_line[s];
    void'(take_credit(s, REQ, "request"));
    if (line[LINE_BITS-1]) begin
      model.fail($sformatf("slice %0d sent line %h of a request taken while ready was low", s, line));
      return;
    end
    if (verbose) begin
      $display("[%0t] slice %0d request op %0d tag %0d line %h port %0d", $realtime, s, fab_req_op[s], fab_req_tag[s], line, fab_req_port[s]);
    end
    if (fab_req_op[s] == REQ_OWN) begin
      model.ownership_request(s, fab_req_tag[s], line, fab_req_port[s], fab_req_payload[s], fab_req_be[s]);
      if (!ownership_of_line.exists(line)) begin
        ownership_of_line[line] = 0;
      end
      ownership_of_line[line]++;
      grant.due = cycle + grant_latency - 1 + (latency_jitter > 0 ? random_below(latency_jitter + 1) : 0);
      grant.tag = fab_req_tag[s];
      grant.line = line;
      grant_queue[s].push_back(grant);
    end else if (fab_req_op[s] == REQ_READ) begin
      model.read_request(s, fab_req_tag[s], line, fab_req_port[s], fab_req_payload[s], fab_req_be[s]);
      reads_to_memory++;

      // Serve a read of a line that the slice holds by snooping the slice
      if (model.is_held(line)) begin
        push_cpu_access(line, 1'b0, 1'b0);
        reads_snooped++;
      end
    end else begin
      model.fail($sformatf("slice %0d request with opcode %0d", s, fab_req_op[s]));
    end
  endfunction

  // Drive a slice's link inputs for the next edge
  function automatic void drive_fabric(int s);
    int sent_snoop = 0;
    int remove [$];
    fab_req_crd[s] = 1'b0;
    fab_dat_crd[s] = 1'b0;
    fab_srsp_crd[s] = 1'b0;
    fab_snp_valid[s] = 1'b0;
    fab_snp_tag[s] = '0;
    fab_snp_line[s] = '0;
    fab_cmp_valid[s] = '0;
    fab_cmp_tag[s] = '0;
    if (!link_state[s]) begin
      return;
    end

    // Return credits, one a cycle on each channel, the initial ones first
    for (int channel = 0; channel < 3; channel++) begin
      bit give = 1'b0;
      if (hold_credits[s][channel]) begin
        continue;
      end
      if (initial_credits[s][channel] > 0) begin
        initial_credits[s][channel]--;
        give = 1'b1;
      end else begin
        foreach (credit_queue[s][i]) begin
          if (credit_queue[s][i].channel == channel) begin
            if (credit_queue[s][i].due <= cycle) begin
              credit_queue[s].delete(i);
              give = 1'b1;
            end
            break;
          end
        end
      end
      if (give) begin
        dut_credits[s][channel]++;
        case (channel)
          REQ: fab_req_crd[s] = 1'b1;
          DAT: fab_dat_crd[s] = 1'b1;
          default: fab_srsp_crd[s] = 1'b1;
        endcase
      end
    end

    // Serve CPU accesses before grants, so that a snoop never meets a grant of this cycle
    foreach (cpu_queue[s][i]) begin
      bit earlier = 1'b0;
      line_t line = cpu_queue[s][i].line;
      for (int j = 0; j < i; j++) begin
        if (cpu_queue[s][j].line == line) begin
          earlier = 1'b1;
        end
      end
      if (earlier) begin
        continue;
      end
      if (cpu_queue[s][i].state == 0) begin
        bit want_snoop;
        if (model.ownership_open(line) || model.writebacks_owed(line)) begin
          continue;
        end
        want_snoop = model.is_held(line) || cpu_queue[s][i].force_snoop;
        if (want_snoop) begin
          if (sent_snoop == 0 && snoop_credits[s] > 0) begin
            sent_snoop = 1;
            snoop_credits[s]--;
            snoops_open[s]++;
            fab_snp_valid[s] = 1'b1;
            if (verbose) begin
              $display("[%0t] slice %0d snoop tag %0d line %h", $realtime, s, snoop_tag_next[s], line);
            end
            fab_snp_tag[s] = 4'(snoop_tag_next[s]);
            fab_snp_line[s] = line;
            cpu_queue[s][i].tag = snoop_tag_next[s] % 16;
            cpu_queue[s][i].sent = cycle;
            cpu_queue[s][i].state = 1;
            snoop_tag_next[s] = (snoop_tag_next[s] + 1) % 16;
            model.snoop_sent(line);
          end
        end else begin
          cpu_access(s, cpu_queue[s][i]);
          remove.push_front(i);
        end
      end else if (cpu_queue[s][i].state == 2 && !model.writebacks_owed(line)) begin
        cpu_access(s, cpu_queue[s][i]);
        remove.push_front(i);
      end
    end
    foreach (remove[i]) begin
      cpu_queue[s].delete(remove[i]);
    end

    // Deliver a grant on lane 0
    if (completion_credits[s][0] > 0) begin
      foreach (grant_queue[s][i]) begin
        if (grant_queue[s][i].due <= cycle && !grant_blocked(s, grant_queue[s][i].line)) begin
          fab_cmp_valid[s][0] = 1'b1;
          if (verbose) begin
            $display("[%0t] slice %0d grant tag %0d line %h", $realtime, s, grant_queue[s][i].tag, grant_queue[s][i].line);
          end
          fab_cmp_tag[s][TAG_BITS-1:0] = 6'(grant_queue[s][i].tag);
          completion_credits[s][0]--;
          model.grant(s, grant_queue[s][i].tag);
          grant_queue[s].delete(i);
          break;
        end
      end
    end

    // Deliver a writeback-done on lane 1
    if (completion_credits[s][1] > 0) begin
      foreach (done_queue[s][i]) begin
        if (done_queue[s][i].due <= cycle && !(hold_done.exists(done_queue[s][i].line) && hold_done[done_queue[s][i].line])) begin
          fab_cmp_valid[s][1] = 1'b1;
          if (verbose) begin
            $display("[%0t] slice %0d writeback-done tag %0d", $realtime, s, done_queue[s][i].tag);
          end
          fab_cmp_tag[s][2*TAG_BITS-1:TAG_BITS] = 6'(done_queue[s][i].tag);
          completion_credits[s][1]--;
          model.writeback_done(s, done_queue[s][i].tag);
          done_queue[s].delete(i);
          break;
        end
      end
    end

    // Send completions on both lanes in one cycle for tags that wait for none
    if (stray_pair_pending[s] && fab_cmp_valid[s] == 2'b00
        && completion_credits[s][0] > 0 && completion_credits[s][1] > 0) begin
      stray_pair_pending[s] = 1'b0;
      for (int l = 0; l < 2; l++) begin
        fab_cmp_valid[s][l] = 1'b1;
        fab_cmp_tag[s][TAG_BITS*l +: TAG_BITS] = 6'(stray_pair_tag[s][l]);
        completion_credits[s][l]--;
      end
    end

    // Send a completion for a tag that waits for none
    if ((stray_pending[s] || stray_burst[s] > 0) && fab_cmp_valid[s][stray_lane[s]] == 1'b0
        && completion_credits[s][stray_lane[s]] > 0) begin
      if (stray_pending[s]) begin
        stray_pending[s] = 1'b0;
      end else begin
        stray_burst[s]--;
      end
      fab_cmp_valid[s][stray_lane[s]] = 1'b1;
      fab_cmp_tag[s][TAG_BITS*stray_lane[s] +: TAG_BITS] = 6'(stray_tag[s]);
      completion_credits[s][stray_lane[s]]--;
    end
  endfunction

  function automatic void push_cpu_access(line_t line, bit write, bit force_snoop);
    cpu_access_t access;
    access.line = line;
    access.write = write;
    access.force_snoop = force_snoop;
    access.state = 0;
    access.tag = 0;
    access.sent = 0;
    cpu_queue[slice_of(line)].push_back(access);
  endfunction

  function automatic int cpu_open();
    int open = 0;
    for (int s = 0; s < SLICES; s++) begin
      open += cpu_queue[s].size();
    end
    return open;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset monitors
  // ---------------------------------------------------------------------------

  int core_reset_edges = 0;
  int core_release_edges = 0;
  bit fabric_quiet_check = 1'b0;
  int quiet_cycles_checked = 0;

  // Resets are synchronized by two flip-flops and registered at the partitions,
  // so the outputs are judged from the fifth edge of an asserted reset.
  function automatic void monitor_reset_outputs();
    if (rst_n !== 1'b1) begin
      core_reset_edges++;
      core_release_edges = 0;
    end else begin
      core_reset_edges = 0;
      core_release_edges++;
    end
    if (core_reset_edges > 0 && link_state.and() != 1'b1) begin
      in_reset_window = 1'b1;
    end
    if (core_reset_edges >= 5) begin
      in_reset_window = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        if (rp_ready[p] !== 2'b00) begin
          model.fail($sformatf("rp%0d_ready is %b during the core reset", p, rp_ready[p]));
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (fab_lnk_up[s] !== 1'b0) begin
          model.fail($sformatf("fab%0d_lnk_up is %b during the core reset", s, fab_lnk_up[s]));
        end
      end
    end
    if (core_release_edges >= 2) begin
      in_reset_window = 1'b0;
    end
    if (core_release_edges == 8) begin
      for (int s = 0; s < SLICES; s++) begin
        if (fab_lnk_up[s] !== 1'b1) begin
          model.fail($sformatf("fab%0d_lnk_up still low 8 cycles after the core reset", s));
        end
      end
    end
    if (core_release_edges > 2 && link_state.or() != link_state.and()) begin
      model.fail("the slices' lnk_up bits differ");
    end

    // Hold the fabric outputs quiet in the idle window
    if (fabric_quiet_check) begin
      quiet_cycles_checked++;
      for (int s = 0; s < SLICES; s++) begin
        if (fab_req_valid[s] !== 1'b0 || fab_dat_valid[s] !== 1'b0 || fab_srsp_valid[s] !== 1'b0
            || fab_snp_crd[s] !== 1'b0 || fab_cmp_crd[s] !== 2'b00) begin
          model.fail($sformatf("slice %0d drives its link while idle", s));
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if (rp_ready[p] !== 2'b11) begin
          model.fail($sformatf("rp%0d_ready is %b while idle", p, rp_ready[p]));
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Edge processes
  // ---------------------------------------------------------------------------

  // From power-up until the first core reset has passed the clock root's two synchronizer
  // flip-flops and the partitions' pin registers, the outputs and the state hold whatever the
  // flip-flops powered up with: the specification defines them from the first cycle in which
  // the synchronized reset is asserted. The bench judges the fabric and the root ports, and the
  // design's assertions run, from the fifth edge of that first reset, the edge from which the
  // reset monitor judges the outputs. With flip-flops that power up at zero, as in the RTL runs,
  // nothing changes; with random or all-ones power-up states (the netlist runs) the checks
  // would otherwise judge that state.
  bit powered_up = 1'b0;

  initial begin
    $assertoff;
  end

  always @(posedge clk) begin
    cycle++;
    model.now_cycle = cycle;
    if (powered_up) begin
      for (int s = 0; s < SLICES; s++) begin
        monitor_fabric(s);
      end
    end
    monitor_reset_outputs();
    if (powered_up) begin
      monitor_root_ports();
    end else if (core_reset_edges >= 5) begin
      powered_up = 1'b1;
      $asserton;
    end
  end

  always @(negedge clk) begin
    drive_root_ports();
    for (int s = 0; s < SLICES; s++) begin
      drive_fabric(s);
    end
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  int apb_reset_edges = 0;
  int apb_accesses = 0;

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      apb_reset_edges++;
    end else begin
      apb_reset_edges = 0;
    end
    if (apb_reset_edges >= 3 && apb_pready !== 1'b0) begin
      model.fail("apb_pready is high during the APB reset");
    end
  end

  // Run one access; aborted when the APB reset hits it
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output int cycles,
                            output bit aborted, output bit core_reset_seen);
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    core_reset_seen = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(posedge pclk);
    cycles = 1;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      cycles++;
      if (rst_n !== 1'b1) begin
        core_reset_seen = 1'b1;
      end
      if (presetn !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      if (cycles > 300) begin
        model.fail($sformatf("APB access to %h never completed", address));
        aborted = 1'b1;
        break;
      end
    end
    apb_accesses++;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_checked(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                             output logic [31:0] read_data, input bit expect_error);
    bit error;
    bit aborted;
    bit core_reset_seen;
    int cycles;
    apb_access(write, address, write_data, read_data, error, cycles, aborted, core_reset_seen);
    if (aborted) begin
      model.fail($sformatf("APB access to %h was abandoned", address));
    end
    if (error != expect_error) begin
      model.fail($sformatf("APB access to %h gave pslverr %0d", address, error));
    end
    if (!expect_error && !core_reset_seen && (cycles < 3 || cycles > 8)) begin
      model.fail($sformatf("APB access to %h took %0d pclk cycles", address, cycles));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
    apb_checked(1'b0, address, '0, read_data, 1'b0);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] write_data);
    logic [31:0] unused;
    apb_checked(1'b1, address, write_data, unused, 1'b0);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected) begin
      model.fail($sformatf("%s reads %h, expected %h", what, value, expected));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void require(bit condition, string what);
    if (!condition) begin
      model.fail($sformatf("expected event missing: %s", what));
    end
  endfunction

  function automatic int queued_requests();
    int queued = 0;
    for (int p = 0; p < PORTS; p++) begin
      queued += rp_queue[p].size();
    end
    return queued;
  endfunction

  function automatic int fabric_open();
    int open = cpu_open();
    for (int s = 0; s < SLICES; s++) begin
      open += grant_queue[s].size() + done_queue[s].size();
    end
    return open;
  endfunction

  // Wait until every request is done and the fabric is idle
  task automatic drain(int limit, string what);
    int quiet = 0;
    int waited = 0;
    while (quiet < 20) begin
      @(posedge clk);
      waited++;
      if (queued_requests() == 0 && model.open_requests() == 0 && model.open_completions() == 0
          && fabric_open() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (waited > limit) begin
        model.fail($sformatf("%s did not finish in %0d cycles: %0d queued, %0d open requests, %0d open completions, %0d fabric items",
                             what, limit, queued_requests(), model.open_requests(), model.open_completions(), fabric_open()));
        for (int p = 0; p < PORTS; p++) begin
          rp_queue[p].delete();
        end
        return;
      end
    end
    model.check_idle();
    $display("[%0t] %s drained after %0d cycles", $realtime, what, waited);
  endtask

  task automatic wait_until_accepted(int uid, int limit);
    int waited = 0;
    while (!accept_cycle_of_uid.exists(uid)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("request %0d was not accepted in %0d cycles", uid, limit));
        return;
      end
    end
  endtask

  task automatic wait_ownership_seen(line_t line, int count, int limit);
    int waited = 0;
    while (!(ownership_of_line.exists(line) && ownership_of_line[line] >= count)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("no ownership request for line %h in %0d cycles", line, limit));
        return;
      end
    end
  endtask

  task automatic wait_writebacks(line_t line, int count, int limit);
    int waited = 0;
    while (!(writebacks_of_line.exists(line) && writebacks_of_line[line] >= count)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("line %h saw fewer than %0d writebacks in %0d cycles", line, count, limit));
        return;
      end
    end
  endtask

  task automatic wait_cpu_idle(int limit);
    int waited = 0;
    while (cpu_open() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        model.fail("a CPU access did not finish");
        return;
      end
    end
  endtask

  function automatic int line_writebacks(line_t line);
    return writebacks_of_line.exists(line) ? writebacks_of_line[line] : 0;
  endfunction

  function automatic int line_ownerships(line_t line);
    return ownership_of_line.exists(line) ? ownership_of_line[line] : 0;
  endfunction

  // Drive a core reset of the given length from an arbitrary point in the cycle
  task automatic core_reset(int length);
    #(real'(random_below(1000)) * period_ns / 1000.0);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(real'(random_below(1000)) * period_ns / 1000.0);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(int length);
    #(real'(random_below(1000)) * 10.0 / 1000.0);
    presetn = 1'b0;
    repeat (length) @(posedge pclk);
    #(real'(random_below(1000)) * 10.0 / 1000.0);
    presetn = 1'b1;
  endtask

  // Wait for the links, then check the credits that each slice returns
  task automatic wait_link_up(bit check_credits);
    int waited = 0;
    while (link_state.and() != 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 200) begin
        model.fail("the links did not come up after the core reset");
        return;
      end
    end
    if (check_credits) begin
      wait_cycles(30);
      for (int s = 0; s < SLICES; s++) begin
        if (credits_since_link_up[s][0] < SNOOP_CREDITS || credits_since_link_up[s][1] < COMPLETION_CREDITS
            || credits_since_link_up[s][2] < COMPLETION_CREDITS) begin
          model.fail($sformatf("slice %0d returned %0d snoop and %0d/%0d completion credits after the link came up", s,
                               credits_since_link_up[s][0], credits_since_link_up[s][1], credits_since_link_up[s][2]));
        end
      end
    end
  endtask

  // Use up a slice's data credits and keep the rest back
  task automatic exhaust_data_credits(int s, int port);
    hold_credits[s][DAT] = 1'b1;
    for (int round = 0; round < 4 && dut_credits[s][DAT] > 0; round++) begin
      int credits = dut_credits[s][DAT];
      for (int k = 0; k < credits; k++) begin
        void'(push_write(port, fresh_line(s), '1));
      end
      for (int waited = 0; waited < 300 && dut_credits[s][DAT] > 0; waited++) begin
        @(posedge clk);
      end
    end
    if (dut_credits[s][DAT] != 0) begin
      model.fail($sformatf("slice %0d kept %0d data credits", s, dut_credits[s][DAT]));
    end
  endtask

  // Rate of accepted 64-byte requests over the marked window
  function automatic real window_rate(string what);
    if (mark_end_time <= mark_start_time) begin
      model.fail($sformatf("%s window was not reached", what));
      return 0.0;
    end
    return real'(accepted_mark_end - accepted_mark_start) * 64.0 / (mark_end_time - mark_start_time);
  endfunction

  // Random traffic of all four ports
  int hot_lines_count = 12;
  line_t hot_lines [$];
  line_t recent_lines [$];

  function automatic line_t random_line(int hot_percent);
    line_t line;
    if (random_below(100) < hot_percent) begin
      return hot_lines[random_below(hot_lines.size())];
    end
    line = {random32(), random32()};
    line[LINE_BITS-1] = 1'b0;
    return line;
  endfunction

  function automatic void push_random(int port, int read_percent, int partial_percent, int hot_percent);
    line_t line = random_line(hot_percent);
    if (random_below(100) < read_percent) begin
      void'(push_read(port, line));
    end else if (random_below(100) < partial_percent / 4) begin

      // Send a run of partial writes to one line, which may merge
      int count = 2 + random_below(4);
      for (int k = 0; k < count; k++) begin
        void'(push_write(port, line, partial_mask()));
      end
      recent_lines.push_back(line);
    end else begin
      void'(push_write(port, line, random_below(100) < partial_percent ? partial_mask() : '1));
      recent_lines.push_back(line);
      if (recent_lines.size() > 64) begin
        void'(recent_lines.pop_front());
      end
    end
  endfunction

  // Observe the lines of writes that an ordering rule makes visible
  function automatic void random_cpu_access(int write_percent, int not_held_percent);
    line_t lines [$];
    line_t line;
    model.lines_to_observe(lines);
    if (lines.size() != 0 && random_below(2) == 0) begin
      line = lines[random_below(lines.size())];
    end else if (recent_lines.size() != 0) begin
      line = recent_lines[random_below(recent_lines.size())];
    end else begin
      return;
    end
    push_cpu_access(line, random_below(100) < write_percent, random_below(100) < not_held_percent);
  endfunction

  task automatic random_traffic(int per_port, int read_percent, int partial_percent, int hot_percent,
                                int cpu_period, int write_percent, int hold_percent);
    int sent = 0;
    hot_lines.delete();
    for (int k = 0; k < hot_lines_count; k++) begin
      hot_lines.push_back(random_line(0));
    end
    while (sent < per_port * PORTS) begin
      @(negedge clk);
      for (int p = 0; p < PORTS; p++) begin
        if (rp_queue[p].size() < 3 && sent < per_port * PORTS) begin
          push_random(p, read_percent, partial_percent, hot_percent);
          sent++;
        end
      end
      if (cpu_period > 0 && random_below(cpu_period) == 0 && cpu_open() < 6) begin
        random_cpu_access(write_percent, not_held_snoop_percent);
      end

      // Withhold data credits now and then
      if (hold_percent > 0 && random_below(1000) < hold_percent) begin
        int s = random_below(SLICES);
        hold_credits[s][DAT] = !hold_credits[s][DAT];
      end
      if (sent % 97 == 0) begin
        for (int s = 0; s < SLICES; s++) begin
          hold_credits[s][DAT] = 1'b0;
        end
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      hold_credits[s][DAT] = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    int per_port = 700;
    real rate;
    for (int k = 0; k < per_port; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(push_write(p, fresh_line((p + k) % SLICES), '1));
      end
    end
    accepted_mark_start = accepted_total + 400;
    accepted_mark_end = accepted_total + per_port * PORTS - 200;
    $display("[%0t] workload: %0d full-line writes, four slices each cycle", $realtime, per_port * PORTS);
    drain(20000, "workload");
    rate = window_rate("workload");
    $display("FIGURE throughput_gbps %0.1f", rate);
    $display("FIGURE workload_start_ns %0.1f", mark_start_time);
    $display("FIGURE workload_end_ns %0.1f", mark_end_time);
    $display("[%0t] workload: %0d requests accepted between %0.1f ns and %0.1f ns", $realtime,
             accepted_mark_end - accepted_mark_start, mark_start_time, mark_end_time);
    require(model.count_writebacks == per_port * PORTS, "one writeback for each workload write");
  endtask

  task automatic test_idle();
    realtime idle_start;
    for (int k = 0; k < 50; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(push_write(p, fresh_line((p + k) % SLICES), '1));
      end
    end
    drain(5000, "idle warm-up");
    wait_cycles(50);
    idle_start = $realtime;
    fabric_quiet_check = 1'b1;
    $display("[%0t] idle: holding the tracker idle", $realtime);
    wait_cycles(2500);
    fabric_quiet_check = 1'b0;
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    require(quiet_cycles_checked >= 2500, "idle cycles checked");
  endtask

  task automatic test_random(int per_port);
    real rate;
    if (seed % 2 == 0) begin
      latency_jitter = 6;
      not_held_snoop_percent = 25;
    end
    accepted_mark_start = accepted_total + per_port * PORTS / 10;
    accepted_mark_end = accepted_total + per_port * PORTS * 9 / 10;
    $display("[%0t] random: %0d requests, seed %0d", $realtime, per_port * PORTS, seed);
    random_traffic(per_port, 25, 40, 15, 12, 25, seed % 2 == 0 ? 20 : 0);
    drain(20000, "random traffic");
    rate = window_rate("random");
    $display("FIGURE random_gbps %0.1f", rate);
    $display("[%0t] random: %0.1f GB/s against the 220 GB/s inbound rate", $realtime, rate);
    require(model.count_given_up > 5, "snoops that took a line");
    require(model.count_snoop_writebacks > 0, "writebacks after a snoop");
    require(model.count_merged_writebacks > 0, "merged writebacks");
    require(model.count_required_seen > 10, "CPU reads of written lines");
    require(model.count_reads_issued > 100, "reads issued");
    require(model.count_kind[WB_KEEP] > 0, "writebacks that keep the line");
    require(model.count_same_line_read_waits > 0, "reads after same-line writebacks");
    require(decoys_presented > 0, "requests presented while ready was low");
  endtask

  task automatic test_read();
    int per_port = 600;
    real rate;
    for (int k = 0; k < per_port; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(push_read(p, random_line(0)));
      end
    end
    accepted_mark_start = accepted_total + 200;
    accepted_mark_end = accepted_total + per_port * PORTS - 200;
    $display("[%0t] read: %0d reads to random lines", $realtime, per_port * PORTS);
    drain(20000, "reads");
    rate = window_rate("read");
    $display("FIGURE read_gbps %0.1f", rate);
    require(model.count_reads_issued == per_port * PORTS, "every read issued");
  endtask

  // Read to a slice without free read slots while its port has no older write
  task automatic case_read_without_slot();
    line_t blocker = fresh_line(2);
    line_t target = fresh_line(2);
    int written_before;
    $display("[%0t] case: read to a slice with no free read slot", $realtime);
    hold_line[blocker] = 1'b1;
    void'(push_write(2, blocker, '1));
    wait_ownership_seen(blocker, 1, 200);
    for (int k = 0; k < READ_SLOTS + 2; k++) begin
      void'(push_read(3, blocker));
    end
    wait_cycles(40);
    void'(push_read(0, target));
    written_before = model.count_writebacks;
    for (int k = 0; k < 24; k++) begin
      void'(push_write(0, fresh_line(k % 2 == 0 ? 1 : 3), '1));
    end
    wait_cycles(250);
    require(model.count_writebacks - written_before >= 24, "port 0 writes written back while its read waits for a slot");
    hold_line[blocker] = 1'b0;
    drain(3000, "read without a slot");
  endtask

  // Two ports whose oldest writes need entries held by each other's younger writes
  task automatic case_credit_deadlock();
    line_t held_lines [$];
    $display("[%0t] case: credit deadlock A1/B1", $realtime);
    for (int k = 0; k < TRACKER_ENTRIES; k++) begin
      line_t a = fresh_line(0);
      line_t b = fresh_line(1);
      hold_line[a] = 1'b1;
      hold_line[b] = 1'b1;
      held_lines.push_back(a);
      held_lines.push_back(b);
      void'(push_write(2, a, '1));
      void'(push_write(3, b, '1));
    end
    wait_cycles(150);
    void'(push_write(0, fresh_line(0), '1));
    void'(push_write(1, fresh_line(1), '1));
    for (int k = 0; k < 50; k++) begin
      void'(push_write(0, fresh_line(1), '1));
      void'(push_write(1, fresh_line(0), '1));
    end
    wait_cycles(100);
    foreach (held_lines[i]) begin
      hold_line[held_lines[i]] = 1'b0;
      if (i % 4 == 0) begin
        @(negedge clk);
      end
    end
    drain(5000, "credit deadlock case");
  endtask

  // Older same-line writeback must not release a line that a younger write relies on
  task automatic case_writeback_release();
    int checks_before = model.count_required_seen;
    $display("[%0t] case: writeback release W5 X, W6 X, W7 Y", $realtime);
    for (int round = 0; round < 12; round++) begin
      line_t x = fresh_line(round % SLICES);
      line_t y = fresh_line((round + 1) % SLICES);
      int target;
      grant_latency = 2 + round;
      void'(push_write(0, x, '1));
      void'(push_write(0, x, '1));
      void'(push_write(0, y, '1));
      target = model.next_index[0] + 2;
      while (model.visible_index[0] < target) begin
        @(negedge clk);
        if (queued_requests() == 0 && model.open_requests() == 0) begin
          break;
        end
      end
      push_cpu_access(y, 1'b0, 1'b0);
      push_cpu_access(x, 1'b0, 1'b0);
      wait_cpu_idle(300);
    end
    grant_latency = 10;
    drain(3000, "writeback release case");
    require(model.count_required_seen - checks_before >= 12, "observer reads of X after Y");
  endtask

  // Consecutive partial writes to one line merge into one entry
  task automatic case_merges();
    $display("[%0t] case: consecutive partial writes and long merge runs", $realtime);
    for (int count = 3; count <= 6; count++) begin
      line_t line = fresh_line(count % SLICES);
      hold_line[line] = 1'b1;
      for (int k = 0; k < count; k++) begin
        void'(push_write(1, line, partial_mask()));
      end
      wait_ownership_seen(line, 1, 200);
      wait_cycles(20);
      hold_line[line] = 1'b0;
      wait_writebacks(line, 1, 300);
      if (model.chain_of_line[line] != count) begin
        model.fail($sformatf("%0d partial writes to line %h left %0d merged in one writeback", count, line, model.chain_of_line[line]));
      end
    end
    begin
      line_t line = fresh_line(3);
      hold_line[line] = 1'b1;
      for (int k = 0; k < 45; k++) begin
        void'(push_write(2, line, partial_mask()));
      end
      wait_ownership_seen(line, 1, 200);
      wait_cycles(80);
      hold_line[line] = 1'b0;
      wait_writebacks(line, 1, 300);
      if (model.chain_of_line[line] != 45) begin
        model.fail($sformatf("45 partial writes to line %h left %0d merged in one writeback", line, model.chain_of_line[line]));
      end
    end

    // Fill the slice again to show that no merge kept a credit
    for (int k = 0; k < 3 * TRACKER_ENTRIES; k++) begin
      void'(push_write(k % PORTS, fresh_line(3), '1));
    end
    drain(5000, "merge case");
    require(model.longest_chain >= 45, "a merge run longer than 40");
  endtask

  // Snoop a line with one to four committed rows and no data credit
  task automatic case_snoop_committed_rows();
    $display("[%0t] case: snoop of committed rows without data credit", $realtime);
    for (int rows = 1; rows <= 4; rows++) begin
      line_t line = fresh_line(1);
      exhaust_data_credits(1, 3);
      wait_cycles(30);
      for (int k = 0; k < rows; k++) begin
        void'(push_write(1, line, '1));
      end
      wait_cycles(80);
      push_cpu_access(line, 1'b0, 1'b0);
      wait_cycles(20);
      if (!model.wb_count_of_line.exists(line) || model.wb_count_of_line[line] != rows) begin
        model.fail($sformatf("snoop of line %h with %0d committed rows announced %0d writebacks", line, rows,
                             model.wb_count_of_line.exists(line) ? model.wb_count_of_line[line] : -1));
      end
      hold_credits[1][DAT] = 1'b0;
      wait_cpu_idle(300);
      drain(2000, "snoop of committed rows");
    end
    require(model.count_snoop_writebacks >= 10, "writebacks after snoops of committed rows");
  endtask

  // Write A of port 0 waits behind an older write while write B of port 1 to the same line goes
  task automatic case_keep_while_owned();
    $display("[%0t] case: keep ownership while another write is owned", $realtime);
    for (int round = 0; round < 4; round++) begin
      line_t older = fresh_line(1);
      line_t x = fresh_line(0);
      hold_line[older] = 1'b1;
      void'(push_write(0, older, '1));
      void'(push_write(0, x, '1));
      wait_cycles(round);
      void'(push_write(1, x, '1));
      wait_writebacks(x, 1, 300);
      wait_cycles(10);
      if (kinds_of_line[x][0] != WB_KEEP) begin
        model.fail($sformatf("write B to line %h was written back with kind %0d while write A was owned", x, kinds_of_line[x][0]));
      end
      hold_line[older] = 1'b0;
      wait_writebacks(x, 2, 300);
      if (kinds_of_line[x].size() >= 2 && kinds_of_line[x][1] != WB_RELEASE) begin
        model.fail($sformatf("write A to line %h was written back with kind %0d as the last write", x, kinds_of_line[x][1]));
      end
      drain(2000, "keep while owned");
    end
  endtask

  // A write that arrives during a snoop of its line requests ownership afresh
  task automatic case_write_during_snoop();
    $display("[%0t] case: write arriving during a snoop", $realtime);
    for (int offset = -3; offset <= 8; offset++) begin
      line_t older = fresh_line(1);
      line_t x = fresh_line(0);
      int requests_before;
      hold_line[older] = 1'b1;
      void'(push_write(0, older, '1));
      void'(push_write(0, x, '1));
      wait_ownership_seen(x, 1, 200);
      while (!model.is_held(x)) begin
        @(negedge clk);
      end
      wait_cycles(5);
      requests_before = line_ownerships(x);
      @(negedge clk);
      if (offset < 0) begin
        push_cpu_access(x, 1'b0, 1'b0);
        wait_cycles(-offset);
        void'(push_write(1, x, partial_mask()));
      end else begin
        void'(push_write(1, x, partial_mask()));
        wait_cycles(offset);
        push_cpu_access(x, 1'b0, 1'b0);
      end
      wait_cpu_idle(300);
      wait_cycles(30);
      if (!model.response_of_line.exists(x) || model.response_of_line[x] != RSP_GIVEN_UP) begin
        model.fail($sformatf("snoop of line %h with an owned write was not answered ownership given up (offset %0d)", x, offset));
      end
      if (line_ownerships(x) <= requests_before) begin
        model.fail($sformatf("no fresh ownership request for line %h after the snoop (offset %0d)", x, offset));
      end
      hold_line[older] = 1'b0;
      drain(2000, "write during snoop");
    end
    require(model.count_given_up >= 12, "snoops that took a held line");
  endtask

  // Writes keep flowing while the port's reads wait on their barrier
  task automatic case_reads_wait_writes_flow();
    line_t older = fresh_line(1);
    int accepted_before;
    int seen_before;
    int reads_before = model.count_reads_issued;
    $display("[%0t] case: writes flow while reads wait on their barrier", $realtime);
    hold_line[older] = 1'b1;
    void'(push_write(0, older, '1));
    wait_cycles(5);
    for (int k = 0; k < 4; k++) begin
      void'(push_read(0, fresh_line(k)));
    end
    wait_cycles(10);
    accepted_before = model.accepted[0];
    seen_before = model.count_ownership_requests;
    for (int k = 0; k < 20; k++) begin
      void'(push_write(0, fresh_line(k % SLICES), '1));
    end
    wait_cycles(120);
    require(model.accepted[0] - accepted_before >= 20, "port 0 writes accepted while its reads wait");
    require(model.count_ownership_requests - seen_before >= 20, "ownership requests of those writes");
    require(model.count_reads_issued == reads_before, "port 0 reads held at their barrier");
    hold_line[older] = 1'b0;
    drain(3000, "reads waiting on their barrier");
  endtask

  // A partial write merges in the cycle of its target's permit
  task automatic case_merge_at_permit();
    int merged = 0;
    int separate = 0;
    $display("[%0t] case: merge in the cycle of the target's permit", $realtime);
    for (int offset = -4; offset <= 14; offset++) begin
      line_t x = fresh_line(0);
      hold_line[x] = 1'b1;
      void'(push_write(0, x, '1));
      wait_ownership_seen(x, 1, 200);
      wait_cycles(4);
      @(negedge clk);
      if (offset < 0) begin
        void'(push_write(0, x, partial_mask()));
        wait_cycles(-offset);
        hold_line[x] = 1'b0;
      end else begin
        hold_line[x] = 1'b0;
        wait_cycles(offset);
        void'(push_write(0, x, partial_mask()));
      end
      for (int k = 0; k < 6; k++) begin
        void'(push_write(0, fresh_line(1 + k % 3), '1));
      end
      drain(2000, "merge at permit");
      if (model.chain_of_line[x] == 2) begin
        merged++;
      end else begin
        separate++;
      end
    end
    $display("[%0t] merge at permit: %0d merged, %0d written back apart", $realtime, merged, separate);
    require(merged > 0 && separate > 0, "the sweep crosses the target's permit");
  endtask

  // A core reset drops the grants that the fabric still owes
  task automatic case_late_grant();
    $display("[%0t] case: late grant across a core reset", $realtime);
    for (int round = 0; round < 3; round++) begin
      int dropped = late_grants_dropped;
      grant_latency = 40;
      for (int p = 0; p < PORTS; p++) begin
        void'(push_write(p, fresh_line(p), '1));
      end
      wait_cycles(15 + round * 3);
      core_reset(16);
      grant_latency = 10;
      wait_link_up(1'b1);
      if (late_grants_dropped == dropped) begin
        model.fail("the core reset found no grant to drop");
      end
      for (int p = 0; p < PORTS; p++) begin
        void'(push_write(p, fresh_line(p), '1));
        void'(push_write(p, fresh_line(p), partial_mask()));
      end
      drain(2000, "writes after a dropped grant");
    end
  endtask


  // Four ports at full rate, writes and reads in turn, four slices each cycle
  task automatic test_mixed();
    int per_port = 800;
    real rate;
    for (int k = 0; k < per_port; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (k % 2 == 0) begin
          void'(push_write(p, fresh_line((p + k) % SLICES), '1));
        end else begin
          void'(push_read(p, fresh_line((p + k) % SLICES)));
        end
      end
    end
    accepted_mark_start = accepted_total + 400;
    accepted_mark_end = accepted_total + per_port * PORTS - 200;
    $display("[%0t] mixed: %0d requests, writes and reads in turn, four slices each cycle", $realtime, per_port * PORTS);
    drain(20000, "mixed");
    rate = window_rate("mixed");
    $display("FIGURE mixed_gbps %0.1f", rate);
    $display("[%0t] mixed: %0d requests accepted between %0.1f ns and %0.1f ns", $realtime,
             accepted_mark_end - accepted_mark_start, mark_start_time, mark_end_time);
    require(model.count_writebacks == per_port * PORTS / 2, "one writeback for each mixed write");
    require(model.count_reads_issued == per_port * PORTS / 2, "every mixed read issued");
  endtask

  // Count a port's ownership requests at one slice
  int own_requests_by [SLICES][PORTS];

  always @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (fab_lnk_up[s] === 1'b1 && fab_req_valid[s] === 1'b1 && fab_req_op[s] == REQ_OWN) begin
        own_requests_by[s][fab_req_port[s]]++;
      end
    end
  end

  // The slice arbiters take the offering ports in turn
  task automatic case_round_robin();
    int start [PORTS];
    int total;
    $display("[%0t] case: round robin of four ports offering to one slice", $realtime);
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        start[p] = own_requests_by[s][p];
      end
      for (int k = 0; k < 30; k++) begin
        for (int p = 0; p < PORTS; p++) begin
          void'(push_write(p, fresh_line(s), '1));
        end
      end
      total = 0;
      for (int waited = 0; waited < 2000 && total < 60; waited++) begin
        @(posedge clk);
        total = 0;
        for (int p = 0; p < PORTS; p++) begin
          total += own_requests_by[s][p] - start[p];
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        int got = own_requests_by[s][p] - start[p];
        if (got < 12 || got > 18) begin
          model.fail($sformatf("slice %0d took %0d of the first %0d writes from port %0d, expected 15 by round robin",
                               s, got, total, p));
        end
      end
      drain(3000, "round robin");
    end
  endtask

  // One entry a port stays reserved while another port fills a slice
  task automatic case_reservations();
    line_t lines [$];
    int sent_before [PORTS];
    int got;
    $display("[%0t] case: reservations of a full slice", $realtime);
    for (int s = 0; s < SLICES; s++) begin
      for (int rep = 0; rep < 2; rep++) begin
        int filler = (s + rep) % PORTS;
        lines.delete();
        for (int p = 0; p < PORTS; p++) begin
          sent_before[p] = own_requests_by[s][p];
        end
        for (int k = 0; k < TRACKER_ENTRIES + 4; k++) begin
          line_t line = fresh_line(s);
          hold_line[line] = 1'b1;
          lines.push_back(line);
          void'(push_write(filler, line, '1));
        end
        wait_cycles(150);
        got = own_requests_by[s][filler] - sent_before[filler];
        if (got != TRACKER_ENTRIES - PORTS + 1) begin
          model.fail($sformatf("port %0d alone took %0d entries of slice %0d, expected %0d with three reservations left",
                               filler, got, s, TRACKER_ENTRIES - PORTS + 1));
        end
        for (int p = 0; p < PORTS; p++) begin
          if (p != filler) begin
            line_t line = fresh_line(s);
            hold_line[line] = 1'b1;
            lines.push_back(line);
            void'(push_write(p, line, '1));
          end
        end
        wait_cycles(100);
        for (int p = 0; p < PORTS; p++) begin
          got = own_requests_by[s][p] - sent_before[p];
          if (p != filler && got != 1) begin
            model.fail($sformatf("port %0d sent %0d writes to slice %0d on its reservation, expected 1", p, got, s));
          end
        end
        foreach (lines[i]) begin
          hold_line[lines[i]] = 1'b0;
        end
        drain(3000, "reservations");
      end
    end
  endtask

  // Partial writes of two ports to two lines of one slice, interleaved, merge by port
  task automatic case_interleaved_merges();
    $display("[%0t] case: interleaved merge runs of two ports", $realtime);
    for (int s = 0; s < SLICES; s++) begin
      line_t blocker = fresh_line(s);
      line_t x = fresh_line(s);
      line_t y = fresh_line(s);
      hold_line[blocker] = 1'b1;
      hold_line[x] = 1'b1;
      hold_line[y] = 1'b1;
      void'(push_write(3, blocker, '1));
      wait_ownership_seen(blocker, 1, 200);
      for (int k = 0; k < 4; k++) begin
        void'(push_write(0, x, partial_mask()));
        void'(push_write(1, y, partial_mask()));
      end
      wait_ownership_seen(x, 1, 200);
      wait_ownership_seen(y, 1, 200);
      wait_cycles(30);
      hold_line[x] = 1'b0;
      hold_line[y] = 1'b0;
      hold_line[blocker] = 1'b0;
      wait_writebacks(x, 1, 300);
      wait_writebacks(y, 1, 300);
      drain(2000, "interleaved merges");
      if (line_writebacks(x) != 1 || model.chain_of_line[x] != 4) begin
        model.fail($sformatf("slice %0d: four partial writes of port 0 to line %h gave %0d writebacks", s, x, line_writebacks(x)));
      end
      if (line_writebacks(y) != 1 || model.chain_of_line[y] != 4) begin
        model.fail($sformatf("slice %0d: four partial writes of port 1 to line %h gave %0d writebacks", s, y, line_writebacks(y)));
      end
    end
  endtask

  // A partial write never merges into another port's write in a reused entry
  task automatic case_reused_entry_merge();
    $display("[%0t] case: no merge into another port's write in a reused entry", $realtime);
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        line_t x = fresh_line(s);
        void'(push_write(p, x, partial_mask()));
        drain(2000, "blocker write");
        hold_line[x] = 1'b1;
        void'(push_write((p + 1) % PORTS, x, '1));
        wait_ownership_seen(x, 2, 200);
        wait_cycles(3);
        void'(push_write(p, x, partial_mask()));
        wait_cycles(20);
        hold_line[x] = 1'b0;
        drain(2000, "reused entry");
        if (line_writebacks(x) != 3) begin
          model.fail($sformatf("slice %0d port %0d: line %h saw %0d writebacks for three unmergeable writes", s, p, x,
                               line_writebacks(x)));
        end
      end
    end
  endtask

  // Partial writes of one port merge across other ports' writes to the slice
  task automatic case_merge_across_ports();
    $display("[%0t] case: merges with other ports' writes between", $realtime);
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        line_t x = fresh_line(s);
        hold_line[x] = 1'b1;
        void'(push_write(p, x, partial_mask()));
        for (int k = 1; k < PORTS; k++) begin
          void'(push_write((p + k) % PORTS, fresh_line(s), '1));
        end
        void'(push_write(p, x, partial_mask()));
        wait_ownership_seen(x, 1, 200);
        wait_cycles(20);
        hold_line[x] = 1'b0;
        drain(2000, "merge across ports");
        if (line_writebacks(x) != 1 || model.chain_of_line[x] != 2) begin
          model.fail($sformatf("slice %0d port %0d: two partial writes to line %h gave %0d writebacks", s, p, x,
                               line_writebacks(x)));
        end
      end
    end
  endtask

  // Writes that wait for a release wake only on their own line's writeback-done
  task automatic case_release_waiters();
    $display("[%0t] case: writes waiting for releases of two lines", $realtime);
    for (int s = 0; s < SLICES; s++) begin
      line_t x = fresh_line(s);
      line_t y = fresh_line(s);
      int x_before;
      int y_before;
      hold_done[x] = 1'b1;
      hold_done[y] = 1'b1;
      void'(push_write(0, x, '1));
      void'(push_write(1, y, '1));
      wait_writebacks(x, 1, 300);
      wait_writebacks(y, 1, 300);
      if (kinds_of_line[x][0] != WB_RELEASE || kinds_of_line[y][0] != WB_RELEASE) begin
        model.fail($sformatf("slice %0d: single writes were not written back as releases", s));
      end
      x_before = line_ownerships(x);
      y_before = line_ownerships(y);
      void'(push_write(0, x, '1));
      void'(push_write(1, y, '1));
      wait_cycles(30);
      hold_done[x] = 1'b0;
      wait_cycles(30);
      if (line_ownerships(x) != x_before + 1) begin
        model.fail($sformatf("slice %0d: %0d ownership requests for line %h after its release was done", s,
                             line_ownerships(x) - x_before, x));
      end
      if (line_ownerships(y) != y_before) begin
        model.fail($sformatf("slice %0d: line %h requested while its release is not done", s, y));
      end
      hold_done[y] = 1'b0;
      drain(2000, "release waiters");
      if (line_ownerships(y) != y_before + 1) begin
        model.fail($sformatf("slice %0d: line %h not requested once after its release was done", s, y));
      end
    end
  endtask

  // Reset the core at each cycle offset of a request's life
  task automatic test_reset_core();
    $display("[%0t] reset_core: core reset at each offset after a root-port transfer", $realtime);
    for (int offset = 0; offset <= 44; offset++) begin
      int port = offset % PORTS;
      int uid;
      uid = push_write(port, fresh_line(offset / PORTS % SLICES), offset % 3 == 0 ? partial_mask() : '1);
      void'(push_read(port, fresh_line((offset + 1) % SLICES)));
      void'(push_write((port + 1) % PORTS, fresh_line(offset % SLICES), '1));
      wait_until_accepted(uid, 200);
      wait_cycles(offset);
      core_reset(16);

      // Present a request for the first cycle with ready high
      for (int p = 0; p < PORTS; p++) begin
        void'(push_write(p, fresh_line(p), '1));
      end
      void'(push_read(port, fresh_line(port)));
      wait_link_up(offset % 4 == 0);
      drain(2000, $sformatf("traffic after a core reset at offset %0d", offset));
    end
    require(late_grants_dropped > 0, "grants dropped by a core reset");

    // Reset in mid-traffic
    $display("[%0t] reset_core: core resets in mid-traffic", $realtime);
    for (int round = 0; round < 4; round++) begin
      fork
        random_traffic(60, 20, 40, 20, 15, 20, 0);
        begin
          wait_cycles(40 + random_below(60));
          core_reset(16 + round * 7);
        end
      join
      wait_link_up(1'b0);
      drain(4000, "traffic after a mid-traffic core reset");
    end

    case_late_grant();
    apb_expect(ADDR_CTRL, CTRL_RESET, "CTRL after core resets");
    require(link_resets >= 52, "core resets seen at the links");
  endtask

  // Core reset in each pclk cycle of a register access
  task automatic core_reset_during_access();
    $display("[%0t] reset_apb: core reset during register accesses", $realtime);
    for (int offset = 0; offset < 8; offset++) begin
      logic [31:0] value;
      bit error;
      bit aborted;
      bit core_reset_seen;
      int cycles;
      fork
        apb_access(1'b0, ADDR_ID, '0, value, error, cycles, aborted, core_reset_seen);
        begin
          repeat (offset) @(posedge pclk);
          core_reset(16);
        end
      join
      if (aborted || error || value !== ID_VALUE) begin
        model.fail($sformatf("ID read across a core reset at pclk offset %0d gave %h (error %0d)", offset, value, error));
      end
      wait_link_up(1'b0);

      // A write that meets the reset may land before or after it
      fork
        apb_access(1'b1, ADDR_CTRL, 32'h2F, value, error, cycles, aborted, core_reset_seen);
        begin
          repeat (offset) @(posedge pclk);
          core_reset(16);
        end
      join
      wait_link_up(1'b0);
      apb_read(ADDR_CTRL, value);
      if (value !== 32'h2F && value !== CTRL_RESET) begin
        model.fail($sformatf("CTRL reads %h after a write met a core reset", value));
      end
      apb_write(ADDR_CTRL, CTRL_RESET);
    end
  endtask

  // APB reset in each pclk cycle of a register access, with core traffic running
  task automatic test_reset_apb();
    bit traffic_done = 1'b0;
    $display("[%0t] reset_apb: APB reset during register writes", $realtime);
    fork
      begin
        random_traffic(150, 20, 40, 20, 15, 20, 0);
        traffic_done = 1'b1;
      end
      begin
        for (int offset = 0; offset < 9; offset++) begin
          logic [31:0] value;
          logic [31:0] written = offset % 2 == 0 ? 32'h1F : 32'h3F;
          bit error;
          bit aborted;
          bit core_reset_seen;
          int cycles;
          fork
            apb_access(1'b1, ADDR_CTRL, written, value, error, cycles, aborted, core_reset_seen);
            begin
              repeat (offset) @(posedge pclk);
              apb_reset(4);
            end
          join

          // The first access after the reset completes normally
          @(posedge pclk);
          apb_read(ADDR_CTRL, value);
          if (value !== written && value !== CTRL_RESET) begin
            model.fail($sformatf("CTRL reads %h after an APB reset met a write of %h", value, written));
          end
          apb_write(ADDR_CTRL, CTRL_RESET);
        end
      end
    join
    drain(5000, "traffic across APB resets");

    // Both resets at their minimum lengths together
    $display("[%0t] reset_apb: both resets at minimum length", $realtime);
    for (int round = 0; round < 3; round++) begin
      fork
        random_traffic(40, 20, 40, 20, 15, 20, 0);
        begin
          wait_cycles(30 + random_below(50));
          fork
            core_reset(16);
            apb_reset(4);
          join
        end
      join
      @(posedge pclk);
      apb_expect(ADDR_ID, ID_VALUE, "ID after both resets");
      wait_link_up(1'b1);
      drain(4000, "traffic after both resets");
    end
    core_reset_during_access();
    drain(4000, "after core resets during accesses");
  endtask

  // Register block
  task automatic test_registers();
    logic [31:0] value;
    line_t held;
    int port2_before;
    $display("[%0t] regs: identity, control and reserved bits", $realtime);
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(ADDR_CTRL, CTRL_RESET, "CTRL reset value");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    apb_expect(ADDR_CTRL, CTRL_RESET, "CTRL with reserved bits written");
    apb_write(ADDR_ID, 32'h0);
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    apb_checked(1'b0, 12'h00C, '0, value, 1'b1);
    if (value !== 32'h0) begin
      model.fail($sformatf("unmapped address 0x00C reads %h", value));
    end
    apb_checked(1'b1, 12'h400, 32'h1234, value, 1'b1);
    apb_checked(1'b0, 12'hFFC, '0, value, 1'b1);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS while idle");
    apb_expect(ADDR_ERRORS, 32'h0, "ERRORS after reset");

    // Busy bits follow a held write
    held = fresh_line(2);
    hold_line[held] = 1'b1;
    void'(push_write(1, held, '1));
    wait_ownership_seen(held, 1, 200);
    apb_read(ADDR_STATUS, value);
    if (value[2] !== 1'b1 || value[4] !== 1'b1) begin
      model.fail($sformatf("STATUS reads %h with a write held in slice 2", value));
    end
    hold_line[held] = 1'b0;
    drain(1000, "held write");

    // Disable one port
    $display("[%0t] regs: port enable", $realtime);
    apb_write(ADDR_CTRL, 32'h3B);
    apb_expect(ADDR_CTRL, 32'h3B, "CTRL with port 2 disabled");
    wait_cycles(5);
    port2_before = model.accepted[2];
    for (int k = 0; k < 40; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(push_write(p, fresh_line((p + k) % SLICES), '1));
      end
    end
    wait_cycles(200);
    if (model.accepted[2] != port2_before || rp_ready[2] !== 2'b00) begin
      model.fail($sformatf("port 2 took %0d requests while disabled", model.accepted[2] - port2_before));
    end
    require(rp_queue[0].size() == 0 && rp_queue[3].size() == 0, "enabled ports served while port 2 is off");
    apb_write(ADDR_CTRL, CTRL_RESET);
    drain(2000, "port enable");

    // Merges disabled
    $display("[%0t] regs: merge enable", $realtime);
    model.merge_enable = 1'b0;
    apb_write(ADDR_CTRL, 32'h2F);
    apb_expect(ADDR_CTRL, 32'h2F, "CTRL with merge_enable written 0");
    begin
      line_t line = fresh_line(0);
      hold_line[line] = 1'b1;
      for (int k = 0; k < 4; k++) begin
        void'(push_write(3, line, partial_mask()));
      end
      wait_ownership_seen(line, 1, 200);
      wait_cycles(20);
      hold_line[line] = 1'b0;
      drain(1000, "merges disabled");
      require(line_writebacks(line) == 4, "four writebacks with merges disabled");
    end
    apb_write(ADDR_CTRL, CTRL_RESET);
    model.merge_enable = 1'b1;

    // Clock gates held open
    apb_write(ADDR_CTRL, 32'h1F);
    apb_expect(ADDR_CTRL, 32'h1F, "CTRL with gate_enable written 0");
    random_traffic(40, 20, 40, 20, 15, 20, 0);
    drain(3000, "gates held open");
    apb_write(ADDR_CTRL, CTRL_RESET);
    apb_expect(ADDR_CTRL, CTRL_RESET, "CTRL with gate_enable written 1");

    // Completions for tags that wait for none
    $display("[%0t] regs: dropped completions", $realtime);
    stray_lane[2] = 0;
    stray_tag[2] = 63;
    stray_pending[2] = 1'b1;
    wait_cycles(10);
    stray_lane[1] = 1;
    stray_tag[1] = 5;
    stray_pending[1] = 1'b1;
    wait_cycles(10);
    apb_expect(ADDR_ERRORS, 32'h2, "ERRORS after two dropped completions");
    apb_expect(ADDR_ERRLOG, 32'h8000_0000 | (63 << 3) | (0 << 2) | 2, "ERRLOG after two dropped completions");
    apb_write(ADDR_ERRORS, 32'h1);
    apb_expect(ADDR_ERRORS, 32'h0, "ERRORS after clearing");
    apb_expect(ADDR_ERRLOG, 32'h0, "ERRLOG after clearing");
    wait_cycles(20);
    for (int s = 0; s < SLICES; s++) begin
      if (completion_credits[s][0] != COMPLETION_CREDITS || completion_credits[s][1] != COMPLETION_CREDITS) begin
        model.fail($sformatf("slice %0d holds back completion credits after dropped completions", s));
      end
    end
    apb_expect(ADDR_ERRORS, 32'h0, "ERRORS with no new drop");

    // Both lanes of one slice in one cycle count two, and all eight lanes count eight
    $display("[%0t] regs: dropped completions on both lanes in one cycle", $realtime);
    stray_pair_tag[0][0] = 41;
    stray_pair_tag[0][1] = 45;
    stray_pair_pending[0] = 1'b1;
    wait_cycles(12);
    require(!stray_pair_pending[0], "both lanes of slice 0 sent in one cycle");
    apb_expect(ADDR_ERRORS, 32'h2, "ERRORS after drops on both lanes of one slice in one cycle");
    apb_expect(ADDR_ERRLOG, 32'h8000_0000 | (41 << 3) | (0 << 2) | 0, "ERRLOG after drops on both lanes of slice 0");
    apb_write(ADDR_ERRORS, 32'h1);
    apb_expect(ADDR_ERRORS, 32'h0, "ERRORS after clearing");
    for (int s = 0; s < SLICES; s++) begin
      stray_pair_tag[s][0] = 48 + 2 * s;
      stray_pair_tag[s][1] = 49 + 2 * s;
      stray_pair_pending[s] = 1'b1;
    end
    wait_cycles(12);
    for (int s = 0; s < SLICES; s++) begin
      require(!stray_pair_pending[s], "both lanes of every slice sent in one cycle");
    end
    apb_expect(ADDR_ERRORS, 32'h8, "ERRORS after drops on all eight lanes in one cycle");
    apb_expect(ADDR_ERRLOG, 32'h8000_0000 | (48 << 3) | (0 << 2) | 0, "ERRLOG after drops on all eight lanes");
    apb_write(ADDR_ERRORS, 32'h1);
    apb_expect(ADDR_ERRORS, 32'h0, "ERRORS after clearing");

    // Log a lane 1 drop of each slice alone, with a tag that slice has not reported
    for (int s = 0; s < SLICES; s++) begin
      stray_lane[s] = 1;
      stray_tag[s] = 56 + s;
      stray_pending[s] = 1'b1;
      wait_cycles(12);
      apb_expect(ADDR_ERRORS, 32'h1, $sformatf("ERRORS after a lane 1 drop of slice %0d", s));
      apb_expect(ADDR_ERRLOG, 32'h8000_0000 | ((56 + s) << 3) | (1 << 2) | s,
                 $sformatf("ERRLOG after a lane 1 drop of slice %0d", s));
      apb_write(ADDR_ERRORS, 32'h1);
    end
    apb_expect(ADDR_ERRORS, 32'h0, "ERRORS after clearing");
    wait_cycles(20);
    for (int s = 0; s < SLICES; s++) begin
      if (completion_credits[s][0] != COMPLETION_CREDITS || completion_credits[s][1] != COMPLETION_CREDITS) begin
        model.fail($sformatf("slice %0d holds back completion credits after dropped completions", s));
      end
    end

    // Saturate the count with more drops than 16 bits hold
    $display("[%0t] regs: ERRORS saturates", $realtime);
    for (int s = 0; s < SLICES; s++) begin
      stray_lane[s] = 1;
      stray_tag[s] = 60 + s;
      stray_burst[s] = 16400;
    end
    begin
      int waited = 0;
      while ((stray_burst[0] | stray_burst[1] | stray_burst[2] | stray_burst[3]) != 0 && waited < 40000) begin
        wait_cycles(1);
        waited++;
        if (waited % 4000 == 0) begin
          $display("[%0t] regs: %0d dropped completions to go", $realtime,
                   stray_burst[0] + stray_burst[1] + stray_burst[2] + stray_burst[3]);
        end
      end
      require(waited < 40000, "65,600 dropped completions sent");
    end
    wait_cycles(20);
    apb_expect(ADDR_ERRORS, 32'hFFFF, "ERRORS after 65,600 dropped completions");
    apb_read(ADDR_ERRLOG, value);
    if (value[31] !== 1'b1 || value[2] !== 1'b1 || value[8:3] !== 6'(60 + value[1:0])) begin
      model.fail($sformatf("ERRLOG reads %h after drops on lane 1 with tags 60 to 63", value));
    end
    apb_write(ADDR_ERRORS, 32'h1);
    apb_expect(ADDR_ERRORS, 32'h0, "ERRORS after clearing a saturated count");
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  int watchdog_ns = 150000;

  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("period_ns=%f", period_ns));

    // Measure the throughput runs at the least fabric that full rate allows
    if (test_name == "workload" || test_name == "mixed") begin
      request_credits = 20;
      data_credits = 20;
      credit_return_cycles = 16;
    end
    void'($value$plusargs("request_credits=%d", request_credits));
    void'($value$plusargs("data_credits=%d", data_credits));
    void'($value$plusargs("credit_return_cycles=%d", credit_return_cycles));
    random_state = random_state ^ (64'(seed) * 64'h2545F4914F6CDD1D);
    for (int p = 0; p < PORTS; p++) begin
      rp_valid[p] = 1'b0;
      rp_hdr[p] = '0;
      rp_data[p] = '0;
      rp_be[p] = '0;
      rp_pick[p] = -1;
      rp_decoy[p] = 1'b0;
    end
    for (int s = 0; s < SLICES; s++) begin
      link_state[s] = 1'b0;
      link_down(s);
      snoop_tag_next[s] = 0;
      for (int channel = 0; channel < 3; channel++) begin
        hold_credits[s][channel] = 1'b0;
      end
      fab_req_crd[s] = 1'b0;
      fab_dat_crd[s] = 1'b0;
      fab_srsp_crd[s] = 1'b0;
      fab_snp_valid[s] = 1'b0;
      fab_snp_tag[s] = '0;
      fab_snp_line[s] = '0;
      fab_cmp_valid[s] = '0;
      fab_cmp_tag[s] = '0;
    end
    $timeformat(-9, 1, " ns", 0);
    $display("[%0t] test %s, seed %0d, clk period %0.3f ns", $realtime, test_name, seed, period_ns);
    $display("[%0t] fabric: %0d request and %0d data credits, each returned %0d cycles after its message", $realtime,
             request_credits, data_credits, credit_return_cycles);
    $display("[%0t] fabric: grants after %0d cycles, writeback-dones after %0d", $realtime, grant_latency, done_latency);
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    fork
      forever begin
        #(real'(low_ps) / 1000.0);
        clk = 1'b1;
        #(real'(high_ps) / 1000.0);
        clk = 1'b0;
      end
      begin
        #(3.217);
        forever begin
          #5.0;
          pclk = ~pclk;
        end
      end
    join_none
  end

  // End a failing run soon, so that a fault costs little time
  int cycles_after_failure = 0;

  always @(posedge clk) begin
    if (model.errors > 0) begin
      cycles_after_failure++;
      if (cycles_after_failure == 500) begin
        $display("BENCH FAIL: %0d checks failed, run stopped at cycle %0d", model.errors, cycle);
        $finish;
      end
    end
  end

  initial begin
    #(real'(watchdog_ns));
    model.fail($sformatf("watchdog expired after %0d ns", watchdog_ns));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    logic [31:0] value;

    // Both resets at their minimum lengths from the power-up state
    #(0.1);
    fork
      begin
        repeat (16) @(posedge clk);
        #(0.3);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge pclk);
        #(0.7);
        presetn = 1'b1;
      end
    join
    wait_link_up(1'b1);
    wait_cycles(5);

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "random": test_random(1500);
      "read": test_read();
      "review": begin
        case_read_without_slot();
        case_credit_deadlock();
        case_writeback_release();
        case_merges();
        case_snoop_committed_rows();
      end
      "review2": begin
        case_keep_while_owned();
        case_write_during_snoop();
        case_reads_wait_writes_flow();
        case_merge_at_permit();
      end
      "review3": begin
        case_round_robin();
        case_reservations();
        case_interleaved_merges();
        case_reused_entry_merge();
        case_merge_across_ports();
        case_release_waiters();
      end
      "mixed": test_mixed();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "regs": test_registers();
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase

    // Close the run with the counters and the status
    drain(20000, "end of run");
    for (int p = 0; p < PORTS; p++) begin
      apb_expect(ADDR_REQS + 12'(4 * p), 32'(model.accepted[p]), $sformatf("REQS%0d", p));
    end
    apb_expect(ADDR_STATUS, 32'h0, "STATUS at the end");
    if (test_name != "regs") begin
      apb_expect(ADDR_ERRORS, 32'h0, "ERRORS at the end");
    end
    require(model.count_writes + model.count_reads > 0, "requests accepted");
    $display("[%0t] %0d writes, %0d reads, %0d writebacks (%0d keep, %0d release, %0d after a snoop), %0d merged",
             $realtime, model.count_writes, model.count_reads, model.count_writebacks, model.count_kind[WB_KEEP],
             model.count_kind[WB_RELEASE], model.count_kind[WB_SNOOPED], model.count_merged_writebacks);
    $display("[%0t] %0d snoops given up, %0d not held, %0d CPU accesses, %0d reads issued, %0d decoys",
             $realtime, model.count_given_up, model.count_not_held, cpu_accesses_done, model.count_reads_issued,
             decoys_presented);
    $display("[%0t] %0d ownership requests and %0d not-held responses for lines left held by keep writebacks",
             $realtime, model.count_requests_while_held, model.count_clean_not_held);
    if (model.count_given_up + model.count_not_held > 0) begin
      $display("FIGURE snoop_response_cycles %0d", model.longest_snoop_response);
    end
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", model.errors);
    end
    $finish;
  end

endmodule
