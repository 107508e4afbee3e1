module fsc_apb_slave (
  input  logic        pclk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:2] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        request,
  output logic        write,
  output logic [9:0]  address,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    ABANDONED,
    FINISH
  } state_t;

  state_t      state_q;
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:2] paddr_q;
  logic [31:0] pwdata_q;
  logic        acknowledge_sync;
  logic        start;
  logic        respond;
  logic        held_clk;
  logic        held_write_q;
  logic [9:0]  held_address_q;
  logic [31:0] held_write_data_q;
  logic        prdata_clk;

  // pin capture
  always_ff @(posedge pclk) begin
    pwrite_q <= pwrite;
    paddr_q  <= paddr;
    pwdata_q <= pwdata;
    if (reset) begin
      psel_q    <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q    <= psel;
      penable_q <= penable;
    end
  end

  // request fields, held while the request is high
  assign start = (state_q == IDLE) & psel_q & penable_q & ~acknowledge_sync;

  fsc_clock_gate u_held_gate (
    .clk         (pclk),
    .enable      (start),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write_q      <= pwrite_q;
    held_address_q    <= paddr_q;
    held_write_data_q <= pwdata_q;
  end

  assign write      = held_write_q;
  assign address    = held_address_q;
  assign write_data = held_write_data_q;

  fsc_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (pclk),
    .reset (reset),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // four-phase handshake. A finished access waits for penable to fall, because
  // the captured penable still shows the old access in the cycle after pready.
  // An access that the master gives up (presetn) completes its handshake
  // without pready, so that its response cannot end a later access.
  assign respond = (state_q == WAIT_ACK) & penable_q & acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (reset) begin
      state_q <= IDLE;
      request <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready  <= respond;
      pslverr <= respond & response_error;
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= WAIT_ACK;
            request <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (acknowledge_sync) begin
            state_q <= penable_q ? FINISH : IDLE;
            request <= 1'b0;
          end else if (!penable_q) begin
            state_q <= ABANDONED;
          end
        end
        ABANDONED: begin
          if (acknowledge_sync) begin
            state_q <= IDLE;
            request <= 1'b0;
          end
        end
        default: begin
          if (!penable_q) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  fsc_clock_gate u_prdata_gate (
    .clk         (pclk),
    .enable      (respond),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    if (reset) begin
      prdata <= 32'd0;
    end else begin
      prdata <= response_data;
    end
  end

endmodule
