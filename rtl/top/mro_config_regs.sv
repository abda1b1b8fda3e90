module mro_config_regs
  import mro_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  wr_en,
  input  logic                  rd_en,
  input  logic [7:0]            addr,
  input  logic [31:0]           wr_data,
  output logic [31:0]           rd_data,
  input  logic                  reserved_kind,

  input  logic [4:0]            err_cmp_add,
  input  logic [2:0]            err_status_add,
  input  logic [2:0]            err_count_add,

  input  logic [PORTS-1:0][OCC_W-1:0] occupancy,
  output logic [PORTS-1:0]            port_enable,
  output logic [PORTS-1:0][OCC_W-1:0] threshold
);

  logic        hit_enable;
  logic        hit_err_cmp;
  logic        hit_err_status;
  logic        hit_err_cfg;
  logic        hit_err_count;
  logic        hit_depth;
  logic        hit_threshold;
  logic        hit_occupancy;
  logic        known;
  logic        read_only;
  logic        threshold_low;
  logic        threshold_high;
  logic [OCC_W-1:0] threshold_value;
  logic [31:0] err_cmp;
  logic [31:0] err_status;
  logic [31:0] err_cfg;
  logic [31:0] err_count;
  logic        cfg_event;

  // address decode
  assign hit_enable = addr == REG_PORT_ENABLE;
  assign hit_err_cmp = addr == REG_ERR_CMP;
  assign hit_err_status = addr == REG_ERR_STATUS;
  assign hit_err_cfg = addr == REG_ERR_CFG;
  assign hit_err_count = addr == REG_ERR_COUNT;
  assign hit_depth = addr == REG_DEPTH;
  assign hit_threshold = addr[7:5] == REG_THRESH_BASE[7:5];
  assign hit_occupancy = addr[7:5] == REG_OCC_BASE[7:5];
  assign known = hit_enable || hit_err_cmp || hit_err_status || hit_err_cfg || hit_err_count || hit_depth || hit_threshold || hit_occupancy;
  assign read_only = hit_depth || hit_occupancy;

  // threshold clamp to 1..OQ_DEPTH
  assign threshold_low = wr_data[31:0] == 32'd0;
  assign threshold_high = wr_data[31:0] > 32'(OQ_DEPTH);
  always_comb begin
    threshold_value = wr_data[OCC_W-1:0];
    if (threshold_low) begin
      threshold_value = OCC_W'(1);
    end else if (threshold_high) begin
      threshold_value = OCC_W'(OQ_DEPTH);
    end
  end

  assign cfg_event = reserved_kind || ((wr_en || rd_en) && !known) || (wr_en && read_only) || (wr_en && hit_threshold && (threshold_low || threshold_high));

  // port enables
  logic enable_clk;

  mro_clock_gate u_enable_gate (
    .clk       (clk),
    .enable    ((wr_en && hit_enable) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (!rst_n) begin
      port_enable <= '1;
    end else begin
      port_enable <= wr_data;
    end
  end

  // queue-full thresholds
  for (genvar p = 0; p < PORTS; p++) begin : g_threshold
    logic threshold_clk;

    mro_clock_gate u_threshold_gate (
      .clk       (clk),
      .enable    ((wr_en && hit_threshold && addr[4:0] == 5'(p)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (threshold_clk)
    );

    logic [OCC_W-1:0] value;

    always_ff @(posedge threshold_clk) begin
      if (!rst_n) begin
        value <= OCC_W'(OQ_DEPTH);
      end else begin
        value <= threshold_value;
      end
    end

    assign threshold[p] = value;
  end

  // error counters
  mro_error_counter #(.ADD_W(5)) u_err_cmp (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (wr_en && hit_err_cmp),
    .add   (err_cmp_add),
    .count (err_cmp)
  );

  mro_error_counter #(.ADD_W(3)) u_err_status (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (wr_en && hit_err_status),
    .add   (err_status_add),
    .count (err_status)
  );

  mro_error_counter #(.ADD_W(1)) u_err_cfg (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (wr_en && hit_err_cfg),
    .add   (cfg_event),
    .count (err_cfg)
  );

  mro_error_counter #(.ADD_W(3)) u_err_count (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (wr_en && hit_err_count),
    .add   (err_count_add),
    .count (err_count)
  );

  // read mux
  always_comb begin
    rd_data = '0;
    if (hit_enable) begin
      rd_data = port_enable;
    end
    if (hit_err_cmp) begin
      rd_data = err_cmp;
    end
    if (hit_err_status) begin
      rd_data = err_status;
    end
    if (hit_err_cfg) begin
      rd_data = err_cfg;
    end
    if (hit_err_count) begin
      rd_data = err_count;
    end
    if (hit_depth) begin
      rd_data = 32'(OQ_DEPTH);
    end
    if (hit_threshold) begin
      rd_data = 32'(threshold[addr[4:0]]);
    end
    if (hit_occupancy) begin
      rd_data = 32'(occupancy[addr[4:0]]);
    end
  end

endmodule
