module mro_part_refill
  import mro_pkg::*;
(
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               write_valid,
  input  logic [ENTRY_W-1:0] write_data,
  output logic               read_enable,
  output logic [TAG_SLOT_W-1:0] read_address,
  input  logic [ENTRY_W-1:0] read_data,
  input  logic               pop,
  output logic [PTR_W-1:0]   tail,
  output logic               entry_valid,
  output logic [ENTRY_W-1:0] head_entry
);

  localparam int BUFFER_DEPTH = 3;

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] pointer);
    if (pointer[SLOT_W-1:0] == SLOT_W'(OQ_DEPTH - 1))
      return {~pointer[PTR_W-1], {SLOT_W{1'b0}}};
    return pointer + 1'b1;
  endfunction

  function automatic logic [1:0] next_index(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  logic [PTR_W-1:0] read_pointer;
  logic [PTR_W-1:0] read_pointer_next;
  logic             caught_up;
  logic             read_pending;
  logic [1:0]       buffer_count;
  logic [1:0]       write_index;
  logic [1:0]       read_index;

  // refill decision
  logic room;
  logic read_issue;
  logic write_through;
  logic [1:0] through_index;

  assign room = (buffer_count != 2'd3) & ~((buffer_count == 2'd2) & read_pending);
  assign read_pointer_next = advance(read_pointer);
  assign read_issue = room & ~caught_up;
  assign write_through = room & caught_up & write_valid;
  assign through_index = read_pending ? next_index(write_index) : write_index;

  assign read_enable = read_issue;
  assign read_address = TAG_SLOT_W'(read_pointer[SLOT_W-1:0]);

  // caught_up follows read_pointer == tail as a flag, so that no pointer compare sits before the read issue
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tail <= '0;
      read_pointer <= '0;
      caught_up <= 1'b1;
      read_pending <= 1'b0;
      buffer_count <= 2'd0;
      write_index <= 2'd0;
      read_index <= 2'd0;
    end else begin
      if (write_valid)
        tail <= advance(tail);
      if (read_issue | write_through)
        read_pointer <= read_pointer_next;
      if (caught_up)
        caught_up <= ~(write_valid & ~room);
      else
        caught_up <= room & ~write_valid & (read_pointer_next == tail);
      read_pending <= read_issue;
      buffer_count <= buffer_count + 2'(read_pending) + 2'(write_through) - 2'(pop);
      if (write_through)
        write_index <= next_index(through_index);
      else if (read_pending)
        write_index <= next_index(write_index);
      if (pop)
        read_index <= next_index(read_index);
    end
  end

  // head buffer entries
  logic [BUFFER_DEPTH-1:0][ENTRY_W-1:0] entries;

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_entry
    logic load_read;
    logic load_through;
    logic entry_clk;
    logic [ENTRY_W-1:0] entry;

    assign load_read = read_pending & (write_index == 2'(i));
    assign load_through = write_through & (through_index == 2'(i));

    mro_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (load_read | load_through),
      .scan_en     (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= load_read ? read_data : write_data;
    end

    assign entries[i] = entry;
  end

  assign entry_valid = (buffer_count != 2'd0);

  always_comb begin
    case (read_index)
      2'd1: head_entry = entries[1];
      2'd2: head_entry = entries[2];
      default: head_entry = entries[0];
    endcase
  end

  caught_up_matches: assert property (@(posedge clk_core) disable iff (!rst_n) caught_up == (read_pointer == tail));

endmodule
