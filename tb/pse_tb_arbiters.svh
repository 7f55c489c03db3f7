  // ---------------------------------------------------------------------------
  // pse_tb_arbiters.svh  Shootdown and completion order, fabric reset cuts
  // ---------------------------------------------------------------------------

  task automatic test_sd_order();
    fail("sd_order is not written yet");
  endtask

  task automatic test_cpl_order();
    fail("cpl_order is not written yet");
  endtask

  task automatic test_fabric_cut();
    fail("fabric_cut is not written yet");
  endtask
