--- a/rtl/ssf_regfile.sv
+++ b/rtl/ssf_regfile.sv
@@ -50,37 +50,46 @@
   localparam logic [9:0] A_REGION = 10'h040;
 
   logic write;
+  logic ctrl_lock;
+  logic program_write;
 
   assign write = acc_valid && acc_we;
 
+  // Configuration lock: writes to the programmed state are dropped while
+  // LOCK is set. The locking write itself still sees LOCK at 0, so it writes
+  // EN in the same edge.
+  assign program_write = write && !ctrl_lock;
+
   // Control, walk and error registers
   logic [2:0] ecc_status;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ctrl_en <= 1'b0;
+      ctrl_lock <= 1'b0;
       strtab_base <= '0;
       walk_prot <= '0;
       walk_cache <= '0;
       err_inject <= '0;
       ecc_status <= '0;
     end else begin
-      if (write && acc_addr == A_CTRL) begin
+      if (program_write && acc_addr == A_CTRL) begin
         ctrl_en <= acc_wdata[0];
+        ctrl_lock <= acc_wdata[1];
       end
-      if (write && acc_addr == A_STRTAB_LO) begin
+      if (program_write && acc_addr == A_STRTAB_LO) begin
         strtab_base[19:0] <= acc_wdata[31:12];
       end
-      if (write && acc_addr == A_STRTAB_HI) begin
+      if (program_write && acc_addr == A_STRTAB_HI) begin
         strtab_base[39:20] <= acc_wdata[19:0];
       end
-      if (write && acc_addr == A_WALK_ATTR) begin
+      if (program_write && acc_addr == A_WALK_ATTR) begin
         walk_prot <= acc_wdata[2:0];
         walk_cache <= acc_wdata[7:4];
       end
 
       // A write in the cycle that a fill takes the injection wins
-      if (write && acc_addr == A_ERR_INJECT) begin
+      if (program_write && acc_addr == A_ERR_INJECT) begin
         err_inject <= acc_wdata[3:0];
       end else if (err_inject_taken) begin
         err_inject <= '0;
@@ -108,7 +117,7 @@
     logic [19:0] limit_high;
 
     for (genvar w = 0; w < 4; w++) begin : g_word
-      assign word_write[w] = write && (acc_addr == A_REGION + 10'(4 * r + w));
+      assign word_write[w] = program_write && (acc_addr == A_REGION + 10'(4 * r + w));
 
       ssf_clock_gate u_gate (
         .clk     (clk),
@@ -220,7 +229,7 @@
   // Word multiplexer
   always_comb begin
     control_data[0] = ID_VALUE;
-    control_data[1] = {31'd0, ctrl_en};
+    control_data[1] = {30'd0, ctrl_lock, ctrl_en};
     control_data[2] = {29'd0, bist_busy, cmd_busy, init_done};
     control_data[3] = {strtab_base[19:0], 12'd0};
     control_data[4] = {12'd0, strtab_base[39:20]};
