// A ring of two registers on a buffered clock, one path through delay cells and one short, and a
// register on the root of the clock.
module fsc_core (clk);
 input clk;

 wire clk_leaf;
 wire launch_q;
 wire stage0;
 wire stage1;
 wire stage2;
 wire stage3;
 wire capture_q;
 wire root_q;

 BUFx4_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clk_leaf));
 DFFHQNx1_ASAP7_75t_R launch (.CLK(clk_leaf),
    .D(root_q),
    .QN(launch_q));
 HB4xp67_ASAP7_75t_R delay0 (.A(launch_q),
    .Y(stage0));
 HB4xp67_ASAP7_75t_R delay1 (.A(stage0),
    .Y(stage1));
 HB4xp67_ASAP7_75t_R delay2 (.A(stage1),
    .Y(stage2));
 HB4xp67_ASAP7_75t_R delay3 (.A(stage2),
    .Y(stage3));
 DFFHQNx1_ASAP7_75t_R capture (.CLK(clk_leaf),
    .D(stage3),
    .QN(capture_q));
 DFFHQNx1_ASAP7_75t_R root (.CLK(clk),
    .D(capture_q),
    .QN(root_q));
endmodule
