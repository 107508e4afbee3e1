// included inside both benches, which declare the phase data, the order maps and fail
task automatic read_order(input int phase);
  string name;
  name = $sformatf("%s/p%0d_order.hex", case_dir, phase);
  order_words[meta[META_FRAGMENTS]] = '0;
  $readmemh(name, order_words);
  if (order_words[meta[META_FRAGMENTS]] !== TRAILER_NARROW) begin
    fail($sformatf("%s missing or short", name));
    finish_run();
  end
  color_order.delete();
  request_order.delete();
  last_rank.delete();
  for (int i = 0; i < meta[META_FRAGMENTS]; i++) begin
    if (!order_words[i][31]) continue;
    if (order_words[i][30]) request_order[fragments[i][63:0]] = order_words[i];
    else color_order[pixel_key(colors[i])] = order_words[i];
  end
endtask
