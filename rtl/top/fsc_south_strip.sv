module fsc_south_strip (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         cores_up,
  input  logic [23:0]  steer,

  input  logic         texret_valid,
  input  logic [71:0]  texret_data,
  output logic         texret_credit,
  output logic         texreq_valid,
  input  logic         texreq_ready,
  output logic [79:0]  texreq_data,
  input  logic         disp_valid,
  output logic         disp_ready,
  input  logic [127:0] disp_data,
  input  logic         pload_valid,
  output logic         pload_ready,
  input  logic [63:0]  pload_data,
  output logic         color_valid,
  input  logic         color_ready,
  output logic [95:0]  color_data,

  output logic [7:0]   spine_disp_mask,
  output logic [127:0] spine_disp_data,
  input  logic         spine_disp_ready,
  output logic [7:0]   spine_pload_mask,
  output logic [73:0]  spine_pload_data,
  input  logic         spine_pload_ready,
  output logic [7:0]   spine_texret_mask,
  output logic [71:0]  spine_texret_data,
  input  logic         spine_texret_ready,
  input  logic         spine_texreq_valid,
  input  logic [79:0]  spine_texreq_data,
  output logic         spine_texreq_ready,
  input  logic         spine_color_valid,
  input  logic [95:0]  spine_color_data,
  output logic         spine_color_ready,

  output logic         fragment_activity,
  output logic         load_activity
);

  logic         disp_beat_valid;
  logic [127:0] disp_beat_data;
  logic [2:0]   steer_index;
  logic [2:0]   steer_core;
  logic [7:0]   steer_mask;
  logic         disp_head_valid;
  logic [135:0] disp_head;
  logic         pload_beat_valid;
  logic [63:0]  pload_beat_data;
  logic         pload_push;
  logic [81:0]  pload_push_data;
  logic         pload_head_valid;
  logic [81:0]  pload_head;
  logic         pload_occupied;
  logic         loading;
  logic         texreq_mask;
  logic         color_mask;
  logic [9:0]   in_flight_q;

  // dispatch, steered by {y[0], x[1:0]} before it queues
  fsc_pin_input #(
    .PIN_WIDTH (128),
    .WIDTH     (136),
    .DEPTH     (3)
  ) u_disp_port (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (cores_up),
    .pin_valid  (disp_valid),
    .pin_data   (disp_data),
    .pin_ready  (disp_ready),
    .beat_valid (disp_beat_valid),
    .beat_data  (disp_beat_data),
    .push       (disp_beat_valid),
    .push_data  ({steer_mask, disp_beat_data}),
    .pop        (disp_head_valid & spine_disp_ready),
    .head_valid (disp_head_valid),
    .head_data  (disp_head),
    .occupied   ()
  );

  assign steer_index = {disp_beat_data[108], disp_beat_data[97:96]};
  assign steer_core  = steer[3 * steer_index +: 3];
  assign steer_mask  = 8'd1 << steer_core;

  assign spine_disp_mask = disp_head[135:128] & {8{disp_head_valid}};
  assign spine_disp_data = disp_head[127:0];

  // program load, headers decoded before the beats queue
  fsc_pin_input #(
    .PIN_WIDTH (64),
    .WIDTH     (82),
    .DEPTH     (3)
  ) u_pload_port (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (cores_up),
    .pin_valid  (pload_valid),
    .pin_data   (pload_data),
    .pin_ready  (pload_ready),
    .beat_valid (pload_beat_valid),
    .beat_data  (pload_beat_data),
    .push       (pload_push),
    .push_data  (pload_push_data),
    .pop        (pload_head_valid & spine_pload_ready),
    .head_valid (pload_head_valid),
    .head_data  (pload_head),
    .occupied   (pload_occupied)
  );

  fsc_load_decoder u_load_decoder (
    .clk        (clk),
    .reset      (reset),
    .beat_valid (pload_beat_valid),
    .beat_data  (pload_beat_data),
    .push       (pload_push),
    .push_data  (pload_push_data),
    .loading    (loading)
  );

  assign spine_pload_mask = pload_head[81:74] & {8{pload_head_valid}};
  assign spine_pload_data = pload_head[73:0];
  assign load_activity    = pload_occupied | loading;

  // texture returns
  fsc_return_buffer u_return_buffer (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .pin_valid  (texret_valid),
    .pin_data   (texret_data),
    .pin_credit (texret_credit),
    .out_mask   (spine_texret_mask),
    .out_data   (spine_texret_data),
    .out_ready  (spine_texret_ready)
  );

  // last merge stages; the pin ready only steers the output registers, since a
  // registered copy would arrive one cycle too late to stop a second transfer
  fsc_spine_skid #(
    .WIDTH      (80),
    .MASK_WIDTH (1)
  ) u_texreq_out (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_mask   (spine_texreq_valid),
    .in_data   (spine_texreq_data),
    .in_ready  (spine_texreq_ready),
    .out_mask  (texreq_mask),
    .out_data  (texreq_data),
    .out_clear (texreq_mask & texreq_ready),
    .occupied  ()
  );

  assign texreq_valid = texreq_mask;

  fsc_spine_skid #(
    .WIDTH      (96),
    .MASK_WIDTH (1)
  ) u_color_out (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_mask   (spine_color_valid),
    .in_data   (spine_color_data),
    .in_ready  (spine_color_ready),
    .out_mask  (color_mask),
    .out_data  (color_data),
    .out_clear (color_mask & color_ready),
    .occupied  ()
  );

  assign color_valid = color_mask;

  // fragments in flight, from the pin register of disp to the color pins
  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight_q <= 10'd0;
    end else begin
      in_flight_q <= in_flight_q + 10'(disp_beat_valid) - 10'(color_mask & color_ready);
    end
  end

  assign fragment_activity = disp_beat_valid | (in_flight_q != 10'd0);

`ifndef SYNTHESIS
  // a random start holds no state worth judging, so the checks wait for a reset
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  steer_onehot: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) disp_beat_valid |-> $onehot(steer_mask));
  color_of_fragment: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    (color_mask & color_ready) |-> (in_flight_q != 10'd0 || disp_beat_valid));
  in_flight_bound: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) in_flight_q != 10'h3FF);
`endif

endmodule
