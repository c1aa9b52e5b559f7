deliberate test bug: the crossed-book select takes the sign of the stage 10 spread, which belongs to the event ahead

--- a/eco/crossed_book_rtl.patch
+++ b/eco/crossed_book_rtl.patch
@@ -54,7 +54,7 @@
      .divisor_in(divisor_1),
      .remainder_in(remainder_1),
      .quotient_in(quotient_1),
-+    .crossed(g_price[SHARE_STAGE-1].spread[PRICE_W]),
++    .crossed(g_price[SHARE_STAGE].spread[PRICE_W]),
      .quotient(share_10)
    );
  
