// A final F2I stage whose path into the result register leaves less than the reserve, with final_sticky,
// final_value[15:1] and their result bits left out.
module fsc_core (clk);
 input clk;

 wire value_q2;
 wire stage0;
 wire stage1;
 wire stage2;
 wire stage3;
 wire stage4;
 wire stage5;
 wire stage6;

 SDFHx1_ASAP7_75t_R \u_scalar.f2i_value_q2[0]$_DFF_P_ (.CLK(clk),
    .D(1'b0),
    .SE(1'b0),
    .SI(1'b0),
    .QN(value_q2));
 SDFHx1_ASAP7_75t_R \u_scalar.final_value[0]$_DFF_P_ (.CLK(clk),
    .D(value_q2),
    .SE(1'b0),
    .SI(1'b0),
    .QN(stage0));
 SDFHx1_ASAP7_75t_R \u_scalar.final_guard$_DFF_P_ (.CLK(clk),
    .D(value_q2),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_scalar.final_round$_DFF_P_ (.CLK(clk),
    .D(value_q2),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_scalar.final_rnd$_DFF_P_ (.CLK(clk),
    .D(value_q2),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_scalar.final_sign$_DFF_P_ (.CLK(clk),
    .D(value_q2),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \status_clr_q[15]$_DFF_P_ (.CLK(clk),
    .D(value_q2),
    .SE(1'b0),
    .SI(1'b0));
 HB4xp67_ASAP7_75t_R delay0 (.A(stage0),
    .Y(stage1));
 HB4xp67_ASAP7_75t_R delay1 (.A(stage1),
    .Y(stage2));
 HB4xp67_ASAP7_75t_R delay2 (.A(stage2),
    .Y(stage3));
 HB4xp67_ASAP7_75t_R delay3 (.A(stage3),
    .Y(stage4));
 HB4xp67_ASAP7_75t_R delay4 (.A(stage4),
    .Y(stage5));
 HB4xp67_ASAP7_75t_R delay5 (.A(stage5),
    .Y(stage6));
 SDFHx1_ASAP7_75t_R \u_scalar.result[0]$_DFF_P_ (.CLK(clk),
    .D(stage6),
    .SE(1'b0),
    .SI(1'b0));
endmodule
