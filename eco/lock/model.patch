diff -ruN a/model/ssf_model.py b/model/ssf_model.py
--- a/model/ssf_model.py
+++ b/model/ssf_model.py
@@ -367,6 +367,7 @@
 
     def reset(self):
         self.ctrl = 0
+        self.lock = 0
         self.strtab_lo = 0
         self.strtab_hi = 0
         self.walk_attr = 0
@@ -388,8 +389,12 @@
     def write(self, addr, data):
         addr &= 0xFFC
         data &= 0xFFFF_FFFF
+        # Only ECC_STATUS takes writes while LOCK is 1; the write that sets LOCK writes EN too.
+        if self.lock and addr != REG_ECC_STATUS:
+            return
         if addr == REG_CTRL:
             self.ctrl = data & 1
+            self.lock = data >> 1 & 1
         elif addr == REG_STRTAB_BASE_LO:
             self.strtab_lo = data & 0xFFFF_F000
         elif addr == REG_STRTAB_BASE_HI:
@@ -411,7 +416,7 @@
         if addr == REG_ID:
             return ID_VALUE | self.regions
         if addr == REG_CTRL:
-            return self.ctrl
+            return self.ctrl | self.lock << 1
         if addr == REG_STATUS:
             return self.init_done | self.cmd_busy << 1 | self.bist_busy << 2
         if addr == REG_STRTAB_BASE_LO:
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -5,6 +5,11 @@
 over the data alone, an exclusive limit, abort after SubstreamID, overrides
 ignored, the LFSR read after its advance, the matching-way rule dropped, the
 sync fence dropped, a hit bound of 9), or on a trace with one value changed.
