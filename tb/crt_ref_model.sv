// Reference model of the request tracker
package crt_ref_pkg;
  import crt_pkg::*;

  typedef logic [LINE_BITS-1:0] line_t;

  // Accepted write
  class write_record;
    int uid;
    int port;
    int index;
    line_t line;
    logic [BE_BITS-1:0] be;
    logic [DATA_BITS-1:0] data;
    logic [PAYLOAD_BITS-1:0] payload;
    bit seen;
    bit written;
    bit done;
    longint accept_cycle;
    longint done_cycle;
  endclass

  // Accepted read
  class read_record;
    int uid;
    int port;
    int barrier;
    line_t line;
    logic [BE_BITS-1:0] be;
    logic [PAYLOAD_BITS-1:0] payload;
    write_record older[$];
  endclass

  // Payload fields of a request header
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

  // Expand byte enables to a bit mask
  function automatic logic [DATA_BITS-1:0] bit_mask(input logic [BE_BITS-1:0] be);
    logic [DATA_BITS-1:0] mask;
    for (int k = 0; k < BE_BITS; k++) begin
      mask[8*k +: 8] = {8{be[k]}};
    end
    return mask;
  endfunction

  class crt_ref_model;

    // Check results
    int errors;
    longint now_cycle;
    bit merge_enable;

    // Root-port state since the last core reset
    int next_index[PORTS];
    int visible_index[PORTS];
    int accepted[PORTS];
    write_record pending_writes[PORTS][$];
    read_record pending_reads[PORTS][$];

    // Home view of each line
    bit held[line_t];
    int snooped_writebacks[line_t];
    int ownership_requests[line_t];
    bit snoop_open[line_t];

    // Tags awaiting a completion
    bit tag_awaits_grant[SLICES][64];
    line_t tag_line[SLICES][64];
    write_record tag_writeback[SLICES][64][$];

    // Event counts
    int count_writes;
    int count_reads;
    int count_writebacks;
    int count_kind[4];
    int count_merged_writebacks;
    int longest_chain;
    int last_chain_length;
    int last_kind;
    int count_reads_issued;
    int count_ownership_requests;
    int count_grants;
    int count_dones;
    int count_given_up;
    int count_not_held;
    int count_snoop_writebacks;
    int count_observations;
    int count_required_seen;
    int count_cpu_writes;
    int count_same_line_read_waits;
    int longest_snoop_response;
    int chain_of_line[line_t];
    bit response_of_line[line_t];
    int count_requests_while_held;
    int count_clean_not_held;
    int release_tag[line_t];
    int count_release_waits;
    int wb_count_of_line[line_t];
    int written_of_line[line_t];

    function new();
      errors = 0;
      merge_enable = 1;
      longest_snoop_response = 0;
      clear();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 20) begin
        $display("BENCH FAIL cycle %0d: %s", now_cycle, message);
      end
    endfunction

    // Forget everything that a core reset loses
    function void clear();
      for (int p = 0; p < PORTS; p++) begin
        next_index[p] = 0;
        visible_index[p] = -1;
        accepted[p] = 0;
        pending_writes[p].delete();
        pending_reads[p].delete();
      end
      held.delete();
      written_of_line.delete();
      snooped_writebacks.delete();
      ownership_requests.delete();
      snoop_open.delete();
      release_tag.delete();
      for (int s = 0; s < SLICES; s++) begin
        for (int t = 0; t < 64; t++) begin
          tag_awaits_grant[s][t] = 0;
          tag_writeback[s][t].delete();
        end
      end
    endfunction

    // Accept a write at a root port
    function write_record accept_write(int port, int uid, logic [HDR_BITS-1:0] hdr,
                                       logic [DATA_BITS-1:0] data, logic [BE_BITS-1:0] be);
      write_record w = new();
      w.uid = uid;
      w.port = port;
      w.index = next_index[port];
      w.line = hdr[HDR_LINE_LSB +: LINE_BITS];
      w.be = be;
      w.data = data;
      w.payload = payload_of(hdr);
      w.accept_cycle = now_cycle;
      next_index[port]++;
      accepted[port]++;
      pending_writes[port].push_back(w);
      count_writes++;
      return w;
    endfunction

    // Accept a read at a root port
    function void accept_read(int port, int uid, logic [HDR_BITS-1:0] hdr, logic [BE_BITS-1:0] be);
      read_record r = new();
      r.uid = uid;
      r.port = port;
      r.barrier = next_index[port];
      r.line = hdr[HDR_LINE_LSB +: LINE_BITS];
      r.be = be;
      r.payload = payload_of(hdr);
      accepted[port]++;
      count_reads++;

      // Collect the same-line writes that must be done before it issues
      for (int p = 0; p < PORTS; p++) begin
        foreach (pending_writes[p][i]) begin
          write_record w = pending_writes[p][i];
          if (w.line == r.line && (p == port || w.seen)) begin
            r.older.push_back(w);
          end
        end
      end
      foreach (tag_writeback[s, t]) begin
        foreach (tag_writeback[s][t][i]) begin
          write_record w = tag_writeback[s][t][i];
          if (w.line == r.line) begin
            r.older.push_back(w);
          end
        end
      end
      pending_reads[port].push_back(r);
    endfunction

    // Check an ownership request
    function void ownership_request(int slice, int tag, line_t line, int port,
                                    logic [PAYLOAD_BITS-1:0] payload, logic [BE_BITS-1:0] be);
      bit found = 0;
      count_ownership_requests++;
      if (slice_of(line) != slice) begin
        fail($sformatf("slice %0d requested ownership of line %h, which hashes to slice %0d", slice, line, slice_of(line)));
      end
      if (be != '0) begin
        fail($sformatf("slice %0d ownership request for line %h carries byte enables %h", slice, line, be));
      end
      if (tag >= TRACKER_ENTRIES) begin
        fail($sformatf("slice %0d ownership request tag %0d is not an entry", slice, tag));
        return;
      end
      if (tag_awaits_grant[slice][tag] || tag_writeback[slice][tag].size() != 0) begin
        fail($sformatf("slice %0d ownership request reuses tag %0d before its completion", slice, tag));
      end
      if (ownership_requests.exists(line) && ownership_requests[line] > 0) begin
        fail($sformatf("slice %0d sent a second ownership request for line %h", slice, line));
      end
      // A held line is never requested again, and a release must be done first
      if (held.exists(line) && held[line]) begin
        count_requests_while_held++;
        fail($sformatf("slice %0d requested ownership of line %h, which it holds", slice, line));
      end
      if (release_tag.exists(line)) begin
        fail($sformatf("slice %0d requested ownership of line %h before the writeback-done of its release (tag %0d)",
                       slice, line, release_tag[line]));
      end
      foreach (pending_writes[port][i]) begin
        if (!found && pending_writes[port][i].line == line && pending_writes[port][i].payload == payload) begin
          pending_writes[port][i].seen = 1;
          found = 1;
        end
      end
      if (!found) begin
        fail($sformatf("slice %0d ownership request (port %0d, line %h, payload %h) matches no open write", slice, port, line, payload));
      end
      if (!ownership_requests.exists(line)) begin
        ownership_requests[line] = 0;
      end
      ownership_requests[line]++;
      tag_awaits_grant[slice][tag] = 1;
      tag_line[slice][tag] = line;
    endfunction

    // Deliver a grant
    function void grant(int slice, int tag);
      line_t line = tag_line[slice][tag];
      tag_awaits_grant[slice][tag] = 0;
      ownership_requests[line]--;
      held[line] = 1;
      count_grants++;
    endfunction

    // Check a read request
    function void read_request(int slice, int tag, line_t line, int port,
                               logic [PAYLOAD_BITS-1:0] payload, logic [BE_BITS-1:0] be);
      int found = -1;
      read_record r;
      if (slice_of(line) != slice) begin
        fail($sformatf("slice %0d read of line %h, which hashes to slice %0d", slice, line, slice_of(line)));
      end
      if (tag < READ_TAG_BASE || tag >= READ_TAG_BASE + READ_SLOTS) begin
        fail($sformatf("slice %0d read tag %0d is not a read slot tag", slice, tag));
      end

      // Reads of one port may issue in any order
      foreach (pending_reads[port][i]) begin
        if (found < 0 && pending_reads[port][i].line == line && pending_reads[port][i].be == be
            && pending_reads[port][i].payload == payload) begin
          found = i;
        end
      end
      if (found < 0) begin
        fail($sformatf("slice %0d read (port %0d, line %h) matches no accepted read", slice, port, line));
        return;
      end
      r = pending_reads[port][found];
      pending_reads[port].delete(found);
      count_reads_issued++;

      // Require the same-line writes to be done
      foreach (r.older[i]) begin
        if (!r.older[i].done || now_cycle < r.older[i].done_cycle + 2) begin
          fail($sformatf("read of line %h (port %0d) issued before the writeback-done of write %0d of port %0d on that line",
                         line, port, r.older[i].index, r.older[i].port));
        end else begin
          count_same_line_read_waits++;
        end
      end

      // Every older write of its port has been passed
      if (r.barrier - 1 > visible_index[port]) begin
        visible_index[port] = r.barrier - 1;
      end
    endfunction

    // Check a writeback and find the writes that it carries
    function void writeback(int slice, int kind, int tag, line_t line,
                            logic [DATA_BITS-1:0] data, logic [BE_BITS-1:0] be);
      write_record chain[$];
      write_record best[$];
      int best_port = -1;
      string detail = "";
      count_writebacks++;
      if (slice_of(line) != slice) begin
        fail($sformatf("slice %0d wrote back line %h, which hashes to slice %0d", slice, line, slice_of(line)));
      end
      if (tag >= TRACKER_ENTRIES) begin
        fail($sformatf("slice %0d writeback tag %0d is not an entry", slice, tag));
        return;
      end
      if (tag_writeback[slice][tag].size() != 0 || tag_awaits_grant[slice][tag]) begin
        fail($sformatf("slice %0d writeback reuses tag %0d before its completion", slice, tag));
      end

      // Try the oldest open write of the line of each port
      for (int p = 0; p < PORTS && best_port < 0; p++) begin
        int first = -1;
        foreach (pending_writes[p][i]) begin
          if (first < 0 && pending_writes[p][i].line == line) begin
            first = i;
          end
        end
        if (first >= 0) begin
          logic [BE_BITS-1:0] mask = '0;
          logic [DATA_BITS-1:0] expect_data = '0;
          int i = first;
          chain.delete();
          detail = {detail, $sformatf(" port %0d write %0d has mask %h;", p, pending_writes[p][first].index, pending_writes[p][first].be)};
          while (i < pending_writes[p].size()) begin
            write_record w = pending_writes[p][i];
            if (i != first) begin
              if (w.line != line || w.index != chain[$].index + 1 || &w.be || !merge_enable) begin
                break;
              end
            end
            chain.push_back(w);
            mask = mask | w.be;
            expect_data = (expect_data & ~bit_mask(w.be)) | (w.data & bit_mask(w.be));
            if (mask == be && ((data ^ expect_data) & bit_mask(be)) == '0) begin
              best = chain;
              best_port = p;
              break;
            end
            i++;
          end
        end
      end
      if (best_port < 0) begin
        fail($sformatf("slice %0d writeback of line %h (mask %h, kind %0d) matches the next write of no port:%s",
                       slice, line, be, kind, detail));
        return;
      end

      // Check the kind against the home view
      count_kind[kind]++;
      last_kind = kind;
      if (kind == WB_KEEP || kind == WB_RELEASE) begin
        if (!(held.exists(line) && held[line])) begin
          fail($sformatf("slice %0d writeback (kind %0d) of line %h, which it does not hold", slice, kind, line));
        end
        if (kind == WB_RELEASE) begin
          held[line] = 0;
          release_tag[line] = tag;
        end
      end else if (kind == WB_SNOOPED) begin
        if (!(snooped_writebacks.exists(line) && snooped_writebacks[line] > 0)) begin
          fail($sformatf("slice %0d writeback after a snoop of line %h beyond the response's count", slice, line));
        end else begin
          snooped_writebacks[line]--;
          count_snoop_writebacks++;
        end
      end else begin
        fail($sformatf("slice %0d writeback of line %h has kind 3", slice, line));
      end

      // Make the carried writes visible
      last_chain_length = best.size();
      chain_of_line[line] = best.size();
      if (!written_of_line.exists(line)) begin
        written_of_line[line] = 0;
      end
      written_of_line[line] += best.size();
      if (best.size() > 1) begin
        count_merged_writebacks++;
      end
      if (best.size() > longest_chain) begin
        longest_chain = best.size();
      end
      foreach (best[i]) begin
        best[i].written = 1;
        if (best[i].index > visible_index[best_port]) begin
          visible_index[best_port] = best[i].index;
        end
        foreach (pending_writes[best_port][j]) begin
          if (pending_writes[best_port][j] == best[i]) begin
            pending_writes[best_port].delete(j);
            break;
          end
        end
        tag_writeback[slice][tag].push_back(best[i]);
      end
    endfunction

    // Deliver a writeback-done
    function void writeback_done(int slice, int tag);
      foreach (tag_writeback[slice][tag][i]) begin
        line_t line = tag_writeback[slice][tag][i].line;
        if (release_tag.exists(line) && release_tag[line] == tag) begin
          release_tag.delete(line);
          count_release_waits++;
        end
      end
      foreach (tag_writeback[slice][tag][i]) begin
        tag_writeback[slice][tag][i].done = 1;
        tag_writeback[slice][tag][i].done_cycle = now_cycle;
      end
      tag_writeback[slice][tag].delete();
      count_dones++;
    endfunction

    function bit tag_awaits_done(int slice, int tag);
      return tag_writeback[slice][tag].size() != 0;
    endfunction

    // Record a snoop sent to a slice
    function void snoop_sent(line_t line);
      snoop_open[line] = 1;
    endfunction

    // Check a snoop response
    function void snoop_response(int slice, line_t line, bit response, int wb_count, int cycles);
      bit was_held = held.exists(line) && held[line];
      int open_writes = 0;
      snoop_open[line] = 0;
      if (cycles > longest_snoop_response) begin
        longest_snoop_response = cycles;
      end
      if (cycles > 5) begin
        fail($sformatf("slice %0d snoop response for line %h took %0d cycles", slice, line, cycles));
      end
      if (response && !was_held) begin
        fail($sformatf("slice %0d gave up line %h, which the home does not see held", slice, line));
      end
      if (!response && was_held) begin
        held[line] = 0;
        count_clean_not_held++;
        fail($sformatf("slice %0d answered line not held for line %h, which it holds", slice, line));
      end
      response_of_line[line] = response;
      if (!response && wb_count != 0) begin
        fail($sformatf("slice %0d snoop of line %h answered not held with %0d writebacks", slice, line, wb_count));
      end
      for (int p = 0; p < PORTS; p++) begin
        foreach (pending_writes[p][i]) begin
          if (pending_writes[p][i].line == line) begin
            open_writes++;
          end
        end
      end
      if (wb_count > open_writes) begin
        fail($sformatf("slice %0d snoop of line %h announced %0d writebacks with %0d writes open", slice, line, wb_count, open_writes));
      end
      wb_count_of_line[line] = wb_count;
      if (response) begin
        held[line] = 0;
        snooped_writebacks[line] = wb_count;
        count_given_up++;
      end else begin
        count_not_held++;
      end
    endfunction

    function bit is_held(line_t line);
      return held.exists(line) && held[line];
    endfunction

    function bit ownership_open(line_t line);
      return ownership_requests.exists(line) && ownership_requests[line] > 0;
    endfunction

    function bit writebacks_owed(line_t line);
      return snooped_writebacks.exists(line) && snooped_writebacks[line] > 0;
    endfunction

    // Check what a CPU read of a line sees
    function void observe(line_t line);
      count_observations++;
      for (int p = 0; p < PORTS; p++) begin
        foreach (pending_writes[p][i]) begin
          write_record w = pending_writes[p][i];
          if (w.line == line && w.index <= visible_index[p]) begin
            fail($sformatf("CPU read of line %h misses write %0d of port %0d while its write %0d is visible",
                           line, w.index, p, visible_index[p]));
          end
        end
      end
      if (written_of_line.exists(line) && written_of_line[line] > 0) begin
        count_required_seen++;
      end
    endfunction

    // Lines of open writes older than a visible write of their port
    function void lines_to_observe(ref line_t lines[$]);
      for (int p = 0; p < PORTS; p++) begin
        foreach (pending_writes[p][i]) begin
          if (pending_writes[p][i].index <= visible_index[p]) begin
            lines.push_back(pending_writes[p][i].line);
          end
        end
      end
    endfunction

    // Count what is still open
    function int open_requests();
      int open = 0;
      for (int p = 0; p < PORTS; p++) begin
        open += pending_writes[p].size() + pending_reads[p].size();
      end
      return open;
    endfunction

    function int open_completions();
      int open = 0;
      for (int s = 0; s < SLICES; s++) begin
        for (int t = 0; t < 64; t++) begin
          open += tag_awaits_grant[s][t] + (tag_writeback[s][t].size() != 0);
        end
      end
      return open;
    endfunction

    // Check that an idle tracker holds no line
    function void check_idle();
      foreach (snooped_writebacks[line]) begin
        if (snooped_writebacks[line] != 0) begin
          fail($sformatf("%0d writebacks after a snoop of line %h never came", snooped_writebacks[line], line));
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        foreach (pending_writes[p][i]) begin
          fail($sformatf("write %0d of port %0d (line %h) never reached memory", pending_writes[p][i].index, p, pending_writes[p][i].line));
        end
        foreach (pending_reads[p][i]) begin
          fail($sformatf("read of port %0d (line %h) never issued", p, pending_reads[p][i].line));
        end
      end
    endfunction

  endclass

endpackage
