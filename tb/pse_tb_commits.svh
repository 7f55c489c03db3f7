  // ---------------------------------------------------------------------------
  // pse_tb_commits.svh  Transitions cut by a core reset or a read error
  // ---------------------------------------------------------------------------

  task automatic test_core_cut();
    fail("core_cut is not written yet");
  endtask

  task automatic test_count_errors();
    fail("count_errors is not written yet");
  endtask
