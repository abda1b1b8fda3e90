module mro_release_lane
  import mro_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // partition release
  input  logic                 pr_valid,
  input  logic [PR_W-1:0]      pr_data,
  output logic                 pr_credit,

  // release output
  output logic                 rel_valid,
  input  logic                 rel_ready,
  output logic [REL_W-1:0]     rel_data,

  // decrement reservation
  input  logic [BANKS-1:0]     bank_room,
  output logic                 load,
  output logic [1:0]           load_bank,

  // registered transfer, for the decrement and the release notice
  output logic                 done_valid,
  output logic [HANDLE_W-1:0]  done_handle,
  output logic [LPORT_W-1:0]   done_port
);

  localparam int ADDR_W = $clog2(REL_FIFO_DEPTH);

  logic [PR_W-1:0]   storage [REL_FIFO_DEPTH];
  logic [ADDR_W-1:0] write_ptr;
  logic [ADDR_W-1:0] read_ptr;
  logic [ADDR_W:0]   fill;
  logic              empty;
  logic              push;
  logic              pop;
  logic              candidate_valid;
  logic [PR_W-1:0]   candidate;
  logic              transfer;

  // candidate for the output register; the fifo is bypassed when empty
  assign empty = fill == '0;
  assign candidate_valid = empty ? pr_valid : 1'b1;
  assign candidate = empty ? pr_data : storage[read_ptr];
  assign load_bank = candidate[1:0];
  assign transfer = rel_valid && rel_ready;
  // a bypassed entry needs room in every bank, to keep its late bank bits off the load
  assign load = candidate_valid && (!rel_valid || rel_ready) && (empty ? &bank_room : bank_room[load_bank]);
  assign pop = load && !empty;
  assign push = pr_valid && !(empty && load);

  // fifo
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + ADDR_W'(1);
      end
      if (pop) begin
        read_ptr <= read_ptr + ADDR_W'(1);
      end
      fill <= fill + (ADDR_W + 1)'(push) - (ADDR_W + 1)'(pop);
    end
  end

  for (genvar e = 0; e < REL_FIFO_DEPTH; e++) begin : g_entry
    logic entry_clk;

    mro_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && write_ptr == ADDR_W'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [PR_W-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= pr_data;
    end

    assign storage[e] = value;
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      pr_credit <= 1'b0;
    end else begin
      if (load) begin
        rel_valid <= 1'b1;
      end else if (rel_ready) begin
        rel_valid <= 1'b0;
      end
      pr_credit <= load;
    end
  end

  logic out_clk;

  mro_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  logic [PR_W-1:0] out_word;

  always_ff @(posedge out_clk) begin
    out_word <= candidate;
  end

  // status and partition index are formed at the port, so that no output flop holds a constant
  assign rel_data = {out_word[PR_W-1] ? ST_DROP : ST_FORWARD, 2'(LANE), out_word[PR_W-2:0]};

  // transfer register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      done_handle <= out_word[HANDLE_W-1:0];
      done_port <= out_word[67:65];
    end
  end

endmodule
