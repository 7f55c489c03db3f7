--- a/rtl/pse_update.sv
+++ b/rtl/pse_update.sv
@@ -107,22 +107,22 @@
             check_status = ST_NOT_ASSIGNED;
           end else if (entry.busy) begin
             check_status = ST_BUSY;
+          end else if (entry.immutable) begin
+            check_status = ST_IMMUTABLE;
           end else if (owner_differs) begin
             check_status = ST_WRONG_OWNER;
           end else if (size_differs) begin
             check_status = ST_WRONG_SIZE;
           end else if (guest_page_differs) begin
             check_status = ST_WRONG_GUEST_PAGE;
-          end else if (entry.immutable) begin
-            check_status = ST_IMMUTABLE;
           end
         end else begin
           if (!entry.assigned) begin
             check_status = ST_NOT_ASSIGNED;
-          end else if (size_differs) begin
-            check_status = ST_WRONG_SIZE;
           end else if (entry.immutable) begin
             check_status = ST_IMMUTABLE;
+          end else if (size_differs) begin
+            check_status = ST_WRONG_SIZE;
           end
         end
       end
@@ -214,15 +214,21 @@
   // Status and payload
   // ---------------------------------------------------------------------------
   logic own_page_step;
+  logic hidden_page;
 
   assign own_page_step = (command_step == STEP_PAGE) || (command_step == STEP_CLEAR);
 
+  // A failed command learns nothing of an immutable page
+  assign hidden_page = (command_step == STEP_PAGE) && entry.assigned && entry.immutable;
+
   always_comb begin
     result_status = check_status;
     result_payload = command_payload;
     if (operand_error) begin
       result_status = ST_MEMORY_ERROR;
       result_payload = '0;
+    end else if (hidden_page) begin
+      result_payload = '0;
     end else if (own_page_step) begin
       result_payload = result_entry[21:0];
     end else if (!check_passed) begin
