// A toy fhtx for tests/power: a clock buffer, a gate, two flops, a fake
// weight macro, a few cells of logic and a fill and a tap cell.
module fhtx (clk,
    scan_en,
    fh_data,
    lm_data);
 input clk;
 input scan_en;
 output fh_data;
 input [1:0] lm_data;

 wire clknet_0;
 wire gclk;
 wire en;
 wire n1;
 wire q0;
 wire q1;
 wire se_b;
 wire dangling;
 wire [1:0] rd;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0));
 ICGx2_ASAP7_75t_R \u_lanes.u_gate_a.u_icg  (.CLK(clknet_0),
    .ENA(en),
    .SE(se_b),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_R \u_input.in_data[0]$_DFF_P_  (.CLK(clknet_0),
    .D(lm_data[0]),
    .SE(se_b),
    .SI(lm_data[1]),
    .QN(q0));
 SDFHx1_ASAP7_75t_R \u_lanes.a[0]$_DFF_P_  (.CLK(gclk),
    .D(n1),
    .SE(se_b),
    .SI(q0),
    .QN(q1));
 INVx1_ASAP7_75t_R _101_ (.A(q0),
    .Y(n1));
 AND2x2_ASAP7_75t_R _102_ (.A(q0),
    .B(q1),
    .Y(en));
 INVx1_ASAP7_75t_R _103_ (.A(lm_data[1]),
    .Y(dangling));
 BUFx2_ASAP7_75t_R input5 (.A(scan_en),
    .Y(se_b));
 BUFx2_ASAP7_75t_R output3 (.A(q1),
    .Y(fh_data));
 fakeram_test \u_bank_a.g_macro[0].u_ram  (.rd_out({rd[1],
    rd[0]}),
    .ce_in(q0),
    .clk(clknet_0));
 FILLER_ASAP7_75t_R FILLER_0_1 ();
endmodule
