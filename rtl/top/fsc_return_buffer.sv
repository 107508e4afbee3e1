module fsc_return_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        pin_valid,
  input  logic [71:0] pin_data,
  output logic        pin_credit,
  output logic [7:0]  out_mask,
  output logic [71:0] out_data,
  input  logic        out_ready
);

  logic        capture_valid_q;
  logic [71:0] capture_data_q;
  logic [71:0] entry_q [16];
  logic [15:0] entry_clk;
  logic [4:0]  write_pointer_q;
  logic [4:0]  read_pointer_q;
  logic [4:0]  owed_q;
  logic [3:0]  hold_q;
  logic        empty;
  logic        pop;
  logic        give;

  // pin capture; a return that arrives in reset is dropped here
  always_ff @(posedge clk) begin
    capture_data_q <= pin_data;
    if (reset) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= pin_valid;
    end
  end

  // entries
  for (genvar i = 0; i < 16; i++) begin : g_entry
    fsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_valid_q & (write_pointer_q[3:0] == 4'(i))),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [71:0] data_q;

    always_ff @(posedge entry_clk[i]) begin
      data_q <= capture_data_q;
    end

    assign entry_q[i] = data_q;
  end

  assign empty = write_pointer_q == read_pointer_q;
  assign pop   = ~empty & out_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= 5'd0;
      read_pointer_q  <= 5'd0;
    end else begin
      write_pointer_q <= write_pointer_q + 5'(capture_valid_q);
      read_pointer_q  <= read_pointer_q + 5'(pop);
    end
  end

  // head routed by the core number in tag bits 7:5
  assign out_data = entry_q[read_pointer_q[3:0]];
  assign out_mask = empty ? 8'd0 : 8'd1 << out_data[7:5];

  // credits: sixteen after reset, then one for every freed entry. the first
  // waits eight cycles, so that a texture unit whose own reset synchronizer is
  // slower than ours is already counting.
  assign give = owed_q != 5'd0 && hold_q == 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      owed_q     <= 5'd16;
      hold_q     <= 4'd8;
      pin_credit <= 1'b0;
    end else begin
      owed_q     <= owed_q - 5'(give) + 5'(pop);
      hold_q     <= hold_q - 4'(hold_q != 4'd0);
      pin_credit <= give;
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

  no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    !(capture_valid_q && write_pointer_q == {~read_pointer_q[4], read_pointer_q[3:0]}));
  credit_bound: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) owed_q <= 5'd16);
  credit_balance: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    owed_q + (write_pointer_q - read_pointer_q) <= 5'd16);
`endif

endmodule
