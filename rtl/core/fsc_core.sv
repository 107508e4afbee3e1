module fsc_core
  import fsc_bundle_pkg::*;
#(
  parameter int THREADS = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         disp_valid,
  output logic         disp_ready,
  input  logic [127:0] disp_data,

  output logic         texreq_valid,
  input  logic         texreq_ready,
  output logic [76:0]  texreq_data,

  input  logic         texret_valid,
  output logic         texret_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]  texret_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         color_valid,
  input  logic         color_ready,
  output logic [95:0]  color_data,

  input  logic         pload_valid,
  output logic         pload_ready,
  input  logic [73:0]  pload_data,

  input  logic [3:0]   ctl_window,
  input  logic [15:0]  ctl_status_clr,
  output logic [15:0]  sts_word,
  output logic         sts_issue,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  localparam int LOCALS = THREADS / 4;

  // input registers
  logic         rst_n_q;
  logic         reset;
  logic         disp_valid_q;
  logic [127:0] disp_data_q;
  logic         texret_valid_q;
  logic [68:0]  texret_data_q;
  logic         pload_valid_q;
  logic [73:0]  pload_data_q;
  logic         texreq_ready_q;
  logic         color_ready_q;
  logic [3:0]   ctl_window_q;
  // bit 15 of the clear register is kept for the overflow flag of the next revision
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]  status_clr_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      disp_valid_q   <= 1'b0;
      texret_valid_q <= 1'b0;
      pload_valid_q  <= 1'b0;
      texreq_ready_q <= 1'b0;
      color_ready_q  <= 1'b0;
    end else begin
      disp_valid_q   <= disp_valid;
      texret_valid_q <= texret_valid;
      pload_valid_q  <= pload_valid;
      texreq_ready_q <= texreq_ready;
      color_ready_q  <= color_ready;
    end
  end

  // the core number in the return tag is not needed here
  always_ff @(posedge clk) begin
    disp_data_q   <= disp_data;
    texret_data_q <= {texret_data[71:8], texret_data[4:0]};
    pload_data_q  <= pload_data;
    ctl_window_q  <= ctl_window;
    status_clr_q  <= ctl_status_clr;
  end

  // input buffers
  logic         disp_head_valid;
  logic [127:0] disp_head_data;
  logic         disp_pop;
  logic         texret_head_valid;
  logic [68:0]  texret_head_data;
  logic         texret_pop;
  logic         pload_head_valid;
  logic [73:0]  pload_head_data;
  logic         pload_pop;

  fsc_link_receiver #(.WIDTH(128)) u_disp_buffer (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_valid   (disp_valid_q),
    .in_data    (disp_data_q),
    .pop        (disp_pop),
    .head_valid (disp_head_valid),
    .head_data  (disp_head_data),
    .grant_q    (disp_ready)
  );

  fsc_link_receiver #(.WIDTH(69)) u_texret_buffer (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_valid   (texret_valid_q),
    .in_data    (texret_data_q),
    .pop        (texret_pop),
    .head_valid (texret_head_valid),
    .head_data  (texret_head_data),
    .grant_q    (texret_ready)
  );

  fsc_link_receiver #(.WIDTH(74)) u_pload_buffer (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_valid   (pload_valid_q),
    .in_data    (pload_data_q),
    .pop        (pload_pop),
    .head_valid (pload_head_valid),
    .head_data  (pload_head_data),
    .grant_q    (pload_ready)
  );

  // register window
  logic [3:0]        window_q;
  logic [6:0]        base_q [LOCALS];
  logic [LOCALS-1:0] allowed_q;

  fsc_window #(.LOCALS(LOCALS)) u_window (
    .clk       (clk),
    .reset     (reset),
    .window_in (ctl_window_q),
    .window_q  (window_q),
    .base_q    (base_q),
    .allowed_q (allowed_q)
  );

  // scheduler
  logic               program_write_q;
  logic               alloc_valid;
  logic [THREADS-1:0] alloc_thread;
  logic [7:0]         alloc_pc;
  logic               load_done_valid;
  logic [THREADS-1:0] load_done_thread;
  logic               send_mark_valid;
  logic               taken_valid;
  logic [THREADS-1:0] taken_thread;
  logic               taken_emit;
  logic               return_done_valid;
  logic [THREADS-1:0] return_done_thread;
  logic               pick_any;
  logic               pick_valid;
  logic [7:0]         pick_address;
  logic               fetch_valid_q;
  logic [LOCALS-1:0]  fetch_local_q;
  logic [3:0]         fetch_bank_q;
  logic [THREADS-1:0] free_threads;
  logic [THREADS-1:0] send_threads;
  logic [5:0]         resident_count_q;

  logic               read0_valid_q;
  logic [THREADS-1:0] read0_thread_q;
  logic [2:0][6:0]    read0_address_q;
  logic [2:0]         read0_bank_read_q;
  logic [2:0]         read0_uniform_q;
  execute_fields_t    read0_execute_q;
  vector_fields_t     read0_vector_q;
  scalar_fields_t     read0_scalar_q;
  logic               read0_send_q;
  send_fields_t       read0_send_fields_q;
  logic               read0_uniform_read_q;
  logic [5:0]         read0_uniform_address_q;
  logic               read0_window_fault_q;
  logic               read0_illegal_q;

  assign send_mark_valid = read0_valid_q & read0_send_q;

  fsc_scheduler #(.THREADS(THREADS)) u_scheduler (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .program_write_q    (program_write_q),
    .alloc_valid        (alloc_valid),
    .alloc_thread       (alloc_thread),
    .alloc_pc           (alloc_pc),
    .load_done_valid    (load_done_valid),
    .load_done_thread   (load_done_thread),
    .send_mark_valid    (send_mark_valid),
    .send_mark_thread   (read0_thread_q),
    .send_taken_valid   (taken_valid),
    .send_taken_thread  (taken_thread),
    .send_taken_emit    (taken_emit),
    .return_done_valid  (return_done_valid),
    .return_done_thread (return_done_thread),
    .pick_any           (pick_any),
    .pick_valid         (pick_valid),
    .pick_address       (pick_address),
    .fetch_valid_q      (fetch_valid_q),
    .fetch_local_q      (fetch_local_q),
    .fetch_bank_q       (fetch_bank_q),
    .free_threads       (free_threads),
    .send_threads       (send_threads),
    .resident_count_q   (resident_count_q)
  );

  // program RAM, shared by fetch and program load
  logic [7:0]   program_write_address;
  logic [127:0] program_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] program_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         uniform_write_enable;
  logic [5:0]   uniform_write_address;
  logic [63:0]  uniform_write_data;

  fsc_program_load u_program_load (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .head_valid            (pload_head_valid),
    .head_data             (pload_head_data),
    .pop                   (pload_pop),
    .uniform_write_enable  (uniform_write_enable),
    .uniform_write_address (uniform_write_address),
    .uniform_write_data    (uniform_write_data),
    .program_write_q       (program_write_q),
    .program_write_address (program_write_address),
    .program_write_data    (program_write_data)
  );

  fsc_program_ram u_program_ram (
    .clk          (clk),
    .enable       (program_write_q | pick_any),
    .write_enable (program_write_q),
    .address      (program_write_q ? program_write_address : pick_address),
    .write_data   (program_write_data),
    .read_data    (program_read_data)
  );

  // decode
  fsc_decode #(.THREADS(THREADS)) u_decode (
    .clk                     (clk),
    .reset                   (reset),
    .scan_en                 (scan_en),
    .fetch_valid_q           (fetch_valid_q),
    .fetch_local_q           (fetch_local_q),
    .fetch_bank_q            (fetch_bank_q),
    .program_data            (program_read_data[106:0]),
    .window_q                (window_q),
    .base_q                  (base_q),
    .read0_valid_q           (read0_valid_q),
    .read0_thread_q          (read0_thread_q),
    .read0_address_q         (read0_address_q),
    .read0_bank_read_q       (read0_bank_read_q),
    .read0_uniform_q         (read0_uniform_q),
    .read0_execute_q         (read0_execute_q),
    .read0_vector_q          (read0_vector_q),
    .read0_scalar_q          (read0_scalar_q),
    .read0_send_q            (read0_send_q),
    .read0_send_fields_q     (read0_send_fields_q),
    .read0_uniform_read_q    (read0_uniform_read_q),
    .read0_uniform_address_q (read0_uniform_address_q),
    .read0_window_fault_q    (read0_window_fault_q),
    .read0_illegal_q         (read0_illegal_q)
  );

  // register banks and uniform RAM
  logic [3:0]  bank_read_enable;
  logic [6:0]  bank_read_address [4];
  logic [63:0] bank_read_data [4];
  logic [3:0]  bank_write_enable;
  logic [6:0]  bank_write_address [4];
  logic [63:0] bank_write_data [4];
  logic [63:0] bank_write_mask [4];
  logic        uniform_read_enable;
  logic [5:0]  uniform_read_address;
  logic [63:0] uniform_read_data;

  fsc_bank_ram u_bank0 (
    .clk           (clk),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_read_data[0]),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address[0]),
    .write_data    (bank_write_data[0]),
    .write_mask    (bank_write_mask[0])
  );

  fsc_bank_ram u_bank1 (
    .clk           (clk),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_read_data[1]),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address[1]),
    .write_data    (bank_write_data[1]),
    .write_mask    (bank_write_mask[1])
  );

  fsc_bank_ram u_bank2 (
    .clk           (clk),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address[2]),
    .read_data     (bank_read_data[2]),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address[2]),
    .write_data    (bank_write_data[2]),
    .write_mask    (bank_write_mask[2])
  );

  fsc_bank_ram u_bank3 (
    .clk           (clk),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_address[3]),
    .read_data     (bank_read_data[3]),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address[3]),
    .write_data    (bank_write_data[3]),
    .write_mask    (bank_write_mask[3])
  );

  fsc_uniform_ram u_uniform_ram (
    .clk           (clk),
    .read_enable   (uniform_read_enable),
    .read_address  (uniform_read_address),
    .read_data     (uniform_read_data),
    .write_enable  (uniform_write_enable),
    .write_address (uniform_write_address),
    .write_data    (uniform_write_data),
    .write_mask    (64'hFFFF_FFFF_FFFF_FFFF)
  );

  // operand collector and swizzle crossbar
  logic             send_read_enable;
  logic [6:0]       send_read_address;
  logic [63:0]      send_data;
  logic [3:0]       execute_vop_q;
  logic [3:0]       execute_sop_q;
  logic             execute_round_q;
  logic [3:0][15:0] execute_a_q;
  logic [3:0][15:0] execute_b_q;
  logic [3:0][15:0] execute_c_q;
  logic [15:0]      execute_scalar_a_q;
  logic [15:0]      execute_scalar_b_q;
  logic [15:0]      execute_scalar_c_q;

  fsc_operand u_operand (
    .clk                     (clk),
    .reset                   (reset),
    .scan_en                 (scan_en),
    .read0_valid_q           (read0_valid_q),
    .read0_address_q         (read0_address_q),
    .read0_bank_read_q       (read0_bank_read_q),
    .read0_uniform_q         (read0_uniform_q),
    .read0_execute_q         (read0_execute_q),
    .read0_uniform_read_q    (read0_uniform_read_q),
    .read0_uniform_address_q (read0_uniform_address_q),
    .send_read_enable        (send_read_enable),
    .send_read_address       (send_read_address),
    .bank_read_enable        (bank_read_enable),
    .bank_read_address       (bank_read_address),
    .bank_read_data          (bank_read_data),
    .uniform_read_enable     (uniform_read_enable),
    .uniform_read_address    (uniform_read_address),
    .uniform_read_data       (uniform_read_data),
    .send_data               (send_data),
    .execute_vop_q           (execute_vop_q),
    .execute_sop_q           (execute_sop_q),
    .execute_round_q         (execute_round_q),
    .execute_a_q             (execute_a_q),
    .execute_b_q             (execute_b_q),
    .execute_c_q             (execute_c_q),
    .execute_scalar_a_q      (execute_scalar_a_q),
    .execute_scalar_b_q      (execute_scalar_b_q),
    .execute_scalar_c_q      (execute_scalar_c_q)
  );

  // execute
  logic [3:0][15:0] lane_result;
  logic [15:0]      scalar_result;
  logic             scalar_overflow;

  fsc_vector_lane u_lane0 (
    .clk    (clk),
    .vop    (execute_vop_q),
    .a      (execute_a_q[0]),
    .b      (execute_b_q[0]),
    .c      (execute_c_q[0]),
    .result (lane_result[0])
  );

  fsc_vector_lane u_lane1 (
    .clk    (clk),
    .vop    (execute_vop_q),
    .a      (execute_a_q[1]),
    .b      (execute_b_q[1]),
    .c      (execute_c_q[1]),
    .result (lane_result[1])
  );

  fsc_vector_lane u_lane2 (
    .clk    (clk),
    .vop    (execute_vop_q),
    .a      (execute_a_q[2]),
    .b      (execute_b_q[2]),
    .c      (execute_c_q[2]),
    .result (lane_result[2])
  );

  fsc_vector_lane u_lane3 (
    .clk    (clk),
    .vop    (execute_vop_q),
    .a      (execute_a_q[3]),
    .b      (execute_b_q[3]),
    .c      (execute_c_q[3]),
    .result (lane_result[3])
  );

  fsc_scalar_unit u_scalar (
    .clk    (clk),
    .sop    (execute_sop_q),
    .rnd    (execute_round_q),
    .a      (execute_scalar_a_q),
    .b      (execute_scalar_b_q),
    .c      (execute_scalar_c_q),
    .result (scalar_result),
    .result_overflow (scalar_overflow)
  );

  // write-back
  logic        return_valid;
  logic [3:0]  return_bank;
  logic        return_write;
  logic [6:0]  return_address;
  logic [63:0] return_data;
  logic        return_accept;
  logic        dispatch_valid;
  logic [3:0]  dispatch_bank;
  logic [6:0]  dispatch_address;
  logic [63:0] dispatch_data;
  logic [3:0]  dispatch_components;
  logic        dispatch_accept;
  logic        vector_valid_q;
  logic        scalar_valid_q;

  fsc_writeback u_writeback (
    .clk                (clk),
    .reset              (reset),
    .read0_valid_q      (read0_valid_q),
    .read0_vector_q     (read0_vector_q),
    .read0_scalar_q     (read0_scalar_q),
    .lane_result        (lane_result),
    .scalar_result      (scalar_result),
    .scalar_overflow    (scalar_overflow),
    .return_valid       (return_valid),
    .return_bank        (return_bank),
    .return_write       (return_write),
    .return_address     (return_address),
    .return_data        (return_data),
    .return_accept      (return_accept),
    .dispatch_valid     (dispatch_valid),
    .dispatch_bank      (dispatch_bank),
    .dispatch_address   (dispatch_address),
    .dispatch_data      (dispatch_data),
    .dispatch_components (dispatch_components),
    .dispatch_accept    (dispatch_accept),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .bank_write_mask    (bank_write_mask),
    .vector_valid_q     (vector_valid_q),
    .scalar_valid_q     (scalar_valid_q)
  );

  // dispatch
  logic        pixel_hold_set;
  logic [23:0] thread_pixel [THREADS];

  fsc_dispatch #(.THREADS(THREADS)) u_dispatch (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .head_valid       (disp_head_valid),
    .head_data        (disp_head_data),
    .pop              (disp_pop),
    .free_threads     (free_threads),
    .allowed_q        (allowed_q),
    .base_q           (base_q),
    .alloc_valid      (alloc_valid),
    .alloc_thread     (alloc_thread),
    .alloc_pc         (alloc_pc),
    .load_done_valid  (load_done_valid),
    .load_done_thread (load_done_thread),
    .write_valid      (dispatch_valid),
    .write_bank       (dispatch_bank),
    .write_address    (dispatch_address),
    .write_data       (dispatch_data),
    .write_components (dispatch_components),
    .write_accept     (dispatch_accept),
    .pixel_hold_set   (pixel_hold_set),
    .pixel            (thread_pixel)
  );

  // sends
  logic        request_full_q;
  logic        slot_available_q;
  logic        load_valid;
  logic [63:0] load_coordinates;
  logic [7:0]  load_immediate;
  logic [5:0]  load_thread;
  logic [6:0]  load_tdst_address;
  logic        load_tdst_ok;

  fsc_send #(.THREADS(THREADS)) u_send (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .read0_valid_q       (read0_valid_q),
    .read0_send_q        (read0_send_q),
    .read0_thread_q      (read0_thread_q),
    .read0_send_fields_q (read0_send_fields_q),
    .send_threads        (send_threads),
    .request_full_q      (request_full_q),
    .slot_available_q    (slot_available_q),
    .pixel               (thread_pixel),
    .send_read_enable    (send_read_enable),
    .send_read_address   (send_read_address),
    .send_data           (send_data),
    .load_valid          (load_valid),
    .load_coordinates    (load_coordinates),
    .load_immediate      (load_immediate),
    .load_thread         (load_thread),
    .load_tdst_address   (load_tdst_address),
    .load_tdst_ok        (load_tdst_ok),
    .taken_valid         (taken_valid),
    .taken_thread        (taken_thread),
    .taken_emit          (taken_emit),
    .color_grant         (color_ready_q),
    .color_valid_q       (color_valid),
    .color_data_q        (color_data)
  );

  logic [5:0] pending_q;

  fsc_texture #(.THREADS(THREADS)) u_texture (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .load_valid         (load_valid),
    .load_coordinates   (load_coordinates),
    .load_immediate     (load_immediate),
    .load_thread        (load_thread),
    .load_tdst_address  (load_tdst_address),
    .load_tdst_ok       (load_tdst_ok),
    .request_full_q     (request_full_q),
    .slot_available_q   (slot_available_q),
    .grant              (texreq_ready_q),
    .texreq_valid_q     (texreq_valid),
    .texreq_data_q      (texreq_data),
    .head_valid         (texret_head_valid),
    .head_data          (texret_head_data),
    .pop                (texret_pop),
    .return_valid       (return_valid),
    .return_bank        (return_bank),
    .return_write       (return_write),
    .return_address     (return_address),
    .return_data        (return_data),
    .return_accept      (return_accept),
    .return_done_valid  (return_done_valid),
    .return_done_thread (return_done_thread),
    .pending_q          (pending_q)
  );

  // status
  fsc_status u_status (
    .clk              (clk),
    .reset            (reset),
    .status_clear     (status_clr_q[2:0]),
    .window_fault_set (read0_window_fault_q),
    .illegal_set      (read0_illegal_q),
    .pixel_hold_set   (pixel_hold_set),
    .resident_count_q (resident_count_q),
    .pending_q        (pending_q),
    .sts_word         (sts_word)
  );

  // issue pulse, two cycles after the pick
  logic sts_issue_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      sts_issue_q <= 1'b0;
    end else begin
      sts_issue_q <= fetch_valid_q;
    end
  end

  assign sts_issue = sts_issue_q;

  // scan chains are stitched in the layout
  assign scan_out = 4'd0;

`ifndef SYNTHESIS
  // a random start holds no state worth judging, so the checks wait for a reset
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  logic [3:0] read0_bank;
  logic [3:0] slot_q;

  assign slot_q = u_writeback.slot_q;

  always_comb begin
    read0_bank = 4'd0;
    for (int t = 0; t < THREADS; t++) begin
      read0_bank[t % 4] = read0_bank[t % 4] | read0_thread_q[t];
    end
  end

  logic [11:0] pick_history_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_history_q <= '0;
    end else begin
      pick_history_q <= {pick_history_q[10:0], pick_valid};
    end
  end

  vector_write_at_11: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    vector_valid_q == pick_history_q[10]);
  scalar_write_at_12: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    scalar_valid_q == pick_history_q[11]);
  vector_write_bank: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    !(vector_valid_q && u_writeback.vector_stage.write) || (bank_write_enable & {slot_q[2:0], slot_q[3]}) != 4'd0);
  scalar_write_bank: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    !(scalar_valid_q && u_writeback.scalar_stage.write) || (bank_write_enable & slot_q) != 4'd0);
  source0_bank: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    !read0_valid_q || read0_bank == {slot_q[2:0], slot_q[3]});
`endif

endmodule
