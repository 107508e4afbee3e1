module fsc_spine_merge #(
  parameter int CORE_WIDTH = 96,
  parameter int WIDTH = 96,
  parameter int ROW = 0,
  parameter bit TAGGED = 1'b0
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       start,
  input  logic [1:0]                 core_valid,
  input  logic [1:0][CORE_WIDTH-1:0] core_data,
  output logic [1:0]                 core_grant,
  // tied off in the top row
  // verilator lint_off UNUSEDSIGNAL
  input  logic                       above_valid,
  input  logic [WIDTH-1:0]           above_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                       above_ready,
  output logic                       down_valid,
  output logic [WIDTH-1:0]           down_data,
  input  logic                       down_ready
);

  localparam int ABOVE_WEIGHT = 2 * (3 - ROW);

  logic [1:0]       head_valid;
  logic [WIDTH-1:0] source_data [3];
  logic [2:0]       request;
  logic [2:0]       grant;
  logic             advance;
  logic             stage_valid;
  logic [WIDTH-1:0] stage_data;

  // per-core buffers
  for (genvar c = 0; c < 2; c++) begin : g_core
    logic [CORE_WIDTH-1:0] head_data;

    fsc_spine_receiver #(
      .WIDTH (CORE_WIDTH)
    ) u_receiver (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .start      (start),
      .in_valid   (core_valid[c]),
      .in_data    (core_data[c]),
      .grant      (core_grant[c]),
      .head_valid (head_valid[c]),
      .head_data  (head_data),
      .pop        (advance & grant[c])
    );

    // texture tag: core number above the request slot
    if (TAGGED) begin : g_tag
      localparam logic [2:0] CORE_NUMBER = 3'(2 * ROW + c);

      assign source_data[c] = {head_data[CORE_WIDTH-1:5], CORE_NUMBER, head_data[4:0]};
    end else begin : g_plain
      assign source_data[c] = head_data;
    end
  end

  // stage above
  if (ROW < 3) begin : g_above
    logic stage_mask;

    fsc_spine_skid #(
      .WIDTH      (WIDTH),
      .MASK_WIDTH (1)
    ) u_above (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .in_mask   (above_valid),
      .in_data   (above_data),
      .in_ready  (above_ready),
      .out_mask  (stage_mask),
      .out_data  (stage_data),
      .out_clear (advance & grant[2]),
      .occupied  ()
    );

    assign stage_valid = stage_mask;
  end else begin : g_top
    assign above_ready = 1'b0;
    assign stage_valid = 1'b0;
    assign stage_data  = '0;
  end

  assign source_data[2] = stage_data;

  // weighted round robin, one beat down per cycle
  assign request = {stage_valid, head_valid};
  assign advance = down_ready & down_valid;

  fsc_merge_arbiter #(
    .ABOVE_WEIGHT (ABOVE_WEIGHT)
  ) u_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (request),
    .advance (advance),
    .grant   (grant)
  );

  always_comb begin
    down_data = '0;
    for (int s = 0; s < 3; s++) begin
      down_data = down_data | (source_data[s] & {WIDTH{grant[s]}});
    end
  end

  assign down_valid = request != 3'b000;

endmodule
