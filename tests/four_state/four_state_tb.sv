`timescale 1ps/1ps

module four_state_tb;
  import mro_pkg::*;

  localparam int CORE_PS = 1111;
  localparam int BM_PS = 1333;
  localparam int RESET_BM_CYCLES = 16;
  localparam int WATCH_CYCLES = 400;

  logic clk_core = 1'b0;
  logic clk_bm = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_bm_n = 1'b0;

  logic enq_valid = 1'b0;
  logic enq_ready;
  logic [ENQ_W-1:0] enq_data = '0;
  logic dsp_valid;
  logic dsp_ready = 1'b0;
  logic [DSP_W-1:0] dsp_data;
  logic [LANES-1:0] cmp_valid = '0;
  logic [LANES*CMP_W-1:0] cmp_data = '0;
  logic [LANES-1:0] rel_valid;
  logic [LANES-1:0] rel_ready = '0;
  logic [LANES*REL_W-1:0] rel_data;
  logic [FRH_LANES-1:0] frh_valid;
  logic [FRH_LANES*HANDLE_W-1:0] frh_handle;
  logic [FRH_LANES-1:0] frh_credit = '0;
  logic scan_en = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  always #(CORE_PS / 2) clk_core = !clk_core;
  always #(BM_PS / 2) clk_bm = !clk_bm;

  kratie_mro dut (.*);

  // control outputs, one bit each
  localparam int CONTROLS = 1 + 1 + LANES + FRH_LANES + 21;
  logic [CONTROLS-1:0] control;
  string control_name [CONTROLS];
  int unknown_cycles [CONTROLS];
  bit watching = 1'b0;

  assign control = {scan_out, frh_valid, rel_valid, dsp_valid, enq_ready};

  initial begin
    control_name[0] = "enq_ready";
    control_name[1] = "dsp_valid";
    for (int lane = 0; lane < LANES; lane++)
      control_name[2 + lane] = $sformatf("rel_valid[%0d]", lane);
    for (int lane = 0; lane < FRH_LANES; lane++)
      control_name[2 + LANES + lane] = $sformatf("frh_valid[%0d]", lane);
    for (int chain = 0; chain < 21; chain++)
      control_name[2 + LANES + FRH_LANES + chain] = $sformatf("scan_out[%0d]", chain);
  end

  // sampled on both clocks, away from their edges
  always @(negedge clk_core or negedge clk_bm) begin
    if (watching) begin
      for (int bit_index = 0; bit_index < CONTROLS; bit_index++)
        if ($isunknown(control[bit_index]))
          unknown_cycles[bit_index]++;
    end
  end

  // Both resets are held for 16 clk_bm cycles, far longer than the 0.2 ns that the
  // specification asks, so that every register that clears on a clock edge, in either
  // domain, has taken its reset before the pins rise; the outputs are watched from the
  // edge at which the reset pins rise. The ready inputs are low for the
  // first half of the watch and high for the second, so a register that would clear itself
  // once ready is high shows its unknown value first.
  initial begin
    int failures;
    repeat (RESET_BM_CYCLES) @(posedge clk_bm);
    #(BM_PS / 4);
    rst_core_n = 1'b1;
    rst_bm_n = 1'b1;
    watching = 1'b1;
    repeat (WATCH_CYCLES / 2) @(posedge clk_core);
    #1;
    dsp_ready = 1'b1;
    rel_ready = '1;
    repeat (WATCH_CYCLES / 2) @(posedge clk_core);
    watching = 1'b0;

    failures = 0;
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      if (unknown_cycles[bit_index] != 0) begin
        failures++;
        $display("FAIL  %s: unknown in %0d samples after reset", control_name[bit_index], unknown_cycles[bit_index]);
      end else begin
        $display("PASS  %s: known in every sample after reset", control_name[bit_index]);
      end
    end
    if (failures != 0) begin
      $error("%0d control outputs were unknown after reset", failures);
      $display("four state: FAIL");
    end else begin
      $display("four state: PASS");
    end
    $finish;
  end

endmodule
