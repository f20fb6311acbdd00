# ============================================================================
# flow_label_rtl.patch
# Release 1.1 RTL: the IPv6 flow label from the flow hash
# ============================================================================

diff -ruN a/rtl/catamaran_enc.sv b/rtl/catamaran_enc.sv
--- a/rtl/catamaran_enc.sv
+++ b/rtl/catamaran_enc.sv
@@ -124,7 +124,7 @@
   logic             stage3_type_ipv4;
   logic             stage3_type_ipv6;
   logic [7:0]       stage3_header_gap;
-  logic [8:0]       stage3_l3_high;
+  logic [9:0]       stage3_l3_high;
   logic [7:0]       stage3_l3_low;
   logic [9:0]       stage3_hop_high;
   logic [7:0]       stage3_hop_low;
@@ -135,6 +135,7 @@
   logic [7:0]       stage3_next_protocol;
   logic [16:0]      stage3_inner_plus8;
   logic [13:0]      stage3_source_port;
+  logic [19:0]      stage3_flow_label;
 
   enc_template u_template (
     .clock                  (core_clock),
@@ -172,7 +173,8 @@
     .stage3_ttl             (stage3_ttl),
     .stage3_next_protocol   (stage3_next_protocol),
     .stage3_inner_plus8     (stage3_inner_plus8),
-    .stage3_source_port     (stage3_source_port)
+    .stage3_source_port     (stage3_source_port),
+    .stage3_flow_label      (stage3_flow_label)
   );
 
   // ==========================================================================
@@ -188,11 +190,12 @@
   logic             merge_fix_ipv6;
   logic             merge_fix_udp4;
   logic             merge_fix_udp6;
-  logic [8:0]       merge_l3_high;
+  logic [9:0]       merge_l3_high;
   logic [7:0]       merge_l3_low;
   logic [15:0]      merge_ip_length;
   logic [16:0]      merge_checksum_sum;
   logic [13:0]      merge_source_port;
+  logic [19:0]      merge_flow_label;
   logic [8:0]       merge_coarse;
   logic [7:0]       merge_fine;
 
@@ -224,6 +227,7 @@
     .stage3_next_protocol (stage3_next_protocol),
     .stage3_inner_plus8   (stage3_inner_plus8),
     .stage3_source_port   (stage3_source_port),
+    .stage3_flow_label    (stage3_flow_label),
     .merge_valid          (merge_valid),
     .merge_kind           (merge_kind),
     .merge_bytes          (merge_bytes),
@@ -238,6 +242,7 @@
     .merge_ip_length      (merge_ip_length),
     .merge_checksum_sum   (merge_checksum_sum),
     .merge_source_port    (merge_source_port),
+    .merge_flow_label     (merge_flow_label),
     .merge_coarse         (merge_coarse),
     .merge_fine           (merge_fine)
   );
@@ -271,6 +276,7 @@
     .merge_ip_length    (merge_ip_length),
     .merge_checksum_sum (merge_checksum_sum),
     .merge_source_port  (merge_source_port),
+    .merge_flow_label   (merge_flow_label),
     .fixup_valid        (fixup_valid),
     .fixup_kind         (fixup_kind),
     .fixup_bytes        (fixup_bytes),
diff -ruN a/rtl/enc_fixup.sv b/rtl/enc_fixup.sv
--- a/rtl/enc_fixup.sv
+++ b/rtl/enc_fixup.sv
@@ -18,11 +18,12 @@
   input  logic             merge_fix_ipv6,
   input  logic             merge_fix_udp4,
   input  logic             merge_fix_udp6,
-  input  logic [8:0]       merge_l3_high,
+  input  logic [9:0]       merge_l3_high,
   input  logic [7:0]       merge_l3_low,
   input  logic [15:0]      merge_ip_length,
   input  logic [16:0]      merge_checksum_sum,
   input  logic [13:0]      merge_source_port,
+  input  logic [19:0]      merge_flow_label,
 
   output logic             fixup_valid,
   output logic [1:0]       fixup_kind,
@@ -50,12 +51,16 @@
 
   // l3_at[lane + 45 - d] is set when the field at L + d covers this lane.
   // The 45 zero bits below stand for lanes in front of L + d. No field of
