module fsc_spine_row #(
  parameter int ROW = 0
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                reset_in,
  output logic                reset_q,

  // bits of the rows below are not read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]          disp_mask,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [127:0]        disp_data,
  output logic                disp_ready,
  output logic [7:0]          disp_up_mask,
  output logic [127:0]        disp_up_data,
  input  logic                disp_up_ready,

  // bits of the rows below are not read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]          pload_mask,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [73:0]         pload_data,
  output logic                pload_ready,
  output logic [7:0]          pload_up_mask,
  output logic [73:0]         pload_up_data,
  input  logic                pload_up_ready,

  // bits of the rows below are not read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]          texret_mask,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [71:0]         texret_data,
  output logic                texret_ready,
  output logic [7:0]          texret_up_mask,
  output logic [71:0]         texret_up_data,
  input  logic                texret_up_ready,

  input  logic                texreq_above_valid,
  input  logic [79:0]         texreq_above_data,
  output logic                texreq_above_ready,
  output logic                texreq_valid,
  output logic [79:0]         texreq_data,
  input  logic                texreq_ready,

  input  logic                color_above_valid,
  input  logic [95:0]         color_above_data,
  output logic                color_above_ready,
  output logic                color_valid,
  output logic [95:0]         color_data,
  input  logic                color_ready,

  input  logic [3:0]          window,
  input  logic [15:0]         clear_value,
  // bits of the rows below are not read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]          clear_mask,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]          window_up,
  output logic [15:0]         clear_value_up,
  output logic [7:0]          clear_mask_up,

  // bits of this row and below are not read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0][15:0]    status_above,
  input  logic [7:0]          issue_above,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0][15:0]    status,
  output logic [7:0]          issue,
  input  logic                load_above,
  output logic                load,
  input  logic                cores_up_above,
  output logic                cores_up,

  output logic                core_rst_n,
  output logic [1:0]          core_disp_valid,
  output logic [127:0]        core_disp_data,
  input  logic [1:0]          core_disp_ready,
  input  logic [1:0]          core_texreq_valid,
  input  logic [1:0][76:0]    core_texreq_data,
  output logic [1:0]          core_texreq_ready,
  output logic [1:0]          core_texret_valid,
  output logic [71:0]         core_texret_data,
  input  logic [1:0]          core_texret_ready,
  input  logic [1:0]          core_color_valid,
  input  logic [1:0][95:0]    core_color_data,
  output logic [1:0]          core_color_ready,
  output logic [1:0]          core_pload_valid,
  output logic [73:0]         core_pload_data,
  input  logic [1:0]          core_pload_ready,
  output logic [3:0]          core_window,
  output logic [1:0][15:0]    core_status_clear,
  input  logic [1:0][15:0]    core_status,
  input  logic [1:0]          core_issue
);

  // cores at and above this row
  localparam int LOW = 2 * ROW;
  localparam int CORES = 8 - LOW;

  logic [CORES-1:0] disp_stage_up;
  logic [CORES-1:0] pload_stage_up;
  logic [CORES-1:0] texret_stage_up;
  logic [1:0]       disp_full;
  logic [1:0]       pload_full;
  logic             pload_occupied;
  logic [1:0]       disp_primed_q;
  logic [1:0]       pload_primed_q;
  logic [2:0]       start_count_q;
  logic             start;
  logic [3:0]       window_q;
  logic [15:0]      clear_value_q;
  logic [CORES-1:0] clear_mask_q;
  logic [CORES-1:0][15:0] status_q;
  logic [CORES-1:0] issue_q;
  logic [CORES-1:0][15:0] status_next;
  logic [CORES-1:0] issue_next;

  // reset climbs one register per row
  always_ff @(posedge clk) begin
    reset_q <= reset_in;
  end

  assign core_rst_n = ~reset_q;

  // first receiver grants wait until the cores' own reset registers have released
  always_ff @(posedge clk) begin
    if (reset_q) begin
      start_count_q <= 3'd0;
    end else if (!start) begin
      start_count_q <= start_count_q + 3'd1;
    end
  end

  assign start = start_count_q[2];

  // dispatch
  fsc_spine_climb #(
    .WIDTH      (128),
    .MASK_WIDTH (CORES)
  ) u_disp (
    .clk         (clk),
    .reset       (reset_q),
    .scan_en     (scan_en),
    .in_mask     (disp_mask[7:LOW]),
    .in_data     (disp_data),
    .in_ready    (disp_ready),
    .core_valid  (core_disp_valid),
    .core_data   (core_disp_data),
    .core_grant  (core_disp_ready),
    .up_mask     (disp_stage_up),
    .up_data     (disp_up_data),
    .up_ready    (disp_up_ready),
    .credit_full (disp_full),
    .occupied    ()
  );

  // program load
  fsc_spine_climb #(
    .WIDTH      (74),
    .MASK_WIDTH (CORES)
  ) u_pload (
    .clk         (clk),
    .reset       (reset_q),
    .scan_en     (scan_en),
    .in_mask     (pload_mask[7:LOW]),
    .in_data     (pload_data),
    .in_ready    (pload_ready),
    .core_valid  (core_pload_valid),
    .core_data   (core_pload_data),
    .core_grant  (core_pload_ready),
    .up_mask     (pload_stage_up),
    .up_data     (pload_up_data),
    .up_ready    (pload_up_ready),
    .credit_full (pload_full),
    .occupied    (pload_occupied)
  );

  // texture returns
  fsc_spine_climb #(
    .WIDTH      (72),
    .MASK_WIDTH (CORES)
  ) u_texret (
    .clk         (clk),
    .reset       (reset_q),
    .scan_en     (scan_en),
    .in_mask     (texret_mask[7:LOW]),
    .in_data     (texret_data),
    .in_ready    (texret_ready),
    .core_valid  (core_texret_valid),
    .core_data   (core_texret_data),
    .core_grant  (core_texret_ready),
    .up_mask     (texret_stage_up),
    .up_data     (texret_up_data),
    .up_ready    (texret_up_ready),
    .credit_full (),
    .occupied    ()
  );

  if (ROW > 0) begin : g_up_low
    assign disp_up_mask   = {disp_stage_up, LOW'(0)};
    assign pload_up_mask  = {pload_stage_up, LOW'(0)};
    assign texret_up_mask = {texret_stage_up, LOW'(0)};
  end else begin : g_up_all
    assign disp_up_mask   = disp_stage_up;
    assign pload_up_mask  = pload_stage_up;
    assign texret_up_mask = texret_stage_up;
  end

  // texture requests, tagged with the core number
  fsc_spine_merge #(
    .CORE_WIDTH (77),
    .WIDTH      (80),
    .ROW        (ROW),
    .TAGGED     (1'b1)
  ) u_texreq (
    .clk         (clk),
    .reset       (reset_q),
    .scan_en     (scan_en),
    .start       (start),
    .core_valid  (core_texreq_valid),
    .core_data   (core_texreq_data),
    .core_grant  (core_texreq_ready),
    .above_valid (texreq_above_valid),
    .above_data  (texreq_above_data),
    .above_ready (texreq_above_ready),
    .down_valid  (texreq_valid),
    .down_data   (texreq_data),
    .down_ready  (texreq_ready)
  );

  // colors
  fsc_spine_merge #(
    .CORE_WIDTH (96),
    .WIDTH      (96),
    .ROW        (ROW),
    .TAGGED     (1'b0)
  ) u_color (
    .clk         (clk),
    .reset       (reset_q),
    .scan_en     (scan_en),
    .start       (start),
    .core_valid  (core_color_valid),
    .core_data   (core_color_data),
    .core_grant  (core_color_ready),
    .above_valid (color_above_valid),
    .above_data  (color_above_data),
    .above_ready (color_above_ready),
    .down_valid  (color_valid),
    .down_data   (color_data),
    .down_ready  (color_ready)
  );

  // window and status clear pulses
  always_ff @(posedge clk) begin
    clear_value_q <= clear_value;
    if (reset_q) begin
      window_q     <= 4'd4;
      clear_mask_q <= '0;
    end else begin
      window_q     <= window;
      clear_mask_q <= clear_mask[7:LOW];
    end
  end

  assign core_window          = window_q;
  assign core_status_clear[0] = clear_value_q & {16{clear_mask_q[0]}};
  assign core_status_clear[1] = clear_value_q & {16{clear_mask_q[1]}};
  assign window_up            = window_q;
  assign clear_value_up       = clear_value_q;

  // status words and issue pulses on their way down
  if (ROW < 3) begin : g_pass
    assign status_next   = {status_above[7:LOW+2], core_status};
    assign issue_next    = {issue_above[7:LOW+2], core_issue};
    assign clear_mask_up = {clear_mask_q[CORES-1:2], (LOW + 2)'(0)};
  end else begin : g_last
    assign status_next   = core_status;
    assign issue_next    = core_issue;
    assign clear_mask_up = '0;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      status_q <= '0;
      issue_q  <= '0;
    end else begin
      status_q <= status_next;
      issue_q  <= issue_next;
    end
  end

  if (ROW > 0) begin : g_status_low
    assign status = {status_q, (16 * LOW)'(0)};
    assign issue  = {issue_q, LOW'(0)};
  end else begin : g_status_all
    assign status = status_q;
    assign issue  = issue_q;
  end

  // activity and readiness chains toward the strip
  always_ff @(posedge clk) begin
    if (reset_q) begin
      disp_primed_q  <= 2'b00;
      pload_primed_q <= 2'b00;
      load           <= 1'b0;
      cores_up       <= 1'b0;
    end else begin
      disp_primed_q  <= disp_primed_q | disp_full;
      pload_primed_q <= pload_primed_q | pload_full;
      load           <= load_above | pload_occupied | ((pload_primed_q & ~pload_full) != 2'b00);
      cores_up       <= cores_up_above & (&disp_primed_q) & (&pload_primed_q);
    end
  end

`ifndef SYNTHESIS
  // a random start holds no state worth judging, so the checks wait for a reset
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_q === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  // a core sees its inputs one cycle late, together with its registered reset
  quiet_core_in_reset: assert property (@(posedge clk) reset_seen && reset_q === 1'b1 |->
    (core_disp_valid == 2'b00 && core_texret_valid == 2'b00 && core_pload_valid == 2'b00));
  grants_after_start: assert property (@(posedge clk) disable iff (reset_q !== 1'b0 || !reset_seen)
    (core_texreq_ready != 2'b00 || core_color_ready != 2'b00) |-> $past(start));
`endif

endmodule
