module mro_completion_input
  import mro_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [LANES-1:0]                   cmp_valid,
  input  logic [LANES*CMP_W-1:0]             cmp_data,

  output logic [PARTS-1:0][LANES-1:0]        pc_valid,
  output logic [LANES*PC_W-1:0]              pc_data,
  output logic [2:0]                         reserved_count
);

  logic [LANES-1:0]            c1_valid;
  logic [LANES-1:0][CMP_W-1:0] c1_data;
  logic [LANES-1:0]            reserved;

  // C1 input register, ignoring completions during reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= '0;
    end else begin
      c1_valid <= cmp_valid;
    end
  end

  always_ff @(posedge clk) begin
    c1_data <= cmp_data;
  end

  // reserved status codes, counted in ERR_STATUS
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign reserved[i] = c1_valid[i] && c1_data[i][13];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_count <= '0;
    end else begin
      reserved_count <= 3'(reserved[0]) + 3'(reserved[1]) + 3'(reserved[2]) + 3'(reserved[3]);
    end
  end

  // C2 register, with a valid per partition and lane and the lane data shared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc_valid <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        for (int i = 0; i < LANES; i++) begin
          pc_valid[p][i] <= c1_valid[i] && c1_data[i][11:10] == 2'(p);
        end
      end
    end
  end

  // drop flag, set for drop and for the reserved codes
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      pc_data[PC_W*i +: PC_W] <= {c1_data[i][13:12] != ST_FORWARD, c1_data[i][9:0]};
    end
  end

endmodule
