// Bad input of the own check reset-crossing, written for it: rst_a_n clears a synchronizer
// of clk_a, whose output gates a register of clk_b through a NAND (kept_b, a violation) and
// also feeds a proper two-flop copy in clk_b (copy_b0 and copy_b1, allowed).
module tiny(clk_a, clk_b, rst_a_n, d, q_kept, q_copy);
  input clk_a;
  input clk_b;
  input rst_a_n;
  input d;
  output q_kept;
  output q_copy;
  wire one;
  wire sync_qn;
  wire sync_n;
  wire gated;
  wire copy0_qn;
  wire copy0;
  TIEHIx1_ASAP7_75t_R tie (.H(one));
  DFFASRHQNx1_ASAP7_75t_R sync_a (.QN(sync_qn), .CLK(clk_a), .D(one), .RESETN(rst_a_n), .SETN(one));
  INVx1_ASAP7_75t_R sync_inv (.A(sync_qn), .Y(sync_n));
  NAND2xp5_ASAP7_75t_R gate (.A(sync_n), .B(d), .Y(gated));
  DFFHQNx1_ASAP7_75t_R kept_b (.QN(q_kept), .CLK(clk_b), .D(gated));
  DFFHQNx1_ASAP7_75t_R copy_b0 (.QN(copy0_qn), .CLK(clk_b), .D(sync_n));
  INVx1_ASAP7_75t_R copy_inv (.A(copy0_qn), .Y(copy0));
  DFFHQNx1_ASAP7_75t_R copy_b1 (.QN(q_copy), .CLK(clk_b), .D(copy0));
endmodule
