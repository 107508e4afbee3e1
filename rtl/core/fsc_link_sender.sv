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
  credit_limit: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(grant && credit_q == 2'd2));
  send_with_credit: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(send && credit_q == 2'd0 && !grant));
`endif

endmodule
