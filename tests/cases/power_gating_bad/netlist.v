// Four flops behind a clock buffer: one free-running, two behind clock gates and one clocked through an
// AND gate. The activity leaves out gate_b's output and gives gated_a_q's clock pin a density that its
// gate's output does not have.
module fsc_core (clk);
 input clk;

 wire clk_root;
 wire gated_a;
 wire gated_b;
 wire anded;
 wire enable;

 BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk),
    .Y(clk_root));
 ICGx1_ASAP7_75t_R gate_a (.CLK(clk_root),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(gated_a));
 ICGx1_ASAP7_75t_R gate_b (.CLK(clk_root),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(gated_b));
 AND2x2_ASAP7_75t_R and_clock (.A(clk_root),
    .B(enable),
    .Y(anded));
 SDFHx1_ASAP7_75t_R \free_q$_DFF_P_ (.CLK(clk_root),
    .D(enable),
    .SE(1'b0),
    .SI(1'b0),
    .QN(enable));
 SDFHx1_ASAP7_75t_R \gated_a_q$_DFF_P_ (.CLK(gated_a),
    .D(enable),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \gated_b_q$_DFF_P_ (.CLK(gated_b),
    .D(enable),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \anded_q$_DFF_P_ (.CLK(anded),
    .D(enable),
    .SE(1'b0),
    .SI(1'b0));
endmodule
