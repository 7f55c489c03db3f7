// ---------------------------------------------------------------------------
// mopti_pse.sv  Page-ownership transition engine, top level
// ---------------------------------------------------------------------------

module mopti_pse #(
  parameter int TRACKER_DEPTH = 48
) (
  // Core clock and reset (East)
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Fabric clock and reset (West)
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // Command channel (West, fabric)
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  // Completion channel (West, fabric)
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,

  // Shootdown (North, fabric)
  output logic         sd_valid,
  output logic [15:0]  sd_asid,
  output logic [39:0]  sd_page,
  output logic [1:0]   sd_size,
  input  logic [15:0]  sd_ack,

  // AXI4 write address (East, core)
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [5:0]   axi_awid,
  output logic [51:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,

  // AXI4 write data
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,

  // AXI4 write response
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [5:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  // AXI4 read address
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [5:0]   axi_arid,
  output logic [51:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,

  // AXI4 read data
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [5:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // Flush-by-key (East, core)
  output logic         fk_valid,
  input  logic         fk_ready,
  output logic [15:0]  fk_asid,
  output logic [39:0]  fk_page,
  output logic [1:0]   fk_size,
  input  logic         fk_done,

  // Test (South)
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------
  logic core_rst;
  logic fabric_rst;
  logic core_rst_fabric;
  logic fabric_rst_core;
  logic both_rst;
  logic core_half_rst;
  logic fabric_half_rst;

  pse_reset_sync u_core_rst_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst         (core_rst)
  );

  pse_reset_sync u_fabric_rst_sync (
    .clk         (fabric_clk),
    .rst_n_async (fabric_rst_n),
    .test_mode   (test_mode),
    .rst         (fabric_rst)
  );

  pse_reset_sync u_core_rst_fabric_sync (
    .clk         (fabric_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst         (core_rst_fabric)
  );

  pse_reset_sync u_fabric_rst_core_sync (
    .clk         (core_clk),
    .rst_n_async (fabric_rst_n),
    .test_mode   (test_mode),
    .rst         (fabric_rst_core)
  );

  // Each half of a crossing is reset by either reset, in its own clock
  assign core_half_rst   = core_rst | fabric_rst_core;
  assign fabric_half_rst = fabric_rst | core_rst_fabric;

  // Both domains in reset at once, as at power-up
  assign both_rst = core_rst & fabric_rst_core;

  // -------------------------------------------------------------------------
  // Unit connections
  // -------------------------------------------------------------------------
  logic         push;
  logic [127:0] push_data;
  logic [6:0]   write_level;
  logic         bist_write_select;
  logic         bist_write;
  logic [5:0]   bist_write_addr;
  logic [127:0] bist_write_data;

  logic         cmdq_empty;
  logic         cmdq_pop;
  logic [127:0] cmdq_data;
  logic         cplq_push;
  logic [63:0]  cplq_data;
  logic         cplq_full;

  logic         sd_req_valid;
  logic         sd_req_ready;
  logic [15:0]  sd_req_asid;
  logic [39:0]  sd_req_page;
  logic [1:0]   sd_req_size;
  logic         sd_rsp_valid;
  logic [7:0]   sd_rsp_status;
  logic [15:0]  sd_rsp_agents;

  logic         cfg_req_valid;
  logic         cfg_req_write;
  logic [7:0]   cfg_req_register;
  logic [39:0]  cfg_req_data;
  // The dispatch keeps the tag of a configuration packet itself
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]  cfg_req_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         cfg_rsp_valid;
  logic [7:0]   cfg_rsp_status;
  logic [39:0]  cfg_rsp_data;
  logic         cfg_cpl_written;
  logic [39:0]  table_base;
  logic [15:0]  agent_mask;
  logic [23:0]  sd_timeout;
  logic         inval_req;
  logic         inval_busy;
  logic         count_cmd;
  logic         count_hit;
  logic         count_miss;
  logic         count_error;

  logic         release_valid;
  logic [15:0]  release_mask;
  logic         release_done;
  logic [15:0]  release_owed;

  logic         bist_start;
  logic         bist_release;
  logic         bist_done;
  logic [9:0]   bist_pass;
  logic         bist_busy;
  logic         fill_request;
  logic [1:0]   fill_pattern;
  logic         fill_done;
  logic         queue_read;
  logic [5:0]   queue_read_addr;
  logic         bist_active;
  logic [7:0]   bist_ce;
  logic [7:0]   bist_we;
  logic [7:0]   bist_addr;
  logic [127:0] bist_wdata;
  logic [511:0] bist_rdata_data;
  logic [135:0] bist_rdata_tag;

  // -------------------------------------------------------------------------
  // Fabric side
  // -------------------------------------------------------------------------
  pse_ingress u_ingress (
    .fabric_clk        (fabric_clk),
    .fabric_rst        (fabric_half_rst),
    .scan_en           (scan_en),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_data          (cmd_data),
    .push              (push),
    .push_data         (push_data),
    .write_level       (write_level),
    .bist_write_select (bist_write_select),
    .bist_write        (bist_write),
    .bist_write_addr   (bist_write_addr),
    .bist_write_data   (bist_write_data),
    .bist_busy         (bist_busy),
    .fill_request      (fill_request),
    .fill_pattern      (fill_pattern),
    .fill_done         (fill_done)
  );

  pse_cmd_queue u_cmd_queue (
    .fabric_clk        (fabric_clk),
    .fabric_rst        (fabric_half_rst),
    .push              (push),
    .push_data         (push_data),
    .write_level       (write_level),
    .bist_write_select (bist_write_select),
    .bist_write        (bist_write),
    .bist_write_addr   (bist_write_addr),
    .bist_write_data   (bist_write_data),
    .core_clk          (core_clk),
    .core_rst          (core_half_rst),
    .cmdq_empty        (cmdq_empty),
    .cmdq_pop          (cmdq_pop),
    .cmdq_data         (cmdq_data),
    .bist_read_select  (bist_active),
    .bist_read         (queue_read),
    .bist_read_addr    (queue_read_addr)
  );

  pse_cpl_queue u_cpl_queue (
    .scan_en    (scan_en),
    .core_clk   (core_clk),
    .core_rst   (core_half_rst),
    .cplq_push  (cplq_push),
    .cplq_data  (cplq_data),
    .cplq_full  (cplq_full),
    .fabric_clk (fabric_clk),
    .fabric_rst (fabric_half_rst),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_data   (cpl_data)
  );

  pse_flush_seq u_flush_seq (
    .scan_en         (scan_en),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .fabric_rst_core (fabric_rst_core),
    .sd_req_valid    (sd_req_valid),
    .sd_req_ready    (sd_req_ready),
    .sd_req_asid     (sd_req_asid),
    .sd_req_page     (sd_req_page),
    .sd_req_size     (sd_req_size),
    .sd_rsp_valid    (sd_rsp_valid),
    .sd_rsp_status   (sd_rsp_status),
    .sd_rsp_agents   (sd_rsp_agents),
    .agent_mask      (agent_mask),
    .sd_timeout      (sd_timeout),
    .release_valid   (release_valid),
    .release_mask    (release_mask),
    .release_done    (release_done),
    .release_owed    (release_owed),
    .fk_valid        (fk_valid),
    .fk_ready        (fk_ready),
    .fk_asid         (fk_asid),
    .fk_page         (fk_page),
    .fk_size         (fk_size),
    .fk_done         (fk_done),
    .fabric_clk      (fabric_clk),
    .fabric_rst      (fabric_rst),
    .core_rst_fabric (core_rst_fabric),
    .sd_valid        (sd_valid),
    .sd_asid         (sd_asid),
    .sd_page         (sd_page),
    .sd_size         (sd_size),
    .sd_ack          (sd_ack)
  );

  // -------------------------------------------------------------------------
  // Core side
  // -------------------------------------------------------------------------
  pse_core #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_core (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .both_rst         (both_rst),
    .scan_en          (scan_en),
    .cmdq_empty       (cmdq_empty),
    .cmdq_pop         (cmdq_pop),
    .cmdq_data        (cmdq_data),
    .cplq_push        (cplq_push),
    .cplq_data        (cplq_data),
    .cplq_full        (cplq_full),
    .sd_req_valid     (sd_req_valid),
    .sd_req_ready     (sd_req_ready),
    .sd_req_asid      (sd_req_asid),
    .sd_req_page      (sd_req_page),
    .sd_req_size      (sd_req_size),
    .sd_rsp_valid     (sd_rsp_valid),
    .sd_rsp_status    (sd_rsp_status),
    .sd_rsp_agents    (sd_rsp_agents),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_register (cfg_req_register),
    .cfg_req_data     (cfg_req_data),
    .cfg_req_tag      (cfg_req_tag),
    .cfg_rsp_valid    (cfg_rsp_valid),
    .cfg_rsp_status   (cfg_rsp_status),
    .cfg_rsp_data     (cfg_rsp_data),
    .cfg_cpl_written  (cfg_cpl_written),
    .table_base       (table_base),
    .inval_req        (inval_req),
    .inval_busy       (inval_busy),
    .count_cmd        (count_cmd),
    .count_hit        (count_hit),
    .count_miss       (count_miss),
    .count_error      (count_error),
    .bist_active      (bist_active),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_wdata       (bist_wdata),
    .bist_rdata_data  (bist_rdata_data),
    .bist_rdata_tag   (bist_rdata_tag),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast)
  );

  pse_cfg u_cfg (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .both_rst         (both_rst),
    .scan_en          (scan_en),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_register (cfg_req_register),
    .cfg_req_data     (cfg_req_data),
    .cfg_rsp_valid    (cfg_rsp_valid),
    .cfg_rsp_status   (cfg_rsp_status),
    .cfg_rsp_data     (cfg_rsp_data),
    .cfg_cpl_written  (cfg_cpl_written),
    .table_base       (table_base),
    .agent_mask       (agent_mask),
    .sd_timeout       (sd_timeout),
    .inval_req        (inval_req),
    .inval_busy       (inval_busy),
    .count_cmd        (count_cmd),
    .count_hit        (count_hit),
    .count_miss       (count_miss),
    .count_error      (count_error),
    .release_valid    (release_valid),
    .release_mask     (release_mask),
    .release_done     (release_done),
    .release_owed     (release_owed),
    .bist_start       (bist_start),
    .bist_release     (bist_release),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass)
  );

  pse_mbist u_mbist (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .fabric_rst_core (fabric_rst_core),
    .bist_start      (bist_start),
    .bist_release    (bist_release),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .cmdq_pop        (cmdq_pop),
    .cmdq_data       (cmdq_data),
    .queue_read      (queue_read),
    .queue_read_addr (queue_read_addr),
    .bist_busy       (bist_busy),
    .fill_request    (fill_request),
    .fill_pattern    (fill_pattern),
    .fill_done       (fill_done),
    .bist_active     (bist_active),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_rdata_data (bist_rdata_data),
    .bist_rdata_tag  (bist_rdata_tag)
  );

  // -------------------------------------------------------------------------
  // Test
  // -------------------------------------------------------------------------
  // Scan chains are stitched in the layout, which rewires these outputs
  assign scan_out = '0;

endmodule
