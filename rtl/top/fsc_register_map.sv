module fsc_register_map (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            access,
  input  logic            write,
  input  logic [9:0]      address,
  // register fields are narrower than the bus
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]     write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]     read_data,
  input  logic            fragment_activity,
  input  logic            load_activity,
  input  logic [7:0][15:0] status,
  input  logic [7:0]      issue,
  output logic [3:0]      window,
  output logic [23:0]     steer,
  output logic [15:0]     clear_value,
  output logic [7:0]      clear_mask
);

  // matches the core's default thread count
  localparam logic [7:0] THREADS = 8'd32;
  localparam logic [31:0] ID = {16'hCF5C, 8'h00, THREADS};

  localparam logic [9:0] ADDRESS_ID          = 10'h000;
  localparam logic [9:0] ADDRESS_WINDOW      = 10'h001;
  localparam logic [9:0] ADDRESS_STEER       = 10'h002;
  localparam logic [9:0] ADDRESS_CLUSTER     = 10'h003;
  localparam logic [9:0] ADDRESS_SNAPSHOT    = 10'h004;
  localparam logic [9:0] ADDRESS_SNAP_CYCLES = 10'h005;

  logic        write_access;
  logic        status_page;
  logic        issue_page;
  logic [2:0]  core;
  logic        busy;
  logic        load_pending;
  logic        dropped_q;
  logic [3:0]  busy_idle_q;
  logic [3:0]  load_idle_q;
  logic        window_write;
  logic        steer_write;
  logic        snapshot;
  logic        window_clk;
  logic        steer_clk;
  logic        snapshot_clk;
  logic [31:0] cycle_count_q;
  logic [7:0][31:0] issue_count_q;
  logic [31:0] snap_cycles_q;
  logic [7:0][31:0] snap_issue_q;

  assign write_access = access & write;
  assign status_page  = address[9:3] == 7'h01;
  assign issue_page   = address[9:3] == 7'h02;
  assign core         = address[2:0];

  // busy and load pending fall after eight idle cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      busy_idle_q <= 4'd8;
      load_idle_q <= 4'd8;
    end else begin
      if (fragment_activity) begin
        busy_idle_q <= 4'd0;
      end else if (busy) begin
        busy_idle_q <= busy_idle_q + 4'd1;
      end
      if (load_activity) begin
        load_idle_q <= 4'd0;
      end else if (load_pending) begin
        load_idle_q <= load_idle_q + 4'd1;
      end
    end
  end

  // a fragment in the disp pin register is steered in the next cycle, so it
  // blocks a steering write at once
  assign busy         = ~busy_idle_q[3] | fragment_activity;
  assign load_pending = ~load_idle_q[3];

  // configuration, written only while idle
  assign window_write = write_access & (address == ADDRESS_WINDOW) & ~busy;
  assign steer_write  = write_access & (address == ADDRESS_STEER) & ~busy;

  fsc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_write),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (reset) begin
      window <= 4'd4;
    end else begin
      window <= write_data[3:0];
    end
  end

  fsc_clock_gate u_steer_gate (
    .clk         (clk),
    .enable      (steer_write),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (steer_clk)
  );

  always_ff @(posedge steer_clk) begin
    if (reset) begin
      steer <= 24'hFAC688;
    end else begin
      steer <= write_data[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_q <= 1'b0;
    end else if (write_access && busy && (address == ADDRESS_WINDOW || address == ADDRESS_STEER)) begin
      dropped_q <= 1'b1;
    end else if (write_access && address == ADDRESS_CLUSTER && write_data[1]) begin
      dropped_q <= 1'b0;
    end
  end

  // status clear pulses
  always_ff @(posedge clk) begin
    if (write_access && status_page) begin
      clear_value <= write_data[15:0];
    end
    if (reset) begin
      clear_mask <= 8'd0;
    end else begin
      clear_mask <= (write_access & status_page) ? 8'd1 << core : 8'd0;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count_q <= 32'd0;
      issue_count_q <= '0;
    end else begin
      cycle_count_q <= cycle_count_q + 32'd1;
      for (int n = 0; n < 8; n++) begin
        issue_count_q[n] <= issue_count_q[n] + 32'(issue[n]);
      end
    end
  end

  assign snapshot = write_access & (address == ADDRESS_SNAPSHOT);

  fsc_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (reset) begin
      snap_cycles_q <= 32'd0;
      snap_issue_q  <= '0;
    end else begin
      snap_cycles_q <= cycle_count_q;
      snap_issue_q  <= issue_count_q;
    end
  end

  // read
  always_comb begin
    read_data = 32'd0;
    if (status_page) begin
      read_data = {16'd0, status[core]};
    end else if (issue_page) begin
      read_data = snap_issue_q[core];
    end else begin
      case (address)
        ADDRESS_ID:          read_data = ID;
        ADDRESS_WINDOW:      read_data = {28'd0, window};
        ADDRESS_STEER:       read_data = {8'd0, steer};
        ADDRESS_CLUSTER:     read_data = {29'd0, load_pending, dropped_q, busy};
        ADDRESS_SNAP_CYCLES: read_data = snap_cycles_q;
        default:             read_data = 32'd0;
      endcase
    end
  end

endmodule
