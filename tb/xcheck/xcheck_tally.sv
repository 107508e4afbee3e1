// Counts, for each named output, the cycles in which it was sampled, was nonzero and had any bit
// unknown, and prints one line per output at the end.
package xcheck_tally;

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

  function automatic void report();
    foreach (sampled[name]) begin
      $display("x-check %s: sampled %0d active %0d unknown %0d first_unknown %0d bits %0h",
               name, sampled[name], active[name], unknown[name], first_unknown[name], unknown_bits[name]);
    end
    $display("x-check done");
  endfunction

endpackage
