module mro_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  import mro_pkg::*;

  logic [SYNC_STAGES-1:0] stage;

  // asserted at once from the pin, released on the third edge
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage <= '0;
    end else begin
      stage <= {stage[SYNC_STAGES-2:0], 1'b1};
    end
  end

  assign rst_n = stage[SYNC_STAGES-1];

endmodule
