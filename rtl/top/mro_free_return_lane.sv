module mro_free_return_lane
  import mro_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      core_rst_n,
  input  logic [1:0]                free_valid,
  input  logic [1:0][HANDLE_W-1:0]  free_handle,
  output logic [1:0]                free_pop,

  input  logic                      clk_bm,
  input  logic                      fifo_rst_n,
  input  logic                      bm_rst_n,
  output logic                      frh_valid,
  output logic [HANDLE_W-1:0]       frh_handle,
  input  logic                      frh_credit
);

  localparam int CREDIT_W = 8;

  logic                pick;
  logic                last;
  logic                fifo_ready;
  logic                fifo_valid;
  logic [HANDLE_W-1:0] fifo_data;
  logic                send;

  // round robin between the two banks
  always_comb begin
    pick = 1'b0;
    if (free_valid[1] && (!free_valid[0] || !last)) begin
      pick = 1'b1;
    end
  end

  // no handle leaves its bank while the fifo is being cleared
  assign free_pop[0] = core_rst_n && fifo_ready && free_valid[0] && !pick;
  assign free_pop[1] = core_rst_n && fifo_ready && free_valid[1] && pick;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      last <= 1'b0;
    end else if (free_pop != 2'b00) begin
      last <= pick;
    end
  end

  mro_async_fifo #(.WIDTH(HANDLE_W), .DEPTH(FRH_FIFO_DEPTH)) u_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (core_rst_n),
    .wr_valid (free_pop != 2'b00),
    .wr_ready (fifo_ready),
    .wr_data  (free_handle[pick]),
    .rd_clk   (clk_bm),
    .rd_rst_n (fifo_rst_n),
    .rd_valid (fifo_valid),
    .rd_ready (send),
    .rd_data  (fifo_data)
  );

  // credits; the input flop has no reset, so a pulse seen on the edge that ends reset counts
  logic                credit_pulse;
  logic [CREDIT_W-1:0] credit;

  always_ff @(posedge clk_bm) begin
    credit_pulse <= frh_credit;
  end

  assign send = fifo_rst_n && fifo_valid && credit != '0;

  always_ff @(posedge clk_bm) begin
    if (!bm_rst_n) begin
      credit <= '0;
    end else begin
      credit <= credit + CREDIT_W'(credit_pulse) - CREDIT_W'(send);
    end
  end

  always_ff @(posedge clk_bm) begin
    if (!fifo_rst_n) begin
      frh_valid <= 1'b0;
    end else begin
      frh_valid <= send;
    end
  end

  always_ff @(posedge clk_bm) begin
    if (send) begin
      frh_handle <= fifo_data;
    end
  end

endmodule
