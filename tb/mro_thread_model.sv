package mro_thread_model;
  import mro_tb_pkg::*;
  import mro_ref_model::*;

  typedef enum int {
    CMP_VALID,
    CMP_REJECTED,
    CMP_IGNORED
  } cmp_kind_e;

  // a completion placed by a test on a given cycle and lane
  class completion_request;
    longint cycle;
    int lane;
    logic [1:0] status;
    int port;
    int slot;
    replica_record rec;
    cmp_kind_e kind;

    function new(longint at, int on_lane, logic [1:0] code, int to_port, int to_slot, replica_record target,
                 cmp_kind_e what);
      cycle = at;
      lane = on_lane;
      status = code;
      port = to_port;
      slot = to_slot;
      rec = target;
      kind = what;
    endfunction
  endclass

  // packet threads: each dispatched tag comes back after its own random delay
  class thread_model;
    prng rng;
    int delay_min;
    int delay_max;
    int pct_drop;
    int pct_reserved;
    int lanes_max;
    int pct_twin;
    replica_record due[longint][$];
    replica_record ready[$];
    int waiting;

    function new(prng generator);
      rng = generator;
      delay_min = 0;
      delay_max = 16;
      pct_drop = 10;
      pct_reserved = 0;
      lanes_max = LANES;
      pct_twin = 0;
    endfunction

    function void dispatched(replica_record rec, longint cycle);
      longint at;
      if (rec.hold) begin
        return;
      end
      at = cycle + rng.range(delay_min, delay_max);
      due[at].push_back(rec);
      waiting++;
    endfunction

    function void flush();
      due.delete();
      ready.delete();
      waiting = 0;
    endfunction

    function void advance(longint cycle);
      longint at;
      replica_record batch[$];
      forever begin
        if (due.first(at) == 0) begin
          break;
        end
        if (at > cycle) begin
          break;
        end
        batch = due[at];
        foreach (batch[i]) begin
          ready.push_back(batch[i]);
        end
        due.delete(at);
      end
    endfunction

    function replica_record take();
      int index;
      replica_record rec;
      index = rng.range(0, ready.size() - 1);
      rec = ready[index];
      ready.delete(index);
      waiting--;
      return rec;
    endfunction

    function logic [1:0] pick_status();
      int roll;
      roll = rng.range(0, 99);
      if (roll < pct_reserved) begin
        return rng.chance(50) ? 2'd2 : 2'd3;
      end
      if (roll < pct_reserved + pct_drop) begin
        return 2'd1;
      end
      return 2'd0;
    endfunction

    function bit idle();
      return waiting == 0;
    endfunction
  endclass

endpackage
