// Always-open unit gate with two registers behind it
module icg_case (
  input  clk,
  input  test_mode,
  input  d,
  output q
);

  wire test_mode_n;
  wire gated_clk;
  wire first_qn;
  wire second_d;

  INVx1_ASAP7_75t_R u_enable (.A(test_mode), .Y(test_mode_n));
  ICGx5_ASAP7_75t_SL u_gate (.CLK(clk), .ENA(test_mode_n), .SE(test_mode), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(gated_clk), .D(d), .QN(first_qn));
  INVx1_ASAP7_75t_R u_between (.A(first_qn), .Y(second_d));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(gated_clk), .D(second_d), .QN(q));

endmodule
