// Four chains behind a buffered clock and scan enable. Chain 1 sits behind a clock gate whose test
// enable is tied low, and the middle flop of chain 3 has its scan enable tied low, so neither shifts.
module fsc_core (clk,
    rst_n,
    disp_valid,
    disp_data,
    texreq_ready,
    texret_valid,
    texret_data,
    color_ready,
    pload_valid,
    pload_data,
    ctl_window,
    ctl_status_clr,
    scan_en,
    test_mode,
    scan_in,
    disp_ready,
    texreq_valid,
    texreq_data,
    texret_ready,
    color_valid,
    color_data,
    pload_ready,
    sts_word,
    sts_issue,
    scan_out);
 input clk;
 input rst_n;
 input disp_valid;
 input [127:0] disp_data;
 input texreq_ready;
 input texret_valid;
 input [71:0] texret_data;
 input color_ready;
 input pload_valid;
 input [73:0] pload_data;
 input [3:0] ctl_window;
 input [15:0] ctl_status_clr;
 input scan_en;
 input test_mode;
 input [3:0] scan_in;
 output disp_ready;
 output texreq_valid;
 output [76:0] texreq_data;
 output texret_ready;
 output color_valid;
 output [95:0] color_data;
 output pload_ready;
 output [15:0] sts_word;
 output sts_issue;
 output [3:0] scan_out;

 wire clk_buf;
 wire gated_clk;
 wire scan_enable;
 wire q0a;
 wire q0b;
 wire q0c;
 wire q1a;
 wire q1b;
 wire q1c;
 wire q2a;
 wire q2a_n;
 wire q2b;
 wire q3a;
 wire q3b;
 wire q3c;

 BUFx4_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clk_buf));
 BUFx2_ASAP7_75t_R scan_enable_buffer (.A(scan_en),
    .Y(scan_enable));
 ICGx1_ASAP7_75t_R chain1_gate (.CLK(clk_buf),
    .ENA(1'b0),
    .SE(1'b0),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R chain0_a (.CLK(clk_buf),
    .D(1'b0),
    .SE(scan_enable),
    .SI(scan_in[0]),
    .QN(q0a));
 SDFHx1_ASAP7_75t_R chain0_b (.CLK(clk_buf),
    .D(1'b0),
    .SE(scan_enable),
    .SI(q0a),
    .QN(q0b));
 SDFHx1_ASAP7_75t_R chain0_c (.CLK(clk_buf),
    .D(1'b0),
    .SE(scan_enable),
    .SI(q0b),
    .QN(q0c));
 SDFHx1_ASAP7_75t_R chain1_a (.CLK(gated_clk),
    .D(1'b0),
    .SE(scan_enable),
    .SI(scan_in[1]),
    .QN(q1a));
 SDFHx1_ASAP7_75t_R chain1_b (.CLK(gated_clk),
    .D(1'b0),
    .SE(scan_enable),
    .SI(q1a),
    .QN(q1b));
 SDFHx1_ASAP7_75t_R chain1_c (.CLK(gated_clk),
    .D(1'b0),
    .SE(scan_enable),
    .SI(q1b),
    .QN(q1c));
 SDFHx1_ASAP7_75t_R chain2_a (.CLK(clk_buf),
    .D(1'b0),
    .SE(scan_enable),
    .SI(scan_in[2]),
    .QN(q2a));
 INVx1_ASAP7_75t_R chain2_inverter (.A(q2a),
    .Y(q2a_n));
 SDFHx1_ASAP7_75t_R chain2_b (.CLK(clk_buf),
    .D(1'b0),
    .SE(scan_enable),
    .SI(q2a_n),
    .QN(q2b));
 SDFHx1_ASAP7_75t_R chain3_a (.CLK(clk_buf),
    .D(1'b0),
    .SE(scan_enable),
    .SI(scan_in[3]),
    .QN(q3a));
 SDFHx1_ASAP7_75t_R chain3_b (.CLK(clk_buf),
    .D(1'b0),
    .SE(1'b0),
    .SI(q3a),
    .QN(q3b));
 SDFHx1_ASAP7_75t_R chain3_c (.CLK(clk_buf),
    .D(1'b0),
    .SE(scan_enable),
    .SI(q3b),
    .QN(q3c));
 assign scan_out[0] = q0c;
 assign scan_out[1] = q1c;
 assign scan_out[2] = q2b;
 assign scan_out[3] = q3c;
endmodule
