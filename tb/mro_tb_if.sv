interface mro_tb_if;
  logic enq_ready;
  logic dsp_valid;
  logic [123:0] dsp_data;
  logic [3:0] rel_valid;
  logic [287:0] rel_data;
  logic [1:0] frh_valid;
  logic [23:0] frh_handle;
  logic [20:0] scan_out;
endinterface
