module kratie_mro_tb;
  import mro_bench::*;

  logic clk_core;
  logic clk_bm;
  logic rst_core_n;
  logic rst_bm_n;
  logic enq_valid;
  logic [111:0] enq_data;
  logic dsp_ready;
  logic [3:0] cmp_valid;
  logic [55:0] cmp_data;
  logic [3:0] rel_ready;
  logic [1:0] frh_credit;
  logic scan_en;
  logic [20:0] scan_in;
  bench env;

  mro_tb_if bus();

  kratie_mro dut (
    .clk_core(clk_core),
    .clk_bm(clk_bm),
    .rst_core_n(rst_core_n),
    .rst_bm_n(rst_bm_n),
    .enq_valid(enq_valid),
    .enq_ready(bus.enq_ready),
    .enq_data(enq_data),
    .dsp_valid(bus.dsp_valid),
    .dsp_ready(dsp_ready),
    .dsp_data(bus.dsp_data),
    .cmp_valid(cmp_valid),
    .cmp_data(cmp_data),
    .rel_valid(bus.rel_valid),
    .rel_ready(rel_ready),
    .rel_data(bus.rel_data),
    .frh_valid(bus.frh_valid),
    .frh_handle(bus.frh_handle),
    .frh_credit(frh_credit),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(bus.scan_out)
  );

  // the bench's inputs reach the pins from here, after every step and reset change
  function automatic void drive();
    rst_core_n = env.pin_rst_core_n;
    rst_bm_n = env.pin_rst_bm_n;
    enq_valid = env.pin_enq_valid;
    enq_data = env.pin_enq_data;
    dsp_ready = env.pin_dsp_ready;
    cmp_valid = env.pin_cmp_valid;
    cmp_data = env.pin_cmp_data;
    rel_ready = env.pin_rel_ready;
    frh_credit = env.pin_frh_credit;
    scan_en = env.pin_scan_en;
    scan_in = env.pin_scan_in;
  endfunction

  initial begin
    clk_core = 0;
    clk_bm = 0;
    env = new(bus);
    drive();
    fork
      core_clock();
      bm_clock();
      pin_changes();
    join_none
    env.run();
  end

  task automatic pin_changes();
    forever begin
      @(env.pins_changed);
      drive();
    end
  endtask

  task automatic core_clock();
    forever begin
      #(env.core_low_ns);
      clk_core = 1;
      #(env.core_high_ns);
      clk_core = 0;
    end
  endtask

  // clk_bm starts at a random phase to clk_core
  task automatic bm_clock();
    #(env.bm_phase_ns);
    forever begin
      #(env.bm_low_ns);
      clk_bm = 1;
      #(env.bm_high_ns);
      clk_bm = 0;
    end
  endtask

  // inputs change a quarter period after each edge, and outputs are read there
  always @(posedge clk_core) begin
    env.core_edge();
    #(env.core_quarter_ns);
    env.core_step();
    drive();
  end

  always @(posedge clk_bm) begin
    env.bm_edge();
    #(env.bm_quarter_ns);
    env.bm_step();
    drive();
  end

  always @(negedge clk_core) begin
    env.check_stable();
  end

endmodule
