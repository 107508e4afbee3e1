// Counts, for each named output, the cycles in which it was sampled, was nonzero and had any bit
// unknown, and prints one line per output at the end.
package xcheck_tally;

  timeunit 1ns;
  timeprecision 1ps;

  int sampled [string];
  int unknown [string];
  int active [string];
  int first_unknown [string];
  logic [127:0] unknown_bits [string];

  function automatic void enter(string name);
    if (!sampled.exists(name)) begin
      sampled[name] = 0;
      unknown[name] = 0;
      active[name] = 0;
      first_unknown[name] = -1;
      unknown_bits[name] = '0;
    end
  endfunction

  function automatic void sample(string name, logic [127:0] value, int width, int cycle);
    logic [127:0] bits = '0;
    enter(name);
    sampled[name]++;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) bits[bit_index] = 1'b1;
    end
    if (!$isunknown(value) && value != '0) active[name]++;
    if (bits != '0) begin
      if (unknown[name] == 0) first_unknown[name] = cycle;
      unknown[name]++;
      unknown_bits[name] |= bits;
    end
  endfunction

  // a data output is judged only in the cycles in which its valid is high
  function automatic void sample_when(string name, logic valid, logic [127:0] value, int width, int cycle);
    enter(name);
    if (valid === 1'b1) sample(name, value, width, cycle);
  endfunction

  // The shortest reset pulse from the start, then the window in which the outputs are sampled. The
  // caller closes the window.
  task automatic reset_and_open(ref logic clk, ref logic rst_n, ref bit checking,
                                input int reset_cycles, input int settle_cycles, input int check_cycles);
    repeat (reset_cycles) @(posedge clk);
    #0.25 rst_n = 1'b1;
    repeat (settle_cycles) @(posedge clk);
    checking = 1'b1;
    repeat (check_cycles) @(posedge clk);
  endtask

  function automatic void report();
    foreach (sampled[name]) begin
      $display("x-check %s: sampled %0d active %0d unknown %0d first_unknown %0d bits %0h",
               name, sampled[name], active[name], unknown[name], first_unknown[name], unknown_bits[name]);
    end
    $display("x-check done");
  endfunction

endpackage
