diff -ru a/rtl/ofi_frontend_divider.sv b/rtl/ofi_frontend_divider.sv
--- a/rtl/ofi_frontend_divider.sv
+++ b/rtl/ofi_frontend_divider.sv
@@ -2,12 +2,13 @@
 // Decode has already settled quotient bit 16 and passes on a remainder below
 // the divisor. Lane stages 2 to 8 find two bits each by comparing four times
 // the remainder with one, two and three divisors at once, and stages 9 and 10
-// find one bit each.
+// find one bit each. A crossed book takes a share of one half at stage 10.
 module ofi_frontend_divider (
   input  logic [8:0] stage_clk,
   input  logic [24:0] divisor_in,
   input  logic [23:0] remainder_in,
   input  logic quotient_in,
+  input  logic crossed,
   output logic [16:0] quotient
 );
 
@@ -84,13 +85,19 @@
     end
   end
 
-  // lane stage 10: quotient bit 0
+  // lane stage 10: quotient bit 0, or one half on a crossed book
+  // The caller's crossed comes from the same event's stage 9 register, so it
+  // moves with g_stage[7] through every stall.
   logic [WIDTH:0] last;
 
   assign last = single_step(g_stage[7].remainder, g_stage[7].divisor);
 
   always_ff @(posedge stage_clk[8]) begin
-    quotient <= {g_stage[7].partial, last[WIDTH]};
+    if (crossed) begin
+      quotient <= 17'h08000;
+    end else begin
+      quotient <= {g_stage[7].partial, last[WIDTH]};
+    end
   end
 
 endmodule
diff -ru a/rtl/ofi_frontend_lane.sv b/rtl/ofi_frontend_lane.sv
--- a/rtl/ofi_frontend_lane.sv
+++ b/rtl/ofi_frontend_lane.sv
@@ -217,7 +217,7 @@
     end
   end
 
-  // bid share, ready at stage 10
+  // bid share, ready at stage 10, one half on a crossed book (ask below bid)
   logic [16:0] share_10;
 
   ofi_frontend_divider u_divider (
@@ -225,6 +225,7 @@
     .divisor_in(divisor_1),
     .remainder_in(remainder_1),
     .quotient_in(quotient_1),
+    .crossed(g_price[SHARE_STAGE-1].spread[PRICE_W]),
     .quotient(share_10)
   );
 
