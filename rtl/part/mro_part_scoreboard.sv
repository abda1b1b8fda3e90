module mro_part_scoreboard
  import mro_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              rst_n,
  input  logic [LANES-1:0]                  lane_valid,
  input  logic [LANES-1:0][LPORT_W-1:0]     lane_port,
  input  logic [LANES-1:0][TAG_SLOT_W-1:0]  lane_slot,
  input  logic [LANES-1:0]                  lane_drop,
  input  logic [PART_PORTS-1:0][PTR_W-1:0]  head,
  input  logic [PART_PORTS-1:0][PTR_W-1:0]  head_plus2,
  input  logic [PART_PORTS-1:0][PTR_W-1:0]  tail,
  input  logic [PART_PORTS-1:0]             release_grant,
  output logic [PART_PORTS-1:0]             done_plus2,
  output logic [PART_PORTS-1:0]             drop_plus2,
  output logic [LANES-1:0]                  lane_error
);

  localparam int SLOTS = 1 << TAG_SLOT_W;

  logic [PART_PORTS-1:0][OQ_DEPTH-1:0] done;
  logic [PART_PORTS-1:0][OQ_DEPTH-1:0] drop;

  // slot-addressed views, zero above the queue depth
  logic [PART_PORTS-1:0][SLOTS-1:0] done_table;
  logic [PART_PORTS-1:0][SLOTS-1:0] drop_table;

  for (genvar p = 0; p < PART_PORTS; p++) begin : g_table
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      if (s < OQ_DEPTH) begin : g_used
        assign done_table[p][s] = done[p][s];
        assign drop_table[p][s] = drop[p][s];
      end else begin : g_unused
        assign done_table[p][s] = 1'b0;
        assign drop_table[p][s] = 1'b0;
      end
    end
  end

  // completion checks
  logic [LANES-1:0] duplicate;
  logic [LANES-1:0] accept;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      duplicate[l] = 1'b0;
      for (int k = 0; k < l; k++) begin
        duplicate[l] = duplicate[l] | (lane_valid[k] & (lane_port[k] == lane_port[l]) & (lane_slot[k] == lane_slot[l]));
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [PTR_W-1:0] lane_head;
    logic [PTR_W-1:0] lane_tail;
    logic             wrapped;
    logic             above_head;
    logic             below_tail;
    logic             in_range;
    logic             in_window;
    logic             already_done;

    assign lane_head = head[lane_port[l]];
    assign lane_tail = tail[lane_port[l]];
    assign wrapped = lane_head[PTR_W-1] ^ lane_tail[PTR_W-1];
    assign above_head = (lane_slot[l] >= TAG_SLOT_W'(lane_head[SLOT_W-1:0]));
    assign below_tail = (lane_slot[l] < TAG_SLOT_W'(lane_tail[SLOT_W-1:0]));
    assign in_range = ({1'b0, lane_slot[l]} < (TAG_SLOT_W + 1)'(OQ_DEPTH));
    assign in_window = in_range & (wrapped ? (above_head | below_tail) : (above_head & below_tail));
    assign already_done = done_table[lane_port[l]][lane_slot[l]];
    assign accept[l] = lane_valid[l] & in_window & ~already_done & ~duplicate[l];
  end

  // set by accepted lanes, cleared by release of the head
  logic [PART_PORTS-1:0][OQ_DEPTH-1:0] set;
  logic [PART_PORTS-1:0][OQ_DEPTH-1:0] clear;
  logic [PART_PORTS-1:0][OQ_DEPTH-1:0] drop_in;

  always_comb begin
    for (int p = 0; p < PART_PORTS; p++) begin
      for (int s = 0; s < OQ_DEPTH; s++) begin
        set[p][s] = 1'b0;
        drop_in[p][s] = 1'b0;
        for (int l = 0; l < LANES; l++) begin
          if (accept[l] & (lane_port[l] == LPORT_W'(p)) & (lane_slot[l][SLOT_W-1:0] == SLOT_W'(s))) begin
            set[p][s] = 1'b1;
            drop_in[p][s] = drop_in[p][s] | lane_drop[l];
          end
        end
        clear[p][s] = release_grant[p] & (head[p][SLOT_W-1:0] == SLOT_W'(s));
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      done <= '0;
    else
      done <= (done | set) & ~clear;
  end

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < PART_PORTS; p++) begin
      for (int s = 0; s < OQ_DEPTH; s++) begin
        if (set[p][s])
          drop[p][s] <= drop_in[p][s];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      lane_error <= '0;
    else
      lane_error <= lane_valid & ~accept;
  end

  // look-ahead select for the head check, from the registered head+2 pointer
  for (genvar p = 0; p < PART_PORTS; p++) begin : g_ahead
    assign done_plus2[p] = done_table[p][TAG_SLOT_W'(head_plus2[p][SLOT_W-1:0])];
    assign drop_plus2[p] = drop_table[p][TAG_SLOT_W'(head_plus2[p][SLOT_W-1:0])];
  end

endmodule
