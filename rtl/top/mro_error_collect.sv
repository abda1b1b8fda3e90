module mro_error_collect
  import mro_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [PARTS-1:0][LANES-1:0] part_error,
  input  logic [BANKS-1:0]            bank_error,
  output logic [4:0]                  part_error_count,
  output logic [2:0]                  bank_error_count
);

  logic [PARTS*LANES-1:0] part_seen;
  logic [BANKS-1:0]       bank_seen;
  logic [4:0]             part_sum;
  logic [2:0]             bank_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_seen <= '0;
      bank_seen <= '0;
      part_error_count <= '0;
      bank_error_count <= '0;
    end else begin
      part_seen <= part_error;
      bank_seen <= bank_error;
      part_error_count <= part_sum;
      bank_error_count <= bank_sum;
    end
  end

  always_comb begin
    part_sum = '0;
    for (int i = 0; i < PARTS * LANES; i++) begin
      part_sum = part_sum + 5'(part_seen[i]);
    end
    bank_sum = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_sum = bank_sum + 3'(bank_seen[b]);
    end
  end

endmodule
