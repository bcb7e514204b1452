// Test programs of the top-level testbench, included in ssf_tb

  // A sync whose completion the command port does not take holds no lookup: only the first sweep after reset,
  // invalidate all and BIST put lookups on hold (specification, flow control and the walk unit's hold_lookups).
  // Hits stream on both ports with the TU always ready; the port rates while the completion waits must match
  // the rates just before the sync.
  task automatic held_sync_completion();
    longint rate_before [2];
    longint rate_during [2];
    int     window;
    window = 300;
    tu_always_ready();
    start_auto(0, 1 << 30, 100, 16);
    start_auto(1, 1 << 30, 100, 16);
    wait_cycles(100);
    for (int p = 0; p < 2; p++) begin
      rate_before[p] = accepted[p];
    end
    wait_cycles(window);
    for (int p = 0; p < 2; p++) begin
      rate_before[p] = accepted[p] - rate_before[p];
    end
    sync_pct = 0;
    cmd_q.push_back(cmd_sync());
    for (int i = 0; i < 5000 && !cmd_sync_valid; i++) begin
      wait_cycles(1);
    end
    if (!cmd_sync_valid) begin
      fail("sync under a hit stream did not complete within 5000 cycles");
    end
    wait_cycles(8);
    for (int p = 0; p < 2; p++) begin
      rate_during[p] = accepted[p];
    end
    wait_cycles(window);
    for (int p = 0; p < 2; p++) begin
      rate_during[p] = accepted[p] - rate_during[p];
    end
    if (!cmd_sync_valid) begin
      fail("cmd_sync_valid fell while cmd_sync_ready was held low");
    end
    sync_pct = 100;
    auto_left[0] = 0;
    auto_left[1] = 0;
    drain(5000, "held sync completion");
    $display("AR and AW accepted %0d and %0d of %0d cycles before a sync, %0d and %0d while its completion waited",
             rate_before[0], rate_before[1], window, rate_during[0], rate_during[1]);
    for (int p = 0; p < 2; p++) begin
      if (rate_during[p] * 10 < rate_before[p] * 9) begin
        fail($sformatf("port %0d accepted %0d lookups in %0d cycles while a sync completion waited, %0d before it", p,
                       rate_during[p], window, rate_before[p]));
      end
    end
  endtask

  // Sustained random hits, then the same under back-pressure
  task automatic test_hits();
    longint start_count;
    longint start_reads;
    int     rate;
    int     window;
    bring_up();
    tu_always_ready();
    track_hits = 1'b1;
    mem_lat_min = 4;
    mem_lat_max = 16;
    build_pool(pool_good, 224, K_GOOD, 2, -1);
    build_pool(pool_good, 32, K_ENTRY_FAULTS, 2, -1);
    warm(pool_good);
    auto_pool[0] = pool_good;
    auto_pool[1] = pool_good;
    start_reads = walk_reads;
    measure_latency = 1'b1;
    start_auto(0, 1 << 30, 100, 16);
    start_auto(1, 1 << 30, 100, 16);
    wait_cycles(100);
    window = 4000;
    start_count = accepted[0] + accepted[1];
    wait_cycles(window);
    rate = int'((accepted[0] + accepted[1] - start_count) * 1000 / window);
    auto_left[0] = 0;
    auto_left[1] = 0;
    drain(5000, "hits");
    measure_latency = 1'b0;
    if (walk_reads != start_reads) begin
      fail($sformatf("%0d walk reads while a working set that fits the cache was hit", walk_reads - start_reads));
    end
    if (hit_latency_count < 1000) begin
      fail($sformatf("only %0d hits measured", hit_latency_count));
    end
    $display("FIGURE lookups_per_kcycle %0d", rate);
    $display("FIGURE hit_latency %0d", hit_latency_max);
    $display("%0d hits measured, %0d with a walk", hit_latency_count, misclassified);
    held_sync_completion();

    // Back-pressure from the TU and gaps from the bridge
    tu_pct[0] = 40;
    tu_pct[1] = 70;
    start_auto(0, 1500, 70, 4);
    start_auto(1, 1500, 90, 4);
    drain(40000, "hits under back-pressure");
  endtask

  // Background maintenance for the mixed run: invalidates, table changes, syncs
  bit          mixed_commands = 1'b0;
  logic [19:0] command_pool[$];

  task automatic mixed_command_loop();
    logic [19:0] sid;
    outcome_t    o;
    while (mixed_commands) begin
      wait_cycles($urandom_range(150, 500));
      if (!mixed_commands) begin
        break;
      end
      sid = command_pool[$urandom_range(0, command_pool.size() - 1)];
      case ($urandom_range(0, 9))
        0, 1, 2: begin
          command(cmd_inval(sid));
          wait_sync(sync_bound, "invalidate and sync");
        end
        3, 4, 5: begin
          o = random_outcome($urandom_range(0, 3) == 0 ? K_ENTRY_FAULTS : K_GOOD);
          set_ste(sid, make_ste(o, {$urandom, $urandom, $urandom, $urandom}));
          command(cmd_inval(sid));
          wait_sync(sync_bound, "table change, invalidate and sync");
        end
        6: begin
          command(cmd_inval_all());
          wait_sync(sync_bound, "invalidate all and sync");
        end
        7: begin
          // Move a level-1 descriptor to a new level-2 table
          logic [39:0] page;
          page = new_l2_page();
          foreach (command_pool[i]) begin
            if (command_pool[i][19:8] == sid[19:8]) begin
              logic [129:0] beat;
              beat = mem_read(sid_ste_key(command_pool[i]));
              mem_write(ste_key(page, command_pool[i]), beat);
            end
          end
          mem_write(ste_key(page, sid), {2'b00, make_ste(random_outcome(K_GOOD), {$urandom, $urandom, $urandom, $urandom})});
          set_l1(sid, 1'b1, page);
          foreach (command_pool[i]) begin
            if (command_pool[i][19:8] == sid[19:8]) begin
              cmd_q.push_back(cmd_inval(command_pool[i]));
            end
          end
          wait_sync(sync_bound, "level-1 move, invalidates and sync");
        end
        default: begin
          wait_sync(sync_bound, "bare sync");
        end
      endcase
    end
  endtask

  task automatic test_mixed();
    logic [19:0] pool_all[$];
    logic [19:0] bank_pool[$];
    logic [19:0] sid;
    bring_up();
    tu_always_ready();
    track_hits = 1'b1;
    mem_lat_min = 4;
    mem_lat_max = 60;
    sync_bound = 4000;
    build_pool(pool_good, 96, K_GOOD, 2, -1);
    build_pool(pool_fault, 16, K_ENTRY_FAULTS, 2, -1);
    build_walk_faults(pool_fault, 10);

    // Four StreamIDs in each of six sets, so fills evict
    for (int s = 0; s < 6; s++) begin
      sid = fresh_sid(2, -1);
      for (int t = 0; t < 4; t++) begin
        logic [19:0] other;
        other = sid;
        other[19:10] = 10'($urandom);
        if (!sid_used.exists(int'(other))) begin
          sid_used[int'(other)] = 1'b1;
          build_sid(other, random_outcome(K_GOOD));
          pool_cold.push_back(other);
        end
      end
    end
    warm(pool_good);
    pool_all = {pool_good, pool_fault, pool_cold};
    auto_pool[0] = pool_all;
    auto_pool[1] = pool_all;

    // Phase A: TU always ready, hit latency measured
    measure_latency = 1'b1;
    mixed_commands = 1'b1;
    command_pool = pool_all;
    fork
      mixed_command_loop();
    join_none
    start_auto(0, 2500, 95, 8);
    start_auto(1, 2500, 95, 8);
    while (auto_left[0] > 0 || auto_left[1] > 0) begin
      wait_cycles(10);
    end

    // One bank on both ports: conflicts, replays and fills together
    foreach (pool_good[i]) begin
      if (ssf_pkg::bank_of(pool_good[i]) == 2'd1) begin
        bank_pool.push_back(pool_good[i]);
      end
    end
    for (int i = 0; i < 6; i++) begin
      sid = fresh_sid(2, 1);
      build_sid(sid, random_outcome(K_GOOD));
      bank_pool.push_back(sid);
    end
    auto_pool[0] = bank_pool;
    auto_pool[1] = bank_pool;
    start_auto(0, 800, 100, 8);
    start_auto(1, 800, 100, 8);
    while (auto_left[0] > 0 || auto_left[1] > 0) begin
      wait_cycles(10);
    end

    // Phase B: back-pressure everywhere
    measure_latency = 1'b0;
    auto_pool[0] = pool_all;
    auto_pool[1] = pool_all;
    tu_pct[0] = 60;
    tu_pct[1] = 50;
    sync_pct = 50;
    arready_pct = 70;
    start_auto(0, 1200, 80, 8);
    start_auto(1, 1200, 80, 8);
    while (auto_left[0] > 0 || auto_left[1] > 0) begin
      wait_cycles(10);
    end
    mixed_commands = 1'b0;
    wait_cycles(600);
    drain(60000, "mixed");
    if (hit_latency_count < 500) begin
      fail($sformatf("only %0d hits measured in the mixed run", hit_latency_count));
    end
    $display("FIGURE hit_latency %0d", hit_latency_max);
    $display("%0d hits measured, %0d expected hits that walked", hit_latency_count, misclassified);
  endtask

  // Power workload: both ports hit every clock while misses on AR keep walks and fills going
  bit workload_feed = 1'b0;
  int workload_misses = 0;
  int workload_miss_cycles = 0;

  task automatic workload_ar_feed(logic [19:0] hot[$], logic [19:0] cold[$], int miss_every);
    int sent;
    int next_cold;
    sent = 0;
    next_cold = 0;
    while (workload_feed) begin
      while (src_q[0].size() < 2) begin
        if (sent % miss_every == miss_every - 1) begin
          src_q[0].push_back(make_request(1'b0, cold[next_cold], 6'd63));
          next_cold = (next_cold + 1) % cold.size();
          workload_misses++;
        end else begin
          src_q[0].push_back(make_request(1'b0, hot[$urandom_range(0, hot.size() - 1)], 6'($urandom_range(0, 31))));
        end
        sent++;
      end
      foreach (out_q[0][i]) begin
        if (out_q[0][i].id == 6'd63) begin
          workload_miss_cycles++;
          break;
        end
      end
      @(posedge clk_fab);
    end
  endtask

  task automatic test_workload();
    logic [19:0] pool_ar[$];
    logic [19:0] pool_aw[$];
    logic [19:0] cold_sets[$];
    logic [19:0] pool_hot[$];
    longint      start_count[2];
    longint      start_reads;
    longint      start_beats;
    longint      start_cycle;
    real         start_ns;
    int          window;
    int          miss_every;
    int          span;
    int          lookups;
    int          reads;
    int          beats;
    logic [19:0] sid;
    bring_up();
    tu_always_ready();
    mem_lat_min = 4;
    mem_lat_max = 10;
    if (!$value$plusargs("workload_miss_every=%d", miss_every)) begin
      miss_every = 24;
    end

    // Hit streams on disjoint banks: AR on banks 0 and 1, AW on banks 2 and 3
    build_pool(pool_ar, 64, K_GOOD, 1, 0);
    build_pool(pool_ar, 64, K_GOOD, 1, 1);
    build_pool(pool_aw, 64, K_GOOD, 1, 2);
    build_pool(pool_aw, 64, K_GOOD, 1, 3);

    // Misses: eight StreamIDs in each of 16 sets of banks 0 and 1 that no hit uses, all eight on one walk cache
    // row with different walk cache tags. Taken in turn, nearly every one misses in the bank and in the walk cache,
    // so each walks with two reads and ends in a fill.
    for (int s = 0; s < 16; s++) begin
      cold_sets.push_back(fresh_sid(1, s % 2));
    end
    for (int t = 0; t < 8; t++) begin
      foreach (cold_sets[s]) begin
        sid = cold_sets[s];
        sid[19:16] = sid[19:16] + 4'(t);
        sid_used[int'(sid)] = 1'b1;
        build_sid(sid, random_outcome(K_GOOD));
        pool_cold.push_back(sid);
      end
    end
    pool_hot = {pool_ar, pool_aw};
    warm(pool_hot);

    auto_pool[1] = pool_aw;
    start_auto(1, 1 << 30, 100, 32);
    workload_feed = 1'b1;
    fork
      workload_ar_feed(pool_ar, pool_cold, miss_every);
    join_none
    wait_cycles(50);

    // Measurement window
    window = 8000;
    start_count[0] = accepted[0];
    start_count[1] = accepted[1];
    start_reads = walk_reads;
    start_beats = walk_beats;
    start_cycle = cycle;
    start_ns = $realtime;
    workload_misses = 0;
    workload_miss_cycles = 0;
    wait_cycles(window);
    span = int'(cycle - start_cycle);
    lookups = int'((accepted[0] + accepted[1] - start_count[0] - start_count[1]) * 1000 / span);
    reads = int'((walk_reads - start_reads) * 1000 / span);
    beats = int'((walk_beats - start_beats) * 1000 / span);
    $display("FIGURE workload_start_ns %0d", int'(start_ns));
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    $display("FIGURE cycles %0d", span);
    $display("FIGURE workload_lookups_per_kcycle %0d", lookups);
    $display("FIGURE workload_walk_reads_per_kcycle %0d", reads);
    $display("workload window of %0d clk_fab cycles: %0d lookups per 1,000 cycles (AR %0d, AW %0d), %0d walk reads (wlk_ar handshakes) and %0d walk beats (wlk_r) per 1,000 cycles, one miss in %0d AR requests (%0d misses, one outstanding in %0d%% of cycles)",
             span, lookups, int'((accepted[0] - start_count[0]) * 1000 / span), int'((accepted[1] - start_count[1]) * 1000 / span),
             reads, beats, miss_every, workload_misses, workload_miss_cycles * 100 / span);
    if (walk_reads == start_reads) begin
      fail("workload: no walk read in the measurement window");
    end
    workload_feed = 1'b0;
    auto_left[1] = 0;
    drain(20000, "workload");
  endtask

  // Walk errors, out-of-order returns, followers and a burst of misses
  task automatic test_walk_errors();
    logic [19:0] pool_all[$];
    logic [19:0] burst[$];
    int          earlier;
    bring_up();
    tu_pct[0] = 80;
    tu_pct[1] = 80;
    mem_lat_min = 5;
    mem_lat_max = 150;
    arready_pct = 60;
    stray_pct = 2;
    latency_bound = 8000;
    build_pool(pool_good, 40, K_GOOD, 2, -1);
    build_pool(pool_good, 10, K_ENTRY_FAULTS, 2, -1);
    build_walk_faults(pool_fault, 30);
    pool_all = {pool_good, pool_fault};
    auto_pool[0] = pool_all;
    auto_pool[1] = pool_all;
    start_auto(0, 600, 90, 4);
    start_auto(1, 600, 90, 4);
    drain(100000, "walk errors");
    stray_pct = 0;

    // Faults are not cached: each request walks afresh
    for (int i = 0; i < 10; i++) begin
      earlier = walk_reads;
      send(i % 2, pool_fault[i], 6'd3);
      drain(5000, "fault walk");
      if (walk_reads == earlier) begin
        fail($sformatf("request of faulting sid %05h left without a walk read", pool_fault[i]));
      end
    end

    // A faulting miss with same-ID and other-ID hits behind it
    for (int i = 0; i < 10; i++) begin
      send(0, pool_fault[i], 6'd5);
      send(0, pool_good[i], 6'd5);
      send(0, pool_good[i + 10], 6'd6);
      send(1, pool_fault[i + 10], 6'd5);
      send(1, pool_good[i + 20], 6'd7);
    end
    drain(20000, "faults with followers");

    // Sixteen distinct misses a port, back to back, on slow reads
    latency_bound = 0;
    mem_lat_min = 300;
    mem_lat_max = 400;
    arready_pct = 100;
    tu_always_ready();
    for (int i = 0; i < 32; i++) begin
      logic [19:0] sid;
      sid = fresh_sid(2, -1);
      build_sid(sid, random_outcome(K_GOOD));
      burst.push_back(sid);
    end
    for (int i = 0; i < 16; i++) begin
      send(0, burst[i], 6'(i));
      send(1, burst[i + 16], 6'(i));
    end
    drain(30000, "16 misses a port");

    // A request parked with a fault code and its table repaired behind a sync
    faulted_behind_syncs();
  endtask

  // Order rules and recovery of the ports
  task automatic test_order();
    logic [19:0] sid;
    logic [19:0] hot[$];
    logic [19:0] bank_hot[$];
    logic [19:0] abc[3];
    longint      count;
    longint      base_count;
    int          reads_before;
    int          passed;
    int unsigned target;
    bring_up();
    tu_always_ready();
    track_hits = 1'b1;
    mem_lat_min = 4;
    mem_lat_max = 20;
    build_pool(pool_good, 96, K_GOOD, 2, -1);
    warm(pool_good);

    // AW miss then AW hit with another ID; AR miss, same-ID hit, other-ID hit
    passed = 0;
    for (int i = 0; i < 8; i++) begin
      sid = fresh_sid_new_index(2, -1);
      build_sid(sid, random_outcome(K_GOOD));
      lat_once[l1_key(table_base, sid)] = 150;
      send(1, sid, 6'd1);
      send(1, pool_good[i], 6'd2);
      sid = fresh_sid_new_index(2, -1);
      build_sid(sid, random_outcome(K_GOOD));
      lat_once[l1_key(table_base, sid)] = 150;
      send(0, sid, 6'd1);
      send(0, pool_good[i + 8], 6'd1);
      send(0, pool_good[i + 16], 6'd2);
      count = delivered[0];
      wait_cycles(60);
      if (delivered[0] > count) begin
        passed++;
      end
      drain(5000, "AW and AR order");
    end
    $display("AR hits with another ID passed a parked miss in %0d of 8 cases", passed);

    // A busy AW port after one miss gets back to full rate
    foreach (pool_good[i]) begin
      hot.push_back(pool_good[i]);
    end
    auto_pool[1] = hot;
    start_auto(1, 1 << 30, 100, 8);
    wait_cycles(100);
    base_count = accepted[1];
    wait_cycles(300);
    base_count = accepted[1] - base_count;
    sid = fresh_sid(2, -1);
    build_sid(sid, random_outcome(K_GOOD));
    src_q[1].push_back(make_request(1'b1, sid, 6'd9));
    wait_cycles(60);
    target = serial;
    for (int i = 0; i < 3000; i++) begin
      bit left;
      left = 1'b1;
      foreach (out_q[1][j]) begin
        if (out_q[1][j].serial <= target) begin
          left = 1'b0;
        end
      end
      if (left) begin
        break;
      end
      wait_cycles(1);
    end
    wait_cycles(30);
    count = accepted[1];
    wait_cycles(300);
    count = accepted[1] - count;
    $display("AW accepted %0d of 300 cycles before the miss and %0d of 300 after it", base_count, count);
    if (count < 297 || count + 3 < base_count) begin
      fail($sformatf("AW port did not return to full rate after one miss: %0d of 300 cycles, %0d before", count, base_count));
    end
    auto_left[1] = 0;
    drain(5000, "AW rate");

    // A one-bank AW stream must not starve an AR replay at that bank
    for (int b = 0; b < 4; b++) begin
      bank_hot.delete();
      foreach (pool_good[i]) begin
        if (ssf_pkg::bank_of(pool_good[i]) == 2'(b)) begin
          bank_hot.push_back(pool_good[i]);
        end
      end
      auto_pool[1] = bank_hot;
      start_auto(1, 1 << 30, 100, 8);
      wait_cycles(50);
      sid = fresh_sid(2, b);
      build_sid(sid, random_outcome(K_GOOD));
      count = delivered[0];
      send(0, sid, 6'd4);
      for (int i = 0; i < 2000 && delivered[0] == count; i++) begin
        wait_cycles(1);
      end
      if (delivered[0] == count) begin
        fail($sformatf("AR miss at bank %0d did not leave within 2000 cycles under a one-bank AW stream", b));
      end
      auto_left[1] = 0;
      drain(5000, "one-bank AW stream");
    end

    // A parked request whose entry is evicted before its replay
    mem_ooo = 1'b0;
    mem_lat_min = 10;
    mem_lat_max = 10;
    for (int round = 0; round < 3; round++) begin
      sid = fresh_sid_new_index(2, -1);
      build_sid(sid, random_outcome(K_GOOD));
      lat_once[l1_key(table_base, sid)] = 900;
      abc[0] = fresh_sid(1, -1);
      for (int k = 1; k < 3; k++) begin
        abc[k] = abc[0];
        abc[k][19:10] = abc[0][19:10] ^ 10'(k * 171);
        sid_used[int'(abc[k])] = 1'b1;
      end
      for (int k = 0; k < 3; k++) begin
        build_sid(abc[k], random_outcome(K_GOOD));
      end
      send(1, sid, 6'd1);
      for (int k = 0; k < 3; k++) begin
        send(1, abc[k], 6'(k + 2));
      end
      drain(10000, "evicted before replay");
      reads_before = ste_reads_of(abc[0]) + ste_reads_of(abc[1]) + ste_reads_of(abc[2]);
      if (reads_before < 4) begin
        fail("no parked entry was evicted before its replay: the case was not reached");
      end
    end
    mem_ooo = 1'b1;
    all_trackers();
  endtask

  // Eight walks at once, one in each tracker. Seven start together and end first; the eighth, which can only get
  // the last free tracker, has a slow level-1 read, so that its fill is the only one requested when it comes.
  task automatic all_trackers();
    logic [19:0] eight [8];
    bit          key_used [longint];
    longint      key;
    int          waited;
    mem_lat_min = 20;
    mem_lat_max = 40;
    for (int k = 0; k < 8; k++) begin
      for (int tries = 0; tries < 100; tries++) begin
        eight[k] = fresh_sid_new_index(2, -1);
        key = l1_key(table_base, eight[k]);
        if (!key_used.exists(key)) begin
          break;
        end
      end
      key_used[key] = 1'b1;
      build_sid(eight[k], random_outcome(K_GOOD));
      lat_once[key] = (k == 7) ? 600 : 150;
    end
    for (int k = 0; k < 7; k++) begin
      send(k % 2, eight[k], 6'(k + 1));
    end
    waited = 0;
    while (reads.size() < 7 && waited < 300) begin
      wait_cycles(1);
      waited++;
    end
    if (reads.size() < 7) begin
      fail($sformatf("only %0d of 7 level-1 reads outstanding together: the eight-walk case was not reached", reads.size()));
    end
    send(0, eight[7], 6'd9);
    waited = 0;
    while (reads.size() < 8 && waited < 300) begin
      wait_cycles(1);
      waited++;
    end
    if (reads.size() < 8) begin
      fail($sformatf("only %0d of 8 level-1 reads outstanding together: the eight-walk case was not reached", reads.size()));
    end
    drain(5000, "eight walks, the last one's fill alone");
    $display("Eight walks outstanding at once; the eighth filled alone and left");
  endtask

  // Sibling walks and stale windows around invalidates
  task automatic change_index(logic [19:0] a, logic [19:0] b);
    logic [39:0] page;
    outcome_t    o;
    page = new_l2_page();
    o = random_outcome(K_GOOD);
    o.ctx = current_outcome(a).ctx ^ 20'h1;
    mem_write(ste_key(page, a), {2'b00, make_ste(o, {$urandom, $urandom, $urandom, $urandom})});
    o = random_outcome(K_GOOD);
    o.ctx = current_outcome(b).ctx ^ 20'h1;
    mem_write(ste_key(page, b), {2'b00, make_ste(o, {$urandom, $urandom, $urandom, $urandom})});
    set_l1(a, 1'b1, page);
  endtask

  function automatic logic [19:0] sibling_of(logic [19:0] sid);
    logic [19:0] other;
    for (int i = 0; i < 1000; i++) begin
      other = sid;
      other[7:0] = 8'($urandom);
      if (!sid_used.exists(int'(other))) begin
        sid_used[int'(other)] = 1'b1;
        return other;
      end
    end
    return sid ^ 20'h1;
  endfunction

  task automatic wait_l1_read(logic [19:0] sid, int earlier);
    longint key;
    key = l1_key(table_base, sid);
    for (int i = 0; i < 3000; i++) begin
      if (l1_reads.exists(key) && l1_reads[key] > earlier) begin
        return;
      end
      wait_cycles(1);
    end
    fail($sformatf("no level-1 read for sid %05h", sid));
  endtask

  function automatic int l1_reads_of(logic [19:0] sid);
    longint key;
    key = l1_key(table_base, sid);
    return l1_reads.exists(key) ? l1_reads[key] : 0;
  endfunction

  function automatic logic [19:0] sid_with_row(logic [7:0] row);
    logic [19:0] sid;
    for (int i = 0; i < 10000; i++) begin
      sid = 20'($urandom);
      sid[15:8] = row;
      if (!sid_used.exists(int'(sid)) && !l1_descriptor(table_base, sid)[0]) begin
        sid_used[int'(sid)] = 1'b1;
        return sid;
      end
    end
    return 20'h0;
  endfunction

  task automatic test_sibling();
    logic [19:0] w;
    logic [19:0] x;
    logic [19:0] s;
    logic [19:0] t;
    int          earlier;
    bring_up();
    tu_always_ready();
    mem_lat_min = 4;
    mem_lat_max = 20;
    build_pool(pool_good, 64, K_GOOD, 2, -1);
    warm(pool_good);
    auto_pool[0] = pool_good;
    auto_pool[1] = pool_good;

    // W walks with a slow level-1 read while sibling X is invalidated
    for (int round = 0; round < 6; round++) begin
      w = sid_with_row(8'($urandom));
      x = sibling_of(w);
      build_sid(w, random_outcome(K_GOOD));
      build_sid(x, random_outcome(K_GOOD));
      lat_once[l1_key(table_base, w)] = 300 + 50 * round;
      earlier = l1_reads_of(w);
      if (round % 2 == 1) begin
        start_auto(1, 200, 50, 8);
      end
      send(0, w, 6'd1);
      wait_l1_read(w, earlier);
      wait_cycles($urandom_range(1, 100));
      change_index(w, x);
      command(cmd_inval(x));
      wait_sync(5000, "sibling invalidate");
      send(0, x, 6'd2);
      send(1, x, 6'd2);
      send(0, w, 6'd3);
      drain(10000, "sibling walk");
      send(0, x, 6'd2);
      drain(10000, "sibling walk");
    end

    // Invalidate all while a lookup of S is in the pipeline; S's row is swept late
    for (int offset = 0; offset < 8; offset++) begin
      s = sid_with_row(8'hf8 + 8'(offset));
      t = sibling_of(s);
      build_sid(s, random_outcome(K_GOOD));
      build_sid(t, random_outcome(K_GOOD));
      send(1, t, 6'd1);
      drain(5000, "sibling warm");
      change_index(s, t);
      earlier = accepted[0];
      send(0, s, 6'd4);
      while (accepted[0] == earlier) begin
        wait_cycles(1);
      end
      wait_cycles(offset);
      cmd_q.push_back(cmd_inval_all());
      wait_sync(5000, "invalidate all during a lookup");
      send(0, s, 6'd4);
      send(1, t, 6'd4);
      drain(10000, "after invalidate all");
    end

    // A level-1 beat of an older walk returns in the middle of the sweep
    for (int round = 0; round < 6; round++) begin
      s = sid_with_row(8'h02 + 8'(round));
      t = sibling_of(s);
      build_sid(s, random_outcome(K_GOOD));
      build_sid(t, random_outcome(K_GOOD));
      lat_once[l1_key(table_base, s)] = 60 + 30 * round;
      earlier = l1_reads_of(s);
      send(0, s, 6'd5);
      wait_l1_read(s, earlier);
      change_index(s, t);
      command(cmd_inval_all());
      wait_sync(5000, "invalidate all with a walk in flight");
      send(0, t, 6'd5);
      send(1, s, 6'd5);
      drain(10000, "after mid-sweep return");
    end
  endtask

  // A request parked with a fault code and its table repaired behind a sync
  function automatic bit outstanding(bit port, int unsigned target);
    foreach (out_q[port][i]) begin
      if (out_q[port][i].serial == target) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit read_pending(longint key);
    foreach (reads[i]) begin
      if (reads[i].key == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int reads_of_key(longint key);
    return (ste_reads.exists(key) ? ste_reads[key] : 0) + (l1_reads.exists(key) ? l1_reads[key] : 0);
  endfunction

  task automatic wait_answered(longint key, int earlier, string what);
    for (int i = 0; i < 5000; i++) begin
      if (reads_of_key(key) > earlier && !read_pending(key)) begin
        return;
      end
      wait_cycles(1);
    end
    fail($sformatf("%s: no answered walk read of %013h", what, key << 4));
  endtask

  // H misses and the NoC holds its level-1 read. F misses behind it and parks with fault 3 from a stream table
  // entry read answered SLVERR. The entry is then repaired, invalidated and synced while H's read is held, so the
  // TU must take F before cmd_sync_valid rises. With f a sibling of h, H's walk is stale and H walks again first.
  task automatic faulted_behind_sync(bit port, bit sibling, int hold);
    logic [19:0] h;
    logic [19:0] f;
    longint      f_key;
    int unsigned h_serial;
    int unsigned f_serial;
    int          earlier;
    string       where;
    where = port ? "AW" : "AR";
    where = {where, " request parked with a fault code behind ", sibling ? "a sibling's walk" : "another index's walk"};
    h = fresh_sid_new_index(2, -1);
    build_sid(h, random_outcome(K_GOOD));
    f = sibling ? sibling_of(h) : fresh_sid_new_index(2, -1);
    build_sid(f, random_outcome(K_GOOD));
    f_key = sid_ste_key(f);
    set_beat_resp(f_key, RESP_SLVERR);
    lat_once[l1_key(table_base, h)] = hold;

    earlier = l1_reads_of(h);
    send(port, h, 6'd5);
    h_serial = serial;
    wait_l1_read(h, earlier);
    send(port, f, port ? 6'd6 : 6'd5);
    f_serial = serial;
    wait_answered(f_key, 0, where);
    wait_cycles(30);
    if (!read_pending(l1_key(table_base, h)) || !outstanding(port, h_serial) || !outstanding(port, f_serial)) begin
      fail($sformatf("%s: case not reached, H's read answered or a request already left", where));
    end

    set_beat_resp(f_key, RESP_OKAY);
    command(cmd_inval(f));
    wait_sync(20000, where);
    if (outstanding(port, f_serial)) begin
      fail($sformatf("%s: sync completed before the TU took F (sid %05h)", where, f));
    end
    $display("%s: sync took %0d cycles to cmd_sync_valid, bound %0d", where, sync_last_cycles, sync_last_bound);
    drain(20000, where);
  endtask

  task automatic faulted_behind_syncs();
    tu_always_ready();
    arready_pct = 100;
    mem_lat_min = 4;
    mem_lat_max = 20;
    faulted_behind_sync(1'b0, 1'b0, 400);
    faulted_behind_sync(1'b0, 1'b1, 400);
    faulted_behind_sync(1'b1, 1'b1, 400);
  endtask

  task automatic test_sync_fault();
    bring_up();
    faulted_behind_syncs();
  endtask

  // The longest sync we can build: seven AR walks made stale by invalidate all ahead of an AR request parked with
  // a fault code, and eight AW misses that hold every tracker when the first of the seven walks again. The
  // shorter reads set below order the returns so.
  task automatic test_sync_worst();
    logic [19:0] heads [7];
    logic [19:0] writes [8];
    logic [19:0] f;
    bit          key_used [longint];
    int          latency;
    int unsigned f_serial;
    bring_up();
    tu_always_ready();
    if (!$value$plusargs("sync_latency=%d", latency)) begin
      latency = 700;
    end
    mem_lat_min = latency;
    mem_lat_max = latency;
    for (int k = 0; k < 16; k++) begin
      logic [19:0] sid;
      for (int tries = 0; tries < 100; tries++) begin
        sid = fresh_sid_new_index(2, -1);
        if (!key_used.exists(l1_key(table_base, sid))) begin
          break;
        end
      end
      key_used[l1_key(table_base, sid)] = 1'b1;
      build_sid(sid, random_outcome(K_GOOD));
      if (k < 7) begin
        heads[k] = sid;
      end else if (k < 15) begin
        writes[k - 7] = sid;
      end else begin
        f = sid;
      end
    end
    for (int k = 1; k < 7; k++) begin
      lat_once[l1_key(table_base, heads[k])] = latency - 100;
    end
    lat_once[l1_key(table_base, writes[0])] = latency - 150;
    set_beat_resp(sid_ste_key(f), RESP_SLVERR);
    lat_once[l1_key(table_base, f)] = 10;
    lat_once[sid_ste_key(f)] = 10;

    // Seven AR misses, then F, which faults at once and frees its tracker for the first AW miss
    for (int k = 0; k < 7; k++) begin
      send(0, heads[k], 6'(k + 1));
    end
    send(0, f, 6'd9);
    f_serial = serial;
    wait_answered(sid_ste_key(f), 0, "worst sync");
    for (int k = 0; k < 8; k++) begin
      send(1, writes[k], 6'(k));
    end
    wait_l1_read(writes[0], 0);
    wait_cycles(20);
    if (reads.size() != 8 || !outstanding(0, f_serial)) begin
      fail($sformatf("worst sync: %0d walk reads outstanding before the invalidate, 8 expected", reads.size()));
    end

    set_beat_resp(sid_ste_key(f), RESP_OKAY);
    command(cmd_inval_all());
    wait_sync(40 * latency + 5000, "worst sync");
    if (outstanding(0, f_serial)) begin
      fail($sformatf("worst sync: sync completed before the TU took F (sid %05h)", f));
    end
    $display("sync behind seven stale walks and eight AW walks, reads of %0d cycles: %0d cycles to cmd_sync_valid, bound %0d",
             latency, sync_last_cycles, sync_last_bound);
    if (sync_last_cycles < 16 * latency) begin
      fail($sformatf("worst sync: %0d cycles, under 16 reads in turn, so the case was not reached", sync_last_cycles));
    end
    drain(40 * latency + 5000, "worst sync");
  endtask

  // BIST through the TAP with traffic and walks outstanding
  task automatic test_bist(bit planted);
    logic [19:0] pool_all[$];
    string       macro;
    int          fail_bit;
    logic [8:0]  expected;
    bring_up();
    tu_pct[0] = 80;
    tu_pct[1] = 90;
    mem_lat_min = 100;
    mem_lat_max = 300;
    build_pool(pool_good, 64, K_GOOD, 2, -1);
    build_pool(pool_cold, 64, K_GOOD, 2, -1);
    warm(pool_good);
    pool_all = {pool_good, pool_cold};
    auto_pool[0] = pool_all;
    auto_pool[1] = pool_all;
    start_auto(0, 1 << 30, 80, 8);
    start_auto(1, 1 << 30, 80, 8);
    for (int i = 0; i < 3000 && reads.size() < 3; i++) begin
      wait_cycles(1);
    end
    if (reads.size() == 0) begin
      fail("no walk outstanding when BIST was started");
    end
    $display("BIST started with %0d walk reads outstanding and %0d requests in flight", reads.size(),
             out_q[0].size() + out_q[1].size());
    expected = '0;
    macro = "";
    if (planted) begin
      if (!$value$plusargs("planted=%s", macro)) begin
        macro = "g_bank[2].u_bank.u_tag_sram";
      end
      fail_bit = fail_bit_of(macro);
      if (fail_bit < 0) begin
        fail($sformatf("no FAIL bit for macro %s", macro));
      end else begin
        expected[fail_bit] = 1'b1;
      end
    end
    run_bist(expected, macro);
    $display("FIGURE bist_cycles %0d", bist_cycles);
    wait_cycles(800);
    if (planted) begin
      // A second run with the fault gone clears the sticky flags
      run_bist('0, "");

      // Each macro in turn
      for (int m = 0; m < 9; m++) begin
        if (m == 8) begin
          macro = "u_walk.u_cache_sram";
        end else if (m < 4) begin
          macro = $sformatf("g_bank[%0d].u_bank.u_data_sram", m);
        end else begin
          macro = $sformatf("g_bank[%0d].u_bank.u_tag_sram", m - 4);
        end
        expected = '0;
        expected[fail_bit_of(macro)] = 1'b1;
        if (fail_bit_of(macro) != m) begin
          fail($sformatf("FAIL bit of %s is %0d, expected %0d", macro, fail_bit_of(macro), m));
        end
        run_bist(expected, macro);
        wait_cycles(200);
      end
      run_bist('0, "");
    end
    auto_left[0] = 0;
    auto_left[1] = 0;
    drain(40000, "after BIST");
    warm(pool_all);
  endtask

  // Register access cut by a reset: kind 0 fab alone, 1 cfg alone, 2 both
  logic [31:0] harmless_value = 32'h0;
  int          episodes [3];
  int          episodes_err [3];
  int          episodes_cut [3];

  task automatic report_episodes();
    for (int k = 0; k < 3; k++) begin
      if (episodes[k] > 0) begin
        $display("register accesses cut by %s: %0d, answered with reg_err %0d, abandoned %0d, completed %0d",
                 k == 0 ? "rst_fab_n" : k == 1 ? "rst_cfg_n" : "both resets", episodes[k], episodes_err[k], episodes_cut[k],
                 episodes[k] - episodes_err[k] - episodes_cut[k]);
      end
    end
  endtask

  function automatic logic [11:0] harmless_address();
    return R_REGION + 12'(16 * (regions - 1)) + 12'h8;
  endfunction

  task automatic reg_episode(int kind, int delay, bit delay_in_fab, real length, bit write);
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] readback;
    bit          err;
    bit          done;
    bit          settled;
    logic [31:0] old_value;
    old_value = harmless_value;
    value = {20'($urandom), 12'h0};
    fork
      reg_access(write, harmless_address(), value, rdata, err, done);
      begin
        @(posedge reg_req);
        if (delay_in_fab) begin
          wait_cycles(delay);
        end else begin
          repeat (delay) @(posedge clk_cfg);
        end
        #($urandom_range(0, 900) / 1000.0);
        if (kind != 1) begin
          fab_reset_pulse(length, kind == 2);
        end
        if (kind == 1) begin
          rst_cfg_n = 1'b0;
          #(length);
          rst_cfg_n = 1'b1;
        end
      end
      begin
        if (kind == 2) begin
          @(negedge rst_fab_n);
          rst_cfg_n = 1'b0;
          #(length);
          rst_cfg_n = 1'b1;
        end
      end
    join

    // The access itself
    episodes[kind]++;
    if (!done) begin
      episodes_cut[kind]++;
    end else if (err) begin
      episodes_err[kind]++;
    end
    if (kind == 0 && delay == 0 && done && !err) begin
      fail("register access that met a fab reset at its request answered without reg_err");
    end
    if (kind == 0 && !done) begin
      fail($sformatf("register access lost across a fab reset (delay %0d)", delay));
    end
    if (done && !write && !err) begin
      if (rdata != old_value && !(kind != 1 && rdata == 32'h0)) begin
        fail($sformatf("register read cut by reset kind %0d at delay %0d returned %08h, expected %08h", kind, delay, rdata,
                       old_value));
      end
    end
    if (done && err && kind == 1) begin
      fail("reg_err on an access while clk_fab was not in reset");
    end

    // Read back until the fab side answers
    settled = 1'b0;
    for (int i = 0; i < 20 && !settled; i++) begin
      reg_access(1'b0, harmless_address(), 32'h0, readback, err, done);
      settled = done && !err;
    end
    if (!settled) begin
      fail("register port did not recover after a reset");
      return;
    end
    if (kind == 1) begin
      if (readback != old_value && !(write && readback == value)) begin
        fail($sformatf("after a cfg reset at delay %0d the register reads %08h, expected %08h%s", delay, readback, old_value,
                       write ? $sformatf(" or %08h", value) : ""));
      end
    end else begin
      if (readback != 32'h0 && !(write && readback == value)) begin
        fail($sformatf("after a fab reset at delay %0d the register reads %08h, expected 0%s", delay, readback,
                       write ? $sformatf(" or %08h", value) : ""));
      end
    end
    harmless_value = readback;
  endtask

  // An access in the first clk_cfg cycle after a reset ends
  task automatic first_register_access(bit fab_was_reset);
    logic [31:0] rdata;
    bit          err;
    bit          done;
    reg_access(1'b0, R_ID, 32'h0, rdata, err, done);
    if (!done) begin
      fail("first register access after a reset was not acknowledged");
    end else if (err) begin
      if (!fab_was_reset) begin
        fail("first register access after a cfg reset answered with reg_err");
      end
    end else if (rdata[31:8] != 24'h55f001) begin
      fail($sformatf("first register access after a reset read ID %08h", rdata));
    end
  endtask

  // A register access with rst_fab_n asserted alone at a given clk_fab cycle after the clk_cfg edge that takes the
  // request. The front end sees the fab reset at the third clk_cfg edge after rst_fab_n falls, through its two-flop
  // synchronizer. An access whose reg_ack rises before that edge was acknowledged by clk_fab before the reset, so it
  // carries the performed access's data and reg_err 0 although clk_fab is already in reset. One whose reg_ack rises
  // at that edge or later is answered with reg_err 1 and reg_rdata 0.
  int held_episodes [2];
  int held_episodes_err [2];
  int held_episodes_late [2];

  task automatic held_word_episode(int offset, real phase, real length, bit write);
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] readback;
    bit          err;
    bit          done;
    bit          settled;
    bit          seen;
    longint      edges;
    string       kind;
    string       when;
    kind = write ? "write" : "read";
    address = harmless_address();
    value = {20'($urandom) | 20'h1, 12'h0};
    if (!write) begin
      reg_write(address, value);
    end
    fork
      reg_access(write, address, value, rdata, err, done);
      begin
        real since;
        @(posedge reg_req);
        @(posedge clk_cfg);
        repeat (offset) @(posedge clk_fab);
        #(fab_period * phase);

        // Kept 50 ps away from the clk_cfg edges, where the synchronizer's first flop could take either value
        since = $realtime - cfg_edge_time;
        if (since < 0.05 || since > 4.95) begin
          #0.1;
        end
        fab_reset_pulse(length, 1'b0);
      end
    join
    if (!done) begin
      return;
    end

    // The access itself
    edges = reg_ack_cfg_cycle - fab_fall_cfg_cycle;
    seen = (edges >= 3);
    held_episodes[write]++;
    if (err) begin
      held_episodes_err[write]++;
    end else if (edges > 0) begin
      held_episodes_late[write]++;
    end
    when = edges > 0 ? $sformatf("at clk_cfg edge %0d after rst_fab_n fell", edges) : "before rst_fab_n fell";
    if (err && !seen) begin
      fail($sformatf("register %s with a %0.1f ns fab reset from clk_fab cycle %0d of the access: reg_err 1 %s, before the front end can see the reset",
                     kind, length, offset, when));
    end else if (!err && seen) begin
      fail($sformatf("register %s with a %0.1f ns fab reset from clk_fab cycle %0d of the access: reg_err 0 %s, after the front end has seen the reset",
                     kind, length, offset, when));
    end else if (!write && !err && rdata != value) begin
      fail($sformatf("register read with a %0.1f ns fab reset from clk_fab cycle %0d of the access returned %08h %s, expected %08h",
                     length, offset, rdata, when, value));
    end

    // The fab reset clears the register in every case
    settled = 1'b0;
    for (int i = 0; i < 20 && !settled; i++) begin
      reg_access(1'b0, address, 32'h0, readback, err, done);
      settled = done && !err;
    end
    if (!settled) begin
      fail("register port did not recover after a fab reset");
      return;
    end
    if (readback != 32'h0) begin
      fail($sformatf("after a fab reset from clk_fab cycle %0d of a register %s the register reads %08h, expected 0", offset,
                     kind, readback));
    end
    harmless_value = readback;
  endtask

  // Reads and writes with the fab reset in each clk_fab cycle from the edge that takes the request until after the
  // request has fallen in clk_fab
  task automatic held_word_sweep(real length, real phase);
    string kind;
    for (int k = 0; k < 2; k++) begin
      held_episodes[k] = 0;
      held_episodes_err[k] = 0;
      held_episodes_late[k] = 0;
    end
    for (int offset = 0; offset < 28; offset++) begin
      held_word_episode(offset, phase, length, 1'b0);
      held_word_episode(offset, phase, length, 1'b1);
    end
    for (int k = 0; k < 2; k++) begin
      kind = k ? "writes" : "reads";
      $display("register %s with a %0.1f ns fab reset in each clk_fab cycle: %0d, answered with reg_err %0d, performed %0d (%0d of them acknowledged after rst_fab_n fell)",
               kind, length, held_episodes[k], held_episodes_err[k], held_episodes[k] - held_episodes_err[k],
               held_episodes_late[k]);
      if (held_episodes_err[k] == 0) begin
        fail($sformatf("register %s with a %0.1f ns fab reset: none answered with reg_err, so the sweep began too late", kind, length));
      end
      if (held_episodes_late[k] == 0) begin
        fail($sformatf("register %s with a %0.1f ns fab reset: none acknowledged between the fall of rst_fab_n and the edge at which the front end sees it",
                       kind, length));
      end
    end
  endtask

  // Requests in the first clk_fab cycle after a fab reset ends
  task automatic first_requests();
    send(0, pool_good[0], 6'd1);
    send(1, pool_good[1], 6'd1);
    cmd_q.push_back(cmd_sync());
  endtask

  task automatic quiesce(string where);
    drain(40000, where);
  endtask

  task automatic restart_traffic(logic [19:0] pool[$], int count);
    auto_pool[0] = pool;
    auto_pool[1] = pool;
    start_auto(0, count, 70, 8);
    start_auto(1, count, 70, 8);
  endtask

  task automatic tap_after_reset();
    logic [31:0] out;
    tap_move(1'b0);
    tap_ir(IR_BYPASS);
    tap_shift(1'b0, 8, 32'hb5, out);
    if (out[7:0] != 8'h6a) begin
      fail($sformatf("BYPASS shifted out %02h for b5, expected 6a", out[7:0]));
    end
  endtask

  task automatic test_resets();
    logic [19:0] pool_all[$];
    logic [31:0] data;
    logic [10:0] status;
    bring_up();
    tu_pct[0] = 85;
    tu_pct[1] = 85;
    mem_lat_min = 4;
    mem_lat_max = 60;
    build_pool(pool_good, 48, K_GOOD, 2, -1);
    build_walk_faults(pool_fault, 5);
    pool_all = {pool_good, pool_fault};
    warm(pool_good);

    // rst_cfg_n alone in mid-traffic, cutting accesses in each phase
    restart_traffic(pool_all, 1 << 30);
    for (int delay = 0; delay < 12; delay += 2) begin
      reg_episode(1, delay, 1'b0, 25.0, delay % 4 == 0);
      first_register_access(1'b0);
    end
    rst_cfg_n = 1'b0;
    #23.3;
    rst_cfg_n = 1'b1;
    first_register_access(1'b0);
    reg_read(R_CTRL, data);
    if (data != 32'h1) begin
      fail($sformatf("CTRL reads %08h after a cfg reset, the fab registers must keep their values", data));
    end

    // trst_n alone while BIST runs: the BIST finishes
    tap_bist_start();
    wait_cycles(600);
    @(posedge tck);
    #3;
    tms <= 1'b1;
    trst_n = 1'b0;
    #25;
    trst_n = 1'b1;
    tap_after_reset();
    for (int i = 0; i < 300; i++) begin
      reg_read(R_STATUS, data);
      if (!data[2]) begin
        break;
      end
    end
    if (data[2]) begin
      fail("BIST did not finish after trst_n");
    end
    tap_bist_status(status);
    if (status[1:0] != 2'b10 || status[10:2] != '0) begin
      fail($sformatf("MBIST_STATUS %011b after a BIST cut by trst_n, expected DONE and no FAIL", status));
    end
    tap_bist_stop();

    // rst_fab_n alone after the bridge, TU and walk port are quiet
    auto_left[0] = 0;
    auto_left[1] = 0;
    for (int round = 0; round < 3; round++) begin
      restart_traffic(pool_all, 300);
      quiesce("earlier fab reset");
      wait_cycles($urandom_range(0, 5));
      #($urandom_range(0, 900) / 1000.0);
      fab_reset_pulse(30.0, 1'b0);
      first_requests();
      first_register_access(1'b1);
      drain(20000, "first requests after fab reset");
      wait_init_done();
      configure(4);
    end

    // rst_fab_n with the bridge, TU and NoC in mid-traffic
    for (int round = 0; round < 3; round++) begin
      restart_traffic(pool_all, 1 << 30);
      wait_cycles($urandom_range(100, 600));
      #($urandom_range(0, 900) / 1000.0);
      fab_reset_pulse(25.0, 1'b1);
      auto_left[0] = 0;
      auto_left[1] = 0;
      first_requests();
      first_register_access(1'b1);
      drain(20000, "first requests after fab reset in traffic");
      wait_init_done();
      configure(4);
    end

    // Register accesses cut by a fab reset, in turn at each phase
    for (int delay = 0; delay < 12; delay += 3) begin
      reg_episode(0, delay, 1'b0, 25.0, delay % 2 == 0);
      reg_episode(2, delay, 1'b0, 25.0, delay % 2 == 1);
    end
    held_word_sweep(45.0, 0.7);
    wait_init_done();
    configure(4);
    restart_traffic(pool_all, 300);
    drain(40000, "after resets");
    report_episodes();
  endtask

  // Resets at their minimum length of 20 ns
  task automatic test_reset_min();
    logic [19:0] pool_all[$];
    bring_up();
    tu_pct[0] = 75;
    tu_pct[1] = 90;
    mem_lat_min = 4;
    mem_lat_max = 40;
    build_pool(pool_good, 48, K_GOOD, 2, -1);
    build_walk_faults(pool_fault, 5);
    pool_all = {pool_good, pool_fault};

    // All three together from a random state
    for (int round = 0; round < 3; round++) begin
      restart_traffic(pool_all, 1 << 30);
      wait_cycles($urandom_range(200, 1500));
      #($urandom_range(0, 900) / 1000.0);
      tms <= 1'b1;
      rst_cfg_n = 1'b0;
      trst_n = 1'b0;
      fab_reset_pulse(20.0, 1'b1);
      rst_cfg_n = 1'b1;
      trst_n = 1'b1;
      auto_left[0] = 0;
      auto_left[1] = 0;
      first_requests();
      fork
        first_register_access(1'b1);
        tap_after_reset();
      join
      drain(20000, "after all resets");
      wait_init_done();
      configure(4);
    end

    // Each alone: fab after the ports are quiet, cfg and TAP in traffic
    for (int round = 0; round < 2; round++) begin
      restart_traffic(pool_all, 400);
      quiesce("earlier fab reset");
      #($urandom_range(0, 900) / 1000.0);
      fab_reset_pulse(20.0, 1'b0);
      first_requests();
      first_register_access(1'b1);
      drain(20000, "after fab reset");
      wait_init_done();
      configure(4);
      restart_traffic(pool_all, 1 << 30);
      wait_cycles($urandom_range(50, 300));
      #($urandom_range(0, 900) / 1000.0);
      rst_cfg_n = 1'b0;
      #20.0;
      rst_cfg_n = 1'b1;
      first_register_access(1'b0);
      @(negedge tck);
      tms <= 1'b1;
      #($urandom_range(0, 9000) / 1000.0);
      trst_n = 1'b0;
      #20.0;
      trst_n = 1'b1;
      tap_after_reset();
      auto_left[0] = 0;
      auto_left[1] = 0;
      quiesce("after cfg and TAP resets");
    end

    // In each cycle of a register transfer
    for (int delay = 0; delay < 48; delay++) begin
      reg_episode(0, delay, 1'b1, 20.0, delay % 2 == 0);
    end
    held_word_sweep(20.0, 0.3);
    for (int delay = 0; delay < 12; delay++) begin
      reg_episode(1, delay, 1'b0, 20.0, delay % 2 == 0);
      reg_episode(2, delay, 1'b0, 20.0, delay % 2 == 1);
    end
    wait_init_done();
    configure(4);
    restart_traffic(pool_all, 300);
    drain(40000, "after minimum resets");
    report_episodes();
  endtask

  // Resets asserted between edges with every valid held high
  task automatic test_reset_edges();
    logic [31:0] out;
    bit          out_bit;
    bit          en_bit;
    logic [4:0]  pattern;
    bring_up();
    tu_always_ready();
    build_pool(pool_good, 32, K_GOOD, 2, -1);
    warm(pool_good);
    keep_valid_in_reset = 1'b1;
    for (int round = 0; round < 8; round++) begin
      restart_traffic(pool_good, 1 << 30);
      auto_pct[0] = 100;
      auto_pct[1] = 100;
      cmd_q.push_back(cmd_sync());
      wait_cycles($urandom_range(20, 200));
      @(posedge clk_fab);
      #(fab_period * (0.05 + 0.1 * round));
      rvalid_hold = 1'b1;
      fab_reset_pulse(20.0 + 3.0 * round, 1'b1);
      wait_cycles(2);
      rvalid_hold = 1'b0;
      auto_left[0] = 0;
      auto_left[1] = 0;
      cmd_q.delete();
      drain(20000, "after fab reset between edges");
      wait_init_done();
      configure(4);
    end
    keep_valid_in_reset = 1'b0;

    // rst_cfg_n between clk_cfg edges with reg_req held
    reg_drop_in_reset = 1'b0;
    for (int round = 0; round < 6; round++) begin
      @(negedge clk_cfg);
      reg_req = 1'b1;
      reg_we = 1'b0;
      reg_addr = R_ID;
      reg_outstanding = 1'b1;
      repeat (round) @(posedge clk_cfg);
      #(0.4 + 0.7 * round);
      rst_cfg_n = 1'b0;
      #(20.0 + 2.1 * round);
      @(negedge clk_cfg);
      reg_req = 1'b0;
      #1.3;
      rst_cfg_n = 1'b1;
      reg_outstanding = 1'b0;
      first_register_access(1'b0);
    end
    reg_drop_in_reset = 1'b1;

    // TAP released with TMS 1, then 0, 1, 0, 0 reaches Shift-DR at once
    for (int round = 0; round < 4; round++) begin
      @(negedge tck);
      tms <= 1'b1;
      #(1.0 + 2.0 * round);
      trst_n = 1'b0;
      #(20.0 + 5.0 * round);
      @(posedge tck);
      #(2.0 + 3.0 * round);
      trst_n = 1'b1;
      tap_move(1'b0);
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      pattern = 5'b10110 ^ 5'(round);
      out = '0;
      for (int i = 0; i < 6; i++) begin
        tap_step(i == 5, i < 5 ? pattern[i] : 1'b0, out_bit, en_bit);
        out[i] = out_bit;
        if (!en_bit) begin
          fail("tdo_en low in Shift-DR after trst_n");
        end
      end
      tap_move(1'b1);
      tap_move(1'b0);
      if (out[5:0] != {pattern, 1'b0}) begin
        fail($sformatf("BYPASS after trst_n shifted %06b, expected %06b: TMS 0,1,0,0 did not reach Shift-DR", out[5:0],
                       {pattern, 1'b0}));
      end
    end
    restart_traffic(pool_good, 300);
    drain(40000, "after reset edges");
  endtask

  // ECC through ERR_INJECT, register read-back and CTRL.EN
  task automatic ecc_case(logic [19:0] sid, logic [3:0] inject, int walks_expected, logic [2:0] status_expected);
    logic [31:0] data;
    bit          err;
    bit          done;
    int          earlier;
    reg_access(1'b1, R_ECC_STATUS, 32'h7, data, err, done);
    reg_read(R_ECC_STATUS, data);
    if (data != 32'h0) begin
      fail($sformatf("ECC_STATUS reads %08h after writing 7", data));
    end
    command(cmd_inval(sid));
    wait_sync(5000, "ECC invalidate");
    reg_access(1'b1, R_ERR_INJECT, 32'(inject), data, err, done);
    reg_read(R_ERR_INJECT, data);
    if (data != 32'(inject)) begin
      fail($sformatf("ERR_INJECT reads %08h after writing %0h", data, inject));
    end
    earlier = ste_reads_of(sid);
    send(0, sid, 6'd1);
    drain(5000, "ECC first lookup");
    reg_read(R_ERR_INJECT, data);
    if (data != 32'h0) begin
      fail($sformatf("ERR_INJECT reads %08h after a fill took it", data));
    end
    send(1, sid, 6'd1);
    send(0, sid, 6'd2);
    drain(5000, "ECC later lookups");
    if (ste_reads_of(sid) - earlier != walks_expected) begin
      fail($sformatf("ERR_INJECT %0h: %0d walks of sid %05h, expected %0d", inject, ste_reads_of(sid) - earlier, sid,
                     walks_expected));
    end
    reg_read(R_ECC_STATUS, data);
    if (data != 32'(status_expected)) begin
      fail($sformatf("ERR_INJECT %0h: ECC_STATUS %08h, expected %08h", inject, data, status_expected));
    end
  endtask

  // A good StreamID in the set of base with another tag
  function automatic logic [19:0] same_set_sid(logic [19:0] base);
    logic [19:0] sid;
    sid = base;
    for (int tries = 0; tries < 1000; tries++) begin
      sid[19:10] = 10'($urandom);
      if (!sid_used.exists(int'(sid))) begin
        break;
      end
    end
    sid_used[int'(sid)] = 1'b1;
    set_use[int'(sid[9:0])]++;
    return sid;
  endfunction

  // Victim order after reset: fills A, B, C in one set of each bank
  task automatic check_victim_order();
    logic [19:0] first[4];
    logic [19:0] second[4];
    logic [19:0] third[4];
    int          before_first[4];
    int          before_second[4];
    int          before_third[4];
    for (int b = 0; b < 4; b++) begin
      first[b] = fresh_sid(3, b);
      second[b] = same_set_sid(first[b]);
      third[b] = same_set_sid(first[b]);
      build_sid(first[b], random_outcome(K_GOOD));
      build_sid(second[b], random_outcome(K_GOOD));
      build_sid(third[b], random_outcome(K_GOOD));
    end
    for (int b = 0; b < 4; b++) send(0, first[b], 6'(b));
    drain(5000, "victim order, first fills");
    for (int b = 0; b < 4; b++) send(0, second[b], 6'(b));
    drain(5000, "victim order, second fills");
    for (int b = 0; b < 4; b++) send(0, third[b], 6'(b));
    drain(5000, "victim order, third fills");
    for (int b = 0; b < 4; b++) begin
      before_first[b] = ste_reads_of(first[b]);
      before_second[b] = ste_reads_of(second[b]);
      before_third[b] = ste_reads_of(third[b]);
    end

    // LFSR reads 4 at the third fill, so way 0 (the first) went
    for (int b = 0; b < 4; b++) send(1, second[b], 6'(b));
    drain(5000, "victim order, second again");
    for (int b = 0; b < 4; b++) send(1, first[b], 6'(b));
    drain(5000, "victim order, first again");

    // LFSR reads 8 at the refill of the first, so way 0 (the third) went
    for (int b = 0; b < 4; b++) send(0, third[b], 6'(b));
    drain(5000, "victim order, third again");
    for (int b = 0; b < 4; b++) begin
      if (ste_reads_of(second[b]) != before_second[b] || ste_reads_of(first[b]) != before_first[b] + 1
          || ste_reads_of(third[b]) != before_third[b] + 1) begin
        fail($sformatf("bank %0d victim order: re-walks %0d %0d %0d of sids %05h %05h %05h, expected 1 0 1", b,
                       ste_reads_of(first[b]) - before_first[b], ste_reads_of(second[b]) - before_second[b],
                       ste_reads_of(third[b]) - before_third[b], first[b], second[b], third[b]));
      end
    end
  endtask

  // A sibling walk takes the level-1 descriptor from the walk cache
  task automatic check_walk_cache_hits();
    logic [19:0] sid;
    logic [19:0] sibling;
    longint      key;
    int          earlier_reads;
    for (int i = 0; i < 4; i++) begin
      sid = fresh_sid_new_index(2, i);
      build_sid(sid, random_outcome(K_GOOD));
      sibling = sid;
      for (int tries = 0; tries < 1000; tries++) begin
        sibling[7:0] = 8'($urandom);
        if (!sid_used.exists(int'(sibling)) && !set_use.exists(int'(sibling[9:0]))) begin
          break;
        end
      end
      sid_used[int'(sibling)] = 1'b1;
      build_sid(sibling, random_outcome(K_GOOD));
      key = l1_key(table_base, sid);
      send(i % 2, sid, 6'd3);
      drain(5000, "walk cache, first walk");
      earlier_reads = l1_reads.exists(key) ? l1_reads[key] : 0;
      if (earlier_reads == 0) begin
        fail($sformatf("no level-1 read for sid %05h", sid));
      end
      send(i % 2, sibling, 6'd3);
      drain(5000, "walk cache, sibling walk");
      if (l1_reads[key] != earlier_reads) begin
        fail($sformatf("sibling %05h of %05h read its level-1 descriptor again", sibling, sid));
      end
      if (ste_reads_of(sibling) != 1) begin
        fail($sformatf("sibling %05h walked %0d times, expected 1", sibling, ste_reads_of(sibling)));
      end
    end
  endtask

  // Every region register holds all ones and all zeros
  task automatic check_region_registers();
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] patterns[4] = '{32'hffff_ffff, 32'h0, 32'h5555_5555, 32'haaaa_aaaa};
    foreach (patterns[k]) begin
      for (int r = 0; r < regions; r++) begin
        for (int w = 0; w < 4; w++) begin
          address = R_REGION + 12'(16 * r + 4 * w);
          reg_write(address, patterns[k]);
          reg_read(address, data);
          if (data != reg_expected(cfg_now(), address)) begin
            fail($sformatf("region register %03h reads %08h after writing %08h, expected %08h", address, data, patterns[k],
                           reg_expected(cfg_now(), address)));
          end
        end
      end
    end
  endtask

  // Region edges at page 0 and the top page, with every region open
  task automatic region_edge_requests(logic [39:0] base, logic [39:0] limit, logic [39:0] page, int expected_fault);
    logic [19:0] sid;
    outcome_t    o;
    request_t    q;
    int          earlier_count;
    for (int r = 0; r < regions; r++) begin
      reg_write(R_REGION + 12'(16 * r), {base[19:0], 11'h0, 1'b1});
      reg_write(R_REGION + 12'(16 * r) + 12'h4, {12'h0, base[39:20]});
      reg_write(R_REGION + 12'(16 * r) + 12'h8, {limit[19:0], 12'h0});
      reg_write(R_REGION + 12'(16 * r) + 12'hc, {12'h0, limit[39:20]});
    end
    sid = fresh_sid(2, -1);
    o = random_outcome(K_GOOD);
    o.region_mask = '1;
    build_sid(sid, o);
    earlier_count = fault_count[expected_fault];
    for (int i = 0; i < 4; i++) begin
      q = make_request(i % 2, sid, 6'(i));
      q.addr[51:12] = page;
      q.ssidv = 1'b0;
      src_q[i % 2].push_back(q);
    end
    drain(5000, "region edges");
    if (fault_count[expected_fault] - earlier_count != 4) begin
      fail($sformatf("page %010h in regions %010h to %010h: %0d of 4 results with fault %0d", page, base, limit,
                     fault_count[expected_fault] - earlier_count, expected_fault));
    end
  endtask

  task automatic check_region_edges();
    region_edge_requests(40'h1, '1, 40'h0, int'(F_REGION));
    region_edge_requests(40'h1, '1, 40'h1, 0);
    region_edge_requests(40'h0, 40'hff_ffff_fffe, '1, int'(F_REGION));
    region_edge_requests(40'h0, 40'hff_ffff_fffe, 40'hff_ffff_fffe, 0);
    for (int r = 0; r < regions; r++) begin
      reg_write(R_REGION + 12'(16 * r), 32'h0);
    end
  endtask

  task automatic check_ecc_quiet(string where);
    logic [31:0] data;
    reg_read(R_ECC_STATUS, data);
    if (data != 32'h0) begin
      fail($sformatf("ECC_STATUS reads %08h %s with no error injected", data, where));
    end
  endtask

  task automatic test_ecc();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] mask;
    logic [11:0] address;
    bit          err;
    bit          done;
    logic [11:0] unmapped[$];
    bring_up();
    tu_always_ready();
    build_pool(pool_good, 32, K_GOOD, 2, -1);
    build_pool(pool_fault, 16, K_ENTRY_FAULTS, 2, -1);
    check_victim_order();
    check_walk_cache_hits();
    warm(pool_good);
    check_ecc_quiet("after the warm-up");

    // Single and double errors in entry and tag
    for (int i = 0; i < 2; i++) begin
      ecc_case(pool_good[4 * i], 4'h1, 1, 3'b001);
      ecc_case(pool_good[4 * i + 1], 4'h2, 2, 3'b010);
      ecc_case(pool_good[4 * i + 2], 4'h4, 2, 3'b100);
      ecc_case(pool_good[4 * i + 3], 4'h8, 2, 3'b100);
    end

    // The same in every bank
    for (int b = 0; b < 4; b++) begin
      pool_cold.delete();
      build_pool(pool_cold, 6, K_GOOD, 2, b);
      warm(pool_cold);
      reg_write(R_ECC_STATUS, 32'h7);
      warm(pool_cold);
      check_ecc_quiet($sformatf("after hits in bank %0d", b));
      ecc_case(pool_cold[0], 4'h1, 1, 3'b001);
      ecc_case(pool_cold[1], 4'h2, 2, 3'b010);
      ecc_case(pool_cold[2], 4'h4, 2, 3'b100);
      ecc_case(pool_cold[3], 4'h8, 2, 3'b100);
      ecc_case(pool_cold[4], 4'h2, 2, 3'b010);
      ecc_case(pool_cold[5], 4'h1, 1, 3'b001);
    end

    // Read-back of every register
    reg_read(R_STATUS, data);
    if (data[2:0] != 3'b001) begin
      fail($sformatf("STATUS reads %08h when idle, expected INIT_DONE alone", data));
    end
    for (int r = 0; r < 24; r++) begin
      case (r)
        0: begin address = R_WALK_ATTR; mask = 32'h0000_00f7; end
        1: begin address = R_STRTAB_LO; mask = 32'hffff_f000; end
        2: begin address = R_STRTAB_HI; mask = 32'h000f_ffff; end
        default: begin
          address = R_REGION + 12'(16 * ((r - 3) % regions)) + 12'(4 * ((r - 3) % 4));
          mask = (address[3:2] == 2'd0) ? 32'hffff_f001 : (address[3:2] == 2'd2) ? 32'hffff_f000 : 32'h000f_ffff;
        end
      endcase
      value = {$urandom};
      reg_write(address, value);
      reg_read(address, data);
      if (data != (value & mask) || data != reg_expected(cfg_now(), address)) begin
        fail($sformatf("register %03h reads %08h after writing %08h", address, data, value));
      end
    end
    for (int r = 0; r < regions; r++) begin
      for (int k = 0; k < 4; k++) begin
        address = R_REGION + 12'(16 * r + 4 * k);
        reg_read(address, data);
        if (data != reg_expected(cfg_now(), address)) begin
          fail($sformatf("region register %03h reads %08h, expected %08h", address, data, reg_expected(cfg_now(), address)));
        end
      end
    end
    unmapped = '{12'h00c, 12'h01c, 12'h028, 12'h030, 12'h0fc, 12'hffc, 12'h800};
    if (regions < 20) begin
      unmapped.push_back(R_REGION + 12'(16 * regions));
    end
    foreach (unmapped[i]) begin
      reg_access(1'b1, unmapped[i], 32'hffff_ffff, data, err, done);
      reg_read(unmapped[i], data);
      if (data != 32'h0) begin
        fail($sformatf("unmapped address %03h reads %08h", unmapped[i], data));
      end
    end
    check_region_registers();
    check_region_edges();
    reg_write(R_CTRL, 32'hffff_fffe);
    reg_read(R_CTRL, data);
    if (data != 32'h0) begin
      fail($sformatf("CTRL reads %08h after writing fffffffe", data));
    end
    configure(regions - 1);

    // CTRL.EN = 0 gives DISABLED, on hits and misses alike
    reg_write(R_CTRL, 32'h0);
    auto_pool[0] = {pool_good, pool_fault};
    auto_pool[1] = {pool_good, pool_fault};
    start_auto(0, 200, 100, 8);
    start_auto(1, 200, 100, 8);
    drain(20000, "CTRL.EN 0");
    if (fault_count[15] < 400) begin
      fail($sformatf("only %0d DISABLED results with CTRL.EN 0", fault_count[15]));
    end

    // CTRL.EN toggled under traffic
    start_auto(0, 600, 100, 8);
    start_auto(1, 600, 100, 8);
    for (int i = 0; i < 6; i++) begin
      reg_write(R_CTRL, 32'(i % 2 == 0));
      wait_cycles(100);
    end
    reg_write(R_CTRL, 32'h1);
    drain(20000, "CTRL.EN toggled");
    start_auto(0, 200, 100, 8);
    start_auto(1, 200, 100, 8);
    drain(20000, "CTRL.EN 1");
  endtask

  task automatic run_test(string name);
    case (name)
      "hits": test_hits();
      "mixed": test_mixed();
      "workload": test_workload();
      "walk_errors": test_walk_errors();
      "order": test_order();
      "sibling": test_sibling();
      "bist": test_bist(1'b0);
      "bist_fault": test_bist(1'b1);
      "resets": test_resets();
      "reset_min": test_reset_min();
      "reset_edges": test_reset_edges();
      "ecc": test_ecc();
      "sync_fault": test_sync_fault();
      "sync_worst": test_sync_worst();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
