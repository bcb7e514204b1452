// Self-checking top-level testbench of the stream security filter
module ssf_tb;
  import ssf_bench_pkg::*;
  import ssf_tb_pkg::*;

  // Clocks and resets
  real  fab_period = 0.938;
  logic clk_fab = 1'b0;
  logic clk_cfg = 1'b0;
  logic tck = 1'b0;
  logic rst_fab_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic trst_n = 1'b1;
  bit   tck_run = 1'b1;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  // Ingress, driven by the bridge model
  logic        ar_valid = 1'b0;
  logic        ar_ready;
  logic [51:0] ar_addr = '0;
  logic [5:0]  ar_id = '0;
  logic [7:0]  ar_len = '0;
  logic [2:0]  ar_size = '0;
  logic [1:0]  ar_burst = '0;
  logic [2:0]  ar_prot = '0;
  logic [3:0]  ar_cache = '0;
  logic [19:0] ar_sid = '0;
  logic [19:0] ar_ssid = '0;
  logic        ar_ssidv = 1'b0;
  logic        aw_valid = 1'b0;
  logic        aw_ready;
  logic [51:0] aw_addr = '0;
  logic [5:0]  aw_id = '0;
  logic [7:0]  aw_len = '0;
  logic [2:0]  aw_size = '0;
  logic [1:0]  aw_burst = '0;
  logic [2:0]  aw_prot = '0;
  logic [3:0]  aw_cache = '0;
  logic [19:0] aw_sid = '0;
  logic [19:0] aw_ssid = '0;
  logic        aw_ssidv = 1'b0;

  // Results, taken by the TU model
  logic        tu_ar_valid;
  logic        tu_ar_ready = 1'b0;
  logic [51:0] tu_ar_addr;
  logic [5:0]  tu_ar_id;
  logic [7:0]  tu_ar_len;
  logic [2:0]  tu_ar_size;
  logic [1:0]  tu_ar_burst;
  logic [2:0]  tu_ar_prot;
  logic [3:0]  tu_ar_cache;
  logic [19:0] tu_ar_sid;
  logic [19:0] tu_ar_ssid;
  logic        tu_ar_ssidv;
  logic [1:0]  tu_ar_sec;
  logic        tu_ar_bypass;
  logic [19:0] tu_ar_ctx;
  logic [3:0]  tu_ar_fault;
  logic        tu_aw_valid;
  logic        tu_aw_ready = 1'b0;
  logic [51:0] tu_aw_addr;
  logic [5:0]  tu_aw_id;
  logic [7:0]  tu_aw_len;
  logic [2:0]  tu_aw_size;
  logic [1:0]  tu_aw_burst;
  logic [2:0]  tu_aw_prot;
  logic [3:0]  tu_aw_cache;
  logic [19:0] tu_aw_sid;
  logic [19:0] tu_aw_ssid;
  logic        tu_aw_ssidv;
  logic [1:0]  tu_aw_sec;
  logic        tu_aw_bypass;
  logic [19:0] tu_aw_ctx;
  logic [3:0]  tu_aw_fault;

  // Walk port, answered by the memory model
  logic         wlk_arvalid;
  logic         wlk_arready = 1'b0;
  logic [51:0]  wlk_araddr;
  logic [2:0]   wlk_arid;
  logic [7:0]   wlk_arlen;
  logic [2:0]   wlk_arsize;
  logic [1:0]   wlk_arburst;
  logic [2:0]   wlk_arprot;
  logic [3:0]   wlk_arcache;
  logic         wlk_rvalid = 1'b0;
  logic         wlk_rready;
  logic [127:0] wlk_rdata = '0;
  logic [2:0]   wlk_rid = '0;
  logic [1:0]   wlk_rresp = '0;
  logic         wlk_rlast = 1'b0;

  // Commands
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data = '0;
  logic         cmd_sync_valid;
  logic         cmd_sync_ready = 1'b0;
  logic [15:0]  cmd_sync_tag;

  // Register port
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_err;

  // TAP
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;

  ssf dut (.*);

  // Run state
  longint cycle = 0;
  longint cfg_cycle = 0;
  int     errors = 0;
  string  first_error = "";
  string  test = "";
  int     seed = 1;
  int     regions = 16;
  bit     finished = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= 20) begin
      $display("ERROR %0t ns cycle %0d: %s", $realtime, cycle, message);
    end
  endtask

  task automatic finish_run();
    finished = 1'b1;
    $display("ready counted from %0d fab reset releases", reset_ready_releases);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endtask

  // Clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", fab_period)) begin
      fab_period = 0.938;
    end
    forever begin
      #(fab_period / 2.0) clk_fab = ~clk_fab;
    end
  end

  initial begin
    #1.7;
    forever begin
      #2.5 clk_cfg = ~clk_cfg;
    end
  end

  initial begin
    #3.1;
    forever begin
      #10.0;
      if (tck_run) begin
        tck = ~tck;
      end else begin
        tck = 1'b0;
      end
    end
  end

  // Configuration shadow and its epochs
  config_t cfg_hist[$];
  bit      cfg_pending = 1'b0;
  config_t cfg_pending_value;
  int      reset_epoch = 0;

  function automatic config_t cfg_now();
    return cfg_hist[cfg_hist.size() - 1];
  endfunction

  function automatic int epoch_now();
    return cfg_hist.size() - 1;
  endfunction

  // Stream table memory, one 16-byte beat a key (address bits 51:4), with resp
  logic [129:0] mem [longint];
  typedef struct {
    longint       key;
    logic [129:0] value;
    longint       t_to;
  } old_beat_t;
  old_beat_t old_beats[$];
  bit        has_old [longint];
  bit        l2_page [longint];
  bit        l1_page [longint];
  longint    global_floor = 0;
  longint    sid_floor [int];

  function automatic logic [129:0] mem_read(longint key);
    if (mem.exists(key)) begin
      return mem[key];
    end
    return '0;
  endfunction

  task automatic mem_write(longint key, logic [129:0] value);
    if (mem_read(key) != value) begin
      old_beats.push_back('{key: key, value: mem_read(key), t_to: cycle});
      has_old[key] = 1'b1;
    end
    mem[key] = value;
  endtask

  function automatic longint l1_key(logic [39:0] base, logic [19:0] sid);
    logic [51:0] address;
    address = {base, 12'h0} + 52'(sid[19:8]) * 8;
    return longint'(address[51:4]);
  endfunction

  function automatic longint ste_key(logic [39:0] l2ptr, logic [19:0] sid);
    return longint'({l2ptr, sid[7:0]});
  endfunction

  task automatic set_l1(logic [19:0] sid, bit valid, logic [39:0] l2ptr);
    logic [129:0] beat;
    logic [63:0]  descriptor;
    longint       key;
    key = l1_key(cfg_now().strtab_base, sid);
    beat = mem_read(key);
    descriptor = {$urandom, $urandom};
    descriptor[0] = valid;
    descriptor[51:12] = l2ptr;
    if (sid[8]) begin
      beat[127:64] = descriptor;
    end else begin
      beat[63:0] = descriptor;
    end
    mem_write(key, beat);
    l2_page[longint'(l2ptr)] = 1'b1;
  endtask

  task automatic set_beat_resp(longint key, logic [1:0] resp);
    logic [129:0] beat;
    beat = mem_read(key);
    beat[129:128] = resp;
    mem_write(key, beat);
  endtask

  function automatic logic [63:0] l1_descriptor(logic [39:0] base, logic [19:0] sid);
    logic [129:0] beat;
    beat = mem_read(l1_key(base, sid));
    return sid[8] ? beat[127:64] : beat[63:0];
  endfunction

  task automatic set_ste(logic [19:0] sid, logic [127:0] ste);
    logic [63:0]  descriptor;
    logic [129:0] beat;
    longint       key;
    descriptor = l1_descriptor(cfg_now().strtab_base, sid);
    key = ste_key(descriptor[51:12], sid);
    beat = mem_read(key);
    beat[127:0] = ste;
    mem_write(key, beat);
  endtask

  function automatic longint sid_ste_key(logic [19:0] sid);
    logic [63:0] descriptor;
    descriptor = l1_descriptor(cfg_now().strtab_base, sid);
    return ste_key(descriptor[51:12], sid);
  endfunction

  // Beats the DUT may still use for a StreamID: the current one and every
  // one replaced after the last invalidate of that StreamID that a sync closed
  function automatic longint floor_of(logic [19:0] sid);
    longint f;
    f = global_floor;
    if (sid_floor.exists(int'(sid)) && sid_floor[int'(sid)] > f) begin
      f = sid_floor[int'(sid)];
    end
    return f;
  endfunction

  task automatic usable_beats(input longint key, input longint floor, ref logic [129:0] list[$]);
    list.delete();
    list.push_back(mem_read(key));
    if (has_old.exists(key)) begin
      foreach (old_beats[i]) begin
        if (old_beats[i].key == key && old_beats[i].t_to > floor) begin
          list.push_back(old_beats[i].value);
        end
      end
    end
  endtask

  task automatic allowed_outcomes(logic [19:0] sid, config_t c, ref outcome_t list[$]);
    logic [129:0] l1_beats[$];
    logic [129:0] ste_beats[$];
    logic [63:0]  descriptor;
    outcome_t     o;
    longint       floor;
    floor = floor_of(sid);
    usable_beats(l1_key(c.strtab_base, sid), floor, l1_beats);
    foreach (l1_beats[i]) begin
      o = '0;
      if (l1_beats[i][129:128] == RESP_SLVERR) begin
        o.walk_fault = F_SLVERR;
        list.push_back(o);
        continue;
      end
      if (l1_beats[i][129:128] == RESP_DECERR) begin
        o.walk_fault = F_DECERR;
        list.push_back(o);
        continue;
      end
      descriptor = sid[8] ? l1_beats[i][127:64] : l1_beats[i][63:0];
      if (!descriptor[0]) begin
        o.walk_fault = F_L1_INVALID;
        list.push_back(o);
        continue;
      end
      usable_beats(ste_key(descriptor[51:12], sid), floor, ste_beats);
      foreach (ste_beats[j]) begin
        if (ste_beats[j][129:128] == RESP_SLVERR) begin
          o = '0;
          o.walk_fault = F_SLVERR;
        end else if (ste_beats[j][129:128] == RESP_DECERR) begin
          o = '0;
          o.walk_fault = F_DECERR;
        end else begin
          o = ste_outcome(ste_beats[j][127:0]);
        end
        list.push_back(o);
      end
    end
  endtask

  // The single outcome a quiet table gives now
  function automatic outcome_t current_outcome(logic [19:0] sid);
    logic [129:0] beat;
    logic [63:0]  descriptor;
    outcome_t     o;
    o = '0;
    beat = mem_read(l1_key(cfg_now().strtab_base, sid));
    if (beat[129:128] == RESP_SLVERR) begin
      o.walk_fault = F_SLVERR;
      return o;
    end
    if (beat[129:128] == RESP_DECERR) begin
      o.walk_fault = F_DECERR;
      return o;
    end
    descriptor = sid[8] ? beat[127:64] : beat[63:0];
    if (!descriptor[0]) begin
      o.walk_fault = F_L1_INVALID;
      return o;
    end
    beat = mem_read(ste_key(descriptor[51:12], sid));
    if (beat[129:128] == RESP_SLVERR) begin
      o.walk_fault = F_SLVERR;
      return o;
    end
    if (beat[129:128] == RESP_DECERR) begin
      o.walk_fault = F_DECERR;
      return o;
    end
    return ste_outcome(beat[127:0]);
  endfunction

  // Stream table building
  logic [39:0] table_base = 40'h00080_0000;
  int          l2_next = 0;

  function automatic logic [39:0] new_l2_page();
    l2_next++;
    return 40'h00200_0000 + 40'(l2_next);
  endfunction

  function automatic logic [51:0] region_address(int r);
    logic [51:0] a;
    a = {$urandom, $urandom};
    a[51:32] = '0;
    a[51:12] = 40'(r + 1) << 20 | 40'($urandom_range(0, 32'hfffff));
    return a;
  endfunction

  function automatic logic [51:0] outside_address();
    logic [51:0] a;
    a = {$urandom, $urandom};
    a[51:12] = 40'h0_0000_0100 + 40'($urandom_range(0, 32'hffff));
    return a;
  endfunction

  // Outcome kinds that the tests build
  localparam int K_GOOD = 0;
  localparam int K_ENTRY_FAULTS = 1;
  localparam int K_STE_INVALID = 2;

  function automatic outcome_t random_outcome(int kind);
    outcome_t o;
    o = '0;
    o.bypass = 1'($urandom);
    o.sec = 2'($urandom);
    o.prot_ovr = 1'($urandom);
    o.prot = 3'($urandom);
    o.cache_ovr = 1'($urandom);
    o.cache = 4'($urandom);
    o.ctx = 20'($urandom);
    o.ssid_en = 1'b1;
    o.region_mask = 20'($urandom) | 20'h1;
    if (kind == K_ENTRY_FAULTS) begin
      case ($urandom_range(0, 4))
        0: o.abort = 1'b1;
        1: o.ssid_en = 1'b0;
        2: o.rd_deny = 1'b1;
        3: o.wr_deny = 1'b1;
        default: o.region_mask = 20'h0;
      endcase
    end
    if (kind == K_STE_INVALID) begin
      o.walk_fault = F_STE_INVALID;
    end
    return o;
  endfunction

  task automatic build_sid(logic [19:0] sid, outcome_t o);
    logic [63:0] descriptor;
    descriptor = l1_descriptor(cfg_now().strtab_base, sid);
    if (!descriptor[0]) begin
      set_l1(sid, 1'b1, new_l2_page());
    end
    set_ste(sid, make_ste(o, {$urandom, $urandom, $urandom, $urandom}));
  endtask

  // StreamIDs with at most max_per_set of them in one bank set, away from used ones
  bit           sid_used [int];
  int           set_use [int];

  function automatic logic [19:0] fresh_sid(int max_per_set, int bank);
    logic [19:0] sid;
    for (int tries = 0; tries < 100000; tries++) begin
      sid = 20'($urandom);
      if (bank >= 0) begin
        sid[1:0] = 2'(bank) ^ sid[9:8];
      end
      if (sid_used.exists(int'(sid))) begin
        continue;
      end
      if (set_use.exists(int'(sid[9:0])) && set_use[int'(sid[9:0])] >= max_per_set) begin
        continue;
      end
      sid_used[int'(sid)] = 1'b1;
      if (set_use.exists(int'(sid[9:0]))) begin
        set_use[int'(sid[9:0])]++;
      end else begin
        set_use[int'(sid[9:0])] = 1;
      end
      return sid;
    end
    return 20'h0;
  endfunction

  // A StreamID whose level-1 descriptor no earlier StreamID has brought into the walk cache
  function automatic logic [19:0] fresh_sid_new_index(int max_per_set, int bank);
    logic [19:0] sid;
    for (int tries = 0; tries < 1000; tries++) begin
      sid = fresh_sid(max_per_set, bank);
      if (!l1_descriptor(table_base, sid)[0]) begin
        return sid;
      end
    end
    return sid;
  endfunction

  // Residency, for telling hits from misses in latency figures
  bit     resident [int];
  int     set_fills [int];
  bit     fill_seen [int];

  task automatic forget_residency();
    resident.delete();
    set_fills.delete();
    fill_seen.delete();
  endtask

  // Walk read counters
  int     ste_reads [longint];
  int     l1_reads [longint];
  int     walk_reads = 0;
  int     walk_beats = 0;

  function automatic int ste_reads_of(logic [19:0] sid);
    longint key;
    key = sid_ste_key(sid);
    return ste_reads.exists(key) ? ste_reads[key] : 0;
  endfunction

  // Bridge model
  request_t    src_q [2][$];
  request_t    out_q [2][$];
  request_t    cur [2];
  bit          have [2];
  int          auto_left [2];
  int          auto_pct [2];
  logic [19:0] auto_pool [2][$];
  int          auto_ids [2];
  int          ssidv_pct = 20;
  int          regions_used = 4;
  int          outside_pct = 5;
  int unsigned serial = 0;
  longint      accepted [2];
  longint      delivered [2];
  bit          bridge_reset = 1'b0;
  bit          keep_valid_in_reset = 1'b0;

  function automatic request_t make_request(bit port, logic [19:0] sid, logic [5:0] id);
    request_t q;
    serial++;
    q.serial = serial;
    q.port = port;
    q.sid = sid;
    q.id = id;
    if ($urandom_range(0, 99) < outside_pct) begin
      q.addr = outside_address();
    end else if ($urandom_range(0, 3) == 0) begin
      q.addr = region_address($urandom_range(0, regions_used - 1));
    end else begin
      q.addr = region_address(0);
    end
    q.addr[11:0] = 12'(serial);
    q.len = 8'($urandom);
    q.size = 3'($urandom);
    q.burst = 2'($urandom);
    q.prot = 3'($urandom);
    q.cache = 4'($urandom);
    q.ssid = 20'($urandom);
    q.ssidv = ($urandom_range(0, 99) < ssidv_pct);
    q.accept_cycle = 0;
    q.epoch = 0;
    q.hit_candidate = 1'b0;
    q.ste_reads = 0;
    return q;
  endfunction

  task automatic send(bit port, logic [19:0] sid, logic [5:0] id);
    src_q[port].push_back(make_request(port, sid, id));
  endtask

  task automatic start_auto(bit port, int count, int pct, int ids);
    auto_left[port] = count;
    auto_pct[port] = pct;
    auto_ids[port] = ids;
  endtask

  function automatic bit source_next(bit port, output request_t q);
    if (src_q[port].size() > 0) begin
      q = src_q[port].pop_front();
      return 1'b1;
    end
    if (auto_left[port] > 0 && auto_pool[port].size() > 0 && $urandom_range(0, 99) < auto_pct[port]) begin
      auto_left[port]--;
      q = make_request(port, auto_pool[port][$urandom_range(0, auto_pool[port].size() - 1)], 6'($urandom_range(0, auto_ids[port] - 1)));
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Hit classification at acceptance
  bit          track_hits = 1'b0;
  int          inval_busy [int];
  bit          inval_all_busy = 1'b0;

  function automatic bit classify_hit(request_t q);
    int key;
    key = int'(q.sid);
    if (!resident.exists(key) || inval_all_busy || inval_busy.exists(key)) begin
      return 1'b0;
    end
    if (set_fills.exists(int'(q.sid[9:0])) && set_fills[int'(q.sid[9:0])] > 2) begin
      return 1'b0;
    end
    foreach (out_q[q.port][i]) begin
      if ((q.port || out_q[q.port][i].id == q.id) && !out_q[q.port][i].hit_candidate) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic accept_request(bit port, request_t q);
    q.accept_cycle = cycle;
    q.epoch = epoch_now();
    q.ste_reads = ste_reads_of(q.sid);
    q.hit_candidate = classify_hit(q);
    out_q[port].push_back(q);
    accepted[port]++;
  endtask

  // TU model and result checking
  int     tu_pct [2];
  int     hit_latency_max = 0;
  int     hit_latency_count = 0;
  int     latency_max [2];
  int     latency_bound = 0;
  bit     measure_latency = 1'b0;
  int     misclassified = 0;
  int     fault_count [16];

  typedef struct {
    logic [51:0] addr;
    logic [5:0]  id;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [19:0] sid;
    logic [19:0] ssid;
    logic        ssidv;
    result_t     result;
  } tu_beat_t;

  function automatic string request_text(request_t q);
    return $sformatf("%s #%0d sid %05h id %0d addr %013h ssidv %0d accepted at %0d",
                     q.port ? "AW" : "AR", q.serial, q.sid, q.id, q.addr, q.ssidv, q.accept_cycle);
  endfunction

  task automatic check_result(bit port, tu_beat_t beat);
    int       index;
    request_t q;
    outcome_t outcomes[$];
    result_t  want;
    bit       matched;
    int       latency;
    index = -1;
    foreach (out_q[port][i]) begin
      if (port || out_q[port][i].id == beat.id) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
      fail($sformatf("%s result for sid %05h id %0d with no accepted request outstanding", port ? "AW" : "AR", beat.sid, beat.id));
      return;
    end
    q = out_q[port][index];
    out_q[port].delete(index);
    delivered[port]++;
    if (beat.addr != q.addr || beat.id != q.id || beat.len != q.len || beat.size != q.size || beat.burst != q.burst
        || beat.sid != q.sid || beat.ssid != q.ssid || beat.ssidv != q.ssidv) begin
      fail($sformatf("%s result out of order or corrupted: got sid %05h id %0d addr %013h, oldest eligible is %s",
                     port ? "AW" : "AR", beat.sid, beat.id, beat.addr, request_text(q)));
      return;
    end

    // Every configuration from acceptance on, with every table beat still usable
    matched = 1'b0;
    for (int e = q.epoch; e <= epoch_now() + (cfg_pending ? 1 : 0) && !matched; e++) begin
      config_t c;
      c = (e <= epoch_now()) ? cfg_hist[e] : cfg_pending_value;
      outcomes.delete();
      allowed_outcomes(q.sid, c, outcomes);
      foreach (outcomes[i]) begin
        want = expected_result(q, outcomes[i], c, regions);
        if (result_matches(beat.result, want)) begin
          matched = 1'b1;
          break;
        end
      end
    end
    if (!matched) begin
      want = expected_result(q, outcomes[0], cfg_now(), regions);
      fail($sformatf("%s: got fault %s sec %0d bypass %0d ctx %05h prot %0d cache %0d, expected fault %s sec %0d bypass %0d ctx %05h prot %0d cache %0d (%0d outcomes allowed)",
                     request_text(q), fault_name(beat.result.fault), beat.result.sec, beat.result.bypass, beat.result.ctx,
                     beat.result.prot, beat.result.cache, fault_name(want.fault), want.sec, want.bypass, want.ctx,
                     want.prot, want.cache, outcomes.size()));
    end
    fault_count[beat.result.fault]++;

    latency = int'(cycle - q.accept_cycle);
    if (latency > latency_max[port]) begin
      latency_max[port] = latency;
    end
    if (latency_bound > 0 && latency > latency_bound) begin
      fail($sformatf("%s left after %0d cycles, bound %0d", request_text(q), latency, latency_bound));
    end
    if (measure_latency && q.hit_candidate) begin
      if (ste_reads_of(q.sid) != q.ste_reads) begin
        misclassified++;
      end else begin
        hit_latency_count++;
        if (latency > hit_latency_max) begin
          hit_latency_max = latency;
        end
      end
    end

    // A valid entry that left was filled, so it is resident now
    if (track_hits && beat.result.fault != F_DISABLED && outcomes.size() == 1 && outcomes[0].walk_fault == F_NONE
        && !resident.exists(int'(q.sid)) && !inval_all_busy && !inval_busy.exists(int'(q.sid))) begin
      resident[int'(q.sid)] = 1'b1;
      if (!fill_seen.exists(int'(q.sid))) begin
        fill_seen[int'(q.sid)] = 1'b1;
        if (set_fills.exists(int'(q.sid[9:0]))) begin
          set_fills[int'(q.sid[9:0])]++;
        end else begin
          set_fills[int'(q.sid[9:0])] = 1;
        end
      end
    end
  endtask

  // Walk memory model
  typedef struct {
    int unsigned  serial;
    logic [2:0]   id;
    longint       key;
    logic [129:0] value;
    longint       due;
  } read_t;
  read_t       reads[$];
  read_t       r_cur;
  bit          r_busy = 1'b0;
  int unsigned read_serial = 0;
  int          mem_lat_min = 4;
  int          mem_lat_max = 24;
  bit          mem_ooo = 1'b1;
  int          arready_pct = 100;
  int          lat_once [longint];
  longint      l1_base_seen [$];
  int          stray_pct = 0;
  bit          stray_now = 1'b0;
  bit          rvalid_hold = 1'b0;

  function automatic bit walk_address_legal(logic [51:0] address);
    longint page;
    page = longint'(address[51:12]);
    if (l2_page.exists(page)) begin
      return 1'b1;
    end
    foreach (l1_base_seen[i]) begin
      if (page >= l1_base_seen[i] && page < l1_base_seen[i] + 8) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic accept_walk_read();
    read_t  r;
    longint page;
    config_t c;
    c = cfg_now();
    if (wlk_arlen != 8'd0 || wlk_arsize != 3'd4 || wlk_arburst != 2'd1) begin
      fail($sformatf("walk read len %0d size %0d burst %0d, expected 0, 4, 1", wlk_arlen, wlk_arsize, wlk_arburst));
    end
    if (wlk_araddr[3:0] != 4'h0) begin
      fail($sformatf("walk read address %013h is not 16-byte aligned", wlk_araddr));
    end
    if ((wlk_arprot != c.walk_prot || wlk_arcache != c.walk_cache)
        && !(cfg_pending && wlk_arprot == cfg_pending_value.walk_prot && wlk_arcache == cfg_pending_value.walk_cache)) begin
      fail($sformatf("walk read prot %0d cache %0d, WALK_ATTR gives %0d, %0d", wlk_arprot, wlk_arcache, c.walk_prot, c.walk_cache));
    end
    if (!walk_address_legal(wlk_araddr)) begin
      fail($sformatf("walk read of %013h, outside the level-1 table and every level-2 table", wlk_araddr));
    end
    foreach (reads[i]) begin
      if (reads[i].id == wlk_arid) begin
        fail($sformatf("walk read ID %0d issued while a read with that ID is outstanding", wlk_arid));
      end
    end
    read_serial++;
    r.serial = read_serial;
    r.id = wlk_arid;
    r.key = longint'(wlk_araddr[51:4]);
    r.value = mem_read(r.key);
    if (r.value[129:128] != RESP_OKAY && r.value[129:128] != RESP_EXOKAY) begin
      r.value[127:0] = {$urandom, $urandom, $urandom, $urandom};
    end
    if (lat_once.exists(r.key)) begin
      r.due = cycle + lat_once[r.key];
      lat_once.delete(r.key);
    end else begin
      r.due = cycle + $urandom_range(mem_lat_min, mem_lat_max);
    end
    reads.push_back(r);
    walk_reads++;
    page = longint'(wlk_araddr[51:12]);
    if (l2_page.exists(page)) begin
      if (ste_reads.exists(r.key)) begin
        ste_reads[r.key]++;
      end else begin
        ste_reads[r.key] = 1;
      end
    end else begin
      if (l1_reads.exists(r.key)) begin
        l1_reads[r.key]++;
      end else begin
        l1_reads[r.key] = 1;
      end
    end
  endtask

  function automatic int pick_read();
    int candidates[$];
    foreach (reads[i]) begin
      if (reads[i].due <= cycle) begin
        candidates.push_back(i);
        if (!mem_ooo) begin
          break;
        end
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[$urandom_range(0, candidates.size() - 1)];
  endfunction

  // Commands and sync
  logic [127:0] cmd_q[$];
  typedef struct {
    int          kind;
    logic [19:0] sid;
    longint      issue;
  } inval_t;
  inval_t inval_open[$];
  typedef struct {
    logic [15:0] tag;
    longint      issue;
    int          bound;
    int unsigned reads_before [$];
  } sync_t;
  sync_t  sync_open[$];
  int     syncs_done = 0;
  int     sync_pct = 100;
  int     sync_bound = 20000;
  longint sync_rise_cycle = 0;
  int     sync_last_cycles = 0;
  int     sync_last_bound = 0;
  logic [15:0] sync_tag_next = 16'h100;

  // The specification's bound for a sync that a request parked with a fault code holds, 17L + 1550 cycles from the
  // edge that takes the sync to the edge that raises cmd_sync_valid, checked at every sync where the TU and the walk
  // port are always ready; the smaller bound for a sync that no such request holds is not checked. L is the longest
  // latency that a read can still get from the memory model, plus 9 for the beats that can queue ahead of it on the
  // read data channel.
  function automatic int sync_limit();
    int longest;
    longest = mem_lat_max;
    foreach (reads[i]) begin
      if (int'(reads[i].due - cycle) > longest) begin
        longest = int'(reads[i].due - cycle);
      end
    end
    foreach (lat_once[key]) begin
      if (lat_once[key] > longest) begin
        longest = lat_once[key];
      end
    end
    if (tu_pct[0] == 100 && tu_pct[1] == 100 && arready_pct == 100 && sync_pct == 100) begin
      return 17 * (longest + 9) + 1550;
    end
    return sync_bound;
  endfunction

  task automatic command_issued(logic [127:0] data);
    sync_t s;
    case (data[3:0])
      4'd1: begin
        inval_open.push_back('{kind: 1, sid: data[83:64], issue: cycle});
        resident.delete(int'(data[83:64]));
        if (inval_busy.exists(int'(data[83:64]))) begin
          inval_busy[int'(data[83:64])]++;
        end else begin
          inval_busy[int'(data[83:64])] = 1;
        end
      end
      4'd2: begin
        inval_open.push_back('{kind: 2, sid: 20'h0, issue: cycle});
        forget_residency();
        inval_all_busy = 1'b1;
      end
      4'd3: begin
        s.tag = data[31:16];
        s.issue = cycle;
        s.bound = sync_limit();
        s.reads_before.delete();
        foreach (reads[i]) begin
          s.reads_before.push_back(reads[i].serial);
        end
        sync_open.push_back(s);
      end
      default: begin
      end
    endcase
  endtask

  task automatic sync_completed(logic [15:0] tag);
    sync_t s;
    if (sync_open.size() == 0) begin
      fail($sformatf("sync completion with tag %04h and no sync outstanding", tag));
      return;
    end
    s = sync_open.pop_front();
    if (s.tag != tag) begin
      fail($sformatf("sync completion tag %04h, expected %04h", tag, s.tag));
    end
    foreach (s.reads_before[i]) begin
      foreach (reads[j]) begin
        if (reads[j].serial == s.reads_before[i]) begin
          fail($sformatf("sync %04h completed while walk read ID %0d issued before it is still outstanding", tag, reads[j].id));
        end
      end
    end
    sync_last_cycles = int'(sync_rise_cycle - s.issue);
    sync_last_bound = s.bound;
    if (sync_last_cycles > s.bound) begin
      fail($sformatf("sync %04h took %0d cycles to cmd_sync_valid, bound %0d", tag, sync_last_cycles, s.bound));
    end

    // Invalidates issued before this sync now hold
    while (inval_open.size() > 0 && inval_open[0].issue <= s.issue) begin
      inval_t v;
      v = inval_open.pop_front();
      if (v.kind == 2) begin
        if (v.issue > global_floor) begin
          global_floor = v.issue;
        end
        inval_all_busy = 1'b0;
      end else begin
        if (!sid_floor.exists(int'(v.sid)) || sid_floor[int'(v.sid)] < v.issue) begin
          sid_floor[int'(v.sid)] = v.issue;
        end
        if (inval_busy.exists(int'(v.sid))) begin
          inval_busy[int'(v.sid)]--;
          if (inval_busy[int'(v.sid)] == 0) begin
            inval_busy.delete(int'(v.sid));
          end
        end
      end
    end
    syncs_done++;
  endtask

  function automatic logic [127:0] cmd_inval(logic [19:0] sid);
    logic [127:0] c;
    c = {$urandom, $urandom, $urandom, $urandom};
    c[3:0] = 4'd1;
    c[83:64] = sid;
    return c;
  endfunction

  function automatic logic [127:0] cmd_inval_all();
    logic [127:0] c;
    c = {$urandom, $urandom, $urandom, $urandom};
    c[3:0] = 4'd2;
    return c;
  endfunction

  function automatic logic [127:0] cmd_sync();
    logic [127:0] c;
    c = {$urandom, $urandom, $urandom, $urandom};
    c[3:0] = 4'd3;
    c[31:16] = sync_tag_next;
    sync_tag_next++;
    return c;
  endfunction

  // Flush every model behind rst_fab_n when the bridge, TU and NoC reset with it
  task automatic models_reset();
    for (int p = 0; p < 2; p++) begin
      out_q[p].delete();
      if (!keep_valid_in_reset) begin
        have[p] = 1'b0;
      end
    end
    reads.delete();
    r_busy = 1'b0;
    if (!keep_valid_in_reset) begin
      cmd_q.delete();
    end
    sync_open.delete();
    inval_open.delete();
    inval_busy.delete();
    inval_all_busy = 1'b0;
    forget_residency();
  endtask

  // Previous-edge values for the stability checks
  logic          tu_wait [2];
  logic [160:0]  tu_prev [2];
  logic          ar_wait = 1'b0;
  logic [70:0]   ar_prev = '0;
  logic          sync_wait = 1'b0;
  logic          sync_valid_seen = 1'b0;
  logic [15:0]   sync_prev = '0;
  int            fab_high_cycles = 0;
  realtime       fab_release_time = 0;
  bit            cmd_ready_seen = 1'b0;
  bit            port_ready_seen = 1'b0;
  int            reset_ready_releases = 0;
  bit            fab_release_clean = 1'b0;

  always @(posedge rst_fab_n) begin
    fab_release_time = $realtime;
  end

  function automatic logic [160:0] tu_payload(bit port);
    if (port) begin
      return {tu_aw_addr, tu_aw_id, tu_aw_len, tu_aw_size, tu_aw_burst, tu_aw_prot, tu_aw_cache, tu_aw_sid, tu_aw_ssid,
              tu_aw_ssidv, tu_aw_sec, tu_aw_bypass, tu_aw_ctx, tu_aw_fault};
    end
    return {tu_ar_addr, tu_ar_id, tu_ar_len, tu_ar_size, tu_ar_burst, tu_ar_prot, tu_ar_cache, tu_ar_sid, tu_ar_ssid,
            tu_ar_ssidv, tu_ar_sec, tu_ar_bypass, tu_ar_ctx, tu_ar_fault};
  endfunction

  function automatic tu_beat_t tu_sample(bit port);
    tu_beat_t b;
    if (port) begin
      b.addr = tu_aw_addr;
      b.id = tu_aw_id;
      b.len = tu_aw_len;
      b.size = tu_aw_size;
      b.burst = tu_aw_burst;
      b.sid = tu_aw_sid;
      b.ssid = tu_aw_ssid;
      b.ssidv = tu_aw_ssidv;
      b.result = '{fault: tu_aw_fault, sec: tu_aw_sec, bypass: tu_aw_bypass, ctx: tu_aw_ctx, prot: tu_aw_prot, cache: tu_aw_cache};
    end else begin
      b.addr = tu_ar_addr;
      b.id = tu_ar_id;
      b.len = tu_ar_len;
      b.size = tu_ar_size;
      b.burst = tu_ar_burst;
      b.sid = tu_ar_sid;
      b.ssid = tu_ar_ssid;
      b.ssidv = tu_ar_ssidv;
      b.result = '{fault: tu_ar_fault, sec: tu_ar_sec, bypass: tu_ar_bypass, ctx: tu_ar_ctx, prot: tu_ar_prot, cache: tu_ar_cache};
    end
    return b;
  endfunction

  // Everything that happens at a clk_fab edge
  bit fab_checks = 1'b0;

  always @(posedge clk_fab) begin
    bit          ready [2];
    bit          tu_valid [2];
    bit          tu_ready_now [2];
    bit          ar_hs;
    bit          r_hs;
    bit          cmd_hs;
    bit          sync_hs;
    request_t    q;
    int          pick;
    cycle++;
    ready[0] = ar_ready;
    ready[1] = aw_ready;
    tu_valid[0] = tu_ar_valid;
    tu_valid[1] = tu_aw_valid;
    tu_ready_now[0] = tu_ar_ready;
    tu_ready_now[1] = tu_aw_ready;
    ar_hs = wlk_arvalid && wlk_arready;
    r_hs = wlk_rvalid && wlk_rready;
    cmd_hs = cmd_valid && cmd_ready;
    sync_hs = cmd_sync_valid && cmd_sync_ready;

    // No handshake while the fab reset pin is low
    if (fab_checks && !rst_fab_n) begin
      if ((ar_valid && ready[0]) || (aw_valid && ready[1])) begin
        fail("ingress handshake at an edge while rst_fab_n is low");
      end
      if ((tu_valid[0] && tu_ready_now[0]) || (tu_valid[1] && tu_ready_now[1])) begin
        fail("TU handshake at an edge while rst_fab_n is low");
      end
      if (ar_hs || r_hs) begin
        fail("walk port handshake at an edge while rst_fab_n is low");
      end
      if (cmd_hs || sync_hs) begin
        fail("command port handshake at an edge while rst_fab_n is low");
      end
      fab_high_cycles = 0;
    end
    if (rst_fab_n) begin
      fab_high_cycles++;
    end

    // Ready after the fab reset (specification, resets): cmd_ready from edge 263, ar_ready and aw_ready from 264,
    // read here one edge later
    if (fab_checks && !test_mode && fab_release_clean && fab_high_cycles > 2 && fab_high_cycles <= 300) begin
      if (cmd_ready && !cmd_ready_seen) begin
        cmd_ready_seen = 1'b1;
        reset_ready_releases++;
        if (fab_high_cycles - 1 != 263) begin
          fail($sformatf("cmd_ready rose at clk_fab edge %0d after rst_fab_n rose, not 263", fab_high_cycles - 1));
        end
      end
      if ((ar_ready || aw_ready) && !port_ready_seen) begin
        port_ready_seen = 1'b1;
        if (fab_high_cycles - 1 != 264 || !(ar_ready && aw_ready)) begin
          fail($sformatf("ar_ready %b and aw_ready %b at clk_fab edge %0d after rst_fab_n rose, both expected from 264",
                         ar_ready, aw_ready, fab_high_cycles - 1));
        end
      end
    end
    if (!rst_fab_n) begin
      cmd_ready_seen = 1'b0;
      port_ready_seen = 1'b0;
    end

    // Ingress
    for (int p = 0; p < 2; p++) begin
      if ((p == 0 ? ar_valid : aw_valid) && ready[p] && rst_fab_n) begin
        accept_request(p[0], cur[p]);
        have[p] = 1'b0;
      end
      if (bridge_reset && !keep_valid_in_reset) begin
        have[p] = 1'b0;
      end else if (!have[p]) begin
        if (source_next(p[0], q)) begin
          cur[p] = q;
          have[p] = 1'b1;
        end
      end
    end

    // TU
    for (int p = 0; p < 2; p++) begin
      if (fab_checks && rst_fab_n && fab_high_cycles > 2) begin
        if (tu_wait[p] && (!tu_valid[p] || tu_payload(p[0]) != tu_prev[p])) begin
          fail($sformatf("tu_%s_valid or its payload changed before the TU took it", p ? "aw" : "ar"));
        end
      end
      if (tu_valid[p] && tu_ready_now[p] && rst_fab_n) begin
        check_result(p[0], tu_sample(p[0]));
      end
      tu_wait[p] = tu_valid[p] && !tu_ready_now[p];
      tu_prev[p] = tu_payload(p[0]);
    end
    tu_ready_next[0] = ($urandom_range(0, 99) < tu_pct[0]);
    tu_ready_next[1] = ($urandom_range(0, 99) < tu_pct[1]);

    // Walk read address channel
    if (fab_checks && rst_fab_n && fab_high_cycles > 2 && ar_wait
        && (!wlk_arvalid || {wlk_araddr, wlk_arid, wlk_arprot, wlk_arcache} != ar_prev[61:0])) begin
      fail("wlk_arvalid or its payload changed before the read was accepted");
    end
    if (ar_hs && rst_fab_n) begin
      accept_walk_read();
    end
    ar_wait = wlk_arvalid && !wlk_arready;
    ar_prev = 71'({wlk_araddr, wlk_arid, wlk_arprot, wlk_arcache});
    arready_next = ($urandom_range(0, 99) < arready_pct);
    if (fab_checks && rst_fab_n && fab_high_cycles > 4 && !wlk_rready) begin
      fail("wlk_rready low while the block is out of reset");
    end
    // The two-flop reset synchronizer (specification, resets): with rst_fab_n risen between edges, the block is
    // still in reset at the second edge, so wlk_rready is low until that edge has passed
    if (fab_high_cycles == 1) begin
      fab_release_clean = ($realtime - fab_release_time) > 0.005;
    end
    if (fab_checks && !test_mode && fab_release_clean && fab_high_cycles == 2 && wlk_rready) begin
      fail("wlk_rready high at the second clk_fab edge after rst_fab_n rose, before the reset synchronizer let go");
    end

    // Walk read data channel
    if (r_hs && rst_fab_n) begin
      walk_beats++;
      if (stray_now) begin
        stray_now = 1'b0;
      end else begin
        foreach (reads[i]) begin
          if (reads[i].serial == r_cur.serial) begin
            reads.delete(i);
            break;
          end
        end
      end
      r_busy = 1'b0;
    end
    if (!r_busy && !bridge_reset) begin
      pick = pick_read();
      if (stray_pct > 0 && $urandom_range(0, 99) < stray_pct) begin
        logic [7:0] busy_ids;
        busy_ids = '0;
        foreach (reads[i]) begin
          busy_ids[reads[i].id] = 1'b1;
        end
        for (int k = 0; k < 8; k++) begin
          if (!busy_ids[k]) begin
            r_cur.serial = 0;
            r_cur.id = 3'(k);
            r_cur.value = {2'($urandom), $urandom, $urandom, $urandom, $urandom};
            r_busy = 1'b1;
            stray_now = 1'b1;
            break;
          end
        end
      end else if (pick >= 0) begin
        r_cur = reads[pick];
        r_busy = 1'b1;
      end
    end

    // Commands
    if (cmd_hs && rst_fab_n) begin
      command_issued(cmd_data);
      void'(cmd_q.pop_front());
    end
    if (bridge_reset && !keep_valid_in_reset) begin
      cmd_q.delete();
    end
    if (fab_checks && rst_fab_n && fab_high_cycles > 2 && sync_wait && (!cmd_sync_valid || cmd_sync_tag != sync_prev)) begin
      fail("cmd_sync_valid or its tag changed before the completion was taken");
    end
    if (cmd_sync_valid && !sync_valid_seen) begin
      sync_rise_cycle = cycle - 1;
    end
    sync_valid_seen = cmd_sync_valid;
    if (sync_hs && rst_fab_n) begin
      sync_completed(cmd_sync_tag);
    end
    sync_wait = cmd_sync_valid && !cmd_sync_ready;
    sync_prev = cmd_sync_tag;
    sync_ready_next = ($urandom_range(0, 99) < sync_pct);
  end

  // Inputs change on the falling edge, away from the gated clocks inside
  bit tu_ready_next [2];
  bit arready_next = 1'b0;
  bit sync_ready_next = 1'b0;

  always @(negedge clk_fab) begin
    ar_valid = have[0];
    ar_addr = cur[0].addr;
    ar_id = cur[0].id;
    ar_len = cur[0].len;
    ar_size = cur[0].size;
    ar_burst = cur[0].burst;
    ar_prot = cur[0].prot;
    ar_cache = cur[0].cache;
    ar_sid = cur[0].sid;
    ar_ssid = cur[0].ssid;
    ar_ssidv = cur[0].ssidv;
    aw_valid = have[1];
    aw_addr = cur[1].addr;
    aw_id = cur[1].id;
    aw_len = cur[1].len;
    aw_size = cur[1].size;
    aw_burst = cur[1].burst;
    aw_prot = cur[1].prot;
    aw_cache = cur[1].cache;
    aw_sid = cur[1].sid;
    aw_ssid = cur[1].ssid;
    aw_ssidv = cur[1].ssidv;
    tu_ar_ready = tu_ready_next[0];
    tu_aw_ready = tu_ready_next[1];
    wlk_arready = arready_next;
    wlk_rvalid = r_busy || rvalid_hold;
    wlk_rid = r_cur.id;
    wlk_rdata = r_cur.value[127:0];
    wlk_rresp = r_cur.value[129:128];
    wlk_rlast = 1'b1;
    cmd_valid = (cmd_q.size() > 0);
    if (cmd_q.size() > 0) begin
      cmd_data = cmd_q[0];
    end
    cmd_sync_ready = sync_ready_next;
  end

  // Register port driver and monitor
  bit reg_lock = 1'b0;
  bit reg_drop_in_reset = 1'b1;
  bit cfg_checks = 1'b0;
  bit reg_outstanding = 1'b0;

  realtime cfg_edge_time = 0;

  always @(posedge clk_cfg) begin
    cfg_cycle++;
    cfg_edge_time = $realtime;
    if (cfg_checks && !rst_cfg_n && reg_ack) begin
      fail("reg_ack high at a clk_cfg edge while rst_cfg_n is low");
    end
    if (cfg_checks && rst_cfg_n && reg_ack && !reg_outstanding) begin
      fail("reg_ack with no register access outstanding");
    end
  end

  // clk_cfg edge counts at the last rst_fab_n fall and the last reg_ack rise
  longint fab_fall_cfg_cycle = 0;
  longint reg_ack_cfg_cycle = 0;

  always @(negedge rst_fab_n) begin
    fab_fall_cfg_cycle = cfg_cycle;
  end

  always @(posedge reg_ack) begin
    reg_ack_cfg_cycle = cfg_cycle;
  end

  // reg_rdata and reg_err change only as reg_ack rises, or while the cfg reset acts (interface specification,
  // register port): sampled at each falling clk_cfg edge, after the rising edge's updates, and from the third
  // edge after rst_cfg_n rises, when the synchronized reset has let go
  logic [31:0] reg_rdata_seen;
  logic        reg_err_seen;
  logic        reg_ack_seen;
  int          cfg_out_settle = 0;

  always @(negedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_out_settle = 0;
    end else if (cfg_out_settle < 3) begin
      cfg_out_settle++;
    end else if (cfg_checks && (reg_rdata !== reg_rdata_seen || reg_err !== reg_err_seen) &&
                 !(reg_ack === 1'b1 && reg_ack_seen === 1'b0)) begin
      fail($sformatf("reg_rdata %08h -> %08h, reg_err %b -> %b while reg_ack did not rise", reg_rdata_seen, reg_rdata,
                     reg_err_seen, reg_err));
    end
    reg_rdata_seen = reg_rdata;
    reg_err_seen = reg_err;
    reg_ack_seen = reg_ack;
  end

  always @(negedge rst_cfg_n) begin
    if (reg_drop_in_reset) begin
      reg_req = 1'b0;
    end
  end

  // One four-phase access; done is 0 when rst_cfg_n abandoned it
  task automatic reg_access(bit we, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata, output bit err,
                            output bit done);
    int waited;
    while (reg_lock) begin
      @(posedge clk_cfg);
    end
    reg_lock = 1'b1;
    rdata = '0;
    err = 1'b0;
    done = 1'b0;
    @(posedge clk_cfg);
    while (!rst_cfg_n || reg_ack) begin
      @(posedge clk_cfg);
    end
    @(negedge clk_cfg);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = address;
    reg_wdata = wdata;
    reg_outstanding = 1'b1;
    waited = 0;
    forever begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) begin
        break;
      end
      if (reg_ack) begin
        rdata = reg_rdata;
        err = reg_err;
        done = 1'b1;
        break;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("register access to %03h not acknowledged in 200 clk_cfg cycles", address));
        break;
      end
    end
    if (rst_cfg_n) begin
      @(negedge clk_cfg);
    end
    reg_req = 1'b0;
    if (done) begin
      // The edge that takes the request, one edge while clk_fab works, two synchronizer edges for the acknowledge
      // and the edge that raises reg_ack (interface specification, register port): no sooner than the fifth edge
      if (!err && waited < 5) begin
        fail($sformatf("reg_ack seen %0d clk_cfg edges after reg_req, sooner than the fifth", waited + 1));
      end
      if (we && rdata != 32'h0) begin
        fail($sformatf("reg_rdata %08h on a write acknowledge", rdata));
      end
      if (err && rdata != 32'h0) begin
        fail($sformatf("reg_rdata %08h with reg_err", rdata));
      end
      waited = 0;
      forever begin
        @(posedge clk_cfg);
        if (!rst_cfg_n || !reg_ack) begin
          break;
        end
        waited++;
        if (waited > 200) begin
          fail("reg_ack did not fall after reg_req fell");
          break;
        end
      end
    end
    reg_outstanding = 1'b0;
    reg_lock = 1'b0;
  endtask

  function automatic config_t apply_write(config_t c, logic [11:0] address, logic [31:0] data);
    int r;
    case (address & 12'hffc)
      R_CTRL: c.ctrl_en = data[0];
      R_STRTAB_LO: c.strtab_base[19:0] = data[31:12];
      R_STRTAB_HI: c.strtab_base[39:20] = data[19:0];
      R_WALK_ATTR: begin
        c.walk_prot = data[2:0];
        c.walk_cache = data[7:4];
      end
      default: begin
        if (address >= R_REGION && address < R_REGION + 12'(16 * regions)) begin
          r = int'(address - R_REGION) / 16;
          case (address[3:2])
            2'd0: begin
              c.region_en[r] = data[0];
              c.region_base[r][19:0] = data[31:12];
            end
            2'd1: c.region_base[r][39:20] = data[19:0];
            2'd2: c.region_limit[r][19:0] = data[31:12];
            default: c.region_limit[r][39:20] = data[19:0];
          endcase
        end
      end
    endcase
    return c;
  endfunction

  // Configuration write: the new value may apply from the request on, and does from the acknowledge on
  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit          err;
    bit          done;
    cfg_pending_value = apply_write(cfg_now(), address, data);
    cfg_pending = 1'b1;
    reg_access(1'b1, address, data, rdata, err, done);
    cfg_pending = 1'b0;
    if (!done || err) begin
      fail($sformatf("register write to %03h: done %0d err %0d", address, done, err));
      return;
    end
    if (address == R_STRTAB_LO || address == R_STRTAB_HI) begin
      l1_base_seen.push_back(longint'(cfg_pending_value.strtab_base));
    end
    cfg_hist.push_back(cfg_pending_value);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit err;
    bit done;
    reg_access(1'b0, address, 32'h0, data, err, done);
    if (!done || err) begin
      fail($sformatf("register read of %03h: done %0d err %0d", address, done, err));
    end
  endtask

  // What a read of a configuration register gives
  function automatic logic [31:0] reg_expected(config_t c, logic [11:0] address);
    int r;
    case (address & 12'hffc)
      R_CTRL: return {31'h0, c.ctrl_en};
      R_STRTAB_LO: return {c.strtab_base[19:0], 12'h0};
      R_STRTAB_HI: return {12'h0, c.strtab_base[39:20]};
      R_WALK_ATTR: return {24'h0, c.walk_cache, 1'b0, c.walk_prot};
      default: begin
        if (address >= R_REGION && address < R_REGION + 12'(16 * regions)) begin
          r = int'(address - R_REGION) / 16;
          case (address[3:2])
            2'd0: return {c.region_base[r][19:0], 11'h0, c.region_en[r]};
            2'd1: return {12'h0, c.region_base[r][39:20]};
            2'd2: return {c.region_limit[r][19:0], 12'h0};
            default: return {12'h0, c.region_limit[r][39:20]};
          endcase
        end
      end
    endcase
    return 32'h0;
  endfunction

  // Region r covers pages (r+1)<<20 to (r+1)<<20 | fffff; the last region stays off
  task automatic configure(int count);
    logic [31:0] data;
    logic [39:0] limit;
    regions_used = count;
    reg_write(R_STRTAB_LO, {table_base[19:0], 12'h0});
    reg_write(R_STRTAB_HI, {12'h0, table_base[39:20]});
    reg_write(R_WALK_ATTR, {24'h0, 4'($urandom), 1'b0, 3'($urandom)});
    for (int r = 0; r < count; r++) begin
      limit = (40'(r + 1) << 20) | 40'hfffff;
      reg_write(R_REGION + 12'(16 * r), {20'(40'(r + 1) << 20), 11'h0, 1'b1});
      reg_write(R_REGION + 12'(16 * r) + 12'h4, {12'h0, 20'((40'(r + 1) << 20) >> 20)});
      reg_write(R_REGION + 12'(16 * r) + 12'h8, {limit[19:0], 12'h0});
      reg_write(R_REGION + 12'(16 * r) + 12'hc, {12'h0, limit[39:20]});
    end
    reg_write(R_CTRL, 32'h1);
    reg_read(R_CTRL, data);
    if (data != 32'h1) begin
      fail($sformatf("CTRL reads %08h after writing 1", data));
    end
  endtask

  task automatic wait_init_done();
    logic [31:0] data;
    for (int i = 0; i < 400; i++) begin
      reg_read(R_STATUS, data);
      if (data[0]) begin
        return;
      end
    end
    fail("STATUS.INIT_DONE never set");
  endtask

  // TAP driver: TMS and TDI change on the falling edge, TDO is taken as the
  // chip's multiplexer retimes it on the falling edge
  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value, output bit tdo_en_value);
    @(negedge tck);
    tdo_value = tdo;
    tdo_en_value = tdo_en;
    tms <= tms_value;
    tdi <= tdi_value;
  endtask

  task automatic tap_move(bit tms_value);
    bit unused_tdo;
    bit unused_en;
    tap_step(tms_value, 1'b0, unused_tdo, unused_en);
  endtask

  task automatic tap_reset();
    for (int i = 0; i < 5; i++) begin
      tap_move(1'b1);
    end
    tap_move(1'b0);
  endtask

  // From Run-Test/Idle through a shift of n bits and back to Run-Test/Idle
  task automatic tap_shift(bit ir, int n, logic [31:0] data_in, output logic [31:0] data_out);
    bit out_bit;
    bit en_bit;
    data_out = '0;
    tap_move(1'b1);
    if (ir) begin
      tap_move(1'b1);
    end
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < n; i++) begin
      tap_step(i == n - 1, data_in[i], out_bit, en_bit);
      data_out[i] = out_bit;
      if (!en_bit) begin
        fail($sformatf("tdo_en low in Shift-%s", ir ? "IR" : "DR"));
      end
    end
    tap_move(1'b1);
    tap_step(1'b0, 1'b0, out_bit, en_bit);
    tap_step(1'b0, 1'b0, out_bit, en_bit);
    if (en_bit) begin
      fail("tdo_en high in Run-Test/Idle");
    end
  endtask

  task automatic tap_ir(logic [3:0] instruction);
    logic [31:0] captured;
    tap_shift(1'b1, 4, 32'(instruction), captured);
    if (captured[3:0] != 4'b0001) begin
      fail($sformatf("instruction register captured %04b, expected 0001", captured[3:0]));
    end
  endtask

  longint bist_start_cycle = 0;

  task automatic tap_bist_start(string planted = "");
    logic [31:0] out;
    tap_reset();
    tap_ir(IR_MBIST_CTRL);
    tap_shift(1'b0, 1, 32'h0, out);
    tap_shift(1'b0, 1, 32'h1, out);
    bist_start_cycle = cycle;
    planted_fault = planted;
    tap_shift(1'b0, 1, 32'h1, out);
    if (out[0] != 1'b1) begin
      fail("MBIST_CTRL did not capture START 1");
    end
  endtask

  task automatic tap_bist_status(output logic [10:0] status);
    logic [31:0] out;
    tap_ir(IR_MBIST_STATUS);
    tap_shift(1'b0, 11, 32'h0, out);
    status = out[10:0];
  endtask

  task automatic tap_bist_stop();
    logic [31:0] out;
    tap_ir(IR_MBIST_CTRL);
    tap_shift(1'b0, 1, 32'h0, out);
  endtask

  // Run BIST through the TAP and check its status; fail_expected is the FAIL field wanted
  int bist_cycles = 0;

  task automatic run_bist(logic [8:0] fail_expected, string planted);
    logic [31:0] data;
    logic [10:0] status;
    bit          busy_seen;
    longint      end_cycle;
    tap_bist_start(planted);

    // Poll BIST_BUSY through the register port
    busy_seen = 1'b0;
    end_cycle = 0;
    for (int i = 0; i < 2000; i++) begin
      reg_read(R_STATUS, data);
      if (data[2]) begin
        busy_seen = 1'b1;
      end else if (busy_seen) begin
        end_cycle = cycle;
        break;
      end
      if (cycle - bist_start_cycle > 40000) begin
        break;
      end
    end
    planted_fault = "";
    if (!busy_seen) begin
      fail("STATUS.BIST_BUSY never set after the BIST start");
    end
    if (end_cycle == 0) begin
      fail("BIST did not finish within 40,000 clk_fab cycles");
    end
    bist_cycles = int'(end_cycle - bist_start_cycle);
    if (bist_cycles >= 20000) begin
      fail($sformatf("BIST took %0d clk_fab cycles from the start, limit 20,000", bist_cycles));
    end
    tap_bist_status(status);
    if (status[0] != 1'b0 || status[1] != 1'b1 || status[10:2] != fail_expected) begin
      fail($sformatf("MBIST_STATUS BUSY %0d DONE %0d FAIL %09b, expected 0, 1, %09b", status[0], status[1], status[10:2],
                     fail_expected));
    end
    tap_bist_stop();
  endtask

  // Waiting
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk_fab);
  endtask

  function automatic bit quiet();
    return src_q[0].size() == 0 && src_q[1].size() == 0 && auto_left[0] == 0 && auto_left[1] == 0 && !have[0] && !have[1]
           && out_q[0].size() == 0 && out_q[1].size() == 0 && reads.size() == 0 && cmd_q.size() == 0
           && sync_open.size() == 0;
  endfunction

  task automatic drain(int limit, string where);
    int waited;
    waited = 0;
    while (!quiet()) begin
      @(posedge clk_fab);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not drained in %0d cycles (AR %0d AW %0d outstanding, %0d walk reads, %0d syncs)", where, limit,
                       out_q[0].size(), out_q[1].size(), reads.size(), sync_open.size()));
        for (int p = 0; p < 2; p++) begin
          foreach (out_q[p][i]) begin
            if (i < 4) begin
              $display("  still outstanding: %s", request_text(out_q[p][i]));
            end
          end
        end
        finish_run();
      end
    end
  endtask

  task automatic wait_sync(int limit, string where);
    int start;
    start = syncs_done;
    cmd_q.push_back(cmd_sync());
    for (int i = 0; i < limit; i++) begin
      @(posedge clk_fab);
      if (syncs_done > start) begin
        return;
      end
    end
    fail($sformatf("%s: sync not complete in %0d cycles", where, limit));
  endtask

  task automatic command(logic [127:0] data);
    cmd_q.push_back(data);
    while (cmd_q.size() > 0) begin
      @(posedge clk_fab);
    end
  endtask

  // Resets as the pins see them
  task automatic fab_reset_pulse(real length_ns, bit with_models);
    rst_fab_n = 1'b0;
    if (with_models) begin
      bridge_reset = 1'b1;
      models_reset();
    end
    #(length_ns);
    rst_fab_n = 1'b1;
    bridge_reset = 1'b0;
    cfg_hist.push_back(reset_config());
    reset_epoch = epoch_now();
    l1_base_seen.push_back(0);
    global_floor = cycle;
    forget_residency();
  endtask

  // Table and pools shared by the tests
  logic [19:0] pool_good[$];
  logic [19:0] pool_fault[$];
  logic [19:0] pool_cold[$];

  task automatic build_pool(ref logic [19:0] pool[$], input int n, input int kind, input int max_per_set, input int bank);
    logic [19:0] sid;
    for (int i = 0; i < n; i++) begin
      sid = fresh_sid(max_per_set, bank);
      build_sid(sid, random_outcome(kind));
      pool.push_back(sid);
    end
  endtask

  // Walk-fault StreamIDs, one level-1 index each so the beat errors stay apart
  task automatic build_walk_faults(ref logic [19:0] pool[$], input int n);
    logic [19:0] sid;
    outcome_t    o;
    for (int i = 0; i < n; i++) begin
      sid = fresh_sid(2, -1);
      o = random_outcome(K_GOOD);
      build_sid(sid, o);
      case (i % 5)
        0: set_beat_resp(l1_key(table_base, sid), (i % 10 == 0) ? RESP_SLVERR : RESP_DECERR);
        1: set_l1(sid, 1'b0, 40'h0);
        2: set_beat_resp(sid_ste_key(sid), RESP_SLVERR);
        3: set_beat_resp(sid_ste_key(sid), RESP_DECERR);
        default: set_ste(sid, make_ste(random_outcome(K_STE_INVALID), {$urandom, $urandom, $urandom, $urandom}));
      endcase
      pool.push_back(sid);
    end
  endtask

  task automatic bring_up();
    rst_fab_n = 1'b1;
    rst_cfg_n = 1'b1;
    trst_n = 1'b1;
    #1;
    rst_fab_n = 1'b0;
    rst_cfg_n = 1'b0;
    trst_n = 1'b0;
    fab_checks = 1'b1;
    cfg_checks = 1'b1;
    #40;
    rst_fab_n = 1'b1;
    rst_cfg_n = 1'b1;
    #5;
    trst_n = 1'b1;
    l1_base_seen.push_back(0);
    regions_from_id();
    configure(regions - 1);
    wait_init_done();
    global_floor = cycle;
  endtask

  task automatic regions_from_id();
    logic [31:0] id;
    reg_read(R_ID, id);
    if ((id & 32'hffff_ff00) != 32'h55f0_0100 || id[7:0] < 8 || id[7:0] > 20) begin
      fail($sformatf("ID reads %08h, expected 55f001nn with nn from 8 to 20", id));
    end else begin
      regions = int'(id[7:0]);
    end
  endtask

  task automatic warm(logic [19:0] pool[$]);
    foreach (pool[i]) begin
      send(i % 2, pool[i], 6'(i));
    end
    drain(200000, "warm-up");
  endtask

  task automatic tu_always_ready();
    tu_pct[0] = 100;
    tu_pct[1] = 100;
  endtask

  // Tests
  `include "ssf_tb_tests.svh"

  // Watchdog
  initial begin
    #2000000;
    if (!finished) begin
      fail("watchdog: run did not end in 2 ms of simulated time");
      finish_run();
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test)) begin
      test = "hits";
    end
    cfg_hist.push_back(reset_config());
    tu_pct[0] = 100;
    tu_pct[1] = 100;
    have[0] = 1'b0;
    have[1] = 1'b0;
    auto_left[0] = 0;
    auto_left[1] = 0;
    auto_pct[0] = 100;
    auto_pct[1] = 100;
    auto_ids[0] = 8;
    auto_ids[1] = 8;
    accepted[0] = 0;
    accepted[1] = 0;
    delivered[0] = 0;
    delivered[1] = 0;
    latency_max[0] = 0;
    latency_max[1] = 0;
    tu_wait[0] = 1'b0;
    tu_wait[1] = 1'b0;
    tu_prev[0] = '0;
    tu_prev[1] = '0;
    foreach (fault_count[i]) begin
      fault_count[i] = 0;
    end
    for (int k = 0; k < 3; k++) begin
      episodes[k] = 0;
      episodes_err[k] = 0;
      episodes_cut[k] = 0;
    end
    cur[0] = make_request(1'b0, 20'h0, 6'h0);
    cur[1] = make_request(1'b1, 20'h0, 6'h0);
    $display("test %s seed %0d clk_fab period %0.3f ns", test, seed, fab_period);
    run_test(test);
    $display("AR %0d accepted %0d delivered, AW %0d accepted %0d delivered, %0d walk reads, %0d syncs",
             accepted[0], delivered[0], accepted[1], delivered[1], walk_reads, syncs_done);
    $display("longest latency AR %0d AW %0d cycles; results by fault: none %0d, walk %0d, entry %0d, region %0d, disabled %0d",
             latency_max[0], latency_max[1], fault_count[0], fault_count[1] + fault_count[2] + fault_count[3] + fault_count[4],
             fault_count[5] + fault_count[7] + fault_count[8], fault_count[6], fault_count[15]);
    finish_run();
  end

endmodule