+The configuration lock tests were seen to fail in the same way, each against
+at least one of these breaks: LOCK never set, LOCK cleared by a write of 0,
+the locking write not writing EN, WALK_ATTR or the region words left out of
+the lock, ECC_STATUS held by the lock, the fill's clear of ERR_INJECT held off
+by the lock, and LOCK kept across the fab reset.
 """
 
 import random
@@ -496,9 +501,10 @@
 
 def test_register_masks():
     registers = model.RegisterFile(16)
-    values = {0x004: 0x1, 0x010: 0xFFFF_F000, 0x014: 0xF_FFFF, 0x018: 0xF7, 0x020: 0xF,
+    # CTRL goes last, because its bit 1 locks the others
+    values = {0x010: 0xFFFF_F000, 0x014: 0xF_FFFF, 0x018: 0xF7, 0x020: 0xF,
               0x100: 0xFFFF_F001, 0x104: 0xF_FFFF, 0x108: 0xFFFF_F000, 0x10C: 0xF_FFFF,
-              0x1F0: 0xFFFF_F001, 0x200: 0, 0x030: 0}
+              0x1F0: 0xFFFF_F001, 0x200: 0, 0x030: 0, 0x004: 0x3}
     for addr in values:
         registers.write(addr, 0xFFFF_FFFF)
     for addr, expected in values.items():
@@ -525,6 +531,115 @@
     assert registers.region(15) == (1, 0x2_00003, 0x2_00004)
 
 
+# Configuration lock
+
+LOCKED = (model.REG_CTRL, model.REG_STRTAB_BASE_LO, model.REG_STRTAB_BASE_HI, model.REG_WALK_ATTR,
+          model.REG_ERR_INJECT)
+
+
+def locked_addresses(regions):
+    return LOCKED + tuple(model.REG_REGION_BASE + 4 * word for word in range(4 * regions))
+
+
+def test_lock_bit_is_set_by_one_and_left_by_zero():
+    registers = model.RegisterFile(16)
+    registers.write(model.REG_CTRL, 1)
+    assert registers.read(model.REG_CTRL) == 1
+    registers.write(model.REG_CTRL, 0)
+    assert registers.read(model.REG_CTRL) == 0
+    registers.write(model.REG_CTRL, 3)
+    assert registers.read(model.REG_CTRL) == 3
+    for data in (0, 1, 2, 0xFFFF_FFFC):
+        registers.write(model.REG_CTRL, data)
+        assert registers.read(model.REG_CTRL) == 3, hex(data)
+
+
+def test_locking_write_takes_en_from_the_same_write():
+    ssf = table_model({0x00105: GOOD})
+    ssf.write_register(model.REG_CTRL, 2)
+    assert ssf.read_register(model.REG_CTRL) == 2 and not ssf.regs.enabled
+    ssf.write_register(model.REG_CTRL, 1)
+    assert ssf.request(model.PORT_AR, model.Request(sid=0x105)).fault == model.FAULT_DISABLED
+    ssf.reset()
+    ssf.write_register(model.REG_CTRL, 3)
+    assert ssf.read_register(model.REG_CTRL) == 3 and ssf.regs.enabled
+
+
+@pytest.mark.parametrize("regions", [8, 20])
+def test_lock_holds_every_programmed_register(regions):
+    registers = model.RegisterFile(regions)
+    generator = random.Random(regions)
+    for addr in locked_addresses(regions)[1:]:
+        registers.write(addr, generator.getrandbits(32))
+    registers.write(model.REG_CTRL, 3)
+    held = {addr: registers.read(addr) for addr in locked_addresses(regions)}
+    for addr in held:
+        registers.write(addr, ~held[addr])
+        registers.write(addr, 0)
+    assert {addr: registers.read(addr) for addr in held} == held
+    registers.ecc_status = 7
+    registers.write(model.REG_ECC_STATUS, 5)
+    assert registers.read(model.REG_ECC_STATUS) == 2
+
+
+def test_lookups_and_walks_keep_the_programming_under_the_lock():
+    ssf = table_model({0x12345: GOOD})
+    ssf.write_register(model.REG_WALK_ATTR, 0x5 | 0xB << 4)
+    ssf.write_register(model.REG_CTRL, 3)
+    request = model.Request(addr=0x1000, sid=0x12345)
+    before = ssf.request(model.PORT_AR, request)
+    assert before.fault == model.FAULT_NONE
+    for addr, data in ((model.REG_CTRL, 0), (model.REG_STRTAB_BASE_LO, 0x7000_0000),
+                       (model.REG_STRTAB_BASE_HI, 1), (model.REG_WALK_ATTR, 0), (0x100, 0), (0x10C, 0)):
+        ssf.write_register(addr, data)
+    ssf.command(model.CMD_INV_ALL)
+    assert ssf.request(model.PORT_AR, request) == before
+    assert [read.addr for read in ssf.walk_reads[2:]] == [0x8000_0910, 0x9012_3450]
+    assert all((read.prot, read.cache) == (0x5, 0xB) for read in ssf.walk_reads)
+
+
+def test_injection_armed_before_the_lock_is_taken_by_the_next_fill():
+    ssf = table_model({0x00105: GOOD, 0x00109: GOOD})
+    ssf.write_register(model.REG_ERR_INJECT, 1)
+    ssf.write_register(model.REG_CTRL, 3)
+    ssf.write_register(model.REG_ERR_INJECT, 0)
+    assert ssf.read_register(model.REG_ERR_INJECT) == 1
+    assert ssf.request(model.PORT_AR, model.Request(sid=0x105)).ctx == GOOD.ctx
+    assert ssf.read_register(model.REG_ERR_INJECT) == 0
+    assert ssf.read_register(model.REG_ECC_STATUS) == model.ECC_ENTRY_CORRECTED
+    ssf.write_register(model.REG_ECC_STATUS, model.ECC_ENTRY_CORRECTED)
+    assert ssf.read_register(model.REG_ECC_STATUS) == 0
+    ssf.write_register(model.REG_ERR_INJECT, 2)
+    assert ssf.request(model.PORT_AR, model.Request(sid=0x109)).ctx == GOOD.ctx
+    assert len(ssf.fills) == 2 and ssf.read_register(model.REG_ECC_STATUS) == 0
+
+
+def test_only_the_fab_reset_clears_the_lock():
+    ssf = table_model({})
+    ssf.write_register(model.REG_CTRL, 3)
+    ssf.reset()
+    assert ssf.read_register(model.REG_CTRL) == 0
+    for addr in locked_addresses(ssf.regs.regions)[1:] + (model.REG_CTRL,):
+        ssf.write_register(addr, 0xFFFF_FFFF)
+    assert ssf.read_register(model.REG_WALK_ATTR) == 0xF7
+    assert ssf.read_register(model.REG_CTRL) == 3
+
+
+def test_trace_checker_holds_writes_under_the_lock():
+    lines = [body("basic.trace"),
+             "500 regw 0x004 0x3 from=498",
+             "520 regw 0x004 0x0 from=518",
+             "530 regw 0x100 0x0 from=528",
+             "540 req aw id=1 addr=0x100001000 sid=0x105",
+             "547 res aw id=1 addr=0x100001000 sid=0x105 ssid=0 ssidv=0 len=0 size=0 burst=0 prot=0 cache=0 "
+             "sec=1 bypass=0 ctx=0x123 fault=0",
+             "550 regr 0x004 0x3",
+             "700 end"]
+    assert trace_check.check("\n".join(lines) + "\n")[0] == []
+    errors, _ = trace_check.check("\n".join(lines).replace("550 regr 0x004 0x3", "550 regr 0x004 0x1") + "\n")
+    assert errors == ["line 37: register 0x004 read 0x1, allowed 0x3"]
+
+
 # Trace checker: ordering and results
 
 def case(name):
