module fsc_apb_target (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        cluster_reset,
  input  logic        request,
  output logic        acknowledge,
  output logic        access,
  input  logic [31:0] read_data,
  output logic [31:0] response_data,
  output logic        response_error
);

  logic request_sync;
  logic serve;
  logic response_clk;

  fsc_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .reset (reset),
    .d     (request),
    .q     (request_sync)
  );

  // every request is answered in the cycle it is seen, with an error while the
  // cluster is in reset; only then can an access not both fail and take effect
  assign serve  = request_sync & ~acknowledge;
  assign access = serve & ~cluster_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else if (serve) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  fsc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (serve),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (reset) begin
      response_data  <= 32'd0;
      response_error <= 1'b0;
    end else begin
      response_data  <= cluster_reset ? 32'd0 : read_data;
      response_error <= cluster_reset;
    end
  end

endmodule
