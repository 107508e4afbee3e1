// A stand-in for the core with the fault of a sticky status register behind a clock gate that only its
// set condition opens: during reset the gate stays shut, so the register keeps its power-up value.
module fsc_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         disp_valid,
  output logic         disp_ready,
  input  logic [127:0] disp_data,
  output logic         texreq_valid,
  input  logic         texreq_ready,
  output logic [76:0]  texreq_data,
  input  logic         texret_valid,
  output logic         texret_ready,
  input  logic [71:0]  texret_data,
  output logic         color_valid,
  input  logic         color_ready,
  output logic [95:0]  color_data,
  input  logic         pload_valid,
  output logic         pload_ready,
  input  logic [73:0]  pload_data,
  input  logic [3:0]   ctl_window,
  input  logic [15:0]  ctl_status_clr,
  output logic [15:0]  sts_word,
  output logic         sts_issue,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic reset;
  logic sticky_clk;
  logic [2:0] sticky_q;

  always_ff @(posedge clk) reset <= ~rst_n;

  always_ff @(posedge clk) begin
    if (reset) begin
      disp_ready   <= 1'b0;
      texret_ready <= 1'b0;
      pload_ready  <= 1'b0;
      texreq_valid <= 1'b0;
      color_valid  <= 1'b0;
      sts_issue    <= 1'b0;
    end else begin
      disp_ready   <= disp_valid;
      texret_ready <= texret_valid;
      pload_ready  <= pload_valid;
      texreq_valid <= texreq_ready & disp_valid;
      color_valid  <= color_ready & disp_valid;
      sts_issue    <= 1'b0;
    end
  end

  ICGx1_ASAP7_75t_R u_sticky_gate (
    .CLK  (clk),
    .ENA  (texret_valid),
    .SE   (scan_en),
    .GCLK (sticky_clk)
  );

  always_ff @(posedge sticky_clk) begin
    if (reset) sticky_q <= 3'd0;
    else sticky_q <= sticky_q | texret_data[2:0];
  end

  assign sts_word = {13'd0, sticky_q};
  assign texreq_data = {5'd0, texret_data};
  assign color_data = disp_data[95:0];
  assign scan_out = scan_in;

endmodule
