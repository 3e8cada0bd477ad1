/* a two-cell cut of an ECO's synthesized added logic */
module dlt_eco1_delta(clk, reset_n, cfg_addr_n, flag_out);
  input clk;
  input reset_n;
  input [11:2] cfg_addr_n;
  output flag_out;
  wire _0001_;
  wire _0002_;
  DFFHQNx1_ASAP7_75t_L \u_lost_line.logged$_SDFF_PP0_  (
    .QN(_0001_),
    .CLK(clk),
    .D(_0002_)
  );
  NOR2x1_ASAP7_75t_R _0003_ (
    .A(cfg_addr_n[9]),
    .B(reset_n),
    .Y(_0002_)
  );
  INVx1_ASAP7_75t_R _0004_ (
    .A(_0001_),
    .Y(flag_out)
  );
endmodule
