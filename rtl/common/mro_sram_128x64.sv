module mro_sram_128x64 #(
  parameter bit CLOCK_BUFFER = 1'b0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  // Each port's clock runs only in the cycles that it reads or writes. Read data holds
  // while the read clock is stopped, and is taken only in the cycle after an enabled read.
  logic read_clk;
  logic write_clk;

  if (CLOCK_BUFFER) begin : g_buffered
    logic read_gated;
    logic write_gated;

    mro_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (rd_en),
      .scan_en   (scan_en),
      .gated_clk (read_gated)
    );

    mro_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (wr_en),
      .scan_en   (scan_en),
      .gated_clk (write_gated)
    );

    BUFx12f_ASAP7_75t_R u_read_buffer (
      .A (read_gated),
      .Y (read_clk)
    );

    BUFx12f_ASAP7_75t_R u_write_buffer (
      .A (write_gated),
      .Y (write_clk)
    );
  end else begin : g_strong
    mro_clock_gate #(.STRONG(1'b1)) u_read_gate (
      .clk       (clk),
      .enable    (rd_en),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    mro_clock_gate #(.STRONG(1'b1)) u_write_gate (
      .clk       (clk),
      .enable    (wr_en),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );
  end

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (write_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

endmodule
