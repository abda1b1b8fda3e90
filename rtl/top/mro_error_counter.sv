module mro_error_counter #(
  parameter int ADD_W = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [ADD_W-1:0] add,
  output logic [31:0]      count
);

  logic [31:0] next;

  // saturating; a single-bit event only picks the incremented value, as it comes late
  if (ADD_W == 1) begin : g_single
    logic [31:0] incremented;

    assign incremented = &count ? count : count + 32'd1;
    assign next = add[0] ? incremented : count;
  end else begin : g_sum
    logic [ADD_W:0]      low;
    logic [31-ADD_W:0]   high;
    logic                carry;

    // the upper part only increments, in parallel with the low sum
    assign low = {1'b0, count[ADD_W-1:0]} + {1'b0, add};
    assign carry = low[ADD_W];
    assign high = count[31:ADD_W] + (32 - ADD_W)'(1);
    assign next = carry && &count[31:ADD_W] ? '1 : {carry ? high : count[31:ADD_W], low[ADD_W-1:0]};
  end

  // a write clears, and events in that cycle are dropped
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else begin
      count <= next;
    end
  end

endmodule
