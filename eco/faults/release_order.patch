deliberate test bug: validate and reclaim check in release 1.1's order
The payload of a failure at an immutable page stays zero, so the bench must
catch the fault by the status alone.

--- a/build/eco1/source/rtl/pse_update.sv
+++ b/build/eco1/source/rtl/pse_update.sv
@@ -107,22 +107,22 @@
             check_status = ST_NOT_ASSIGNED;
           end else if (entry.busy) begin
             check_status = ST_BUSY;
-          end else if (entry.immutable) begin
-            check_status = ST_IMMUTABLE;
           end else if (owner_differs) begin
             check_status = ST_WRONG_OWNER;
           end else if (size_differs) begin
             check_status = ST_WRONG_SIZE;
           end else if (guest_page_differs) begin
             check_status = ST_WRONG_GUEST_PAGE;
+          end else if (entry.immutable) begin
+            check_status = ST_IMMUTABLE;
           end
         end else begin
           if (!entry.assigned) begin
             check_status = ST_NOT_ASSIGNED;
-          end else if (entry.immutable) begin
-            check_status = ST_IMMUTABLE;
           end else if (size_differs) begin
             check_status = ST_WRONG_SIZE;
+          end else if (entry.immutable) begin
+            check_status = ST_IMMUTABLE;
           end
         end
       end
