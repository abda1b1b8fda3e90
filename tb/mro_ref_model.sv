package mro_ref_model;
  import mro_tb_pkg::*;

  class replica_record;
    int port;
    int slot;
    int handle;
    int thresh;
    logic [111:0] word;
    logic [1:0] status;
    longint enq_cycle;
    longint dsp_cycle;
    longint cmp_cycle;
    longint seen_cycle;
    longint rel_cycle;
    bit dispatched;
    bit completed;
    bit released;
    bit hold;

    function new();
      dsp_cycle = -1;
      cmp_cycle = -1;
      seen_cycle = -1;
      rel_cycle = -1;
    endfunction
  endclass

  class enq_item;
    logic [111:0] word;
    bit hold;
    bit exact;
    int read_id;
    replica_record rec;
    longint xfer_cycle;

    function new(logic [111:0] w);
      word = w;
      exact = 1;
      read_id = -1;
      xfer_cycle = -1;
    endfunction
  endclass

  class expected_dispatch;
    bit is_status;
    replica_record rec;
    logic [7:0] addr;
    logic [31:0] value;
    bit exact;
    int read_id;
  endclass

  // the unit as seen at its ports, advanced in enqueue order
  class unit_model;
    int depth;
    logic [31:0] port_enable;
    int thresh[PORTS];
    longint err_cmp;
    longint err_status;
    longint err_cfg;
    longint err_count;
    int tail[PORTS];
    replica_record port_queue[PORTS][$];
    int outstanding[PORTS];
    expected_dispatch dsp_queue[$];
    replica_record by_tag[int];
    logic [31:0] read_value[int];
    int next_read_id;

    // handle states
    bit h_alloc[HANDLES];
    bit h_begun[HANDLES];
    int h_count[HANDLES];
    bit h_due[HANDLES];
    bit h_returned[HANDLES];
    bit h_maybe[HANDLES];
    bit h_lost[HANDLES];
    bit h_stale[HANDLES];
    bit h_spent[HANDLES];
    int h_left[HANDLES];
    longint h_due_cycle[HANDLES];
    longint free_wait_min;
    longint free_wait_max;
    int pool[BANKS][$];
    int frees_owed;
    int bank_owed[BANKS];
    int bank_owed_peak[BANKS];

    int n_dispatch;
    int n_release;
    int n_drop;
    int n_free;
    int n_flag_one;
    int n_flag_zero;
    prng rng;

    function new(prng generator);
      int j;
      int swap;
      rng = generator;
      depth = SLOTS;
      for (int h = 0; h < HANDLES; h++) begin
        pool[h % BANKS].push_back(h);
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int i = pool[b].size() - 1; i > 0; i--) begin
          j = rng.range(0, i);
          swap = pool[b][i];
          pool[b][i] = pool[b][j];
          pool[b][j] = swap;
        end
      end
      reset_unit();
    endfunction

    function void reset_unit();
      port_enable = '1;
      for (int p = 0; p < PORTS; p++) begin
        thresh[p] = depth;
        tail[p] = 0;
        port_queue[p].delete();
        outstanding[p] = 0;
      end
      err_cmp = 0;
      err_status = 0;
      err_cfg = 0;
      err_count = 0;
      dsp_queue.delete();
      by_tag.delete();
    endfunction

    function void set_depth(int value);
      depth = value;
      for (int p = 0; p < PORTS; p++) begin
        thresh[p] = depth;
      end
    endfunction

    // handle pool
    function int alloc_handle(int bank, int replicas);
      int h;
      if (bank < 0) begin
        bank = rng.range(0, BANKS - 1);
      end
      if (pool[bank].size() == 0) begin
        bench_fail($sformatf("testbench ran out of handles in bank %0d", bank));
        return bank;
      end
      h = pool[bank].pop_front();
      h_alloc[h] = 1;
      h_begun[h] = 0;
      h_count[h] = 0;
      h_due[h] = 0;
      h_returned[h] = 0;
      h_maybe[h] = 0;
      h_lost[h] = 0;
      h_stale[h] = 0;
      h_spent[h] = 0;
      h_left[h] = replicas;
      return h;
    endfunction

    // a handle freed before its last replica left is not given out again, since that
    // replica's decrement could still meet the next parent's initialisation
    function void recycle(int h);
      if (h_alloc[h] && !h_lost[h] && !h_spent[h] && h_returned[h] && h_left[h] == 0) begin
        h_alloc[h] = 0;
        pool[h % BANKS].push_back(h);
      end
    endfunction

    function void mark_due(int h);
      if (!h_due[h]) begin
        h_due[h] = 1;
        h_due_cycle[h] = now_cycle;
        if (!h_lost[h]) begin
          frees_owed++;
          bank_owed[bank_of(h)]++;
          if (bank_owed[bank_of(h)] > bank_owed_peak[bank_of(h)]) begin
            bank_owed_peak[bank_of(h)] = bank_owed[bank_of(h)];
          end
        end
      end
    endfunction

    // one decrement of a count, from a release transfer or a dropped replica
    function void retire(int h);
      h_left[h]--;
      if (h_count[h] >= 1) begin
        h_count[h]--;
        if (h_count[h] == 0) begin
          mark_due(h);
        end
      end else begin
        err_count++;
        h_spent[h] = 1;
      end
      recycle(h);
    endfunction

    function int frees_owed_on_lane(int lane);
      int n;
      n = 0;
      for (int h = 0; h < HANDLES; h++) begin
        if (h_alloc[h] && !h_lost[h] && h_due[h] && !h_returned[h] && !h_maybe[h] &&
            free_lane_of(h) == lane) begin
          n++;
        end
      end
      return n;
    endfunction

    // resets
    function void core_reset();
      for (int h = 0; h < HANDLES; h++) begin
        if (h_alloc[h] && !h_lost[h]) begin
          h_lost[h] = 1;
          h_stale[h] = !h_returned[h];
        end
      end
      frees_owed = 0;
      for (int b = 0; b < BANKS; b++) begin
        bank_owed[b] = 0;
      end
      reset_unit();
    endfunction

    function void stale_window_closed();
      for (int h = 0; h < HANDLES; h++) begin
        h_stale[h] = 0;
      end
    endfunction

    function void bm_reset();
      for (int h = 0; h < HANDLES; h++) begin
        if (h_alloc[h] && !h_lost[h] && h_due[h] && !h_returned[h] && !h_maybe[h]) begin
          h_maybe[h] = 1;
          frees_owed--;
          bank_owed[bank_of(h)]--;
        end
      end
    endfunction

    // registers
    function void write_register(logic [7:0] addr, logic [31:0] data);
      longint value;
      if (addr == REG_PORT_ENABLE) begin
        port_enable = data;
      end else if (addr == REG_ERR_CMP) begin
        err_cmp = 0;
      end else if (addr == REG_ERR_STATUS) begin
        err_status = 0;
      end else if (addr == REG_ERR_CFG) begin
        err_cfg = 0;
      end else if (addr == REG_ERR_COUNT) begin
        err_count = 0;
      end else if (addr >= REG_THRESH && addr < REG_THRESH + PORTS) begin
        value = data;
        if (value < 1) begin
          value = 1;
          err_cfg++;
        end else if (value > depth) begin
          value = depth;
          err_cfg++;
        end
        thresh[addr - REG_THRESH] = int'(value);
      end else begin
        err_cfg++;
      end
    endfunction

    function logic [31:0] read_register(logic [7:0] addr);
      if (addr == REG_PORT_ENABLE) begin
        return port_enable;
      end else if (addr == REG_ERR_CMP) begin
        return saturate(err_cmp);
      end else if (addr == REG_ERR_STATUS) begin
        return saturate(err_status);
      end else if (addr == REG_ERR_CFG) begin
        return saturate(err_cfg);
      end else if (addr == REG_ERR_COUNT) begin
        return saturate(err_count);
      end else if (addr == REG_DEPTH) begin
        return depth;
      end else if (addr >= REG_THRESH && addr < REG_THRESH + PORTS) begin
        return thresh[addr - REG_THRESH];
      end else if (addr >= REG_OCC && addr < REG_OCC + PORTS) begin
        return port_queue[addr - REG_OCC].size();
      end
      err_cfg++;
      return 0;
    endfunction

    function logic [31:0] saturate(longint value);
      if (value > 64'hFFFF_FFFF) begin
        return 32'hFFFF_FFFF;
      end
      return value[31:0];
    endfunction

    // enqueue transfer
    function void on_enqueue(enq_item item, longint cycle);
      logic [1:0] kind;
      expected_dispatch expect_word;
      kind = item.word[111:110];
      item.xfer_cycle = cycle;
      if (kind == KIND_REPLICA) begin
        enqueue_replica(item, cycle);
      end else if (kind == KIND_WRITE) begin
        write_register(item.word[103:96], item.word[95:64]);
      end else if (kind == KIND_READ) begin
        expect_word = new();
        expect_word.is_status = 1;
        expect_word.addr = item.word[103:96];
        expect_word.value = read_register(item.word[103:96]);
        expect_word.exact = item.exact;
        expect_word.read_id = item.read_id;
        dsp_queue.push_back(expect_word);
      end else begin
        err_cfg++;
      end
    endfunction

    function void enqueue_replica(enq_item item, longint cycle);
      int port;
      int h;
      bit zero;
      replica_record rec;
      expected_dispatch expect_word;
      port = item.word[109:105];
      h = item.word[11:0];
      if (!h_alloc[h] || h_lost[h]) begin
        bench_fail($sformatf("testbench sent handle %03h that it does not own", h));
        return;
      end
      zero = item.word[104] && item.word[103:96] == 8'd0;
      if (item.word[104]) begin
        h_begun[h] = 1;
        h_count[h] = item.word[103:96];
        if (zero) begin
          mark_due(h);
        end
      end else if (!h_begun[h]) begin
        bench_fail($sformatf("testbench sent a replica of handle %03h before its first (%h)", h, item.word));
      end
      if (!port_enable[port]) begin
        n_drop++;
        // a dropped first replica with fan-out 0 initialises 0 and sends no decrement
        if (zero) begin
          h_left[h]--;
          h_spent[h] = h_left[h] != 0;
          recycle(h);
        end else begin
          retire(h);
        end
        return;
      end
      if (zero) begin
        h_spent[h] = 1;
      end
      rec = new();
      rec.port = port;
      rec.slot = tail[port];
      rec.handle = h;
      rec.thresh = thresh[port];
      rec.word = item.word;
      rec.enq_cycle = cycle;
      rec.hold = item.hold;
      tail[port] = (tail[port] + 1) % depth;
      item.rec = rec;
      port_queue[port].push_back(rec);
      expect_word = new();
      expect_word.rec = rec;
      dsp_queue.push_back(expect_word);
    endfunction

    // dispatch transfer; returns the replica for the threads
    function replica_record on_dispatch(logic [123:0] data, longint cycle);
      expected_dispatch expect_word;
      replica_record rec;
      logic [123:0] want;
      int key;
      if (dsp_queue.size() == 0) begin
        bench_fail($sformatf("dispatch %h with nothing expected", data));
        return null;
      end
      expect_word = dsp_queue.pop_front();
      if (expect_word.is_status) begin
        want = status_word(expect_word.addr, expect_word.exact ? expect_word.value : data[95:64]);
        if (data !== want) begin
          bench_fail($sformatf("status response %h, expected %h", data, want));
        end
        if (expect_word.read_id >= 0) begin
          read_value[expect_word.read_id] = data[95:64];
        end
        return null;
      end
      rec = expect_word.rec;
      want = dispatch_word(rec.port, rec.slot, rec.word);
      if (data !== want) begin
        bench_fail($sformatf("dispatch %h, expected %h", data, want));
      end
      outstanding[rec.port]++;
      if (outstanding[rec.port] > rec.thresh) begin
        bench_fail($sformatf("port %0d holds %0d entries, threshold %0d", rec.port,
                             outstanding[rec.port], rec.thresh));
      end
      key = rec.port * SLOTS + rec.slot;
      if (by_tag.exists(key)) begin
        bench_fail($sformatf("tag %0d.%0d dispatched again before its release", rec.port, rec.slot));
      end
      by_tag[key] = rec;
      rec.dispatched = 1;
      rec.dsp_cycle = cycle;
      n_dispatch++;
      return rec;
    endfunction

    function void on_completion(replica_record rec, logic [1:0] status, longint cycle);
      if (!rec.dispatched || rec.completed || rec.released) begin
        bench_fail($sformatf("testbench completes tag %0d.%0d out of turn", rec.port, rec.slot));
        return;
      end
      rec.completed = 1;
      rec.status = status[1] ? 2'd1 : status;
      rec.cmp_cycle = cycle;
    endfunction

    // release transfer on a lane, first shown on the lane in cycle seen
    function void on_release(int lane, logic [71:0] data, longint seen, longint cycle);
      int port;
      replica_record rec;
      replica_record next;
      bit must_one;
      bit must_zero;
      port = data[69:65];
      if (port / PART_PORTS != lane) begin
        bench_fail($sformatf("release of port %0d on lane %0d", port, lane));
        return;
      end
      if (port_queue[port].size() == 0) begin
        bench_fail($sformatf("release on port %0d with nothing queued: %h", port, data));
        return;
      end
      rec = port_queue[port][0];
      if (data[63:0] !== rec.word[63:0]) begin
        bench_fail($sformatf("release on port %0d carries entry %h, expected %h (slot %0d)", port,
                             data[63:0], rec.word[63:0], rec.slot));
      end
      if (!rec.dispatched || !rec.completed || rec.cmp_cycle >= seen) begin
        bench_fail($sformatf("port %0d slot %0d released before its completion", port, rec.slot));
      end else if (data[71:70] !== rec.status) begin
        bench_fail($sformatf("port %0d slot %0d released with status %0d, expected %0d", port, rec.slot,
                             data[71:70], rec.status));
      end

      // queue-empty-after is judged only where the timing leaves one answer
      must_one = 1;
      must_zero = 0;
      if (port_queue[port].size() > 1) begin
        next = port_queue[port][1];
        must_one = next.enq_cycle >= seen;
        must_zero = next.dispatched && rec.completed && (next.dsp_cycle + 2 <= rec.cmp_cycle);
      end
      if (must_one && data[64] !== 1'b1) begin
        bench_fail($sformatf("port %0d slot %0d released with queue-empty-after 0, queue empty", port, rec.slot));
      end
      if (must_zero && data[64] !== 1'b0) begin
        bench_fail($sformatf("port %0d slot %0d released with queue-empty-after 1, slot %0d queued", port,
                             rec.slot, next.slot));
      end
      if (must_one) begin
        n_flag_one++;
      end
      if (must_zero) begin
        n_flag_zero++;
      end

      void'(port_queue[port].pop_front());
      outstanding[port]--;
      by_tag.delete(port * SLOTS + rec.slot);
      rec.released = 1;
      rec.seen_cycle = seen;
      rec.rel_cycle = cycle;
      n_release++;
      retire(rec.handle);
    endfunction

    // a handle on the free-return lane
    function void on_free(int lane, int h);
      bit accept;
      if (free_lane_of(h) != lane) begin
        bench_fail($sformatf("handle %03h returned on lane %0d", h, lane));
      end
      accept = 0;
      if (h_alloc[h] && !h_returned[h]) begin
        if (h_lost[h]) begin
          accept = h_stale[h];
        end else begin
          accept = h_due[h] || h_maybe[h];
        end
      end
      if (!accept) begin
        bench_fail($sformatf("handle %03h returned early or twice (count %0d, replicas left %0d, returned %0d, lost %0d)",
                             h, h_count[h], h_left[h], h_returned[h], h_lost[h]));
        return;
      end
      if (h_due[h] && !h_maybe[h] && !h_lost[h]) begin
        frees_owed--;
        bank_owed[bank_of(h)]--;
      end
      if (h_due[h] && !h_maybe[h] && !h_lost[h]) begin
        if (free_wait_min == 0 || now_cycle - h_due_cycle[h] < free_wait_min) begin
          free_wait_min = now_cycle - h_due_cycle[h];
        end
        if (now_cycle - h_due_cycle[h] > free_wait_max) begin
          free_wait_max = now_cycle - h_due_cycle[h];
        end
      end
      h_returned[h] = 1;
      n_free++;
      recycle(h);
    endfunction

    function bit replicas_idle();
      if (dsp_queue.size() != 0) begin
        return 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (port_queue[p].size() != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function int queued();
      int n;
      n = 0;
      for (int p = 0; p < PORTS; p++) begin
        n += port_queue[p].size();
      end
      return n;
    endfunction

    function void final_check();
      for (int h = 0; h < HANDLES; h++) begin
        if (h_alloc[h] && !h_lost[h]) begin
          if (h_due[h] && !h_returned[h] && !h_maybe[h]) begin
            bench_fail($sformatf("handle %03h never returned", h));
          end else if (h_left[h] == 0 && !h_due[h]) begin
            bench_fail($sformatf("handle %03h still counts %0d after its last replica", h, h_count[h]));
          end
        end
      end
    endfunction
  endclass

endpackage
