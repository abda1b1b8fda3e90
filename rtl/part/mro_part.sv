module mro_part
  import mro_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   qw_valid,
  input  logic [LPORT_W-1:0]     qw_port,
  // above SLOT_W the slot is 0, so those bits are not stored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TAG_SLOT_W-1:0]  qw_slot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [ENTRY_W-1:0]     qw_data,
  input  logic [LANES-1:0]       pc_valid,
  input  logic [LANES*PC_W-1:0]  pc_data,
  output logic                   pr_valid,
  output logic [PR_W-1:0]        pr_data,
  input  logic                   pr_credit,
  output logic [LANES-1:0]       ps_error,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]             scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]             scan_out
);

  localparam int CREDIT_W = $clog2(REL_FIFO_DEPTH + 1);

  // chains are stitched after placement
  assign scan_out = '0;

  // boundary registers
  logic                  write_valid_q;
  logic [LPORT_W-1:0]    write_port_q;
  logic [SLOT_W-1:0]     write_slot_q;
  logic [ENTRY_W-1:0]    write_data_q;
  logic [LANES-1:0]      lane_valid_q;
  logic [LANES*PC_W-1:0] lane_data_q;
  logic                  credit_return_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      lane_valid_q <= '0;
      credit_return_q <= 1'b0;
    end else begin
      write_valid_q <= qw_valid;
      lane_valid_q <= pc_valid;
      credit_return_q <= pr_credit;
    end
  end

  always_ff @(posedge clk_core) begin
    write_port_q <= qw_port;
    write_slot_q <= qw_slot[SLOT_W-1:0];
    write_data_q <= qw_data;
    lane_data_q <= pc_data;
  end

  // completion lanes
  logic [LANES-1:0][LPORT_W-1:0]    lane_port;
  logic [LANES-1:0][TAG_SLOT_W-1:0] lane_slot;
  logic [LANES-1:0]                 lane_drop;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_slot[l] = lane_data_q[PC_W*l +: TAG_SLOT_W];
    assign lane_port[l] = lane_data_q[PC_W*l + TAG_SLOT_W +: LPORT_W];
    assign lane_drop[l] = lane_data_q[PC_W*l + TAG_SLOT_W + LPORT_W];
  end

  // per-port queues
  logic [PART_PORTS-1:0]                 write_valid;
  logic [PART_PORTS-1:0][LANES-1:0]      port_lane_valid;
  logic [PART_PORTS-1:0]                 read_enable;
  logic [PART_PORTS-1:0][TAG_SLOT_W-1:0] read_address;
  logic [PART_PORTS-1:0][ENTRY_W-1:0]    read_data;
  logic [PART_PORTS-1:0][PTR_W-1:0]      tail;
  logic [PART_PORTS-1:0]                 entry_valid;
  logic [PART_PORTS-1:0][ENTRY_W-1:0]    head_entry;
  logic [PART_PORTS-1:0]                 port_request;
  logic [PART_PORTS-1:0][PTR_W-1:0]      head;
  logic [PART_PORTS-1:0][PTR_W-1:0]      head_plus2;
  logic [PART_PORTS-1:0]                 done_plus2;
  logic [PART_PORTS-1:0]                 drop_plus2;
  logic [PART_PORTS-1:0]                 release_drop;
  logic [PART_PORTS-1:0]                 release_last;
  logic [PART_PORTS-1:0]                 grant;

  mro_sram_128x64 u_oq [PART_PORTS-1:0] (
    .clk     (clk_core),
    .scan_en (scan_en),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (read_data),
    .wr_en   (write_valid),
    .wr_addr ({PART_PORTS{TAG_SLOT_W'(write_slot_q)}}),
    .wr_data ({PART_PORTS{write_data_q}}),
    .wr_mask ({PART_PORTS*ENTRY_W{1'b1}})
  );

  for (genvar p = 0; p < PART_PORTS; p++) begin : g_port
    assign write_valid[p] = write_valid_q & (write_port_q == LPORT_W'(p));

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign port_lane_valid[p][l] = lane_valid_q[l] & (lane_port[l] == LPORT_W'(p));
    end

    mro_part_refill u_refill (
      .clk_core     (clk_core),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_valid  (write_valid[p]),
      .write_data   (write_data_q),
      .read_enable  (read_enable[p]),
      .read_address (read_address[p]),
      .read_data    (read_data[p]),
      .pop          (grant[p]),
      .tail         (tail[p]),
      .entry_valid  (entry_valid[p]),
      .head_entry   (head_entry[p])
    );

    mro_part_head u_head (
      .clk_core       (clk_core),
      .rst_n          (rst_n),
      .lane_valid     (port_lane_valid[p]),
      .lane_slot      (lane_slot),
      .lane_drop      (lane_drop),
      .tail           (tail[p]),
      .write_valid    (write_valid[p]),
      .entry_valid    (entry_valid[p]),
      .done_plus2     (done_plus2[p]),
      .drop_plus2     (drop_plus2[p]),
      .grant          (grant[p]),
      .request        (port_request[p]),
      .head           (head[p]),
      .head_plus2     (head_plus2[p]),
      .release_drop   (release_drop[p]),
      .release_last   (release_last[p])
    );
  end

  // completion scoreboard
  mro_part_scoreboard u_scoreboard (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .lane_valid    (lane_valid_q),
    .lane_port     (lane_port),
    .lane_slot     (lane_slot),
    .lane_drop     (lane_drop),
    .head          (head),
    .head_plus2    (head_plus2),
    .tail          (tail),
    .release_grant (grant),
    .done_plus2    (done_plus2),
    .drop_plus2    (drop_plus2),
    .lane_error    (ps_error)
  );

  // release credits
  logic [CREDIT_W-1:0] credit_count;
  logic                credit_available;

  assign credit_available = (credit_count != '0);

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      credit_count <= CREDIT_W'(REL_FIFO_DEPTH);
    else
      credit_count <= credit_count - CREDIT_W'(|grant) + CREDIT_W'(credit_return_q);
  end

  // release arbiter
  mro_part_arbiter u_arbiter (
    .clk_core (clk_core),
    .rst_n    (rst_n),
    .request  (port_request & {PART_PORTS{credit_available}}),
    .grant    (grant)
  );

  // release register
  logic [PR_W-1:0] release_word;

  always_comb begin
    release_word = '0;
    for (int p = 0; p < PART_PORTS; p++) begin
      if (grant[p])
        release_word = release_word | {release_drop[p], LPORT_W'(p), release_last[p], head_entry[p]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      pr_valid <= 1'b0;
    else
      pr_valid <= |grant;
  end

  always_ff @(posedge clk_core) begin
    pr_data <= release_word;
  end

  // checks
  function automatic int occupancy(input logic [PTR_W-1:0] tail_pointer, input logic [PTR_W-1:0] head_pointer);
    int count;
    count = int'(tail_pointer[SLOT_W-1:0]) - int'(head_pointer[SLOT_W-1:0]);
    if (tail_pointer[PTR_W-1] != head_pointer[PTR_W-1])
      count = count + OQ_DEPTH;
    return count;
  endfunction

  release_needs_credit: assert property (@(posedge clk_core) disable iff (!rst_n) (|grant) |-> credit_available);

  credit_bound: assert property (@(posedge clk_core) disable iff (!rst_n) credit_count <= CREDIT_W'(REL_FIFO_DEPTH));

  for (genvar p = 0; p < PART_PORTS; p++) begin : g_check
    occupancy_bound: assert property (@(posedge clk_core) disable iff (!rst_n) (occupancy(tail[p], head[p]) >= 0) && (occupancy(tail[p], head[p]) <= OQ_DEPTH));

    write_room: assert property (@(posedge clk_core) disable iff (!rst_n) write_valid[p] |-> (occupancy(tail[p], head[p]) < OQ_DEPTH));

    write_order: assert property (@(posedge clk_core) disable iff (!rst_n) write_valid[p] |-> (write_slot_q == tail[p][SLOT_W-1:0]));
  end

  // a completion must not overtake the write of its slot, which is still on its way while in either write register
  for (genvar l = 0; l < LANES; l++) begin : g_lane_check
    completion_after_write: assert property (@(posedge clk_core) disable iff (!rst_n) lane_valid_q[l] |-> !(write_valid_q && (write_port_q == lane_port[l]) && (TAG_SLOT_W'(write_slot_q) == lane_slot[l])) && !(qw_valid && (qw_port == lane_port[l]) && (qw_slot == lane_slot[l])));
  end

endmodule
