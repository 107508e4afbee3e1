module fsc_slot (
  input  logic       clk,
  input  logic       reset,
  output logic [3:0] slot_q
);

  // bit n is set in the issue slots of bank n
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_q <= 4'b0001;
    end else begin
      slot_q <= {slot_q[2:0], slot_q[3]};
    end
  end

endmodule
