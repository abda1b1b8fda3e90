package mro_pkg;

  // queue sizing; a bench build may set MRO_OQ_DEPTH to test another depth
`ifdef MRO_OQ_DEPTH
  localparam int OQ_DEPTH = `MRO_OQ_DEPTH;
`else
  localparam int OQ_DEPTH = 64;
`endif
  localparam int SLOT_W = $clog2(OQ_DEPTH);
  localparam int PTR_W = SLOT_W + 1;
  localparam int OCC_W = $clog2(OQ_DEPTH + 1);

  // tag slots and SRAM addresses keep 7 bits at every depth
  localparam int TAG_SLOT_W = 7;

  // ports and partitions
  localparam int PORTS = 32;
  localparam int PORT_W = 5;
  localparam int PART_PORTS = 8;
  localparam int LPORT_W = 3;
  localparam int PARTS = 4;
  localparam int LANES = 4;

  // data widths
  localparam int HANDLE_W = 12;
  localparam int ENTRY_W = 64;
  localparam int TAG_W = PORT_W + TAG_SLOT_W;
  localparam int ENQ_W = 112;
  localparam int DSP_W = 124;
  localparam int DSP_REG_W = DSP_W - 1 - TAG_SLOT_W + SLOT_W;
  localparam int CMP_W = 14;
  localparam int REL_W = 72;
  localparam int PC_W = 11;
  localparam int PR_W = 69;

  // release credit loop
  localparam int REL_FIFO_DEPTH = 8;

  // reference-count banks
  localparam int BANKS = 4;
  localparam int COUNT_W = 8;
  localparam int INIT_Q_DEPTH = 8;
  localparam int DEC_Q_DEPTH = 16;
  localparam int FREE_Q_DEPTH = 8;

  // free-handle return
  localparam int FRH_LANES = 2;
  localparam int FRH_FIFO_DEPTH = 8;
  localparam int SYNC_STAGES = 3;

  // enqueue kinds
  localparam logic [1:0] KIND_REPLICA = 2'd0;
  localparam logic [1:0] KIND_CFG_WRITE = 2'd1;
  localparam logic [1:0] KIND_CFG_READ = 2'd2;

  // dispatch kinds
  localparam logic [1:0] DSP_REPLICA = 2'd0;
  localparam logic [1:0] DSP_STATUS = 2'd1;

  // completion status codes
  localparam logic [1:0] ST_FORWARD = 2'd0;
  localparam logic [1:0] ST_DROP = 2'd1;

  // configuration addresses
  localparam logic [7:0] REG_PORT_ENABLE = 8'h00;
  localparam logic [7:0] REG_ERR_CMP = 8'h01;
  localparam logic [7:0] REG_ERR_STATUS = 8'h02;
  localparam logic [7:0] REG_ERR_CFG = 8'h03;
  localparam logic [7:0] REG_ERR_COUNT = 8'h04;
  localparam logic [7:0] REG_DEPTH = 8'h05;
  localparam logic [7:0] REG_THRESH_BASE = 8'h20;
  localparam logic [7:0] REG_OCC_BASE = 8'h40;

  // reserved count code for a free deferred by a full free queue
  localparam logic [COUNT_W-1:0] COUNT_DEFERRED = 8'hFF;

endpackage
