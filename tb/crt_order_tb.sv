// Ordering partition testbench
module crt_order_tb;
  import crt_pkg::*;

  localparam int ENTRIES = TRACKER_ENTRIES;
  localparam int SLOTS = 16384;
  localparam int LIVENESS = 8;
  localparam int OUTSTANDING = 120;
  localparam int WATCHDOG = 200000;

  // Design ports
  logic                              clk;
  logic                              rst_n;
  logic                              ctrl_gate_enable;
  logic [SLICES-1:0]                 arr_valid;
  logic [2*SLICES-1:0]               arr_port;
  logic [SEQ_BITS*SLICES-1:0]        arr_seq;
  logic [TAG_BITS*SLICES-1:0]        arr_entry;
  logic [SLICES-1:0]                 arr_merged;
  logic [SLICES-1:0]                 arr_ready;
  logic [SLICES-1:0]                 rdy_valid;
  logic [TAG_BITS*SLICES-1:0]        rdy_entry;
  logic [TRACKER_ENTRIES*SLICES-1:0] revoke;
  logic [PORTS-1:0]                  prm_valid;
  logic [2*PORTS-1:0]                prm_slice;
  logic [TAG_BITS*PORTS-1:0]         prm_entry;
  logic [SEQ_BITS*PORTS-1:0]         wr_pointer;
  logic                              busy;
  logic                              scan_en;
  logic [3:0]                        scan_in;
  logic [3:0]                        scan_out;

  crt_order dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ctrl_gate_enable (ctrl_gate_enable),
    .arr_valid        (arr_valid),
    .arr_port         (arr_port),
    .arr_seq          (arr_seq),
    .arr_entry        (arr_entry),
    .arr_merged       (arr_merged),
    .arr_ready        (arr_ready),
    .rdy_valid        (rdy_valid),
    .rdy_entry        (rdy_entry),
    .revoke           (revoke),
    .prm_valid        (prm_valid),
    .prm_slice        (prm_slice),
    .prm_entry        (prm_entry),
    .wr_pointer       (wr_pointer),
    .busy             (busy),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Run settings
  string test_name;
  int    seed;
  real   period_ns;
  int    cycle;
  int    errors;
  bit    in_reset;
  int    reset_fall_cycle;
  int    reset_rise_cycle;

  // Reference model of the queues, one epoch between resets
  int slot_slice  [PORTS][SLOTS];
  int slot_entry  [PORTS][SLOTS];
  bit slot_merged [PORTS][SLOTS];
  int slot_report [PORTS][SLOTS];
  int slot_permit [PORTS][SLOTS];
  int slot_pass   [PORTS][SLOTS];
  int created       [PORTS];
  int next_permit   [PORTS];
  int pointer_abs   [PORTS];
  int last_permit_cycle [PORTS];
  int last_permit_abs   [PORTS];
  int passable_since    [PORTS];

  // Entries of the four slices
  bit entry_busy        [SLICES][ENTRIES];
  int entry_port        [SLICES][ENTRIES];
  int entry_owner       [SLICES][ENTRIES];
  int entry_newest      [SLICES][ENTRIES];
  bit entry_ready       [SLICES][ENTRIES];
  int entry_ready_cycle [SLICES][ENTRIES];
  bit entry_permitted   [SLICES][ENTRIES];
  int entry_free_at     [SLICES][ENTRIES];
  int entry_unreported  [SLICES][ENTRIES];

  // Scheduled inputs
  typedef struct {
    int port;
    int abs;
    int due;
    bit ready;
  } arrival_t;
  typedef struct {
    int entry;
    int due;
    int port;
    int owner;
  } timed_entry_t;
  arrival_t     arrival_queue [SLICES][$];
  timed_entry_t ready_queue   [SLICES][$];
  timed_entry_t revoke_queue  [SLICES][$];

  // Generator settings
  bit generate_on;
  int create_percent;
  int merge_percent;
  int arr_ready_percent;
  int revoke_percent;
  int arrival_delay_max;
  int merged_delay_max;
  int ready_delay_max;
  bit full_rate_mode;
  bit auto_ready;
  int active_ports;
  int stale_entry [SLICES];
  bit early_ready [SLICES][ENTRIES];

  // Event counts
  int count_permits;
  int count_merged_passed;
  int count_merged_after_permit;
  int count_revokes;
  int count_revoke_in_flight;
  int count_stale_checked;
  int count_early_ready;
  int count_wraps;
  int max_latency;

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

  function automatic bit contains(input int list[$], input int value);
    foreach (list[i]) begin
      if (list[i] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Schedule a ready report or a revoke for an entry's present slot
  function automatic timed_entry_t timed(input int k, input int e, input int due);
    return '{entry: e, due: due, port: entry_port[k][e], owner: entry_owner[k][e]};
  endfunction

  function automatic bit still_owner(input int k, input timed_entry_t t);
    return entry_busy[k][t.entry] && !entry_permitted[k][t.entry] && !entry_ready[k][t.entry] &&
           entry_port[k][t.entry] == t.port &&
           entry_owner[k][t.entry] == t.owner && slot_report[t.port][t.owner] >= 0;
  endfunction

  // Clear the reference model for a new epoch
  task automatic clear_model();
    for (int p = 0; p < PORTS; p++) begin
      created[p] = 0;
      next_permit[p] = 0;
      pointer_abs[p] = 0;
      last_permit_cycle[p] = -1;
      last_permit_abs[p] = -1;
      passable_since[p] = -1;
      for (int s = 0; s < SLOTS; s++) begin
        slot_slice[p][s] = 0;
        slot_entry[p][s] = 0;
        slot_merged[p][s] = 1'b0;
        slot_report[p][s] = -1;
        slot_permit[p][s] = -1;
        slot_pass[p][s] = -1;
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      arrival_queue[k].delete();
      ready_queue[k].delete();
      revoke_queue[k].delete();
      for (int e = 0; e < ENTRIES; e++) begin
        entry_busy[k][e] = 1'b0;
        entry_port[k][e] = 0;
        entry_owner[k][e] = -1;
        entry_newest[k][e] = -1;
        entry_ready[k][e] = 1'b0;
        entry_ready_cycle[k][e] = -1;
        entry_permitted[k][e] = 1'b0;
        entry_free_at[k][e] = -1;
        entry_unreported[k][e] = 0;
        early_ready[k][e] = 1'b0;
      end
    end
  endtask

  // Remember an entry of each slice whose ready bit is set
  task automatic note_stale_entries();
    for (int k = 0; k < SLICES; k++) begin
      stale_entry[k] = -1;
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_ready[k][e] && stale_entry[k] < 0) begin
          stale_entry[k] = e;
        end
      end
    end
  endtask

  // Create the next slot of a port
  function automatic bit create_slot(input int p, input int slice_pick, input bit merge,
                                     input bit ready_at_arrival, input int delay, input int want_entry = -1);
    int abs;
    int k;
    int e;
    int free_list[$];
    abs = created[p];
    if (abs >= SLOTS - 1 || abs - pointer_abs[p] >= OUTSTANDING) begin
      return 1'b0;
    end

    // Merge into the preceding slot's entry when it is still open
    if (merge && abs > 0) begin
      k = slot_slice[p][abs-1];
      e = slot_entry[p][abs-1];
      if (entry_busy[k][e] && entry_newest[k][e] == abs - 1 && entry_port[k][e] == p &&
          !entry_permitted[k][e]) begin
        slot_slice[p][abs] = k;
        slot_entry[p][abs] = e;
        slot_merged[p][abs] = 1'b1;
        entry_newest[k][e] = abs;
        entry_unreported[k][e]++;
        arrival_queue[k].push_back('{port: p, abs: abs, due: cycle + 1 + delay, ready: 1'b0});
        created[p]++;
        return 1'b1;
      end
    end

    // Take a free entry of the chosen slice
    k = slice_pick;
    for (int i = 0; i < ENTRIES; i++) begin
      if (!entry_busy[k][i]) begin
        free_list.push_back(i);
      end
    end
    if (free_list.size() == 0) begin
      return 1'b0;
    end
    e = free_list[$urandom_range(free_list.size() - 1)];
    if (full_rate_mode) begin
      e = free_list[0];
    end
    if (want_entry >= 0 && !entry_busy[k][want_entry]) begin
      e = want_entry;
    end
    if (entry_owner[k][e] >= 0 && !ready_at_arrival) begin
      count_stale_checked++;
    end
    entry_busy[k][e] = 1'b1;
    entry_port[k][e] = p;
    entry_owner[k][e] = abs;
    entry_newest[k][e] = abs;
    entry_permitted[k][e] = 1'b0;
    entry_free_at[k][e] = -1;
    entry_unreported[k][e] = 1;
    slot_slice[p][abs] = k;
    slot_entry[p][abs] = e;
    slot_merged[p][abs] = 1'b0;
    arrival_queue[k].push_back('{port: p, abs: abs, due: cycle + 1 + delay, ready: ready_at_arrival});
    created[p]++;
    return 1'b1;
  endfunction

  // Check the permit lanes against the model
  task automatic check_permits();
    for (int p = 0; p < PORTS; p++) begin
      int s;
      int k;
      int e;
      if (!prm_valid[p]) begin
        continue;
      end
      k = int'(prm_slice[2*p +: 2]);
      e = int'(prm_entry[TAG_BITS*p +: TAG_BITS]);
      s = next_permit[p];
      while (s < created[p] && slot_merged[p][s]) begin
        if (slot_report[p][s] < 0) begin
          fail($sformatf("port %0d permit (slice %0d entry %0d) passes merged slot %0d that has not arrived",
                         p, k, e, s));
        end
        s++;
      end
      if (s >= created[p] || slot_report[p][s] < 0) begin
        fail($sformatf("port %0d permit (slice %0d entry %0d) for slot %0d that has not arrived", p, k, e, s));
        continue;
      end
      if (k != slot_slice[p][s] || e != slot_entry[p][s]) begin
        fail($sformatf("port %0d permit names slice %0d entry %0d, expected slot %0d at slice %0d entry %0d",
                       p, k, e, s, slot_slice[p][s], slot_entry[p][s]));
      end else if (!entry_ready[k][e] || entry_ready_cycle[k][e] < slot_report[p][s] && !early_ready[k][e]) begin
        fail($sformatf("port %0d permit for slot %0d (slice %0d entry %0d) while the entry is not ready",
                       p, s, k, e));
      end
      if (last_permit_abs[p] >= 0 && cycle - last_permit_cycle[p] < s - last_permit_abs[p]) begin
        fail($sformatf("port %0d passed more than one slot a cycle before slot %0d", p, s));
      end
      if (passable_since[p] >= 0 && pointer_abs[p] == s && cycle - passable_since[p] > max_latency) begin
        max_latency = cycle - passable_since[p];
      end
      slot_permit[p][s] = cycle;
      next_permit[p] = s + 1;
      last_permit_cycle[p] = cycle;
      last_permit_abs[p] = s;
      count_permits++;
      entry_ready[k][e] = 1'b0;
      entry_permitted[k][e] = 1'b1;
      early_ready[k][e] = 1'b0;
    end
  endtask

  // Check that each permit lane holds its fields while its valid is low
  logic [2*PORTS-1:0]        last_prm_slice;
  logic [TAG_BITS*PORTS-1:0] last_prm_entry;
  bit                        prm_fields_known;
  int                        held_field_checks;

  task automatic check_held_fields();
    if (in_reset || cycle <= reset_rise_cycle + 1) begin
      prm_fields_known = 1'b0;
    end else if (prm_fields_known) begin
      for (int p = 0; p < PORTS; p++) begin
        if (!prm_valid[p]) begin
          held_field_checks++;
          if (prm_slice[2*p +: 2] !== last_prm_slice[2*p +: 2] ||
              prm_entry[TAG_BITS*p +: TAG_BITS] !== last_prm_entry[TAG_BITS*p +: TAG_BITS]) begin
            fail($sformatf("port %0d permit fields change while prm_valid is low", p));
          end
        end
      end
    end else begin
      prm_fields_known = 1'b1;
    end
    last_prm_slice = prm_slice;
    last_prm_entry = prm_entry;
  endtask

  // Check the write pointers against the model
  task automatic check_pointers();
    for (int p = 0; p < PORTS; p++) begin
      int seen;
      int now;
      int s;
      seen = int'(wr_pointer[SEQ_BITS*p +: SEQ_BITS]);
      now = pointer_abs[p] % 128;
      s = pointer_abs[p];
      if (seen != now) begin
        if (seen != (now + 1) % 128) begin
          fail($sformatf("port %0d write pointer %0d, expected %0d or %0d", p, seen, now, (now + 1) % 128));
          pointer_abs[p] = pointer_abs[p] - now + seen;
          continue;
        end
        if (s >= created[p] || slot_report[p][s] < 0) begin
          fail($sformatf("port %0d write pointer passes slot %0d that has not arrived", p, s));
        end else if (slot_merged[p][s]) begin
          count_merged_passed++;
        end else if (slot_permit[p][s] >= 0 && slot_permit[p][s] < cycle - 2) begin
          fail($sformatf("port %0d write pointer passes slot %0d %0d cycles after its permit",
                         p, s, cycle - slot_permit[p][s]));
        end
        slot_pass[p][s] = cycle;
        pointer_abs[p]++;
        if (pointer_abs[p] % 128 == 0) begin
          count_wraps++;
        end
        passable_since[p] = -1;
      end

      // Lagging pointer and missing permit
      s = pointer_abs[p];
      if (s < created[p] && !slot_merged[p][s] && slot_permit[p][s] >= 0 && cycle > slot_permit[p][s] + 2) begin
        fail($sformatf("port %0d write pointer still %0d after the permit of that slot", p, s % 128));
        pointer_abs[p]++;
      end
      s = next_permit[p];
      while (s < created[p] && slot_merged[p][s]) begin
        s++;
      end
      if (s < created[p] && slot_pass[p][s] >= 0 && slot_permit[p][s] < 0 && cycle > slot_pass[p][s] + 1) begin
        fail($sformatf("port %0d slot %0d passed without its permit", p, s));
        slot_permit[p][s] = cycle;
        next_permit[p] = s + 1;
      end
    end
  endtask

  // Require progress once the head can be passed
  task automatic check_liveness();
    for (int p = 0; p < PORTS; p++) begin
      int s;
      bit passable;
      s = pointer_abs[p];
      passable = 1'b0;
      if (s < created[p] && slot_report[p][s] >= 0) begin
        if (slot_merged[p][s]) begin
          passable = 1'b1;
        end else if (slot_permit[p][s] < 0) begin
          passable = entry_ready[slot_slice[p][s]][slot_entry[p][s]] &&
                     entry_ready_cycle[slot_slice[p][s]][slot_entry[p][s]] >= slot_report[p][s];
        end
      end
      if (!passable) begin
        passable_since[p] = -1;
      end else if (passable_since[p] < 0) begin
        passable_since[p] = cycle + 1;
      end else if (cycle - passable_since[p] > LIVENESS) begin
        fail($sformatf("port %0d slot %0d can be passed since cycle %0d and is not", p, s, passable_since[p]));
        passable_since[p] = cycle + 1;
      end
    end
  endtask

  // Record the inputs of this cycle in the model
  task automatic apply_inputs();
    for (int k = 0; k < SLICES; k++) begin
      if (arr_valid[k]) begin
        int p;
        int abs;
        int e;
        p = int'(arr_port[2*k +: 2]);
        e = int'(arr_entry[TAG_BITS*k +: TAG_BITS]);
        abs = pointer_abs[p] - (pointer_abs[p] % 128) + int'(arr_seq[SEQ_BITS*k +: SEQ_BITS]);
        if (abs < pointer_abs[p]) begin
          abs += 128;
        end
        slot_report[p][abs] = cycle;
        entry_unreported[k][e]--;
        if (arr_merged[k]) begin
          if (slot_permit[p][entry_owner[k][e]] >= 0) begin
            count_merged_after_permit++;
          end
        end else if (arr_ready[k]) begin
          entry_ready[k][e] = 1'b1;
          entry_ready_cycle[k][e] = cycle;
        end else if (!early_ready[k][e]) begin
          entry_ready[k][e] = 1'b0;
          entry_ready_cycle[k][e] = -1;
        end
      end
      if (rdy_valid[k]) begin
        int e;
        e = int'(rdy_entry[TAG_BITS*k +: TAG_BITS]);
        entry_ready[k][e] = 1'b1;
        entry_ready_cycle[k][e] = cycle;
      end

      // A revoke wins over a ready report of the same cycle
      for (int e = 0; e < ENTRIES; e++) begin
        if (revoke[ENTRIES*k + e]) begin
          if (entry_ready[k][e]) begin
            count_revokes++;
          end
          if (rdy_valid[k] && int'(rdy_entry[TAG_BITS*k +: TAG_BITS]) == e) begin
            count_revoke_in_flight++;
          end
          entry_ready[k][e] = 1'b0;
        end
      end
    end
  endtask

  // Free entries whose writeback would be done
  task automatic free_entries();
    for (int k = 0; k < SLICES; k++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_busy[k][e] && entry_permitted[k][e]) begin
          if (entry_free_at[k][e] < 0) begin
            entry_free_at[k][e] = cycle + random_range(2, 6);
          end else if (cycle >= entry_free_at[k][e] && entry_unreported[k][e] == 0) begin
            entry_busy[k][e] = 1'b0;
            entry_ready[k][e] = 1'b0;
          end
        end
      end
    end
  endtask

  // Create slots at random
  task automatic generate_slots();
    if (!generate_on) begin
      return;
    end
    for (int p = 0; p < active_ports; p++) begin
      int k;
      bit merge;
      if (full_rate_mode) begin
        void'(create_slot(p, (p + created[p]) % SLICES, 1'b0, 1'b1, 0));
        continue;
      end
      if (!chance(create_percent)) begin
        continue;
      end
      k = int'($urandom_range(SLICES - 1));
      merge = chance(merge_percent);
      void'(create_slot(p, k, merge, chance(arr_ready_percent),
                        merge ? random_range(0, merged_delay_max) : random_range(0, arrival_delay_max)));
    end
  endtask

  // Pick this cycle's reports and revokes and drive them
  task automatic drive_inputs();
    logic [SLICES-1:0]                 next_arr_valid;
    logic [2*SLICES-1:0]               next_arr_port;
    logic [SEQ_BITS*SLICES-1:0]        next_arr_seq;
    logic [TAG_BITS*SLICES-1:0]        next_arr_entry;
    logic [SLICES-1:0]                 next_arr_merged;
    logic [SLICES-1:0]                 next_arr_ready;
    logic [SLICES-1:0]                 next_rdy_valid;
    logic [TAG_BITS*SLICES-1:0]        next_rdy_entry;
    logic [TRACKER_ENTRIES*SLICES-1:0] next_revoke;
    int next_cycle;
    bit port_reported [PORTS];
    next_cycle = cycle + 1;
    next_arr_valid = '0;
    next_arr_port = '0;
    next_arr_seq = '0;
    next_arr_entry = '0;
    next_arr_merged = '0;
    next_arr_ready = '0;
    next_rdy_valid = '0;
    next_rdy_entry = '0;
    next_revoke = '0;
    for (int p = 0; p < PORTS; p++) begin
      port_reported[p] = 1'b0;
    end
    for (int k = 0; k < SLICES; k++) begin
      bit blocked [PORTS];
      int busy_entry;
      int pick;
      int touched [$];
      for (int p = 0; p < PORTS; p++) begin
        blocked[p] = 1'b0;
      end

      // Report the first due arrival of a port with nothing older waiting, one a port a cycle
      pick = -1;
      foreach (arrival_queue[k][i]) begin
        if (!blocked[arrival_queue[k][i].port] && !port_reported[arrival_queue[k][i].port] &&
            arrival_queue[k][i].due <= next_cycle) begin
          pick = i;
          break;
        end
        blocked[arrival_queue[k][i].port] = 1'b1;
      end
      if (pick >= 0) begin
        arrival_t a;
        int e;
        a = arrival_queue[k][pick];
        arrival_queue[k].delete(pick);
        port_reported[a.port] = 1'b1;
        e = slot_entry[a.port][a.abs];
        next_arr_valid[k] = 1'b1;
        next_arr_port[2*k +: 2] = 2'(a.port);
        next_arr_seq[SEQ_BITS*k +: SEQ_BITS] = SEQ_BITS'(a.abs % 128);
        next_arr_entry[TAG_BITS*k +: TAG_BITS] = TAG_BITS'(e);
        next_arr_merged[k] = slot_merged[a.port][a.abs];
        next_arr_ready[k] = a.ready && !slot_merged[a.port][a.abs];
        touched.push_back(e);
        if (!slot_merged[a.port][a.abs] && !a.ready && auto_ready) begin
          ready_queue[k].push_back('{entry: e, due: next_cycle + random_range(1, ready_delay_max + 1),
                                     port: a.port, owner: a.abs});
        end
      end

      // Report the first due ready of a present slot
      pick = -1;
      foreach (ready_queue[k][i]) begin
        if (ready_queue[k][i].due <= next_cycle && !contains(touched, ready_queue[k][i].entry)) begin
          if (still_owner(k, ready_queue[k][i])) begin
            pick = i;
            break;
          end
          ready_queue[k][i].due = -1000;
        end
      end
      if (pick >= 0) begin
        next_rdy_valid[k] = 1'b1;
        next_rdy_entry[TAG_BITS*k +: TAG_BITS] = TAG_BITS'(ready_queue[k][pick].entry);
        touched.push_back(ready_queue[k][pick].entry);
        ready_queue[k].delete(pick);
      end
      begin
        timed_entry_t kept [$];
        foreach (ready_queue[k][i]) begin
          if (ready_queue[k][i].due != -1000) begin
            kept.push_back(ready_queue[k][i]);
          end
        end
        ready_queue[k] = kept;
      end

      // Revoke scheduled entries and some at random
      foreach (revoke_queue[k][i]) begin
        if (revoke_queue[k][i].due <= next_cycle) begin
          if (entry_busy[k][revoke_queue[k][i].entry] && entry_port[k][revoke_queue[k][i].entry] == revoke_queue[k][i].port &&
              entry_owner[k][revoke_queue[k][i].entry] == revoke_queue[k][i].owner) begin
            next_revoke[ENTRIES*k + revoke_queue[k][i].entry] = 1'b1;
          end
          revoke_queue[k][i].due = -1000;
        end
      end
      begin
        timed_entry_t kept [$];
        foreach (revoke_queue[k][i]) begin
          if (revoke_queue[k][i].due != -1000) begin
            kept.push_back(revoke_queue[k][i]);
          end
        end
        revoke_queue[k] = kept;
      end
      if (generate_on && chance(revoke_percent)) begin
        int eligible [$];
        for (int e = 0; e < ENTRIES; e++) begin
          if (entry_busy[k][e] && !entry_permitted[k][e] && !contains(touched, e) && entry_unreported[k][e] == 0) begin
            eligible.push_back(e);
          end
        end
        if (eligible.size() > 0) begin
          busy_entry = eligible[$urandom_range(eligible.size() - 1)];
          next_revoke[ENTRIES*k + busy_entry] = 1'b1;
          ready_queue[k].push_back(timed(k, busy_entry, next_cycle + random_range(1, 8)));
        end
      end
    end
    // Drive junk in the fields of idle lanes, which the partition must ignore
    for (int k = 0; k < SLICES; k++) begin
      if (!next_arr_valid[k]) begin
        next_arr_port[2*k +: 2] = 2'($urandom_range(3));
        next_arr_seq[SEQ_BITS*k +: SEQ_BITS] = SEQ_BITS'($urandom_range(127));
        next_arr_entry[TAG_BITS*k +: TAG_BITS] = TAG_BITS'($urandom_range(63));
        next_arr_merged[k] = 1'($urandom_range(1));
        next_arr_ready[k] = 1'($urandom_range(1));
      end
      if (!next_rdy_valid[k]) begin
        next_rdy_entry[TAG_BITS*k +: TAG_BITS] = TAG_BITS'($urandom_range(63));
      end
    end
    arr_valid <= next_arr_valid;
    arr_port <= next_arr_port;
    arr_seq <= next_arr_seq;
    arr_entry <= next_arr_entry;
    arr_merged <= next_arr_merged;
    arr_ready <= next_arr_ready;
    rdy_valid <= next_rdy_valid;
    rdy_entry <= next_rdy_entry;
    revoke <= next_revoke;
  endtask

  // Hold every input idle
  task automatic drive_idle();
    arr_valid <= '0;
    arr_port <= 8'($urandom());
    arr_seq <= 28'($urandom());
    arr_entry <= 24'($urandom());
    arr_merged <= 4'($urandom());
    arr_ready <= 4'($urandom());
    rdy_valid <= '0;
    rdy_entry <= 24'($urandom());
    revoke <= '0;
  endtask

  // Set every input idle at time zero
  task automatic clear_inputs();
    arr_valid = '0;
    arr_port = '0;
    arr_seq = '0;
    arr_entry = '0;
    arr_merged = '0;
    arr_ready = '0;
    rdy_valid = '0;
    rdy_entry = '0;
    revoke = '0;
  endtask

  // Print the ports of each cycle
  bit trace;
  always @(posedge clk) begin
    if (trace) begin
      for (int k = 0; k < SLICES; k++) begin
        if (arr_valid[k]) begin
          $display("%0d: arrival slice %0d port %0d seq %0d entry %0d merged %0b ready %0b", cycle, k,
                   arr_port[2*k +: 2], arr_seq[SEQ_BITS*k +: SEQ_BITS], arr_entry[TAG_BITS*k +: TAG_BITS],
                   arr_merged[k], arr_ready[k]);
        end
        if (rdy_valid[k]) begin
          $display("%0d: ready slice %0d entry %0d", cycle, k, rdy_entry[TAG_BITS*k +: TAG_BITS]);
        end
        if (revoke[ENTRIES*k +: ENTRIES] != '0) begin
          $display("%0d: revoke slice %0d mask %h", cycle, k, revoke[ENTRIES*k +: ENTRIES]);
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if (prm_valid[p]) begin
          $display("%0d: permit port %0d slice %0d entry %0d", cycle, p, prm_slice[2*p +: 2],
                   prm_entry[TAG_BITS*p +: TAG_BITS]);
        end
      end
      $display("%0d: pointers %h busy %0b", cycle, wr_pointer, busy);
    end
  end

  // Cycle process
  always @(posedge clk) begin
    check_held_fields();
    if (in_reset) begin
      if (cycle >= reset_fall_cycle + 3 && prm_valid != '0) begin
        fail("permit launched during reset");
      end
      drive_idle();
    end else begin
      if (cycle <= reset_rise_cycle + 1) begin
        if (cycle == reset_rise_cycle + 1 && wr_pointer != '0) begin
          fail("write pointers are not zero after reset");
        end
        if (prm_valid != '0) begin
          fail("permit launched right after reset");
        end
      end else begin
        check_permits();
        check_pointers();
        check_liveness();
      end
      apply_inputs();
      free_entries();
      generate_slots();
      drive_inputs();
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

  // Wait a number of cycles
  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  // Apply a core reset of the given length
  task automatic apply_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    in_reset = 1'b1;
    reset_fall_cycle = cycle;
    wait_cycles(length);
    note_stale_entries();
    clear_model();
    rst_n = 1'b1;
    in_reset = 1'b0;
    reset_rise_cycle = cycle;
  endtask

  // Wait until every created slot is passed
  task automatic drain(input int limit);
    int start;
    bit done;
    start = cycle;
    generate_on = 1'b0;
    done = 1'b0;
    while (!done && cycle - start < limit) begin
      wait_cycles(1);
      done = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        if (pointer_abs[p] < created[p]) begin
          done = 1'b0;
        end
      end
    end
    wait_cycles(3);
    if (!done) begin
      for (int p = 0; p < PORTS; p++) begin
        fail($sformatf("port %0d drain stuck: created %0d, pointer %0d, next permit %0d", p, created[p],
                       pointer_abs[p], next_permit[p]));
      end
    end
  endtask

  // Check that the partition goes idle
  task automatic check_idle();
    wait_cycles(20);
    if (busy) begin
      fail("busy stays high with every slot passed");
    end
    if (prm_valid != '0) begin
      fail("permit while idle");
    end
  endtask

  // Set the generator for random traffic
  task automatic set_random_traffic();
    generate_on = 1'b1;
    full_rate_mode = 1'b0;
    active_ports = PORTS;
    create_percent = 60;
    merge_percent = 25;
    arr_ready_percent = 30;
    revoke_percent = 8;
    arrival_delay_max = 6;
    merged_delay_max = 12;
    ready_delay_max = 10;
  endtask

  // Random traffic past several sequence wraps
  task automatic test_random(input int length);
    set_random_traffic();
    wait_cycles(length);
    drain(2000);
    check_idle();
    if (count_merged_passed == 0 || count_merged_after_permit == 0 || count_revokes == 0 || count_wraps < 8 ||
        count_stale_checked == 0) begin
      fail($sformatf("vacuous run: merged passed %0d, merged after permit %0d, revokes %0d, wraps %0d, reused entries %0d",
                     count_merged_passed, count_merged_after_permit, count_revokes, count_wraps, count_stale_checked));
    end
  endtask

  // One permit a port a cycle with arrivals at full rate
  task automatic test_full_rate();
    int length;
    length = 100;
    generate_on = 1'b1;
    full_rate_mode = 1'b1;
    active_ports = PORTS;
    revoke_percent = 0;
    while (created[0] < length) begin
      wait_cycles(1);
    end
    generate_on = 1'b0;
    drain(500);
    for (int p = 0; p < PORTS; p++) begin
      int span;
      span = slot_permit[p][length-1] - slot_permit[p][0];
      $display("port %0d: %0d permits in %0d cycles", p, length, span + 1);
      if (span != length - 1) begin
        fail($sformatf("port %0d took %0d cycles for %0d permits", p, span + 1, length));
      end
      if (slot_permit[p][0] - slot_report[p][0] > LIVENESS) begin
        fail($sformatf("port %0d first permit %0d cycles after its arrival", p, slot_permit[p][0] - slot_report[p][0]));
      end
    end
    full_rate_mode = 1'b0;
    check_idle();
  endtask

  // Ready and revoke at every offset around a permit
  task automatic test_offsets();
    int stopped;
    int launched;
    generate_on = 1'b0;
    auto_ready = 1'b0;
    stopped = 0;
    launched = 0;
    for (int offset = -3; offset <= 7; offset++) begin
      int base;
      int ready_cycle;
      int s [PORTS];
      for (int p = 0; p < PORTS; p++) begin
        s[p] = created[p];
        void'(create_slot(p, (p + 1) % SLICES, 1'b0, 1'b0, 0));
      end
      base = cycle;

      // Arrive now, then ready at base+6 and revoke at base+6+offset
      ready_cycle = base + 6;
      for (int p = 0; p < PORTS; p++) begin
        int k;
        k = (p + 1) % SLICES;
        ready_queue[k].push_back(timed(k, slot_entry[p][s[p]], ready_cycle));
        revoke_queue[k].push_back(timed(k, slot_entry[p][s[p]], ready_cycle + offset));
        ready_queue[k].push_back(timed(k, slot_entry[p][s[p]], ready_cycle + (offset > 0 ? offset : 0) + 5));
      end
      drain(60);
      for (int p = 0; p < PORTS; p++) begin
        int at;
        at = slot_permit[p][s[p]] - ready_cycle;
        if (p == 0) begin
          $display("revoke at ready %0d: permit at ready %0d", offset, at);
        end
        if (offset >= 0 && slot_permit[p][s[p]] > ready_cycle + offset) begin
          stopped++;
        end
        if (offset > 0 && slot_permit[p][s[p]] <= ready_cycle + offset) begin
          launched++;
        end
      end
      wait_cycles(8);
    end
    if (count_revoke_in_flight == 0) begin
      fail("no ready report met a revoke in the same cycle");
    end
    if (stopped == 0 || launched == 0) begin
      fail($sformatf("offsets did not both stop and pass a permit: stopped %0d, launched %0d", stopped, launched));
    end

    // Revoke a stream of ready slots after its first permit
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 8; i++) begin
        void'(create_slot(p, (p + i) % SLICES, 1'b0, 1'b1, 0));
      end
    end
    wait_cycles(1);
    while (prm_valid == '0) begin
      wait_cycles(1);
    end
    for (int k = 0; k < SLICES; k++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_busy[k][e] && !entry_permitted[k][e]) begin
          revoke_queue[k].push_back(timed(k, e, cycle + 1));
          ready_queue[k].push_back(timed(k, e, cycle + 12 + e % 3));
        end
      end
    end
    drain(200);
    check_idle();

    // Reuse an entry right after its permit and hold the new slot's ready report back
    for (int k = 0; k < SLICES; k++) begin
      int p;
      int first;
      int second;
      int ready_at;
      p = k;
      first = created[p];
      void'(create_slot(p, k, 1'b0, 1'b1, 0, 3));
      drain(40);
      wait_cycles(8);
      second = created[p];
      void'(create_slot(p, k, 1'b0, 1'b0, 0, 3));
      if (slot_entry[p][second] != 3 || slot_entry[p][first] != 3) begin
        fail("the second slot did not reuse entry 3");
      end
      wait_cycles(2);
      ready_at = cycle + 20;
      ready_queue[k].push_back(timed(k, 3, ready_at));
      drain(60);
      if (slot_permit[p][second] >= 0 && slot_permit[p][second] < ready_at) begin
        fail($sformatf("slice %0d reused entry 3 permitted in cycle %0d before its ready report in cycle %0d", k,
                       slot_permit[p][second], ready_at));
      end
    end

    // Ready reports that reach an idle partition before their slot arrives
    for (int k = 0; k < SLICES; k++) begin
      int p;
      int abs;
      int e;
      p = (k + 1) % PORTS;
      e = 5 + k;
      wait_cycles(10);
      if (busy) begin
        fail("busy high before a ready report to an idle partition");
      end
      early_ready[k][e] = 1'b1;
      @(negedge clk);
      rdy_valid[k] = 1'b1;
      rdy_entry[TAG_BITS*k +: TAG_BITS] = TAG_BITS'(e);
      @(posedge clk);
      #(period_ns * 0.1 * 1ns);
      rdy_valid[k] = 1'b0;
      wait_cycles(12);
      abs = created[p];
      void'(create_slot(p, k, 1'b0, 1'b0, 0, e));
      drain(40);
      if (slot_permit[p][abs] < 0 || slot_permit[p][abs] - slot_report[p][abs] > 3) begin
        fail($sformatf("slice %0d entry %0d ready before its arrival was not permitted within 3 cycles of the arrival", k, e));
      end
      count_early_ready++;
    end
    check_idle();
  endtask

  // Merged slots with reports before and after the target's permit
  task automatic test_merge();
    int target;
    generate_on = 1'b0;

    // Chain of three merged slots reported with the target
    target = created[0];
    void'(create_slot(0, 1, 1'b0, 1'b0, 0));
    void'(create_slot(0, 1, 1'b1, 1'b0, 0));
    void'(create_slot(0, 1, 1'b1, 1'b0, 0));
    void'(create_slot(0, 1, 1'b1, 1'b0, 0));
    void'(create_slot(0, 2, 1'b0, 1'b1, 0));
    drain(100);
    if (slot_permit[0][target+4] - slot_permit[0][target] < 4) begin
      fail("slot after three merged slots permitted too early");
    end

    // Merged report after the target's permit
    for (int round = 0; round < 6; round++) begin
      target = created[0];
      void'(create_slot(0, 0, 1'b0, 1'b1, 0));
      void'(create_slot(0, 0, 1'b1, 1'b0, 200));
      void'(create_slot(0, 3, 1'b0, 1'b1, 0));
      while (slot_permit[0][target] < 0) begin
        wait_cycles(1);
      end
      wait_cycles(round);
      foreach (arrival_queue[0][i]) begin
        if (arrival_queue[0][i].abs == target + 1) begin
          arrival_queue[0][i].due = cycle + 1;
        end
      end
      drain(100);
      if (slot_permit[0][target+2] <= slot_report[0][target+1]) begin
        fail("slot after a late merged slot permitted before the merged report");
      end
    end

    // More than forty merges in a row
    target = created[1];
    void'(create_slot(1, 2, 1'b0, 1'b0, 0));
    for (int i = 0; i < 45; i++) begin
      void'(create_slot(1, 2, 1'b1, 1'b0, 0));
      wait_cycles(1);
    end
    void'(create_slot(1, 3, 1'b0, 1'b1, 0));
    drain(300);
    if (count_merged_after_permit == 0 || count_merged_passed < 48) begin
      fail($sformatf("vacuous merge run: merged passed %0d, after permit %0d", count_merged_passed,
                     count_merged_after_permit));
    end

    // Random traffic rich in merges
    set_random_traffic();
    merge_percent = 60;
    merged_delay_max = 20;
    wait_cycles(1500);
    drain(2000);
    check_idle();
  endtask

  // Reset in mid-traffic and after idle, then traffic from the first cycle
  task automatic test_reset();
    set_random_traffic();
    wait_cycles(random_range(300, 700));
    $display("reset in mid-traffic at cycle %0d", cycle);
    apply_reset(random_range(16, 24));

    // Stale ready bits from before the reset must be gone
    generate_on = 1'b0;
    auto_ready = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      void'(create_slot(p, p, 1'b0, 1'b0, -1, stale_entry[p]));
      $display("port %0d first slot after reset at slice %0d entry %0d, ready before the reset: %0b", p, p,
               slot_entry[p][0], stale_entry[p] >= 0);
    end
    wait_cycles(12);
    if (next_permit[0] != 0 || next_permit[1] != 0 || next_permit[2] != 0 || next_permit[3] != 0) begin
      fail("permit after reset without a ready report");
    end
    for (int p = 0; p < PORTS; p++) begin
      ready_queue[p].push_back(timed(p, slot_entry[p][0], cycle + 1));
    end
    auto_ready = 1'b1;
    set_random_traffic();
    wait_cycles(600);
    drain(2000);
    check_idle();

    // Reset after idle with the root gate free to close
    ctrl_gate_enable = 1'b1;
    wait_cycles(30);
    $display("reset after idle at cycle %0d, busy %0b", cycle, busy);
    apply_reset(16);
    for (int p = 0; p < PORTS; p++) begin
      void'(create_slot(p, (p + 2) % SLICES, 1'b0, 1'b1, -1));
    end
    set_random_traffic();
    wait_cycles(400);
    drain(2000);
    check_idle();
  endtask

  // Test program
  initial begin
    errors = 0;
    cycle = 0;
    seed = 1;
    test_name = "random";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    ctrl_gate_enable = 1'b1;
    if ($test$plusargs("gate_open")) begin
      ctrl_gate_enable = 1'b0;
    end
    scan_en = 1'b0;
    scan_in = '0;
    generate_on = 1'b0;
    full_rate_mode = 1'b0;
    auto_ready = 1'b1;
    active_ports = PORTS;
    create_percent = 0;
    merge_percent = 0;
    arr_ready_percent = 0;
    revoke_percent = 0;
    arrival_delay_max = 0;
    merged_delay_max = 0;
    ready_delay_max = 0;
    count_permits = 0;
    count_merged_passed = 0;
    count_merged_after_permit = 0;
    count_revokes = 0;
    count_revoke_in_flight = 0;
    count_stale_checked = 0;
    count_early_ready = 0;
    held_field_checks = 0;
    prm_fields_known = 1'b0;
    count_wraps = 0;
    max_latency = 0;
    in_reset = 1'b1;
    reset_fall_cycle = 0;
    reset_rise_cycle = 0;
    rst_n = 1'b0;
    clear_inputs();
    clear_model();
    $display("test %s seed %0d period %.3f ns gate_enable %0b", test_name, seed, period_ns, ctrl_gate_enable);

    // Power-up reset
    wait_cycles(20);
    rst_n = 1'b1;
    in_reset = 1'b0;
    reset_rise_cycle = cycle;
    wait_cycles(2);

    case (test_name)
      "random":    test_random(12000);
      "full_rate": test_full_rate();
      "offsets":   test_offsets();
      "merge":     test_merge();
      "reset":     test_reset();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase

    $display("permits %0d, merged passed %0d, merged reported after the target's permit %0d",
             count_permits, count_merged_passed, count_merged_after_permit);
    $display("ready entries revoked %0d, sequence wraps %0d, longest wait for a permit %0d cycles",
             count_revokes, count_wraps, max_latency);
    if (count_permits == 0) begin
      fail("no permit seen");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
