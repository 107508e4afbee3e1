module sram_clock_monitor #(
  parameter int PINS = 11
) (
  input logic            clk,
  input logic            reset,
  input logic [PINS-1:0] sram_clock,
  input logic [PINS-1:0] port_enable
);

  // pin names in the order of the bind below
  localparam string NAMES [PINS] = '{
    "u_bank0.u_macro.rclk", "u_bank0.u_macro.wclk",
    "u_bank1.u_macro.rclk", "u_bank1.u_macro.wclk",
    "u_bank2.u_macro.rclk", "u_bank2.u_macro.wclk",
    "u_bank3.u_macro.rclk", "u_bank3.u_macro.wclk",
    "u_uniform_ram.u_macro.rclk", "u_uniform_ram.u_macro.wclk",
    "u_program_ram.u_macro.clk"
  };
  localparam int UNIFORM_READ = 8;
  localparam int UNIFORM_WRITE = 9;

  longint cycles = 0;
  longint edges [PINS];
  longint enabled [PINS];
  longint uniform_either = 0;

  initial begin
    for (int pin = 0; pin < PINS; pin++) begin
      edges[pin] = 0;
      enabled[pin] = 0;
    end
  end

  // Cycles and enables are sampled on the core clock, before the edge updates them, so that the
  // window opens on the first edge that sees the core out of reset.
  always @(posedge clk) begin
    if (reset === 1'b0) begin
      cycles++;
      for (int pin = 0; pin < PINS; pin++) begin
        if (port_enable[pin] === 1'b1) enabled[pin]++;
      end
      if (port_enable[UNIFORM_READ] === 1'b1 || port_enable[UNIFORM_WRITE] === 1'b1) uniform_either++;
    end
  end

  for (genvar pin = 0; pin < PINS; pin++) begin : g_pin
    always @(posedge sram_clock[pin]) begin
      if (reset === 1'b0) edges[pin]++;
    end
  end

  final begin
    $display("SRAM_CLOCK window cycles %0d", cycles);
    for (int pin = 0; pin < PINS; pin++) begin
      $display("SRAM_CLOCK pin %s edges %0d enabled %0d", NAMES[pin], edges[pin], enabled[pin]);
    end
    $display("SRAM_CLOCK uniform read or write enabled %0d", uniform_either);
  end

endmodule

bind fsc_core sram_clock_monitor u_sram_clock_monitor (
  .clk         (clk),
  .reset       (reset),
  .sram_clock  ({u_program_ram.u_macro.clk,
                 u_uniform_ram.u_macro.wclk, u_uniform_ram.u_macro.rclk,
                 u_bank3.u_macro.wclk, u_bank3.u_macro.rclk,
                 u_bank2.u_macro.wclk, u_bank2.u_macro.rclk,
                 u_bank1.u_macro.wclk, u_bank1.u_macro.rclk,
                 u_bank0.u_macro.wclk, u_bank0.u_macro.rclk}),
  .port_enable ({u_program_ram.u_macro.ce_in,
                 u_uniform_ram.u_macro.wen_in, u_uniform_ram.u_macro.ren_in,
                 u_bank3.u_macro.wen_in, u_bank3.u_macro.ren_in,
                 u_bank2.u_macro.wen_in, u_bank2.u_macro.ren_in,
                 u_bank1.u_macro.wen_in, u_bank1.u_macro.ren_in,
                 u_bank0.u_macro.wen_in, u_bank0.u_macro.ren_in})
);
