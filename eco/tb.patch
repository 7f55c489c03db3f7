--- a/tb/mopti_pse_tb.sv
+++ b/tb/mopti_pse_tb.sv
@@ -1135,7 +1135,8 @@
   endtask
 
   // =========================================================================
-  // rules: registers, packet check, every transition status, R4, S1, S4
+  // rules: registers, packet check, every transition status, R4, S1, S4,
+  // then the immutable run
   // =========================================================================
   // Write and read error responses arrive together in every cycle of a
   // burst, and each is counted
@@ -1431,6 +1432,202 @@
     void'(config_read(REG_COUNT_CMDS));
     drain("rules");
     fork error_burst(); join
+    fork immutable_rules(); join
+  endtask
+
+  // =========================================================================
+  // immutable: page checks and payloads of immutable and mutable pages
+  // =========================================================================
+  typedef struct {
+    string       name;
+    int unsigned serial;
+    bit [7:0]    status;
+    bit [39:0]   payload;
+  } rule_case_t;
+
+  rule_case_t rule_cases [$];
+
+  // The status and payload that the rule gives, checked beside the model's
+  function automatic void expect_rule(string name, bit [127:0] word, bit [7:0] status, bit [39:0] payload);
+    rule_case_t item;
+    item.name    = name;
+    item.status  = status;
+    item.payload = payload;
+    item.serial  = send(word, status, payload);
+    rule_cases.push_back(item);
+  endfunction
+
+  // Bits 21:0 of an owned entry, widened to the payload
+  function automatic bit [39:0] entry_bits(bit [15:0] owner, bit [1:0] size, bit validated, bit immutable,
+                                           bit busy);
+    bit [127:0] entry;
+    entry    = owned_entry(owner, size, validated, immutable, 40'h0);
+    entry[3] = busy;
+    return {18'h0, entry[21:0]};
+  endfunction
+
+  // Every wrong field of validate, reclaim and assign on one owned page that
+  // is not busy. other_size differs from size, and frame is aligned to both.
+  function automatic void wrong_fields(string label, bit [39:0] frame, bit [15:0] owner, bit [1:0] size,
+                                       bit [39:0] guest, bit validated, bit immutable, bit [1:0] other_size);
+    bit [15:0] stranger;
+    bit [39:0] elsewhere;
+    bit [39:0] shown;
+    bit [7:0]  status;
+    bit [39:0] payload;
+
+    stranger  = owner ^ 16'h0101;
+    elsewhere = guest ^ 40'h40000;
+    shown     = immutable ? 40'h0 : entry_bits(owner, size, validated, 1'b0, 1'b0);
+
+    // Validate
+    if (immutable) begin
+      expect_rule({label, " validate, every field right"}, validate_word(owner, size, 1'b1, frame, guest),
+                  ST_IMMUTABLE, 0);
+      expect_rule({label, " validate clear, every field right"}, validate_word(owner, size, 1'b0, frame, guest),
+                  ST_IMMUTABLE, 0);
+    end
+    status = immutable ? ST_IMMUTABLE : ST_WRONG_OWNER;
+    expect_rule({label, " validate, wrong owner"}, validate_word(stranger, size, 1'b1, frame, guest), status, shown);
+    expect_rule({label, " validate, wrong owner and size"}, validate_word(stranger, other_size, 1'b1, frame, guest),
+                status, shown);
+    expect_rule({label, " validate, every field wrong"}, validate_word(stranger, other_size, 1'b1, frame, elsewhere),
+                status, shown);
+    status = immutable ? ST_IMMUTABLE : ST_WRONG_SIZE;
+    expect_rule({label, " validate, wrong size"}, validate_word(owner, other_size, 1'b1, frame, guest), status, shown);
+    expect_rule({label, " validate, wrong size and guest page"},
+                validate_word(owner, other_size, 1'b1, frame, elsewhere), status, shown);
+    status = immutable ? ST_IMMUTABLE : ST_WRONG_GUEST_PAGE;
+    expect_rule({label, " validate, wrong guest page"}, validate_word(owner, size, 1'b1, frame, elsewhere), status,
+                shown);
+
+    // Reclaim, whose owner and guest page fields are not checked
+    if (immutable) begin
+      expect_rule({label, " reclaim, every field right"}, reclaim_word(owner, size, frame), ST_IMMUTABLE, 0);
+      expect_rule({label, " reclaim, wrong owner"}, reclaim_word(stranger, size, frame), ST_IMMUTABLE, 0);
+      expect_rule({label, " reclaim, guest page given"},
+                  transition_word(OP_RECLAIM, owner, size, 1'b0, 1'b0, frame, elsewhere), ST_IMMUTABLE, 0);
+    end
+    status = immutable ? ST_IMMUTABLE : ST_WRONG_SIZE;
+    expect_rule({label, " reclaim, wrong size"}, reclaim_word(owner, other_size, frame), status, shown);
+    expect_rule({label, " reclaim, wrong owner and size"}, reclaim_word(stranger, other_size, frame), status, shown);
+
+    // Assign. A smaller size meets the page at a head step first.
+    expect_rule({label, " assign, every field the same"}, assign_word(owner, size, immutable, frame, guest),
+                ST_ALREADY_ASSIGNED, shown);
+    expect_rule({label, " assign, other owner"}, assign_word(stranger, size, immutable, frame, guest),
+                ST_ALREADY_ASSIGNED, shown);
+    expect_rule({label, " assign, other guest page"}, assign_word(owner, size, immutable, frame, elsewhere),
+                ST_ALREADY_ASSIGNED, shown);
+    expect_rule({label, " assign, other immutable bit"}, assign_word(owner, size, !immutable, frame, guest),
+                ST_ALREADY_ASSIGNED, shown);
+    status  = (other_size < size) ? ST_OVERLAP : ST_ALREADY_ASSIGNED;
+    payload = (other_size < size) ? 40'h0 : shown;
+    expect_rule({label, " assign, other size"},
+                assign_word(stranger, other_size, 1'b0, frame, elsewhere & ~size_mask(other_size)), status, payload);
+  endfunction
+
+  // A busy page refuses assign and validate with BUSY
+  function automatic void busy_fields(string label, bit [39:0] frame, bit [15:0] owner, bit [1:0] size,
+                                      bit [39:0] guest, bit immutable, bit [1:0] other_size);
+    bit [39:0] shown;
+    shown = immutable ? 40'h0 : entry_bits(owner, size, 1'b0, 1'b0, 1'b1);
+    expect_rule({label, " validate, every field right"}, validate_word(owner, size, 1'b1, frame, guest), ST_BUSY,
+                shown);
+    expect_rule({label, " validate, wrong owner"}, validate_word(owner ^ 16'h0101, size, 1'b1, frame, guest),
+                ST_BUSY, shown);
+    expect_rule({label, " assign, other owner"}, assign_word(owner ^ 16'h0101, size, 1'b0, frame, guest), ST_BUSY,
+                shown);
+    if (immutable) begin
+      expect_rule({label, " reclaim, every field right"}, reclaim_word(owner, size, frame), ST_IMMUTABLE, 0);
+      expect_rule({label, " reclaim, wrong size"}, reclaim_word(owner, other_size, frame), ST_IMMUTABLE, 0);
+    end
+  endfunction
+
+  task automatic immutable_rules();
+    bit [39:0]  base;
+    bit [39:0]  region;
+    bit [39:0]  huge;
+    bit [39:0]  held;
+    bit [51:0]  address;
+    bit [127:0] entry;
+    int         missed;
+
+    base   = mirror_table_base;
+    region = 40'h2A << 18;
+    huge   = 40'h2B << 18;
+    held   = 40'h2C << 18;
+    rule_cases.delete();
+
+    // Busy pages can only be laid out in memory, ahead of any command to
+    // their region, so that no cached head misses the counts
+    preload_page(base, held + 40'h400, 16'hD2B4, SIZE_4K, 40'h3_1000, 1'b0, 1'b1);
+    preload_page(base, held + 40'h600, 16'h4E71, SIZE_4K, 40'h3_2000);
+    for (int i = 0; i < 2; i++) begin
+      address = entry_address(base, held + 40'h400 + 40'(i) * 40'h200);
+      preload(address, model.peek(address) | 128'h8);
+    end
+
+    // Pages made by the engine
+    expect_rule("immutable 4K assign", assign_word(16'hC3A5, SIZE_4K, 1'b1, region + 40'h400, 40'h12_3457),
+                ST_OK, entry_bits(16'hC3A5, SIZE_4K, 1'b0, 1'b1, 1'b0));
+    expect_rule("immutable 2M assign", assign_word(16'h96E1, SIZE_2M, 1'b1, region + 40'h600, 40'h45_6600),
+                ST_OK, entry_bits(16'h96E1, SIZE_2M, 1'b0, 1'b1, 1'b0));
+    expect_rule("immutable 1G assign", assign_word(16'h7A0F, SIZE_1G, 1'b1, huge, 40'h9_C0000),
+                ST_OK, entry_bits(16'h7A0F, SIZE_1G, 1'b0, 1'b1, 1'b0));
+    expect_rule("mutable 4K assign", assign_word(16'h5A3C, SIZE_4K, 1'b0, region + 40'h800, 40'h78_9ABD),
+                ST_OK, entry_bits(16'h5A3C, SIZE_4K, 1'b0, 1'b0, 1'b0));
+    expect_rule("mutable 4K validate", validate_word(16'h5A3C, SIZE_4K, 1'b1, region + 40'h800, 40'h78_9ABD),
+                ST_OK, entry_bits(16'h5A3C, SIZE_4K, 1'b1, 1'b0, 1'b0));
+    expect_rule("mutable 2M assign", assign_word(16'hE817, SIZE_2M, 1'b0, region + 40'hA00, 40'h1B_0200),
+                ST_OK, entry_bits(16'hE817, SIZE_2M, 1'b0, 1'b0, 1'b0));
+
+    // Every field right and each one wrong
+    wrong_fields("immutable 4K", region + 40'h400, 16'hC3A5, SIZE_4K, 40'h12_3457, 1'b0, 1'b1, SIZE_2M);
+    wrong_fields("immutable 2M", region + 40'h600, 16'h96E1, SIZE_2M, 40'h45_6600, 1'b0, 1'b1, SIZE_4K);
+    wrong_fields("immutable 1G", huge, 16'h7A0F, SIZE_1G, 40'h9_C0000, 1'b0, 1'b1, SIZE_2M);
+    wrong_fields("mutable 4K", region + 40'h800, 16'h5A3C, SIZE_4K, 40'h78_9ABD, 1'b1, 1'b0, SIZE_2M);
+    wrong_fields("mutable 2M", region + 40'hA00, 16'hE817, SIZE_2M, 40'h1B_0200, 1'b0, 1'b0, SIZE_4K);
+    busy_fields("busy immutable 4K", held + 40'h400, 16'hD2B4, SIZE_4K, 40'h3_1000, 1'b1, SIZE_2M);
+    busy_fields("busy mutable 4K", held + 40'h600, 16'h4E71, SIZE_4K, 40'h3_2000, 1'b0, SIZE_2M);
+
+    // A reclaim does not check the owner, and then the page is gone
+    expect_rule("mutable 4K reclaim, wrong owner", reclaim_word(16'h5A3C ^ 16'h0101, SIZE_4K, region + 40'h800),
+                ST_OK, 0);
+    expect_rule("mutable 4K validate after reclaim",
+                validate_word(16'h5A3C, SIZE_4K, 1'b1, region + 40'h800, 40'h78_9ABD), ST_NOT_ASSIGNED, 0);
+    drain("immutable");
+
+    // Failed commands left every immutable entry as assigned
+    entry = memory_peek(entry_address(base, region + 40'h400));
+    if (entry[63:0] != owned_entry(16'hC3A5, SIZE_4K, 1'b0, 1'b1, 40'h12_3457)) begin
+      fail($sformatf("immutable: 4K entry is %h after the failed commands", entry));
+    end
+    entry = memory_peek(entry_address(base, region + 40'h600));
+    if (entry[63:0] != owned_entry(16'h96E1, SIZE_2M, 1'b0, 1'b1, 40'h45_6600)) begin
+      fail($sformatf("immutable: 2M entry is %h after the failed commands", entry));
+    end
+    entry = memory_peek(entry_address(base, huge));
+    if (entry[63:0] != owned_entry(16'h7A0F, SIZE_1G, 1'b0, 1'b1, 40'h9_C0000)) begin
+      fail($sformatf("immutable: 1G entry is %h after the failed commands", entry));
+    end
+
+    missed = 0;
+    foreach (rule_cases[i]) begin
+      if (status_of(rule_cases[i].serial) != rule_cases[i].status ||
+          payload_of(rule_cases[i].serial) != rule_cases[i].payload) begin
+        missed++;
+        $display("IMMUTABLE MISS %s: status %h payload %h, expected %h %h", rule_cases[i].name,
+                 status_of(rule_cases[i].serial), payload_of(rule_cases[i].serial), rule_cases[i].status,
+                 rule_cases[i].payload);
+      end
+    end
+    $display("IMMUTABLE %0d completions checked, %0d missed", rule_cases.size(), missed);
+  endtask
+
+  task automatic test_immutable();
+    normal_agents(4, 30);
+    immutable_rules();
   endtask
 
   // =========================================================================
@@ -2596,6 +2793,7 @@
       "hits":      fork test_hits(); join
       "misses":    fork test_misses(); join
       "rules":     fork test_rules(); join
+      "immutable": fork test_immutable(); join
       "shootdown": fork test_shootdown(); join
       "ordering":  fork test_ordering(); join
       "pressure":  fork test_pressure(); join
--- a/tb/pse_ref_model.sv
+++ b/tb/pse_ref_model.sv
@@ -155,6 +155,15 @@
       return entry;
     endfunction
 
+    // Payload of a command that fails at its page step. An assigned,
+    // immutable entry is not shown, so that its owner stays hidden.
+    local function bit [39:0] failed_payload(bit [127:0] entry);
+      if (entry[0] && entry[2]) begin
+        return '0;
+      end
+      return {18'h0, entry[21:0]};
+    endfunction
+
     // -----------------------------------------------------------------------
     // Assign
     // -----------------------------------------------------------------------
@@ -195,17 +204,17 @@
       if (memory_error) return;
       if (entry[3]) begin
         status  = ST_BUSY;
-        payload = {18'h0, entry[21:0]};
+        payload = failed_payload(entry);
         return;
       end
       if (entry[0]) begin
         status  = ST_ALREADY_ASSIGNED;
-        payload = {18'h0, entry[21:0]};
+        payload = failed_payload(entry);
         return;
       end
       if ((size == SIZE_2M && entry[73:64] != 0) || (size == SIZE_1G && entry[92:74] != 0)) begin
         status  = ST_OVERLAP;
-        payload = {18'h0, entry[21:0]};
+        payload = failed_payload(entry);
         return;
       end
 
@@ -235,7 +244,7 @@
       page_address = entry_address(table_base, word[79:40]);
       entry        = read_step(page_address);
       if (memory_error) return;
-      payload      = {18'h0, entry[21:0]};
+      payload      = failed_payload(entry);
 
       if (!entry[0]) begin
         status = ST_NOT_ASSIGNED;
@@ -243,6 +252,9 @@
       else if (entry[3]) begin
         status = ST_BUSY;
       end
+      else if (entry[2]) begin
+        status = ST_IMMUTABLE;
+      end
       else if (entry[23:8] != word[31:16]) begin
         status = ST_WRONG_OWNER;
       end
@@ -252,9 +264,6 @@
       else if (entry[63:24] != word[119:80]) begin
         status = ST_WRONG_GUEST_PAGE;
       end
-      else if (entry[2]) begin
-        status = ST_IMMUTABLE;
-      end
       else begin
         entry[1] = word[35];
         write_step(page_address, entry);
@@ -273,20 +282,20 @@
       page_address = entry_address(table_base, word[79:40]);
       entry        = read_step(page_address);
       if (memory_error) return;
-      payload      = {18'h0, entry[21:0]};
+      payload      = failed_payload(entry);
 
       if (!entry[0]) begin
         status = ST_NOT_ASSIGNED;
         return;
       end
-      if (entry[5:4] != word[33:32]) begin
-        status = ST_WRONG_SIZE;
-        return;
-      end
       if (entry[2]) begin
         status = ST_IMMUTABLE;
         return;
       end
+      if (entry[5:4] != word[33:32]) begin
+        status = ST_WRONG_SIZE;
+        return;
+      end
 
       entry[3] = 1'b1;
       entry[1] = 1'b0;
