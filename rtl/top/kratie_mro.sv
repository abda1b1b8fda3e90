module kratie_mro
  import mro_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       clk_bm,
  input  logic                       rst_core_n,
  input  logic                       rst_bm_n,

  input  logic                       enq_valid,
  output logic                       enq_ready,
  input  logic [ENQ_W-1:0]           enq_data,

  output logic                       dsp_valid,
  input  logic                       dsp_ready,
  output logic [DSP_W-1:0]           dsp_data,

  input  logic [LANES-1:0]           cmp_valid,
  input  logic [LANES*CMP_W-1:0]     cmp_data,

  output logic [LANES-1:0]           rel_valid,
  input  logic [LANES-1:0]           rel_ready,
  output logic [LANES*REL_W-1:0]     rel_data,

  output logic [FRH_LANES-1:0]       frh_valid,
  output logic [FRH_LANES*HANDLE_W-1:0] frh_handle,
  input  logic [FRH_LANES-1:0]       frh_credit,

  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0]                scan_out
);

  // resets, each also synchronized into the other domain for the free-return fifo
  logic core_rst_n;
  logic core_rst_in_bm_n;
  logic bm_rst_n;
  logic bm_rst_in_core_n;

  mro_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .rst_n       (core_rst_n)
  );

  mro_reset_sync u_core_reset_bm (
    .clk         (clk_bm),
    .rst_n_async (rst_core_n),
    .rst_n       (core_rst_in_bm_n)
  );

  mro_reset_sync u_bm_reset (
    .clk         (clk_bm),
    .rst_n_async (rst_bm_n),
    .rst_n       (bm_rst_n)
  );

  mro_reset_sync u_bm_reset_core (
    .clk         (clk_core),
    .rst_n_async (rst_bm_n),
    .rst_n       (bm_rst_in_core_n)
  );

  // port gating copies
  // These copies release on the same edge as the main ones but drive only the handshake gates,
  // so the gates see a short path instead of the end of the reset distribution.
  logic core_port_rst_n;
  logic bm_port_rst_n;

  mro_reset_sync u_core_port_reset (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .rst_n       (core_port_rst_n)
  );

  mro_reset_sync u_bm_port_reset (
    .clk         (clk_bm),
    .rst_n_async (rst_bm_n),
    .rst_n       (bm_port_rst_n)
  );

  // E0 input register
  logic             enq_ready_reg;
  logic             e1_valid;
  logic             e1_ready;
  logic [ENQ_W-1:0] e1_data;

  mro_skid_buffer #(.WIDTH(ENQ_W)) u_enqueue (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .in_valid  (enq_valid),
    .in_ready  (enq_ready_reg),
    .in_data   (enq_data),
    .out_valid (e1_valid),
    .out_ready (e1_ready),
    .out_data  (e1_data)
  );

  // E1 steering
  logic                         e2_valid;
  logic                         e2_ready;
  logic [DSP_REG_W-1:0]         e2_data;
  logic                         cfg_wr_en;
  logic                         cfg_rd_en;
  logic [7:0]                   cfg_addr;
  logic [31:0]                  cfg_wr_data;
  logic [31:0]                  cfg_rd_data;
  logic                         cfg_reserved_kind;
  logic [PORTS-1:0]             port_enable;
  logic [PORTS-1:0][OCC_W-1:0]  threshold;
  logic [PORTS-1:0][OCC_W-1:0]  occupancy;
  logic [PARTS-1:0]             qw_valid;
  logic [LPORT_W-1:0]           qw_port;
  logic [SLOT_W-1:0]            qw_slot;
  logic [ENTRY_W-1:0]           qw_data;
  logic                         op_valid;
  logic [1:0]                   op_bank;
  logic                         op_decrement;
  logic [HANDLE_W-3:0]          op_handle;
  logic [COUNT_W-1:0]           op_value;
  logic [BANKS-1:0]             op_taken;
  logic [BANKS-1:0]             op_credit_return;
  logic [PORTS-1:0]             port_release;

  mro_enqueue_steer u_steer (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .in_valid          (e1_valid),
    .in_ready          (e1_ready),
    .in_data           (e1_data),
    .dsp_valid         (e2_valid),
    .dsp_ready         (e2_ready),
    .dsp_data          (e2_data),
    .cfg_wr_en         (cfg_wr_en),
    .cfg_rd_en         (cfg_rd_en),
    .cfg_addr          (cfg_addr),
    .cfg_wr_data       (cfg_wr_data),
    .cfg_rd_data       (cfg_rd_data),
    .cfg_reserved_kind (cfg_reserved_kind),
    .port_enable       (port_enable),
    .threshold         (threshold),
    .occupancy         (occupancy),
    .qw_valid          (qw_valid),
    .qw_port           (qw_port),
    .qw_slot           (qw_slot),
    .qw_data           (qw_data),
    .op_valid          (op_valid),
    .op_bank           (op_bank),
    .op_decrement      (op_decrement),
    .op_handle         (op_handle),
    .op_value          (op_value),
    .op_credit_return  (op_credit_return),
    .port_release      (port_release)
  );

  // configuration registers
  logic [4:0] err_cmp_add;
  logic [2:0] err_status_add;
  logic [2:0] err_count_add;

  mro_config_regs u_config (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .wr_en          (cfg_wr_en),
    .rd_en          (cfg_rd_en),
    .addr           (cfg_addr),
    .wr_data        (cfg_wr_data),
    .rd_data        (cfg_rd_data),
    .reserved_kind  (cfg_reserved_kind),
    .err_cmp_add    (err_cmp_add),
    .err_status_add (err_status_add),
    .err_count_add  (err_count_add),
    .occupancy      (occupancy),
    .port_enable    (port_enable),
    .threshold      (threshold)
  );

  // E2 dispatch register
  logic                 dsp_valid_reg;
  logic [DSP_REG_W-1:0] dsp_word;

  mro_skid_buffer #(.WIDTH(DSP_REG_W)) u_dispatch (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .in_valid  (e2_valid),
    .in_ready  (e2_ready),
    .in_data   (e2_data),
    .out_valid (dsp_valid_reg),
    .out_ready (dsp_ready),
    .out_data  (dsp_word)
  );

  // both dispatched kinds (0 and 1) have an upper bit of 0
  assign dsp_data = {1'b0, dsp_word[DSP_REG_W-1 -: 1 + PORT_W], TAG_SLOT_W'(dsp_word[110 +: SLOT_W]), dsp_word[109:0]};

  // order-queue write, one register in the channel shared by the four partitions
  logic [PARTS-1:0]     part_qw_valid;
  logic [LPORT_W-1:0]   part_qw_port;
  logic [SLOT_W-1:0]    part_qw_slot;
  logic [ENTRY_W-1:0]   part_qw_data;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      part_qw_valid <= '0;
    end else begin
      part_qw_valid <= qw_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (qw_valid != '0) begin
      part_qw_port <= qw_port;
      part_qw_slot <= qw_slot;
      part_qw_data <= qw_data;
    end
  end

  // count operations to the banks, one register in the channel
  logic                 bank_op_valid_any;
  logic [1:0]           bank_op_bank;
  logic                 bank_op_decrement;
  logic [HANDLE_W-3:0]  bank_op_handle;
  logic [COUNT_W-1:0]   bank_op_value;
  logic [BANKS-1:0]     bank_op_valid;

  mro_pipe_reg #(.WIDTH(2 + 1 + HANDLE_W - 2 + COUNT_W)) u_op_reg (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .in_valid  (op_valid),
    .in_data   ({op_bank, op_decrement, op_handle, op_value}),
    .out_valid (bank_op_valid_any),
    .out_data  ({bank_op_bank, bank_op_decrement, bank_op_handle, bank_op_value})
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_op_decode
    assign bank_op_valid[b] = bank_op_valid_any && bank_op_bank == 2'(b);
  end

  mro_delay #(.WIDTH(BANKS), .STAGES(2)) u_credit_return (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .in    (op_taken),
    .out   (op_credit_return)
  );

  // completion input and crossbar
  logic [PARTS-1:0][LANES-1:0]      pc_valid;
  logic [LANES*PC_W-1:0]            pc_data;

  mro_completion_input u_completion (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .cmp_valid      (cmp_valid),
    .cmp_data       (cmp_data),
    .pc_valid       (pc_valid),
    .pc_data        (pc_data),
    .reserved_count (err_status_add)
  );

  // partitions
  logic [PARTS-1:0]             pr_valid;
  logic [PARTS-1:0][PR_W-1:0]   pr_data;
  logic [PARTS-1:0]             pr_credit;
  logic [PARTS-1:0][LANES-1:0]  ps_error;

  mro_part u_part0 (
    .clk_core  (clk_core),
    .rst_n     (core_rst_n),
    .qw_valid  (part_qw_valid[0]),
    .qw_port   (part_qw_port),
    .qw_slot   (TAG_SLOT_W'(part_qw_slot)),
    .qw_data   (part_qw_data),
    .pc_valid  (pc_valid[0]),
    .pc_data   (pc_data),
    .pr_valid  (pr_valid[0]),
    .pr_data   (pr_data[0]),
    .pr_credit (pr_credit[0]),
    .ps_error  (ps_error[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  mro_part u_part1 (
    .clk_core  (clk_core),
    .rst_n     (core_rst_n),
    .qw_valid  (part_qw_valid[1]),
    .qw_port   (part_qw_port),
    .qw_slot   (TAG_SLOT_W'(part_qw_slot)),
    .qw_data   (part_qw_data),
    .pc_valid  (pc_valid[1]),
    .pc_data   (pc_data),
    .pr_valid  (pr_valid[1]),
    .pr_data   (pr_data[1]),
    .pr_credit (pr_credit[1]),
    .ps_error  (ps_error[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  mro_part u_part2 (
    .clk_core  (clk_core),
    .rst_n     (core_rst_n),
    .qw_valid  (part_qw_valid[2]),
    .qw_port   (part_qw_port),
    .qw_slot   (TAG_SLOT_W'(part_qw_slot)),
    .qw_data   (part_qw_data),
    .pc_valid  (pc_valid[2]),
    .pc_data   (pc_data),
    .pr_valid  (pr_valid[2]),
    .pr_data   (pr_data[2]),
    .pr_credit (pr_credit[2]),
    .ps_error  (ps_error[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  mro_part u_part3 (
    .clk_core  (clk_core),
    .rst_n     (core_rst_n),
    .qw_valid  (part_qw_valid[3]),
    .qw_port   (part_qw_port),
    .qw_slot   (TAG_SLOT_W'(part_qw_slot)),
    .qw_data   (part_qw_data),
    .pc_valid  (pc_valid[3]),
    .pc_data   (pc_data),
    .pr_valid  (pr_valid[3]),
    .pr_data   (pr_data[3]),
    .pr_credit (pr_credit[3]),
    .ps_error  (ps_error[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  // the top's own chains are stitched after placement
  assign scan_out[20:16] = '0;

  // release lanes
  logic [BANKS-1:0]                bank_room;
  logic [LANES-1:0]                lane_load;
  logic [LANES-1:0][1:0]           lane_load_bank;
  logic [LANES-1:0]                done_valid;
  logic [LANES-1:0][HANDLE_W-1:0]  done_handle;
  logic [LANES-1:0][LPORT_W-1:0]   done_port;

  logic [LANES-1:0] rel_valid_reg;

  for (genvar i = 0; i < LANES; i++) begin : g_release
    mro_release_lane #(.LANE(i)) u_lane (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .pr_valid    (pr_valid[i]),
      .pr_data     (pr_data[i]),
      .pr_credit   (pr_credit[i]),
      .rel_valid   (rel_valid_reg[i]),
      .rel_ready   (rel_ready[i]),
      .rel_data    (rel_data[REL_W*i +: REL_W]),
      .bank_room   (bank_room),
      .load        (lane_load[i]),
      .load_bank   (lane_load_bank[i]),
      .done_valid  (done_valid[i]),
      .done_handle (done_handle[i]),
      .done_port   (done_port[i])
    );
  end

  // release notice to the west strip
  mro_release_notice u_notice (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .done_valid   (done_valid),
    .done_port    (done_port),
    .port_release (port_release)
  );

  // decrement crossbar
  logic [BANKS-1:0][2:0]                     bank_transfers;
  logic [BANKS-1:0][2:0]                     bank_writes;
  logic [BANKS-1:0][2:0]                     bank_loads;
  logic [BANKS-1:0][LANES-1:0][HANDLE_W-3:0] bank_dec_handle;
  logic [BANKS-1:0][LANES-1:0][2:0]          bank_dec_amount;

  mro_decrement_crossbar u_crossbar (
    .lane_valid     (done_valid),
    .lane_handle    (done_handle),
    .lane_load      (lane_load),
    .lane_load_bank (lane_load_bank),
    .bank_loads     (bank_loads),
    .bank_transfers (bank_transfers),
    .bank_writes    (bank_writes),
    .bank_handle    (bank_dec_handle),
    .bank_amount    (bank_dec_amount)
  );

  // reference-count banks
  logic [BANKS-1:0]                mem_rd_en;
  logic [BANKS-1:0][6:0]           mem_rd_addr;
  logic [BANKS-1:0][63:0]          mem_rd_data;
  logic [BANKS-1:0]                mem_wr_en;
  logic [BANKS-1:0][6:0]           mem_wr_addr;
  logic [BANKS-1:0][63:0]          mem_wr_data;
  logic [BANKS-1:0][63:0]          mem_wr_mask;
  logic [BANKS-1:0]                free_valid;
  logic [BANKS-1:0][HANDLE_W-1:0]  free_handle;
  logic [BANKS-1:0]                free_pop;
  logic [BANKS-1:0]                count_error;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    mro_count_bank #(.BANK(b)) u_bank (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .op_valid      (bank_op_valid[b]),
      .op_decrement  (bank_op_decrement),
      .op_handle     (bank_op_handle),
      .op_value      (bank_op_value),
      .op_taken      (op_taken[b]),
      .dec_transfers (bank_transfers[b]),
      .dec_writes    (bank_writes[b]),
      .dec_handle    (bank_dec_handle[b]),
      .dec_amount    (bank_dec_amount[b]),
      .dec_loads     (bank_loads[b]),
      .dec_room      (bank_room[b]),
      .mem_rd_en     (mem_rd_en[b]),
      .mem_rd_addr   (mem_rd_addr[b]),
      .mem_rd_data   (mem_rd_data[b]),
      .mem_wr_en     (mem_wr_en[b]),
      .mem_wr_addr   (mem_wr_addr[b]),
      .mem_wr_data   (mem_wr_data[b]),
      .mem_wr_mask   (mem_wr_mask[b]),
      .free_valid    (free_valid[b]),
      .free_handle   (free_handle[b]),
      .free_pop      (free_pop[b]),
      .count_error   (count_error[b])
    );
  end

  mro_sram_128x64 u_rc_0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .rd_en   (mem_rd_en[0]),
    .rd_addr (mem_rd_addr[0]),
    .rd_data (mem_rd_data[0]),
    .wr_en   (mem_wr_en[0]),
    .wr_addr (mem_wr_addr[0]),
    .wr_data (mem_wr_data[0]),
    .wr_mask (mem_wr_mask[0])
  );

  mro_sram_128x64 u_rc_1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .rd_en   (mem_rd_en[1]),
    .rd_addr (mem_rd_addr[1]),
    .rd_data (mem_rd_data[1]),
    .wr_en   (mem_wr_en[1]),
    .wr_addr (mem_wr_addr[1]),
    .wr_data (mem_wr_data[1]),
    .wr_mask (mem_wr_mask[1])
  );

  mro_sram_128x64 u_rc_2 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .rd_en   (mem_rd_en[2]),
    .rd_addr (mem_rd_addr[2]),
    .rd_data (mem_rd_data[2]),
    .wr_en   (mem_wr_en[2]),
    .wr_addr (mem_wr_addr[2]),
    .wr_data (mem_wr_data[2]),
    .wr_mask (mem_wr_mask[2])
  );

  mro_sram_128x64 u_rc_3 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .rd_en   (mem_rd_en[3]),
    .rd_addr (mem_rd_addr[3]),
    .rd_data (mem_rd_data[3]),
    .wr_en   (mem_wr_en[3]),
    .wr_addr (mem_wr_addr[3]),
    .wr_data (mem_wr_data[3]),
    .wr_mask (mem_wr_mask[3])
  );

  // error events
  mro_error_collect u_errors (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .part_error       (ps_error),
    .bank_error       (count_error),
    .part_error_count (err_cmp_add),
    .bank_error_count (err_count_add)
  );

  // free-handle return, banks 0 and 1 to lane 0, banks 2 and 3 to lane 1
  logic fifo_wr_rst_n;
  logic fifo_rd_rst_n;

  assign fifo_wr_rst_n = core_rst_n && bm_rst_in_core_n;
  assign fifo_rd_rst_n = bm_rst_n && core_rst_in_bm_n;

  logic [FRH_LANES-1:0] frh_valid_reg;

  for (genvar l = 0; l < FRH_LANES; l++) begin : g_free
    mro_free_return_lane u_lane (
      .clk_core    (clk_core),
      .core_rst_n  (fifo_wr_rst_n),
      .free_valid  (free_valid[2*l +: 2]),
      .free_handle (free_handle[2*l +: 2]),
      .free_pop    (free_pop[2*l +: 2]),
      .clk_bm      (clk_bm),
      .fifo_rst_n  (fifo_rd_rst_n),
      .bm_rst_n    (bm_rst_n),
      .frh_valid   (frh_valid_reg[l]),
      .frh_handle  (frh_handle[HANDLE_W*l +: HANDLE_W]),
      .frh_credit  (frh_credit[l])
    );
  end

  // handshakes held off in reset
  // The synchronized resets assert at once from the pins, while the output registers clear only on
  // the next edge, so the outputs are gated to keep a transfer from being taken in that edge.
  assign enq_ready = enq_ready_reg && core_port_rst_n;
  assign dsp_valid = dsp_valid_reg && core_port_rst_n;
  assign rel_valid = rel_valid_reg & {LANES{core_port_rst_n}};
  assign frh_valid = frh_valid_reg & {FRH_LANES{bm_port_rst_n}};

  // an operation from E1 enters its bank queue within three cycles
  for (genvar b = 0; b < BANKS; b++) begin : g_op_check
    init_latency: assert property (@(posedge clk_core) disable iff (!core_rst_n)
      op_valid && op_bank == 2'(b) |=> bank_op_valid[b]);
  end

endmodule
