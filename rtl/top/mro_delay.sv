module mro_delay #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage[0] <= in;
      for (int s = 1; s < STAGES; s++) begin
        stage[s] <= stage[s - 1];
      end
    end
  end

  assign out = stage[STAGES-1];

endmodule
