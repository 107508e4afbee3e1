module fsc_top (
  input  logic         texret_valid,
  input  logic [71:0]  texret_data,
  output logic         texret_credit,
  output logic         texreq_valid,
  input  logic         texreq_ready,
  output logic [79:0]  texreq_data,
  input  logic         disp_valid,
  output logic         disp_ready,
  input  logic [127:0] disp_data,
  input  logic         pload_valid,
  output logic         pload_ready,
  input  logic [63:0]  pload_data,
  output logic         color_valid,
  input  logic         color_ready,
  output logic [95:0]  color_data,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  // byte address, bits 1:0 are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  // chain 32 is stitched in the layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [32:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [32:0]  scan_out
);

  logic             clk_reset;
  logic             apb_reset;
  logic             apb_clk_reset;

  // spine buses, index is the row that receives them
  logic [7:0]       disp_mask [4];
  logic [127:0]     disp_bus [4];
  logic             disp_ready_row [4];
  logic [7:0]       pload_mask [4];
  logic [73:0]      pload_bus [4];
  logic             pload_ready_row [4];
  logic [7:0]       texret_mask [4];
  logic [71:0]      texret_bus [4];
  logic             texret_ready_row [4];
  logic [3:0]       window_row [4];
  logic [15:0]      clear_value_row [4];
  logic [7:0]       clear_mask_row [4];

  // spine buses, index is the row that sends them
  logic             texreq_valid_row [4];
  logic [79:0]      texreq_bus [4];
  logic             texreq_ready_row [4];
  logic             color_valid_row [4];
  logic [95:0]      color_bus [4];
  logic             color_ready_row [4];
  logic [7:0][15:0] status_row [4];
  logic [7:0]       issue_row [4];
  logic             load_row [4];
  logic             cores_up_row [4];
  logic             reset_row [4];

  // core links, one row each
  logic             core_rst_n [4];
  logic [1:0]       core_disp_valid [4];
  logic [127:0]     core_disp_data [4];
  logic [1:0]       core_disp_ready [4];
  logic [1:0]       core_texreq_valid [4];
  logic [1:0][76:0] core_texreq_data [4];
  logic [1:0]       core_texreq_ready [4];
  logic [1:0]       core_texret_valid [4];
  logic [71:0]      core_texret_data [4];
  logic [1:0]       core_texret_ready [4];
  logic [1:0]       core_color_valid [4];
  logic [1:0][95:0] core_color_data [4];
  logic [1:0]       core_color_ready [4];
  logic [1:0]       core_pload_valid [4];
  logic [73:0]      core_pload_data [4];
  logic [1:0]       core_pload_ready [4];
  logic [3:0]       core_window [4];
  logic [1:0][15:0] core_status_clear [4];
  logic [1:0][15:0] core_status [4];
  logic [1:0]       core_issue [4];

  logic             apb_request;
  logic             apb_write;
  logic [9:0]       apb_address;
  logic [31:0]      apb_write_data;
  logic             apb_acknowledge;
  logic [31:0]      apb_response_data;
  logic             apb_response_error;
  logic             register_access;
  logic [31:0]      register_read_data;
  logic             fragment_activity;
  logic             load_activity;
  logic [23:0]      steer;

  // scan chains are stitched in the layout
  assign scan_out = 33'd0;

  // resets
  fsc_reset_sync u_clk_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .test_mode     (test_mode),
    .sync_reset    (clk_reset)
  );

  fsc_reset_sync u_apb_reset_sync (
    .clk           (pclk),
    .async_reset_n (presetn),
    .test_mode     (test_mode),
    .sync_reset    (apb_reset)
  );

  fsc_reset_sync u_apb_clk_reset_sync (
    .clk           (clk),
    .async_reset_n (presetn),
    .test_mode     (test_mode),
    .sync_reset    (apb_clk_reset)
  );

  // south strip
  fsc_south_strip u_strip (
    .clk                (clk),
    .reset              (clk_reset),
    .scan_en            (scan_en),
    .cores_up           (cores_up_row[0]),
    .steer              (steer),
    .texret_valid       (texret_valid),
    .texret_data        (texret_data),
    .texret_credit      (texret_credit),
    .texreq_valid       (texreq_valid),
    .texreq_ready       (texreq_ready),
    .texreq_data        (texreq_data),
    .disp_valid         (disp_valid),
    .disp_ready         (disp_ready),
    .disp_data          (disp_data),
    .pload_valid        (pload_valid),
    .pload_ready        (pload_ready),
    .pload_data         (pload_data),
    .color_valid        (color_valid),
    .color_ready        (color_ready),
    .color_data         (color_data),
    .spine_disp_mask    (disp_mask[0]),
    .spine_disp_data    (disp_bus[0]),
    .spine_disp_ready   (disp_ready_row[0]),
    .spine_pload_mask   (pload_mask[0]),
    .spine_pload_data   (pload_bus[0]),
    .spine_pload_ready  (pload_ready_row[0]),
    .spine_texret_mask  (texret_mask[0]),
    .spine_texret_data  (texret_bus[0]),
    .spine_texret_ready (texret_ready_row[0]),
    .spine_texreq_valid (texreq_valid_row[0]),
    .spine_texreq_data  (texreq_bus[0]),
    .spine_texreq_ready (texreq_ready_row[0]),
    .spine_color_valid  (color_valid_row[0]),
    .spine_color_data   (color_bus[0]),
    .spine_color_ready  (color_ready_row[0]),
    .fragment_activity  (fragment_activity),
    .load_activity      (load_activity)
  );

  // row 0
  fsc_spine_row #(
    .ROW (0)
  ) u_row0 (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset_in           (clk_reset),
    .reset_q            (reset_row[0]),
    .disp_mask          (disp_mask[0]),
    .disp_data          (disp_bus[0]),
    .disp_ready         (disp_ready_row[0]),
    .disp_up_mask       (disp_mask[1]),
    .disp_up_data       (disp_bus[1]),
    .disp_up_ready      (disp_ready_row[1]),
    .pload_mask         (pload_mask[0]),
    .pload_data         (pload_bus[0]),
    .pload_ready        (pload_ready_row[0]),
    .pload_up_mask      (pload_mask[1]),
    .pload_up_data      (pload_bus[1]),
    .pload_up_ready     (pload_ready_row[1]),
    .texret_mask        (texret_mask[0]),
    .texret_data        (texret_bus[0]),
    .texret_ready       (texret_ready_row[0]),
    .texret_up_mask     (texret_mask[1]),
    .texret_up_data     (texret_bus[1]),
    .texret_up_ready    (texret_ready_row[1]),
    .texreq_above_valid (texreq_valid_row[1]),
    .texreq_above_data  (texreq_bus[1]),
    .texreq_above_ready (texreq_ready_row[1]),
    .texreq_valid       (texreq_valid_row[0]),
    .texreq_data        (texreq_bus[0]),
    .texreq_ready       (texreq_ready_row[0]),
    .color_above_valid  (color_valid_row[1]),
    .color_above_data   (color_bus[1]),
    .color_above_ready  (color_ready_row[1]),
    .color_valid        (color_valid_row[0]),
    .color_data         (color_bus[0]),
    .color_ready        (color_ready_row[0]),
    .window             (window_row[0]),
    .clear_value        (clear_value_row[0]),
    .clear_mask         (clear_mask_row[0]),
    .window_up          (window_row[1]),
    .clear_value_up     (clear_value_row[1]),
    .clear_mask_up      (clear_mask_row[1]),
    .status_above       (status_row[1]),
    .issue_above        (issue_row[1]),
    .status             (status_row[0]),
    .issue              (issue_row[0]),
    .load_above         (load_row[1]),
    .load               (load_row[0]),
    .cores_up_above     (cores_up_row[1]),
    .cores_up           (cores_up_row[0]),
    .core_rst_n         (core_rst_n[0]),
    .core_disp_valid    (core_disp_valid[0]),
    .core_disp_data     (core_disp_data[0]),
    .core_disp_ready    (core_disp_ready[0]),
    .core_texreq_valid  (core_texreq_valid[0]),
    .core_texreq_data   (core_texreq_data[0]),
    .core_texreq_ready  (core_texreq_ready[0]),
    .core_texret_valid  (core_texret_valid[0]),
    .core_texret_data   (core_texret_data[0]),
    .core_texret_ready  (core_texret_ready[0]),
    .core_color_valid   (core_color_valid[0]),
    .core_color_data    (core_color_data[0]),
    .core_color_ready   (core_color_ready[0]),
    .core_pload_valid   (core_pload_valid[0]),
    .core_pload_data    (core_pload_data[0]),
    .core_pload_ready   (core_pload_ready[0]),
    .core_window        (core_window[0]),
    .core_status_clear  (core_status_clear[0]),
    .core_status        (core_status[0]),
    .core_issue         (core_issue[0])
  );

  // row 1
  fsc_spine_row #(
    .ROW (1)
  ) u_row1 (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset_in           (reset_row[0]),
    .reset_q            (reset_row[1]),
    .disp_mask          (disp_mask[1]),
    .disp_data          (disp_bus[1]),
    .disp_ready         (disp_ready_row[1]),
    .disp_up_mask       (disp_mask[2]),
    .disp_up_data       (disp_bus[2]),
    .disp_up_ready      (disp_ready_row[2]),
    .pload_mask         (pload_mask[1]),
    .pload_data         (pload_bus[1]),
    .pload_ready        (pload_ready_row[1]),
    .pload_up_mask      (pload_mask[2]),
    .pload_up_data      (pload_bus[2]),
    .pload_up_ready     (pload_ready_row[2]),
    .texret_mask        (texret_mask[1]),
    .texret_data        (texret_bus[1]),
    .texret_ready       (texret_ready_row[1]),
    .texret_up_mask     (texret_mask[2]),
    .texret_up_data     (texret_bus[2]),
    .texret_up_ready    (texret_ready_row[2]),
    .texreq_above_valid (texreq_valid_row[2]),
    .texreq_above_data  (texreq_bus[2]),
    .texreq_above_ready (texreq_ready_row[2]),
    .texreq_valid       (texreq_valid_row[1]),
    .texreq_data        (texreq_bus[1]),
    .texreq_ready       (texreq_ready_row[1]),
    .color_above_valid  (color_valid_row[2]),
    .color_above_data   (color_bus[2]),
    .color_above_ready  (color_ready_row[2]),
    .color_valid        (color_valid_row[1]),
    .color_data         (color_bus[1]),
    .color_ready        (color_ready_row[1]),
    .window             (window_row[1]),
    .clear_value        (clear_value_row[1]),
    .clear_mask         (clear_mask_row[1]),
    .window_up          (window_row[2]),
    .clear_value_up     (clear_value_row[2]),
    .clear_mask_up      (clear_mask_row[2]),
    .status_above       (status_row[2]),
    .issue_above        (issue_row[2]),
    .status             (status_row[1]),
    .issue              (issue_row[1]),
    .load_above         (load_row[2]),
    .load               (load_row[1]),
    .cores_up_above     (cores_up_row[2]),
    .cores_up           (cores_up_row[1]),
    .core_rst_n         (core_rst_n[1]),
    .core_disp_valid    (core_disp_valid[1]),
    .core_disp_data     (core_disp_data[1]),
    .core_disp_ready    (core_disp_ready[1]),
    .core_texreq_valid  (core_texreq_valid[1]),
    .core_texreq_data   (core_texreq_data[1]),
    .core_texreq_ready  (core_texreq_ready[1]),
    .core_texret_valid  (core_texret_valid[1]),
    .core_texret_data   (core_texret_data[1]),
    .core_texret_ready  (core_texret_ready[1]),
    .core_color_valid   (core_color_valid[1]),
    .core_color_data    (core_color_data[1]),
    .core_color_ready   (core_color_ready[1]),
    .core_pload_valid   (core_pload_valid[1]),
    .core_pload_data    (core_pload_data[1]),
    .core_pload_ready   (core_pload_ready[1]),
    .core_window        (core_window[1]),
    .core_status_clear  (core_status_clear[1]),
    .core_status        (core_status[1]),
    .core_issue         (core_issue[1])
  );

  // row 2
  fsc_spine_row #(
    .ROW (2)
  ) u_row2 (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset_in           (reset_row[1]),
    .reset_q            (reset_row[2]),
    .disp_mask          (disp_mask[2]),
    .disp_data          (disp_bus[2]),
    .disp_ready         (disp_ready_row[2]),
    .disp_up_mask       (disp_mask[3]),
    .disp_up_data       (disp_bus[3]),
    .disp_up_ready      (disp_ready_row[3]),
    .pload_mask         (pload_mask[2]),
    .pload_data         (pload_bus[2]),
    .pload_ready        (pload_ready_row[2]),
    .pload_up_mask      (pload_mask[3]),
    .pload_up_data      (pload_bus[3]),
    .pload_up_ready     (pload_ready_row[3]),
    .texret_mask        (texret_mask[2]),
    .texret_data        (texret_bus[2]),
    .texret_ready       (texret_ready_row[2]),
    .texret_up_mask     (texret_mask[3]),
    .texret_up_data     (texret_bus[3]),
    .texret_up_ready    (texret_ready_row[3]),
    .texreq_above_valid (texreq_valid_row[3]),
    .texreq_above_data  (texreq_bus[3]),
    .texreq_above_ready (texreq_ready_row[3]),
    .texreq_valid       (texreq_valid_row[2]),
    .texreq_data        (texreq_bus[2]),
    .texreq_ready       (texreq_ready_row[2]),
    .color_above_valid  (color_valid_row[3]),
    .color_above_data   (color_bus[3]),
    .color_above_ready  (color_ready_row[3]),
    .color_valid        (color_valid_row[2]),
    .color_data         (color_bus[2]),
    .color_ready        (color_ready_row[2]),
    .window             (window_row[2]),
    .clear_value        (clear_value_row[2]),
    .clear_mask         (clear_mask_row[2]),
    .window_up          (window_row[3]),
    .clear_value_up     (clear_value_row[3]),
    .clear_mask_up      (clear_mask_row[3]),
    .status_above       (status_row[3]),
    .issue_above        (issue_row[3]),
    .status             (status_row[2]),
    .issue              (issue_row[2]),
    .load_above         (load_row[3]),
    .load               (load_row[2]),
    .cores_up_above     (cores_up_row[3]),
    .cores_up           (cores_up_row[2]),
    .core_rst_n         (core_rst_n[2]),
    .core_disp_valid    (core_disp_valid[2]),
    .core_disp_data     (core_disp_data[2]),
    .core_disp_ready    (core_disp_ready[2]),
    .core_texreq_valid  (core_texreq_valid[2]),
    .core_texreq_data   (core_texreq_data[2]),
    .core_texreq_ready  (core_texreq_ready[2]),
    .core_texret_valid  (core_texret_valid[2]),
    .core_texret_data   (core_texret_data[2]),
    .core_texret_ready  (core_texret_ready[2]),
    .core_color_valid   (core_color_valid[2]),
    .core_color_data    (core_color_data[2]),
    .core_color_ready   (core_color_ready[2]),
    .core_pload_valid   (core_pload_valid[2]),
    .core_pload_data    (core_pload_data[2]),
    .core_pload_ready   (core_pload_ready[2]),
    .core_window        (core_window[2]),
    .core_status_clear  (core_status_clear[2]),
    .core_status        (core_status[2]),
    .core_issue         (core_issue[2])
  );

  // row 3
  fsc_spine_row #(
    .ROW (3)
  ) u_row3 (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset_in           (reset_row[2]),
    .reset_q            (reset_row[3]),
    .disp_mask          (disp_mask[3]),
    .disp_data          (disp_bus[3]),
    .disp_ready         (disp_ready_row[3]),
    .disp_up_mask       (),
    .disp_up_data       (),
    .disp_up_ready      (1'b0),
    .pload_mask         (pload_mask[3]),
    .pload_data         (pload_bus[3]),
    .pload_ready        (pload_ready_row[3]),
    .pload_up_mask      (),
    .pload_up_data      (),
    .pload_up_ready     (1'b0),
    .texret_mask        (texret_mask[3]),
    .texret_data        (texret_bus[3]),
    .texret_ready       (texret_ready_row[3]),
    .texret_up_mask     (),
    .texret_up_data     (),
    .texret_up_ready    (1'b0),
    .texreq_above_valid (1'b0),
    .texreq_above_data  (80'd0),
    .texreq_above_ready (),
    .texreq_valid       (texreq_valid_row[3]),
    .texreq_data        (texreq_bus[3]),
    .texreq_ready       (texreq_ready_row[3]),
    .color_above_valid  (1'b0),
    .color_above_data   (96'd0),
    .color_above_ready  (),
    .color_valid        (color_valid_row[3]),
    .color_data         (color_bus[3]),
    .color_ready        (color_ready_row[3]),
    .window             (window_row[3]),
    .clear_value        (clear_value_row[3]),
    .clear_mask         (clear_mask_row[3]),
    .window_up          (),
    .clear_value_up     (),
    .clear_mask_up      (),
    .status_above       ('0),
    .issue_above        (8'd0),
    .status             (status_row[3]),
    .issue              (issue_row[3]),
    .load_above         (1'b0),
    .load               (load_row[3]),
    .cores_up_above     (1'b1),
    .cores_up           (cores_up_row[3]),
    .core_rst_n         (core_rst_n[3]),
    .core_disp_valid    (core_disp_valid[3]),
    .core_disp_data     (core_disp_data[3]),
    .core_disp_ready    (core_disp_ready[3]),
    .core_texreq_valid  (core_texreq_valid[3]),
    .core_texreq_data   (core_texreq_data[3]),
    .core_texreq_ready  (core_texreq_ready[3]),
    .core_texret_valid  (core_texret_valid[3]),
    .core_texret_data   (core_texret_data[3]),
    .core_texret_ready  (core_texret_ready[3]),
    .core_color_valid   (core_color_valid[3]),
    .core_color_data    (core_color_data[3]),
    .core_color_ready   (core_color_ready[3]),
    .core_pload_valid   (core_pload_valid[3]),
    .core_pload_data    (core_pload_data[3]),
    .core_pload_ready   (core_pload_ready[3]),
    .core_window        (core_window[3]),
    .core_status_clear  (core_status_clear[3]),
    .core_status        (core_status[3]),
    .core_issue         (core_issue[3])
  );

  // core 0, row 0 west
  fsc_core u_core0 (
    .clk            (clk),
    .rst_n          (core_rst_n[0]),
    .disp_valid     (core_disp_valid[0][0]),
    .disp_ready     (core_disp_ready[0][0]),
    .disp_data      (core_disp_data[0]),
    .texreq_valid   (core_texreq_valid[0][0]),
    .texreq_ready   (core_texreq_ready[0][0]),
    .texreq_data    (core_texreq_data[0][0]),
    .texret_valid   (core_texret_valid[0][0]),
    .texret_ready   (core_texret_ready[0][0]),
    .texret_data    (core_texret_data[0]),
    .color_valid    (core_color_valid[0][0]),
    .color_ready    (core_color_ready[0][0]),
    .color_data     (core_color_data[0][0]),
    .pload_valid    (core_pload_valid[0][0]),
    .pload_ready    (core_pload_ready[0][0]),
    .pload_data     (core_pload_data[0]),
    .ctl_window     (core_window[0]),
    .ctl_status_clr (core_status_clear[0][0]),
    .sts_word       (core_status[0][0]),
    .sts_issue      (core_issue[0][0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       ()
  );

  // core 1, row 0 east
  fsc_core u_core1 (
    .clk            (clk),
    .rst_n          (core_rst_n[0]),
    .disp_valid     (core_disp_valid[0][1]),
    .disp_ready     (core_disp_ready[0][1]),
    .disp_data      (core_disp_data[0]),
    .texreq_valid   (core_texreq_valid[0][1]),
    .texreq_ready   (core_texreq_ready[0][1]),
    .texreq_data    (core_texreq_data[0][1]),
    .texret_valid   (core_texret_valid[0][1]),
    .texret_ready   (core_texret_ready[0][1]),
    .texret_data    (core_texret_data[0]),
    .color_valid    (core_color_valid[0][1]),
    .color_ready    (core_color_ready[0][1]),
    .color_data     (core_color_data[0][1]),
    .pload_valid    (core_pload_valid[0][1]),
    .pload_ready    (core_pload_ready[0][1]),
    .pload_data     (core_pload_data[0]),
    .ctl_window     (core_window[0]),
    .ctl_status_clr (core_status_clear[0][1]),
    .sts_word       (core_status[0][1]),
    .sts_issue      (core_issue[0][1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       ()
  );

  // core 2, row 1 west
  fsc_core u_core2 (
    .clk            (clk),
    .rst_n          (core_rst_n[1]),
    .disp_valid     (core_disp_valid[1][0]),
    .disp_ready     (core_disp_ready[1][0]),
    .disp_data      (core_disp_data[1]),
    .texreq_valid   (core_texreq_valid[1][0]),
    .texreq_ready   (core_texreq_ready[1][0]),
    .texreq_data    (core_texreq_data[1][0]),
    .texret_valid   (core_texret_valid[1][0]),
    .texret_ready   (core_texret_ready[1][0]),
    .texret_data    (core_texret_data[1]),
    .color_valid    (core_color_valid[1][0]),
    .color_ready    (core_color_ready[1][0]),
    .color_data     (core_color_data[1][0]),
    .pload_valid    (core_pload_valid[1][0]),
    .pload_ready    (core_pload_ready[1][0]),
    .pload_data     (core_pload_data[1]),
    .ctl_window     (core_window[1]),
    .ctl_status_clr (core_status_clear[1][0]),
    .sts_word       (core_status[1][0]),
    .sts_issue      (core_issue[1][0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       ()
  );

  // core 3, row 1 east
  fsc_core u_core3 (
    .clk            (clk),
    .rst_n          (core_rst_n[1]),
    .disp_valid     (core_disp_valid[1][1]),
    .disp_ready     (core_disp_ready[1][1]),
    .disp_data      (core_disp_data[1]),
    .texreq_valid   (core_texreq_valid[1][1]),
    .texreq_ready   (core_texreq_ready[1][1]),
    .texreq_data    (core_texreq_data[1][1]),
    .texret_valid   (core_texret_valid[1][1]),
    .texret_ready   (core_texret_ready[1][1]),
    .texret_data    (core_texret_data[1]),
    .color_valid    (core_color_valid[1][1]),
    .color_ready    (core_color_ready[1][1]),
    .color_data     (core_color_data[1][1]),
    .pload_valid    (core_pload_valid[1][1]),
    .pload_ready    (core_pload_ready[1][1]),
    .pload_data     (core_pload_data[1]),
    .ctl_window     (core_window[1]),
    .ctl_status_clr (core_status_clear[1][1]),
    .sts_word       (core_status[1][1]),
    .sts_issue      (core_issue[1][1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       ()
  );

  // core 4, row 2 west
  fsc_core u_core4 (
    .clk            (clk),
    .rst_n          (core_rst_n[2]),
    .disp_valid     (core_disp_valid[2][0]),
    .disp_ready     (core_disp_ready[2][0]),
    .disp_data      (core_disp_data[2]),
    .texreq_valid   (core_texreq_valid[2][0]),
    .texreq_ready   (core_texreq_ready[2][0]),
    .texreq_data    (core_texreq_data[2][0]),
    .texret_valid   (core_texret_valid[2][0]),
    .texret_ready   (core_texret_ready[2][0]),
    .texret_data    (core_texret_data[2]),
    .color_valid    (core_color_valid[2][0]),
    .color_ready    (core_color_ready[2][0]),
    .color_data     (core_color_data[2][0]),
    .pload_valid    (core_pload_valid[2][0]),
    .pload_ready    (core_pload_ready[2][0]),
    .pload_data     (core_pload_data[2]),
    .ctl_window     (core_window[2]),
    .ctl_status_clr (core_status_clear[2][0]),
    .sts_word       (core_status[2][0]),
    .sts_issue      (core_issue[2][0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       ()
  );

  // core 5, row 2 east
  fsc_core u_core5 (
    .clk            (clk),
    .rst_n          (core_rst_n[2]),
    .disp_valid     (core_disp_valid[2][1]),
    .disp_ready     (core_disp_ready[2][1]),
    .disp_data      (core_disp_data[2]),
    .texreq_valid   (core_texreq_valid[2][1]),
    .texreq_ready   (core_texreq_ready[2][1]),
    .texreq_data    (core_texreq_data[2][1]),
    .texret_valid   (core_texret_valid[2][1]),
    .texret_ready   (core_texret_ready[2][1]),
    .texret_data    (core_texret_data[2]),
    .color_valid    (core_color_valid[2][1]),
    .color_ready    (core_color_ready[2][1]),
    .color_data     (core_color_data[2][1]),
    .pload_valid    (core_pload_valid[2][1]),
    .pload_ready    (core_pload_ready[2][1]),
    .pload_data     (core_pload_data[2]),
    .ctl_window     (core_window[2]),
    .ctl_status_clr (core_status_clear[2][1]),
    .sts_word       (core_status[2][1]),
    .sts_issue      (core_issue[2][1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:20]),
    .scan_out       ()
  );

  // core 6, row 3 west
  fsc_core u_core6 (
    .clk            (clk),
    .rst_n          (core_rst_n[3]),
    .disp_valid     (core_disp_valid[3][0]),
    .disp_ready     (core_disp_ready[3][0]),
    .disp_data      (core_disp_data[3]),
    .texreq_valid   (core_texreq_valid[3][0]),
    .texreq_ready   (core_texreq_ready[3][0]),
    .texreq_data    (core_texreq_data[3][0]),
    .texret_valid   (core_texret_valid[3][0]),
    .texret_ready   (core_texret_ready[3][0]),
    .texret_data    (core_texret_data[3]),
    .color_valid    (core_color_valid[3][0]),
    .color_ready    (core_color_ready[3][0]),
    .color_data     (core_color_data[3][0]),
    .pload_valid    (core_pload_valid[3][0]),
    .pload_ready    (core_pload_ready[3][0]),
    .pload_data     (core_pload_data[3]),
    .ctl_window     (core_window[3]),
    .ctl_status_clr (core_status_clear[3][0]),
    .sts_word       (core_status[3][0]),
    .sts_issue      (core_issue[3][0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[27:24]),
    .scan_out       ()
  );

  // core 7, row 3 east
  fsc_core u_core7 (
    .clk            (clk),
    .rst_n          (core_rst_n[3]),
    .disp_valid     (core_disp_valid[3][1]),
    .disp_ready     (core_disp_ready[3][1]),
    .disp_data      (core_disp_data[3]),
    .texreq_valid   (core_texreq_valid[3][1]),
    .texreq_ready   (core_texreq_ready[3][1]),
    .texreq_data    (core_texreq_data[3][1]),
    .texret_valid   (core_texret_valid[3][1]),
    .texret_ready   (core_texret_ready[3][1]),
    .texret_data    (core_texret_data[3]),
    .color_valid    (core_color_valid[3][1]),
    .color_ready    (core_color_ready[3][1]),
    .color_data     (core_color_data[3][1]),
    .pload_valid    (core_pload_valid[3][1]),
    .pload_ready    (core_pload_ready[3][1]),
    .pload_data     (core_pload_data[3]),
    .ctl_window     (core_window[3]),
    .ctl_status_clr (core_status_clear[3][1]),
    .sts_word       (core_status[3][1]),
    .sts_issue      (core_issue[3][1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:28]),
    .scan_out       ()
  );

  // apb
  fsc_apb_slave u_apb_slave (
    .pclk           (pclk),
    .reset          (apb_reset),
    .scan_en        (scan_en),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr[11:2]),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .request        (apb_request),
    .write          (apb_write),
    .address        (apb_address),
    .write_data     (apb_write_data),
    .acknowledge    (apb_acknowledge),
    .response_data  (apb_response_data),
    .response_error (apb_response_error)
  );

  fsc_apb_target u_apb_target (
    .clk            (clk),
    .reset          (apb_clk_reset),
    .scan_en        (scan_en),
    .cluster_reset  (clk_reset),
    .request        (apb_request),
    .acknowledge    (apb_acknowledge),
    .access         (register_access),
    .read_data      (register_read_data),
    .response_data  (apb_response_data),
    .response_error (apb_response_error)
  );

  // register map
  fsc_register_map u_registers (
    .clk               (clk),
    .reset             (clk_reset),
    .scan_en           (scan_en),
    .access            (register_access),
    .write             (apb_write),
    .address           (apb_address),
    .write_data        (apb_write_data),
    .read_data         (register_read_data),
    .fragment_activity (fragment_activity),
    .load_activity     (load_activity | load_row[0]),
    .status            (status_row[0]),
    .issue             (issue_row[0]),
    .window            (window_row[0]),
    .steer             (steer),
    .clear_value       (clear_value_row[0]),
    .clear_mask        (clear_mask_row[0])
  );

endmodule
