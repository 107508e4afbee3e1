module fsc_window #(
  parameter int LOCALS = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [3:0]       window_in,
  output logic [3:0]       window_q,
  output logic [6:0]       base_q [LOCALS],
  output logic [LOCALS-1:0] allowed_q
);

  // window size in registers, 64 for a zero setting
  logic [6:0] size;

  assign size = (window_in == 4'd0) ? 7'd64 : {1'b0, window_in, 2'b00};

  // context l starts at l*W and runs only while (l+1)*W fits the bank
  always_ff @(posedge clk) begin
    if (reset) begin
      window_q  <= 4'd4;
      allowed_q <= '0;
      for (int l = 0; l < LOCALS; l++) begin
        base_q[l] <= 7'd0;
      end
    end else begin
      window_q <= window_in;
      for (int l = 0; l < LOCALS; l++) begin
        base_q[l]    <= 7'(l * size);
        allowed_q[l] <= (11'(l + 1) * {4'd0, size}) <= 11'd128;
      end
    end
  end

endmodule
