module fsc_send
  import fsc_bundle_pkg::*;
#(
  parameter int THREADS = 32,
  parameter int LOCALS  = THREADS / 4
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               read0_valid_q,
  input  logic               read0_send_q,
  input  logic [THREADS-1:0] read0_thread_q,
  input  send_fields_t       read0_send_fields_q,

  input  logic [THREADS-1:0] send_threads,
  input  logic               request_full_q,
  input  logic               slot_available_q,
  input  logic [23:0]        pixel [THREADS],

  output logic               send_read_enable,
  output logic [6:0]         send_read_address,
  input  logic [63:0]        send_data,

  output logic               load_valid,
  output logic [63:0]        load_coordinates,
  output logic [7:0]         load_immediate,
  output logic [5:0]         load_thread,
  output logic [6:0]         load_tdst_address,
  output logic               load_tdst_ok,

  output logic               taken_valid,
  output logic [THREADS-1:0] taken_thread,
  output logic               taken_emit,

  input  logic               color_grant,
  output logic               color_valid_q,
  output logic [95:0]        color_data_q
);

  send_fields_t       record [THREADS];
  logic [THREADS-1:0] emit_threads;

  // send record of each thread, written when its TEX or EMIT leaves decode
  for (genvar t = 0; t < THREADS; t++) begin : g_record
    logic         record_clk;
    send_fields_t value_q;

    fsc_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (read0_valid_q & read0_send_q & read0_thread_q[t]),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      value_q <= read0_send_fields_q;
    end

    assign record[t] = value_q;

    assign emit_threads[t] = value_q.emit;
  end

  logic [3:0] slot_q;

  fsc_slot u_slot (
    .clk    (clk),
    .reset  (reset),
    .slot_q (slot_q)
  );

  // a send is chosen in the cycle before its bank's free read cycle
  logic               read_valid_q;
  logic [THREADS-1:0] read_thread_q;
  logic               read_emit_q;
  logic [3:0]         read_bank_q;
  logic [LOCALS-2:0]  read_local;
  logic [LOCALS-1:0]  read_above;
  logic               data_valid_q;
  logic               data_emit_q;
  logic               color_full_q;
  logic               color_open;
  logic               request_open;
  logic [3:0]         decide_bank;
  logic [LOCALS-1:0]  candidates;
  logic [LOCALS-1:0]  candidates_above;
  logic [LOCALS-1:0]  first_above;
  logic [LOCALS-1:0]  first_any;
  logic [LOCALS-1:0]  chosen;
  logic [LOCALS-1:0]  above_q [4];
  logic [LOCALS-1:0]  chosen_emit;
  logic [THREADS-1:0] chosen_thread;
  logic [LOCALS-1:0]  bank_above;

  assign color_open   = ~color_full_q & ~(read_valid_q & read_emit_q) & ~(data_valid_q & data_emit_q);
  assign request_open = ~request_full_q & slot_available_q & ~(read_valid_q & ~read_emit_q) & ~(data_valid_q & ~data_emit_q);

  for (genvar b = 0; b < 4; b++) begin : g_decide_bank
    assign decide_bank[b] = slot_q[(b + 1) % 4];
  end

  for (genvar l = 0; l < LOCALS; l++) begin : g_candidate
    logic [3:0] open_send;
    logic [3:0] above;

    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign open_send[b] = send_threads[4 * l + b] & (emit_threads[4 * l + b] ? color_open : request_open);
      assign above[b]     = above_q[b][l];
    end

    assign candidates[l]  = |(decide_bank & open_send);
    assign bank_above[l]  = |(decide_bank & above);
    assign chosen_emit[l] = |(decide_bank & emit_threads[4 * l +: 4]);
  end

  assign candidates_above = candidates & bank_above;

  always_comb begin
    first_above = '0;
    first_any   = '0;
    for (int l = LOCALS - 1; l >= 0; l--) begin
      if (candidates_above[l]) begin
        first_above    = '0;
        first_above[l] = 1'b1;
      end
      if (candidates[l]) begin
        first_any    = '0;
        first_any[l] = 1'b1;
      end
    end
  end

  assign chosen = (|candidates_above) ? first_above : first_any;

  for (genvar t = 0; t < THREADS; t++) begin : g_chosen_thread
    assign chosen_thread[t] = chosen[t / 4] & decide_bank[t % 4];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q  <= 1'b0;
      read_thread_q <= '0;
      read_emit_q   <= 1'b0;
      read_bank_q   <= 4'd0;
    end else begin
      read_valid_q  <= |candidates;
      read_thread_q <= chosen_thread;
      read_emit_q   <= |(chosen & chosen_emit);
      read_bank_q   <= decide_bank;
    end
  end

  // round-robin pointer of each bank, set in the read cycle
  for (genvar l = 0; l < LOCALS - 1; l++) begin : g_read_local
    assign read_local[l] = |read_thread_q[4 * l +: 4];
  end

  assign read_above[0] = 1'b0;

  for (genvar l = 1; l < LOCALS; l++) begin : g_read_above
    assign read_above[l] = |read_local[l-1:0];
  end

  for (genvar b = 0; b < 4; b++) begin : g_pointer
    always_ff @(posedge clk) begin
      if (reset) begin
        above_q[b] <= '0;
      end else if (read_valid_q && read_bank_q[b]) begin
        above_q[b] <= read_above;
      end
    end
  end

  // read cycle
  send_fields_t read_record;
  logic [23:0]  read_pixel;
  logic [5:0]   read_index;

  always_comb begin
    read_record = '0;
    read_pixel  = 24'd0;
    read_index  = 6'd0;
    for (int t = 0; t < THREADS; t++) begin
      read_record = read_record | (read_thread_q[t] ? record[t] : '0);
      read_pixel  = read_pixel | ({24{read_thread_q[t]}} & pixel[t]);
      read_index  = read_index | ({6{read_thread_q[t]}} & 6'(t));
    end
  end

  assign send_read_enable  = read_valid_q & ~read_record.zero;
  assign send_read_address = read_record.address;

  logic [THREADS-1:0] data_thread_q;
  logic               data_zero_q;
  logic [7:0]         data_immediate_q;
  logic [6:0]         data_tdst_address_q;
  logic               data_tdst_ok_q;
  logic [23:0]        data_pixel_q;
  logic [5:0]         data_index_q;
  logic               data_clk;
  logic               color_clk;
  logic               color_send;
  logic [63:0]        data_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid_q  <= 1'b0;
      data_emit_q   <= 1'b0;
      data_thread_q <= '0;
    end else begin
      data_valid_q  <= read_valid_q;
      data_emit_q   <= read_emit_q;
      data_thread_q <= read_valid_q ? read_thread_q : '0;
    end
  end

  fsc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_valid_q),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_zero_q         <= read_record.zero;
    data_immediate_q    <= read_record.immediate;
    data_tdst_address_q <= read_record.tdst_address;
    data_tdst_ok_q      <= read_record.tdst_ok;
    data_pixel_q  <= read_pixel;
    data_index_q  <= read_index;
  end

  // data cycle: the word goes to the request or the color register
  assign data_word = data_zero_q ? 64'd0 : send_data;

  assign load_valid        = data_valid_q & ~data_emit_q;
  assign load_coordinates  = data_word;
  assign load_immediate    = data_immediate_q;
  assign load_thread       = data_index_q;
  assign load_tdst_address = data_tdst_address_q;
  assign load_tdst_ok      = data_tdst_ok_q;

  assign taken_valid  = data_valid_q;
  assign taken_thread = data_thread_q;
  assign taken_emit   = data_emit_q;

  // color register, one beat for each grant
  fsc_link_sender u_sender (
    .clk     (clk),
    .reset   (reset),
    .grant   (color_grant),
    .pending (color_full_q),
    .send    (color_send),
    .valid_q (color_valid_q)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      color_full_q <= 1'b0;
    end else begin
      color_full_q <= (data_valid_q & data_emit_q) | (color_full_q & ~color_send);
    end
  end

  fsc_clock_gate u_color_gate (
    .clk         (clk),
    .enable      (data_valid_q & data_emit_q),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (color_clk)
  );

  always_ff @(posedge color_clk) begin
    if (reset) begin
      color_data_q <= '0;
    end else begin
      color_data_q <= {data_immediate_q, data_pixel_q, data_word};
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

  color_load_when_free: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    !(data_valid_q && data_emit_q && color_full_q));
  one_send_choice: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !read_valid_q || $onehot(read_thread_q));
`endif

endmodule
