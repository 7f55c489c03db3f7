--- a/rtl/pse_update.sv
+++ b/rtl/pse_update.sv
@@ -214,15 +214,28 @@
   // Status and payload
   // ---------------------------------------------------------------------------
   logic own_page_step;
+  logic hidden_page;
+  logic refused_page;
 
   assign own_page_step = (command_step == STEP_PAGE) || (command_step == STEP_CLEAR);
 
+  // A command that fails on an immutable page learns nothing of it. IMMUTABLE
+  // comes right after BUSY for a validate and right after NOT_ASSIGNED for a
+  // reclaim, ahead of the field checks above, and the payload is zero.
+  assign hidden_page = (command_step == STEP_PAGE) && entry.assigned && entry.immutable;
+  assign refused_page = hidden_page && !is_assign && !(is_validate && entry.busy);
+
   always_comb begin
     result_status = check_status;
     result_payload = command_payload;
     if (operand_error) begin
       result_status = ST_MEMORY_ERROR;
       result_payload = '0;
+    end else if (hidden_page) begin
+      if (refused_page) begin
+        result_status = ST_IMMUTABLE;
+      end
+      result_payload = '0;
     end else if (own_page_step) begin
       result_payload = result_entry[21:0];
     end else if (!check_passed) begin
