// A flop between two buffers and an inverter. Its dump leaves out the buffered data net and has the
// flop's output turn unknown inside the window, and its parasitics cover the clock nets alone.
module fsc_core (clk, d, q);
 input clk;
 input d;
 output q;

 wire clk_root;
 wire d_buffered;
 wire q_n;

 BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk),
    .Y(clk_root));
 BUFx2_ASAP7_75t_R data_buffer (.A(d),
    .Y(d_buffered));
 DFFHQNx1_ASAP7_75t_R q_reg (.CLK(clk_root),
    .D(d_buffered),
    .QN(q_n));
 INVx1_ASAP7_75t_R out_inverter (.A(q_n),
    .Y(q));
endmodule