-  // an L above 71 reaches lane 73, and field bytes past lane 73 are not
+  // an L above 72 reaches lane 73, and field bytes past lane 73 are not
   // written.
-  logic [116:0]     l3_at;
-  logic [73:0][7:0] header;
+  logic [117:0]     l3_at;
+  logic [73:0][7:0] labeled;
 
-  for (genvar position = 0; position < 72; position++) begin : g_l3_at
+  // The bytes before the label keep their own nets, so that a change of the
+  // label leaves the logic in front of it as it is.
+  (* keep *) logic [73:0][7:0] header;
+
+  for (genvar position = 0; position < 73; position++) begin : g_l3_at
     assign l3_at[position + 45] = merge_l3_high[position / 8] & merge_l3_low[position % 8];
   end
 
@@ -100,6 +105,37 @@
   end
 
   // ==========================================================================
+  // IPv6 flow label
+  // ==========================================================================
+
+  // The label meets no other field of this stage, so it is placed last, over
+  // the finished bytes. Byte L + 1 keeps its traffic-class bits [7:4].
+  for (genvar lane = 0; lane < 74; lane++) begin : g_label
+    localparam int AT = lane + 45;
+
+    logic label_nibble;
+    logic label_high;
+    logic label_low;
+
+    assign label_nibble = merge_fix_ipv6 & l3_at[AT - 1];
+    assign label_high   = merge_fix_ipv6 & l3_at[AT - 2];
+    assign label_low    = merge_fix_ipv6 & l3_at[AT - 3];
+
+    always_comb begin
+      labeled[lane] = header[lane];
+      if (label_nibble) begin
+        labeled[lane][3:0] = merge_flow_label[19:16];
+      end
+      if (label_high) begin
+        labeled[lane] = merge_flow_label[15:8];
+      end
+      if (label_low) begin
+        labeled[lane] = merge_flow_label[7:0];
+      end
+    end
+  end
+
+  // ==========================================================================
   // Fixup register
   // ==========================================================================
 
@@ -126,7 +162,7 @@
   always_ff @(posedge fixup_clock) begin
     fixup_kind   <= merge_kind;
     fixup_bytes  <= merge_bytes;
-    fixup_header <= header;
+    fixup_header <= labeled;
     fixup_tail   <= merge_tail;
   end
 
diff -ruN a/rtl/enc_merge.sv b/rtl/enc_merge.sv
--- a/rtl/enc_merge.sv
+++ b/rtl/enc_merge.sv
@@ -21,7 +21,7 @@
   input  logic             stage3_type_ipv4,
   input  logic             stage3_type_ipv6,
   input  logic [7:0]       stage3_header_gap,
-  input  logic [8:0]       stage3_l3_high,
+  input  logic [9:0]       stage3_l3_high,
   input  logic [7:0]       stage3_l3_low,
   input  logic [9:0]       stage3_hop_high,
   input  logic [7:0]       stage3_hop_low,
@@ -32,6 +32,7 @@
   input  logic [7:0]       stage3_next_protocol,
   input  logic [16:0]      stage3_inner_plus8,
   input  logic [13:0]      stage3_source_port,
+  input  logic [19:0]      stage3_flow_label,
 
   output logic             merge_valid,
   output logic [1:0]       merge_kind,
@@ -42,11 +43,12 @@
   output logic             merge_fix_ipv6,
   output logic             merge_fix_udp4,
   output logic             merge_fix_udp6,
-  output logic [8:0]       merge_l3_high,
+  output logic [9:0]       merge_l3_high,
   output logic [7:0]       merge_l3_low,
   output logic [15:0]      merge_ip_length,
   output logic [16:0]      merge_checksum_sum,
   output logic [13:0]      merge_source_port,
+  output logic [19:0]      merge_flow_label,
   output logic [8:0]       merge_coarse,
   output logic [7:0]       merge_fine
 );
@@ -283,6 +285,7 @@
     merge_ip_length    <= ip_length[15:0];
     merge_checksum_sum <= checksum_sum;
     merge_source_port  <= stage3_source_port;
