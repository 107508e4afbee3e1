module fsc_link_receiver #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             grant_q
);

  logic             valid0_q;
  logic             valid1_q;
  logic [WIDTH-1:0] entry0_q;
  logic [WIDTH-1:0] entry1_q;
  logic             load0;
  logic             load1;
  logic             entry0_clk;
  logic             entry1_clk;
  logic [1:0]       owed_q;
  logic             grant_now;

  // two-entry shift buffer, entry 0 is the head
  assign load0 = (pop & valid1_q) | (in_valid & ~valid0_q) | (in_valid & pop & ~valid1_q);
  assign load1 = in_valid & valid0_q & (~pop | valid1_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid0_q <= 1'b0;
      valid1_q <= 1'b0;
    end else begin
      valid0_q <= valid1_q | in_valid | (valid0_q & ~pop);
      valid1_q <= (valid1_q & ~pop) | load1;
    end
  end

  fsc_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (load0),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  fsc_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (load1),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0_q <= (pop & valid1_q) ? entry1_q : in_data;
  end

  always_ff @(posedge entry1_clk) begin
    entry1_q <= in_data;
  end

  assign head_valid = valid0_q;
  assign head_data  = entry0_q;

  // grants: two after reset, then one for every freed entry
  assign grant_now = owed_q != 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      owed_q  <= 2'd2;
      grant_q <= 1'b0;
    end else begin
      owed_q  <= owed_q - {1'b0, grant_now} + {1'b0, pop};
      grant_q <= grant_now;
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

  no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !(in_valid && valid1_q && !pop));
  no_empty_pop: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !(pop && !valid0_q));
  credit_balance: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    {1'b0, owed_q} + {2'b0, valid0_q} + {2'b0, valid1_q} <= 3'd2);
`endif

endmodule
