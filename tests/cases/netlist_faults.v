// Lane-like netlist in which most flops take the clock straight from the tree and most cells are SLVT
module netlist_faults (clk, enable, d, q);
 input clk;
 input enable;
 input [3:0] d;
 output [3:0] q;

 wire clk_buffered;
 wire clk_gated;
 wire [3:0] qn;

 BUFx4_ASAP7_75t_SL clkbuf_0 (.A(clk), .Y(clk_buffered));
 ICGx1_ASAP7_75t_SL gate_0 (.CLK(clk_buffered), .ENA(enable), .SE(1'b0), .GCLK(clk_gated));
 DFFHQNx1_ASAP7_75t_SL \q_reg[0]  (.CLK(clk_gated), .D(d[0]), .QN(qn[0]));
 DFFHQNx1_ASAP7_75t_SL \q_reg[1]  (.CLK(clk_buffered), .D(d[1]), .QN(qn[1]));
 DFFHQNx1_ASAP7_75t_R \q_reg[2]  (.CLK(clk_buffered), .D(d[2]), .QN(qn[2]));
 DFFHQNx1_ASAP7_75t_R \q_reg[3]  (.CLK(clk), .D(d[3]), .QN(qn[3]));
 INVx1_ASAP7_75t_SL out_0 (.A(qn[0]), .Y(q[0]));
 INVx1_ASAP7_75t_SL out_1 (.A(qn[1]), .Y(q[1]));
 INVx1_ASAP7_75t_SL out_2 (.A(qn[2]), .Y(q[2]));
 INVx1_ASAP7_75t_L out_3 (.A(qn[3]), .Y(q[3]));
 TAPCELL_ASAP7_75t_R tap_0 ();
 FILLER_ASAP7_75t_R fill_0 ();
endmodule
