module mro_count_bank
  import mro_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // operations from E1
  input  logic                          op_valid,
  input  logic                          op_decrement,
  input  logic [HANDLE_W-3:0]           op_handle,
  input  logic [COUNT_W-1:0]            op_value,
  output logic                          op_taken,

  // release decrements
  input  logic [2:0]                    dec_transfers,
  input  logic [2:0]                    dec_writes,
  input  logic [LANES-1:0][HANDLE_W-3:0] dec_handle,
  input  logic [LANES-1:0][2:0]         dec_amount,
  input  logic [2:0]                    dec_loads,
  output logic                          dec_room,

  // count memory
  output logic                          mem_rd_en,
  output logic [6:0]                    mem_rd_addr,
  input  logic [63:0]                   mem_rd_data,
  output logic                          mem_wr_en,
  output logic [6:0]                    mem_wr_addr,
  output logic [63:0]                   mem_wr_data,
  output logic [63:0]                   mem_wr_mask,

  // free queue
  output logic                          free_valid,
  output logic [HANDLE_W-1:0]           free_handle,
  input  logic                          free_pop,

  output logic                          count_error
);

  localparam int IQ_ADDR_W = $clog2(INIT_Q_DEPTH);
  localparam int DQ_ADDR_W = $clog2(DEC_Q_DEPTH);
  localparam int FQ_ADDR_W = $clog2(FREE_Q_DEPTH);
  localparam int OP_W = HANDLE_W - 2;

  typedef struct packed {
    logic                 decrement;
    logic [OP_W-1:0]      handle;
    logic [COUNT_W-1:0]   value;
  } init_entry_t;

  typedef struct packed {
    logic [OP_W-1:0]      handle;
    logic [2:0]           amount;
  } dec_entry_t;

  typedef struct packed {
    logic                 valid;
    logic                 init;
    logic                 scan;
    logic [6:0]           word;
    logic [2:0]           index;
    logic [COUNT_W-1:0]   value;
  } stage_t;

  typedef struct packed {
    logic                 write;
    logic [6:0]           word;
    logic [2:0]           index;
    logic [COUNT_W-1:0]   value;
  } history_t;

  typedef struct packed {
    logic                 write;
    logic                 whole;
    logic                 push;
    logic                 rescan;
    logic [6:0]           word;
    logic [2:0]           index;
    logic [COUNT_W-1:0]   value;
  } write_t;

  typedef struct packed {
    logic                 write;
    logic [2:0]           index;
    logic [COUNT_W-1:0]   value;
  } oldest_t;

  write_t                  r4;

  // initialisation queue
  init_entry_t             init_queue [INIT_Q_DEPTH];
  logic [IQ_ADDR_W-1:0]    init_write_ptr;
  logic [IQ_ADDR_W-1:0]    init_read_ptr;
  logic [IQ_ADDR_W:0]      init_fill;
  init_entry_t             init_head;
  logic                    issue_init;

  assign init_head = init_queue[init_read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_write_ptr <= '0;
      init_read_ptr <= '0;
      init_fill <= '0;
    end else begin
      if (op_valid) begin
        init_write_ptr <= init_write_ptr + IQ_ADDR_W'(1);
      end
      if (issue_init) begin
        init_read_ptr <= init_read_ptr + IQ_ADDR_W'(1);
      end
      init_fill <= init_fill + (IQ_ADDR_W + 1)'(op_valid) - (IQ_ADDR_W + 1)'(issue_init);
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      init_queue[init_write_ptr] <= '{decrement: op_decrement, handle: op_handle, value: op_value};
    end
  end

  assign op_taken = issue_init;

  // decrement queue, up to four writes a cycle
  dec_entry_t              dec_queue [DEC_Q_DEPTH];
  logic [DQ_ADDR_W-1:0]    dec_write_ptr;
  logic [DQ_ADDR_W-1:0]    dec_read_ptr;
  logic [DQ_ADDR_W:0]      dec_fill;
  logic [DQ_ADDR_W:0]      dec_free;
  dec_entry_t              dec_head;
  logic                    issue_dec;

  assign dec_head = dec_queue[dec_read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_write_ptr <= '0;
      dec_read_ptr <= '0;
      dec_fill <= '0;
    end else begin
      dec_write_ptr <= dec_write_ptr + DQ_ADDR_W'(dec_writes);
      if (issue_dec) begin
        dec_read_ptr <= dec_read_ptr + DQ_ADDR_W'(1);
      end
      dec_fill <= dec_fill + (DQ_ADDR_W + 1)'(dec_writes) - (DQ_ADDR_W + 1)'(issue_dec);
    end
  end

  for (genvar e = 0; e < DEC_Q_DEPTH; e++) begin : g_dec_entry
    logic [DQ_ADDR_W-1:0] offset;

    assign offset = DQ_ADDR_W'(e) - dec_write_ptr;

    always_ff @(posedge clk) begin
      if (offset < DQ_ADDR_W'(LANES) && 3'(offset) < dec_writes) begin
        dec_queue[e] <= '{handle: dec_handle[offset[1:0]], amount: dec_amount[offset[1:0]]};
      end
    end
  end

  // free entries net of reservations; loads are counted a cycle late, so room is kept for two cycles of four loads
  logic [2:0] dec_loads_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_free <= (DQ_ADDR_W + 1)'(DEC_Q_DEPTH);
      dec_loads_seen <= '0;
    end else begin
      dec_free <= dec_free - (DQ_ADDR_W + 1)'(dec_loads_seen) + (DQ_ADDR_W + 1)'(dec_transfers) - (DQ_ADDR_W + 1)'(dec_writes) + (DQ_ADDR_W + 1)'(issue_dec);
      dec_loads_seen <= dec_loads;
    end
  end

  assign dec_room = dec_free >= (DQ_ADDR_W + 1)'(2 * LANES);

  // memory clear after reset; counts wait for it
  logic       sweep;
  logic [6:0] sweep_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= 1'b1;
      sweep_word <= '0;
    end else if (sweep) begin
      sweep_word <= sweep_word + 7'd1;
      if (sweep_word == 7'd127) begin
        sweep <= 1'b0;
      end
    end
  end

  // free queue
  logic [HANDLE_W-1:0]     free_queue [FREE_Q_DEPTH];
  logic [FQ_ADDR_W-1:0]    free_write_ptr;
  logic [FQ_ADDR_W-1:0]    free_read_ptr;
  logic [FQ_ADDR_W:0]      free_fill;
  logic                    free_push;
  logic [HANDLE_W-1:0]     free_push_handle;
  logic                    free_room;

  // the push decided in R3 enters the queue from R4
  assign free_room = free_fill + (FQ_ADDR_W + 1)'(r4.push) < (FQ_ADDR_W + 1)'(FREE_Q_DEPTH);
  assign free_valid = free_fill != '0;
  assign free_handle = free_queue[free_read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_write_ptr <= '0;
      free_read_ptr <= '0;
      free_fill <= '0;
    end else begin
      if (free_push) begin
        free_write_ptr <= free_write_ptr + FQ_ADDR_W'(1);
      end
      if (free_pop) begin
        free_read_ptr <= free_read_ptr + FQ_ADDR_W'(1);
      end
      free_fill <= free_fill + (FQ_ADDR_W + 1)'(free_push) - (FQ_ADDR_W + 1)'(free_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (free_push) begin
      free_queue[free_write_ptr] <= free_push_handle;
    end
  end

  // R0 issue, initialisations first
  stage_t      r1;
  stage_t      r2;
  stage_t      r3;
  history_t    r5;
  oldest_t     r6;
  logic [8:0]  deferred;
  logic [6:0]  scan_word;
  logic        issue_scan;
  logic [FQ_ADDR_W+2:0] free_demand;

  assign free_demand = (FQ_ADDR_W + 3)'(free_fill) + (FQ_ADDR_W + 3)'(r1.valid) + (FQ_ADDR_W + 3)'(r2.valid) + (FQ_ADDR_W + 3)'(r3.valid) + (FQ_ADDR_W + 3)'(r4.push) + (FQ_ADDR_W + 3)'(1);
  assign issue_init = !sweep && init_fill != '0;
  assign issue_dec = !sweep && init_fill == '0 && dec_fill != '0;
  assign issue_scan = !sweep && init_fill == '0 && dec_fill == '0 && deferred != '0 && free_demand <= (FQ_ADDR_W + 3)'(FREE_Q_DEPTH);

  // a word that still holds a deferred count after its scan is scanned again
  logic rescan;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1.valid <= 1'b0;
      scan_word <= '0;
    end else begin
      r1.valid <= issue_init || issue_dec || issue_scan;
      if (r4.rescan) begin
        scan_word <= r4.word;
      end else if (issue_scan) begin
        scan_word <= scan_word + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    r1.init <= 1'b0;
    r1.scan <= issue_scan;
    if (issue_init) begin
      r1.init <= !init_head.decrement;
      r1.word <= init_head.handle[OP_W-1:3];
      r1.index <= init_head.handle[2:0];
      r1.value <= init_head.decrement ? COUNT_W'(1) : init_head.value;
    end else if (issue_dec) begin
      r1.word <= dec_head.handle[OP_W-1:3];
      r1.index <= dec_head.handle[2:0];
      r1.value <= COUNT_W'(dec_head.amount);
    end else begin
      r1.word <= scan_word;
      r1.index <= '0;
      r1.value <= '0;
    end
  end

  // R1 read
  assign mem_rd_en = r1.valid && !r1.init;
  assign mem_rd_addr = r1.word;

  // R2 data capture and forwarding matches
  logic [63:0] r3_data;
  logic        r3_match4;
  logic        r3_match5;
  logic        r3_match6;
  logic        r3_hit4;
  logic        r3_hit5;
  logic        r3_hit6;
  logic [2:0]  index_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2.valid <= 1'b0;
      r3.valid <= 1'b0;
    end else begin
      r2.valid <= r1.valid;
      r3.valid <= r2.valid;
    end
  end

  always_ff @(posedge clk) begin
    r2.init <= r1.init;
    r2.scan <= r1.scan;
    r2.word <= r1.word;
    r2.index <= r1.index;
    r2.value <= r1.value;
    r3.init <= r2.init;
    r3.scan <= r2.scan;
    r3.word <= r2.word;
    r3.index <= r2.index;
    r3.value <= r2.value;
    r3_data <= mem_rd_data;
    r3_match4 <= r3.valid && r2.word == r3.word;
    r3_match5 <= r4.write && r2.word == r4.word;
    r3_match6 <= r5.write && r2.word == r5.word;
    r3_hit4 <= r3.valid && r2.word == r3.word && r2.index == index_now;
    r3_hit5 <= r2.word == r4.word && r2.index == r4.index;
    r3_hit6 <= r2.word == r5.word && r2.index == r5.index;
  end

  // R3 select, youngest write first
  logic [7:0][COUNT_W-1:0] word_now;
  logic [COUNT_W-1:0]      count_now;
  logic [7:0]              deferred_hit;
  logic                    scan_found;
  logic [2:0]              scan_index;
  logic                    zero_reached;
  logic                    error_now;
  logic                    write_now;
  logic [COUNT_W-1:0]      value_now;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      word_now[k] = r3_data[8 * k +: 8];
      if (r3_match6 && r6.write && r6.index == 3'(k)) begin
        word_now[k] = r6.value;
      end
      if (r3_match5 && r5.write && r5.index == 3'(k)) begin
        word_now[k] = r5.value;
      end
      if (r3_match4 && r4.write && r4.index == 3'(k)) begin
        word_now[k] = r4.value;
      end
      deferred_hit[k] = word_now[k] == COUNT_DEFERRED;
    end
  end

  // the count of a single-count operation is picked by matches made in R2, off the word overlay
  always_comb begin
    count_now = r3_data[8 * r3.index +: 8];
    if (r3_hit6 && r6.write) begin
      count_now = r6.value;
    end
    if (r3_hit5 && r5.write) begin
      count_now = r5.value;
    end
    if (r3_hit4 && r4.write) begin
      count_now = r4.value;
    end
  end

  always_comb begin
    scan_found = 1'b0;
    scan_index = '0;
    for (int k = 7; k >= 0; k--) begin
      if (deferred_hit[k]) begin
        scan_found = 1'b1;
        scan_index = 3'(k);
      end
    end
  end

  assign rescan = r3.valid && r3.scan && scan_found && (!free_room || (deferred_hit & (deferred_hit - 8'd1)) != 8'd0);

  // count update
  always_comb begin
    zero_reached = 1'b0;
    error_now = 1'b0;
    write_now = r3.valid;
    index_now = r3.index;
    value_now = '0;
    if (r3.scan) begin
      index_now = scan_index;
      zero_reached = scan_found;
      write_now = r3.valid && scan_found && free_room;
    end else if (r3.init) begin
      value_now = r3.value;
      zero_reached = r3.value == '0;
    end else if (count_now == COUNT_DEFERRED) begin
      error_now = 1'b1;
      value_now = COUNT_DEFERRED;
    end else if (count_now >= r3.value) begin
      value_now = count_now - r3.value;
      zero_reached = count_now == r3.value;
    end else begin
      error_now = 1'b1;
      zero_reached = count_now != '0;
    end
    if (!r3.scan && zero_reached && !free_room) begin
      value_now = COUNT_DEFERRED;
    end
  end

  assign free_push = r4.push;
  assign free_push_handle = {r4.word, r4.index, 2'(BANK)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred <= '0;
      count_error <= 1'b0;
    end else begin
      if (r3.valid && !r3.scan && zero_reached && !free_room) begin
        deferred <= deferred + 9'd1;
      end else if (r3.valid && r3.scan && zero_reached && free_room) begin
        deferred <= deferred - 9'd1;
      end
      count_error <= r3.valid && error_now;
    end
  end

  // R4 write and R5, R6 history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4.write <= 1'b0;
      r4.push <= 1'b0;
      r4.rescan <= 1'b0;
      r5.write <= 1'b0;
      r6.write <= 1'b0;
    end else begin
      r4.write <= write_now || sweep;
      r4.push <= r3.valid && zero_reached && free_room;
      r4.rescan <= rescan;
      r5.write <= r4.write;
      r6.write <= r5.write;
    end
  end

  always_ff @(posedge clk) begin
    r4.whole <= sweep;
    r4.word <= sweep ? sweep_word : r3.word;
    r4.index <= index_now;
    r4.value <= sweep ? '0 : value_now;
    r5.word <= r4.word;
    r5.index <= r4.index;
    r5.value <= r4.value;
    r6.index <= r5.index;
    r6.value <= r5.value;
  end

  assign mem_wr_en = r4.write;
  assign mem_wr_addr = r4.word;
  assign mem_wr_data = {8{r4.value}};

  for (genvar k = 0; k < 8; k++) begin : g_mask
    assign mem_wr_mask[8 * k +: 8] = {8{r4.whole || r4.index == 3'(k)}};
  end

  // checks
  for (genvar e = 0; e < INIT_Q_DEPTH; e++) begin : g_init_check
    logic queued;

    assign queued = (IQ_ADDR_W + 1)'(IQ_ADDR_W'(e) - init_read_ptr) < init_fill;

    init_behind_decrement: assert property (@(posedge clk) disable iff (!rst_n)
      issue_dec && queued && !init_queue[e].decrement |-> init_queue[e].handle != dec_head.handle);
  end

  init_arriving_behind_decrement: assert property (@(posedge clk) disable iff (!rst_n)
    issue_dec && op_valid && !op_decrement |-> op_handle != dec_head.handle);

  free_queue_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    free_push |-> free_fill < (FQ_ADDR_W + 1)'(FREE_Q_DEPTH) || free_pop);

  init_queue_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    op_valid |-> init_fill < (IQ_ADDR_W + 1)'(INIT_Q_DEPTH) || issue_init);

endmodule
