module fsc_decode
  import fsc_bundle_pkg::*;
#(
  parameter int THREADS = 32,
  parameter int LOCALS  = THREADS / 4
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               fetch_valid_q,
  input  logic [LOCALS-1:0]  fetch_local_q,
  input  logic [3:0]         fetch_bank_q,
  input  logic [106:0]       program_data,
  input  logic [3:0]         window_q,
  input  logic [6:0]         base_q [LOCALS],

  output logic               read0_valid_q,
  output logic [THREADS-1:0] read0_thread_q,
  output logic [2:0][6:0]    read0_address_q,
  output logic [2:0]         read0_bank_read_q,
  output logic [2:0]         read0_uniform_q,
  output execute_fields_t    read0_execute_q,
  output vector_fields_t     read0_vector_q,
  output scalar_fields_t     read0_scalar_q,
  output logic               read0_send_q,
  output send_fields_t       read0_send_fields_q,
  output logic               read0_uniform_read_q,
  output logic [5:0]         read0_uniform_address_q,
  output logic               read0_window_fault_q,
  output logic               read0_illegal_q
);

  logic               decode_valid_q;
  logic [THREADS-1:0] decode_thread_q;
  logic [106:0]       decode_word_q;
  logic [6:0]         decode_base_q;
  logic               decode_clk;
  logic               read0_clk;
  logic [THREADS-1:0] fetch_thread;
  logic [6:0]         fetch_base;

  // fetch stage: instruction word, thread and window base
  for (genvar t = 0; t < THREADS; t++) begin : g_fetch_thread
    assign fetch_thread[t] = fetch_local_q[t / 4] & fetch_bank_q[t % 4];
  end

  always_comb begin
    fetch_base = 7'd0;
    for (int l = 0; l < LOCALS; l++) begin
      fetch_base = fetch_base | ({7{fetch_local_q[l]}} & base_q[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_valid_q <= 1'b0;
    end else begin
      decode_valid_q <= fetch_valid_q;
    end
  end

  fsc_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (fetch_valid_q),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_thread_q <= fetch_thread;
    decode_word_q   <= program_data;
    decode_base_q   <= fetch_base;
  end

  // instruction fields
  logic [2:0][16:0] source;
  logic [2:0][5:0]  source_reg;
  logic [2:0]       source_uniform;
  logic [3:0]       vop;
  logic [5:0]       vdst;
  logic [3:0]       vmask;
  logic [3:0]       sop;
  logic [5:0]       sdst;
  logic [1:0]       scomp;
  logic             swe;
  logic [1:0]       kind;
  logic [7:0]       immediate;
  logic [5:0]       tdst;
  logic             round;

  assign source[0] = decode_word_q[16:0];
  assign source[1] = decode_word_q[33:17];
  assign source[2] = decode_word_q[50:34];
  assign vop       = decode_word_q[54:51];
  assign vdst      = decode_word_q[60:55];
  assign vmask     = decode_word_q[64:61];
  assign sop       = decode_word_q[68:65];
  assign sdst      = decode_word_q[86:81];
  assign scomp     = decode_word_q[88:87];
  assign swe       = decode_word_q[89];
  assign kind      = decode_word_q[91:90];
  assign immediate = decode_word_q[99:92];
  assign tdst      = decode_word_q[105:100];
  assign round     = decode_word_q[106];

  for (genvar k = 0; k < 3; k++) begin : g_source_fields
    assign source_reg[k]     = source[k][5:0];
    assign source_uniform[k] = source[k][6];
  end

  // window checks
  function automatic logic in_window(input logic [3:0] index_group, input logic [3:0] window);
    return (window == 4'd0) || (index_group < window);
  endfunction

  logic [2:0] source_in_window;
  logic       vdst_in_window;
  logic       sdst_in_window;
  logic       tdst_in_window;

  for (genvar k = 0; k < 3; k++) begin : g_source_window
    assign source_in_window[k] = in_window(source_reg[k][5:2], window_q);
  end

  assign vdst_in_window = in_window(vdst[5:2], window_q);
  assign sdst_in_window = in_window(sdst[5:2], window_q);
  assign tdst_in_window = in_window(tdst[5:2], window_q);

  // operation classes
  logic vector_writes;
  logic scalar_writes;
  logic is_tex;
  logic is_emit;
  logic vop_undefined;
  logic sop_undefined;
  logic uniform_extra;

  assign vector_writes = (vop != 4'd0) & (vop <= 4'd11);
  assign scalar_writes = swe & (sop != 4'd0) & (sop <= 4'd8);
  assign is_tex        = kind == 2'd1;
  assign is_emit       = kind == 2'd2;
  assign vop_undefined = vop >= 4'd12;
  assign sop_undefined = sop >= 4'd9;
  assign uniform_extra = (source_uniform[0] & source_uniform[1])
                       | (source_uniform[0] & source_uniform[2])
                       | (source_uniform[1] & source_uniform[2]);

  // the first uniform source reads the uniform RAM, later ones read zero
  logic [2:0] uniform_first;
  logic [5:0] uniform_address;

  assign uniform_first[0] = source_uniform[0];
  assign uniform_first[1] = source_uniform[1] & ~source_uniform[0];
  assign uniform_first[2] = source_uniform[2] & ~source_uniform[0] & ~source_uniform[1];

  always_comb begin
    uniform_address = 6'd0;
    for (int k = 0; k < 3; k++) begin
      uniform_address = uniform_address | ({6{uniform_first[k]}} & source_reg[k]);
    end
  end

  // decoded fields
  logic [2:0][6:0] address;
  logic [2:0]      bank_read;
  execute_fields_t execute;
  vector_fields_t  vector;
  scalar_fields_t  scalar;
  send_fields_t    send_fields;
  logic            window_fault;
  logic            illegal;

  always_comb begin
    address[0] = decode_base_q + {1'b0, source_reg[0]};
    address[1] = decode_base_q + {1'b0, source_reg[1]};
    address[2] = decode_base_q + {1'b0, source_reg[2]};
    bank_read  = ~source_uniform & source_in_window;

    execute.swizzle          = {source[2][14:7], source[1][14:7], source[0][14:7]};
    execute.negate           = {source[2][15], source[1][15], source[0][15]};
    execute.absolute         = {source[2][16], source[1][16], source[0][16]};
    execute.vop              = vop;
    execute.sop              = sop;
    execute.round            = round;
    execute.scalar_select[0] = decode_word_q[72:69];
    execute.scalar_select[1] = decode_word_q[76:73];
    execute.scalar_select[2] = decode_word_q[80:77];

    vector.write   = vector_writes & vdst_in_window & (vmask != 4'd0);
    vector.mask    = vmask;
    vector.address = decode_base_q + {1'b0, vdst};

    scalar.write     = scalar_writes & sdst_in_window;
    scalar.component = scomp;
    scalar.address   = decode_base_q + {1'b0, sdst};

    send_fields.emit         = is_emit;
    send_fields.address      = address[0];
    send_fields.zero         = source_uniform[0] | ~source_in_window[0];
    send_fields.immediate    = immediate;
    send_fields.tdst_address = decode_base_q + {1'b0, tdst};
    send_fields.tdst_ok      = tdst_in_window;
  end

  assign window_fault = (~source_uniform[0] & ~source_in_window[0])
                      | (~source_uniform[1] & ~source_in_window[1])
                      | (~source_uniform[2] & ~source_in_window[2])
                      | (vector_writes & ~vdst_in_window)
                      | (scalar_writes & ~sdst_in_window)
                      | (is_tex & ~tdst_in_window);

  assign illegal = vop_undefined
                 | sop_undefined
                 | (kind == 2'd3)
                 | uniform_extra
                 | ((is_tex | is_emit) & source_uniform[0]);

  // decode stage register
  always_ff @(posedge clk) begin
    if (reset) begin
      read0_valid_q        <= 1'b0;
      read0_send_q         <= 1'b0;
      read0_uniform_read_q <= 1'b0;
      read0_window_fault_q <= 1'b0;
      read0_illegal_q      <= 1'b0;
      read0_bank_read_q    <= 3'd0;
      read0_uniform_q      <= 3'd0;
      read0_vector_q       <= '0;
      read0_scalar_q       <= '0;
    end else begin
      read0_valid_q        <= decode_valid_q;
      read0_send_q         <= decode_valid_q & (is_tex | is_emit);
      read0_uniform_read_q <= decode_valid_q & (|source_uniform);
      read0_window_fault_q <= decode_valid_q & window_fault;
      read0_illegal_q      <= decode_valid_q & illegal;
      read0_bank_read_q    <= {3{decode_valid_q}} & bank_read;
      read0_uniform_q      <= {3{decode_valid_q}} & uniform_first;
      read0_vector_q       <= decode_valid_q ? vector : '0;
      read0_scalar_q       <= decode_valid_q ? scalar : '0;
    end
  end

  fsc_clock_gate u_read0_gate (
    .clk         (clk),
    .enable      (decode_valid_q),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (read0_clk)
  );

  always_ff @(posedge read0_clk) begin
    read0_thread_q          <= decode_thread_q;
    read0_address_q         <= address;
    read0_execute_q         <= execute;
    read0_send_fields_q     <= send_fields;
    read0_uniform_address_q <= uniform_address;
  end

endmodule
