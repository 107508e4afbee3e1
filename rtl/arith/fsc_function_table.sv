module fsc_function_table (
  input  logic [2:0]        select,
  input  logic [4:0]        index,
  output logic [13:0]       base,
  output logic signed [8:0] difference
);

  localparam logic [2:0] TABLE_RCP = 3'd0;
  localparam logic [2:0] TABLE_RSQ_EVEN = 3'd1;
  localparam logic [2:0] TABLE_RSQ_ODD = 3'd2;
  localparam logic [2:0] TABLE_EX2 = 3'd3;
  localparam logic [2:0] TABLE_LG2 = 3'd4;

  // round(8192 / (1 + k/32))
  function automatic logic [13:0] rcp_entry(input int k);
    case (k)
      0: rcp_entry = 14'd8192;
      1: rcp_entry = 14'd7944;
      2: rcp_entry = 14'd7710;
      3: rcp_entry = 14'd7490;
      4: rcp_entry = 14'd7282;
      5: rcp_entry = 14'd7085;
      6: rcp_entry = 14'd6899;
      7: rcp_entry = 14'd6722;
      8: rcp_entry = 14'd6554;
      9: rcp_entry = 14'd6394;
      10: rcp_entry = 14'd6242;
      11: rcp_entry = 14'd6096;
      12: rcp_entry = 14'd5958;
      13: rcp_entry = 14'd5825;
      14: rcp_entry = 14'd5699;
      15: rcp_entry = 14'd5578;
      16: rcp_entry = 14'd5461;
      17: rcp_entry = 14'd5350;
      18: rcp_entry = 14'd5243;
      19: rcp_entry = 14'd5140;
      20: rcp_entry = 14'd5041;
      21: rcp_entry = 14'd4946;
      22: rcp_entry = 14'd4855;
      23: rcp_entry = 14'd4766;
      24: rcp_entry = 14'd4681;
      25: rcp_entry = 14'd4599;
      26: rcp_entry = 14'd4520;
      27: rcp_entry = 14'd4443;
      28: rcp_entry = 14'd4369;
      29: rcp_entry = 14'd4297;
      30: rcp_entry = 14'd4228;
      31: rcp_entry = 14'd4161;
      32: rcp_entry = 14'd4096;
      default: rcp_entry = 14'd0;
    endcase
  endfunction

  // round(8192 / sqrt(1 + k/32))
  function automatic logic [13:0] rsq_even_entry(input int k);
    case (k)
      0: rsq_even_entry = 14'd8192;
      1: rsq_even_entry = 14'd8067;
      2: rsq_even_entry = 14'd7947;
      3: rsq_even_entry = 14'd7833;
      4: rsq_even_entry = 14'd7723;
      5: rsq_even_entry = 14'd7618;
      6: rsq_even_entry = 14'd7517;
      7: rsq_even_entry = 14'd7420;
      8: rsq_even_entry = 14'd7327;
      9: rsq_even_entry = 14'd7237;
      10: rsq_even_entry = 14'd7151;
      11: rsq_even_entry = 14'd7067;
      12: rsq_even_entry = 14'd6986;
      13: rsq_even_entry = 14'd6908;
      14: rsq_even_entry = 14'd6833;
      15: rsq_even_entry = 14'd6760;
      16: rsq_even_entry = 14'd6689;
      17: rsq_even_entry = 14'd6620;
      18: rsq_even_entry = 14'd6554;
      19: rsq_even_entry = 14'd6489;
      20: rsq_even_entry = 14'd6426;
      21: rsq_even_entry = 14'd6365;
      22: rsq_even_entry = 14'd6306;
      23: rsq_even_entry = 14'd6249;
      24: rsq_even_entry = 14'd6193;
      25: rsq_even_entry = 14'd6138;
      26: rsq_even_entry = 14'd6085;
      27: rsq_even_entry = 14'd6033;
      28: rsq_even_entry = 14'd5983;
      29: rsq_even_entry = 14'd5933;
      30: rsq_even_entry = 14'd5885;
      31: rsq_even_entry = 14'd5838;
      32: rsq_even_entry = 14'd5793;
      default: rsq_even_entry = 14'd0;
    endcase
  endfunction

  // round(8192 / sqrt(2 + k/16))
  function automatic logic [13:0] rsq_odd_entry(input int k);
    case (k)
      0: rsq_odd_entry = 14'd5793;
      1: rsq_odd_entry = 14'd5704;
      2: rsq_odd_entry = 14'd5620;
      3: rsq_odd_entry = 14'd5539;
      4: rsq_odd_entry = 14'd5461;
      5: rsq_odd_entry = 14'd5387;
      6: rsq_odd_entry = 14'd5316;
      7: rsq_odd_entry = 14'd5247;
      8: rsq_odd_entry = 14'd5181;
      9: rsq_odd_entry = 14'd5118;
      10: rsq_odd_entry = 14'd5056;
      11: rsq_odd_entry = 14'd4997;
      12: rsq_odd_entry = 14'd4940;
      13: rsq_odd_entry = 14'd4885;
      14: rsq_odd_entry = 14'd4831;
      15: rsq_odd_entry = 14'd4780;
      16: rsq_odd_entry = 14'd4730;
      17: rsq_odd_entry = 14'd4681;
      18: rsq_odd_entry = 14'd4634;
      19: rsq_odd_entry = 14'd4588;
      20: rsq_odd_entry = 14'd4544;
      21: rsq_odd_entry = 14'd4501;
      22: rsq_odd_entry = 14'd4459;
      23: rsq_odd_entry = 14'd4418;
      24: rsq_odd_entry = 14'd4379;
      25: rsq_odd_entry = 14'd4340;
      26: rsq_odd_entry = 14'd4303;
      27: rsq_odd_entry = 14'd4266;
      28: rsq_odd_entry = 14'd4230;
      29: rsq_odd_entry = 14'd4196;
      30: rsq_odd_entry = 14'd4162;
      31: rsq_odd_entry = 14'd4128;
      32: rsq_odd_entry = 14'd4096;
      default: rsq_odd_entry = 14'd0;
    endcase
  endfunction

  // round(4096 * 2^(k/32))
  function automatic logic [13:0] ex2_entry(input int k);
    case (k)
      0: ex2_entry = 14'd4096;
      1: ex2_entry = 14'd4186;
      2: ex2_entry = 14'd4277;
      3: ex2_entry = 14'd4371;
      4: ex2_entry = 14'd4467;
      5: ex2_entry = 14'd4565;
      6: ex2_entry = 14'd4664;
      7: ex2_entry = 14'd4767;
      8: ex2_entry = 14'd4871;
      9: ex2_entry = 14'd4978;
      10: ex2_entry = 14'd5087;
      11: ex2_entry = 14'd5198;
      12: ex2_entry = 14'd5312;
      13: ex2_entry = 14'd5428;
      14: ex2_entry = 14'd5547;
      15: ex2_entry = 14'd5668;
      16: ex2_entry = 14'd5793;
      17: ex2_entry = 14'd5919;
      18: ex2_entry = 14'd6049;
      19: ex2_entry = 14'd6182;
      20: ex2_entry = 14'd6317;
      21: ex2_entry = 14'd6455;
      22: ex2_entry = 14'd6597;
      23: ex2_entry = 14'd6741;
      24: ex2_entry = 14'd6889;
      25: ex2_entry = 14'd7039;
      26: ex2_entry = 14'd7194;
      27: ex2_entry = 14'd7351;
      28: ex2_entry = 14'd7512;
      29: ex2_entry = 14'd7677;
      30: ex2_entry = 14'd7845;
      31: ex2_entry = 14'd8016;
      32: ex2_entry = 14'd8192;
      default: ex2_entry = 14'd0;
    endcase
  endfunction

  // round(4096 * log2(1 + k/32))
  function automatic logic [13:0] lg2_entry(input int k);
    case (k)
      0: lg2_entry = 14'd0;
      1: lg2_entry = 14'd182;
      2: lg2_entry = 14'd358;
      3: lg2_entry = 14'd530;
      4: lg2_entry = 14'd696;
      5: lg2_entry = 14'd858;
      6: lg2_entry = 14'd1016;
      7: lg2_entry = 14'd1169;
      8: lg2_entry = 14'd1319;
      9: lg2_entry = 14'd1465;
      10: lg2_entry = 14'd1607;
      11: lg2_entry = 14'd1746;
      12: lg2_entry = 14'd1882;
      13: lg2_entry = 14'd2015;
      14: lg2_entry = 14'd2145;
      15: lg2_entry = 14'd2272;
      16: lg2_entry = 14'd2396;
      17: lg2_entry = 14'd2518;
      18: lg2_entry = 14'd2637;
      19: lg2_entry = 14'd2754;
      20: lg2_entry = 14'd2869;
      21: lg2_entry = 14'd2982;
      22: lg2_entry = 14'd3092;
      23: lg2_entry = 14'd3200;
      24: lg2_entry = 14'd3307;
      25: lg2_entry = 14'd3412;
      26: lg2_entry = 14'd3514;
      27: lg2_entry = 14'd3615;
      28: lg2_entry = 14'd3715;
      29: lg2_entry = 14'd3812;
      30: lg2_entry = 14'd3908;
      31: lg2_entry = 14'd4003;
      32: lg2_entry = 14'd4096;
      default: lg2_entry = 14'd0;
    endcase
  endfunction

  // each table is read by the index alone and the table select comes last.
  // the entry pair is fixed for each index, so the difference is a constant
  // of the table and no subtractor is built.
  logic [13:0] base_choice [5][32];
  logic [8:0]  difference_choice [5][32];
  logic [13:0] table_base [5];
  logic [8:0]  table_difference [5];

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      base_choice[TABLE_RCP][k] = rcp_entry(k);
      base_choice[TABLE_RSQ_EVEN][k] = rsq_even_entry(k);
      base_choice[TABLE_RSQ_ODD][k] = rsq_odd_entry(k);
      base_choice[TABLE_EX2][k] = ex2_entry(k);
      base_choice[TABLE_LG2][k] = lg2_entry(k);
      difference_choice[TABLE_RCP][k] = 9'(rcp_entry(k + 1) - rcp_entry(k));
      difference_choice[TABLE_RSQ_EVEN][k] = 9'(rsq_even_entry(k + 1) - rsq_even_entry(k));
      difference_choice[TABLE_RSQ_ODD][k] = 9'(rsq_odd_entry(k + 1) - rsq_odd_entry(k));
      difference_choice[TABLE_EX2][k] = 9'(ex2_entry(k + 1) - ex2_entry(k));
      difference_choice[TABLE_LG2][k] = 9'(lg2_entry(k + 1) - lg2_entry(k));
    end
  end

  always_comb begin
    base = 14'd0;
    difference = 9'sd0;
    for (int t = 0; t < 5; t++) begin
      table_base[t] = base_choice[t][index];
      table_difference[t] = difference_choice[t][index];
      if (select == 3'(t)) begin
        base = table_base[t];
        difference = table_difference[t];
      end
    end
  end

endmodule
