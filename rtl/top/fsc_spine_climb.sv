module fsc_spine_climb #(
  parameter int WIDTH = 64,
  parameter int MASK_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [MASK_WIDTH-1:0] in_mask,
  input  logic [WIDTH-1:0]      in_data,
  output logic                  in_ready,
  output logic [1:0]            core_valid,
  output logic [WIDTH-1:0]      core_data,
  input  logic [1:0]            core_grant,
  output logic [MASK_WIDTH-1:0] up_mask,
  output logic [WIDTH-1:0]      up_data,
  // left open in the top row
  // verilator lint_off UNUSEDSIGNAL
  input  logic                  up_ready,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]            credit_full,
  output logic                  occupied
);

  // mask bits 1:0 are this row's cores, the rest climb to the rows above
  logic [MASK_WIDTH-1:0] out_mask;
  logic [MASK_WIDTH-1:0] out_clear;
  logic [1:0]            local_select;
  logic [1:0]            has_credit;
  logic                  local_go;
  logic [1:0]            credit_q [2];

  fsc_spine_skid #(
    .WIDTH      (WIDTH),
    .MASK_WIDTH (MASK_WIDTH)
  ) u_stage (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_mask   (in_mask),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .out_mask  (out_mask),
    .out_data  (core_data),
    .out_clear (out_clear),
    .occupied  (occupied)
  );

  // a beat goes to this row's cores only when every selected core holds a grant
  assign local_select = out_mask[1:0];
  assign local_go     = (local_select != 2'b00) & ((local_select & ~has_credit) == 2'b00) & ~reset;
  assign core_valid   = local_select & {2{local_go}};

  if (MASK_WIDTH > 2) begin : g_up
    logic up_go;

    assign up_go     = (out_mask[MASK_WIDTH-1:2] != '0) & up_ready;
    assign out_clear = {{(MASK_WIDTH-2){up_go}}, {2{local_go}}};
    assign up_mask   = {out_mask[MASK_WIDTH-1:2], 2'b00};
  end else begin : g_top
    assign out_clear = {2{local_go}};
    assign up_mask   = '0;
  end

  assign up_data = core_data;

  // grant counts of the two cores
  for (genvar c = 0; c < 2; c++) begin : g_credit
    assign has_credit[c]  = credit_q[c] != 2'd0;
    assign credit_full[c] = credit_q[c] == 2'd2;

    always_ff @(posedge clk) begin
      if (reset) begin
        credit_q[c] <= 2'd0;
      end else begin
        credit_q[c] <= credit_q[c] + 2'(core_grant[c]) - 2'(core_valid[c]);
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

    credit_limit: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !(core_grant[c] && credit_q[c] == 2'd2));
    send_with_credit: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !(core_valid[c] && credit_q[c] == 2'd0));
`endif
  end

endmodule