+    merge_flow_label   <= stage3_flow_label;
     merge_coarse       <= coarse;
     merge_fine         <= fine;
   end
diff -ruN a/rtl/enc_template.sv b/rtl/enc_template.sv
--- a/rtl/enc_template.sv
+++ b/rtl/enc_template.sv
@@ -31,7 +31,7 @@
   output logic             stage3_type_ipv4,
   output logic             stage3_type_ipv6,
   output logic [7:0]       stage3_header_gap,
-  output logic [8:0]       stage3_l3_high,
+  output logic [9:0]       stage3_l3_high,
   output logic [7:0]       stage3_l3_low,
   output logic [9:0]       stage3_hop_high,
   output logic [7:0]       stage3_hop_low,
@@ -41,7 +41,8 @@
   output logic [5:0]       stage3_ttl,
   output logic [7:0]       stage3_next_protocol,
   output logic [16:0]      stage3_inner_plus8,
-  output logic [13:0]      stage3_source_port
+  output logic [13:0]      stage3_source_port,
+  output logic [19:0]      stage3_flow_label
 );
 
   localparam logic [1:0] KIND_HEADER  = 2'd0;
@@ -78,6 +79,8 @@
   logic [7:0]  next_protocol;
   logic [16:0] inner_plus8;
   logic [13:0] source_port;
+  logic [19:0] label_fold;
+  logic [19:0] flow_label;
 
   assign spi           = stage1_word[113:90];
   assign si            = stage1_word[89:82];
@@ -86,6 +89,11 @@
   assign inner_plus8   = {1'b0, stage1_word[67:52]} + 17'd8;
   assign source_port   = stage1_word[49:36] ^ stage1_word[33:20];
 
+  // Flow hash in [51:20]. A label of 0 marks an unlabeled packet, so 1 is
+  // sent in its place.
+  assign label_fold = stage1_word[51:32] ^ {8'h00, stage1_word[31:20]};
+  assign flow_label = (label_fold == 20'h00000) ? 20'h00001 : label_fold;
+
   // ==========================================================================
   // Stage 2 register
   // ==========================================================================
@@ -102,6 +110,7 @@
   logic [7:0]   stage2_next_protocol;
   logic [16:0]  stage2_inner_plus8;
   logic [13:0]  stage2_source_port;
+  logic [19:0]  stage2_flow_label;
   logic         stage2_load;
   logic         stage2_clock;
 
@@ -137,6 +146,7 @@
     stage2_next_protocol <= next_protocol;
     stage2_inner_plus8   <= inner_plus8;
     stage2_source_port   <= source_port;
+    stage2_flow_label    <= flow_label;
   end
 
   // ==========================================================================
@@ -218,7 +228,7 @@
   logic [7:0]       hop_offset;
   logic             type_ipv6;
   logic [7:0]       header_gap;
-  logic [8:0]       l3_high;
+  logic [9:0]       l3_high;
   logic [7:0]       l3_low;
   logic [9:0]       hop_high;
   logic [7:0]       hop_low;
@@ -240,9 +250,10 @@
   // IPv6 counts the payload only, without its 40-byte fixed header
   assign header_gap = header_length - l3_offset - (type_ipv6 ? 8'd40 : 8'd0);
 
-  // Offsets as one-hot eighths and remainders. Eighths up to 8 cover every
-  // L whose fields can reach lane 73, and up to 9 every P below 74.
-  for (genvar index = 0; index < 9; index++) begin : g_l3_high
+  // Offsets as one-hot eighths and remainders. Eighths up to 9 cover every
+  // L whose fields can reach lane 73, the flow label of L = 72 included,
+  // and every P below 74.
+  for (genvar index = 0; index < 10; index++) begin : g_l3_high
     assign l3_high[index] = l3_offset[7:3] == 5'(index);
   end
 
@@ -311,6 +322,7 @@
     stage3_next_protocol <= stage2_next_protocol;
     stage3_inner_plus8   <= stage2_inner_plus8;
     stage3_source_port   <= stage2_source_port;
+    stage3_flow_label    <= stage2_flow_label;
   end
 
   always_ff @(posedge template_clock) begin
