module mro_clock_gate #(
  parameter bit STRONG = 1'b0
) (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // a strong gate drives a macro clock pin with no tree buffer below it
  if (STRONG) begin : g_strong
    ICGx8DC_ASAP7_75t_R u_icg (
      .ENA  (enable),
      .SE   (scan_en),
      .CLK  (clk),
      .GCLK (gated_clk)
    );
  end else begin : g_weak
    ICGx1_ASAP7_75t_R u_icg (
      .ENA  (enable),
      .SE   (scan_en),
      .CLK  (clk),
      .GCLK (gated_clk)
    );
  end

endmodule
