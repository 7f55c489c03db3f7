deliberate test bug: validate and reclaim check in release 1.1's order
The payload of a failure at an immutable page stays zero, so the bench must
catch the fault by the status alone.

--- a/build/eco1/source/rtl/pse_update.sv
+++ b/build/eco1/source/rtl/pse_update.sv
@@ -232,9 +232,6 @@
       result_status = ST_MEMORY_ERROR;
       result_payload = '0;
     end else if (hidden_page) begin
-      if (refused_page) begin
-        result_status = ST_IMMUTABLE;
-      end
       result_payload = '0;
     end else if (own_page_step) begin
       result_payload = result_entry[21:0];
