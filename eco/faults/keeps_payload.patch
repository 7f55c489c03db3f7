deliberate test bug: a failure at an immutable page returns its entry
Bits 21:0 of the entry as read go out as the payload, as in release 1.1,
while the check order stays new.

--- a/build/eco1/source/rtl/pse_update.sv
+++ b/build/eco1/source/rtl/pse_update.sv
@@ -235,7 +235,7 @@
       if (refused_page) begin
         result_status = ST_IMMUTABLE;
       end
-      result_payload = '0;
+      result_payload = result_entry[21:0];
     end else if (own_page_step) begin
       result_payload = result_entry[21:0];
     end else if (!check_passed) begin
