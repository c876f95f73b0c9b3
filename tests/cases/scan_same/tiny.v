// A small routed-style netlist written for the check-scan-same-bad cases: two scan chains of two flip-flops, a
// clock gate, a hardened block with a scan input and output, and buffered scan outputs. Not a design of this project.
module tiny (clk,
    scan_en,
    d,
    scan_in,
    scan_out,
    q);
 input clk;
 input scan_en;
 input [1:0] d;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output q;

 wire gclk;
 wire se_a;
 wire se_b;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire block_out;
 wire n1;
 wire \scan_out[1]7 ;

 BUFx4_ASAP7_75t_R se_buf_a (.A(scan_en),
    .Y(se_a));
 BUFx4_ASAP7_75t_R se_buf_b (.A(scan_en),
    .Y(se_b));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk),
    .ENA(d[0]),
    .SE(se_a),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_R \chain0_first_reg  (.CLK(gclk),
    .QN(q0),
    .D(d[0]),
    .SE(se_a),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \chain0_second_reg  (.CLK(gclk),
    .QN(q1),
    .D(n1),
    .SE(se_a),
    .SI(q0));
 SDFHx1_ASAP7_75t_R chain1_first_reg (.CLK(clk),
    .QN(q2),
    .D(d[1]),
    .SE(se_b),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R chain1_second_reg (.CLK(clk),
    .QN(q3),
    .D(q2),
    .SE(se_b),
    .SI(block_out));
 NAND2xp5_ASAP7_75t_R logic (.A(q0),
    .B(d[1]),
    .Y(n1));
 hard_block u_block (.clk_core(clk),
    .scan_en(se_b),
    .scan_in({q2}),
    .scan_out({block_out}),
    .data_in(q1));
 BUFx2_ASAP7_75t_R out0 (.A(q1),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R out1 (.A(q3),
    .Y(\scan_out[1]7 ));
 INVx1_ASAP7_75t_R out_q (.A(q3),
    .Y(q));
 assign scan_out[1] = \scan_out[1]7 ;
endmodule
