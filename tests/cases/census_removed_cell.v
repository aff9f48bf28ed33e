module census_removed_cell (clk, scan_en, enable, a, b, c, d, e, q);
  input clk;
  input scan_en;
  input enable;
  input a;
  input b;
  input c;
  input d;
  input e;
  output [1:0] q;
  wire gated_clk;
  wire gated_clk_buffered;
  wire sum;
  wire q0_n;
  wire q1_n;
  ICGx2_ASAP7_75t_R u_gate (
    .GCLK(gated_clk),
    .CLK(clk),
    .ENA(enable),
    .SE(scan_en)
  );
  BUFx4_ASAP7_75t_R u_clock_buffer (
    .Y(gated_clk_buffered),
    .A(gated_clk)
  );
  AO32x1_ASAP7_75t_R u_and_or (
    .Y(sum),
    .A1(a),
    .A2(b),
    .A3(c),
    .B1(d),
    .B2(e)
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[0]  (
    .QN(q0_n),
    .CLK(gated_clk_buffered),
    .D(sum)
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[1]  (
    .QN(q1_n),
    .CLK(gated_clk),
    .D(q0_n)
  );
  INVx2_ASAP7_75t_R u_out0 (
    .Y(q[0]),
    .A(q0_n)
  );
  INVx2_ASAP7_75t_R u_out1 (
    .Y(q[1]),
    .A(q1_n)
  );
endmodule
