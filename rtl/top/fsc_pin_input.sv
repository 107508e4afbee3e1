module fsc_pin_input #(
  parameter int PIN_WIDTH = 64,
  parameter int WIDTH = 64,
  parameter int DEPTH = 3
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 enable,
  input  logic                 pin_valid,
  input  logic [PIN_WIDTH-1:0] pin_data,
  output logic                 pin_ready,
  output logic                 beat_valid,
  output logic [PIN_WIDTH-1:0] beat_data,
  input  logic                 push,
  input  logic [WIDTH-1:0]     push_data,
  input  logic                 pop,
  output logic                 head_valid,
  output logic [WIDTH-1:0]     head_data,
  output logic                 occupied
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int FILL_WIDTH = COUNT_WIDTH + 1;

  logic                   capture_valid_q;
  logic [PIN_WIDTH-1:0]   capture_data_q;
  logic                   shown_ready_q;
  logic [COUNT_WIDTH-1:0] count;
  logic [FILL_WIDTH-1:0]  fill;

  // pin capture
  always_ff @(posedge clk) begin
    capture_valid_q <= pin_valid;
    capture_data_q  <= pin_data;
  end

  assign beat_valid = capture_valid_q & shown_ready_q;
  assign beat_data  = capture_data_q;

  // ready is raised only when the fifo has room for the beat in capture and the next one
  assign fill = FILL_WIDTH'(count) + FILL_WIDTH'(push) - FILL_WIDTH'(pop) + FILL_WIDTH'(pin_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_ready     <= 1'b0;
      shown_ready_q <= 1'b0;
    end else begin
      pin_ready     <= enable & (fill < FILL_WIDTH'(DEPTH));
      shown_ready_q <= pin_ready;
    end
  end

  fsc_spine_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (push_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .count      (count)
  );

  assign occupied = beat_valid | head_valid;

`ifndef SYNTHESIS
  // a random start holds no state worth judging, so the checks wait for a reset
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  push_only_beats: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) push |-> beat_valid);
`endif

endmodule
