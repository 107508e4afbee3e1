module fsc_spine_skid #(
  parameter int WIDTH = 64,
  parameter int MASK_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [MASK_WIDTH-1:0] in_mask,
  input  logic [WIDTH-1:0]      in_data,
  output logic                  in_ready,
  output logic [MASK_WIDTH-1:0] out_mask,
  output logic [WIDTH-1:0]      out_data,
  input  logic [MASK_WIDTH-1:0] out_clear,
  output logic                  occupied
);

  // each mask bit is one destination still owed the beat in the main entry
  logic [MASK_WIDTH-1:0] main_mask_q;
  logic [MASK_WIDTH-1:0] skid_mask_q;
  logic [WIDTH-1:0]      main_data_q;
  logic [WIDTH-1:0]      skid_data_q;
  logic [MASK_WIDTH-1:0] main_left;
  logic                  main_free;
  logic                  skid_valid;
  logic                  take;
  logic                  main_load;
  logic                  skid_load;
  logic                  main_clk;
  logic                  skid_clk;

  assign main_left  = main_mask_q & ~out_clear;
  assign main_free  = main_left == '0;
  assign skid_valid = skid_mask_q != '0;
  assign take       = in_ready & (in_mask != '0);
  assign main_load  = main_free & (skid_valid | take);
  assign skid_load  = ~main_free & take;

  always_ff @(posedge clk) begin
    if (reset) begin
      main_mask_q <= '0;
      skid_mask_q <= '0;
      in_ready    <= 1'b0;
    end else begin
      if (!main_free) begin
        main_mask_q <= main_left;
      end else if (skid_valid) begin
        main_mask_q <= skid_mask_q;
      end else if (take) begin
        main_mask_q <= in_mask;
      end else begin
        main_mask_q <= '0;
      end

      if (skid_load) begin
        skid_mask_q <= in_mask;
      end else if (main_free) begin
        skid_mask_q <= '0;
      end

      in_ready <= ~skid_load & (main_free | ~skid_valid);
    end
  end

  fsc_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  fsc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data_q <= skid_valid ? skid_data_q : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data_q <= in_data;
  end

  assign out_mask = main_mask_q;
  assign out_data = main_data_q;
  assign occupied = (main_mask_q != '0) | skid_valid;

`ifndef SYNTHESIS
  // a random start holds no state worth judging, so the checks wait for a reset
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  no_skid_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !(skid_load && skid_valid));
`endif

endmodule
