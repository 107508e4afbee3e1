module fsc_dispatch #(
  parameter int THREADS = 32,
  parameter int LOCALS  = THREADS / 4
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               head_valid,
  input  logic [127:0]       head_data,
  output logic               pop,

  input  logic [THREADS-1:0] free_threads,
  input  logic [LOCALS-1:0]  allowed_q,
  input  logic [6:0]         base_q [LOCALS],

  output logic               alloc_valid,
  output logic [THREADS-1:0] alloc_thread,
  output logic [7:0]         alloc_pc,
  output logic               load_done_valid,
  output logic [THREADS-1:0] load_done_thread,

  output logic               write_valid,
  output logic [3:0]         write_bank,
  output logic [6:0]         write_address,
  output logic [63:0]        write_data,
  output logic [3:0]         write_components,
  input  logic               write_accept,

  output logic               pixel_hold_set,
  output logic [23:0]        pixel [THREADS]
);

  logic [23:0]        head_pixel;
  logic [THREADS-1:0] open_threads;
  logic [THREADS-1:0] lowest_open;
  logic [THREADS-1:0] lowest_open_q;
  logic               any_open_q;
  logic [THREADS-1:0] pixel_equal;
  logic [THREADS-1:0] pixel_equal_q;
  logic               equal_valid_q;
  logic               match_q;
  logic               compare_valid_q;
  logic               head_taken_q;
  logic               allocate;
  logic               write_second_q;
  logic [THREADS-1:0] write_thread_q;
  logic [3:0]         write_bank_q;
  logic [6:0]         write_base_q;
  logic [3:0]         lowest_bank;
  logic [6:0]         lowest_base;

  assign head_pixel = head_data[119:96];

  // lowest free thread of a context below C, registered for the next cycle
  for (genvar t = 0; t < THREADS; t++) begin : g_open
    assign open_threads[t] = free_threads[t] & allowed_q[t / 4];
  end

  always_comb begin
    lowest_open = '0;
    for (int t = THREADS - 1; t >= 0; t--) begin
      if (open_threads[t]) begin
        lowest_open    = '0;
        lowest_open[t] = 1'b1;
      end
    end
  end

  // pixel compare in two stages, equality with every thread and then with the resident ones.
  // pixel registers change only when the head is allocated, so a new head always sees them settled.
  for (genvar t = 0; t < THREADS; t++) begin : g_compare
    assign pixel_equal[t] = pixel[t] == head_pixel;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lowest_open_q    <= '0;
      any_open_q       <= 1'b0;
      pixel_equal_q    <= '0;
      equal_valid_q    <= 1'b0;
      match_q          <= 1'b0;
      compare_valid_q  <= 1'b0;
    end else begin
      lowest_open_q    <= lowest_open;
      any_open_q       <= |open_threads;
      pixel_equal_q    <= pixel_equal;
      equal_valid_q    <= head_valid & ~head_taken_q & ~allocate;
      match_q          <= |(pixel_equal_q & ~free_threads);
      compare_valid_q  <= equal_valid_q & head_valid & ~head_taken_q & ~allocate;
    end
  end

  // allocation
  assign allocate       = head_valid & ~head_taken_q & compare_valid_q & ~match_q & any_open_q;
  assign pixel_hold_set = head_valid & ~head_taken_q & compare_valid_q & match_q;

  assign alloc_valid  = allocate;
  assign alloc_thread = lowest_open_q;
  assign alloc_pc     = head_data[127:120];

  always_comb begin
    lowest_bank = 4'd0;
    lowest_base = 7'd0;
    for (int t = 0; t < THREADS; t++) begin
      lowest_bank[t % 4] = lowest_bank[t % 4] | lowest_open_q[t];
      lowest_base        = lowest_base | ({7{lowest_open_q[t]}} & base_q[t / 4]);
    end
  end

  for (genvar t = 0; t < THREADS; t++) begin : g_pixel
    logic        pixel_clk;
    logic [23:0] value_q;

    fsc_clock_gate u_pixel_gate (
      .clk         (clk),
      .enable      (allocate & lowest_open_q[t]),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
      value_q <= head_pixel;
    end

    assign pixel[t] = value_q;
  end

  // r0 and then r1.xy, in the free write cycles of the bank
  always_ff @(posedge clk) begin
    if (reset) begin
      head_taken_q   <= 1'b0;
      write_second_q <= 1'b0;
      write_thread_q <= '0;
      write_bank_q   <= 4'd0;
      write_base_q   <= 7'd0;
    end else begin
      if (allocate) begin
        head_taken_q   <= 1'b1;
        write_second_q <= 1'b0;
        write_thread_q <= lowest_open_q;
        write_bank_q   <= lowest_bank;
        write_base_q   <= lowest_base;
      end else if (write_accept) begin
        if (write_second_q) begin
          head_taken_q   <= 1'b0;
          write_second_q <= 1'b0;
        end else begin
          write_second_q <= 1'b1;
        end
      end
    end
  end

  assign write_valid   = head_taken_q;
  assign write_bank    = write_bank_q;
  assign write_address = write_base_q | {6'd0, write_second_q};
  assign write_data    = write_second_q ? {32'd0, head_data[95:64]} : head_data[63:0];
  assign write_components = write_second_q ? 4'b0011 : 4'b1111;

  assign load_done_valid  = write_accept & write_second_q;
  assign load_done_thread = write_thread_q;
  assign pop              = load_done_valid;

`ifndef SYNTHESIS
  // a random start holds no state worth judging, so the checks wait for a reset
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  alloc_one_hot: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !allocate || $onehot(lowest_open_q));
  alloc_still_free: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    !allocate || (lowest_open_q & ~free_threads) == '0);
  accept_when_pending: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !write_accept || head_taken_q);
`endif

endmodule
