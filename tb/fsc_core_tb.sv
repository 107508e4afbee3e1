`timescale 1ns/1ps

module fsc_core_tb;

  localparam int MAX_LOAD = 2048;
  localparam int MAX_FRAGMENTS = 1024;
  localparam int META_WORDS = 16;
  localparam int META_COUNT = 10;
  localparam logic [31:0] TRAILER_NARROW = 32'h1555_5555;
  localparam logic [31:0] TRAILER_WIDE = 32'h5555_5555;
  localparam int ERROR_LIMIT = 20;
  localparam int LINK_ENTRIES = 2;

  localparam int META_LOADS = 0;
  localparam int META_FRAGMENTS = 1;
  localparam int META_WINDOW = 2;
  localparam int META_REQUESTS = 4;
  localparam int META_RESIDENT = 5;
  localparam int META_MID_LOADS = 6;
  localparam int META_SPLIT = 7;
  localparam int META_HOLD = 8;
  localparam int META_RELEASE = 9;

  real clk_period_ns;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // dut ports
  logic         disp_valid;
  logic         disp_ready;
  logic [127:0] disp_data = '0;
  logic         texreq_valid;
  logic         texreq_ready;
  logic [76:0]  texreq_data;
  logic         texret_valid;
  logic         texret_ready;
  logic [71:0]  texret_data;
  logic         color_valid;
  logic         color_ready;
  logic [95:0]  color_data;
  logic         pload_valid;
  logic         pload_ready;
  logic [73:0]  pload_data;
  logic [3:0]   ctl_window;
  logic [15:0]  ctl_status_clr;
  logic [15:0]  sts_word;
  logic         sts_issue;
  logic [3:0]   scan_out;

  fsc_core dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .disp_valid     (disp_valid),
    .disp_ready     (disp_ready),
    .disp_data      (disp_data),
    .texreq_valid   (texreq_valid),
    .texreq_ready   (texreq_ready),
    .texreq_data    (texreq_data),
    .texret_valid   (texret_valid),
    .texret_ready   (texret_ready),
    .texret_data    (texret_data),
    .color_valid    (color_valid),
    .color_ready    (color_ready),
    .color_data     (color_data),
    .pload_valid    (pload_valid),
    .pload_ready    (pload_ready),
    .pload_data     (pload_data),
    .ctl_window     (ctl_window),
    .ctl_status_clr (ctl_status_clr),
    .sts_word       (sts_word),
    .sts_issue      (sts_issue),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // run control
  string test_name;
  string case_dir;
  int unsigned seed = 0;
  int unsigned cycle = 0;
  int unsigned watchdog_cycles = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR %0t cycle %0d test=%s: %s", $time, cycle, test_name, message);
    if (errors >= ERROR_LIMIT) finish_run();
  endtask

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic logic [63:0] texel_of(input logic [63:0] coords, input logic [7:0] index);
    logic [63:0] texel;
    for (int lane = 0; lane < 4; lane++) begin
      texel[16*lane +: 16] = coords[16*((lane + 1) % 4) +: 16] ^ {6'd0, index, 2'(lane)};
    end
    return texel;
  endfunction

  // traffic knobs
  int send_pct = 80;
  int grant_pct = 70;
  int free_pct = 60;
  int tex_latency_min = 2;
  int tex_latency_max = 30;
  int tex_long_latency = 200;
  int tex_hold_count = 0;
  int unsigned tex_hold_timeout = 400;
  bit tex_release = 1'b1;

  bit texreq_hold = 1'b0;
  int unsigned rst_low_cycles = 0;
  int unsigned rst_high_cycles = 0;
  bit judged = 1'b0;
  bit quiet_after_reset = 1'b0;

  // links the bench sends on: grants from the core
  logic [127:0] disp_queue [$];
  logic [73:0]  pload_queue [$];
  int disp_grants = 0;
  int pload_grants = 0;
  int texret_grants = 0;
  int unsigned fragments_sent = 0;

  // links the core sends on: grants from the bench
  int texreq_free = 0;
  int texreq_granted = 0;
  int color_free = 0;
  int color_granted = 0;
  int unsigned texreq_frees [$];
  int unsigned color_frees [$];

  // texture unit
  logic [63:0] tex_texel [32];
  int unsigned tex_due [32];
  bit tex_busy [32];
  bit tex_held [32];
  logic [5:0] tex_group [32];
  int tex_outstanding = 0;
  int tex_max_outstanding = 0;
  int unsigned max_resident = 0;
  int unsigned tex_requests = 0;
  int unsigned tex_last_request_cycle = 0;

  // colors and status
  typedef logic [95:0] color_word_t;
  color_word_t expected_colors [int][$];
  int unsigned colors_expected = 0;
  int unsigned colors_received = 0;
  int unsigned issue_count = 0;
  int unsigned resident_limit = 32;
  logic [2:0] sticky_allowed = 3'b111;

  // order of colors and requests of a group, by pixel and by coordinates
  logic [31:0] order_words [MAX_FRAGMENTS + 1];
  logic [31:0] color_order [int];
  logic [31:0] request_order [logic [63:0]];
  int last_rank [int];
  int last_context [int];

  function automatic int pixel_key(input logic [95:0] color);
    return int'({color[87:76], color[75:64]});
  endfunction

  task automatic flush_traffic();
    disp_queue.delete();
    pload_queue.delete();
    expected_colors.delete();
    colors_expected = 0;
    colors_received = 0;
    for (int slot = 0; slot < 32; slot++) begin
      tex_busy[slot] = 1'b0;
      tex_held[slot] = 1'b0;
    end
    tex_outstanding = 0;
    texreq_frees.delete();
    color_frees.delete();
  endtask

  always @(negedge clk) begin
    int ready_slots [$];
    int pick;
    logic [4:0] slot;

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      finish_run();
    end

    if (!rst_n) begin
      rst_low_cycles++;
      rst_high_cycles = 0;
      if (rst_low_cycles >= 4) judged = 1'b1;
      quiet_after_reset = 1'b1;
      disp_grants = 0;
      pload_grants = 0;
      texret_grants = 0;
      texreq_free = 0;
      texreq_granted = 0;
      color_free = 0;
      color_granted = 0;
    end else begin
      rst_low_cycles = 0;
      rst_high_cycles++;
    end

    // outputs at rest in reset
    if (!rst_n && rst_low_cycles >= 4) begin
      if (disp_ready !== 1'b0 || pload_ready !== 1'b0 || texret_ready !== 1'b0) fail("grant in reset");
      if (texreq_valid !== 1'b0 || color_valid !== 1'b0) fail("transfer in reset");
      if (sts_issue !== 1'b0) fail("sts_issue in reset");
      if (sts_word !== 16'd0) fail($sformatf("sts_word %04h in reset", sts_word));
    end

    // status and outputs keep their reset values until the first transfer into the core
    if (rst_n && judged && quiet_after_reset) begin
      if (texreq_valid !== 1'b0 || color_valid !== 1'b0) fail("transfer after reset with no input");
      if (sts_issue !== 1'b0) fail("sts_issue after reset with no input");
      if (sts_word !== 16'd0) fail($sformatf("sts_word %04h after reset with no input", sts_word));
    end

    // the spine's receive buffers open four cycles after reset
    if (rst_n && rst_high_cycles == 4) begin
      texreq_free = LINK_ENTRIES;
      color_free = LINK_ENTRIES;
    end

    if (rst_n && judged) begin
      // grants received
      if (disp_ready === 1'b1) disp_grants++;
      if (pload_ready === 1'b1) pload_grants++;
      if (texret_ready === 1'b1) texret_grants++;
      if (disp_grants > LINK_ENTRIES) fail("disp grants exceed the core's buffer");
      if (pload_grants > LINK_ENTRIES) fail("pload grants exceed the core's buffer");
      if (texret_grants > LINK_ENTRIES) fail("texret grants exceed the core's buffer");

      // status word
      if (sts_issue === 1'b1) issue_count++;
      if (32'(sts_word[8:3]) > resident_limit) fail($sformatf("%0d threads resident", sts_word[8:3]));
      if (32'(sts_word[8:3]) > max_resident) max_resident = 32'(sts_word[8:3]);
      if (sts_word[14:9] > 6'd32) fail($sformatf("%0d texture requests pending", sts_word[14:9]));
      if ((sts_word[2:0] & ~sticky_allowed) != 3'd0) fail($sformatf("sticky bits %03b", sts_word[2:0]));
      if (sts_word[15] !== 1'b0) fail("fp16_overflow set in A0");
      if ($isunknown(sts_word)) fail("sts_word unknown");

      // texture requests, taken on grant
      if (texreq_valid === 1'b1) begin
        if (texreq_granted == 0) fail("texture request without a grant");
        else texreq_granted--;
        slot = texreq_data[4:0];
        if (tex_busy[slot]) begin
          fail($sformatf("request slot %0d reused while outstanding", slot));
        end else begin
          tex_busy[slot] = 1'b1;
          tex_texel[slot] = texel_of(texreq_data[68:5], texreq_data[76:69]);
          tex_due[slot] = cycle + $urandom_range(tex_latency_max, tex_latency_min);
          if (texreq_data[76:75] == 2'b01) tex_due[slot] += tex_long_latency;
          tex_held[slot] = (texreq_data[76:75] == 2'b10);
          tex_group[slot] = texreq_data[74:69];
          tex_outstanding++;
          if (tex_outstanding > tex_max_outstanding) tex_max_outstanding = tex_outstanding;
          if (tex_outstanding > int'(resident_limit)) begin
            fail($sformatf("%0d texture requests outstanding, %0d contexts", tex_outstanding, resident_limit));
          end
          tex_requests++;
          tex_last_request_cycle = cycle;
          if (request_order.exists(texreq_data[68:5])) check_order(request_order[texreq_data[68:5]], "texture request");
        end
        texreq_frees.push_back(cycle + $urandom_range(6));
      end

      // colors, taken on grant
      if (color_valid === 1'b1) begin
        if (color_granted == 0) fail("color without a grant");
        else color_granted--;
        check_color(color_data);
        color_frees.push_back(cycle + $urandom_range(6));
      end
    end

    // receive buffers drain and grant again
    while (texreq_frees.size() > 0 && texreq_frees[0] <= cycle) begin
      void'(texreq_frees.pop_front());
      texreq_free++;
    end
    while (color_frees.size() > 0 && color_frees[0] <= cycle) begin
      void'(color_frees.pop_front());
      color_free++;
    end
    texreq_ready = 1'b0;
    color_ready = 1'b0;
    if (rst_n && texreq_free > 0 && !texreq_hold && chance(grant_pct)) begin
      texreq_ready = 1'b1;
      texreq_free--;
      texreq_granted++;
    end
    if (rst_n && color_free > 0 && chance(grant_pct)) begin
      color_ready = 1'b1;
      color_free--;
      color_granted++;
    end

    // fragments and loads, one per grant
    disp_valid = 1'b0;
    disp_data = {$urandom, $urandom, $urandom, $urandom};
    if (rst_n && disp_grants > 0 && disp_queue.size() > 0 && chance(send_pct)) begin
      disp_valid = 1'b1;
      disp_data = disp_queue.pop_front();
      disp_grants--;
      fragments_sent++;
    end
    pload_valid = 1'b0;
    pload_data = {10'($urandom), $urandom, $urandom};
    if (rst_n && pload_grants > 0 && pload_queue.size() > 0 && chance(send_pct)) begin
      pload_valid = 1'b1;
      pload_data = pload_queue.pop_front();
      pload_grants--;
    end
    if (disp_valid || pload_valid) quiet_after_reset = 1'b0;

    // texture returns, out of order
    if (tex_hold_count > 0 && (tex_outstanding >= tex_hold_count || cycle - tex_last_request_cycle > tex_hold_timeout)) begin
      tex_hold_count = 0;
    end
    texret_valid = 1'b0;
    texret_data = {$urandom, $urandom, 8'($urandom)};
    if (rst_n && tex_hold_count == 0 && texret_grants > 0 && chance(send_pct)) begin
      ready_slots.delete();
      for (int s = 0; s < 32; s++) begin
        if (tex_busy[s] && tex_due[s] <= cycle && (!tex_held[s] || tex_release || 7'(tex_group[s]) < held_group)) begin
          ready_slots.push_back(s);
        end
      end
      if (ready_slots.size() > 0) begin
        pick = ready_slots[$urandom_range(ready_slots.size() - 1)];
        texret_valid = 1'b1;
        texret_data = {tex_texel[pick], 3'($urandom), 5'(pick)};
        tex_busy[pick] = 1'b0;
        tex_outstanding--;
        texret_grants--;
        quiet_after_reset = 1'b0;
      end
    end
  end

  // colors or requests of one group leave with ranks that never fall
  task automatic check_order(input logic [31:0] word, input string what);
    int group;
    group = int'(word[23:8]);
    if (last_rank.exists(group) && int'(word[7:0]) < last_rank[group]) begin
      fail($sformatf("%s of bank %0d: context %0d after context %0d", what, group % 4, word[26:24], last_context[group]));
    end
    last_rank[group] = int'(word[7:0]);
    last_context[group] = int'(word[26:24]);
  endtask

  bit color_trace = 1'b0;

  task automatic check_color(input logic [95:0] color);
    int key;
    key = pixel_key(color);
    if (color_trace) $display("color cycle %0d x=%0d y=%0d %024h", cycle, color[75:64], color[87:76], color);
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
    colors_received++;
  endtask

  // phase data
  logic [31:0]  meta [META_WORDS];
  logic [73:0]  load_beats [MAX_LOAD + 1];
  logic [73:0]  mid_beats [MAX_LOAD + 1];
  logic [127:0] fragments [MAX_FRAGMENTS + 1];
  logic [95:0]  colors [MAX_FRAGMENTS + 1];
  logic [31:0]  status_words [6];
  int unsigned  issue_expected = 0;
  int unsigned  requests_expected = 0;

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
    status_words[5] = '0;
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
        status_words[5] !== TRAILER_NARROW) begin
      fail($sformatf("a file of %s is missing or does not match its meta counts", prefix));
      finish_run();
    end
    issue_expected += status_words[2];
    requests_expected += meta[META_REQUESTS];
    resident_limit = meta[META_RESIDENT];
    for (int b = 0; b < 3; b++) sticky_allowed[b] = !(status_words[1][b] && !status_words[0][b]);
  endtask

  `include "fsc_bench_tasks.svh"

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic queue_loads(input bit mid, input int count);
    for (int i = 0; i < count; i++) pload_queue.push_back(mid ? mid_beats[i] : load_beats[i]);
  endtask

  task automatic wait_loads_done();
    while (pload_queue.size() > 0) @(negedge clk);
    wait_cycles(24);
  endtask

  task automatic queue_fragments(input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      expected_colors[pixel_key(colors[i])].push_back(colors[i]);
      colors_expected++;
      disp_queue.push_back(fragments[i]);
    end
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

  // status at the end of a phase, then the sticky bits cleared
  task automatic check_phase_end();
    wait_cycles(16);
    if ((sts_word & status_words[1][15:0]) !== (status_words[0][15:0] & status_words[1][15:0])) begin
      fail($sformatf("sts_word: expected %04h (mask %04h), seen %04h", status_words[0][15:0],
                     status_words[1][15:0], sts_word));
    end
    if (issue_count != issue_expected) fail($sformatf("issued %0d instructions, expected %0d", issue_count, issue_expected));
    if (tex_outstanding != 0) fail($sformatf("%0d texture requests never returned", tex_outstanding));
    if (tex_requests != requests_expected) begin
      fail($sformatf("texture requests: expected %0d, seen %0d", requests_expected, tex_requests));
    end
    if (disp_grants != LINK_ENTRIES || pload_grants != LINK_ENTRIES || texret_grants != LINK_ENTRIES) begin
      fail($sformatf("grants at rest: disp %0d pload %0d texret %0d", disp_grants, pload_grants, texret_grants));
    end
    @(negedge clk);
    ctl_status_clr = 16'hFFFF;
    @(negedge clk);
    ctl_status_clr = 16'h0000;
    wait_cycles(4);
    if (sts_word !== 16'd0) fail($sformatf("sts_word %04h after clearing", sts_word));
    sticky_allowed = 3'b000;
  endtask

  int release_gap = 120;
  logic [6:0] held_group = '0;

  function automatic bit held_outstanding(input int group);
    for (int t = 0; t < 32; t++) begin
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

  task automatic run_phase(input int phase, input int unsigned limit);
    int split;
    read_phase(phase);
    ctl_window = meta[META_WINDOW][3:0];
    queue_loads(1'b0, meta[META_LOADS]);
    wait_loads_done();
    tex_hold_count = meta[META_HOLD];
    tex_last_request_cycle = cycle;
    tex_max_outstanding = 0;
    max_resident = 0;
    if (meta[META_RELEASE] > 0) begin
      tex_release = 1'b0;
      held_group = '0;
      release_serial++;
      fork
        release_held(colors_received + meta[META_RELEASE], release_serial);
      join_none
    end
    split = meta[META_SPLIT];
    queue_fragments(0, split);
    if (meta[META_MID_LOADS] > 0) begin
      wait_cycles(100);
      queue_loads(1'b1, meta[META_MID_LOADS]);
      wait_loads_done();
    end
    if (split < meta[META_FRAGMENTS]) queue_fragments(split, meta[META_FRAGMENTS] - split);
    wait_colors(limit);
    check_phase_end();
    if (tex_max_outstanding < meta[META_HOLD]) begin
      fail($sformatf("phase %0d: only %0d requests outstanding at once, %0d wanted", phase, tex_max_outstanding,
                     meta[META_HOLD]));
    end

    // a phase that holds a request of every context sees every context resident at once
    if (meta[META_HOLD] >= resident_limit && max_resident != resident_limit) begin
      fail($sformatf("phase %0d: at most %0d threads resident, %0d contexts", phase, max_resident, resident_limit));
    end
  endtask

  task automatic reset_core(input int cycles);
    rst_n = 1'b0;
    flush_traffic();
    issue_expected = 0;
    requests_expected = 0;
    tex_requests = 0;
    wait_cycles(cycles);
    rst_n = 1'b1;
    issue_count = 0;
    wait_cycles(12);
    if (disp_grants != LINK_ENTRIES || pload_grants != LINK_ENTRIES || texret_grants != LINK_ENTRIES) begin
      fail($sformatf("grants after reset: disp %0d pload %0d texret %0d", disp_grants, pload_grants, texret_grants));
    end
  endtask

  task automatic test_workload();
    int unsigned first_count;
    int unsigned first_cycle;
    int permille;
    grant_pct = 90;
    send_pct = 100;
    tex_latency_min = 6;
    tex_latency_max = 20;
    read_phase(0);
    ctl_window = meta[META_WINDOW][3:0];
    queue_loads(1'b0, meta[META_LOADS]);
    wait_loads_done();
    queue_fragments(0, meta[META_FRAGMENTS]);
    while (fragments_sent < 48) @(negedge clk);
    wait_cycles(60);
    first_count = issue_count;
    first_cycle = cycle;
    wait_cycles(600);
    if (disp_queue.size() == 0) fail("dispatch ran dry inside the steady window");
    permille = int'(1000.0 * real'(issue_count - first_count) / real'(cycle - first_cycle));
    $display("FIGURE issue_permille %0d", permille);
    if (permille < 900) fail($sformatf("issue rate %0d per mille, below the sustained target", permille));
    wait_colors(6000);
    check_phase_end();
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_texture();
    tex_latency_min = 1;
    tex_latency_max = 80;
    run_phase(0, 6000);
    run_phase(1, 6000);
    run_phase(2, 6000);
  endtask

  // rst_n in mid-traffic, then the next phase waits at the links
  task automatic test_reset();
    read_phase(0);
    ctl_window = meta[META_WINDOW][3:0];
    queue_loads(1'b0, meta[META_LOADS]);
    wait_loads_done();
    queue_fragments(0, meta[META_FRAGMENTS]);
    while (fragments_sent < 40) @(negedge clk);
    wait_cycles($urandom_range(30, 5));
    if (colors_received == 0 || tex_outstanding == 0) fail("reset did not meet traffic");
    reset_core(8);
    run_phase(1, 6000);
    test_retention(2);
    test_priority(4);
  endtask

  localparam int SEND_HOLD_CYCLES = 1000;

  // texture grants open once every fragment is in and the chains have run
  task automatic finish_held_phase();
    while (disp_queue.size() > 0) @(negedge clk);
    wait_cycles(SEND_HOLD_CYCLES);
    texreq_hold = 1'b0;
    wait_colors(6000);
    check_phase_end();
    color_order.delete();
    request_order.delete();
  endtask

  // rst_n during a fill of r2. r2 of every filled context and the programs loaded before the reset
  // must survive it, and both round robins start from context 0 after it. texture grants are held
  // back until every thread waits, so the first send of a bank chooses among all its threads.
  task automatic test_retention(input int phase);
    int unsigned colors_before;
    read_phase(phase);
    ctl_window = meta[META_WINDOW][3:0];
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
    texreq_hold = 1'b1;
    reset_core(8);
    read_phase(phase + 1);
    read_order(phase + 1);
    queue_fragments(0, meta[META_FRAGMENTS]);
    finish_held_phase();
  endtask

  // round robins that a fixed priority of the lowest context would break, with texture grants held
  // back while the fragments arrive and their chains run
  task automatic test_priority(input int phase);
    read_phase(phase);
    read_order(phase);
    queue_loads(1'b0, meta[META_LOADS]);
    wait_loads_done();
    texreq_hold = 1'b1;
    queue_fragments(0, meta[META_FRAGMENTS]);
    finish_held_phase();
  endtask

  // live bits ignore clears; held threads give exact counts
  task automatic test_status();
    read_phase(0);
    ctl_window = meta[META_WINDOW][3:0];
    queue_loads(1'b0, meta[META_LOADS]);
    wait_loads_done();
    tex_release = 1'b0;
    queue_fragments(0, meta[META_FRAGMENTS]);
    while (tex_outstanding < meta[META_HOLD]) @(negedge clk);
    wait_cycles(20);
    if ((sts_word & 16'h7FF8) !== status_words[3][15:0]) begin
      fail($sformatf("held status %04h, expected %04h", sts_word & 16'h7FF8, status_words[3][15:0]));
    end
    @(negedge clk);
    ctl_status_clr = 16'hFFF8;
    @(negedge clk);
    ctl_status_clr = 16'h0001;
    @(negedge clk);
    ctl_status_clr = 16'h0000;
    wait_cycles(4);
    if ((sts_word & 16'h7FF8) !== status_words[3][15:0]) fail($sformatf("live bits cleared: %04h", sts_word));
    if (status_words[0][1] && sts_word[1] !== 1'b1) fail("illegal lost by a clear of another bit");
    if (sts_word[0] !== 1'b0) fail("window_fault not cleared");
    status_words[0][0] = 1'b0;
    sticky_allowed[0] = 1'b0;
    tex_release = 1'b1;
    wait_colors(4000);
    check_phase_end();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    case_dir = {"tests/cases/core/", test_name};
    watchdog_cycles = 12000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    color_trace = $test$plusargs("color_trace");
    ctl_window = 4'd4;
    ctl_status_clr = 16'd0;
    disp_valid = 1'b0;
    pload_valid = 1'b0;
    texret_valid = 1'b0;
    texreq_ready = 1'b0;
    color_ready = 1'b0;
    disp_data = '0;
    pload_data = '0;
    texret_data = '0;
    reset_core(8);

    case (test_name)
      "workload": test_workload();
      "texture":  test_texture();
      "pload":    run_phase(0, 8000);
      "backpressure": begin
        send_pct = 35;
        grant_pct = 25;
        tex_latency_max = 60;
        run_phase(0, 10000);
      end
      "window":   for (int phase = 0; phase < 4; phase++) run_phase(phase, 6000);
      "arith":    run_phase(0, 6000);
      "reset":    test_reset();
      "status":   test_status();
      default:    fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
