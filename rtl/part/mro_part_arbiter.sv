module mro_part_arbiter
  import mro_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic [PART_PORTS-1:0] request,
  output logic [PART_PORTS-1:0] grant
);

  // ports above the last grant go first
  logic [PART_PORTS-1:0] priority_mask;
  logic [PART_PORTS-1:0] masked;
  logic [PART_PORTS-1:0] masked_grant;
  logic [PART_PORTS-1:0] plain_grant;

  assign masked = request & priority_mask;

  always_comb begin
    for (int p = 0; p < PART_PORTS; p++) begin
      masked_grant[p] = masked[p];
      plain_grant[p] = request[p];
      for (int q = 0; q < p; q++) begin
        masked_grant[p] = masked_grant[p] & ~masked[q];
        plain_grant[p] = plain_grant[p] & ~request[q];
      end
    end
  end

  assign grant = (|masked) ? masked_grant : plain_grant;

  logic [PART_PORTS-1:0] next_mask;

  always_comb begin
    for (int p = 0; p < PART_PORTS; p++) begin
      next_mask[p] = 1'b0;
      for (int q = 0; q < p; q++) begin
        next_mask[p] = next_mask[p] | grant[q];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      priority_mask <= '1;
    else if (|request)
      priority_mask <= next_mask;
  end

endmodule
