module fsc_scheduler #(
  parameter int THREADS = 32,
  parameter int LOCALS  = THREADS / 4
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               program_write_q,

  input  logic               alloc_valid,
  input  logic [THREADS-1:0] alloc_thread,
  input  logic [7:0]         alloc_pc,
  input  logic               load_done_valid,
  input  logic [THREADS-1:0] load_done_thread,
  input  logic               send_mark_valid,
  input  logic [THREADS-1:0] send_mark_thread,
  input  logic               send_taken_valid,
  input  logic [THREADS-1:0] send_taken_thread,
  input  logic               send_taken_emit,
  input  logic               return_done_valid,
  input  logic [THREADS-1:0] return_done_thread,

  output logic               pick_any,
  output logic               pick_valid,
  output logic [7:0]         pick_address,
  output logic               fetch_valid_q,
  output logic [LOCALS-1:0]  fetch_local_q,
  output logic [3:0]         fetch_bank_q,

  output logic [THREADS-1:0] free_threads,
  output logic [THREADS-1:0] send_threads,
  output logic [5:0]         resident_count_q
);

  typedef enum logic [2:0] {
    FREE  = 3'd0,
    LOAD  = 3'd1,
    READY = 3'd2,
    SEND  = 3'd3,
    SLEEP = 3'd4
  } thread_state_t;

  thread_state_t            state_q [THREADS];
  logic [7:0]               pc_q [THREADS];
  logic [THREADS-1:0]       ready_threads;
  logic [THREADS-1:0]       fetch_thread;
  logic [THREADS-1:0]       blocked_threads;

  logic [LOCALS-1:0]        recent1_q [4];
  logic [LOCALS-1:0]        recent2_q [4];
  logic [LOCALS-1:0]        above_q [4];

  logic [3:0]               next_slot;
  logic [LOCALS-1:0]        slot_ready_d;
  logic [LOCALS-1:0]        slot_above_d;
  logic [7:0]               slot_pc_d [LOCALS];
  logic [LOCALS-1:0]        slot_ready_q;
  logic [LOCALS-1:0]        slot_above_q;
  logic [7:0]               slot_pc_q [LOCALS];
  logic                     slot_any_q;

  logic [LOCALS-1:0]        masked_ready;
  logic [LOCALS-1:0]        masked_first;
  logic [LOCALS-1:0]        ready_first;
  logic [LOCALS-1:0]        pick_local;
  logic [LOCALS-1:0]        fetch_above;
  logic [7:0]               fetch_pc_q;
  logic [7:0]               fetch_pc_next;

  // thread views
  for (genvar t = 0; t < THREADS; t++) begin : g_view
    assign ready_threads[t]   = state_q[t] == READY;
    assign free_threads[t]    = state_q[t] == FREE;
    assign fetch_thread[t]    = fetch_valid_q & fetch_local_q[t / 4] & fetch_bank_q[t % 4];
    assign blocked_threads[t] = recent1_q[t % 4][t / 4] | recent2_q[t % 4][t / 4];
    assign send_threads[t]    = (state_q[t] == SEND) & ~blocked_threads[t];
  end

  logic [3:0] slot_q;

  fsc_slot u_slot (
    .clk    (clk),
    .reset  (reset),
    .slot_q (slot_q)
  );

  // slot registers for the bank of the next cycle
  assign next_slot = {slot_q[2:0], slot_q[3]};

  for (genvar l = 0; l < LOCALS; l++) begin : g_slot
    logic [3:0] above;

    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign above[b] = above_q[b][l];
    end

    assign slot_ready_d[l] = |(next_slot & ready_threads[4 * l +: 4] & ~blocked_threads[4 * l +: 4]);
    assign slot_above_d[l] = |(next_slot & above);
    assign slot_pc_d[l]    = ({8{next_slot[0]}} & pc_q[4 * l])
                           | ({8{next_slot[1]}} & pc_q[4 * l + 1])
                           | ({8{next_slot[2]}} & pc_q[4 * l + 2])
                           | ({8{next_slot[3]}} & pc_q[4 * l + 3]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_ready_q <= '0;
      slot_above_q <= '0;
      slot_any_q   <= 1'b0;
    end else begin
      slot_ready_q <= slot_ready_d;
      slot_above_q <= slot_above_d;
      slot_any_q   <= |slot_ready_d;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LOCALS; l++) begin
      slot_pc_q[l] <= slot_pc_d[l];
    end
  end

  // round-robin pick, first ready context above the last pick, else the first
  assign masked_ready = slot_ready_q & slot_above_q;

  always_comb begin
    masked_first = '0;
    ready_first  = '0;
    for (int l = LOCALS - 1; l >= 0; l--) begin
      if (masked_ready[l]) begin
        masked_first    = '0;
        masked_first[l] = 1'b1;
      end
      if (slot_ready_q[l]) begin
        ready_first    = '0;
        ready_first[l] = 1'b1;
      end
    end
  end

  assign pick_local = (|masked_ready) ? masked_first : ready_first;
  assign pick_any   = slot_any_q;
  assign pick_valid = slot_any_q & ~program_write_q;

  always_comb begin
    pick_address = 8'd0;
    for (int l = 0; l < LOCALS; l++) begin
      pick_address = pick_address | ({8{pick_local[l]}} & slot_pc_q[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid_q <= 1'b0;
      fetch_local_q <= '0;
      fetch_bank_q  <= 4'd0;
    end else begin
      fetch_valid_q <= pick_valid;
      fetch_local_q <= pick_valid ? pick_local : '0;
      fetch_bank_q  <= slot_q;
    end
  end

  always_ff @(posedge clk) begin
    fetch_pc_q <= pick_address;
  end

  // per-bank history and pointer, updated in the cycle after the pick
  assign fetch_above[0] = 1'b0;

  for (genvar l = 1; l < LOCALS; l++) begin : g_fetch_above
    assign fetch_above[l] = |fetch_local_q[l-1:0];
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank_history
    always_ff @(posedge clk) begin
      if (reset) begin
        recent1_q[b] <= '0;
        recent2_q[b] <= '0;
        above_q[b]   <= '0;
      end else if (fetch_bank_q[b]) begin
        recent1_q[b] <= fetch_local_q;
        recent2_q[b] <= recent1_q[b];
        if (fetch_valid_q) begin
          above_q[b] <= fetch_above;
        end
      end
    end
  end

  // thread states
  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    logic       pc_load;
    logic       pc_clk;
    logic [7:0] value_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        state_q[t] <= FREE;
      end else begin
        case (state_q[t])
          FREE: begin
            if (alloc_valid & alloc_thread[t]) begin
              state_q[t] <= LOAD;
            end
          end
          LOAD: begin
            if (load_done_valid & load_done_thread[t]) begin
              state_q[t] <= READY;
            end
          end
          READY: begin
            if (send_mark_valid & send_mark_thread[t]) begin
              state_q[t] <= SEND;
            end
          end
          SEND: begin
            if (send_taken_valid & send_taken_thread[t]) begin
              if (send_taken_emit) begin
                state_q[t] <= FREE;
              end else begin
                state_q[t] <= SLEEP;
              end
            end
          end
          SLEEP: begin
            if (return_done_valid & return_done_thread[t]) begin
              state_q[t] <= READY;
            end
          end
          default: begin
            state_q[t] <= FREE;
          end
        endcase
      end
    end

    assign pc_load = (alloc_valid & alloc_thread[t]) | fetch_thread[t];

    fsc_clock_gate u_pc_gate (
      .clk         (clk),
      .enable      (pc_load),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (pc_clk)
    );

    always_ff @(posedge pc_clk) begin
      value_q <= fetch_thread[t] ? fetch_pc_next : alloc_pc;
    end

    assign pc_q[t] = value_q;
  end

  assign fetch_pc_next = fetch_pc_q + 8'd1;

  // resident threads
  always_ff @(posedge clk) begin
    if (reset) begin
      resident_count_q <= 6'd0;
    end else begin
      resident_count_q <= resident_count_q + {5'd0, alloc_valid} - {5'd0, send_taken_valid & send_taken_emit};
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

  logic [LOCALS-1:0] slot_pickable;

  for (genvar l = 0; l < LOCALS; l++) begin : g_pickable
    assign slot_pickable[l] = |(slot_q & ready_threads[4 * l +: 4] & ~blocked_threads[4 * l +: 4]);
  end

  pick_is_ready: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    !pick_valid || ((pick_local & ~slot_pickable) == '0 && $onehot(pick_local)));
  alloc_is_free: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    !alloc_valid || (alloc_thread & ~free_threads) == '0);
  load_done_is_load: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    !load_done_valid || $onehot(load_done_thread));
  send_mark_is_ready: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    !send_mark_valid || (send_mark_thread & ~ready_threads) == '0);
  send_taken_is_send: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    !send_taken_valid || $onehot(send_taken_thread));
  return_is_sleep: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    !return_done_valid || $onehot(return_done_thread));
`endif

endmodule
