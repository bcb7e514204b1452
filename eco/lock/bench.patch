diff -ruN a/tb/ssf_tb.sv b/tb/ssf_tb.sv
--- a/tb/ssf_tb.sv
+++ b/tb/ssf_tb.sv
@@ -1279,6 +1279,18 @@
     reg_ack_seen = reg_ack;
   end
 
+  // Last reg_ack rise and rst_fab_n fall
+  realtime reg_ack_rise_time = 0;
+  realtime fab_assert_time = 0;
+
+  always @(posedge reg_ack) begin
+    reg_ack_rise_time = $realtime;
+  end
+
+  always @(negedge rst_fab_n) begin
+    fab_assert_time = $realtime;
+  end
+
   always @(negedge rst_cfg_n) begin
     if (reg_drop_in_reset) begin
       reg_req = 1'b0;
@@ -1357,10 +1369,17 @@
     reg_lock = 1'b0;
   endtask
 
+  // Every programmed register ignores writes while CTRL.LOCK is 1. The write that sets LOCK also writes EN.
   function automatic config_t apply_write(config_t c, logic [11:0] address, logic [31:0] data);
     int r;
+    if (c.ctrl_lock) begin
+      return c;
+    end
     case (address & 12'hffc)
-      R_CTRL: c.ctrl_en = data[0];
+      R_CTRL: begin
+        c.ctrl_en = data[0];
+        c.ctrl_lock = data[1];
+      end
       R_STRTAB_LO: c.strtab_base[19:0] = data[31:12];
       R_STRTAB_HI: c.strtab_base[39:20] = data[19:0];
       R_WALK_ATTR: begin
@@ -1417,7 +1436,7 @@
   function automatic logic [31:0] reg_expected(config_t c, logic [11:0] address);
     int r;
     case (address & 12'hffc)
-      R_CTRL: return {31'h0, c.ctrl_en};
+      R_CTRL: return {30'h0, c.ctrl_lock, c.ctrl_en};
       R_STRTAB_LO: return {c.strtab_base[19:0], 12'h0};
       R_STRTAB_HI: return {12'h0, c.strtab_base[39:20]};
       R_WALK_ATTR: return {24'h0, c.walk_cache, 1'b0, c.walk_prot};
diff -ruN a/tb/ssf_tb_pkg.sv b/tb/ssf_tb_pkg.sv
--- a/tb/ssf_tb_pkg.sv
+++ b/tb/ssf_tb_pkg.sv
@@ -76,6 +76,7 @@
   // Registers that change results or walks
   typedef struct {
     bit          ctrl_en;
+    bit          ctrl_lock;
     logic [39:0] strtab_base;
     logic [2:0]  walk_prot;
     logic [3:0]  walk_cache;
@@ -97,6 +98,7 @@
   function automatic config_t reset_config();
     config_t c;
     c.ctrl_en = 1'b0;
+    c.ctrl_lock = 1'b0;
     c.strtab_base = '0;
     c.walk_prot = '0;
     c.walk_cache = '0;
diff -ruN a/tb/ssf_tb_tests.svh b/tb/ssf_tb_tests.svh
--- a/tb/ssf_tb_tests.svh
+++ b/tb/ssf_tb_tests.svh
@@ -1065,6 +1065,384 @@
     restart_traffic(pool_all, 300);
     drain(40000, "after resets");
     report_episodes();
+    lock_and_cfg_resets(pool_all);
+    lock_scan_shift(pool_all);
+  endtask
+
+  // Configuration lock
+  task automatic locked_addresses(ref logic [11:0] list[$]);
+    list = '{R_CTRL, R_STRTAB_LO, R_STRTAB_HI, R_WALK_ATTR, R_ERR_INJECT};
+    for (int r = 0; r < regions; r++) begin
+      for (int w = 0; w < 4; w++) begin
+        list.push_back(R_REGION + 12'(16 * r + 4 * w));
+      end
+    end
+  endtask
+
+  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string where);
+    logic [31:0] data;
+    reg_read(address, data);
+    if (data != expected) begin
+      fail($sformatf("%s: register %03h reads %08h, expected %08h", where, address, data, expected));
+    end
+  endtask
+
+  task automatic write_injection(logic [3:0] value);
+    logic [31:0] rdata;
+    bit          err;
+    bit          done;
+    reg_access(1'b1, R_ERR_INJECT, 32'(value), rdata, err, done);
+    if (!done || err) begin
+      fail($sformatf("ERR_INJECT write: done %0d err %0d", done, err));
+    end
+  endtask
+
+  task automatic clear_ecc_status(logic [2:0] bits);
+    logic [31:0] rdata;
+    bit          err;
+    bit          done;
+    reg_access(1'b1, R_ECC_STATUS, 32'(bits), rdata, err, done);
+    if (!done || err) begin
+      fail($sformatf("ECC_STATUS write: done %0d err %0d", done, err));
+    end
+  endtask
+
+  // Reset values and writes after a fab reset
+  task automatic check_unlocked(int count, string where);
+    logic [11:0] locked[$];
+    first_register_access(1'b1);
+    wait_init_done();
+    locked_addresses(locked);
+    foreach (locked[i]) begin
+      expect_register(locked[i], 32'h0, $sformatf("%s, after the fab reset", where));
+    end
+    configure(count);
+  endtask
+
+  task automatic unlock_by_fab_reset(int count, string where);
+    quiesce(where);
+    #($urandom_range(0, 900) / 1000.0);
+    fab_reset_pulse(25.0, 1'b0);
+    check_unlocked(count, where);
+  endtask
+
+  // Lock cases of the register file
+  task automatic check_lock(logic [19:0] good[$], logic [19:0] pool[$]);
+    logic [11:0] locked[$];
+    logic [31:0] original[$];
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [19:0] sid;
+    int          earlier;
+    int          good_before;
+    int          disabled_before;
+    int          reads_before;
+    locked_addresses(locked);
+
+    // LOCK written 0 while 0 is an ordinary write of EN
+    reg_write(R_CTRL, 32'h1);
+    expect_register(R_CTRL, 32'h1, "CTRL written 1 with LOCK 0");
+    reg_write(R_CTRL, 32'h0);
+    expect_register(R_CTRL, 32'h0, "CTRL written 0 with LOCK 0");
+    value = {24'h0, 4'($urandom), 1'b0, 3'($urandom)};
+    reg_write(R_WALK_ATTR, value);
+    expect_register(R_WALK_ATTR, value, "WALK_ATTR written after LOCK was written 0");
+
+    // An injection armed before the lock
+    sid = good[0];
+    clear_ecc_status(3'h7);
+    expect_register(R_ECC_STATUS, 32'h0, "ECC_STATUS before the lock");
+    command(cmd_inval(sid));
+    wait_sync(5000, "invalidate before the lock");
+    write_injection(4'h1);
+
+    // Lock and enable in one write, from EN 0
+    reg_write(R_CTRL, 32'h3);
+    expect_register(R_CTRL, 32'h3, "CTRL after the locking write");
+    expect_register(R_ERR_INJECT, 32'h1, "ERR_INJECT armed before the lock");
+    write_injection(4'h0);
+    expect_register(R_ERR_INJECT, 32'h1, "ERR_INJECT written 0 under the lock");
+
+    // The next fill takes it: one corrected error and no second walk
+    earlier = ste_reads_of(sid);
+    send(0, sid, 6'd1);
+    drain(5000, "injected fill under the lock");
+    expect_register(R_ERR_INJECT, 32'h0, "ERR_INJECT after a fill took it under the lock");
+    expect_register(R_ECC_STATUS, 32'h1, "ECC_STATUS after the injected fill");
+    if (ste_reads_of(sid) - earlier != 1) begin
+      fail($sformatf("injection armed before the lock: %0d walks of sid %05h, expected 1", ste_reads_of(sid) - earlier, sid));
+    end
+
+    // ECC_STATUS stays write-one-to-clear
+    clear_ecc_status(3'h1);
+    expect_register(R_ECC_STATUS, 32'h0, "ECC_STATUS written 1 under the lock");
+
+    // An injection written under the lock is not made
+    sid = good[1];
+    command(cmd_inval(sid));
+    wait_sync(5000, "invalidate under the lock");
+    write_injection(4'h2);
+    expect_register(R_ERR_INJECT, 32'h0, "ERR_INJECT written 2 under the lock");
+    earlier = ste_reads_of(sid);
+    send(1, sid, 6'd2);
+    drain(5000, "fill after an injection written under the lock");
+    if (ste_reads_of(sid) - earlier != 1) begin
+      fail($sformatf("injection written under the lock: %0d walks of sid %05h, expected 1", ste_reads_of(sid) - earlier, sid));
+    end
+    expect_register(R_ECC_STATUS, 32'h0, "ECC_STATUS after a fill with an injection written under the lock");
+
+    // Every locked register written with other values reads back unchanged
+    original.delete();
+    foreach (locked[i]) begin
+      reg_read(locked[i], data);
+      original.push_back(data);
+    end
+    foreach (locked[i]) begin
+      case (locked[i])
+        R_CTRL: begin
+          reg_write(R_CTRL, 32'h0);
+          reg_write(R_CTRL, 32'h1);
+          reg_write(R_CTRL, 32'h2);
+          reg_write(R_CTRL, 32'hffff_fffc);
+        end
+        R_ERR_INJECT: write_injection(4'hf);
+        default: reg_write(locked[i], ~original[i]);
+      endcase
+    end
+    foreach (locked[i]) begin
+      reg_read(locked[i], data);
+      if (data != original[i] || (locked[i] != R_ERR_INJECT && data != reg_expected(cfg_now(), locked[i]))) begin
+        fail($sformatf("register %03h reads %08h after writes under the lock, expected %08h", locked[i], data, original[i]));
+      end
+    end
+
+    // EN, the regions, the table base and the walk attributes keep the old programming
+    command(cmd_inval_all());
+    wait_sync(5000, "invalidate all under the lock");
+    good_before = fault_count[F_NONE];
+    disabled_before = fault_count[F_DISABLED];
+    reads_before = walk_reads;
+    auto_pool[0] = pool;
+    auto_pool[1] = pool;
+    start_auto(0, 300, 100, 8);
+    start_auto(1, 300, 100, 8);
+    drain(20000, "traffic under the lock");
+    if (fault_count[F_NONE] - good_before < 300 || fault_count[F_DISABLED] != disabled_before || walk_reads == reads_before) begin
+      fail($sformatf("traffic under the lock: %0d results without fault, %0d DISABLED, %0d walk reads",
+                     fault_count[F_NONE] - good_before, fault_count[F_DISABLED] - disabled_before, walk_reads - reads_before));
+    end
+    expect_register(R_ECC_STATUS, 32'h0, "ECC_STATUS after traffic under the lock");
+
+    // Only rst_fab_n clears the lock
+    unlock_by_fab_reset(regions - 1, "lock with EN 1");
+    foreach (locked[i]) begin
+      if (locked[i] != R_CTRL && locked[i] != R_ERR_INJECT) begin
+        reg_write(locked[i], $urandom);
+        expect_register(locked[i], reg_expected(cfg_now(), locked[i]), "register written after the fab reset");
+      end
+    end
+    write_injection(4'h4);
+    expect_register(R_ERR_INJECT, 32'h4, "ERR_INJECT written after the fab reset");
+    write_injection(4'h0);
+    reg_write(R_REGION + 12'(16 * (regions - 1)), 32'h0);
+    configure(regions - 1);
+
+    // Lock and EN 0 in one write: the filter stays disabled
+    reg_write(R_CTRL, 32'h2);
+    expect_register(R_CTRL, 32'h2, "CTRL after locking with EN 0");
+    reg_write(R_CTRL, 32'h1);
+    expect_register(R_CTRL, 32'h2, "CTRL written 1 while locked with EN 0");
+    disabled_before = fault_count[F_DISABLED];
+    start_auto(0, 100, 100, 8);
+    start_auto(1, 100, 100, 8);
+    drain(20000, "traffic locked with EN 0");
+    if (fault_count[F_DISABLED] - disabled_before != 200) begin
+      fail($sformatf("%0d of 200 results DISABLED while locked with EN 0", fault_count[F_DISABLED] - disabled_before));
+    end
+    unlock_by_fab_reset(regions - 1, "lock with EN 0");
+    start_auto(0, 200, 100, 8);
+    start_auto(1, 200, 100, 8);
+    drain(20000, "traffic after the lock");
+  endtask
+
+  // LOCK across cfg resets
+  task automatic lock_and_cfg_resets(logic [19:0] pool[$]);
+    logic [31:0] data;
+    logic [31:0] rdata;
+    logic [31:0] value;
+    bit          err;
+    bit          done;
+    int          performed;
+    config_t     c;
+    reg_write(R_CTRL, 32'h3);
+    expect_register(R_CTRL, 32'h3, "CTRL after the locking write");
+    restart_traffic(pool, 1 << 30);
+    for (int round = 0; round < 3; round++) begin
+      wait_cycles($urandom_range(50, 300));
+      #($urandom_range(0, 900) / 1000.0);
+      rst_cfg_n = 1'b0;
+      #(20.0 + 5.0 * round);
+      rst_cfg_n = 1'b1;
+      first_register_access(1'b0);
+      expect_register(R_CTRL, 32'h3, "CTRL after rst_cfg_n alone");
+      reg_read(R_WALK_ATTR, data);
+      reg_write(R_WALK_ATTR, ~data);
+      expect_register(R_WALK_ATTR, data, "WALK_ATTR written under the lock after rst_cfg_n alone");
+    end
+    auto_left[0] = 0;
+    auto_left[1] = 0;
+    unlock_by_fab_reset(4, "lock across cfg resets");
+
+    // Locking writes cut by rst_cfg_n, performed or not
+    performed = 0;
+    for (int delay = 0; delay < 10; delay++) begin
+      fork
+        reg_access(1'b1, R_CTRL, 32'h3, rdata, err, done);
+        begin
+          @(posedge reg_req);
+          repeat (delay) @(posedge clk_cfg);
+          #($urandom_range(0, 900) / 1000.0);
+          rst_cfg_n = 1'b0;
+          #20.0;
+          rst_cfg_n = 1'b1;
+        end
+      join
+      first_register_access(1'b0);
+      reg_read(R_CTRL, data);
+      if (done && err) begin
+        fail($sformatf("reg_err on a locking write cut by rst_cfg_n at delay %0d", delay));
+      end
+      if (data != 32'h3 && (data != 32'h1 || (done && !err))) begin
+        fail($sformatf("CTRL reads %08h after a locking write cut by rst_cfg_n at delay %0d (done %0d err %0d)", data, delay,
+                       done, err));
+      end
+      c = cfg_now();
+      c.ctrl_lock = data[1];
+      cfg_hist.push_back(c);
+      value = {24'h0, 4'($urandom), 1'b0, 3'($urandom)};
+      reg_write(R_WALK_ATTR, value);
+      expect_register(R_WALK_ATTR, reg_expected(cfg_now(), R_WALK_ATTR), "WALK_ATTR after a locking write cut by rst_cfg_n");
+      if (data[1]) begin
+        performed++;
+        unlock_by_fab_reset(4, "locking write cut by rst_cfg_n");
+      end
+    end
+    $display("locking writes cut by rst_cfg_n: 10, performed %0d", performed);
+  endtask
+
+  // Scan shift after the lock. The RTL has no chains, but the scan enable opens every clock gate and the gated
+  // registers take the random data driven on the register port. On a netlist the chains load LOCK itself.
+  task automatic lock_scan_shift(logic [19:0] pool[$]);
+    int tu_before[2];
+    int arready_before;
+    quiesce("before the scan shift");
+    reg_write(R_CTRL, 32'h3);
+    expect_register(R_CTRL, 32'h3, "CTRL before the scan shift");
+
+    // The shift loads every handshake flop, so the port monitors are off until the fab reset has acted
+    tu_before[0] = tu_pct[0];
+    tu_before[1] = tu_pct[1];
+    arready_before = arready_pct;
+    tu_pct[0] = 0;
+    tu_pct[1] = 0;
+    arready_pct = 0;
+    sync_pct = 0;
+    wait_cycles(2);
+    fab_checks = 1'b0;
+    cfg_checks = 1'b0;
+    @(negedge clk_fab);
+    test_mode = 1'b1;
+    scan_en = 1'b1;
+    fork
+      for (int i = 0; i < 800; i++) begin
+        @(negedge clk_fab);
+        scan_in = 12'($urandom);
+      end
+      for (int i = 0; i < 150; i++) begin
+        @(negedge clk_cfg);
+        reg_we = 1'($urandom);
+        reg_addr = 12'($urandom);
+        reg_wdata = $urandom;
+      end
+    join
+    @(negedge clk_fab);
+    scan_en = 1'b0;
+    @(negedge clk_fab);
+    test_mode = 1'b0;
+    scan_in = '0;
+    reg_we = 1'b0;
+    reg_addr = '0;
+    reg_wdata = '0;
+
+    // Fab reset after the test-mode session
+    fab_checks = 1'b1;
+    fab_reset_pulse(25.0, 1'b1);
+    tu_pct[0] = tu_before[0];
+    tu_pct[1] = tu_before[1];
+    arready_pct = arready_before;
+    sync_pct = 100;
+    repeat (10) @(posedge clk_cfg);
+    cfg_checks = 1'b1;
+    check_unlocked(4, "scan shift after the lock");
+    reg_write(R_REGION, 32'habcd_e001);
+    expect_register(R_REGION, 32'habcd_e001, "region register written after the scan shift and fab reset");
+    reg_write(R_REGION, 32'h0000_0001);
+    restart_traffic(pool, 300);
+    drain(40000, "after the scan shift");
+  endtask
+
+  // Locking write cut by rst_fab_n
+  int lock_episodes = 0;
+  int lock_episodes_err = 0;
+  int lock_episodes_late = 0;
+
+  task automatic lock_episode(int delay, real length);
+    logic [31:0] rdata;
+    logic [31:0] data;
+    logic [31:0] value;
+    bit          err;
+    bit          done;
+    bit          settled;
+    fork
+      reg_access(1'b1, R_CTRL, 32'h3, rdata, err, done);
+      begin
+        @(posedge reg_req);
+        wait_cycles(delay);
+        #($urandom_range(0, 900) / 1000.0);
+        fab_reset_pulse(length, 1'b0);
+      end
+    join
+    lock_episodes++;
+
+    // Without reg_err the acknowledge must come before the front end's two-flop synchronizer has seen the reset,
+    // which is two clk_cfg edges after it asserts
+    if (!done) begin
+      fail($sformatf("locking write lost across a fab reset at delay %0d", delay));
+    end else if (err) begin
+      lock_episodes_err++;
+    end else if (reg_ack_rise_time > fab_assert_time + 10.0) begin
+      fail($sformatf("locking write with a fab reset at delay %0d acknowledged without reg_err %0.1f ns after the reset",
+                     delay, reg_ack_rise_time - fab_assert_time));
+    end else if (reg_ack_rise_time > fab_assert_time) begin
+      lock_episodes_late++;
+    end
+
+    // No second write after the reset
+    settled = 1'b0;
+    for (int i = 0; i < 20 && !settled; i++) begin
+      reg_access(1'b0, R_CTRL, 32'h0, data, err, done);
+      settled = done && !err;
+    end
+    if (!settled) begin
+      fail("register port did not recover after a fab reset during a locking write");
+      return;
+    end
+    if (data != 32'h0) begin
+      fail($sformatf("CTRL reads %08h after a fab reset met a locking write at delay %0d, expected 0", data, delay));
+    end
+    value = {24'h0, 4'($urandom), 1'b0, 3'($urandom)};
+    reg_write(R_WALK_ATTR, value);
+    expect_register(R_WALK_ATTR, value, $sformatf("WALK_ATTR after a fab reset met a locking write at delay %0d", delay));
   endtask
 
   // Resets at their minimum length of 20 ns
@@ -1140,6 +1518,11 @@
       reg_episode(1, delay, 1'b0, 20.0, delay % 2 == 0);
       reg_episode(2, delay, 1'b0, 20.0, delay % 2 == 1);
     end
+    for (int delay = 0; delay < 48; delay++) begin
+      lock_episode(delay, 20.0);
+    end
+    $display("locking writes cut by rst_fab_n: %0d, answered with reg_err %0d, performed before the reset %0d (%0d of them acknowledged after rst_fab_n fell)",
+             lock_episodes, lock_episodes_err, lock_episodes - lock_episodes_err, lock_episodes_late);
     wait_init_done();
     configure(4);
     restart_traffic(pool_all, 300);
@@ -1523,10 +1906,10 @@
     end
     check_region_registers();
     check_region_edges();
-    reg_write(R_CTRL, 32'hffff_fffe);
+    reg_write(R_CTRL, 32'hffff_fffc);
     reg_read(R_CTRL, data);
     if (data != 32'h0) begin
-      fail($sformatf("CTRL reads %08h after writing fffffffe", data));
+      fail($sformatf("CTRL reads %08h after writing fffffffc", data));
     end
     configure(regions - 1);
 
@@ -1553,6 +1936,7 @@
     start_auto(0, 200, 100, 8);
     start_auto(1, 200, 100, 8);
     drain(20000, "CTRL.EN 1");
+    check_lock(pool_good, {pool_good, pool_fault});
   endtask
 
   task automatic run_test(string name);
