`timescale 1ns/1ps

// the core bench reaches nothing inside the core, so that it runs on the netlist too. the overflow
// registers kept for revision B0 have no port in A0, so they are checked here, around that bench.
module tb_fsc_core_overflow;

  localparam int MAX_EVENTS = 4096;
  localparam logic [55:0] TRAILER = 56'h15_5555_5555_5555;
  localparam logic [3:0] VOP_MUL = 4'd2;
  localparam logic [3:0] VOP_ADD = 4'd3;
  localparam logic [3:0] SOP_EX2 = 4'd6;
  localparam int SCALAR = 4;

  fsc_core_tb bench ();

  // overflow events of the model: {written, scalar, lane[1:0], op[3:0], a, b, c}
  logic [55:0] events [MAX_EVENTS + 1];
  bit          overflowing [logic [52:0]];
  int          written_expected [5];
  int          written_seen [5];
  int          compared [5];
  int          mismatches;
  int          count;
  string       test_name;
  string       path;

  function automatic logic [52:0] key(input bit scalar, input logic [3:0] op, input logic [15:0] a,
                                      input logic [15:0] b, input logic [15:0] c);
    if (!scalar && (op == VOP_MUL || op == VOP_ADD)) c = 16'd0;
    if (scalar && op == SOP_EX2) begin
      b = 16'd0;
      c = 16'd0;
    end
    return {scalar, op, a, b, c};
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "arith";
    path = {"tests/cases/core/", test_name, "/p0_overflow.hex"};
    for (int i = 0; i <= MAX_EVENTS; i++) events[i] = '1;
    $readmemh(path, events);
    count = 0;
    while (count < MAX_EVENTS && events[count] !== TRAILER) count++;
    if (count == MAX_EVENTS) $fatal(1, "%s is missing or has no trailer", path);
    for (int i = 0; i < count; i++) begin
      overflowing[{events[i][54], events[i][51:0]}] = 1'b1;
      if (events[i][55]) written_expected[events[i][54] ? SCALAR : int'(events[i][53:52])]++;
    end
    $display("%0d overflow events from %s", count, path);
  end

  // unit inputs and the overflow registers
  logic [3:0]       lane_vop [4];
  logic [3:0][15:0] lane_a;
  logic [3:0][15:0] lane_b;
  logic [3:0][15:0] lane_c;
  logic [3:0]       lane_overflow;

  assign lane_vop[0] = bench.dut.u_lane0.vop;
  assign lane_vop[1] = bench.dut.u_lane1.vop;
  assign lane_vop[2] = bench.dut.u_lane2.vop;
  assign lane_vop[3] = bench.dut.u_lane3.vop;
  assign lane_a = {bench.dut.u_lane3.a, bench.dut.u_lane2.a, bench.dut.u_lane1.a, bench.dut.u_lane0.a};
  assign lane_b = {bench.dut.u_lane3.b, bench.dut.u_lane2.b, bench.dut.u_lane1.b, bench.dut.u_lane0.b};
  assign lane_c = {bench.dut.u_lane3.c, bench.dut.u_lane2.c, bench.dut.u_lane1.c, bench.dut.u_lane0.c};
  assign lane_overflow = {bench.dut.u_lane3.result_overflow, bench.dut.u_lane2.result_overflow,
                          bench.dut.u_lane1.result_overflow, bench.dut.u_lane0.result_overflow};

  // inputs of the last five cycles, [0] the newest
  logic [52:0] lane_keys [4][5];
  logic [52:0] scalar_keys [5];

  task automatic compare(input int unit, input logic [52:0] inputs, input logic seen);
    logic expected;
    expected = overflowing.exists(inputs);
    compared[unit]++;
    written_seen[unit] += int'(seen === 1'b1);
    if (seen !== expected) begin
      mismatches++;
      bench.fail($sformatf("%s overflow %b beside its write, %b expected for op %0d a %04h b %04h c %04h",
                           unit == SCALAR ? "scalar" : $sformatf("lane %0d", unit), seen, expected,
                           inputs[51:48], inputs[47:32], inputs[31:16], inputs[15:0]));
    end
  endtask

  // lanes are written in cycle 11 and the scalar result in cycle 12, four and five cycles after the inputs
  always @(negedge bench.clk) begin
    if (bench.rst_n === 1'b1) begin
      if (bench.dut.u_writeback.vector_valid_q === 1'b1 && bench.dut.u_writeback.vector_stage.write === 1'b1) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (bench.dut.u_writeback.vector_stage.mask[lane]) compare(lane, lane_keys[lane][3], lane_overflow[lane]);
        end
      end
      if (bench.dut.u_writeback.scalar_valid_q === 1'b1 && bench.dut.u_writeback.scalar_stage.write === 1'b1) begin
        compare(SCALAR, scalar_keys[4], bench.dut.u_writeback.scalar_overflow_q);
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      for (int age = 4; age > 0; age--) lane_keys[lane][age] = lane_keys[lane][age - 1];
      lane_keys[lane][0] = key(1'b0, lane_vop[lane], lane_a[lane], lane_b[lane], lane_c[lane]);
    end
    for (int age = 4; age > 0; age--) scalar_keys[age] = scalar_keys[age - 1];
    scalar_keys[0] = key(1'b1, bench.dut.u_scalar.sop, bench.dut.u_scalar.a, bench.dut.u_scalar.b, bench.dut.u_scalar.c);
  end

  // every written overflow of the model once, and no other
  final begin
    int failed;
    failed = mismatches;
    for (int unit = 0; unit <= SCALAR; unit++) begin
      $display("%s: %0d writes, %0d with overflow, %0d expected", unit == SCALAR ? "scalar" : $sformatf("lane %0d", unit),
               compared[unit], written_seen[unit], written_expected[unit]);
      if (written_seen[unit] != written_expected[unit] || compared[unit] == 0) failed++;
    end
    if (bench.errors != 0 || failed != 0) $display("FAIL: %0d bench errors, %0d overflow mismatches", bench.errors, failed);
    else $display("PASS: overflow registers of %0d events from %s", count, path);
  end

endmodule
