module mro_enqueue_steer
  import mro_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // E0 register
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [ENQ_W-1:0]        in_data,

  // dispatch register input
  output logic                    dsp_valid,
  input  logic                    dsp_ready,
  output logic [DSP_REG_W-1:0]    dsp_data,

  // configuration access
  output logic                    cfg_wr_en,
  output logic                    cfg_rd_en,
  output logic [7:0]              cfg_addr,
  output logic [31:0]             cfg_wr_data,
  input  logic [31:0]             cfg_rd_data,
  output logic                    cfg_reserved_kind,
  input  logic [PORTS-1:0]        port_enable,
  input  logic [PORTS-1:0][OCC_W-1:0] threshold,
  output logic [PORTS-1:0][OCC_W-1:0] occupancy,

  // order-queue write, registered in the channel
  output logic [PARTS-1:0]        qw_valid,
  output logic [LPORT_W-1:0]      qw_port,
  output logic [SLOT_W-1:0]       qw_slot,
  output logic [ENTRY_W-1:0]      qw_data,

  // count operation to the banks, registered here
  output logic                    op_valid,
  output logic [1:0]              op_bank,
  output logic                    op_decrement,
  output logic [HANDLE_W-3:0]     op_handle,
  output logic [COUNT_W-1:0]      op_value,
  input  logic [BANKS-1:0]        op_credit_return,

  // release notice
  input  logic [PORTS-1:0]        port_release
);

  localparam int CREDIT_W = $clog2(INIT_Q_DEPTH + 1);

  logic [1:0]          kind;
  logic [PORT_W-1:0]   port;
  logic                first;
  logic [7:0]          fanout;
  logic [HANDLE_W-1:0] handle;
  logic [1:0]          bank;
  logic                is_replica;
  logic                is_write;
  logic                is_read;
  logic                is_reserved;
  logic                enabled;
  logic                credit_ok;
  logic                send_replica;
  logic                drop_replica;
  logic                take_write;
  logic                take_read;
  logic                send_op;
  logic                threshold_wait;

  logic [PORTS-1:0][SLOT_W-1:0]   tail;
  logic [PORTS-1:0]               full;
  logic [PORTS-1:0][OCC_W-1:0]    occupancy_next;
  logic [BANKS-1:0][CREDIT_W-1:0] credit;

  // decode
  assign kind = in_data[111:110];
  assign port = in_data[109:105];
  assign first = in_data[104];
  assign fanout = in_data[103:96];
  assign handle = in_data[HANDLE_W-1:0];
  assign bank = handle[1:0];
  assign is_replica = kind == KIND_REPLICA;
  assign is_write = kind == KIND_CFG_WRITE;
  assign is_read = kind == KIND_CFG_READ;
  assign is_reserved = kind == 2'd3;
  assign enabled = port_enable[port];
  assign credit_ok = credit[bank] != '0;

  // steering decision
  assign send_replica = in_valid && is_replica && enabled && dsp_ready && !full[port] && !threshold_wait && (!first || credit_ok);
  assign drop_replica = in_valid && is_replica && !enabled && credit_ok;
  assign take_write = in_valid && is_write;
  assign take_read = in_valid && is_read && dsp_ready;
  assign send_op = (send_replica && first) || drop_replica;
  assign in_ready = send_replica || drop_replica || take_write || take_read || (in_valid && is_reserved);

  // configuration access
  assign cfg_wr_en = take_write;
  assign cfg_rd_en = take_read;
  assign cfg_addr = in_data[103:96];
  assign cfg_wr_data = in_data[95:64];
  assign cfg_reserved_kind = in_valid && is_reserved;

  // a threshold written now is compared from the cycle after next, so replicas wait one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold_wait <= 1'b0;
    end else begin
      threshold_wait <= take_write;
    end
  end

  // dispatch register word
  // It leaves out the kind's upper bit and the tag's slot bits above SLOT_W, which are 0
  // and are added after the dispatch register.
  assign dsp_valid = send_replica || take_read;
  always_comb begin
    dsp_data = '0;
    if (is_read) begin
      dsp_data[DSP_REG_W-1] = DSP_STATUS[0];
      dsp_data[103:96] = cfg_addr;
      dsp_data[95:64] = cfg_rd_data;
    end else begin
      dsp_data[DSP_REG_W-1] = DSP_REPLICA[0];
      dsp_data[DSP_REG_W-2 -: PORT_W] = port;
      dsp_data[110 +: SLOT_W] = tail[port];
      dsp_data[109:0] = in_data[109:0];
    end
  end

  // order-queue write
  for (genvar q = 0; q < PARTS; q++) begin : g_qw
    assign qw_valid[q] = send_replica && port[4:3] == 2'(q);
  end
  assign qw_port = port[2:0];
  assign qw_slot = tail[port];
  assign qw_data = in_data[ENTRY_W-1:0];

  // tails, occupancy and full flags
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic enqueue;

    logic at_up;
    logic at_same;
    logic at_down;

    assign enqueue = send_replica && port == 5'(p);
    assign occupancy_next[p] = occupancy[p] + OCC_W'(enqueue) - OCC_W'(port_release[p]);

    // compares are made before the late enqueue decision picks one
    assign at_up = {1'b0, occupancy[p]} + 1'b1 >= {1'b0, threshold[p]};
    assign at_same = occupancy[p] >= threshold[p];
    assign at_down = occupancy[p] - OCC_W'(1) >= threshold[p] && occupancy[p] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail[p] <= '0;
        occupancy[p] <= '0;
        full[p] <= 1'b0;
      end else begin
        if (enqueue) begin
          tail[p] <= tail[p] == SLOT_W'(OQ_DEPTH - 1) ? '0 : tail[p] + SLOT_W'(1);
        end
        occupancy[p] <= occupancy_next[p];
        if (enqueue && !port_release[p]) begin
          full[p] <= at_up;
        end else if (!enqueue && port_release[p]) begin
          full[p] <= at_down;
        end else begin
          full[p] <= at_same;
        end
      end
    end
  end

  // initialisation queue credits
  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    logic take;

    assign take = send_op && bank == 2'(b);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[b] <= CREDIT_W'(INIT_Q_DEPTH);
      end else begin
        credit[b] <= credit[b] - CREDIT_W'(take) + CREDIT_W'(op_credit_return[b]);
      end
    end
  end

  // count operation register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= send_op;
    end
  end

  always_ff @(posedge clk) begin
    if (send_op) begin
      op_bank <= bank;
      op_handle <= handle[HANDLE_W-1:2];
      op_decrement <= !enabled && !first;
      if (enabled) begin
        op_value <= fanout;
      end else if (fanout == 8'd0) begin
        op_value <= 8'd0;
      end else begin
        op_value <= fanout - 8'd1;
      end
    end
  end

endmodule
