// ---------------------------------------------------------------------------
// pse_core.sv  Core pipeline: dispatch, tracker, cache, update, AXI
// ---------------------------------------------------------------------------

module pse_core
  import pse_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         both_rst,
  input  logic         scan_en,

  // Command queue
  input  logic         cmdq_empty,
  output logic         cmdq_pop,
  input  logic [127:0] cmdq_data,

  // Completion queue
  output logic         cplq_push,
  output logic [63:0]  cplq_data,
  input  logic         cplq_full,

  // Shootdown and flush
  output logic         sd_req_valid,
  input  logic         sd_req_ready,
  output logic [15:0]  sd_req_asid,
  output logic [39:0]  sd_req_page,
  output logic [1:0]   sd_req_size,
  input  logic         sd_rsp_valid,
  input  logic [7:0]   sd_rsp_status,
  input  logic [15:0]  sd_rsp_agents,

  // Configuration
  output logic         cfg_req_valid,
  output logic         cfg_req_write,
  output logic [7:0]   cfg_req_register,
  output logic [39:0]  cfg_req_data,
  output logic [11:0]  cfg_req_tag,
  input  logic         cfg_rsp_valid,
  input  logic [7:0]   cfg_rsp_status,
  input  logic [39:0]  cfg_rsp_data,
  output logic         cfg_cpl_written,
  input  logic [39:0]  table_base,
  input  logic         inval_req,
  output logic         inval_busy,

  // Counter events
  output logic         count_cmd,
  output logic         count_hit,
  output logic         count_miss,
  output logic         count_error,

  // Memory BIST
  input  logic         bist_active,
  input  logic [7:0]   bist_ce,
  input  logic [7:0]   bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,
  output logic [511:0] bist_rdata_data,
  output logic [135:0] bist_rdata_tag,

  // AXI4 write address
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
  input  logic         axi_rlast
);

  localparam int READ_DEPTH  = 2;
  localparam int WRITE_DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Internal nets
  // ---------------------------------------------------------------------------
  logic         phase;

  logic         new_valid;
  logic [1:0]   new_opcode;
  logic [11:0]  new_tag;
  logic [15:0]  new_asid;
  logic [1:0]   new_size;
  logic [1:0]   new_region;
  logic         new_immutable;
  logic         new_validated;
  logic [39:0]  new_page;
  logic [39:0]  new_guest_page;
  logic [2:0]   new_step;
  logic [39:0]  new_frame;
  logic [7:0]   new_set;
  logic         new_slot_ok;
  logic         new_take;

  logic         replay_any;
  logic         replay_go;
  logic [5:0]   lookup_index;
  logic [39:0]  lookup_frame;
  logic [7:0]   lookup_set;

  logic [7:0]   query_set;
  logic [3:0]   held;
  logic [23:0]  holders;

  logic         outcome_valid;
  logic         outcome_miss;
  logic         outcome_conflict;
  logic [5:0]   outcome_index;
  logic [1:0]   outcome_way;
  logic [7:0]   outcome_set;
  logic [5:0]   outcome_holder;

  logic         copy_valid;
  logic [127:0] copy_entry;
  logic [127:0] written_entry;

  logic         operand_valid;
  logic         operand_error;
  logic [5:0]   operand_index;
  logic [127:0] operand_entry;

  logic [1:0]   read_opcode;
  logic [2:0]   read_step;
  logic [1:0]   read_size;
  logic [15:0]  read_asid;
  logic         read_immutable;
  logic         read_validated;
  logic [39:0]  read_guest_page;
  logic [39:0]  read_page;
  logic [21:0]  read_payload;
  logic [7:0]   read_hold_set;
  logic [1:0]   read_hold_way;

  logic [127:0] result_entry;
  logic         result_write;
  logic [7:0]   result_status;
  logic [21:0]  result_payload;
  logic         result_final;
  logic         result_shootdown;
  logic [2:0]   result_next_step;
  logic [1:0]   result_counts_left;
  logic [15:0]  result_owner;
  logic [39:0]  result_frame;

  logic         read_push;
  logic [5:0]   read_index;
  logic [51:0]  read_address;
  logic [1:0]   read_count;
  logic [2:0]   write_count;
  logic         write_idle;

  logic         done_valid;
  logic [5:0]   done_index;
  logic         done_final;
  logic         done_shootdown;

  logic         fill_valid;
  logic [5:0]   fill_index;
  logic [127:0] fill_data;
  logic         fill_error;
  logic         fill_urgent;
  logic         fill_take;

  logic         parity_fault;
  logic         tracker_empty;
  logic         trk_cpl_valid;
  logic [63:0]  trk_cpl_data;
  logic         trk_cpl_grant;

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------
  pse_dispatch u_dispatch (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .phase            (phase),
    .cmdq_empty       (cmdq_empty),
    .cmdq_pop         (cmdq_pop),
    .cmdq_data        (cmdq_data),
    .new_valid        (new_valid),
    .new_opcode       (new_opcode),
    .new_tag          (new_tag),
    .new_asid         (new_asid),
    .new_size         (new_size),
    .new_region       (new_region),
    .new_immutable    (new_immutable),
    .new_validated    (new_validated),
    .new_page         (new_page),
    .new_guest_page   (new_guest_page),
    .new_step         (new_step),
    .new_frame        (new_frame),
    .new_set          (new_set),
    .new_take         (new_take),
    .inval_busy       (inval_busy),
    .tracker_empty    (tracker_empty),
    .write_idle       (write_idle),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_register (cfg_req_register),
    .cfg_req_data     (cfg_req_data),
    .cfg_req_tag      (cfg_req_tag),
    .cfg_rsp_valid    (cfg_rsp_valid),
    .cfg_rsp_status   (cfg_rsp_status),
    .cfg_rsp_data     (cfg_rsp_data),
    .cfg_cpl_written  (cfg_cpl_written),
    .trk_cpl_valid    (trk_cpl_valid),
    .trk_cpl_data     (trk_cpl_data),
    .trk_cpl_grant    (trk_cpl_grant),
    .cplq_push        (cplq_push),
    .cplq_data        (cplq_data),
    .cplq_full        (cplq_full),
    .count_cmd        (count_cmd)
  );

  // ---------------------------------------------------------------------------
  // Tracker
  // ---------------------------------------------------------------------------
  pse_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .both_rst         (both_rst),
    .scan_en          (scan_en),
    .new_valid        (new_valid),
    .new_opcode       (new_opcode),
    .new_tag          (new_tag),
    .new_asid         (new_asid),
    .new_size         (new_size),
    .new_region       (new_region),
    .new_immutable    (new_immutable),
    .new_validated    (new_validated),
    .new_page         (new_page),
    .new_guest_page   (new_guest_page),
    .new_step         (new_step),
    .new_frame        (new_frame),
    .new_set          (new_set),
    .new_slot_ok      (new_slot_ok),
    .new_take         (new_take),
    .replay_any       (replay_any),
    .replay_go        (replay_go),
    .lookup_index     (lookup_index),
    .lookup_frame     (lookup_frame),
    .lookup_set       (lookup_set),
    .query_set        (query_set),
    .held             (held),
    .holders          (holders),
    .outcome_valid    (outcome_valid),
    .outcome_miss     (outcome_miss),
    .outcome_conflict (outcome_conflict),
    .outcome_index    (outcome_index),
    .outcome_way      (outcome_way),
    .outcome_set      (outcome_set),
    .outcome_holder   (outcome_holder),
    .copy_valid       (copy_valid),
    .copy_entry       (copy_entry),
    .operand_valid    (operand_valid),
    .operand_error    (operand_error),
    .operand_index    (operand_index),
    .read_opcode      (read_opcode),
    .read_step        (read_step),
    .read_size        (read_size),
    .read_asid        (read_asid),
    .read_immutable   (read_immutable),
    .read_validated   (read_validated),
    .read_guest_page  (read_guest_page),
    .read_page        (read_page),
    .read_payload     (read_payload),
    .read_hold_set    (read_hold_set),
    .read_hold_way    (read_hold_way),
    .result_write     (result_write),
    .result_status    (result_status),
    .result_payload   (result_payload),
    .result_final     (result_final),
    .result_shootdown (result_shootdown),
    .result_next_step (result_next_step),
    .result_counts_left (result_counts_left),
    .result_owner     (result_owner),
    .written_entry    (written_entry),
    .done_valid       (done_valid),
    .done_index       (done_index),
    .done_final       (done_final),
    .done_shootdown   (done_shootdown),
    .sd_req_valid     (sd_req_valid),
    .sd_req_ready     (sd_req_ready),
    .sd_req_asid      (sd_req_asid),
    .sd_req_page      (sd_req_page),
    .sd_req_size      (sd_req_size),
    .sd_rsp_valid     (sd_rsp_valid),
    .sd_rsp_status    (sd_rsp_status),
    .sd_rsp_agents    (sd_rsp_agents),
    .cpl_valid        (trk_cpl_valid),
    .cpl_data         (trk_cpl_data),
    .cpl_grant        (trk_cpl_grant),
    .empty            (tracker_empty)
  );

  // ---------------------------------------------------------------------------
  // Entry cache
  // ---------------------------------------------------------------------------
  pse_entry_cache #(
    .READ_DEPTH  (READ_DEPTH),
    .WRITE_DEPTH (WRITE_DEPTH)
  ) u_entry_cache (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .phase            (phase),
    .inval_req        (inval_req),
    .inval_busy       (inval_busy),
    .replay_any       (replay_any),
    .replay_go        (replay_go),
    .new_slot_ok      (new_slot_ok),
    .new_take         (new_take),
    .fill_urgent      (fill_urgent),
    .read_count       (read_count),
    .write_count      (write_count),
    .lookup_index     (lookup_index),
    .lookup_frame     (lookup_frame),
    .lookup_set       (lookup_set),
    .query_set        (query_set),
    .held             (held),
    .holders          (holders),
    .outcome_valid    (outcome_valid),
    .outcome_miss     (outcome_miss),
    .outcome_conflict (outcome_conflict),
    .outcome_index    (outcome_index),
    .outcome_way      (outcome_way),
    .outcome_set      (outcome_set),
    .outcome_holder   (outcome_holder),
    .copy_valid       (copy_valid),
    .copy_entry       (copy_entry),
    .table_base       (table_base),
    .read_push        (read_push),
    .read_index       (read_index),
    .read_address     (read_address),
    .fill_valid       (fill_valid),
    .fill_index       (fill_index),
    .fill_data        (fill_data),
    .fill_error       (fill_error),
    .fill_take        (fill_take),
    .operand_valid    (operand_valid),
    .operand_error    (operand_error),
    .operand_index    (operand_index),
    .operand_entry    (operand_entry),
    .operand_hold_set (read_hold_set),
    .operand_hold_way (read_hold_way),
    .result_entry     (result_entry),
    .result_write     (result_write),
    .result_tag_bits  (result_frame[39:8]),
    .written_entry    (written_entry),
    .count_hit        (count_hit),
    .count_miss       (count_miss),
    .parity_fault     (parity_fault),
    .bist_active      (bist_active),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_wdata       (bist_wdata),
    .bist_rdata_data  (bist_rdata_data),
    .bist_rdata_tag   (bist_rdata_tag)
  );

  // ---------------------------------------------------------------------------
  // Update
  // ---------------------------------------------------------------------------
  pse_update u_update (
    .operand_valid      (operand_valid),
    .operand_error      (operand_error),
    .operand_entry      (operand_entry),
    .command_opcode     (read_opcode),
    .command_step       (read_step),
    .command_size       (read_size),
    .command_asid       (read_asid),
    .command_immutable  (read_immutable),
    .command_validated  (read_validated),
    .command_guest_page (read_guest_page),
    .command_page       (read_page),
    .command_payload    (read_payload),
    .result_entry       (result_entry),
    .result_write       (result_write),
    .result_status      (result_status),
    .result_payload     (result_payload),
    .result_final       (result_final),
    .result_shootdown   (result_shootdown),
    .result_next_step   (result_next_step),
    .result_counts_left (result_counts_left),
    .result_owner       (result_owner),
    .result_frame       (result_frame)
  );

  // ---------------------------------------------------------------------------
  // AXI4 master
  // ---------------------------------------------------------------------------
  pse_axi_master #(
    .READ_DEPTH  (READ_DEPTH),
    .WRITE_DEPTH (WRITE_DEPTH)
  ) u_axi_master (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .table_base      (table_base),
    .read_push       (read_push),
    .read_index      (read_index),
    .read_address    (read_address),
    .read_count      (read_count),
    .write_candidate (operand_valid),
    .write_push      (result_write),
    .write_index     (operand_index),
    .write_frame     (result_frame),
    .write_entry     (result_entry),
    .write_final     (result_final),
    .write_shootdown (result_shootdown),
    .write_count     (write_count),
    .write_idle      (write_idle),
    .done_valid      (done_valid),
    .done_index      (done_index),
    .done_final      (done_final),
    .done_shootdown  (done_shootdown),
    .fill_valid      (fill_valid),
    .fill_index      (fill_index),
    .fill_data       (fill_data),
    .fill_error      (fill_error),
    .fill_urgent     (fill_urgent),
    .fill_take       (fill_take),
    .parity_fault    (parity_fault),
    .count_error     (count_error),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast)
  );

endmodule
