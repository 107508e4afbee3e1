module fsc_spine_receiver #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             start,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             grant,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic [1:0] count;
  logic [1:0] owed_q;
  logic       give;

  fsc_spine_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (2)
  ) u_fifo (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (in_valid),
    .push_data  (in_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .count      (count)
  );

  // grants: two once started, then one for every freed entry
  assign give = start & (owed_q != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      owed_q <= 2'd2;
      grant  <= 1'b0;
    end else begin
      owed_q <= owed_q - 2'(give) + 2'(pop);
      grant  <= give;
    end
  end

`ifndef SYNTHESIS
  // a random start holds no state worth judging, so the checks wait for a reset
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  credit_balance: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    {1'b0, owed_q} + {1'b0, count} <= 3'd2);
`endif

endmodule
