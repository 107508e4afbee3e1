module fsc_writeback
  import fsc_bundle_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic [3:0]       slot_q,

  input  logic             read0_valid_q,
  input  vector_fields_t   read0_vector_q,
  input  scalar_fields_t   read0_scalar_q,
  input  logic [3:0][15:0] lane_result,
  input  logic [15:0]      scalar_result,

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
  input  logic [63:0]      dispatch_mask,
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
  end

  assign vector_stage   = vector_pipe_q[VECTOR_STAGES - 1];
  assign scalar_stage   = scalar_pipe_q[SCALAR_STAGES - 1];
  assign vector_valid_q = vector_valid_pipe_q[VECTOR_STAGES - 1];
  assign scalar_valid_q = scalar_valid_pipe_q[SCALAR_STAGES - 1];

  // write masks
  logic [63:0] vector_mask;
  logic [63:0] scalar_mask;
  logic [63:0] vector_data;

  for (genvar j = 0; j < 4; j++) begin : g_mask
    assign vector_mask[16 * j +: 16] = {16{vector_stage.mask[j]}};
    assign scalar_mask[16 * j +: 16] = {16{scalar_stage.component == 2'(j)}};
    assign vector_data[16 * j +: 16] = lane_result[j];
  end

  // bank b takes vector results in phase 3, scalar results in phase 0,
  // returns and fragments in phases 1 and 2
  logic [3:0] phase0;
  logic [3:0] phase3;
  logic [3:0] open_banks;
  logic [3:0] return_banks;
  logic [3:0] dispatch_banks;

  for (genvar b = 0; b < 4; b++) begin : g_phase
    assign phase0[b]     = slot_q[b];
    assign phase3[b]     = slot_q[(b + 3) % 4];
    assign open_banks[b] = slot_q[(b + 1) % 4] | slot_q[(b + 2) % 4];
  end

  assign return_accept   = return_valid & |(return_bank & open_banks);
  assign return_banks    = {4{return_accept}} & return_bank;
  assign dispatch_accept = dispatch_valid & |(dispatch_bank & open_banks & ~return_banks);
  assign dispatch_banks  = {4{dispatch_accept}} & dispatch_bank;

  for (genvar b = 0; b < 4; b++) begin : g_write_port
    always_comb begin
      bank_write_enable[b]  = 1'b0;
      bank_write_address[b] = 7'd0;
      bank_write_data[b]    = 64'd0;
      bank_write_mask[b]    = 64'd0;
      if (phase3[b]) begin
        bank_write_enable[b]  = vector_stage.write;
        bank_write_address[b] = vector_stage.address;
        bank_write_data[b]    = vector_data;
        bank_write_mask[b]    = vector_mask;
      end else if (phase0[b]) begin
        bank_write_enable[b]  = scalar_stage.write;
        bank_write_address[b] = scalar_stage.address;
        bank_write_data[b]    = {4{scalar_result_q}};
        bank_write_mask[b]    = scalar_mask;
      end else if (return_banks[b]) begin
        bank_write_enable[b]  = return_write;
        bank_write_address[b] = return_address;
        bank_write_data[b]    = return_data;
        bank_write_mask[b]    = 64'hFFFF_FFFF_FFFF_FFFF;
      end else if (dispatch_banks[b]) begin
        bank_write_enable[b]  = 1'b1;
        bank_write_address[b] = dispatch_address;
        bank_write_data[b]    = dispatch_data;
        bank_write_mask[b]    = dispatch_mask;
      end
    end
  end

`ifndef SYNTHESIS
  one_return_bank: assert property (@(posedge clk) disable iff (reset) !return_valid || $onehot(return_bank));
  one_dispatch_bank: assert property (@(posedge clk) disable iff (reset) !dispatch_valid || $onehot(dispatch_bank));
  return_before_dispatch: assert property (@(posedge clk) disable iff (reset)
    !(return_accept && dispatch_accept && (return_bank & dispatch_bank) != 4'd0));
  vector_write_is_valid: assert property (@(posedge clk) disable iff (reset)
    !vector_stage.write || vector_valid_q);
  scalar_write_is_valid: assert property (@(posedge clk) disable iff (reset)
    !scalar_stage.write || scalar_valid_q);
`endif

endmodule
