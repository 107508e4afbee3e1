module fsc_program_load (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic [73:0]  head_data,
  output logic         pop,

  output logic         uniform_write_enable,
  output logic [5:0]   uniform_write_address,
  output logic [63:0]  uniform_write_data,

  output logic         program_write_q,
  output logic [7:0]   program_write_address,
  output logic [127:0] program_write_data
);

  logic        is_uniform;
  logic        is_upper;
  logic [7:0]  address;
  logic [63:0] data;
  logic [63:0] lower_q;
  logic        lower_load;
  logic        lower_clk;

  assign data       = head_data[63:0];
  assign is_upper   = head_data[64];
  assign address    = head_data[72:65];
  assign is_uniform = head_data[73];

  // uniform beats go straight to the uniform RAM write port
  assign uniform_write_enable  = head_valid & is_uniform;
  assign uniform_write_address = address[5:0];
  assign uniform_write_data    = data;

  // the lower half waits for the upper half of its instruction
  assign lower_load = head_valid & ~is_uniform & ~is_upper;

  fsc_clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (lower_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  always_ff @(posedge lower_clk) begin
    lower_q <= data;
  end

  // a program write is decided one cycle ahead so that the pick of its cycle is cancelled
  always_ff @(posedge clk) begin
    if (reset) begin
      program_write_q <= 1'b0;
    end else begin
      program_write_q <= head_valid & ~is_uniform & is_upper & ~program_write_q;
    end
  end

  assign program_write_address = address;
  assign program_write_data    = {data, lower_q};

  assign pop = head_valid & (is_uniform | ~is_upper | program_write_q);

`ifndef SYNTHESIS
  // a random start holds no state worth judging, so the checks wait for a reset
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  write_holds_head: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    !program_write_q || (head_valid && is_upper && !is_uniform));
`endif

endmodule
