Rehearsal of a revision change on the new base: ID revision 3
(0xADA30003) in a scratch copy of the RTL, which is never released. The
bench still expects revision 2 and is left as it is.

--- a/rtl/adare_pkg.sv
+++ b/rtl/adare_pkg.sv
@@ -57,7 +57,7 @@
   parameter logic [11:0] ADDR_RESULTS = 12'h400;
   parameter logic [11:0] ADDR_ACC = 12'h800;
 
-  parameter logic [31:0] ID_VALUE = 32'hADA3_0002;
+  parameter logic [31:0] ID_VALUE = 32'hADA3_0003;
 
   // maximal-length sequence, b[n+8] = b[n] ^ b[n+2] ^ b[n+3] ^ b[n+4], b[0..7] = 1
   function automatic logic [PATTERN_LENGTH-1:0] pattern_bits();
