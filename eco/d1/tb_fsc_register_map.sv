`timescale 1ns/1ps

module tb_fsc_register_map;

  localparam logic [9:0] ADDRESS_ID          = 10'h000;
  localparam logic [9:0] ADDRESS_WINDOW      = 10'h001;
  localparam logic [9:0] ADDRESS_STEER       = 10'h002;
  localparam logic [9:0] ADDRESS_CLUSTER     = 10'h003;
  localparam logic [9:0] ADDRESS_SNAPSHOT    = 10'h004;
  localparam logic [9:0] ADDRESS_SNAP_CYCLES = 10'h005;
  localparam logic [9:0] ADDRESS_STATUS      = 10'h008;
  localparam logic [9:0] ADDRESS_SNAP_ISSUE  = 10'h010;
  localparam logic [9:0] ADDRESS_UNDEFINED   = 10'h3FF;

  localparam logic [31:0] CLEAR_OVERRUN = 32'h0000_0008;
  localparam logic [31:0] CLEAR_DROPPED = 32'h0000_0002;

  // The map registers the overrun pulse, so a set lands one edge after the edge that samples the
  // pulse, and the clear that meets a set is written one cycle after its pulse.
  localparam int SET_DELAY = 1;

  // cycle of the clearing write within a coincidence case
  localparam int CLEAR_AT = 3;

  logic            clk;
  logic            reset;
  logic            access;
  logic            write;
  logic [9:0]      address;
  logic [31:0]     write_data;
  logic [31:0]     read_data;
  logic            fragment_activity;
  logic            load_activity;
  logic            return_overrun;
  logic [3:0]      window;
  logic [23:0]     steer;
  logic [15:0]     clear_value;
  logic [7:0]      clear_mask;

  // CLUSTER[3:0] read right after the last edge, and what bits [2:0] must read
  logic [3:0] cluster;
  logic [2:0] low_expected;
  int         checks;
  int         errors;

  fsc_register_map dut (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .access            (access),
    .write             (write),
    .address           (address),
    .write_data        (write_data),
    .read_data         (read_data),
    .fragment_activity (fragment_activity),
    .load_activity     (load_activity),
    .return_overrun    (return_overrun),
    .revision          (8'h01),
    .status            ('0),
    .issue             (8'd0),
    .window            (window),
    .steer             (steer),
    .clear_value       (clear_value),
    .clear_mask        (clear_mask)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  initial begin
    #1_000_000;
    $fatal(1, "FAIL: timeout");
  end

  // A label is printed at its first failure only, because a bit that never sets fails every read
  // of a long stretch.
  bit failed_labels [string];

  task automatic fail(input string label, input string message);
    errors++;
    if (!failed_labels.exists(label)) begin
      failed_labels[label] = 1'b1;
      $display("FAIL %0t: %s: %s", $time, label, message);
    end
  endtask

  // One edge. The access returns to a read of CLUSTER after the edge, and the read data is sampled
  // with it, so cluster shows the state that the edge left.
  task automatic tick();
    @(posedge clk);
    #1;
    access = 1'b1;
    write = 1'b0;
    address = ADDRESS_CLUSTER;
    write_data = '0;
    return_overrun = 1'b0;
    #1;
    cluster = read_data[3:0];
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tick();
  endtask

  task automatic write_register(input logic [9:0] where, input logic [31:0] data);
    access = 1'b1;
    write = 1'b1;
    address = where;
    write_data = data;
    tick();
  endtask

  task automatic check(input logic overrun, input string label);
    checks++;
    if (cluster[3] !== overrun) begin
      fail(label, $sformatf("CLUSTER[3] reads %b, %b expected", cluster[3], overrun));
    end
    if (cluster[2:0] !== low_expected) begin
      fail(label, $sformatf("CLUSTER[2:0] reads %b, %b expected", cluster[2:0], low_expected));
    end
  endtask

  task automatic pulse_overrun();
    return_overrun = 1'b1;
    tick();
  endtask

  task automatic set_overrun(input string label);
    pulse_overrun();
    repeat (SET_DELAY) tick();
    check(1'b1, label);
  endtask

  task automatic clear_overrun(input string label);
    write_register(ADDRESS_CLUSTER, CLEAR_OVERRUN);
    check(1'b0, label);
  endtask

  task automatic apply_reset(input int cycles);
    reset = 1'b1;
    idle(cycles);
    reset = 1'b0;
  endtask

  // bit 3 to a known start, then a stretch of plain reads
  task automatic prime(input logic start);
    if (start) set_overrun("prime set");
    else clear_overrun("prime clear");
    idle(2);
    check(start, "primed");
  endtask

  // The set lands set_offset cycles after the edge of the clearing write. The rule is taken in
  // edge order, with the set winning when both fall on one edge.
  task automatic coincide(input logic start, input int set_offset, input logic final_value, input string label);
    logic expected;
    string name;
    string where;
    int lead;
    prime(start);
    expected = start;
    lead = SET_DELAY - set_offset;
    if (lead == 0) where = "in the cycle of";
    else if (lead == 1) where = "one cycle before";
    else if (lead == -1) where = "one cycle after";
    else if (lead > 0) where = $sformatf("%0d cycles before", lead);
    else where = $sformatf("%0d cycles after", -lead);
    name = $sformatf("%s (from %b, pulse %s the write)", label, start, where);
    for (int c = 0; c <= CLEAR_AT + 4; c++) begin
      if (c == CLEAR_AT) begin
        access = 1'b1;
        write = 1'b1;
        address = ADDRESS_CLUSTER;
        write_data = CLEAR_OVERRUN;
      end
      if (c == CLEAR_AT + set_offset - SET_DELAY) return_overrun = 1'b1;
      tick();
      if (c == CLEAR_AT + set_offset) expected = 1'b1;
      else if (c == CLEAR_AT) expected = 1'b0;
      check(expected, $sformatf("%s, after edge %0d", name, c));
    end
    check(final_value, $sformatf("%s, final", name));
  endtask

  initial begin
    checks = 0;
    errors = 0;
    reset = 1'b0;
    access = 1'b0;
    write = 1'b0;
    address = ADDRESS_CLUSTER;
    write_data = '0;
    fragment_activity = 1'b0;
    load_activity = 1'b0;
    return_overrun = 1'b0;
    low_expected = 3'b000;

    // reset value
    @(negedge clk);
    apply_reset(4);
    tick();
    check(1'b0, "after reset");
    for (int c = 0; c < 32; c++) begin
      tick();
      check(1'b0, "idle after reset");
    end
    write_register(ADDRESS_CLUSTER, CLEAR_OVERRUN);
    check(1'b0, "clear while clear");

    // set by a pulse, visible SET_DELAY + 1 edges on
    pulse_overrun();
    check(1'b0, "edge sampling the pulse");
    repeat (SET_DELAY - 1) begin
      tick();
      check(1'b0, "pulse registered");
    end
    tick();
    check(1'b1, "set by a pulse");

    // sticky over idle cycles and reads
    for (int c = 0; c < 200; c++) begin
      tick();
      check(1'b1, "held over reads");
    end
    access = 1'b0;
    write = 1'b1;
    write_data = '1;
    tick();
    check(1'b1, "write strobe without access");
    access = 1'b1;
    write = 1'b0;
    write_data = '1;
    tick();
    check(1'b1, "read with write data all ones");

    // sticky over writes of 0 to bit 3
    write_register(ADDRESS_CLUSTER, 32'h0000_0000);
    check(1'b1, "CLUSTER write 0x0");
    write_register(ADDRESS_CLUSTER, ~CLEAR_OVERRUN);
    check(1'b1, "CLUSTER write of all bits but 3");
    write_register(ADDRESS_CLUSTER, CLEAR_DROPPED);
    check(1'b1, "CLUSTER write 0x2");

    // sticky over writes of ones to every other register
    write_register(ADDRESS_ID, '1);
    check(1'b1, "ID write");
    write_register(ADDRESS_WINDOW, '1);
    check(1'b1, "WINDOW write");
    write_register(ADDRESS_STEER, '1);
    check(1'b1, "STEER write");
    write_register(ADDRESS_SNAPSHOT, '1);
    check(1'b1, "SNAPSHOT write");
    write_register(ADDRESS_SNAP_CYCLES, '1);
    check(1'b1, "SNAP_CYCLES write");
    for (int n = 0; n < 8; n++) begin
      write_register(ADDRESS_STATUS + 10'(n), '1);
      check(1'b1, $sformatf("STATUS%0d write", n));
      write_register(ADDRESS_SNAP_ISSUE + 10'(n), '1);
      check(1'b1, $sformatf("SNAP_ISSUE%0d write", n));
    end
    write_register(10'h006, '1);
    check(1'b1, "write to 0x018");
    write_register(ADDRESS_UNDEFINED, '1);
    check(1'b1, "write to 0xFFC");
    for (int c = 0; c < 16; c++) begin
      tick();
      check(1'b1, "held after writes");
    end

    // cleared by a write of one, and stays clear
    write_register(ADDRESS_CLUSTER, CLEAR_OVERRUN);
    check(1'b0, "cleared by a write of one");
    for (int c = 0; c < 32; c++) begin
      tick();
      check(1'b0, "clear held");
    end
    set_overrun("set again");
    write_register(ADDRESS_CLUSTER, '1);
    check(1'b0, "cleared by a write of all ones");

    // clear against set, in edge order
    for (int start = 0; start < 2; start++) begin
      coincide(1'(start), -1, 1'b0, "set one cycle before the clear, cleared");
      coincide(1'(start), 0, 1'b1, "set in the cycle of the clear, set wins");
      coincide(1'(start), 1, 1'b1, "set one cycle after the clear, set");
    end

    // a pulse held over the clear
    prime(1'b1);
    return_overrun = 1'b1;
    tick();
    return_overrun = 1'b1;
    access = 1'b1;
    write = 1'b1;
    address = ADDRESS_CLUSTER;
    write_data = CLEAR_OVERRUN;
    tick();
    return_overrun = 1'b1;
    tick();
    idle(2);
    check(1'b1, "pulse over three cycles around the clear");

    // reset clears a set bit
    prime(1'b1);
    apply_reset(1);
    check(1'b0, "one cycle of reset");
    idle(8);
    check(1'b0, "after one cycle of reset");
    prime(1'b1);
    apply_reset(4);
    check(1'b0, "four cycles of reset");

    // reset on the edge of a set
    for (int start = 0; start < 2; start++) begin
      prime(1'(start));
      pulse_overrun();
      repeat (SET_DELAY - 1) tick();
      apply_reset(1);
      check(1'b0, $sformatf("reset on the edge of the set, from %b", 1'(start)));
      for (int c = 0; c < 8; c++) begin
        tick();
        check(1'b0, $sformatf("after reset on the edge of the set, from %b", 1'(start)));
      end
    end

    // Reset and a pulse in one cycle. Only the first read after the reset is checked, because the
    // outcome of a pulse that enters during reset is not defined. The later value is printed.
    for (int start = 0; start < 2; start++) begin
      prime(1'(start));
      reset = 1'b1;
      return_overrun = 1'b1;
      tick();
      reset = 1'b0;
      check(1'b0, $sformatf("reset in the cycle of the pulse, from %b", 1'(start)));
      idle(SET_DELAY + 1);
      $display("- reset in the cycle of the pulse, from %b: CLUSTER[3] reads %b %0d cycles on", 1'(start),
               cluster[3], SET_DELAY + 1);
    end

    // working again after reset
    apply_reset(2);
    check(1'b0, "reset between cases");
    set_overrun("set after reset");
    clear_overrun("clear after reset");

    // config write dropped beside the overrun bit
    fragment_activity = 1'b1;
    low_expected = 3'b001;
    tick();
    check(1'b0, "busy while fragments move");
    write_register(ADDRESS_WINDOW, 32'h0000_0005);
    low_expected = 3'b011;
    check(1'b0, "config write dropped while busy");
    fragment_activity = 1'b0;
    idle(16);
    low_expected = 3'b010;
    check(1'b0, "busy fallen");
    set_overrun("overrun beside dropped");
    clear_overrun("overrun cleared, dropped kept");
    set_overrun("overrun set again");
    write_register(ADDRESS_CLUSTER, CLEAR_DROPPED);
    low_expected = 3'b000;
    check(1'b1, "dropped cleared, overrun kept");
    fragment_activity = 1'b1;
    write_register(ADDRESS_STEER, 32'h0000_0000);
    low_expected = 3'b011;
    check(1'b1, "dropped set again");
    fragment_activity = 1'b0;
    idle(16);
    low_expected = 3'b010;
    check(1'b1, "busy fallen again");
    write_register(ADDRESS_CLUSTER, CLEAR_OVERRUN | CLEAR_DROPPED);
    low_expected = 3'b000;
    check(1'b0, "both cleared by one write");

    // load pending beside the overrun bit
    load_activity = 1'b1;
    low_expected = 3'b100;
    tick();
    check(1'b0, "load pending");
    set_overrun("set while load pending");
    coincide(1'b1, 0, 1'b1, "set wins while load pending");
    clear_overrun("cleared while load pending");
    load_activity = 1'b0;
    idle(16);
    low_expected = 3'b000;
    check(1'b0, "load pending fallen");

    if (errors != 0) $fatal(1, "FAIL: %0d of %0d checks failed", errors, checks);
    $display("PASS: %0d checks on CLUSTER", checks);
    $finish;
  end

endmodule
