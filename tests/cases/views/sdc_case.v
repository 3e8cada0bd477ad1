module dlt (clk_core, data_in, data_out);
  input clk_core;
  input data_in;
  output data_out;
  wire d0, q0n, d1, q1n;

  BUFx2_ASAP7_75t_R u_in (.A(data_in), .Y(d0));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk_core), .D(d0), .QN(q0n));
  BUFx2_ASAP7_75t_R u_mid (.A(q0n), .Y(d1));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk_core), .D(d1), .QN(q1n));
  BUFx2_ASAP7_75t_R u_out (.A(q1n), .Y(data_out));
endmodule
