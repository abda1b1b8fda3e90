package mro_tb_pkg;

  localparam int PORTS = 32;
  localparam int LANES = 4;
  localparam int PART_PORTS = 8;
  localparam int FRH_LANES = 2;
  localparam int BANKS = 4;
  localparam int HANDLES = 4096;
  localparam int SLOTS = 128;

  localparam logic [1:0] KIND_REPLICA = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  localparam logic [7:0] REG_PORT_ENABLE = 8'h00;
  localparam logic [7:0] REG_ERR_CMP = 8'h01;
  localparam logic [7:0] REG_ERR_STATUS = 8'h02;
  localparam logic [7:0] REG_ERR_CFG = 8'h03;
  localparam logic [7:0] REG_ERR_COUNT = 8'h04;
  localparam logic [7:0] REG_DEPTH = 8'h05;
  localparam logic [7:0] REG_THRESH = 8'h20;
  localparam logic [7:0] REG_OCC = 8'h40;

  // failures and the cycle they are reported in
  int fail_count;
  longint now_cycle;

  function automatic void bench_fail(string msg);
    fail_count++;
    if (fail_count <= 20) begin
      $display("BENCH FAIL cycle %0d: %s", now_cycle, msg);
    end
  endfunction

  // own generator, so the traffic does not depend on the simulator's random functions
  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'hD1B5_4A32_D192_ED03;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function int unsigned next32();
      longint unsigned x;
      x = state;
      x = x ^ (x << 13);
      x = x ^ (x >> 7);
      x = x ^ (x << 17);
      state = x;
      return x[63:32];
    endfunction

    function int range(int low, int high);
      int unsigned span;
      if (high <= low) begin
        return low;
      end
      span = high - low + 1;
      return low + int'(next32() % span);
    endfunction

    function bit chance(int percent);
      return int'(next32() % 100) < percent;
    endfunction
  endclass

  function automatic logic [111:0] replica_word(int port, bit first, int fanout, logic [31:0] meta,
                                                logic [63:0] entry);
    logic [111:0] word;
    word = '0;
    word[111:110] = KIND_REPLICA;
    word[109:105] = port[4:0];
    word[104] = first;
    word[103:96] = fanout[7:0];
    word[95:64] = meta;
    word[63:0] = entry;
    return word;
  endfunction

  function automatic logic [111:0] config_word(logic [1:0] kind, logic [7:0] addr, logic [31:0] data);
    logic [111:0] word;
    word = '0;
    word[111:110] = kind;
    word[103:96] = addr;
    word[95:64] = data;
    return word;
  endfunction

  function automatic logic [123:0] dispatch_word(int port, int slot, logic [111:0] enq);
    logic [123:0] word;
    word = '0;
    word[121:117] = port[4:0];
    word[116:110] = slot[6:0];
    word[109:0] = enq[109:0];
    return word;
  endfunction

  function automatic logic [123:0] status_word(logic [7:0] addr, logic [31:0] value);
    logic [123:0] word;
    word = '0;
    word[123:122] = 2'd1;
    word[103:96] = addr;
    word[95:64] = value;
    return word;
  endfunction

  function automatic logic [13:0] completion_word(logic [1:0] status, int port, int slot);
    logic [13:0] word;
    word[13:12] = status;
    word[11:7] = port[4:0];
    word[6:0] = slot[6:0];
    return word;
  endfunction

  function automatic int bank_of(int handle);
    return handle % BANKS;
  endfunction

  function automatic int free_lane_of(int handle);
    return (handle % BANKS) / 2;
  endfunction

endpackage
