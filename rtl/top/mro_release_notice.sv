module mro_release_notice
  import mro_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [LANES-1:0]               done_valid,
  input  logic [LANES-1:0][LPORT_W-1:0]  done_port,
  output logic [PORTS-1:0]               port_release
);

  logic [LANES-1:0]              east_valid;
  logic [LANES-1:0][LPORT_W-1:0] east_port;

  // one stage leaving the east strip, one decoded stage in the west strip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= '0;
      port_release <= '0;
    end else begin
      east_valid <= done_valid;
      for (int p = 0; p < PORTS; p++) begin
        port_release[p] <= east_valid[p / PART_PORTS] && east_port[p / PART_PORTS] == 3'(p % PART_PORTS);
      end
    end
  end

  always_ff @(posedge clk) begin
    east_port <= done_port;
  end

endmodule
