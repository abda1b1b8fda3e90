module tiny (clk, a, y);
  input clk;
  input a;
  output y;

  wire d;
  wire q;

  BUFx2_ASAP7_75t_R u_in (.A(a), .Y(d));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d), .QN(q));
  BUFx2_ASAP7_75t_R u_out (.A(q), .Y(y));
endmodule
