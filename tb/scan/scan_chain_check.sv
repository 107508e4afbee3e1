`timescale 1ns/1ps

// Drives one chain's scan input and compares its scan output with the bits shifted in a chain length
// earlier. The stream fills the chain with alternating bits, then sends 0011 blocks, a walking one and a
// walking zero; the scan output must stay unknown until the first bit has passed every flop.
module scan_chain_check #(
  parameter int INDEX = 0
) (
  input  logic clk,
  output logic scan_in,
  input  logic scan_out,
  output logic done
);

  localparam int PATTERN_BITS = 128;

  int length;
  bit inversion;
  int cycle;
  int first_known;
  int compared;
  int mismatches;
  int first_mismatch;

  function automatic logic stream_bit(int position);
    if (position < length) return position[0];
    position -= length;
    if (position < 64) return position[1];
    position -= 64;
    if (position < 32) return position == 0;
    position -= 32;
    return position != 0;
  endfunction

  initial begin
    if (!$value$plusargs($sformatf("length%0d=%%d", INDEX), length) || length < 1)
      $fatal(1, "scan chain %0d: no +length%0d", INDEX, INDEX);
    if (!$value$plusargs($sformatf("inversion%0d=%%d", INDEX), inversion))
      $fatal(1, "scan chain %0d: no +inversion%0d", INDEX, INDEX);
    cycle = 0;
    first_known = -1;
    compared = 0;
    mismatches = 0;
    first_mismatch = -1;
    done = 0;
    scan_in = stream_bit(0);
  end

  // sample on the falling edge, then drive the bit that the next rising edge takes
  always @(negedge clk) begin
    if (!done) begin
      if (first_known < 0 && !$isunknown(scan_out)) first_known = cycle;
      if (cycle >= length) begin
        compared++;
        if (scan_out !== (stream_bit(cycle - length) ^ inversion)) begin
          if (mismatches == 0) first_mismatch = cycle - length;
          mismatches++;
        end
      end
      if (cycle + 1 >= 2 * length + PATTERN_BITS) begin
        $display("scan chain %0d: length %0d first_known %0d compared %0d mismatches %0d first_mismatch %0d",
                 INDEX, length, first_known, compared, mismatches, first_mismatch);
        done = 1;
      end
      scan_in = stream_bit(cycle);
    end
  end

  always @(posedge clk) cycle++;

endmodule

// One check a chain, and the end of the run once every chain is through.
module scan_chains #(
  parameter int CHAINS = 1
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  logic [CHAINS-1:0] done;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_chain_check #(.INDEX(chain)) u_check (
      .clk      (clk),
      .scan_in  (scan_in[chain]),
      .scan_out (scan_out[chain]),
      .done     (done[chain])
    );
  end

  initial begin
    wait (&done);
    $display("scan shift done at %0t", $time);
    $finish;
  end

endmodule
