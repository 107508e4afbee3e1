module fsc_writeback
  import fsc_bundle_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  input  logic             read0_valid_q,
  input  vector_fields_t   read0_vector_q,
  input  scalar_fields_t   read0_scalar_q,
  input  logic [3:0][15:0] lane_result,
  input  logic [15:0]      scalar_result,
  input  logic             scalar_overflow,

  input  logic             return_valid,
  input  logic [3:0]       return_bank,
  input  logic             return_write,
  input  logic [6:0]       return_address,
  input  logic [63:0]      return_data,
  output logic             return_accept,

  input  logic             dispatch_valid,
  input  logic [3:0]       dispatch_bank,
  input  logic [6:0]       dispatch_address,
  input  logic [63:0]      dispatch_data,
  input  logic [3:0]       dispatch_components,
  output logic             dispatch_accept,

  output logic [3:0]       bank_write_enable,
  output logic [6:0]       bank_write_address [4],
  output logic [63:0]      bank_write_data [4],
  output logic [63:0]      bank_write_mask [4],

  output logic             vector_valid_q,
  output logic             scalar_valid_q
);

  // write fields travel with the instruction from cycle 3 to cycles 11 and 12
  localparam int VECTOR_STAGES = 8;
  localparam int SCALAR_STAGES = 9;

  logic [VECTOR_STAGES-1:0] vector_valid_pipe_q;
  logic [SCALAR_STAGES-1:0] scalar_valid_pipe_q;
  vector_fields_t           vector_pipe_q [VECTOR_STAGES];
  scalar_fields_t           scalar_pipe_q [SCALAR_STAGES];
  vector_fields_t           vector_stage;
  scalar_fields_t           scalar_stage;
  logic [15:0]              scalar_result_q;

  // overflow beside the scalar result, kept for the sticky flag of revision B0
  (* keep *) logic          scalar_overflow_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      vector_valid_pipe_q <= '0;
      scalar_valid_pipe_q <= '0;
      for (int i = 0; i < VECTOR_STAGES; i++) begin
        vector_pipe_q[i] <= '0;
      end
      for (int i = 0; i < SCALAR_STAGES; i++) begin
        scalar_pipe_q[i] <= '0;
      end
    end else begin
      vector_valid_pipe_q <= {vector_valid_pipe_q[VECTOR_STAGES-2:0], read0_valid_q};
      scalar_valid_pipe_q <= {scalar_valid_pipe_q[SCALAR_STAGES-2:0], read0_valid_q};
      vector_pipe_q[0]    <= read0_vector_q;
      scalar_pipe_q[0]    <= read0_scalar_q;
      for (int i = 1; i < VECTOR_STAGES; i++) begin
        vector_pipe_q[i] <= vector_pipe_q[i - 1];
      end
      for (int i = 1; i < SCALAR_STAGES; i++) begin
        scalar_pipe_q[i] <= scalar_pipe_q[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    scalar_result_q <= scalar_result;
    scalar_overflow_q <= scalar_overflow;
  end

  assign vector_stage   = vector_pipe_q[VECTOR_STAGES - 1];
  assign scalar_stage   = scalar_pipe_q[SCALAR_STAGES - 1];
  assign vector_valid_q = vector_valid_pipe_q[VECTOR_STAGES - 1];
  assign scalar_valid_q = scalar_valid_pipe_q[SCALAR_STAGES - 1];

  // bank b takes vector results in phase 3, scalar results in phase 0,
  // returns and fragments in phases 1 and 2
  logic [3:0] slot_q;
  logic [3:0] phase0;
  logic [3:0] phase3;
  logic [3:0] open_banks;
  logic [3:0] return_banks;
  logic [3:0] dispatch_banks;

  fsc_slot u_slot (
    .clk    (clk),
    .reset  (reset),
    .slot_q (slot_q)
  );

  for (genvar b = 0; b < 4; b++) begin : g_phase
    assign phase0[b]     = slot_q[b];
    assign phase3[b]     = slot_q[(b + 3) % 4];
    assign open_banks[b] = slot_q[(b + 1) % 4] | slot_q[(b + 2) % 4];
  end

  assign return_banks    = {4{return_valid}} & return_bank & open_banks;
  assign dispatch_banks  = {4{dispatch_valid}} & dispatch_bank & open_banks & ~return_banks;
  assign return_accept   = |return_banks;
  assign dispatch_accept = |dispatch_banks;

  // component masks and data of the four writers
  logic [3:0]  scalar_components;
  logic [63:0] vector_data;

  for (genvar j = 0; j < 4; j++) begin : g_component
    assign scalar_components[j]      = scalar_stage.component == 2'(j);
    assign vector_data[16 * j +: 16] = lane_result[j];
  end

  for (genvar b = 0; b < 4; b++) begin : g_write_port
    logic [3:0] components;

    assign bank_write_enable[b]  = (phase3[b] & vector_stage.write)
                                 | (phase0[b] & scalar_stage.write)
                                 | (return_banks[b] & return_write)
                                 | dispatch_banks[b];
    assign bank_write_address[b] = ({7{phase3[b]}} & vector_stage.address)
                                 | ({7{phase0[b]}} & scalar_stage.address)
                                 | ({7{return_banks[b]}} & return_address)
                                 | ({7{dispatch_banks[b]}} & dispatch_address);
    assign bank_write_data[b]    = ({64{phase3[b]}} & vector_data)
                                 | ({64{phase0[b]}} & {4{scalar_result_q}})
                                 | ({64{return_banks[b]}} & return_data)
                                 | ({64{dispatch_banks[b]}} & dispatch_data);
    assign components            = ({4{phase3[b]}} & vector_stage.mask)
                                 | ({4{phase0[b]}} & scalar_components)
                                 | {4{return_banks[b]}}
                                 | ({4{dispatch_banks[b]}} & dispatch_components);

    for (genvar j = 0; j < 4; j++) begin : g_mask
      assign bank_write_mask[b][16 * j +: 16] = {16{components[j]}};
    end
  end

`ifndef SYNTHESIS
  // a random start holds no state worth judging, so the checks wait for a reset
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_write_check
    one_writer: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
      $onehot0({phase3[b] & vector_stage.write, phase0[b] & scalar_stage.write, return_banks[b], dispatch_banks[b]}));
  end

  one_return_bank: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !return_valid || $onehot(return_bank));
  one_dispatch_bank: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !dispatch_valid || $onehot(dispatch_bank));
  return_before_dispatch: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    !(return_accept && dispatch_accept && (return_bank & dispatch_bank) != 4'd0));
  vector_write_is_valid: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    !vector_stage.write || vector_valid_q);
  scalar_write_is_valid: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    !scalar_stage.write || scalar_valid_q);
`endif

endmodule
