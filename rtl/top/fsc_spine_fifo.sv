module fsc_spine_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 2,
  parameter int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,
  output logic [COUNT_WIDTH-1:0] count
);

  logic [WIDTH-1:0]       entry_q [DEPTH];
  logic [COUNT_WIDTH-1:0] write_index;
  logic [DEPTH-1:0]       write_here;
  logic [DEPTH-1:0]       shift_here;
  logic [DEPTH-1:0]       entry_clk;

  // entry 0 is the head; a pop moves every entry one place down
  assign write_index = count - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign write_here[i] = push & (write_index == COUNT_WIDTH'(i));

    if (i + 1 < DEPTH) begin : g_shift
      assign shift_here[i] = pop & (count > COUNT_WIDTH'(i + 1));
    end else begin : g_last
      assign shift_here[i] = 1'b0;
    end

    fsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_here[i] | shift_here[i]),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] data_q;

    if (i + 1 < DEPTH) begin : g_shift_data
      always_ff @(posedge entry_clk[i]) begin
        data_q <= write_here[i] ? push_data : entry_q[i + 1];
      end
    end else begin : g_last_data
      always_ff @(posedge entry_clk[i]) begin
        data_q <= push_data;
      end
    end

    assign entry_q[i] = data_q;
  end

  assign head_valid = count != '0;
  assign head_data  = entry_q[0];

`ifndef SYNTHESIS
  // a random start holds no state worth judging, so the checks wait for a reset
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    !(push && !pop && count == COUNT_WIDTH'(DEPTH)));
  no_empty_pop: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !(pop && count == '0));
`endif

endmodule
