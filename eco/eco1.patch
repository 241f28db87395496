diff --git a/rtl/eq_output.sv b/rtl/eq_output.sv
index f7a0240..25137cc 100644
--- a/rtl/eq_output.sv
+++ b/rtl/eq_output.sv
@@ -96,8 +96,8 @@ module eq_output #(
     rounded   = (sum + half_step) >>> 10;
     if (rounded > 127) begin
       return 8'h7f;
-    end else if (rounded < -128) begin
-      return 8'h80;
+    end else if (rounded < -127) begin
+      return 8'h81;
     end else begin
       return rounded[7:0];
     end
