module fsc_status (
  input  logic        clk,
  input  logic        reset,
  input  logic [2:0]  status_clear,
  input  logic        window_fault_set,
  input  logic        illegal_set,
  input  logic        pixel_hold_set,
  input  logic [5:0]  resident_count_q,
  input  logic [5:0]  pending_q,
  output logic [15:0] sts_word
);

  logic [2:0]  sticky_set;
  logic [2:0]  sticky_q;
  logic [11:0] count_q;

  // a set in the cycle of a clear wins
  assign sticky_set = {pixel_hold_set, illegal_set, window_fault_set};

  always_ff @(posedge clk) begin
    if (reset) begin
      sticky_q <= 3'd0;
      count_q  <= 12'd0;
    end else begin
      sticky_q <= (sticky_q & ~status_clear) | sticky_set;
      count_q  <= {pending_q, resident_count_q};
    end
  end

  // bit 15 is reserved for the overflow flag of the next revision
  assign sts_word = {1'b0, count_q, sticky_q};

endmodule
