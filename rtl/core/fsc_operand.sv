module fsc_operand
  import fsc_bundle_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             read0_valid_q,
  input  logic [2:0][6:0]  read0_address_q,
  input  logic [2:0]       read0_bank_read_q,
  input  logic [2:0]       read0_uniform_q,
  input  execute_fields_t  read0_execute_q,
  input  logic             read0_uniform_read_q,
  input  logic [5:0]       read0_uniform_address_q,
  input  logic             send_read_enable,
  input  logic [6:0]       send_read_address,

  output logic [3:0]       bank_read_enable,
  output logic [6:0]       bank_read_address [4],
  input  logic [63:0]      bank_read_data [4],
  output logic             uniform_read_enable,
  output logic [5:0]       uniform_read_address,
  input  logic [63:0]      uniform_read_data,

  output logic [63:0]      send_data,

  output logic [3:0]       execute_vop_q,
  output logic [3:0]       execute_sop_q,
  output logic             execute_round_q,
  output logic [3:0][15:0] execute_a_q,
  output logic [3:0][15:0] execute_b_q,
  output logic [3:0][15:0] execute_c_q,
  output logic [15:0]      execute_scalar_a_q,
  output logic [15:0]      execute_scalar_b_q,
  output logic [15:0]      execute_scalar_c_q
);

  logic            read1_valid_q;
  logic [2:1][6:0] read1_address_q;
  logic [2:1]      read1_bank_read_q;
  logic [2:0]      read1_uniform_q;
  logic [3:0]      read1_select_q;
  execute_fields_t read1_execute_q;
  logic            read2_valid_q;
  logic [6:0]      read2_address_q;
  logic            read2_bank_read_q;
  logic [2:1]      read2_uniform_q;
  logic [3:0]      read2_select_q;
  execute_fields_t read2_execute_q;
  logic [63:0]     read2_source0_q;
  logic [63:0]     read2_uniform_data_q;
  logic            swizzle_valid_q;
  logic [3:0]      swizzle_select_q;
  execute_fields_t swizzle_execute_q;
  logic [63:0]     swizzle_source0_q;
  logic [63:0]     swizzle_source1_q;
  logic [63:0]     swizzle_source2_q;
  logic [3:0]      send_select_q;
  logic            read1_clk;
  logic            read2_clk;
  logic            swizzle_clk;
  logic            execute_clk;

  // bank phases: bank b is in phase k when slot_q[(b + k) % 4] is set
  logic [3:0] slot_q;
  logic [3:0] phase0;
  logic [3:0] phase1;
  logic [3:0] phase2;
  logic [3:0] phase3;

  fsc_slot u_slot (
    .clk    (clk),
    .reset  (reset),
    .slot_q (slot_q)
  );

  for (genvar b = 0; b < 4; b++) begin : g_phase
    assign phase0[b] = slot_q[b];
    assign phase1[b] = slot_q[(b + 1) % 4];
    assign phase2[b] = slot_q[(b + 2) % 4];
    assign phase3[b] = slot_q[(b + 3) % 4];
  end

  // read port of each bank: source 0, 1, 2 and the send read in turn
  logic [3:0] source0_read;
  logic [3:0] source1_read;
  logic [3:0] source2_read;
  logic [3:0] send_read;

  assign source0_read = phase3 & {4{read0_valid_q & read0_bank_read_q[0]}};
  assign source1_read = phase0 & {4{read1_valid_q & read1_bank_read_q[1]}};
  assign source2_read = phase1 & {4{read2_valid_q & read2_bank_read_q}};
  assign send_read    = phase2 & {4{send_read_enable}};

  for (genvar b = 0; b < 4; b++) begin : g_read_port
    assign bank_read_enable[b]  = source0_read[b] | source1_read[b] | source2_read[b] | send_read[b];
    assign bank_read_address[b] = ({7{phase3[b]}} & read0_address_q[0])
                                | ({7{phase0[b]}} & read1_address_q[1])
                                | ({7{phase1[b]}} & read2_address_q)
                                | ({7{phase2[b]}} & send_read_address);
  end

  assign uniform_read_enable  = read0_valid_q & read0_uniform_read_q;
  assign uniform_read_address = read0_uniform_address_q;

  // read data of a bank, chosen by a select registered with its read
  logic [3:0][63:0] bank_word;

  for (genvar b = 0; b < 4; b++) begin : g_bank_word
    assign bank_word[b] = bank_read_data[b];
  end

  function automatic logic [63:0] bank_data(input logic [3:0] select, input logic [3:0][63:0] word);
    return ({64{select[0]}} & word[0])
         | ({64{select[1]}} & word[1])
         | ({64{select[2]}} & word[2])
         | ({64{select[3]}} & word[3]);
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      read1_select_q   <= 4'd0;
      read2_select_q   <= 4'd0;
      swizzle_select_q <= 4'd0;
      send_select_q    <= 4'd0;
    end else begin
      read1_select_q   <= source0_read;
      read2_select_q   <= source1_read;
      swizzle_select_q <= source2_read;
      send_select_q    <= send_read;
    end
  end

  assign send_data = bank_data(send_select_q, bank_word);

  // read stages
  always_ff @(posedge clk) begin
    if (reset) begin
      read1_valid_q   <= 1'b0;
      read2_valid_q   <= 1'b0;
      swizzle_valid_q <= 1'b0;
    end else begin
      read1_valid_q   <= read0_valid_q;
      read2_valid_q   <= read1_valid_q;
      swizzle_valid_q <= read2_valid_q;
    end
  end

  fsc_clock_gate u_read1_gate (
    .clk         (clk),
    .enable      (read0_valid_q),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (read1_clk)
  );

  always_ff @(posedge read1_clk) begin
    read1_address_q   <= read0_address_q[2:1];
    read1_bank_read_q <= read0_bank_read_q[2:1];
    read1_uniform_q   <= read0_uniform_q;
    read1_execute_q   <= read0_execute_q;
  end

  fsc_clock_gate u_read2_gate (
    .clk         (clk),
    .enable      (read1_valid_q),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (read2_clk)
  );

  always_ff @(posedge read2_clk) begin
    read2_address_q      <= read1_address_q[2];
    read2_bank_read_q    <= read1_bank_read_q[2];
    read2_uniform_q      <= read1_uniform_q[2:1];
    read2_execute_q      <= read1_execute_q;
    read2_source0_q      <= bank_data(read1_select_q, bank_word)
                          | ({64{read1_uniform_q[0]}} & uniform_read_data);
    read2_uniform_data_q <= uniform_read_data;
  end

  fsc_clock_gate u_swizzle_gate (
    .clk         (clk),
    .enable      (read2_valid_q),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (swizzle_clk)
  );

  always_ff @(posedge swizzle_clk) begin
    swizzle_execute_q <= read2_execute_q;
    swizzle_source0_q <= read2_source0_q;
    swizzle_source1_q <= bank_data(read2_select_q, bank_word)
                       | ({64{read2_uniform_q[1]}} & read2_uniform_data_q);
    swizzle_source2_q <= {64{read2_uniform_q[2]}} & read2_uniform_data_q;
  end

  // swizzle stage: source 2 arrives from its bank in this cycle
  localparam logic [63:0] SIGN_BITS = 64'h8000_8000_8000_8000;

  logic [63:0] source [3];
  logic [63:0] modified [3];
  logic [15:0] lane_operand [3][4];
  logic [15:0] scalar_operand [3];

  assign source[0] = swizzle_source0_q;
  assign source[1] = swizzle_source1_q;
  assign source[2] = bank_data(swizzle_select_q, bank_word) | swizzle_source2_q;

  function automatic logic [15:0] component(input logic [63:0] value, input logic [1:0] index);
    case (index)
      2'd0: return value[15:0];
      2'd1: return value[31:16];
      2'd2: return value[47:32];
      default: return value[63:48];
    endcase
  endfunction

  // modifiers act on the sign bit of every component, then each lane takes its component
  for (genvar k = 0; k < 3; k++) begin : g_swizzle
    logic [7:0] swizzle;
    logic       negate;
    logic       absolute;

    assign swizzle     = swizzle_execute_q.swizzle[k];
    assign negate      = swizzle_execute_q.negate[k];
    assign absolute    = swizzle_execute_q.absolute[k];
    assign modified[k] = (source[k] & ~({64{absolute}} & SIGN_BITS)) ^ ({64{negate}} & SIGN_BITS);

    for (genvar i = 0; i < 4; i++) begin : g_lane
      assign lane_operand[k][i] = component(modified[k], swizzle[2 * i +: 2]);
    end
  end

  // a scalar operand takes one component without the swizzle, source 3 gives +0
  for (genvar x = 0; x < 3; x++) begin : g_scalar
    logic [3:0] select;

    assign select = swizzle_execute_q.scalar_select[x];

    always_comb begin
      case (select[1:0])
        2'd0: scalar_operand[x] = component(modified[0], select[3:2]);
        2'd1: scalar_operand[x] = component(modified[1], select[3:2]);
        2'd2: scalar_operand[x] = component(modified[2], select[3:2]);
        default: scalar_operand[x] = 16'd0;
      endcase
    end
  end

  // swizzle register, held for the execute units during cycle 7
  fsc_clock_gate u_execute_gate (
    .clk         (clk),
    .enable      (swizzle_valid_q),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (execute_clk)
  );

  always_ff @(posedge execute_clk) begin
    execute_vop_q      <= swizzle_execute_q.vop;
    execute_sop_q      <= swizzle_execute_q.sop;
    execute_round_q    <= swizzle_execute_q.round;
    execute_a_q        <= {lane_operand[0][3], lane_operand[0][2], lane_operand[0][1], lane_operand[0][0]};
    execute_b_q        <= {lane_operand[1][3], lane_operand[1][2], lane_operand[1][1], lane_operand[1][0]};
    execute_c_q        <= {lane_operand[2][3], lane_operand[2][2], lane_operand[2][1], lane_operand[2][0]};
    execute_scalar_a_q <= scalar_operand[0];
    execute_scalar_b_q <= scalar_operand[1];
    execute_scalar_c_q <= scalar_operand[2];
  end

`ifndef SYNTHESIS
  // a random start holds no state worth judging, so the checks wait for a reset
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_read_check
    one_reader: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
      $onehot0({source0_read[b], source1_read[b], source2_read[b], send_read[b]}));
  end
`endif

endmodule
