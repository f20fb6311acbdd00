# ============================================================================
# ttl_zero_rtl.patch
# Release 1.4: only an incoming TTL of 1 is discarded (error 4)
# ============================================================================
#
# An ENCAP with incoming TTL 0 is forwarded with TTL 63, the decrement
# modulo 64 that the template stage already makes. It applies to the copy
# after the flow-label patch.

diff -ruN a/rtl/enc_ingress.sv b/rtl/enc_ingress.sv
--- a/rtl/enc_ingress.sv
+++ b/rtl/enc_ingress.sv
@@ -137,7 +137,8 @@
       error = 3'd2;
     end else if (is_write_hi & ~staged_valid) begin
       error = 3'd3;
-    end else if (is_encap & (ttl < 6'd2)) begin
+    end else if (is_encap & (ttl == 6'd1)) begin
+      // An incoming TTL of 0 leaves as 63 (RFC 8300, section 2.2)
       error = 3'd4;
     end else begin
       error = 3'd0;
