package mro_bm_model;
  import mro_tb_pkg::*;

  // buffer manager: counts the credits it has granted and returns one per handle
  class bm_model;
    prng rng;
    int first_edge;
    int grant_depth;
    int delay_min;
    int delay_max;
    int credits[FRH_LANES];
    int owed[FRH_LANES];
    longint due[FRH_LANES][$];
    bit withhold[FRH_LANES];
    int spacing[FRH_LANES];
    longint last_grant[FRH_LANES];
    int extra[FRH_LANES];
    int received[FRH_LANES];
    int probe;
    int probe_mask;
    int probe_counted[FRH_LANES];

    function new(prng generator, int counted_edge);
      rng = generator;
      first_edge = counted_edge;
      grant_depth = 8;
      probe_mask = (1 << (counted_edge + 1)) - 1;
      delay_min = 0;
      delay_max = 6;
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < FRH_LANES; i++) begin
        credits[i] = 0;
        owed[i] = 0;
        extra[i] = 0;
        spacing[i] = 0;
        last_grant[i] = -1000;
        due[i].delete();
        probe_counted[i] = 0;
      end
    endfunction

    // after the pin rises; credits go out from the first counted edge
    function void released();
      for (int i = 0; i < FRH_LANES; i++) begin
        owed[i] = probe ? 0 : grant_depth;
      end
    endfunction

    // a handle seen on a lane; checked against the credits the unit holds
    function void receive(int lane, longint bm_cycle, bit checked);
      if (checked) begin
        if (credits[lane] == 0) begin
          bench_fail($sformatf("free-return lane %0d sent a handle without a credit", lane));
        end else begin
          credits[lane]--;
        end
      end
      received[lane]++;
      if (checked) begin
        due[lane].push_back(bm_cycle + rng.range(delay_min, delay_max));
      end
    endfunction

    // pulses for the edge that follows; next_edge counts from the pin's rise
    function logic [FRH_LANES-1:0] drive(longint bm_cycle, int next_edge);
      logic [FRH_LANES-1:0] pulse;
      pulse = '0;
      for (int i = 0; i < FRH_LANES; i++) begin
        while (due[i].size() != 0 && due[i][0] <= bm_cycle) begin
          void'(due[i].pop_front());
          owed[i]++;
        end
        if (probe != 0) begin
          // pulses on every edge up to the first that counts; only that one may be counted
          if (next_edge >= 0 && next_edge < 31 && probe_mask[next_edge]) begin
            pulse[i] = 1'b1;
          end
          if (pulse[i] && next_edge == first_edge) begin
            credits[i]++;
            probe_counted[i]++;
          end
        end else if (extra[i] > 0 && next_edge >= first_edge) begin
          pulse[i] = 1'b1;
          extra[i]--;
          credits[i]++;
        end else if (!withhold[i] && owed[i] > 0 && next_edge >= first_edge && bm_cycle - last_grant[i] >= spacing[i]) begin
          pulse[i] = 1'b1;
          owed[i]--;
          credits[i]++;
          last_grant[i] = bm_cycle;
        end
      end
      return pulse;
    endfunction

    // credits sent even while withheld, taken from those owed
    function void grant(int lane, int n);
      extra[lane] += n;
      owed[lane] -= n;
    endfunction
  endclass

endpackage
