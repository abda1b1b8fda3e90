module mro_part_head
  import mro_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_n,
  input  logic [LANES-1:0]             lane_valid,
  input  logic [LANES-1:0][TAG_SLOT_W-1:0] lane_slot,
  input  logic [LANES-1:0]             lane_drop,
  input  logic [PTR_W-1:0]             tail,
  input  logic                         write_valid,
  input  logic                         entry_valid,
  input  logic                         done_plus2,
  input  logic                         drop_plus2,
  input  logic                         grant,
  output logic                         request,
  output logic [PTR_W-1:0]             head,
  output logic [PTR_W-1:0]             head_plus2,
  output logic                         release_drop,
  output logic                         release_last
);

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] pointer);
    if (pointer[SLOT_W-1:0] == SLOT_W'(OQ_DEPTH - 1))
      return {~pointer[PTR_W-1], {SLOT_W{1'b0}}};
    return pointer + 1'b1;
  endfunction

  // drop flag of the lowest matching lane
  function automatic logic first_drop(input logic [LANES-1:0] match, input logic [LANES-1:0] drop);
    logic result;
    result = drop[LANES-1];
    for (int l = LANES - 2; l >= 0; l--) begin
      if (match[l])
        result = drop[l];
    end
    return result;
  endfunction

  logic [PTR_W-1:0] head_plus1;
  logic             head_done;
  logic             next_done;
  logic             head_drop;
  logic             next_drop;

  // completion bypass on the three leading slots
  logic [LANES-1:0] match_head;
  logic [LANES-1:0] match_next;
  logic [LANES-1:0] match_ahead;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign match_head[l] = lane_valid[l] & (lane_slot[l] == TAG_SLOT_W'(head[SLOT_W-1:0]));
    assign match_next[l] = lane_valid[l] & (lane_slot[l] == TAG_SLOT_W'(head_plus1[SLOT_W-1:0]));
    assign match_ahead[l] = lane_valid[l] & (lane_slot[l] == TAG_SLOT_W'(head_plus2[SLOT_W-1:0]));
  end

  // a slot takes a completion only while it lies inside the queue
  logic holds_head;
  logic holds_next;
  logic holds_ahead;
  logic hit_head;
  logic hit_next;
  logic hit_ahead;

  assign holds_head = (tail != head);
  assign holds_next = holds_head & (tail != head_plus1);
  assign holds_ahead = holds_next & (tail != head_plus2);
  assign hit_head = (|match_head) & holds_head;
  assign hit_next = (|match_next) & holds_next;
  assign hit_ahead = (|match_ahead) & holds_ahead;

  // an entry in the head buffer implies a nonempty queue, so the head match needs no window term here
  assign request = (head_done | (|match_head)) & entry_valid;
  assign release_drop = head_done ? head_drop : first_drop(match_head, lane_drop);
  assign release_last = (tail == head_plus1) & ~write_valid;

  // head pointers and done flags
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head <= PTR_W'(0);
      head_plus1 <= PTR_W'(1);
      head_plus2 <= PTR_W'(2);
      head_done <= 1'b0;
      next_done <= 1'b0;
    end else if (grant) begin
      head <= head_plus1;
      head_plus1 <= head_plus2;
      head_plus2 <= advance(head_plus2);
      head_done <= next_done | hit_next;
      next_done <= done_plus2 | hit_ahead;
    end else begin
      head_done <= head_done | hit_head;
      next_done <= next_done | hit_next;
    end
  end

  // drop flags, valid only with their done flags
  always_ff @(posedge clk_core) begin
    if (grant) begin
      head_drop <= next_done ? next_drop : first_drop(match_next, lane_drop);
      next_drop <= done_plus2 ? drop_plus2 : first_drop(match_ahead, lane_drop);
    end else begin
      head_drop <= release_drop;
      next_drop <= next_done ? next_drop : first_drop(match_next, lane_drop);
    end
  end

endmodule
