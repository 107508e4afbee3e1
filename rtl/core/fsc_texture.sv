module fsc_texture #(
  parameter int THREADS = 32
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               load_valid,
  input  logic [63:0]        load_coordinates,
  input  logic [7:0]         load_immediate,
  input  logic [5:0]         load_thread,
  input  logic [6:0]         load_tdst_address,
  input  logic               load_tdst_ok,
  output logic               request_full_q,
  output logic               slot_available_q,

  input  logic               grant,
  output logic               texreq_valid_q,
  output logic [76:0]        texreq_data_q,

  input  logic               head_valid,
  input  logic [68:0]        head_data,
  output logic               pop,

  output logic               return_valid,
  output logic [3:0]         return_bank,
  output logic               return_write,
  output logic [6:0]         return_address,
  output logic [63:0]        return_data,
  input  logic               return_accept,

  output logic               return_done_valid,
  output logic [THREADS-1:0] return_done_thread,
  output logic [5:0]         pending_q
);

  typedef struct packed {
    logic [5:0] thread;
    logic [6:0] address;
    logic       ok;
  } slot_entry_t;

  logic [31:0]   slot_busy_q;
  slot_entry_t   slot_table [32];
  logic [4:0]    free_slot_q;
  logic [4:0]    free_slot;
  logic          request_clk;
  logic          send;

  // lowest free request slot, registered
  always_comb begin
    free_slot = 5'd0;
    for (int s = 31; s >= 0; s--) begin
      if (!slot_busy_q[s]) begin
        free_slot = 5'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_slot_q      <= 5'd0;
      slot_available_q <= 1'b0;
    end else begin
      free_slot_q      <= free_slot;
      slot_available_q <= ~&slot_busy_q;
    end
  end

  // slot table
  logic [4:0] head_slot;

  assign head_slot = head_data[4:0];

  for (genvar s = 0; s < 32; s++) begin : g_slot
    logic        entry_clk;
    slot_entry_t value_q;

    fsc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load_valid & (free_slot_q == 5'(s))),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q.thread  <= load_thread;
      value_q.address <= load_tdst_address;
      value_q.ok      <= load_tdst_ok;
    end

    assign slot_table[s] = value_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_busy_q[s] <= 1'b0;
      end else if (load_valid && free_slot_q == 5'(s)) begin
        slot_busy_q[s] <= 1'b1;
      end else if (return_accept && head_slot == 5'(s)) begin
        slot_busy_q[s] <= 1'b0;
      end
    end
  end

  // request register, one beat for each grant
  fsc_link_sender u_sender (
    .clk     (clk),
    .reset   (reset),
    .grant   (grant),
    .pending (request_full_q),
    .send    (send),
    .valid_q (texreq_valid_q)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      request_full_q <= 1'b0;
    end else begin
      request_full_q <= load_valid | (request_full_q & ~send);
    end
  end

  fsc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (load_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (reset) begin
      texreq_data_q <= '0;
    end else begin
      texreq_data_q <= {load_immediate, load_coordinates, free_slot_q};
    end
  end

  // return lookup, then the write in a free cycle of the thread's bank
  logic               lookup_valid_q;
  logic [THREADS-1:0] lookup_thread_q;
  logic [3:0]         lookup_bank_q;
  logic [6:0]         lookup_address_q;
  logic               lookup_ok_q;
  slot_entry_t        head_entry;
  logic               lookup_clk;

  assign head_entry = slot_table[head_slot];

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= head_valid & ~return_accept;
    end
  end

  fsc_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (head_valid & ~lookup_valid_q),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    for (int t = 0; t < THREADS; t++) begin
      lookup_thread_q[t] <= head_entry.thread == 6'(t);
    end
    for (int b = 0; b < 4; b++) begin
      lookup_bank_q[b] <= head_entry.thread[1:0] == 2'(b);
    end
    lookup_address_q <= head_entry.address;
    lookup_ok_q      <= head_entry.ok;
  end

  assign return_valid       = lookup_valid_q;
  assign return_bank        = lookup_bank_q;
  assign return_write       = lookup_ok_q;
  assign return_address     = lookup_address_q;
  assign return_data        = head_data[68:5];
  assign pop                = return_accept;
  assign return_done_valid  = return_accept;
  assign return_done_thread = lookup_thread_q;

  // requests sent and not yet returned
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= 6'd0;
    end else begin
      pending_q <= pending_q + {5'd0, send} - {5'd0, return_accept};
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

  load_when_free: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !load_valid || (!request_full_q && !slot_busy_q[free_slot_q]));
  return_slot_busy: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !return_accept || slot_busy_q[head_slot]);
`endif

endmodule
