`timescale 1ns/1ps

module fsc_top_tb;

  localparam int CORES = 8;
  localparam int RETURN_ENTRIES = 16;
  localparam int MAX_LOAD = 2048;
  localparam int MAX_FRAGMENTS = 2048;
  localparam int META_WORDS = 16;
  localparam int META_COUNT = 10;
  localparam int STATUS_WORDS = 5;
  localparam logic [31:0] TRAILER_NARROW = 32'h1555_5555;
  localparam logic [31:0] TRAILER_WIDE = 32'h5555_5555;
  localparam int ERROR_LIMIT = 20;
  localparam logic [31:0] ID_VALUE = 32'hCF5C_0020;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_WINDOW = 12'h004;
  localparam logic [11:0] ADDR_STEER = 12'h008;
  localparam logic [11:0] ADDR_CLUSTER = 12'h00C;
  localparam logic [11:0] ADDR_SNAPSHOT = 12'h010;
  localparam logic [11:0] ADDR_SNAP_CYCLES = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h020;
  localparam logic [11:0] ADDR_SNAP_ISSUE = 12'h040;

  // meta words of a phase
  localparam int META_LOADS = 0;
  localparam int META_FRAGMENTS = 1;
  localparam int META_WINDOW = 2;
  localparam int META_STEER = 3;
  localparam int META_REQUESTS = 4;
  localparam int META_RESIDENT = 5;
  localparam int META_MID_LOADS = 6;
  localparam int META_SPLIT = 7;
  localparam int META_HOLD = 8;
  localparam int META_RELEASE = 9;

  // clocks and resets
  real clk_period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // dut ports
  logic         texret_valid = 1'b0;
  logic [71:0]  texret_data = '0;
  logic         texret_credit;
  logic         texreq_valid;
  logic         texreq_ready = 1'b0;
  logic [79:0]  texreq_data;
  logic         disp_valid = 1'b0;
  logic         disp_ready;
  logic [127:0] disp_data = '0;
  logic         pload_valid = 1'b0;
  logic         pload_ready;
  logic [63:0]  pload_data = '0;
  logic         color_valid;
  logic         color_ready = 1'b0;
  logic [95:0]  color_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [32:0]  scan_out;

  fsc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .texret_valid  (texret_valid),
    .texret_data   (texret_data),
    .texret_credit (texret_credit),
    .texreq_valid  (texreq_valid),
    .texreq_ready  (texreq_ready),
    .texreq_data   (texreq_data),
    .disp_valid    (disp_valid),
    .disp_ready    (disp_ready),
    .disp_data     (disp_data),
    .pload_valid   (pload_valid),
    .pload_ready   (pload_ready),
    .pload_data    (pload_data),
    .color_valid   (color_valid),
    .color_ready   (color_ready),
    .color_data    (color_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (33'd0),
    .scan_out      (scan_out)
  );

  // clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // pclk is asynchronous to clk, so its edges are offset from every clk edge
  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // run control
  string test_name;
  string case_dir;
  int unsigned seed = 0;
  int unsigned cycle = 0;
  int unsigned watchdog_cycles = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  bit finished = 1'b0;

  task automatic finish_run();
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR %0t cycle %0d test=%s: %s", $time, cycle, test_name, message);
    if (errors >= ERROR_LIMIT) finish_run();
  endtask

  // traffic knobs, set by each test
  int disp_valid_pct = 100;
  int pload_valid_pct = 100;
  int texreq_ready_pct = 100;
  int color_ready_pct = 100;
  int texret_valid_pct = 100;
  int tex_latency_min = 4;
  int tex_latency_max = 40;
  int tex_long_latency = 300;
  int tex_hold_count = 0;
  int unsigned tex_hold_timeout = 600;
  bit tex_release = 1'b1;

  // reset tracking: outputs are judged only once the reset has had time to act
  int unsigned rst_low_cycles = 0;
  int unsigned rst_high_cycles = 0;
  bit clk_side_judged = 1'b0;
  int unsigned presetn_low_pclks = 0;
  bit pclk_side_judged = 1'b0;

  // a fragment or a color placed to transfer at the clk edge that makes cycle equal to this, 0 for none
  int unsigned disp_edge = 0;
  int unsigned color_edge = 0;

  // dispatch and load sources
  logic [127:0] disp_queue [$];
  logic [63:0]  pload_queue [$];
  bit disp_fire = 1'b0;
  bit pload_fire = 1'b0;
  int unsigned fragments_sent = 0;
  int unsigned load_beats_sent = 0;

  // texture unit
  logic [63:0] tex_texel [256];
  int unsigned tex_due [256];
  bit tex_busy [256];
  bit tex_held [256];
  logic [5:0] tex_group [256];
  int tex_outstanding = 0;
  int tex_max_outstanding = 0;
  int tex_core_outstanding [CORES];
  int tex_core_max [CORES];
  int unsigned tex_requests = 0;
  int unsigned tex_returns = 0;
  int unsigned tex_last_request_cycle = 0;
  int unsigned core_requests [CORES];
  int credits = 0;
  int unsigned release_edges = 0;
  int unsigned first_credit_edge = 0;
  int unsigned credit_run = 0;
  int unsigned returns_since_release = 0;
  bit texreq_fire = 1'b0;
  bit texreq_pending = 1'b0;
  logic [79:0] texreq_last = '0;

  // color sink
  typedef logic [95:0] color_word_t;
  color_word_t expected_colors [int][$];
  int unsigned color_cycles [int][$];
  int unsigned colors_expected = 0;
  int unsigned colors_received = 0;
  bit color_fire = 1'b0;
  bit color_pending = 1'b0;
  logic [95:0] color_last = '0;

  // order of colors and requests of a group, by pixel and by coordinates
  logic [31:0] order_words [MAX_FRAGMENTS + 1];
  logic [31:0] color_order [int];
  logic [31:0] request_order [logic [63:0]];
  int last_rank [int];
  int last_context [int];

  // texel function shared with the case generator
  function automatic logic [63:0] texel_of(input logic [63:0] coords, input logic [7:0] index);
    logic [63:0] texel;
    for (int lane = 0; lane < 4; lane++) begin
      texel[16*lane +: 16] = coords[16*((lane + 1) % 4) +: 16] ^ {6'd0, index, 2'(lane)};
    end
    return texel;
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic int pixel_key(input logic [95:0] color);
    return int'({color[87:76], color[75:64]});
  endfunction

  task automatic flush_traffic();
    disp_queue.delete();
    pload_queue.delete();
    expected_colors.delete();
    color_cycles.delete();
    colors_expected = 0;
    colors_received = 0;
    for (int tag = 0; tag < 256; tag++) begin
      tex_busy[tag] = 1'b0;
      tex_held[tag] = 1'b0;
    end
    tex_outstanding = 0;
    for (int n = 0; n < CORES; n++) tex_core_outstanding[n] = 0;
  endtask

  // rising edges since rst_n rose, the first one after the rise counting 1
  always @(posedge clk) begin
    if (!rst_n) release_edges <= 0;
    else release_edges <= release_edges + 1;
  end

  // all pin activity of the clk domain happens at the falling edge
  always @(negedge clk) begin
    logic [7:0] tag;
    logic [7:0] index;
    int ready_tags [$];
    int pick;
    int unsigned credit_edge;

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      finish_run();
    end

    if (!rst_n) begin
      rst_low_cycles++;
      rst_high_cycles = 0;
      credits = 0;
      first_credit_edge = 0;
      credit_run = 0;
      returns_since_release = 0;
      if (rst_low_cycles >= 6) clk_side_judged = 1'b1;
    end else begin
      rst_low_cycles = 0;
      rst_high_cycles++;
    end

    // no port takes a transfer before every core has left reset
    if (clk_side_judged && rst_n && rst_high_cycles <= 6) begin
      if (disp_ready !== 1'b0) fail("disp_ready high right after reset");
      if (pload_ready !== 1'b0) fail("pload_ready high right after reset");
    end

    // outputs at rest while the reset holds
    if (!rst_n && rst_low_cycles >= 6) begin
      if (disp_ready !== 1'b0) fail("disp_ready high in reset");
      if (pload_ready !== 1'b0) fail("pload_ready high in reset");
      if (texreq_valid !== 1'b0) fail("texreq_valid high in reset");
      if (color_valid !== 1'b0) fail("color_valid high in reset");
      if (texret_credit !== 1'b0) fail("texret_credit high in reset");
    end

    // dispatch source
    if (disp_fire) begin
      void'(disp_queue.pop_front());
      fragments_sent++;
      disp_valid = 1'b0;
    end
    if (!disp_valid && disp_queue.size() > 0 && (chance(disp_valid_pct) || cycle + 1 == disp_edge)) begin
      disp_valid = 1'b1;
      disp_data = disp_queue[0];
    end
    if (disp_valid && disp_queue.size() == 0) disp_valid = 1'b0;
    disp_fire = disp_valid && (disp_ready === 1'b1);
    if (cycle + 1 == disp_edge && !disp_fire) fail("no fragment taken at its placed edge");

    // program load source
    if (pload_fire) begin
      void'(pload_queue.pop_front());
      load_beats_sent++;
      pload_valid = 1'b0;
    end
    if (!pload_valid && pload_queue.size() > 0 && chance(pload_valid_pct)) begin
      pload_valid = 1'b1;
      pload_data = pload_queue[0];
    end
    if (pload_valid && pload_queue.size() == 0) pload_valid = 1'b0;
    pload_fire = pload_valid && (pload_ready === 1'b1);

    // texture requests
    if (clk_side_judged && rst_n) begin
      if (texreq_pending && !texreq_fire) begin
        if (texreq_valid !== 1'b1) fail("texreq_valid dropped before transfer");
        else if (texreq_data !== texreq_last) fail("texreq_data changed before transfer");
      end
    end
    texreq_ready = chance(texreq_ready_pct);
    texreq_fire = rst_n && clk_side_judged && (texreq_valid === 1'b1) && texreq_ready;
    texreq_pending = rst_n && clk_side_judged && (texreq_valid === 1'b1);
    texreq_last = texreq_data;
    if (texreq_fire) begin
      tag = texreq_data[7:0];
      index = texreq_data[79:72];
      if (tex_busy[tag]) begin
        fail($sformatf("texture tag %02h reused while outstanding", tag));
      end else begin
        tex_busy[tag] = 1'b1;
        tex_texel[tag] = texel_of(texreq_data[71:8], index);
        tex_due[tag] = cycle + $urandom_range(tex_latency_max, tex_latency_min);
        if (index[7:6] == 2'b01) tex_due[tag] += tex_long_latency;
        tex_held[tag] = (index[7:6] == 2'b10);
        tex_group[tag] = index[5:0];
        tex_outstanding++;
        if (tex_outstanding > tex_max_outstanding) tex_max_outstanding = tex_outstanding;
        tex_requests++;
        core_requests[tag[7:5]]++;
        if (request_order.exists(texreq_data[71:8])) check_order(request_order[texreq_data[71:8]], "texture request");

        // a sleeping thread holds one request, so a core never has more than its contexts
        tex_core_outstanding[tag[7:5]]++;
        if (tex_core_outstanding[tag[7:5]] > tex_core_max[tag[7:5]]) tex_core_max[tag[7:5]] = tex_core_outstanding[tag[7:5]];
        if (tex_core_outstanding[tag[7:5]] > int'(resident_limit)) begin
          fail($sformatf("core %0d: %0d texture requests outstanding, %0d contexts", tag[7:5], tex_core_outstanding[tag[7:5]],
                         resident_limit));
        end
        tex_last_request_cycle = cycle;
        if (tex_outstanding > CORES * 32) fail("more texture requests outstanding than request slots");
      end
    end

    // credits come back one pulse per freed entry. the texture unit's own reset synchronizer is as slow
    // as allowed, so it counts pulses only from the tenth edge after rst_n rises, and none may come before
    // the twelfth.
    if (rst_n && clk_side_judged && texret_credit === 1'b1) begin
      credit_edge = release_edges + 1;
      if (credit_edge < 12) fail($sformatf("texret_credit sampled high at edge %0d after rst_n rose", credit_edge));
      if (first_credit_edge == 0) first_credit_edge = credit_edge;
      if (credit_edge == first_credit_edge + credit_run) credit_run++;
      if (credit_edge >= 10) credits++;
      if (credits > RETURN_ENTRIES) fail($sformatf("return credits exceed %0d", RETURN_ENTRIES));
    end

    // texture returns, out of order
    if (tex_hold_count > 0 && (tex_outstanding >= tex_hold_count ||
        cycle - tex_last_request_cycle > tex_hold_timeout)) begin
      tex_hold_count = 0;
    end
    texret_valid = 1'b0;
    if (rst_n && tex_hold_count == 0 && credits > 0 && chance(texret_valid_pct)) begin
      ready_tags.delete();
      for (int t = 0; t < 256; t++) begin
        if (tex_busy[t] && tex_due[t] <= cycle && (!tex_held[t] || tex_release || 7'(tex_group[t]) < held_group)) begin
          ready_tags.push_back(t);
        end
      end
      if (ready_tags.size() > 0) begin
        pick = ready_tags[$urandom_range(ready_tags.size() - 1)];
        texret_valid = 1'b1;
        texret_data = {tex_texel[pick], 8'(pick)};
        tex_busy[pick] = 1'b0;
        tex_outstanding--;
        tex_core_outstanding[pick / 32]--;
        tex_returns++;
        returns_since_release++;
        credits--;
      end
    end
    if (!texret_valid) texret_data = {$urandom, $urandom, 8'($urandom)};

    // color sink
    if (clk_side_judged && rst_n) begin
      if (color_pending && !color_fire) begin
        if (color_valid !== 1'b1) fail("color_valid dropped before transfer");
        else if (color_data !== color_last) fail("color_data changed before transfer");
      end
    end
    color_ready = chance(color_ready_pct) || cycle + 1 == color_edge;
    color_fire = clk_side_judged && (color_valid === 1'b1) && color_ready && (rst_n || rst_low_cycles < 6);
    if (cycle + 1 == color_edge && !color_fire) fail("no color taken at its placed edge");
    color_pending = rst_n && clk_side_judged && (color_valid === 1'b1);
    color_last = color_data;
    if (color_fire) check_color(color_data);
  end

  task automatic check_order(input logic [31:0] word, input string what);
    int group;
    group = int'(word[23:8]);
    if (last_rank.exists(group) && int'(word[7:0]) < last_rank[group]) begin
      fail($sformatf("%s of core %0d bank %0d: context %0d after context %0d", what, group / 4, group % 4,
                     word[26:24], last_context[group]));
    end
    last_rank[group] = int'(word[7:0]);
    last_context[group] = int'(word[26:24]);
  endtask

  task automatic check_color(input logic [95:0] color);
    int key;
    key = pixel_key(color);
    if (!expected_colors.exists(key) || expected_colors[key].size() == 0) begin
      fail($sformatf("unexpected color %024h for pixel x=%0d y=%0d", color, color[75:64], color[87:76]));
      return;
    end
    if (color_order.exists(key)) check_order(color_order[key], "color");
    if (color !== expected_colors[key][0]) begin
      fail($sformatf("color x=%0d y=%0d: expected %024h, seen %024h", color[75:64], color[87:76],
                     expected_colors[key][0], color));
    end
    void'(expected_colors[key].pop_front());
    color_cycles[key].push_back(cycle);
    colors_received++;
  endtask

  // apb side
  bit apb_lock = 1'b0;
  bit apb_trace = 1'b0;

  always @(negedge pclk) begin
    if (!presetn) begin
      presetn_low_pclks++;
      if (presetn_low_pclks >= 4) pclk_side_judged = 1'b1;
    end else begin
      presetn_low_pclks = 0;
    end
    if (pclk_side_judged && presetn_low_pclks >= 4) begin
      if (apb_pready !== 1'b0) fail("apb_pready high in reset");
    end
    if (pclk_side_judged && presetn && apb_pready === 1'b1 && !(apb_psel && apb_penable)) begin
      fail("apb_pready high outside an access phase");
    end
    if (apb_trace && !finished) begin
      $display("apb %0t presetn %b psel %b penable %b pwrite %b paddr %03h pwdata %08h pready %b pslverr %b prdata %08h",
               $time, presetn, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_pready, apb_pslverr, apb_prdata);
    end
  end

  // the master leaves its access as soon as presetn is asserted
  int unsigned presetn_falls = 0;

  always @(negedge presetn) begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    presetn_falls++;
  end

  // an access that presetn interrupts returns with aborted set
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted,
                            input bit start_now = 1'b0);
    int waits;
    int unsigned falls;
    while (apb_lock) @(negedge pclk);
    apb_lock = 1'b1;
    aborted = 1'b0;
    error = 1'b0;
    rdata = '0;
    if (!start_now) @(negedge pclk);
    falls = presetn_falls;
    apb_psel = presetn;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk or negedge presetn);
    if (falls == presetn_falls) @(negedge pclk or negedge presetn);
    if (falls == presetn_falls) apb_penable = 1'b1;
    waits = 0;
    forever begin
      if (falls != presetn_falls || !presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        @(negedge pclk);
        break;
      end
      @(negedge pclk or negedge presetn);
      waits++;
      if (waits > 12) begin
        fail($sformatf("apb access to %03h without pready", address));
        break;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
    apb_lock = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    apb_access(1'b1, address, data, rdata, error, aborted);
    if (error) fail($sformatf("apb write %03h: pslverr", address));
    if (aborted) fail($sformatf("apb write %03h: aborted", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_access(1'b0, address, 32'd0, data, error, aborted);
    if (error) fail($sformatf("apb read %03h: pslverr", address));
    if (aborted) fail($sformatf("apb read %03h: aborted", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("apb %03h: expected %08h (mask %08h), read %08h", address, expected, mask, data));
    end
  endtask

  // phase data from the case generator
  logic [31:0]  meta [META_WORDS];
  logic [63:0]  load_beats [MAX_LOAD + 1];
  logic [63:0]  mid_beats [MAX_LOAD + 1];
  logic [127:0] fragments [MAX_FRAGMENTS + 1];
  logic [95:0]  colors [MAX_FRAGMENTS + 1];
  logic [31:0]  status_words [CORES * STATUS_WORDS + 1];
  int unsigned  issue_expected [CORES];
  int unsigned  core_requests_expected [CORES];
  int unsigned  requests_expected = 0;
  int unsigned  resident_limit = 32;

  task automatic read_phase(input int phase);
    string prefix;
    prefix = $sformatf("%s/p%0d_", case_dir, phase);
    for (int i = 0; i < META_WORDS; i++) meta[i] = '0;
    $readmemh({prefix, "meta.hex"}, meta);
    if (meta[META_LOADS] > MAX_LOAD || meta[META_MID_LOADS] > MAX_LOAD || meta[META_FRAGMENTS] > MAX_FRAGMENTS) begin
      fail($sformatf("phase %0d of %s is larger than the bench holds", phase, case_dir));
      finish_run();
    end
    if (meta[META_COUNT] !== TRAILER_NARROW) begin
      fail($sformatf("%smeta.hex missing or short", prefix));
      finish_run();
    end
    load_beats[meta[META_LOADS]] = '0;
    mid_beats[meta[META_MID_LOADS]] = '0;
    fragments[meta[META_FRAGMENTS]] = '0;
    colors[meta[META_FRAGMENTS]] = '0;
    status_words[CORES * STATUS_WORDS] = '0;
    if (meta[META_LOADS] > 0) $readmemh({prefix, "load.hex"}, load_beats);
    if (meta[META_MID_LOADS] > 0) $readmemh({prefix, "mid.hex"}, mid_beats);
    if (meta[META_FRAGMENTS] > 0) begin
      $readmemh({prefix, "disp.hex"}, fragments);
      $readmemh({prefix, "color.hex"}, colors);
    end
    $readmemh({prefix, "status.hex"}, status_words);
    if ((meta[META_LOADS] > 0 && load_beats[meta[META_LOADS]][31:0] !== TRAILER_WIDE) ||
        (meta[META_MID_LOADS] > 0 && mid_beats[meta[META_MID_LOADS]][31:0] !== TRAILER_WIDE) ||
        (meta[META_FRAGMENTS] > 0 && fragments[meta[META_FRAGMENTS]][31:0] !== TRAILER_WIDE) ||
        (meta[META_FRAGMENTS] > 0 && colors[meta[META_FRAGMENTS]][31:0] !== TRAILER_WIDE) ||
        status_words[CORES * STATUS_WORDS] !== TRAILER_NARROW) begin
      fail($sformatf("a file of %s is missing or does not match its meta counts", prefix));
      finish_run();
    end
    for (int n = 0; n < CORES; n++) begin
      issue_expected[n] += status_words[STATUS_WORDS*n + 2];
      core_requests_expected[n] += status_words[STATUS_WORDS*n + 4];
    end
    requests_expected += meta[META_REQUESTS];
    resident_limit = meta[META_RESIDENT];
  endtask

  `include "fsc_bench_tasks.svh"

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_loads_done();
    while (pload_queue.size() > 0) @(negedge clk);
    wait_cycles(64);
  endtask

  task automatic queue_loads(input bit mid, input int count);
    for (int i = 0; i < count; i++) pload_queue.push_back(mid ? mid_beats[i] : load_beats[i]);
  endtask

  task automatic queue_fragments(input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      expected_colors[pixel_key(colors[i])].push_back(colors[i]);
      colors_expected++;
      if (colors[i][87:64] !== fragments[i][119:96]) fail($sformatf("case file: color %0d pixel mismatch", i));
    end
    for (int i = first; i < first + count; i++) disp_queue.push_back(fragments[i]);
  endtask

  task automatic wait_colors(input int unsigned limit);
    int unsigned start;
    start = cycle;
    while (colors_received < colors_expected) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d of %0d colors after %0d cycles", colors_received, colors_expected, limit));
        finish_run();
      end
    end
  endtask

  task automatic configure(input logic [31:0] window, input logic [31:0] steer);
    apb_write(ADDR_WINDOW, window);
    apb_write(ADDR_STEER, steer);
    apb_expect(ADDR_WINDOW, window, 32'hF);
    apb_expect(ADDR_STEER, steer, 32'hFF_FFFF);
    apb_expect(ADDR_CLUSTER, 32'd0, 32'h2);
  endtask

  task automatic wait_idle();
    logic [31:0] data;
    for (int i = 0; i < 20; i++) begin
      apb_read(ADDR_CLUSTER, data);
      if (data[0] == 1'b0) return;
    end
    fail("cluster busy long after the last color");
  endtask

  // status words against the phase's expected values, then sticky bits cleared
  task automatic check_status();
    logic [31:0] data;
    for (int n = 0; n < CORES; n++) begin
      apb_read(ADDR_STATUS + 12'(4*n), data);
      if ((data & status_words[STATUS_WORDS*n + 1]) !== (status_words[STATUS_WORDS*n] & status_words[STATUS_WORDS*n + 1])) begin
        fail($sformatf("STATUS%0d: expected %04h (mask %04h), read %08h", n, status_words[STATUS_WORDS*n],
                       status_words[STATUS_WORDS*n + 1], data));
      end
      if (data[31:16] !== 16'd0) fail($sformatf("STATUS%0d: upper bits %04h", n, data[31:16]));
      if (data[2:0] != 3'd0) begin
        apb_write(ADDR_STATUS + 12'(4*n), 32'h0000_FFFF);
        apb_expect(ADDR_STATUS + 12'(4*n), 32'd0, 32'h7);
      end
    end
  endtask

  task automatic check_credits_and_requests();
    if (tex_outstanding != 0) fail($sformatf("%0d texture requests never returned", tex_outstanding));
    if (tex_requests != requests_expected) begin
      fail($sformatf("texture requests: expected %0d, seen %0d", requests_expected, tex_requests));
    end
    if (credits != RETURN_ENTRIES) fail($sformatf("return credits at rest: %0d", credits));
    for (int n = 0; n < CORES; n++) begin
      if (core_requests[n] != core_requests_expected[n]) begin
        fail($sformatf("texture requests tagged core %0d: expected %0d, seen %0d", n, core_requests_expected[n],
                       core_requests[n]));
      end
    end
  endtask

  // snapshot and issue counts since the last reset
  int unsigned snap_cycles = 0;
  int unsigned snap_issue [CORES];
  int unsigned snap_bench_cycle = 0;
  int unsigned snap_fragments_left = 0;
  realtime snap_time = 0;

  task automatic take_snapshot();
    logic [31:0] data;
    apb_write(ADDR_SNAPSHOT, 32'd1);
    snap_bench_cycle = cycle;
    snap_time = $realtime;
    snap_fragments_left = disp_queue.size();
    apb_read(ADDR_SNAP_CYCLES, data);
    snap_cycles = data;
    for (int n = 0; n < CORES; n++) begin
      apb_read(ADDR_SNAP_ISSUE + 12'(4*n), data);
      snap_issue[n] = data;
    end
  endtask

  task automatic check_issue_counts();
    take_snapshot();
    for (int n = 0; n < CORES; n++) begin
      if (snap_issue[n] != issue_expected[n]) begin
        fail($sformatf("SNAP_ISSUE%0d: expected %0d instructions, read %0d", n, issue_expected[n], snap_issue[n]));
      end
    end
  endtask

  // live status while traffic runs
  bit poll_enable = 1'b0;
  bit poll_running = 1'b0;
  logic [15:0] sticky_allowed [CORES];

  task automatic poll_status();
    logic [31:0] data;
    int n;
    poll_running = 1'b1;
    n = 0;
    while (poll_enable) begin
      apb_read(ADDR_STATUS + 12'(4*n), data);
      if (32'(data[8:3]) > resident_limit) fail($sformatf("STATUS%0d: %0d resident, limit %0d", n, data[8:3], resident_limit));
      if (data[14:9] > 32) fail($sformatf("STATUS%0d: %0d texture requests pending", n, data[14:9]));
      if ((data[2:0] & ~sticky_allowed[n][2:0]) != 3'd0) fail($sformatf("STATUS%0d: sticky bits %03b", n, data[2:0]));
      if (data[15] !== 1'b0) fail($sformatf("STATUS%0d: fp16_overflow set in A0", n));
      n = (n + 1) % CORES;
    end
    poll_running = 1'b0;
  endtask

  task automatic start_poll();
    for (int n = 0; n < CORES; n++) begin
      sticky_allowed[n] = 16'h0007;
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        if (status_words[STATUS_WORDS*n + 1][bit_index] && !status_words[STATUS_WORDS*n][bit_index]) sticky_allowed[n][bit_index] = 1'b0;
      end
    end
    poll_enable = 1'b1;
    fork
      poll_status();
    join_none
  endtask

  task automatic stop_poll();
    poll_enable = 1'b0;
    while (poll_running) @(negedge pclk);
  endtask

  // resets
  task automatic clear_expectations();
    flush_traffic();
    for (int n = 0; n < CORES; n++) begin
      issue_expected[n] = 0;
      core_requests_expected[n] = 0;
      core_requests[n] = 0;
    end
    requests_expected = 0;
    tex_requests = 0;
    tex_returns = 0;
  endtask

  task automatic reset_both(input int clk_cycles);
    rst_n = 1'b0;
    presetn = 1'b0;
    clear_expectations();
    wait_cycles(clk_cycles);
    repeat (5) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    check_reset_credits();
  endtask

  // sixteen initial pulses, one a cycle from the twelfth or thirteenth edge, all counted by the slow texture unit
  task automatic check_reset_credits();
    while (!rst_n || release_edges < 40) @(negedge clk);
    if (first_credit_edge != 12 && first_credit_edge != 13) begin
      fail($sformatf("first return credit sampled at edge %0d after rst_n rose", first_credit_edge));
    end
    $display("cycle %0d: %0d return credits in a run of %0d pulses from edge %0d, %0d returns since rst_n rose",
             cycle, credits, credit_run, first_credit_edge, returns_since_release);
    if (returns_since_release == 0 && (credits != RETURN_ENTRIES || credit_run != RETURN_ENTRIES)) begin
      fail($sformatf("%0d return credits counted, %0d pulses in a row, 40 cycles after reset", credits, credit_run));
    end
  endtask

  // one whole phase: configuration, loads, fragments, final checks
  int release_gap = 120;
  logic [6:0] held_group = '0;

  function automatic bit held_outstanding(input int group);
    for (int t = 0; t < 256; t++) begin
      if (tex_busy[t] && tex_held[t] && int'(tex_group[t]) == group) return 1'b1;
    end
    return 1'b0;
  endfunction

  // held textures return group by group once the quick threads have all emitted
  int unsigned release_serial = 0;

  task automatic release_held(input int unsigned colors, input int unsigned serial);
    while (colors_received < colors) @(negedge clk);
    for (int group = 0; group < 64 && colors_received < colors_expected; group++) begin
      wait_cycles(release_gap);
      if (serial != release_serial) return;
      held_group = 7'(group + 1);
      while (held_outstanding(group)) @(negedge clk);
    end
    if (serial != release_serial) return;
    tex_release = 1'b1;
    held_group = 7'd64;
  endtask

  task automatic run_phase(input int phase, input int unsigned limit, input bit poll = 1'b1);
    int split;
    read_phase(phase);
    if (meta[META_WINDOW] != 32'hFFFF_FFFF) configure(meta[META_WINDOW], meta[META_STEER]);
    queue_loads(1'b0, meta[META_LOADS]);
    wait_loads_done();
    tex_hold_count = meta[META_HOLD];
    tex_last_request_cycle = cycle;
    tex_max_outstanding = 0;
    for (int n = 0; n < CORES; n++) tex_core_max[n] = 0;
    if (meta[META_RELEASE] > 0) begin
      tex_release = 1'b0;
      held_group = '0;
      release_serial++;
      fork
        release_held(colors_received + meta[META_RELEASE], release_serial);
      join_none
    end
    if (poll) start_poll();
    split = meta[META_SPLIT];
    queue_fragments(0, split);
    if (meta[META_MID_LOADS] > 0) begin
      wait_cycles(200);
      queue_loads(1'b1, meta[META_MID_LOADS]);
      wait_loads_done();
    end
    if (split < meta[META_FRAGMENTS]) queue_fragments(split, meta[META_FRAGMENTS] - split);
    wait_colors(limit);
    if (poll) stop_poll();
    wait_idle();
    check_status();
    check_credits_and_requests();
    if (tex_max_outstanding < meta[META_HOLD]) begin
      fail($sformatf("phase %0d: only %0d requests outstanding at once, %0d wanted", phase, tex_max_outstanding,
                     meta[META_HOLD]));
    end

    // a phase that holds a request of every context sees every context of every core resident at once
    if (meta[META_HOLD] >= CORES * resident_limit) begin
      for (int n = 0; n < CORES; n++) begin
        if (tex_core_max[n] != int'(resident_limit)) begin
          fail($sformatf("phase %0d: core %0d held %0d requests at once, %0d contexts", phase, n, tex_core_max[n],
                         resident_limit));
        end
      end
    end
  endtask

  // tests
  task automatic test_standard(input int phases, input int unsigned limit);
    for (int phase = 0; phase < phases; phase++) run_phase(phase, limit);
    check_issue_counts();
  endtask

  task automatic test_workload();
    int unsigned window_cycles;
    int unsigned bench_first;
    int unsigned cycles_first;
    int unsigned issue_first [CORES];
    int unsigned issued;
    int unsigned tolerance;
    real permille;
    tex_latency_min = 8;
    tex_latency_max = 24;
    texreq_ready_pct = 90;
    color_ready_pct = 90;
    read_phase(0);
    queue_loads(1'b0, meta[META_LOADS]);
    wait_loads_done();
    $display("programs loaded at cycle %0d", cycle);
    queue_fragments(0, meta[META_FRAGMENTS]);

    // steady window once every core holds a full set of threads
    while (fragments_sent < 300) @(negedge clk);
    $display("%0d fragments sent at cycle %0d", fragments_sent, cycle);
    take_snapshot();
    $display("FIGURE window_start_ns %0d", int'(snap_time));
    bench_first = snap_bench_cycle;
    cycles_first = snap_cycles;
    issue_first = snap_issue;
    wait_cycles(200);
    take_snapshot();
    $display("FIGURE window_end_ns %0d", int'(snap_time));
    if (snap_fragments_left == 0) fail("dispatch ran dry inside the steady window");
    window_cycles = snap_cycles - cycles_first;
    issued = 0;
    for (int n = 0; n < CORES; n++) begin
      issued += snap_issue[n] - issue_first[n];
      $display("core %0d issued %0d in %0d cycles", n, snap_issue[n] - issue_first[n], window_cycles);
    end
    permille = 1000.0 * real'(issued) / (real'(CORES) * real'(window_cycles));
    $display("FIGURE issue_permille %0d", int'(permille));

    // both snapshots travel the same path, so the pins see the same spacing
    tolerance = int'(30.0 / clk_period_ns) + 8;
    if (window_cycles + tolerance < snap_bench_cycle - bench_first || window_cycles > snap_bench_cycle - bench_first + tolerance) begin
      fail($sformatf("SNAP_CYCLES advanced %0d over %0d cycles at the pins", window_cycles, snap_bench_cycle - bench_first));
    end
    if (permille < 900.0) fail($sformatf("issue rate %0.1f per mille, below the sustained target", permille));

    start_poll();
    wait_colors(6000);
    stop_poll();
    wait_idle();
    check_status();
    check_credits_and_requests();
    check_issue_counts();
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_texture();
    tex_latency_min = 1;
    tex_latency_max = 120;
    texret_valid_pct = 70;
    run_phase(0, 8000);
    $display("texture: %0d requests, at most %0d outstanding", tex_requests, tex_max_outstanding);
    run_phase(1, 8000);
    run_phase(2, 8000);
    check_issue_counts();
  endtask

  task automatic test_backpressure();
    disp_valid_pct = 40;
    pload_valid_pct = 50;
    texreq_ready_pct = 25;
    color_ready_pct = 20;
    texret_valid_pct = 40;
    tex_latency_min = 1;
    tex_latency_max = 60;
    run_phase(0, 12000);
    check_issue_counts();
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] data2;
    bit error;
    bit aborted;
    int unsigned first_cycle;
    int unsigned span;
    int unsigned tolerance;
    logic [11:0] undefined [8] = '{12'h018, 12'h01C, 12'h060, 12'h07C, 12'h100, 12'h3F0, 12'h800, 12'hFFC};

    // reset values
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_ID | 12'h3, ID_VALUE);
    apb_expect(ADDR_WINDOW, 32'd4);
    apb_expect(ADDR_STEER, 32'h00FA_C688);
    apb_expect(ADDR_CLUSTER, 32'd0);
    apb_expect(ADDR_SNAP_CYCLES, 32'd0);
    for (int n = 0; n < CORES; n++) begin
      apb_expect(ADDR_STATUS + 12'(4*n), 32'd0);
      apb_expect(ADDR_SNAP_ISSUE + 12'(4*n), 32'd0);
    end

    // read-write fields
    apb_write(ADDR_WINDOW, 32'hFFFF_FFF5);
    apb_expect(ADDR_WINDOW, 32'd5);
    apb_write(ADDR_WINDOW, 32'd0);
    apb_expect(ADDR_WINDOW, 32'd0);
    apb_write(ADDR_STEER, 32'hFF12_3456);
    apb_expect(ADDR_STEER, 32'h0012_3456);
    apb_write(ADDR_STEER, 32'h0000_0000);
    apb_expect(ADDR_STEER, 32'h0000_0000);

    // read-only registers ignore writes
    apb_write(ADDR_ID, 32'h1234_5678);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_write(ADDR_SNAP_CYCLES, 32'hFFFF_FFFF);
    apb_expect(ADDR_SNAP_CYCLES, 32'd0);
    apb_write(ADDR_SNAP_ISSUE + 12'd4, 32'hFFFF_FFFF);
    apb_expect(ADDR_SNAP_ISSUE + 12'd4, 32'd0);
    apb_write(ADDR_CLUSTER, 32'hFFFF_FFFF);
    apb_expect(ADDR_CLUSTER, 32'd0);

    // undefined addresses read zero and take no writes, without error
    foreach (undefined[i]) begin
      apb_write(undefined[i], 32'hFFFF_FFFF);
      apb_expect(undefined[i], 32'd0);
    end
    apb_expect(ADDR_WINDOW, 32'd0);
    apb_expect(ADDR_STEER, 32'd0);

    // snapshot of the free-running cycle counter
    apb_write(ADDR_SNAPSHOT, 32'd0);
    first_cycle = cycle;
    apb_read(ADDR_SNAP_CYCLES, data);
    wait_cycles(100);
    apb_write(ADDR_SNAPSHOT, 32'd0);
    span = cycle - first_cycle;
    apb_read(ADDR_SNAP_CYCLES, data2);
    tolerance = int'(30.0 / clk_period_ns) + 8;
    if (data == 0 || data2 - data + tolerance < span || data2 - data > span + tolerance) begin
      fail($sformatf("SNAP_CYCLES %0d then %0d, %0d cycles apart at the pins", data, data2, span));
    end

    // phase 0: held threads keep the cluster busy, so configuration writes are dropped
    tex_release = 1'b0;
    read_phase(0);
    configure(meta[META_WINDOW], meta[META_STEER]);
    queue_loads(1'b0, meta[META_LOADS]);
    wait_loads_done();
    queue_fragments(0, meta[META_FRAGMENTS]);
    while (tex_outstanding < meta[META_HOLD]) @(negedge clk);
    wait_cycles(40);
    apb_expect(ADDR_CLUSTER, 32'd1);
    for (int n = 0; n < CORES; n++) begin
      apb_expect(ADDR_STATUS + 12'(4*n), 32'(status_words[STATUS_WORDS*n + 3][15:0] & 16'h7FF8), 32'hFFFF_FFF8);
    end
    apb_write(ADDR_WINDOW, 32'd3);
    apb_expect(ADDR_CLUSTER, 32'd3);
    apb_expect(ADDR_WINDOW, meta[META_WINDOW], 32'hF);
    apb_write(ADDR_CLUSTER, 32'd2);
    apb_expect(ADDR_CLUSTER, 32'd1);
    apb_write(ADDR_STEER, 32'd0);
    apb_expect(ADDR_CLUSTER, 32'd3);
    apb_expect(ADDR_STEER, meta[META_STEER], 32'hFF_FFFF);
    apb_write(ADDR_CLUSTER, 32'd1);
    apb_expect(ADDR_CLUSTER, 32'd3);
    apb_write(ADDR_CLUSTER, 32'd2);
    apb_expect(ADDR_CLUSTER, 32'd1);

    // live status bits ignore clears
    apb_write(ADDR_STATUS, 32'hFFFF_FFF8);
    apb_expect(ADDR_STATUS, 32'(status_words[3][15:0] & 16'h7FF8), 32'hFFFF_FFF8);
    tex_release = 1'b1;
    wait_colors(6000);
    wait_idle();

    // sticky status bits, cleared one at a time where two are set
    for (int n = 0; n < CORES; n++) begin
      apb_expect(ADDR_STATUS + 12'(4*n), status_words[STATUS_WORDS*n], status_words[STATUS_WORDS*n + 1]);
      if (status_words[STATUS_WORDS*n][0] && status_words[STATUS_WORDS*n][1]) begin
        apb_write(ADDR_STATUS + 12'(4*n), 32'h1);
        apb_expect(ADDR_STATUS + 12'(4*n), 32'h2, 32'hFFFF_FFFF);
        apb_write(ADDR_STATUS + 12'(4*n), 32'h2);
      end else if (status_words[STATUS_WORDS*n][2:0] != 3'd0) begin
        apb_write(ADDR_STATUS + 12'(4*n), 32'hFFFF_FFFF);
      end
    end
    for (int n = 0; n < CORES; n++) apb_expect(ADDR_STATUS + 12'(4*n), 32'd0);
    check_credits_and_requests();
    apb_write(ADDR_WINDOW, 32'd4);
    apb_expect(ADDR_WINDOW, 32'd4);
    apb_expect(ADDR_CLUSTER, 32'd0);
    check_issue_counts();

    // an access while rst_n holds gives an error, reads zero and has no effect
    rst_n = 1'b0;
    wait_cycles(20);
    apb_access(1'b0, ADDR_ID, 32'd0, data, error, aborted);
    if (!error || data !== 32'd0) fail($sformatf("read in reset: pslverr %0b data %08h", error, data));
    apb_access(1'b1, ADDR_WINDOW, 32'd7, data, error, aborted);
    if (!error) fail("write in reset without pslverr");
    @(negedge clk);
    rst_n = 1'b1;
    clear_expectations();
    wait_cycles(40);
    apb_expect(ADDR_WINDOW, 32'd4);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_SNAP_CYCLES, 32'd0);
    apb_expect(ADDR_SNAP_ISSUE, 32'd0);
  endtask

  // rst_n alone in mid-traffic, then every port in the first cycle after it ends
  task automatic test_reset_core();
    logic [31:0] data;
    logic [31:0] window;
    bit error;
    bit aborted;
    int failures_with_effect;

    tex_latency_min = 4;
    tex_latency_max = 80;
    read_phase(0);
    queue_loads(1'b0, meta[META_LOADS]);
    wait_loads_done();
    queue_fragments(0, meta[META_FRAGMENTS]);
    while (colors_received < 40) @(negedge clk);
    wait_cycles($urandom_range(40, 10));
    if (disp_queue.size() == 0) fail("dispatch finished before the reset");
    if (colors_received == 0 || tex_outstanding == 0) begin
      fail($sformatf("reset did not meet traffic: %0d colors, %0d requests outstanding", colors_received, tex_outstanding));
    end

    // colors seen so far must be a prefix of each pixel's sequence, and the reset finds returns in flight
    while (credits == RETURN_ENTRIES) @(negedge clk);
    rst_n = 1'b0;
    disp_queue.delete();
    pload_queue.delete();
    wait_cycles(12);
    apb_access(1'b0, ADDR_STATUS, 32'd0, data, error, aborted);
    if (!error || data !== 32'd0) fail($sformatf("read in reset: pslverr %0b data %08h", error, data));

    // next phase waits at the pins before the reset ends
    clear_expectations();
    read_phase(1);
    queue_loads(1'b0, meta[META_LOADS]);
    queue_fragments(0, 1);
    @(negedge clk);
    rst_n = 1'b1;
    apb_access(1'b0, ADDR_ID, 32'd0, data, error, aborted, 1'b1);
    if (error ? (data !== 32'd0) : (data !== ID_VALUE)) begin
      fail($sformatf("read in the first cycle after reset: pslverr %0b data %08h", error, data));
    end
    check_reset_credits();
    wait_loads_done();
    queue_fragments(1, meta[META_FRAGMENTS] - 1);
    wait_colors(8000);
    wait_idle();
    check_status();
    check_credits_and_requests();
    check_issue_counts();

    // short rst_n pulses across writes: an access never both fails and takes effect
    failures_with_effect = 0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      window = 32'(attempt + 5);
      fork
        begin
          apb_access(1'b1, ADDR_WINDOW, window, data, error, aborted);
        end
        begin
          wait_cycles(attempt * 7 + $urandom_range(6));
          rst_n = 1'b0;
          wait_cycles(8);
          rst_n = 1'b1;
        end
      join
      wait_cycles(30);
      check_reset_credits();
      apb_read(ADDR_WINDOW, data);
      if (error && data[3:0] != 4'd4) fail($sformatf("write with pslverr took effect: WINDOW %0d", data[3:0]));
      if (!error && data[3:0] != 4'd4 && data[3:0] != window[3:0]) fail($sformatf("WINDOW reads %0d", data[3:0]));
      apb_write(ADDR_WINDOW, 32'd4);
    end
    test_retention(2);
    test_priority(4);
  endtask

  localparam int SEND_HOLD_CYCLES = 1000;

  // texreq_ready rises once every fragment is in and the chains have run
  task automatic finish_held_phase();
    while (disp_queue.size() > 0) @(negedge clk);
    wait_cycles(SEND_HOLD_CYCLES);
    texreq_ready_pct = 100;
    wait_colors(8000);
    wait_idle();
    check_status();
    check_credits_and_requests();
    check_issue_counts();
    color_order.delete();
    request_order.delete();
  endtask

  // rst_n during a fill of r2. r2 of every filled context and the programs loaded before the reset
  // must survive it, and both round robins start from context 0 after it. texreq_ready is held low
  // until every thread waits, so the first send of a bank chooses among all its threads.
  task automatic test_retention(input int phase);
    int unsigned colors_before;
    read_phase(phase);
    queue_loads(1'b0, meta[META_LOADS]);
    wait_loads_done();
    tex_hold_count = meta[META_HOLD];
    tex_last_request_cycle = cycle;
    tex_max_outstanding = 0;
    colors_before = colors_received;
    queue_fragments(0, meta[META_FRAGMENTS]);
    while (tex_hold_count > 0) @(negedge clk);
    if (tex_max_outstanding < meta[META_HOLD]) begin
      fail($sformatf("fill: only %0d requests outstanding at once, %0d wanted", tex_max_outstanding, meta[META_HOLD]));
    end
    while (tex_outstanding > 0) @(negedge clk);
    wait_cycles(30);
    if (colors_received != colors_before) fail("a fill thread ended before the reset");
    rst_n = 1'b0;
    clear_expectations();
    texreq_ready_pct = 0;
    wait_cycles(12);
    read_phase(phase + 1);
    read_order(phase + 1);
    queue_fragments(0, meta[META_FRAGMENTS]);
    @(negedge clk);
    rst_n = 1'b1;
    check_reset_credits();
    finish_held_phase();
  endtask

  // round robins that a fixed priority of the lowest context would break, with texreq_ready low while
  // the fragments arrive and their chains run
  task automatic test_priority(input int phase);
    read_phase(phase);
    read_order(phase);
    queue_loads(1'b0, meta[META_LOADS]);
    wait_loads_done();
    texreq_ready_pct = 0;
    queue_fragments(0, meta[META_FRAGMENTS]);
    finish_held_phase();
  endtask

  // presetn alone in mid-traffic, then an access in the first pclk cycle after it ends
  task automatic test_reset_apb();
    logic [31:0] data;
    bit error;
    bit aborted;
    tex_latency_min = 4;
    tex_latency_max = 60;
    read_phase(0);
    queue_loads(1'b0, meta[META_LOADS]);
    wait_loads_done();
    queue_fragments(0, meta[META_FRAGMENTS]);
    while (fragments_sent < 100) @(negedge clk);

    // the last two pulses fall between pclk edges, so only the master sees them
    for (int attempt = 0; attempt < 8; attempt++) begin
      fork
        begin
          apb_access(1'b0, (attempt % 2 == 1) ? ADDR_STEER : ADDR_SNAP_CYCLES, 32'd0, data, error, aborted);
        end
        begin
          @(negedge pclk);
          if (attempt < 6) begin
            repeat (attempt) @(negedge pclk);
            #(1.7 * attempt);
            presetn = 1'b0;
            repeat (2 + attempt % 3) @(negedge pclk);
          end else begin
            repeat (attempt - 4) @(negedge pclk);
            #1.0;
            presetn = 1'b0;
            #3.0;
          end
          presetn = 1'b1;
        end
      join
      if (!aborted && !error && (attempt % 2 == 1) && data !== 32'h00FA_C688) begin
        fail($sformatf("STEER read across presetn: %08h", data));
      end
      apb_access(1'b0, ADDR_ID, 32'd0, data, error, aborted, 1'b1);
      if (error || aborted || data !== ID_VALUE) begin
        fail($sformatf("attempt %0d: read of ID in the first pclk cycle after presetn: pslverr %0b aborted %0b data %08h",
                       attempt, error, aborted, data));
      end
      apb_expect(ADDR_STEER, 32'h00FA_C688);
    end

    wait_colors(8000);
    wait_idle();
    check_status();
    check_credits_and_requests();
    check_issue_counts();
  endtask

  task automatic test_pload();
    tex_latency_min = 4;
    tex_latency_max = 30;
    run_phase(0, 10000);
    check_issue_counts();
  endtask

  task automatic test_steer();
    run_phase(0, 8000);
    check_issue_counts();
    run_phase(1, 8000);
    check_issue_counts();
  endtask

  task automatic test_window();
    for (int phase = 0; phase < 4; phase++) run_phase(phase, 8000);
    check_issue_counts();
  endtask

  // a write to WINDOW or STEER while busy is dropped and flagged
  task automatic expect_dropped(input logic [31:0] window, input logic [31:0] steer, input logic [31:0] window_now,
                                input logic [31:0] steer_now);
    apb_expect(ADDR_CLUSTER, 32'd1, 32'h3);
    apb_write(ADDR_STEER, steer);
    apb_expect(ADDR_CLUSTER, 32'd3, 32'h3);
    apb_expect(ADDR_STEER, steer_now, 32'hFF_FFFF);
    apb_write(ADDR_CLUSTER, 32'd2);
    apb_expect(ADDR_CLUSTER, 32'd1, 32'h3);
    apb_write(ADDR_WINDOW, window);
    apb_expect(ADDR_CLUSTER, 32'd3, 32'h3);
    apb_expect(ADDR_WINDOW, window_now, 32'hF);
    apb_write(ADDR_CLUSTER, 32'd2);
    apb_expect(ADDR_CLUSTER, 32'd1, 32'h3);
  endtask

  // busy covers a fragment from the disp pins until its color is taken at the color pins
  task automatic test_steer_busy();
    logic [31:0] data;
    logic [31:0] window;
    logic [31:0] steer;
    logic [31:0] next_window;
    logic [31:0] next_steer;
    int core;
    int key;
    int unsigned b_cycle;

    read_phase(1);
    next_window = 32'd0;
    next_steer = meta[META_STEER];
    clear_expectations();
    read_phase(0);
    window = meta[META_WINDOW];
    steer = meta[META_STEER];
    configure(window, steer);
    queue_loads(1'b0, meta[META_LOADS]);
    wait_loads_done();
    core = int'(steer >> (3 * {fragments[0][108], fragments[0][97:96]})) & 7;
    key = pixel_key(colors[0]);
    if (next_steer[3 * {fragments[0][108], fragments[0][97:96]} +: 3] == 3'(core)) fail("case file: the pixel stays on its core");

    // fragment A sleeps on a withheld texture, and dispatch is otherwise idle
    tex_release = 1'b0;
    queue_fragments(0, 1);
    while (tex_outstanding == 0) @(negedge clk);
    wait_cycles(40);
    apb_expect(ADDR_STATUS + 12'(4 * core), (32'd1 << 9) | (32'd1 << 3), 32'h7FF8);
    expect_dropped(next_window, next_steer, window, steer);

    // A's thread ends while its color waits behind the colors of six other cores
    color_ready_pct = 0;
    queue_fragments(1, meta[META_FRAGMENTS] - 1);
    tex_release = 1'b1;
    for (int n = 0; n < CORES; n++) begin
      for (int attempt = 0; attempt < 20; attempt++) begin
        apb_read(ADDR_STATUS + 12'(4 * n), data);
        if (data[14:3] == 12'd0) break;
      end
      if (data[14:3] != 12'd0) fail($sformatf("STATUS%0d: threads still resident with color_ready low: %08h", n, data));
    end
    if (disp_queue.size() != 0 || tex_outstanding != 0 || colors_received != 0) begin
      fail($sformatf("%0d fragments, %0d requests left and %0d colors taken with every thread ended", disp_queue.size(),
                     tex_outstanding, colors_received));
    end
    wait_cycles(40);
    if (color_valid !== 1'b1) fail("no color waits at the color pins");
    expect_dropped(next_window, next_steer, window, steer);

    // once the colors have left and busy has fallen, the pixel moves to another core
    color_ready_pct = 100;
    wait_colors(4000);
    wait_idle();
    check_status();
    read_phase(1);
    configure(meta[META_WINDOW], next_steer);
    b_cycle = cycle;
    queue_fragments(0, 1);
    wait_colors(4000);
    wait_idle();
    if (color_cycles[key].size() != 2 || color_cycles[key][0] >= b_cycle || color_cycles[key][1] <= b_cycle) begin
      fail($sformatf("colors of the moved pixel taken at cycles %p, its second fragment queued at %0d", color_cycles[key],
                     b_cycle));
    end
    check_status();
    check_credits_and_requests();
    check_issue_counts();
    busy_edges();
  endtask

  // A CLUSTER read samples busy at one clk edge, which the pins show only through the transfers
  // around it; the bench reaches nothing inside the cluster, so that it runs on the netlists too.
  // pclk is ten clk periods, so a read started at a falling pclk edge always samples the same number
  // of edges later. That number is found from the rise of busy, which a read sees once the fragment
  // was taken at an earlier edge, and the fall is then judged against it.
  localparam int BUSY_TAIL = 8;
  logic [31:0] probe_window = '0;

  task automatic busy_probe(input bit at_color, input int offset, input bit write, output bit busy);
    logic [31:0] data;
    bit error;
    bit aborted;
    @(negedge pclk);
    if (at_color) color_edge = cycle + offset;
    else disp_edge = cycle + offset;
    apb_access(write, write ? ADDR_WINDOW : ADDR_CLUSTER, probe_window, data, error, aborted, 1'b1);
    if (error || aborted) fail($sformatf("busy probe: pslverr %0b aborted %0b", error, aborted));
    busy = data[0];
  endtask

  // one fragment of the moved pixel, taken at an edge placed against a read that starts with it
  task automatic busy_rise(input int offset, output bit busy);
    read_phase(1);
    disp_valid_pct = 0;
    queue_fragments(0, 1);
    busy_probe(1'b0, offset, 1'b0, busy);
    wait_colors(4000);
    wait_idle();
    disp_edge = 0;
    disp_valid_pct = 100;
  endtask

  // one fragment whose color waits at the pins until an edge placed against an access that starts with it
  task automatic busy_fall(input int offset, input bit write, output bit busy);
    read_phase(1);
    color_ready_pct = 0;
    queue_fragments(0, 1);
    while (color_valid !== 1'b1) @(negedge clk);
    wait_cycles(20);
    if (colors_received == colors_expected) fail("busy probe: color taken before its placed edge");
    busy_probe(1'b1, offset, write, busy);
    wait_colors(4000);
    wait_idle();
    color_edge = 0;
    color_ready_pct = 100;
  endtask

  task automatic busy_edges();
    int seen;
    int unseen;
    int middle;
    int access;
    bit busy;
    logic [31:0] window;

    // the access edge from the rise, where two edges into the read is the earliest placed transfer
    seen = 2;
    unseen = 200;
    busy_rise(seen, busy);
    if (!busy) fail("busy not seen after a fragment taken two edges into the read");
    busy_rise(unseen, busy);
    if (busy) fail($sformatf("busy seen before a fragment taken %0d edges into the read", unseen));
    while (unseen - seen > 1) begin
      middle = (seen + unseen) / 2;
      busy_rise(middle, busy);
      if (busy) seen = middle;
      else unseen = middle;
    end
    access = unseen;
    $display("busy: a CLUSTER read samples %0d clk edges after its start", access);

    // the read sampling BUSY_TAIL edges after the color's transfer still sees busy, the one a cycle later not
    busy_fall(access - BUSY_TAIL, 1'b0, busy);
    if (!busy) fail($sformatf("busy already low %0d edges after the last color, falling after %0d expected", BUSY_TAIL, BUSY_TAIL));
    busy_fall(access - BUSY_TAIL - 1, 1'b0, busy);
    if (busy) fail($sformatf("busy still high %0d edges after the last color, falling after %0d expected", BUSY_TAIL + 1, BUSY_TAIL));

    // a WINDOW write at the same edges is dropped, then taken
    apb_read(ADDR_WINDOW, window);
    probe_window = {28'd0, window[3:0] ^ 4'd1};
    busy_fall(access - BUSY_TAIL, 1'b1, busy);
    apb_expect(ADDR_CLUSTER, 32'd2, 32'h7);
    apb_expect(ADDR_WINDOW, window, 32'hF);
    apb_write(ADDR_CLUSTER, 32'd2);
    busy_fall(access - BUSY_TAIL - 1, 1'b1, busy);
    apb_expect(ADDR_CLUSTER, 32'd0, 32'h7);
    apb_expect(ADDR_WINDOW, probe_window, 32'hF);
    apb_write(ADDR_WINDOW, window);

    check_status();
    check_credits_and_requests();
    check_issue_counts();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    case_dir = {"tests/cases/top/", test_name};
    watchdog_cycles = 20000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    apb_trace = $test$plusargs("apb_trace");
    credits = 0;
    flush_traffic();

    reset_both(16);

    case (test_name)
      "workload":     test_workload();
      "texture":      test_texture();
      "backpressure": test_backpressure();
      "pload":        test_pload();
      "reset_core":   test_reset_core();
      "reset_apb":    test_reset_apb();
      "apb":          test_apb();
      "pairing":      test_standard(1, 8000);
      "window":       test_window();
      "steer":        test_steer();
      "arith":        test_standard(1, 8000);
      "steer_busy":   test_steer_busy();
      default:        fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
