// a vector is WORDS fields, the operation first and the overflow bit last; the bench's directed cases follow the file's
task automatic read_vectors(input string default_path);
  if (!$value$plusargs("vectors=%s", path)) begin
    path = default_path;
  end
  for (int i = 0; i < MAX_VECTORS * WORDS; i++) begin
    vectors[i] = 16'hFFFF;
  end
  $readmemh(path, vectors);
  count = 0;
  while (count < MAX_VECTORS && vectors[count * WORDS] != 16'hFFFF) begin
    count++;
  end
  if (count == 0) begin
    $fatal(1, "no vectors read from %s", path);
  end
  if (vectors[count * WORDS - 1] === 16'hFFFF) begin
    $fatal(1, "last vector of %s is incomplete", path);
  end
  for (int i = 0; i < count; i++) begin
    if (vectors[i * WORDS + WORDS - 1] > 16'd1) begin
      $fatal(1, "vector %0d of %s has no overflow bit in its last field", i, path);
    end
  end
  if (count + DIRECTED > MAX_VECTORS) begin
    $fatal(1, "%s holds more vectors than the bench", path);
  end
  for (int i = 0; i < DIRECTED; i++) begin
    for (int field = 0; field < WORDS; field++) begin
      vectors[(count + i) * WORDS + field] = directed[i][field];
    end
  end
  count += DIRECTED;
endtask

task automatic report_operations(input string name);
  for (int op = 0; op < 16; op++) begin
    if (applied[op] > 0) begin
      $display("%s %0d: %0d vectors, %0d mismatches", name, op, applied[op], failed[op]);
    end
  end
endtask

task automatic finish_vectors();
  $display("overflow set in %0d vectors", overflows);
  if (errors != 0) begin
    $fatal(1, "FAIL: %0d mismatches in %0d vectors from %s and directed", errors, count, path);
  end
  $display("PASS: %0d vectors from %s and directed", count, path);
  $finish;
endtask
