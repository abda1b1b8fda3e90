module mro_async_fifo #(
  parameter int WIDTH = 12,
  parameter int DEPTH = mro_pkg::FRH_FIFO_DEPTH
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDR_W = $clog2(DEPTH);
  localparam int PTR_W = ADDR_W + 1;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [PTR_W-1:0] wr_bin;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] rd_bin;
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] rd_gray_in_wr;
  logic [PTR_W-1:0] wr_gray_in_rd;
  logic [PTR_W-1:0] wr_bin_next;
  logic [PTR_W-1:0] rd_bin_next;
  logic             wr_push;
  logic             rd_pop;

  // write side
  assign wr_push = wr_valid && wr_ready;
  assign wr_bin_next = wr_bin + PTR_W'(1);

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
      wr_ready <= 1'b0;
    end else begin
      if (wr_push) begin
        wr_bin <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
      wr_ready <= 1'b1;
      if (wr_push) begin
        wr_ready <= (wr_bin_next ^ (wr_bin_next >> 1)) != {~rd_gray_in_wr[PTR_W-1:PTR_W-2], rd_gray_in_wr[PTR_W-3:0]};
      end else begin
        wr_ready <= wr_gray != {~rd_gray_in_wr[PTR_W-1:PTR_W-2], rd_gray_in_wr[PTR_W-3:0]};
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      storage[wr_bin[ADDR_W-1:0]] <= wr_data;
    end
  end

  // pointer crossings
  for (genvar i = 0; i < PTR_W; i++) begin : g_sync
    mro_bit_sync u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_in_wr[i])
    );

    mro_bit_sync u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_in_rd[i])
    );
  end

  // read side
  assign rd_pop = rd_valid && rd_ready;
  assign rd_bin_next = rd_bin + PTR_W'(1);
  assign rd_valid = rd_gray != wr_gray_in_rd;
  assign rd_data = storage[rd_bin[ADDR_W-1:0]];

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
