module fsc_load_decoder (
  input  logic        clk,
  input  logic        reset,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  output logic        push,
  output logic [81:0] push_data,
  output logic        loading
);

  // header fields
  logic [7:0] mask_q;
  logic [7:0] address_q;
  logic [7:0] remaining_q;
  logic       uniform_q;
  logic       upper_q;
  logic       header;
  logic       data_beat;
  logic       word_done;

  assign header    = beat_valid & ~loading;
  assign data_beat = beat_valid & loading;

  // a program word is two beats, a uniform one beat
  assign word_done = uniform_q | upper_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      loading <= 1'b0;
    end else if (header) begin
      loading <= 1'b1;
    end else if (data_beat && word_done && remaining_q == 8'd0) begin
      loading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      mask_q      <= beat_data[7:0];
      address_q   <= beat_data[15:8];
      remaining_q <= beat_data[23:16];
      uniform_q   <= beat_data[24];
      upper_q     <= 1'b0;
    end else if (data_beat) begin
      upper_q <= ~word_done;
      if (word_done) begin
        address_q   <= address_q + 8'd1;
        remaining_q <= remaining_q - 8'd1;
      end
    end
  end

  // an empty core mask consumes the data beats without sending them
  assign push      = data_beat & (mask_q != 8'd0);
  assign push_data = {mask_q, uniform_q, address_q, upper_q, beat_data};

endmodule
