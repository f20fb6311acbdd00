# ============================================================================
# bank_gate_rtl.patch
# Release 1.6: each next-hop bank's clock runs only in the cycles in which
# its chip enable can be 1 (Catamaran-ENC specification, section 19)
# ============================================================================
#
--- a/rtl/enc_nexthop.sv
+++ b/rtl/enc_nexthop.sv
@@ -123,8 +123,32 @@
   assign ram_address = adv ? address : stage1_address;
   assign write_data  = {ingress_word[63:0], ingress_word[127:64]};
 
+  // ==========================================================================
+  // Bank clock gates
+  // ==========================================================================
+
+  logic [3:0] bank_clock_enable;
+  logic [3:0] bank_clock;
+
+  // A bank's clock runs only in a cycle in which its chip enable can be 1:
+  // the descriptor in ingress or the one in stage 1 addresses it. This
+  // covers the chip enable for both values of adv and keeps adv, which
+  // already drives every stage, off the four gate enables. A bank whose
+  // clock stops keeps its last read data instead of the model's unknown
+  // value, and the bank select passes neither.
+  assign bank_clock_enable = bank_enable | stage1_bank_enable;
+
+  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_gate
+    enc_clock_gate u_bank_gate (
+      .clock       (clock),
+      .enable      (bank_clock_enable[bank]),
+      .scan_en     (scan_en),
+      .gated_clock (bank_clock[bank])
+    );
+  end
+
   enc_sram_256x128 nexthop_bank0 (
-    .clock        (clock),
+    .clock        (bank_clock[0]),
     .test_mode    (test_mode),
     .chip_enable  (ram_enable[0]),
     .write_enable (ram_write),
@@ -134,7 +158,7 @@
   );
 
   enc_sram_256x128 nexthop_bank1 (
-    .clock        (clock),
+    .clock        (bank_clock[1]),
     .test_mode    (test_mode),
     .chip_enable  (ram_enable[1]),
     .write_enable (ram_write),
@@ -144,7 +168,7 @@
   );
 
   enc_sram_256x128 nexthop_bank2 (
-    .clock        (clock),
+    .clock        (bank_clock[2]),
     .test_mode    (test_mode),
     .chip_enable  (ram_enable[2]),
     .write_enable (ram_write),
@@ -154,7 +178,7 @@
   );
 
   enc_sram_256x128 nexthop_bank3 (
-    .clock        (clock),
+    .clock        (bank_clock[3]),
     .test_mode    (test_mode),
     .chip_enable  (ram_enable[3]),
     .write_enable (ram_write),
