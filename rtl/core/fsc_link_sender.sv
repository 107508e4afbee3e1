module fsc_link_sender (
  input  logic clk,
  input  logic reset,
  input  logic grant,
  input  logic pending,
  output logic send,
  output logic valid_q
);

  logic [1:0] credit_q;

  // a grant counts in the cycle it arrives
  assign send = pending & ((credit_q != 2'd0) | grant);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= 2'd0;
      valid_q  <= 1'b0;
    end else begin
      credit_q <= credit_q + {1'b0, grant} - {1'b0, send};
      valid_q  <= send;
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

  credit_limit: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !(grant && credit_q == 2'd2));
  send_with_credit: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !(send && credit_q == 2'd0 && !grant));
`endif

endmodule
