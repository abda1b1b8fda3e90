package mro_bench;
  import mro_tb_pkg::*;
  import mro_ref_model::*;
  import mro_thread_model::*;
  import mro_bm_model::*;

  // edges after a pin rises (interface specification, Reset)
  localparam int CORE_FIRST_EDGE = 4;
  localparam int BM_FIRST_EDGE = 3;
  localparam int HELD_EDGES = 3;
  localparam real RESET_MIN_NS = 0.2;
  localparam int RESET_LONG_BM_PERIODS = 16;
  localparam longint MAX_CYCLES = 48000;
  localparam longint STALL_CYCLES = 5000;

  // deferred_hold run
  localparam int HOLD_DROP_PORT = 21;
  localparam int HOLD_OWED = 560;
  localparam int HOLD_QUIET = 500;
  localparam int HOLD_DROPS_FROM = 480;
  localparam int HOLD_SPACING = 20;
  localparam int HOLD_SLOW_CREDITS = 64;
  localparam int HOLD_DRAIN_SPACING = 8;

  // one_lane run, in clk_core cycles
  localparam int ONE_LANE_CYCLES = 7000;
  localparam int ONE_LANE_WINDOW = 1024;
  localparam int ONE_LANE_CYCLES_MAX = 12000;
  localparam int ONE_LANE_THRESHOLD = 8;

  typedef int int_q[$];

  class bench;
    virtual mro_tb_if vif;

    // run settings
    string test_name;
    longint trace_from;
    longint trace_to;
    int seed;
    real core_period_ns;
    real bm_period_ns;

    // inputs of the unit, driven by the top after every step
    logic pin_rst_core_n;
    logic pin_rst_bm_n;
    logic pin_enq_valid;
    logic [111:0] pin_enq_data;
    logic pin_dsp_ready;
    logic [3:0] pin_cmp_valid;
    logic [55:0] pin_cmp_data;
    logic [3:0] pin_rel_ready;
    logic [1:0] pin_frh_credit;
    logic pin_scan_en;
    logic [20:0] pin_scan_in;
    event pins_changed;

    prng rng;
    prng bm_rng;
    real bm_phase_ns;
    real core_high_ns;
    real core_low_ns;
    real core_quarter_ns;
    real bm_high_ns;
    real bm_low_ns;
    real bm_quarter_ns;
    unit_model model;
    thread_model threads;
    bm_model bm;

    // bench state
    longint cycle;
    longint bm_cycle;
    event core_tick;
    event bm_tick;
    bit core_armed;
    bit bm_armed;
    bit random_start;
    int core_edges_after_rise;
    int core_edges_after_fall;
    int bm_edges_after_rise;
    int bm_edges_after_fall;
    realtime last_core_edge;
    realtime last_bm_edge;

    enq_item src_q[$];
    enq_item cur_item;
    enq_item last_items[$];
    completion_request plan[$];
    longint entry_seq;

    int enq_gap_pct;
    bit enq_pause;
    int dsp_ready_pct;
    int rel_ready_pct[LANES];
    int rel_force[LANES];
    bit junk_idle;
    bit bm_noise;

    longint enq_accepted;
    longint rel_total;
    longint rel_lane_count[LANES];
    longint rel_lane_last[LANES];
    longint last_progress;
    bit dsp_hold;
    logic [123:0] dsp_last;
    bit rel_hold[LANES];
    logic [71:0] rel_last[LANES];
    longint rel_seen[LANES];
    logic [3:0] rel_valid_seen;
    logic enq_ready_seen;
    logic dsp_valid_seen;

    int wake_probe_port;
    bit stale_open;
    bit core_fell_in_cycle;
    longint stale_step;
    int bm_edges_after_core_rise;
    bit traffic_on;
    int quiet_port;
    int traffic_fanout_max;
    int traffic_banks[$];
    int traffic_turn;
    int traffic_drop_port;
    int traffic_drop_pct;
    int traffic_drops;
    int traffic_starved;
    bit frh_logging;
    int frh_order[FRH_LANES][$];
    bit rr_check;
    int rr_last[LANES];
    int rr_count[LANES];

    function bit pick(int percent);
      if (percent >= 100) begin
        return 1;
      end
      if (percent <= 0) begin
        return 0;
      end
      return rng.chance(percent);
    endfunction

    function logic [111:0] junk112();
      return {16'(rng.next32()), rng.next32(), rng.next32(), rng.next32()};
    endfunction

    function void issue(int lane, logic [1:0] status, int port, int slot, replica_record rec,
                                  cmp_kind_e kind, ref logic [3:0] valid, ref logic [55:0] data);
      valid[lane] = 1'b1;
      data[14 * lane +: 14] = completion_word(status, port, slot);
      if (kind == CMP_VALID) begin
        model.on_completion(rec, status, cycle);
      end else if (kind == CMP_REJECTED) begin
        model.err_cmp++;
      end
      if (kind != CMP_IGNORED && status[1]) begin
        model.err_status++;
      end
    endfunction

    function int free_lane(logic [3:0] used, int above);
      int start;
      int lane;
      start = rng.range(0, LANES - 1);
      for (int k = 0; k < LANES; k++) begin
        lane = (start + k) % LANES;
        if (!used[lane] && lane > above) begin
          return lane;
        end
      end
      return -1;
    endfunction

    function void trace_line();
      $display("trace %0d: rst %b edges %0d enq %b/%b %h dsp %b/%b kind %0d tag %03h rel %b/%b cmp %b",
               cycle, pin_rst_core_n, core_edges_after_rise, pin_enq_valid, vif.enq_ready, pin_enq_data[111:96], vif.dsp_valid,
               pin_dsp_ready, vif.dsp_data[123:122], vif.dsp_data[121:110], vif.rel_valid, pin_rel_ready,
               pin_cmp_valid);
    endfunction

    // one clk_core cycle of the bench
    function void core_step();
      logic [3:0] next_valid;
      logic [55:0] next_data;
      logic [71:0] lane_data;
      replica_record rec;
      completion_request req;
      logic [1:0] status;
      logic [1:0] twin_status;
      bit core_live;
      bit presentable;
      int lane;
      int twin;
      int issued;
      int start;

      now_cycle = cycle;
      core_fell_in_cycle = 0;
      core_live = core_armed && pin_rst_core_n;
      enq_ready_seen = vif.enq_ready;
      dsp_valid_seen = vif.dsp_valid;
      rel_valid_seen = vif.rel_valid;

      // reset rules at the ports
      if (core_armed && !pin_rst_core_n) begin
        if (vif.enq_ready !== 1'b0 || vif.dsp_valid !== 1'b0 || vif.rel_valid !== 4'b0) begin
          bench_fail("enq_ready, dsp_valid or rel_valid high while rst_core_n is low");
        end
      end
      if (core_live && core_edges_after_rise <= HELD_EDGES) begin
        if (vif.enq_ready !== 1'b0 || vif.dsp_valid !== 1'b0 || vif.rel_valid !== 4'b0) begin
          bench_fail($sformatf("enq_ready, dsp_valid or rel_valid high after edge %0d of the reset release",
                               core_edges_after_rise));
        end
      end
      if (core_live && core_edges_after_rise == CORE_FIRST_EDGE && vif.enq_ready !== 1'b1) begin
        bench_fail("enq_ready still low after the first edge out of reset");
      end
      if (core_live && $isunknown({vif.enq_ready, vif.dsp_valid, vif.rel_valid})) begin
        bench_fail("unknown value on a clk_core valid or ready output");
      end

      // ready choices
      if (!core_armed && random_start) begin
        pin_dsp_ready = rng.chance(50);
        pin_rel_ready = 4'(rng.next32());
      end else begin
        pin_dsp_ready = pick(dsp_ready_pct);
        for (int l = 0; l < LANES; l++) begin
          pin_rel_ready[l] = (rel_force[l] >= 0) ? rel_force[l][0] : pick(rel_ready_pct[l]);
        end
      end

      // dispatch
      if (core_live) begin
        if (dsp_hold && (vif.dsp_valid !== 1'b1 || vif.dsp_data !== dsp_last)) begin
          bench_fail("dispatch word changed before its transfer");
        end
        if (vif.dsp_valid === 1'b1 && pin_dsp_ready) begin
          rec = model.on_dispatch(vif.dsp_data, cycle);
          if (rec != null) begin
            threads.dispatched(rec, cycle);
          end
          last_progress = cycle;
        end
        dsp_hold = vif.dsp_valid === 1'b1 && !pin_dsp_ready;
        dsp_last = vif.dsp_data;
      end else begin
        dsp_hold = 0;
      end

      // releases
      for (int l = 0; l < LANES; l++) begin
        lane_data = vif.rel_data[72 * l +: 72];
        if (core_live) begin
          if (rel_hold[l] && (vif.rel_valid[l] !== 1'b1 || lane_data !== rel_last[l])) begin
            bench_fail($sformatf("release lane %0d changed before its transfer", l));
          end
          if (vif.rel_valid[l] === 1'b1 && !rel_hold[l]) begin
            rel_seen[l] = cycle;
          end
          if (vif.rel_valid[l] === 1'b1 && pin_rel_ready[l]) begin
            if (rr_check) begin
              check_round_robin(l, lane_data[69:65]);
            end
            model.on_release(l, lane_data, rel_seen[l], cycle);
            rel_lane_count[l]++;
            rel_lane_last[l] = cycle;
            rel_total++;
            last_progress = cycle;
          end
          rel_hold[l] = vif.rel_valid[l] === 1'b1 && !pin_rel_ready[l];
          rel_last[l] = lane_data;
        end else begin
          rel_hold[l] = 0;
        end
      end

      // enqueue
      presentable = !enq_pause;
      // a null test inside && is misread by the simulator, so the tests are nested
      if (cur_item == null) begin
        if (presentable && src_q.size() != 0 && !pick(enq_gap_pct)) begin
          cur_item = src_q.pop_front();
        end
      end
      if (!core_armed && random_start) begin
        pin_enq_valid = rng.chance(60);
        pin_enq_data = junk112();
      end else if (cur_item != null) begin
        pin_enq_valid = 1'b1;
        pin_enq_data = cur_item.word;
      end else begin
        pin_enq_valid = 1'b0;
        pin_enq_data = junk_idle ? junk112() : '0;
      end
      if (cur_item != null && core_live && vif.enq_ready === 1'b1) begin
        model.on_enqueue(cur_item, cycle);
        enq_accepted++;
        last_progress = cycle;
        cur_item = null;
      end

      // completions: the test's own first, then the threads
      next_valid = '0;
      next_data = junk_idle ? {24'(rng.next32()), rng.next32()} : '0;
      if (!core_armed && random_start) begin
        next_data = {24'(rng.next32()), rng.next32()};
      end
      threads.advance(cycle);
      if (core_live && wake_probe_port >= 0) begin
        // sampled at edge 3 the completion is dropped, at edge 4 it is taken and rejected
        if (core_edges_after_rise == CORE_FIRST_EDGE - 2) begin
          plan_add(cycle, 0, 2'd2, wake_probe_port, 1, null, CMP_IGNORED);
        end else if (core_edges_after_rise == CORE_FIRST_EDGE - 1) begin
          plan_add(cycle, 1, 2'd0, wake_probe_port, 2, null, CMP_REJECTED);
          wake_probe_port = -1;
        end
      end
      for (int i = 0; i < plan.size(); ) begin
        req = plan[i];
        if (req.cycle <= cycle) begin
          lane = (req.lane >= 0) ? req.lane : free_lane(next_valid, -1);
          if (lane >= 0 && !next_valid[lane]) begin
            issue(lane, req.status, req.port, req.slot, req.rec, req.kind, next_valid, next_data);
            plan.delete(i);
            continue;
          end
        end
        i++;
      end
      if (core_live) begin
        issued = 0;
        start = rng.range(0, LANES - 1);
        for (int k = 0; k < LANES; k++) begin
          lane = (start + k) % LANES;
          if (!next_valid[lane] && threads.ready.size() != 0 && issued < threads.lanes_max) begin
            rec = threads.take();
            status = threads.pick_status();
            issue(lane, status, rec.port, rec.slot, rec, CMP_VALID, next_valid, next_data);
            issued++;
            if (threads.pct_twin > 0 && rng.chance(threads.pct_twin)) begin
              // the same slot on a higher lane in the same cycle is rejected
              twin = free_lane(next_valid, lane);
              if (twin >= 0) begin
                twin_status = status ^ 2'd1;
                issue(twin, twin_status, rec.port, rec.slot, null, CMP_REJECTED, next_valid, next_data);
              end
            end
          end
        end
      end
      pin_cmp_valid = next_valid;
      pin_cmp_data = next_data;
      if (cycle >= trace_from && cycle < trace_to) begin
        trace_line();
      end

      cycle++;
      -> core_tick;
    endfunction

    // one clk_bm cycle of the buffer manager
    function void bm_step();
      int h;
      // the handle shown when rst_core_n fell is the last one from before that reset
      if (stale_open && bm_cycle != stale_step) begin
        model.stale_window_closed();
        stale_open = 0;
      end
      if (!pin_rst_bm_n) begin
        if (bm_armed && vif.frh_valid !== 2'b00) begin
          bench_fail("frh_valid high while rst_bm_n is low");
        end
        pin_frh_credit = bm_noise ? 2'(bm_rng.next32()) : 2'b00;
      end else if (bm_armed) begin
        if ($isunknown(vif.frh_valid)) begin
          bench_fail("unknown value on frh_valid");
        end
        if (bm_edges_after_rise <= HELD_EDGES && vif.frh_valid !== 2'b00) begin
          bench_fail($sformatf("frh_valid high after clk_bm edge %0d of the reset release", bm_edges_after_rise));
        end
        if ((!pin_rst_core_n || bm_edges_after_core_rise <= HELD_EDGES) && !(stale_open && bm_cycle == stale_step) &&
            vif.frh_valid !== 2'b00) begin
          bench_fail("frh_valid high while the free return is held by a clk_core reset");
        end
        for (int l = 0; l < FRH_LANES; l++) begin
          if (vif.frh_valid[l] === 1'b1) begin
            h = vif.frh_handle[12 * l +: 12];
            bm.receive(l, bm_cycle, 1);
            if (frh_logging) begin
              frh_order[l].push_back(h);
            end
            model.on_free(l, h);
            last_progress = cycle;
          end
        end
        pin_frh_credit = bm.drive(bm_cycle, bm_edges_after_rise + 1);
      end else begin
        pin_frh_credit = random_start ? 2'(bm_rng.next32()) : 2'b00;
      end
      if (stale_open && bm_cycle == stale_step) begin
        model.stale_window_closed();
        stale_open = 0;
      end
      bm_cycle++;
      -> bm_tick;
    endfunction

    // watchdogs
    task watchdog();
      forever begin
        @(core_tick);
        if (fail_count >= 20) begin
          $display("BENCH FAIL stopped after %0d failures", fail_count);
          $finish;
        end
        if (cycle > MAX_CYCLES) begin
          bench_fail("watchdog: run exceeded its cycle budget");
          finish_run();
        end
        if (cycle - last_progress > STALL_CYCLES) begin
          bench_fail("watchdog: no transfer for a long time");
          dump_state();
          finish_run();
        end
      end
    endtask

    // helpers for the tests

    task ticks(int n);
      repeat (n) @(core_tick);
    endtask

    task bm_ticks(int n);
      repeat (n) @(bm_tick);
    endtask

    function void dump_state();
      string line;
      line = $sformatf("state: source %0d, expected dispatches %0d, threads %0d, plan %0d, frees owed %0d (lane 0 %0d, lane 1 %0d), credits %0d/%0d",
                       src_q.size() + (cur_item != null), model.dsp_queue.size(), threads.waiting, plan.size(),
                       model.frees_owed, model.frees_owed_on_lane(0), model.frees_owed_on_lane(1), bm.credits[0],
                       bm.credits[1]);
      $display("%s", line);
      for (int p = 0; p < PORTS; p++) begin
        if (model.port_queue[p].size() != 0) begin
          $display("  port %0d: %0d queued, head slot %0d dispatched %0d completed %0d", p,
                   model.port_queue[p].size(), model.port_queue[p][0].slot, model.port_queue[p][0].dispatched,
                   model.port_queue[p][0].completed);
        end
      end
    endfunction

    function int_q pick_ports(int count, int part, int avoid);
      int_q ports;
      int_q chosen;
      int j;
      int swap;
      for (int p = 0; p < PORTS; p++) begin
        if ((part < 0 || p / PART_PORTS == part) && p != avoid) begin
          ports.push_back(p);
        end
      end
      for (int i = ports.size() - 1; i > 0; i--) begin
        j = rng.range(0, i);
        swap = ports[i];
        ports[i] = ports[j];
        ports[j] = swap;
      end
      for (int i = 0; i < count && i < ports.size(); i++) begin
        chosen.push_back(ports[i]);
      end
      return chosen;
    endfunction

    function int_q one_port(int port);
      int_q ports;
      ports.push_back(port);
      return ports;
    endfunction

    // a parent's replicas, first one first; they go to the source unless push is 0
    function int make_parent(int_q ports, int fanout, int bank, bit hold, bit push);
      logic [111:0] word;
      int h;
      enq_item item;
      logic [63:0] entry;
      logic [31:0] noise;
      last_items.delete();
      h = model.alloc_handle(bank, ports.size());
      foreach (ports[i]) begin
        entry_seq++;
        noise = rng.next32();
        entry = {entry_seq[31:0], noise[31:12], h[11:0]};
        word = replica_word(ports[i], i == 0, fanout, rng.next32(), entry);
        item = new(word);
        item.hold = hold;
        last_items.push_back(item);
        if (push) begin
          src_q.push_back(item);
        end
      end
      return h;
    endfunction

    function int queue_read(logic [7:0] addr, bit exact);
      logic [111:0] word;
      enq_item item;
      word = config_word(KIND_READ, addr, rng.next32());
      item = new(word);
      item.exact = exact;
      item.read_id = model.next_read_id;
      model.next_read_id++;
      src_q.push_back(item);
      return item.read_id;
    endfunction

    function void queue_write(logic [7:0] addr, logic [31:0] data);
      logic [111:0] word;
      enq_item item;
      word = config_word(KIND_WRITE, addr, data);
      item = new(word);
      src_q.push_back(item);
    endfunction

    function void queue_reserved();
      logic [111:0] word;
      enq_item item;
      word = config_word(KIND_RESERVED, 8'(rng.next32()), rng.next32());
      item = new(word);
      item.word[109:104] = 6'(rng.next32());
      src_q.push_back(item);
    endfunction

    task wait_read(int id, output logic [31:0] value);
      longint limit;
      limit = cycle + 4000;
      value = '0;
      while (!model.read_value.exists(id)) begin
        if (cycle > limit) begin
          bench_fail($sformatf("no status response for read %0d", id));
          finish_run();
          return;
        end
        @(core_tick);
      end
      value = model.read_value[id];
    endtask

    task read_reg(logic [7:0] addr, bit exact, output logic [31:0] value);
      int id;
      id = queue_read(addr, exact);
      wait_read(id, value);
    endtask

    function void plan_add(longint at, int lane, logic [1:0] status, int port, int slot,
                                     replica_record rec, cmp_kind_e kind);
      completion_request req;
      req = new(at, lane, status, port, slot, rec, kind);
      plan.push_back(req);
    endfunction

    function void complete_at(replica_record rec, logic [1:0] status, int lane, longint at);
      plan_add(at, lane, status, rec.port, rec.slot, rec, CMP_VALID);
    endfunction

    function void reject_at(int port, int slot, logic [1:0] status, int lane, longint at);
      plan_add(at, lane, status, port, slot, null, CMP_REJECTED);
    endfunction

    // a read's data field is not used, so it carries a value that a write would store
    function int queue_read_data(logic [7:0] addr, logic [31:0] data);
      logic [111:0] word;
      enq_item item;
      word = config_word(KIND_READ, addr, data);
      item = new(word);
      item.read_id = model.next_read_id;
      model.next_read_id++;
      src_q.push_back(item);
      return item.read_id;
    endfunction

    // every register read back against the model
    task read_back_all();
      int ids[$];
      logic [31:0] value;
      ids.push_back(queue_read(REG_PORT_ENABLE, 1));
      ids.push_back(queue_read(REG_DEPTH, 1));
      for (int p = 0; p < PORTS; p++) begin
        ids.push_back(queue_read(REG_THRESH + p, 1));
      end
      foreach (ids[i]) begin
        wait_read(ids[i], value);
      end
    endtask

    // with every entry done, the grant after port prev goes to the first port after it that still
    // holds more entries than the release path can have in flight
    function void check_round_robin(int lane, int port);
      int local_port;
      int r;
      local_port = port % PART_PORTS;
      if (rr_count[lane] >= 12) begin
        r = (rr_last[lane] + 1) % PART_PORTS;
        while (r != local_port) begin
          if (model.port_queue[lane * PART_PORTS + r].size() >= 12) begin
            bench_fail($sformatf("lane %0d released local port %0d after %0d, round robin gives %0d", lane,
                                 local_port, rr_last[lane], r));
            break;
          end
          r = (r + 1) % PART_PORTS;
        end
      end
      rr_last[lane] = local_port;
      rr_count[lane]++;
    endfunction

    task wait_dispatched(enq_item items[$], int limit);
      longint deadline;
      bit done;
      deadline = cycle + limit;
      forever begin
        done = 1;
        foreach (items[i]) begin
          if (items[i].rec == null) begin
            done = 0;
          end else if (!items[i].rec.dispatched) begin
            done = 0;
          end
        end
        if (done) begin
          return;
        end
        if (cycle > deadline) begin
          bench_fail("replicas not dispatched in time");
          dump_state();
          finish_run();
          return;
        end
        @(core_tick);
      end
    endtask

    task wait_released(enq_item items[$], int limit);
      longint deadline;
      bit done;
      deadline = cycle + limit;
      forever begin
        done = 1;
        foreach (items[i]) begin
          if (items[i].rec == null) begin
            done = 0;
          end else if (!items[i].rec.released) begin
            done = 0;
          end
        end
        if (done) begin
          return;
        end
        if (cycle > deadline) begin
          bench_fail("replicas not released in time");
          dump_state();
          finish_run();
          return;
        end
        @(core_tick);
      end
    endtask

    // everything sent has been dispatched and completed
    task wait_settled(int limit);
      longint deadline;
      deadline = cycle + limit;
      while (src_q.size() != 0 || cur_item != null || model.dsp_queue.size() != 0 || !threads.idle() ||
             plan.size() != 0) begin
        if (cycle > deadline) begin
          bench_fail("traffic did not settle");
          dump_state();
          finish_run();
          return;
        end
        @(core_tick);
      end
    endtask

    task drain(int limit);
      longint deadline;
      deadline = cycle + limit;
      while (src_q.size() != 0 || cur_item != null || !model.replicas_idle() || !threads.idle() ||
             plan.size() != 0 || model.frees_owed != 0) begin
        if (cycle > deadline) begin
          bench_fail("unit did not drain");
          dump_state();
          finish_run();
          return;
        end
        @(core_tick);
      end
    endtask

    function void ready_always();
      dsp_ready_pct = 100;
      for (int l = 0; l < LANES; l++) begin
        rel_ready_pct[l] = 100;
        rel_force[l] = -1;
      end
    endfunction

    // error counters and occupancy read back once the unit is idle
    task quiet_check();
      int ids[$];
      logic [31:0] value;
      ready_always();
      enq_gap_pct = 0;
      for (int l = 0; l < FRH_LANES; l++) begin
        bm.withhold[l] = 0;
      end
      drain(20000);
      ticks(40);
      ids.push_back(queue_read(REG_ERR_CMP, 1));
      ids.push_back(queue_read(REG_ERR_STATUS, 1));
      ids.push_back(queue_read(REG_ERR_CFG, 1));
      ids.push_back(queue_read(REG_ERR_COUNT, 1));
      for (int p = 0; p < PORTS; p++) begin
        ids.push_back(queue_read(REG_OCC + p, 1));
      end
      foreach (ids[i]) begin
        wait_read(ids[i], value);
      end
    endtask

    task finish_run();
      model.final_check();
      $display("bench %s: %0d enqueues, %0d dispatches, %0d releases, %0d drops, %0d frees, queue-empty-after judged %0d/%0d",
               test_name, enq_accepted, model.n_dispatch, model.n_release, model.n_drop, model.n_free,
               model.n_flag_one, model.n_flag_zero);
      $display("bench %s: handles returned %0d to %0d cycles after their last decrement", test_name,
               model.free_wait_min, model.free_wait_max);
      $display("FIGURE cycles %0d", cycle);
      if (fail_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d failures", fail_count);
      end
      $finish;
    endtask

    // resets

    // wait until no clock edge lies within 0.1 ns of the next span, so a pin that moves in it
    // is taken at a known edge
    task clear_of_edges(real span);
      realtime core_next;
      realtime bm_next;
      forever begin
        core_next = last_core_edge + core_period_ns - $realtime;
        bm_next = last_bm_edge + bm_period_ns - $realtime;
        if (core_next > span + 0.1 && bm_next > span + 0.1 && ($realtime - last_core_edge) > 0.1 &&
            ($realtime - last_bm_edge) > 0.1) begin
          return;
        end
        #(0.05);
      end
    endtask

    task reset_assert(bit core, bit bm_domain);
      if (core) begin
        pin_rst_core_n = 0;
        core_fell_in_cycle = 1;
        core_edges_after_rise = 0;
        bm_edges_after_core_rise = 0;
        model.core_reset();
        threads.flush();
        plan.delete();
        src_q.delete();
        cur_item = null;
        dsp_hold = 0;
        stale_open = 1;
        stale_step = ($realtime < last_bm_edge + bm_quarter_ns) ? bm_cycle : -1;
      end
      if (bm_domain) begin
        pin_rst_bm_n = 0;
        bm_edges_after_rise = 0;
        bm.reset();
        model.bm_reset();
      end
      -> pins_changed;
    endtask

    task reset_release(bit core, bit bm_domain);
      if (core) begin
        pin_rst_core_n = 1;
      end
      if (bm_domain) begin
        pin_rst_bm_n = 1;
        bm.released();
      end
      -> pins_changed;
    endtask

    // a reset of minimum length, or a long one during which old tags are presented; the
    // completions sampled at the third and fourth edges after the rise probe the first edge
    task reset_pulse(bit core, bit bm_domain, bit long_pulse);
      replica_record stale[$];
      longint at;
      if (core) begin
        foreach (model.by_tag[key]) begin
          if (!model.by_tag[key].completed && stale.size() < 4) begin
            stale.push_back(model.by_tag[key]);
          end
        end
      end
      #(rng.range(1, 1300) * 0.001);
      clear_of_edges(long_pulse ? 0.0 : RESET_MIN_NS);
      reset_assert(core, bm_domain);
      if (core) begin
        wake_probe_port = rng.range(0, PORTS - 1);
      end
      if (long_pulse) begin
        at = cycle + 2;
        foreach (stale[i]) begin
          plan_add(at + i, i % LANES, 2'(rng.next32()), stale[i].port, stale[i].slot, null, CMP_IGNORED);
        end
        #(RESET_LONG_BM_PERIODS * bm_period_ns);
        clear_of_edges(0.0);
      end else begin
        #(RESET_MIN_NS);
      end
      reset_release(core, bm_domain);
      if (core) begin
        ticks(CORE_FIRST_EDGE + 2);
      end
    endtask

    // both pins low from the start, or a random state first
    task bring_up(bit from_random);
      logic [31:0] value;
      if (core_armed) begin
        if (from_random) begin
          bench_fail("a test from a random state cannot follow another test");
        end
        last_progress = cycle;
        $display("bench %s: follows the previous test, clk_core %0.3f ns", test_name, core_period_ns);
        return;
      end
      random_start = from_random;
      ready_always();
      if (!from_random) begin
        pin_rst_core_n = 0;
        pin_rst_bm_n = 0;
        -> pins_changed;
        core_armed = 1;
        bm_armed = 1;
        #(RESET_LONG_BM_PERIODS * bm_period_ns + 2.0);
        clear_of_edges(0.0);
        reset_release(1, 1);
      end else begin
        pin_rst_core_n = 1;
        pin_rst_bm_n = 1;
        -> pins_changed;
        ticks(150 + rng.range(0, 50));
        clear_of_edges(RESET_MIN_NS);
        reset_assert(1, 1);
        core_armed = 1;
        bm_armed = 1;
        #(RESET_MIN_NS);
        reset_release(1, 1);
      end
      last_progress = cycle;
      ticks(CORE_FIRST_EDGE + 2);
      read_reg(REG_DEPTH, 0, value);
      if (value < 64 || value > 128) begin
        bench_fail($sformatf("DEPTH reads %0d", value));
      end else begin
        model.set_depth(value);
      end
      $display("bench %s: seed %0d, OQ_DEPTH %0d, clk_core %0.3f ns", test_name, seed, model.depth, core_period_ns);
    endtask

    // background parents while traffic_on is set
    task traffic_loop();
      int n;
      int bank;
      forever begin
        @(core_tick);
        if (traffic_on && src_q.size() < 8) begin
          bank = -1;
          if (traffic_banks.size() != 0) begin
            bank = traffic_banks[traffic_turn % traffic_banks.size()];
          end
          // a bank short of handles waits for its frees, so that a stuck count shows as handles never returned
          if (bank >= 0 && model.pool[bank].size() < 8) begin
            traffic_starved++;
            continue;
          end
          traffic_turn++;
          if (traffic_drop_pct > 0 && rng.chance(traffic_drop_pct)) begin
            void'(make_parent(one_port(traffic_drop_port), 1, bank, 0, 1));
            traffic_drops++;
          end else begin
            n = rng.range(1, traffic_fanout_max);
            void'(make_parent(pick_ports(n, -1, quiet_port), n, bank, 0, 1));
          end
        end
      end
    endtask

    // a reset at each cycle offset from the release that frees a handle
    task free_return_sweep(bit core, bit bm_domain, int offsets);
      int_q ports;
      longint target;
      threads.delay_min = 0;
      threads.delay_max = 0;
      for (int k = 0; k < offsets; k++) begin
        drain(4000);
        void'(make_parent(one_port(rng.range(0, PORTS - 1)), 1, -1, 0, 1));
        wait_released(last_items, 400);
        target = last_items[0].rec.rel_cycle + k;
        while (cycle <= target) begin
          @(core_tick);
        end
        reset_pulse(core, bm_domain, 0);
        ticks(20);
        ports = pick_ports(3, -1, -1);
        void'(make_parent(ports, 3, -1, 0, 1));
      end
      drain(4000);
    endtask

    // runs

    task test_workload();
      longint base;
      longint start_count;
      int n;
      real enq_rate;
      real rel_rate;
      int_q ports;
      bring_up(0);
      threads.delay_min = 0;
      threads.delay_max = 24;
      threads.pct_drop = 10;

      // sustained enqueue: parents of fan-out 4 to 8 on distinct ports
      for (int i = 0; i < 640; i++) begin
        n = rng.range(4, 8);
        void'(make_parent(pick_ports(n, -1, -1), n, -1, 0, 1));
      end
      base = enq_accepted;
      while (enq_accepted < base + 256) begin
        @(core_tick);
      end
      // enq_per_cycle counts accepted enqueues over 2048 cycles from the 256th, with the source
      // never empty, dsp_ready high and fan-out of 4 or more, so E1 never lacks a credit
      $display("FIGURE activity_start_ns %0.1f", $realtime);
      start_count = enq_accepted;
      ticks(2048);
      enq_rate = real'(enq_accepted - start_count) / 2048.0;
      $display("FIGURE activity_end_ns %0.1f", $realtime);
      $display("FIGURE enq_per_cycle %0.3f", enq_rate);
      if (enq_rate < 1.0) begin
        bench_fail($sformatf("enqueue rate %0.3f per cycle, below 1.0", enq_rate));
      end
      drain(6000);

      // burst: every port backed up, then all four lanes ready
      for (int l = 0; l < LANES; l++) begin
        rel_force[l] = 0;
      end
      // each partition's parents use its own bank, so the four lanes never meet in one bank
      for (int round = 0; round < 24; round++) begin
        for (int part = 0; part < LANES; part++) begin
          void'(make_parent(pick_ports(PART_PORTS, part, -1), PART_PORTS, part, 0, 1));
        end
      end
      wait_settled(4000);
      ticks(64);
      for (int p = 0; p < PORTS; p++) begin
        if (model.port_queue[p].size() < 16) begin
          bench_fail($sformatf("port %0d holds only %0d entries before the burst", p, model.port_queue[p].size()));
        end
      end
      // rel_per_cycle counts release transfers over 128 cycles from 16 cycles after all four
      // rel_ready rise, while every lane still holds a backlog
      for (int l = 0; l < LANES; l++) begin
        rel_force[l] = 1;
        rr_count[l] = 0;
      end
      rr_check = 1;
      ticks(16);
      start_count = rel_total;
      ticks(128);
      rr_check = 0;
      rel_rate = real'(rel_total - start_count) / 128.0;
      $display("FIGURE rel_per_cycle %0.3f", rel_rate);
      if (rel_rate < 4.0) begin
        bench_fail($sformatf("release rate %0.3f per cycle, below 4.0", rel_rate));
      end
      quiet_check();
    endtask

    task test_latency();
      int port;
      int worst;
      int latency;
      enq_item held[$];
      bring_up(0);
      threads.delay_min = 0;
      threads.delay_max = 0;
      worst = 0;

      // empty queue, thread completes in the dispatch cycle
      for (int rep = 0; rep < 4; rep++) begin
        for (int part = 0; part < LANES; part++) begin
          port = part * PART_PORTS + 7 - 2 * rep;
          void'(make_parent(one_port(port), 1, -1, 0, 1));
          wait_released(last_items, 200);
          if (last_items[0].rec.cmp_cycle != last_items[0].rec.dsp_cycle) begin
            bench_fail("latency probe was not completed in its dispatch cycle");
          end
          if (last_items[0].rec.dsp_cycle != last_items[0].rec.enq_cycle + 2) begin
            bench_fail($sformatf("dispatch %0d cycles after the enqueue transfer, expected 2",
                                 last_items[0].rec.dsp_cycle - last_items[0].rec.enq_cycle));
          end
          latency = int'(last_items[0].rec.seen_cycle - last_items[0].rec.cmp_cycle);
          if (latency > worst) begin
            worst = latency;
          end
          ticks(8);
        end
      end
      $display("bench latency: write-through path worst %0d cycles", worst);

      // head already queued, completed after the queue has settled
      for (int part = 0; part < LANES; part++) begin
        port = part * PART_PORTS + 3;
        held.delete();
        for (int i = 0; i < 6; i++) begin
          void'(make_parent(one_port(port), 1, -1, 1, 1));
          held.push_back(last_items[0]);
        end
        wait_dispatched(held, 300);
        ticks(24);
        foreach (held[i]) begin
          complete_at(held[i].rec, 1'(rng.next32()) ? 2'd1 : 2'd0, rng.range(0, LANES - 1), cycle);
          wait_released(held[i:i], 200);
          latency = int'(held[i].rec.seen_cycle - held[i].rec.cmp_cycle);
          if (latency > worst) begin
            worst = latency;
          end
          ticks(20);
        end

        // later entries done first, then the head
        held.delete();
        for (int i = 0; i < 5; i++) begin
          void'(make_parent(one_port(port + 2), 1, -1, 1, 1));
          held.push_back(last_items[0]);
        end
        wait_dispatched(held, 300);
        for (int i = 1; i < 5; i++) begin
          complete_at(held[i].rec, 2'd0, -1, cycle + i);
        end
        ticks(30);
        complete_at(held[0].rec, 2'd0, part, cycle);
        wait_released(held, 200);
        latency = int'(held[0].rec.seen_cycle - held[0].rec.cmp_cycle);
        if (latency > worst) begin
          worst = latency;
        end
        ticks(10);
      end
      $display("FIGURE cmp_to_rel_cycles %0d", worst);
      if (worst > 7) begin
        bench_fail($sformatf("completion to release takes %0d cycles, limit 7", worst));
      end
      quiet_check();
    endtask

    task test_fill();
      int depth;
      int port;
      int other;
      int order[$];
      int j;
      int swap;
      int lane_a;
      int lane_b;
      logic [1:0] status_a;
      logic [31:0] value;
      enq_item full[$];
      enq_item extra[$];
      enq_item held[$];
      longint at;
      int head_slot;
      bring_up(0);
      depth = model.depth;
      threads.delay_min = 0;
      threads.delay_max = 10;
      threads.pct_drop = 20;

      // one port filled to exactly OQ_DEPTH
      port = 13;
      for (int i = 0; i < depth; i++) begin
        other = (port + 1 + rng.range(0, PORTS - 2)) % PORTS;
        void'(make_parent({port, other}, 2, -1, 0, 1));
        last_items[0].hold = 1;
        full.push_back(last_items[0]);
      end
      wait_dispatched(full, 3 * depth + 400);
      ticks(20);
      read_reg(REG_OCC + port, 1, value);

      // the next replica for the port waits at E1
      void'(make_parent(one_port(port), 1, -1, 1, 1));
      extra.push_back(last_items[0]);
      ticks(60);
      if (extra[0].rec != null) begin
        if (extra[0].rec.dispatched) begin
          bench_fail("replica dispatched to a port already at its threshold");
        end
      end

      // completed in reverse order with mixed status, two per cycle
      at = cycle + 2;
      for (int i = depth - 1; i >= 0; i--) begin
        complete_at(full[i].rec, 2'(rng.next32()), -1, at + (depth - 1 - i) / 2);
      end
      wait_released(full, 4 * depth + 200);
      wait_dispatched(extra, 200);
      complete_at(extra[0].rec, 2'd0, -1, cycle);
      wait_released(extra, 200);

      // mixed status out of order on one port
      held.delete();
      for (int i = 0; i < 40; i++) begin
        void'(make_parent(one_port(22), 1, -1, 1, 1));
        held.push_back(last_items[0]);
        order.push_back(i);
      end
      wait_dispatched(held, 400);
      for (int i = order.size() - 1; i > 0; i--) begin
        j = rng.range(0, i);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      at = cycle + 1;
      foreach (order[i]) begin
        complete_at(held[order[i]].rec, 2'(rng.next32()), -1, at + i / 2 + rng.range(0, 3));
      end
      wait_released(held, 600);

      // two lanes on one slot in one cycle: the lower lane's status counts
      held.delete();
      for (int i = 0; i < 8; i++) begin
        void'(make_parent(one_port(5), 1, -1, 1, 1));
        held.push_back(last_items[0]);
      end
      wait_dispatched(held, 300);
      at = cycle + 1;
      for (int i = 7; i >= 0; i--) begin
        lane_a = rng.range(0, LANES - 2);
        lane_b = rng.range(lane_a + 1, LANES - 1);
        status_a = 1'(rng.next32());
        complete_at(held[i].rec, status_a, lane_a, at);
        reject_at(5, held[i].rec.slot, status_a ^ 2'd1, lane_b, at);
        at += 2;
      end
      wait_released(held, 300);
      head_slot = model.tail[5];
      reject_at(5, (head_slot + depth - 1) % depth, 2'd0, -1, cycle);

      // a second completion for a slot already done, then for one already released
      held.delete();
      for (int i = 0; i < 6; i++) begin
        void'(make_parent(one_port(30), 1, -1, 1, 1));
        held.push_back(last_items[0]);
      end
      wait_dispatched(held, 300);
      at = cycle + 1;
      complete_at(held[2].rec, 2'd1, -1, at);
      complete_at(held[4].rec, 2'd0, -1, at + 1);
      reject_at(30, held[2].rec.slot, 2'd0, -1, at + 3);
      reject_at(30, held[4].rec.slot, 2'd1, -1, at + 5);
      complete_at(held[0].rec, 2'd0, -1, at + 8);
      complete_at(held[1].rec, 2'd0, -1, at + 8);
      complete_at(held[3].rec, 2'd1, -1, at + 9);
      complete_at(held[5].rec, 2'd0, -1, at + 9);
      wait_released(held, 300);
      ticks(10);
      reject_at(30, held[0].rec.slot, 2'd0, -1, cycle);

      // outside the window of an empty port, and above OQ_DEPTH
      reject_at(27, 5, 2'd0, -1, cycle + 1);
      reject_at(27, 100 % depth, 2'd1, -1, cycle + 2);
      if (depth < SLOTS) begin
        reject_at(27, depth, 2'd0, -1, cycle + 3);
        reject_at(12, SLOTS - 1, 2'd0, -1, cycle + 4);
      end

      // the head completed in the cycle it is checked, and head+1 with it
      for (int k = 0; k < 8; k++) begin
        held.delete();
        for (int i = 0; i < 3; i++) begin
          void'(make_parent(one_port(9), 1, -1, 1, 1));
          held.push_back(last_items[0]);
        end
        wait_dispatched(held, 200);
        ticks(12);
        at = cycle + 1;
        complete_at(held[0].rec, 2'd0, 0, at);
        complete_at(held[1].rec, 2'd1, 1, at + k);
        complete_at(held[2].rec, 2'd0, 2, at + k + (k % 3));
        wait_released(held, 200);
      end

      // completions outside the window at the tail, and on every lane, port and slot
      tail_walk();
      ahead_walk();
      ahead_hits(32);
      scoreboard_sweep();
      full_walk();
      quiet_check();
    endtask

    // one entry per port walks every slot, and a completion for the slot at the tail is rejected
    // each time; half the ports, each local port number in two partitions
    task tail_walk();
      int_q ports;
      int offsets[4];
      enq_item current[$];
      enq_item next[$];
      offsets = '{0, 1, 4, 5};
      for (int part = 0; part < LANES; part++) begin
        foreach (offsets[k]) begin
          ports.push_back(part * PART_PORTS + (2 * part + offsets[k]) % PART_PORTS);
        end
      end
      foreach (ports[i]) begin
        void'(make_parent(one_port(ports[i]), 1, -1, 1, 1));
        current.push_back(last_items[0]);
      end
      wait_dispatched(current, 400);
      for (int step = 0; step < model.depth; step++) begin
        foreach (ports[i]) begin
          reject_at(ports[i], model.tail[ports[i]], 2'd0, -1, cycle);
        end
        ticks(16);
        next.delete();
        foreach (ports[i]) begin
          void'(make_parent(one_port(ports[i]), 1, -1, 1, 1));
          next.push_back(last_items[0]);
        end
        wait_dispatched(next, 400);
        foreach (current[i]) begin
          complete_at(current[i].rec, 2'(i % 2), -1, cycle);
        end
        wait_released(current, 400);
        current = next;
      end
      foreach (current[i]) begin
        complete_at(current[i].rec, 2'd0, -1, cycle);
      end
      wait_released(current, 400);
    endtask

    // Two entries per port walk 24 steps. At each step the head is completed while a
    // completion for the slot at the tail, which is then head+2, comes in on other lanes in
    // the same cycle and the two after it, so that one of them meets the release grant; it
    // must be rejected, and the entry that later fills that slot must wait for its own
    // completion. A lap of depth - 1 entries per port, queued and completed in bulk, comes
    // between two such walks, so that one of them runs with the pointers' wrap bit at 1.
    // One port of each local number.
    task ahead_walk();
      int_q ports;
      enq_item lap[$];
      for (int local_port = 0; local_port < PART_PORTS; local_port++) begin
        ports.push_back((local_port % LANES) * PART_PORTS + local_port);
      end
      ahead_steps(ports, 24);
      for (int k = 0; k < model.depth - 1; k++) begin
        foreach (ports[i]) begin
          void'(make_parent(one_port(ports[i]), 1, -1, 1, 1));
          lap.push_back(last_items[0]);
        end
      end
      wait_dispatched(lap, 8 * model.depth + 400);
      foreach (lap[i]) begin
        complete_at(lap[i].rec, 2'(i % 2), -1, cycle + 1 + i / LANES);
      end
      wait_released(lap, 4 * model.depth + 800);
      ahead_steps(ports, 24);
    endtask

    task ahead_steps(int_q ports, int steps);
      enq_item current[$];
      enq_item next[$];
      longint at;
      foreach (ports[i]) begin
        void'(make_parent(one_port(ports[i]), 1, -1, 1, 1));
        current.push_back(last_items[0]);
      end
      wait_dispatched(current, 400);
      for (int step = 0; step < steps; step++) begin
        next.delete();
        foreach (ports[i]) begin
          void'(make_parent(one_port(ports[i]), 1, -1, 1, 1));
          next.push_back(last_items[0]);
        end
        wait_dispatched(next, 400);
        ticks(4);
        at = cycle + 1;
        foreach (ports[i]) begin
          complete_at(current[i].rec, 2'(step % 2), 0, at + 3 * i);
          reject_at(ports[i], model.tail[ports[i]], 2'd1, 1, at + 3 * i);
          reject_at(ports[i], model.tail[ports[i]], 2'd0, 2, at + 3 * i + 1);
          reject_at(ports[i], model.tail[ports[i]], 2'd1, 3, at + 3 * i + 2);
        end
        wait_released(current, 400);
        current = next;
      end
      foreach (current[i]) begin
        complete_at(current[i].rec, 2'd0, -1, cycle);
      end
      wait_released(current, 400);
    endtask

    // Each port holds three entries per step. The head and head+2 are completed on two
    // lanes in one cycle, so head+2 is taken by the bypass in the cycle of the head's grant,
    // and head+1 follows two cycles later. A step releases three entries, and the lane of
    // head+2 moves so that, from any start slot, 32 steps give each lane every slot bit at
    // 0 and at 1. Two ports of different partitions go together on the four lanes, pairs
    // three cycles apart, and the next step's entries are queued behind while a step runs.
    task ahead_hits(int steps);
      int_q ports;
      enq_item current[$];
      enq_item next[$];
      int lane;
      int count;
      longint at;
      for (int local_port = 0; local_port < PART_PORTS; local_port++) begin
        for (int part = 0; part < LANES; part++) begin
          ports.push_back(part * PART_PORTS + local_port);
        end
      end
      count = ports.size();
      for (int k = 0; k < 3; k++) begin
        foreach (ports[i]) begin
          void'(make_parent(one_port(ports[i]), 1, -1, 1, 1));
          current.push_back(last_items[0]);
        end
      end
      for (int step = 0; step < steps; step++) begin
        wait_dispatched(current, 600);
        ticks(4);
        lane = (step + step / 4 + step / 16) % LANES;
        at = cycle + 1;
        foreach (ports[i]) begin
          complete_at(current[i].rec, 2'(step % 2), (lane + i % 2 + 2) % LANES, at + 3 * (i / 2));
          complete_at(current[2 * count + i].rec, 2'(i % 2), (lane + i % 2) % LANES, at + 3 * (i / 2));
          complete_at(current[count + i].rec, 2'd0, -1, at + 3 * (i / 2) + 2);
        end
        next.delete();
        if (step < steps - 1) begin
          for (int k = 0; k < 3; k++) begin
            foreach (ports[i]) begin
              void'(make_parent(one_port(ports[i]), 1, -1, 1, 1));
              next.push_back(last_items[0]);
            end
          end
        end
        wait_released(current, 3 * count + 200);
        current = next;
      end
    endtask

    // every port filled and completed from the tail back, so every slot's done and status
    // flops are set from each lane in turn; the two head slots are queued again and completed deep
    task scoreboard_sweep();
      int_q all_ports;
      enq_item full[$];
      enq_item again[$];
      replica_record rec;
      longint at;
      int depth;
      depth = model.depth;
      for (int p = 0; p < PORTS; p++) begin
        all_ports.push_back(p);
      end
      for (int lap = 0; lap < LANES; lap++) begin
        full.delete();
        again.delete();
        for (int i = 0; i < depth; i++) begin
          void'(make_parent(all_ports, PORTS, -1, 1, 1));
          foreach (last_items[k]) begin
            full.push_back(last_items[k]);
          end
        end
        wait_dispatched(full, 3 * depth * PORTS);
        ticks(10);
        at = cycle;
        for (int i = depth - 1; i >= 2; i--) begin
          for (int p = 0; p < PORTS; p++) begin
            rec = full[i * PORTS + p].rec;
            complete_at(rec, 2'(1 - (lap >> 1)), (rec.slot + p + lap) % LANES, at + (depth - 1 - i) * PORTS / LANES);
          end
        end
        while (plan.size() != 0) begin
          @(core_tick);
        end
        for (int i = 1; i >= 0; i--) begin
          for (int p = 0; p < PORTS; p++) begin
            complete_at(full[i * PORTS + p].rec, 2'd0, -1, cycle);
          end
        end
        for (int i = 0; i < 2; i++) begin
          void'(make_parent(all_ports, PORTS, -1, 1, 1));
          foreach (last_items[k]) begin
            again.push_back(last_items[k]);
          end
        end
        wait_dispatched(again, 2000);
        foreach (again[k]) begin
          complete_at(again[k].rec, 2'd1, (again[k].rec.slot + k + lap) % LANES, cycle);
        end
        wait_released(full, 4 * depth * PORTS);
        wait_released(again, 400);
      end
    endtask

    // The ports of partition 0, whose logic the partition's own sign-off mutates, are kept
    // full for OQ_DEPTH steps, so that each head visits every slot with its queue full. At
    // each step the newest entry, in the slot just behind the head, is completed before the
    // head. A done bit cleared late by the head's release is then still set when that slot's
    // new entry completes, and the completion is rejected.
    task full_walk();
      enq_item queued[PART_PORTS][$];
      enq_item items[$];
      enq_item heads[$];
      longint at;
      int depth;
      depth = model.depth;
      for (int k = 0; k < depth; k++) begin
        for (int p = 0; p < PART_PORTS; p++) begin
          void'(make_parent(one_port(p), 1, -1, 1, 1));
          queued[p].push_back(last_items[0]);
          items.push_back(last_items[0]);
        end
      end
      wait_dispatched(items, 3 * depth * PART_PORTS);
      for (int step = 0; step < depth; step++) begin
        ticks(2);
        at = cycle + 1;
        heads.delete();
        for (int p = 0; p < PART_PORTS; p++) begin
          complete_at(queued[p][$].rec, 2'(step % 2), -1, at + p / LANES);
          heads.push_back(queued[p][0]);
          if (!queued[p][0].rec.completed) begin
            complete_at(queued[p][0].rec, 2'((step + p) % 2), -1, at + 3 + p / LANES);
          end
        end
        wait_released(heads, 400);
        items.delete();
        for (int p = 0; p < PART_PORTS; p++) begin
          void'(queued[p].pop_front());
          void'(make_parent(one_port(p), 1, -1, 1, 1));
          queued[p].push_back(last_items[0]);
          items.push_back(last_items[0]);
        end
        wait_dispatched(items, 400);
      end
      items.delete();
      at = cycle + 1;
      for (int k = 0; k < depth; k++) begin
        for (int p = 0; p < PART_PORTS; p++) begin
          items.push_back(queued[p][k]);
          if (!queued[p][k].rec.completed) begin
            complete_at(queued[p][k].rec, 2'd0, -1, at + (k * PART_PORTS + p) / LANES);
          end
        end
      end
      wait_released(items, 4 * depth * PART_PORTS);
    endtask

    task test_config();
      int depth;
      int saved[PORTS];
      int ids[$];
      logic [31:0] value;
      logic [31:0] enables;
      enq_item held[$];
      longint start_count;
      real rate;
      int_q ports;
      int n;
      bring_up(0);
      depth = model.depth;
      threads.delay_min = 0;
      threads.delay_max = 12;

      // reset values
      ids.push_back(queue_read(REG_PORT_ENABLE, 1));
      ids.push_back(queue_read(REG_DEPTH, 1));
      for (int p = 0; p < PORTS; p++) begin
        ids.push_back(queue_read(REG_THRESH + p, 1));
      end
      for (int a = 1; a <= 4; a++) begin
        ids.push_back(queue_read(a, 1));
      end

      // thresholds are clamped into 1 to OQ_DEPTH
      queue_write(REG_THRESH + 3, 0);
      queue_write(REG_THRESH + 4, depth);
      queue_write(REG_THRESH + 5, 255);
      queue_write(REG_THRESH + 6, 1);
      queue_write(REG_THRESH + 7, depth - 1);
      queue_write(REG_THRESH + 8, depth + 1);
      for (int p = 3; p <= 8; p++) begin
        ids.push_back(queue_read(REG_THRESH + p, 1));
      end
      foreach (ids[i]) begin
        wait_read(ids[i], value);
      end
      ids.delete();

      // reads whose data field holds a legal threshold leave every register as it was
      for (int a = 0; a < 8'h60; a++) begin
        void'(queue_read_data(8'(a), 1 + (a * 7) % (depth - 1)));
      end
      read_back_all();
      saved = model.thresh;
      for (int p = 0; p < PORTS; p++) begin
        queue_write(REG_THRESH + p, 2 + (p * 5) % (depth - 2));
        void'(queue_read_data(REG_THRESH + (p + 1) % PORTS, 1 + p));
      end
      read_back_all();
      for (int p = 0; p < PORTS; p++) begin
        queue_write(REG_THRESH + p, saved[p]);
      end
      read_back_all();

      // threshold 1 lets one replica of port 3 out at a time
      for (int i = 0; i < 3; i++) begin
        void'(make_parent(one_port(3), 1, -1, 1, 1));
        held.push_back(last_items[0]);
      end
      void'(make_parent(one_port(10), 1, -1, 0, 1));
      ticks(60);
      if (!held[0].rec.dispatched || held[1].rec.dispatched) begin
        bench_fail("threshold 1 did not hold the second replica");
      end
      complete_at(held[0].rec, 2'd0, -1, cycle);
      wait_dispatched(held[1:1], 100);
      ticks(30);
      if (held[2].rec.dispatched) begin
        bench_fail("threshold 1 did not hold the third replica");
      end
      complete_at(held[1].rec, 2'd1, -1, cycle);
      wait_dispatched(held[2:2], 100);
      complete_at(held[2].rec, 2'd0, -1, cycle);
      drain(2000);
      queue_write(REG_THRESH + 3, depth);

      // disabled ports drop replicas and still count them
      enables = ~((32'd1 << 2) | (32'd1 << 17) | (32'd1 << 30));
      queue_write(REG_PORT_ENABLE, enables);
      read_reg(REG_PORT_ENABLE, 1, value);
      void'(make_parent({2, 11, 17, 20}, 4, -1, 0, 1));
      void'(make_parent(one_port(30), 1, -1, 0, 1));
      void'(make_parent({17, 2, 30}, 3, -1, 0, 1));
      void'(make_parent({5, 17}, 2, -1, 0, 1));
      void'(make_parent({30, 2, 17, 9}, 4, -1, 0, 1));
      void'(make_parent(one_port(17), 0, -1, 0, 1));
      drain(3000);

      // first replicas dropped one per cycle into one bank
      start_count = enq_accepted;
      for (int i = 0; i < 48; i++) begin
        void'(make_parent(one_port(2), 1, 3, 0, 1));
      end
      while (enq_accepted < start_count + 8) begin
        @(core_tick);
      end
      start_count = enq_accepted;
      ticks(32);
      rate = real'(enq_accepted - start_count) / 32.0;
      $display("bench config: dropped first replicas into one bank at %0.3f per cycle", rate);
      if (rate < 1.0) begin
        bench_fail($sformatf("dropped first replicas into one bank taken at %0.3f per cycle", rate));
      end
      drain(3000);
      queue_write(REG_PORT_ENABLE, '1);

      // configuration errors
      ids.push_back(queue_read(8'h06, 1));
      ids.push_back(queue_read(8'h1F, 1));
      ids.push_back(queue_read(8'h60, 1));
      ids.push_back(queue_read(8'hFF, 1));
      queue_write(8'h07, rng.next32());
      queue_write(8'h9A, rng.next32());
      queue_write(REG_DEPTH, 7);
      queue_write(REG_OCC + 1, 3);
      queue_reserved();
      queue_reserved();
      ids.push_back(queue_read(REG_DEPTH, 1));
      ids.push_back(queue_read(REG_OCC + 1, 1));
      foreach (ids[i]) begin
        wait_read(ids[i], value);
      end
      ids.delete();
      ticks(20);
      read_reg(REG_ERR_CFG, 1, value);
      queue_write(REG_ERR_CFG, rng.next32());
      read_reg(REG_ERR_CFG, 1, value);

      // completion, status and count errors, each read and cleared
      reject_at(31, 3, 2'd0, 0, cycle + 1);
      reject_at(31, 9, 2'd1, 3, cycle + 1);
      reject_at(31, 0, 2'd0, -1, cycle + 4);
      ticks(30);
      read_reg(REG_ERR_CMP, 1, value);
      queue_write(REG_ERR_CMP, 0);
      read_reg(REG_ERR_CMP, 1, value);
      void'(make_parent(one_port(14), 1, -1, 1, 1));
      held.delete();
      held.push_back(last_items[0]);
      wait_dispatched(held, 100);
      complete_at(held[0].rec, 2'd2, -1, cycle);
      wait_released(held, 100);
      ticks(10);
      read_reg(REG_ERR_STATUS, 1, value);
      queue_write(REG_ERR_STATUS, '1);
      read_reg(REG_ERR_STATUS, 1, value);
      void'(make_parent({21, 6}, 1, -1, 0, 1));
      drain(2000);
      ticks(30);
      read_reg(REG_ERR_COUNT, 1, value);
      queue_write(REG_ERR_COUNT, 0);
      read_reg(REG_ERR_COUNT, 1, value);

      // configuration writes in mid-traffic
      threads.delay_max = 20;
      for (int i = 0; i < 300; i++) begin
        n = rng.range(2, 6);
        void'(make_parent(pick_ports(n, -1, -1), n, -1, 0, 1));
        if (i % 6 == 5) begin
          case (rng.range(0, 4))
            0: queue_write(REG_THRESH + rng.range(0, PORTS - 1), rng.range(2, depth));
            1: begin
              enables = '1;
              enables[rng.range(0, PORTS - 1)] = 1'b0;
              if (rng.chance(50)) begin
                enables[rng.range(0, PORTS - 1)] = 1'b0;
              end
              queue_write(REG_PORT_ENABLE, enables);
            end
            2: void'(queue_read(REG_PORT_ENABLE, 1));
            3: void'(queue_read(REG_THRESH + rng.range(0, PORTS - 1), 1));
            default: void'(queue_read(REG_OCC + rng.range(0, PORTS - 1), 0));
          endcase
        end
      end
      queue_write(REG_PORT_ENABLE, '1);
      read_back_all();
      quiet_check();
    endtask

    // lanes shown in order, one transfer each, with gap cycles between
    task release_sequence(int lanes[$], int gap);
      foreach (lanes[i]) begin
        rel_force[lanes[i]] = 1;
        @(core_tick);
        rel_force[lanes[i]] = 0;
        ticks(gap);
      end
    endtask

    task wait_lanes_valid(logic [3:0] lanes, int limit);
      longint deadline;
      deadline = cycle + limit;
      while ((vif.rel_valid & lanes) !== lanes) begin
        if (cycle > deadline) begin
          bench_fail("release lanes did not present their entries");
          return;
        end
        @(core_tick);
      end
    endtask

    task test_refcount();
      int n;
      int bank;
      int_q ports;
      enq_item group[$];
      longint start_count;
      real rate;
      bring_up(0);
      threads.delay_min = 0;
      threads.delay_max = 0;

      // free credits withheld on lane 0, first replicas to two banks, zero-delay threads
      bm.withhold[0] = 1;
      for (int i = 0; i < 60; i++) begin
        void'(make_parent(one_port(rng.range(0, PORTS - 1)), 1, i % 2, 0, 1));
      end
      for (int i = 0; i < 40; i++) begin
        n = rng.range(2, 4);
        void'(make_parent(pick_ports(n, -1, -1), n, (i % 2) * 2, 0, 1));
      end
      wait_settled(2000);
      start_count = cycle;
      while (!model.replicas_idle()) begin
        if (cycle > start_count + 400) begin
          bench_fail("releases wait on the free return while credits are withheld");
          dump_state();
          break;
        end
        @(core_tick);
      end
      ticks(100);
      bm.withhold[0] = 0;
      drain(4000);

      // decrements H, G, H in one bank with gaps of 0 to 3 cycles
      for (int gap = 0; gap < 4; gap++) begin
        for (int l = 0; l < LANES; l++) begin
          rel_force[l] = 0;
        end
        bank = gap;
        void'(make_parent({0, 16, 24}, 3, bank, 0, 1));
        void'(make_parent({8, 9}, 2, bank, 0, 1));
        wait_settled(300);
        wait_lanes_valid(4'b1111, 100);
        release_sequence({0, 1, 2, 3, 1}, gap);
        void'(make_parent({1, 2, 3}, 3, bank, 0, 1));
        void'(make_parent({10, 11}, 2, bank, 0, 1));
        wait_settled(300);
        wait_lanes_valid(4'b0011, 100);
        release_sequence({0, 1, 0, 1, 0}, gap);
        ready_always();
        drain(2000);
      end

      // all four lanes decrement different handles of one bank
      threads.delay_max = 4;
      for (int l = 0; l < LANES; l++) begin
        rel_force[l] = 0;
      end
      for (int part = 0; part < LANES; part++) begin
        for (int k = 0; k < 12; k++) begin
          void'(make_parent(pick_ports(4, part, -1), 4, 0, 0, 1));
        end
      end
      wait_settled(1000);
      ticks(40);
      for (int l = 0; l < LANES; l++) begin
        rel_force[l] = 1;
      end
      ticks(40);
      start_count = rel_total;
      ticks(96);
      rate = real'(rel_total - start_count) / 96.0;
      $display("FIGURE bank_fallback_rel_per_cycle %0.3f", rate);
      if (rate < 0.9) begin
        bench_fail($sformatf("four lanes on one bank release %0.3f per cycle", rate));
      end
      ready_always();
      drain(3000);

      // four lanes decrement one handle in one cycle: exact, over by one, two handles
      threads.delay_max = 0;
      for (int c = 0; c < 3; c++) begin
        for (int l = 0; l < LANES; l++) begin
          rel_force[l] = 0;
        end
        group.delete();
        if (c < 2) begin
          void'(make_parent({4, 12, 20, 28}, 4 - c, -1, 0, 1));
          group = last_items;
        end else begin
          bank = rng.range(0, BANKS - 1);
          void'(make_parent({6, 14}, 2, bank, 0, 1));
          group = last_items;
          void'(make_parent({22, 30}, 2, bank, 0, 1));
          foreach (last_items[i]) begin
            group.push_back(last_items[i]);
          end
        end
        wait_settled(300);
        wait_lanes_valid(4'b1111, 100);
        for (int l = 0; l < LANES; l++) begin
          rel_force[l] = 1;
        end
        @(core_tick);
        for (int l = 0; l < LANES; l++) begin
          rel_force[l] = 0;
        end
        foreach (group[i]) begin
          if (!group[i].rec.released || group[i].rec.rel_cycle != group[0].rec.rel_cycle) begin
            bench_fail("four lanes did not release in one cycle");
          end
        end
        ready_always();
        drain(2000);
      end

      // fan-out 0 frees at once; its own replica then counts an error
      void'(make_parent(one_port(7), 0, -1, 0, 1));
      drain(2000);

      // a count that runs over while the free queue is full
      bm.withhold[1] = 1;
      for (int i = 0; i < 40; i++) begin
        void'(make_parent(one_port(rng.range(0, PORTS - 1)), 1, 2, 0, 1));
      end
      void'(make_parent({3, 19}, 1, 2, 0, 1));
      wait_settled(1000);
      ticks(100);
      bm.withhold[1] = 0;
      drain(3000);

      // free-return fifo and round robin
      threads.delay_max = 0;
      free_fifo_upper_half();
      free_return_turns();

      // first replicas into one bank at one per cycle
      for (int l = 0; l < LANES; l++) begin
        rel_force[l] = 0;
      end
      start_count = enq_accepted;
      for (int i = 0; i < 64; i++) begin
        void'(make_parent(one_port(i % PORTS), 1, 1, 0, 1));
      end
      while (enq_accepted < start_count + 8) begin
        @(core_tick);
      end
      start_count = enq_accepted;
      ticks(48);
      rate = real'(enq_accepted - start_count) / 48.0;
      $display("FIGURE init_enq_per_cycle %0.3f", rate);
      if (rate < 1.0) begin
        bench_fail($sformatf("first replicas into one bank taken at %0.3f per cycle", rate));
      end
      quiet_check();
    endtask

    // lane 0 runs out of credits with its fifo read pointer at 13 of 16, then frees pile up
    // behind it; the run has no reset after bring-up, so the pointer counts every handle sent
    task free_fifo_upper_half();
      int stop;
      int extra;
      int frees;
      drain(3000);
      bm.withhold[0] = 1;
      bm_ticks(12);
      stop = bm.received[0] + bm.credits[0];
      extra = (13 - stop % 16 + 16) % 16;
      bm.grant(0, extra);
      frees = bm.credits[0] + extra + 24;
      for (int i = 0; i < frees; i++) begin
        void'(make_parent(one_port(rng.range(0, PORTS - 1)), 1, i % 2, 0, 1));
      end
      wait_settled(3000);
      ticks(150);
      if (bm.received[0] % 16 != 13) begin
        bench_fail($sformatf("lane 0 stopped after %0d handles, expected 13 modulo 16", bm.received[0]));
      end
      bm.withhold[0] = 0;
      drain(4000);
    endtask

    // banks 2 and 3 take turns on lane 1 while both hold frees
    task free_return_turns();
      int n;
      int order[$];
      drain(3000);
      bm.withhold[1] = 1;
      bm_ticks(12);

      // the lane spends its credits and its fifo fills from bank 2 alone
      n = bm.credits[1] + 9;
      for (int i = 0; i < n; i++) begin
        void'(make_parent(one_port(rng.range(0, PORTS - 1)), 1, 2, 0, 1));
      end
      wait_settled(2000);
      ticks(100);
      for (int i = 0; i < 4; i++) begin
        void'(make_parent(one_port(rng.range(0, PORTS - 1)), 1, 2, 0, 1));
        void'(make_parent(one_port(rng.range(0, PORTS - 1)), 1, 3, 0, 1));
      end
      wait_settled(1000);
      ticks(100);
      frh_order[1].delete();
      frh_logging = 1;
      bm.withhold[1] = 0;
      drain(3000);
      frh_logging = 0;

      // the fifo's eight leave first, then the banks alternate
      order = frh_order[1];
      if (order.size() < 14) begin
        bench_fail($sformatf("lane 1 returned %0d handles after its credits came back", order.size()));
      end else begin
        for (int i = 8; i < 14; i++) begin
          if (bank_of(order[i]) == bank_of(order[i - 1])) begin
            bench_fail($sformatf("lane 1 returned handle %0d from bank %0d twice in a row", i, bank_of(order[i])));
          end
        end
      end
    endtask

    // a lane's backlog must leave in consecutive cycles once ready is high
    task check_back_to_back(int lanes[$], int count);
      longint first[LANES];
      longint base[LANES];
      foreach (lanes[i]) begin
        base[lanes[i]] = rel_lane_count[lanes[i]];
      end
      foreach (lanes[i]) begin
        rel_force[lanes[i]] = 1;
      end
      @(core_tick);
      foreach (lanes[i]) begin
        first[lanes[i]] = rel_lane_last[lanes[i]];
      end
      ticks(count + 10);
      foreach (lanes[i]) begin
        if (rel_lane_count[lanes[i]] - base[lanes[i]] != count ||
            rel_lane_last[lanes[i]] - first[lanes[i]] != count - 1) begin
          bench_fail($sformatf("lane %0d released %0d entries over %0d cycles, expected %0d back to back",
                               lanes[i], rel_lane_count[lanes[i]] - base[lanes[i]],
                               rel_lane_last[lanes[i]] - first[lanes[i]] + 1, count));
        end
      end
    endtask

    task test_relstall();
      int n;
      int_q ports;
      enq_item pair[$];
      int backlog_port[LANES];
      bring_up(0);
      backlog_port = '{1, 10, 23, 30};
      threads.delay_min = 0;
      threads.delay_max = 4;

      // one port back to back
      rel_force[1] = 0;
      for (int i = 0; i < 40; i++) begin
        void'(make_parent(one_port(12), 1, -1, 0, 1));
      end
      wait_settled(600);
      ticks(30);
      check_back_to_back({1}, 40);
      ready_always();

      // all four lanes back to back
      for (int l = 0; l < LANES; l++) begin
        rel_force[l] = 0;
      end
      for (int i = 0; i < 40; i++) begin
        void'(make_parent({3, 11, 19, 27}, 4, -1, 0, 1));
      end
      wait_settled(600);
      ticks(30);
      check_back_to_back({0, 1, 2, 3}, 40);
      ready_always();

      // toggled ready on a backlog: the lane stays valid while it holds entries
      for (int l = 0; l < LANES; l++) begin
        rel_force[l] = 0;
      end
      for (int i = 0; i < 30; i++) begin
        void'(make_parent({1, 10, 23, 30}, 4, -1, 0, 1));
      end
      wait_settled(600);
      ticks(30);
      for (int l = 0; l < LANES; l++) begin
        rel_force[l] = -1;
        rel_ready_pct[l] = 50;
      end
      while (!model.replicas_idle()) begin
        @(core_tick);
        for (int l = 0; l < LANES; l++) begin
          if (model.port_queue[backlog_port[l]].size() > 1 && vif.rel_valid[l] !== 1'b1) begin
            bench_fail($sformatf("lane %0d idle with a backlog", l));
          end
        end
      end
      ready_always();

      // traffic with ready toggled on every lane
      dsp_ready_pct = 70;
      for (int l = 0; l < LANES; l++) begin
        rel_ready_pct[l] = 50;
      end
      threads.delay_max = 20;
      for (int i = 0; i < 150; i++) begin
        n = rng.range(2, 5);
        void'(make_parent(pick_ports(n, -1, -1), n, -1, 0, 1));
      end
      wait_settled(4000);
      ready_always();
      drain(3000);

      // the last replica held 100 cycles on the output: no free before its transfer
      threads.delay_max = 0;
      for (int v = 0; v < 2; v++) begin
        rel_force[2] = 0;
        void'(make_parent({4, 20}, 2, -1, 0, 1));
        pair = last_items;
        wait_released(pair[0:0], 200);
        wait_lanes_valid(4'b0100, 100);
        ticks(100);
        if (pair[1].rec.released) begin
          bench_fail("release transfer with rel_ready low");
        end
        rel_force[2] = 1;
        drain(1000);
        ready_always();
      end
      quiet_check();
    endtask

    // Fan-out-1 parents whose handles all fall in bank 0, with lane 0's credits withheld
    // until about 560 frees of the bank are owed, or until no release has come for 500
    // cycles, which is where the deferred-count hold stops the bank. From close to the hold
    // on, a quarter of the first replicas go to a disabled port, each an initialisation to
    // zero. Credits then return one per 20 clk_bm cycles while the traffic goes on, and then
    // at the full rate. The bank takes an initialisation and a decrement for each parent and
    // issues its initialisations first, so the stream offers half a parent a cycle, or the
    // decrements would wait behind the initialisations and no free would be owed.
    task test_deferred_hold();
      longint last_release;
      longint last_free_cycle;
      int last_free;
      longint start;
      longint start_count;
      int drops_before;
      real rate;
      bring_up(0);
      threads.delay_min = 0;
      threads.delay_max = 8;
      queue_write(REG_PORT_ENABLE, ~(32'd1 << HOLD_DROP_PORT));
      bm.withhold[0] = 1;
      traffic_fanout_max = 1;
      quiet_port = HOLD_DROP_PORT;
      traffic_banks = {0};
      traffic_drop_port = HOLD_DROP_PORT;
      enq_gap_pct = 50;
      traffic_on = 1;

      // credits withheld
      // The releases stop for 500 cycles at most here, well inside the no-progress
      // watchdog, and from then on every credit returns a handle.
      start = cycle;
      last_release = cycle;
      while (model.bank_owed[0] < HOLD_OWED && cycle - last_release < HOLD_QUIET) begin
        @(core_tick);
        for (int l = 0; l < LANES; l++) begin
          if (rel_lane_last[l] > last_release) begin
            last_release = rel_lane_last[l];
          end
        end
        if (model.bank_owed[0] >= HOLD_DROPS_FROM) begin
          traffic_drop_pct = 25;
        end
      end
      $display("bench %s: credits withheld for %0d cycles, %0d frees of bank 0 owed, last release %0d cycles ago, %0d first replicas dropped",
               test_name, cycle - start, model.bank_owed[0], cycle - last_release, traffic_drops);
      if (traffic_drops == 0) begin
        bench_fail("no first replica reached the disabled port before the credits returned");
      end

      // credits one per 20 clk_bm cycles, traffic going on
      drops_before = traffic_drops;
      start_count = enq_accepted;
      start = cycle;
      bm.spacing[0] = HOLD_SPACING;
      bm.withhold[0] = 0;
      bm_ticks(HOLD_SLOW_CREDITS * HOLD_SPACING);
      $display("bench %s: %0d credits one per %0d clk_bm cycles over %0d cycles, %0d enqueues, %0d of them dropped",
               test_name, HOLD_SLOW_CREDITS, HOLD_SPACING, cycle - start, enq_accepted - start_count,
               traffic_drops - drops_before);

      // full rate
      bm.spacing[0] = 0;
      traffic_drop_pct = 0;
      ticks(200);
      start_count = enq_accepted;
      ticks(512);
      rate = real'(enq_accepted - start_count) / 512.0;
      $display("FIGURE hold_resumed_enq_per_cycle %0.3f", rate);
      if (rate < 0.4) begin
        bench_fail($sformatf("enqueue resumed at only %0.3f per cycle once credits came back", rate));
      end

      // drain with one credit per 8 clk_bm cycles, then at the full rate
      // With the lane's fifo and the free queue full, the scan returns the deferred handles
      // one at a time, so the count ends exactly. A count that wrapped reaches zero with its
      // handles still deferred, where scans in flight together could take it below zero again.
      traffic_on = 0;
      bm.spacing[0] = HOLD_DRAIN_SPACING;
      start = cycle;
      last_free = model.n_free;
      last_free_cycle = cycle;
      while (model.bank_owed[0] != 0 && cycle - last_free_cycle < HOLD_QUIET) begin
        @(core_tick);
        if (model.n_free != last_free) begin
          last_free = model.n_free;
          last_free_cycle = cycle;
        end
      end
      $display("bench %s: drained at one credit per %0d clk_bm cycles for %0d cycles, %0d frees of bank 0 still owed",
               test_name, HOLD_DRAIN_SPACING, cycle - start, model.bank_owed[0]);
      bm.spacing[0] = 0;
      drain(2000);
      $display("bench %s: frees of bank 0 owed at most %0d", test_name, model.bank_owed_peak[0]);
      queue_write(REG_PORT_ENABLE, '1);
      quiet_check();
    endtask

    // Fan-out-1 parents at the full enqueue rate whose handles alternate between banks 0
    // and 1, both on free-return lane 0, with credits granted as the buffer manager
    // returns them. The lane returns one handle per clk_bm cycle, fewer than the enqueue
    // brings, so the deferred counts climb to the hold, the releases then slow to the
    // lane's rate and the ports fill to their threshold, and the enqueue must follow. A
    // window below 0.95 enqueues a cycle marks the hold. The threshold of 8 keeps the
    // ports' backlog within the two banks' handles, or the handle supply and not the unit
    // would hold the stream.
    task test_one_lane();
      longint start;
      longint hold_cycle;
      longint window_count;
      longint free_count;
      real lane_rate;
      real rate;
      bring_up(0);
      threads.delay_min = 0;
      threads.delay_max = 8;
      traffic_fanout_max = 1;
      quiet_port = -1;
      // The buffer manager returns each credit within two clk_bm cycles, so that its eight
      // credits keep the lane busy.
      bm.delay_max = 2;
      for (int p = 0; p < PORTS; p++) begin
        queue_write(REG_THRESH + p, ONE_LANE_THRESHOLD);
      end
      traffic_banks = {0, 1};
      traffic_on = 1;
      lane_rate = core_period_ns / bm_period_ns;
      while (enq_accepted < 64) begin
        @(core_tick);
      end
      start = cycle;
      hold_cycle = -1;
      while (hold_cycle < 0 || cycle < hold_cycle + 256 || cycle < start + ONE_LANE_CYCLES - ONE_LANE_WINDOW) begin
        if (cycle > start + ONE_LANE_CYCLES_MAX) begin
          bench_fail($sformatf("enqueue still above 0.95 per cycle after %0d cycles of one lane's handles", cycle - start));
          break;
        end
        window_count = enq_accepted;
        ticks(256);
        rate = real'(enq_accepted - window_count) / 256.0;

        if (hold_cycle < 0 && rate < 0.95) begin
          hold_cycle = cycle;
          $display("bench %s: enqueue fell to %0.3f per cycle %0d cycles into the stream, frees owed %0d and %0d",
                   test_name, rate, cycle - start, model.bank_owed[0], model.bank_owed[1]);
        end
      end
      window_count = enq_accepted;
      free_count = model.n_free;
      ticks(ONE_LANE_WINDOW);
      rate = real'(enq_accepted - window_count) / real'(ONE_LANE_WINDOW);
      $display("FIGURE one_lane_enq_per_cycle %0.3f", rate);
      $display("FIGURE one_lane_free_per_cycle %0.3f", real'(model.n_free - free_count) / real'(ONE_LANE_WINDOW));
      if (traffic_starved != 0) begin
        bench_fail($sformatf("the stream waited %0d cycles for handles, so it was not the unit that held the enqueue",
                             traffic_starved));
      end
      $display("bench %s: %0d cycles of the stream, lane rate %0.3f handles per clk_core cycle, frees owed at most %0d and %0d",
               test_name, cycle - start, lane_rate, model.bank_owed_peak[0], model.bank_owed_peak[1]);
      if (rate > lane_rate + 0.02 || rate < lane_rate - 0.05) begin
        bench_fail($sformatf("enqueue at %0.3f per cycle with the lane at %0.3f", rate, lane_rate));
      end
      traffic_on = 0;
      drain(8000);
      for (int p = 0; p < PORTS; p++) begin
        queue_write(REG_THRESH + p, model.depth);
      end
      quiet_check();
    endtask

    task test_reset_core();
      logic [31:0] value;
      int depth;
      bring_up(0);
      depth = model.depth;
      threads.delay_min = 0;
      threads.delay_max = 20;
      traffic_fanout_max = 6;
      quiet_port = -1;
      traffic_on = 1;
      for (int r = 0; r < 3; r++) begin
        queue_write(REG_THRESH + 5, 7);
        queue_write(REG_PORT_ENABLE, ~(32'd1 << 9));
        ticks(300 + rng.range(0, 200));
        reset_pulse(1, 0, r == 0);
        read_reg(REG_PORT_ENABLE, 1, value);
        read_reg(REG_THRESH + 5, 1, value);
      end
      traffic_on = 0;
      drain(4000);
      free_return_sweep(1, 0, 20);
      quiet_check();
    endtask

    task test_reset_bm();
      int base[FRH_LANES];
      longint deadline;
      bring_up(0);
      threads.delay_min = 0;
      threads.delay_max = 20;
      traffic_fanout_max = 3;
      quiet_port = -1;
      traffic_on = 1;
      ticks(300);

      // frees pile up, then the reset; the first counted edge gets exactly one credit
      bm.withhold[0] = 1;
      bm.withhold[1] = 1;
      deadline = cycle + 3000;
      while (model.frees_owed_on_lane(0) < 20 || model.frees_owed_on_lane(1) < 20) begin
        if (cycle > deadline) begin
          bench_fail("frees did not pile up");
          break;
        end
        ticks(10);
      end
      bm.probe = 1;
      bm_noise = 1;
      reset_pulse(0, 1, 0);
      bm_noise = 0;
      for (int l = 0; l < FRH_LANES; l++) begin
        base[l] = bm.received[l];
      end
      bm_ticks(80);
      for (int l = 0; l < FRH_LANES; l++) begin
        if (bm.probe_mask[BM_FIRST_EDGE] && bm.probe_counted[l] != 1) begin
          bench_fail("the credit probe did not reach the first counted edge");
        end
        if (bm.received[l] - base[l] != bm.probe_counted[l]) begin
          bench_fail($sformatf("lane %0d sent %0d handles on %0d credits from the edges after its reset", l,
                               bm.received[l] - base[l], bm.probe_counted[l]));
        end
      end
      bm.probe = 0;
      for (int l = 0; l < FRH_LANES; l++) begin
        bm.withhold[l] = 0;
        bm.owed[l] += bm.grant_depth - bm.probe_counted[l];
      end
      ticks(300);

      // again with credits flowing, held low for a while
      bm_noise = 1;
      reset_pulse(0, 1, 1);
      bm_noise = 0;
      ticks(300);
      traffic_on = 0;
      drain(4000);
      free_return_sweep(0, 1, 20);
      quiet_check();
    endtask

    task test_reset_both();
      bring_up(1);
      threads.delay_min = 0;
      threads.delay_max = 20;
      traffic_fanout_max = 6;
      quiet_port = -1;
      traffic_on = 1;
      for (int r = 0; r < 2; r++) begin
        ticks(300 + rng.range(0, 200));
        reset_pulse(1, 1, r == 1);
      end
      ticks(300);
      traffic_on = 0;
      drain(4000);
      free_return_sweep(1, 1, 20);
      quiet_check();
    endtask

    task test_random();
      int depth;
      int n;
      int fanout;
      int port;
      int slot;
      int roll;
      int_q ports;
      enq_item first_set[$];
      enq_item second_set[$];
      logic [31:0] gen_enable;
      logic [31:0] enables;
      longint deadline;
      longint next_change;
      longint next_error;
      longint withhold_end;
      bring_up(0);
      depth = model.depth;
      threads.delay_min = 0;
      threads.delay_max = 60;
      threads.pct_drop = 15;
      threads.pct_reserved = 3;
      threads.pct_twin = 2;
      dsp_ready_pct = 85;
      enq_gap_pct = 10;
      junk_idle = 1;
      quiet_port = rng.range(0, PORTS - 1);
      gen_enable = '1;
      deadline = cycle + 6000;
      next_change = cycle;
      next_error = cycle + 40;
      withhold_end = -1;

      while (cycle < deadline) begin
        @(core_tick);

        // ready rates, completion lanes and credits change now and then
        if (cycle >= next_change) begin
          next_change = cycle + 150;
          for (int l = 0; l < LANES; l++) begin
            rel_ready_pct[l] = rng.range(30, 100);
          end
          threads.lanes_max = rng.range(1, LANES);
          if (withhold_end < 0 && rng.chance(30)) begin
            bm.withhold[rng.range(0, FRH_LANES - 1)] = 1;
            withhold_end = cycle + 150;
          end
        end
        if (withhold_end >= 0 && cycle >= withhold_end) begin
          bm.withhold[0] = 0;
          bm.withhold[1] = 0;
          withhold_end = -1;
        end

        // completions that must be rejected
        if (cycle >= next_error) begin
          next_error = cycle + rng.range(20, 60);
          roll = rng.range(0, 2);
          if (roll == 0) begin
            reject_at(quiet_port, rng.range(0, depth - 1), 2'(rng.next32()), -1, cycle);
          end else if (roll == 1) begin
            port = rng.range(0, PORTS - 1);
            if (port != quiet_port && model.port_queue[port].size() <= depth - 8) begin
              slot = (model.port_queue[port].size() != 0) ? model.port_queue[port][0].slot : model.tail[port];
              reject_at(port, (slot + depth - 1) % depth, 2'(rng.next32()), -1, cycle);
            end
          end else if (depth < SLOTS) begin
            reject_at(rng.range(0, PORTS - 1), rng.range(depth, SLOTS - 1), 2'd0, -1, cycle);
          end
        end

        if (src_q.size() >= 6) begin
          continue;
        end
        roll = rng.range(0, 99);
        if (roll < 80) begin
          n = rng.range(1, 8);
          ports = pick_ports(n, -1, quiet_port);
          fanout = n;
          if (n >= 2 && rng.chance(5)) begin
            fanout = n - 1;
          end else if (n == 1 && gen_enable[ports[0]] && rng.chance(4)) begin
            fanout = 0;
          end
          void'(make_parent(ports, fanout, -1, 0, 0));
          first_set = last_items;
          if (rng.chance(30)) begin
            n = rng.range(1, 6);
            void'(make_parent(pick_ports(n, -1, quiet_port), n, -1, 0, 0));
            second_set = last_items;
            while (first_set.size() != 0 || second_set.size() != 0) begin
              if (second_set.size() == 0 || (first_set.size() != 0 && rng.chance(50))) begin
                src_q.push_back(first_set.pop_front());
              end else begin
                src_q.push_back(second_set.pop_front());
              end
            end
          end else begin
            foreach (first_set[i]) begin
              src_q.push_back(first_set[i]);
            end
          end
        end else if (roll < 88) begin
          if (rng.chance(10)) begin
            queue_write(REG_THRESH + rng.range(0, PORTS - 1), rng.chance(50) ? 0 : 255);
          end else begin
            queue_write(REG_THRESH + rng.range(0, PORTS - 1), rng.range(2, depth));
          end
        end else if (roll < 91) begin
          enables = '1;
          if (rng.chance(70)) begin
            enables[rng.range(0, PORTS - 1)] = 1'b0;
            enables[rng.range(0, PORTS - 1)] = 1'b0;
          end
          gen_enable = enables;
          queue_write(REG_PORT_ENABLE, enables);
        end else if (roll < 98) begin
          case (rng.range(0, 5))
            0: void'(queue_read(REG_PORT_ENABLE, 1));
            1: void'(queue_read(REG_THRESH + rng.range(0, PORTS - 1), 1));
            2: void'(queue_read(REG_DEPTH, 1));
            3: void'(queue_read(8'h80 + rng.range(0, 127), 1));
            4: void'(queue_read(REG_OCC + rng.range(0, PORTS - 1), 0));
            default: void'(queue_read(rng.range(1, 4), 0));
          endcase
        end else begin
          queue_reserved();
        end
      end
      queue_write(REG_PORT_ENABLE, '1);
      quiet_check();
    endtask

    function new(virtual mro_tb_if bus);
      longint unsigned start;
      vif = bus;
      core_period_ns = 1.111;
      bm_period_ns = 1.333;
      if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
        core_period_ns = 1.111;
      end
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      trace_from = -1;
      trace_to = -1;
      if ($value$plusargs("trace=%d", trace_from)) begin
        trace_to = trace_from + 200;
      end
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
      end
      start = longint'(seed) * 1000 + test_name.len() * 7 + test_name.getc(0);
      rng = new(start);
      // the clk_bm side draws from its own sequence, so the two clocks never race for draws
      bm_rng = new(start + 17);
      // edges fall on whole picoseconds for clk_core and on half picoseconds for clk_bm, so the
      // two clocks never share a time step and every simulator orders them alike
      core_high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
      core_low_ns = core_period_ns - core_high_ns;
      core_quarter_ns = $floor(core_period_ns * 250.0 + 0.5) / 1000.0;
      bm_high_ns = $floor(bm_period_ns * 500.0 + 0.5) / 1000.0;
      bm_low_ns = bm_period_ns - bm_high_ns;
      bm_quarter_ns = $floor(bm_period_ns * 250.0 + 0.5) / 1000.0;
      bm_phase_ns = (bm_rng.range(1, 1300) + 0.5) * 0.001;
      model = new(rng);
      threads = new(rng);
      bm = new(bm_rng, BM_FIRST_EDGE);
      void'($value$plusargs("probe_mask=%d", bm.probe_mask));
      wake_probe_port = -1;
      quiet_port = -1;
      traffic_fanout_max = 6;
      pin_rst_core_n = 0;
      pin_rst_bm_n = 0;
      pin_enq_valid = 0;
      pin_enq_data = '0;
      pin_dsp_ready = 0;
      pin_cmp_valid = '0;
      pin_cmp_data = '0;
      pin_rel_ready = '0;
      pin_frh_credit = '0;
      pin_scan_en = 0;
      pin_scan_in = '0;
      ready_always();
    endfunction

    // edge counts after the reset pins move
    function void core_edge();
      last_core_edge = $realtime;
      if (pin_rst_core_n) begin
        core_edges_after_rise++;
        core_edges_after_fall = 0;
      end else begin
        core_edges_after_fall++;
        core_edges_after_rise = 0;
      end
    endfunction

    function void bm_edge();
      last_bm_edge = $realtime;
      if (pin_rst_core_n) begin
        bm_edges_after_core_rise++;
      end else begin
        bm_edges_after_core_rise = 0;
      end
      if (pin_rst_bm_n) begin
        bm_edges_after_rise++;
        bm_edges_after_fall = 0;
      end else begin
        bm_edges_after_fall++;
        bm_edges_after_rise = 0;
      end
    endfunction

    // outputs come from flops, so they must not move after the inputs do
    function void check_stable();
      if (core_armed && pin_rst_core_n && !core_fell_in_cycle) begin
        if (vif.enq_ready !== enq_ready_seen || vif.dsp_valid !== dsp_valid_seen || vif.rel_valid !== rel_valid_seen) begin
          bench_fail("a valid or ready output changed within the cycle");
        end
      end
    endfunction


    // A second test named by +then follows the first without a reset, from the idle unit
    // that the first one's closing check leaves, so that two short tests share one run.
    task run();
      string next_name;
      fork
        traffic_loop();
        watchdog();
      join_none
      run_test();
      if ($value$plusargs("then=%s", next_name)) begin
        test_defaults();
        test_name = next_name;
        run_test();
      end
      finish_run();
    endtask

    function void test_defaults();
      threads.delay_min = 0;
      threads.delay_max = 16;
      threads.pct_drop = 10;
      threads.pct_reserved = 0;
      threads.lanes_max = LANES;
      threads.pct_twin = 0;
      enq_gap_pct = 0;
      junk_idle = 0;
      traffic_on = 0;
      quiet_port = -1;
      traffic_fanout_max = 6;
      traffic_banks.delete();
      traffic_drop_pct = 0;
      rr_check = 0;
      for (int l = 0; l < FRH_LANES; l++) begin
        bm.withhold[l] = 0;
        bm.spacing[l] = 0;
      end
      bm.delay_min = 0;
      bm.delay_max = 6;
      ready_always();
    endfunction

    task run_test();
      case (test_name)
        "workload": test_workload();
        "latency": test_latency();
        "fill": test_fill();
        "config": test_config();
        "refcount": test_refcount();
        "relstall": test_relstall();
        "reset_core": test_reset_core();
        "reset_bm": test_reset_bm();
        "reset_both": test_reset_both();
        "random": test_random();
        "deferred_hold": test_deferred_hold();
        "one_lane": test_one_lane();
        default: bench_fail($sformatf("unknown test %s", test_name));
      endcase
    endtask
  endclass

endpackage
