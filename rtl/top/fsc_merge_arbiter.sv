module fsc_merge_arbiter #(
  parameter int ABOVE_WEIGHT = 2
) (
  input  logic       clk,
  input  logic       reset,
  input  logic [2:0] request,
  input  logic       advance,
  output logic [2:0] grant
);

  // sources: 0 west core, 1 east core, 2 the stage above with ABOVE_WEIGHT turns
  localparam int USED_WIDTH = ABOVE_WEIGHT > 1 ? $clog2(ABOVE_WEIGHT + 1) : 1;

  logic [1:0]            turn_q;
  logic [USED_WIDTH-1:0] used_q;
  logic [USED_WIDTH-1:0] used_next;

  always_comb begin
    grant = 3'b000;
    case (turn_q)
      2'd1: begin
        if (request[1]) begin
          grant = 3'b010;
        end else if (request[2]) begin
          grant = 3'b100;
        end else if (request[0]) begin
          grant = 3'b001;
        end
      end
      2'd2: begin
        if (request[2]) begin
          grant = 3'b100;
        end else if (request[0]) begin
          grant = 3'b001;
        end else if (request[1]) begin
          grant = 3'b010;
        end
      end
      default: begin
        if (request[0]) begin
          grant = 3'b001;
        end else if (request[1]) begin
          grant = 3'b010;
        end else if (request[2]) begin
          grant = 3'b100;
        end
      end
    endcase
  end

  assign used_next = used_q + USED_WIDTH'(1);

  always_ff @(posedge clk) begin
    if (reset) begin
      turn_q <= 2'd0;
      used_q <= '0;
    end else if (advance) begin
      if (grant[0]) begin
        turn_q <= 2'd1;
        used_q <= '0;
      end else if (grant[1]) begin
        turn_q <= 2'd2;
        used_q <= '0;
      end else if (used_next == USED_WIDTH'(ABOVE_WEIGHT)) begin
        turn_q <= 2'd0;
        used_q <= '0;
      end else begin
        turn_q <= 2'd2;
        used_q <= used_next;
      end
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

  grant_onehot: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) $onehot0(grant));
  grant_requested: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) (grant & ~request) == 3'b000);
`endif

endmodule
