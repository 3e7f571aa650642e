// =============================================================================
// amo_proxy.sv: remote atomics proxy top level
// =============================================================================

module amo_proxy
  import amo_pkg::*;
#(
  parameter int LOCKS = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  // request link
  input  logic         req_valid,
  input  logic [255:0] req_data,
  output logic         req_credit,

  // completion link
  output logic         cpl_valid,
  output logic [255:0] cpl_data,
  input  logic         cpl_credit,

  // host read request
  output logic         host_rd_valid,
  output logic [41:0]  host_rd_addr,
  output logic [5:0]   host_rd_tag,
  input  logic         host_rd_ready,

  // host read response
  input  logic         host_rsp_valid,
  input  logic [511:0] host_rsp_data,
  input  logic [5:0]   host_rsp_tag,
  input  logic         host_rsp_error,
  output logic         host_rsp_ready,

  // host write
  output logic         host_wr_valid,
  output logic [41:0]  host_wr_addr,
  output logic [511:0] host_wr_data,
  output logic [63:0]  host_wr_be,
  input  logic         host_wr_ready,

  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // the chains are stitched in the layout
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  logic sync_reset_n;
  logic reset_n;

  reset_sync u_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .rst_out_n(sync_reset_n)
  );

  // The synchronizer output gates the port valids, readies and credits, so it
  // drives only a few loads. Every other flop takes its reset one register
  // later, through a tree that has a whole cycle.
  always_ff @(posedge clk) begin
    reset_n <= sync_reset_n;
  end

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Unit connections
  // ---------------------------------------------------------------------------

  logic                         init_done;
  logic                         sweep_valid;
  logic [7:0]                   sweep_index;

  logic                         config_fire;
  logic                         config_write;
  logic [15:0]                  config_address;
  logic [47:0]                  config_wdata;
  logic                         config_error;
  logic [63:0]                  config_rdata;
  logic                         config_count;
  logic [7:0]                   config_count_index;
  logic [5:0]                   lock_limit;
  logic [7:0][47:0]             window_base;
  logic [7:0][47:0]             window_limit;
  logic [7:0][3:0]              window_ctrl;

  logic                         direct_valid;
  logic [7:0]                   direct_requester;
  logic [9:0]                   direct_tag;
  logic [1:0]                   direct_status;
  logic [63:0]                  direct_data;
  logic                         direct_push;
  logic [1:0]                   direct_count_op;
  logic [7:0]                   direct_count_index;
  logic                         direct_ready;

  logic                         alloc_request;
  logic [LINE_W-1:0]            alloc_line;
  logic [ID_W-1:0]              alloc_id;
  logic                         alloc_fire;

  logic                         free_valid;
  logic                         free_write;
  logic [ID_W-1:0]              free_addr;
  logic [ID_W-1:0]              free_wdata;
  logic                         free_grant;

  logic                         retire_valid;
  logic [ID_W-1:0]              retire_id;
  logic                         retire_room;

  logic                         read_new_valid;
  logic [SLOT_W-1:0]            read_new_slot;
  logic                         wake_valid;
  logic [SLOT_W-1:0]            wake_slot;
  logic [LINE_W-1:0]            wake_line;
  logic [LOCKS-1:0][LINE_W-1:0] slot_line;
  logic [LOCKS-1:0][ID_W-1:0]   slot_owner;
  logic                         write_release_valid;
  logic [SLOT_W-1:0]            write_release_slot;
  logic                         error_release_valid;
  logic [SLOT_W-1:0]            error_release_slot;

  logic                         ctx0_read_valid;
  logic [ID_W-1:0]              ctx0_read_id;
  logic [7:0]                   ctx0_read_data;
  logic                         ctx1_read_valid;
  logic [ID_W-1:0]              ctx1_read_id;
  logic [17:0]                  ctx1_read_data;
  logic                         operand_read_valid;
  logic [ID_W-1:0]              operand_read_id;
  logic [255:0]                 operand_read_data;
  logic                         saved_read_valid;
  logic [ID_W-1:0]              saved_read_id;
  logic                         saved_read_grant;
  logic [129:0]                 saved_read_data;
  logic                         save_valid;
  logic [ID_W-1:0]              save_id;
  logic [129:0]                 save_data;
  logic [3:0]                   save_room;
  logic                         save_idle;

  logic                         alu_valid;
  logic                         alu_error;
  logic [1:0]                   alu_op;
  logic [1:0]                   alu_size;
  logic [3:0]                   alu_word;
  logic [SLOT_W-1:0]            alu_slot;
  logic [ID_W-1:0]              alu_id;
  logic [511:0]                 alu_line;
  logic [255:0]                 alu_operand;
  logic                         alu_advance;

  logic                         result_valid;
  logic                         result_error;
  logic [SLOT_W-1:0]            result_slot;
  logic [ID_W-1:0]              result_id;
  logic [511:0]                 result_line;
  logic [63:0]                  result_be;
  logic [127:0]                 result_original;
  logic [1:0]                   result_size;
  logic [3:0]                   result_word;
  logic                         result_fail;
  logic                         result_ready;

  // ---------------------------------------------------------------------------
  // Macro connections
  // ---------------------------------------------------------------------------

  logic         rqf0_ce;
  logic         rqf0_we;
  logic [5:0]   rqf0_addr;
  logic [255:0] rqf0_wdata;
  logic [255:0] rqf0_rdata;
  logic         rqf1_ce;
  logic         rqf1_we;
  logic [5:0]   rqf1_addr;
  logic [255:0] rqf1_wdata;
  logic [255:0] rqf1_rdata;

  logic         cpf0_ce;
  logic         cpf0_we;
  logic [5:0]   cpf0_addr;
  logic [255:0] cpf0_wdata;
  logic [255:0] cpf0_rdata;
  logic         cpf1_ce;
  logic         cpf1_we;
  logic [5:0]   cpf1_addr;
  logic [255:0] cpf1_wdata;
  logic [255:0] cpf1_rdata;

  logic [3:0]        opq_ce;
  logic [3:0]        opq_we;
  logic [3:0][5:0]   opq_addr;
  logic [3:0][255:0] opq_wdata;
  logic [3:0][255:0] opq_rdata;

  logic         rdl0_ce;
  logic         rdl0_we;
  logic [5:0]   rdl0_addr;
  logic [255:0] rdl0_wdata;
  logic [255:0] rdl0_rdata;
  logic         rdl1_ce;
  logic         rdl1_we;
  logic [5:0]   rdl1_addr;
  logic [255:0] rdl1_wdata;
  logic [255:0] rdl1_rdata;

  logic         wrl0_ce;
  logic         wrl0_we;
  logic [5:0]   wrl0_addr;
  logic [255:0] wrl0_wdata;
  logic [255:0] wrl0_rdata;
  logic         wrl1_ce;
  logic         wrl1_we;
  logic [5:0]   wrl1_addr;
  logic [255:0] wrl1_wdata;
  logic [255:0] wrl1_rdata;

  logic         ctx0_ce;
  logic         ctx0_we;
  logic [7:0]   ctx0_addr;
  logic [63:0]  ctx0_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  // the context and link words use their low bits only
  logic [63:0]  ctx0_rdata;
  logic         ctx1_ce;
  logic         ctx1_we;
  logic [7:0]   ctx1_addr;
  logic [63:0]  ctx1_wdata;
  logic [63:0]  ctx1_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic         lnk_ce;
  logic         lnk_we;
  logic [7:0]   lnk_addr;
  logic [31:0]  lnk_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  lnk_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic         cnt_ce;
  logic         cnt_we;
  logic [7:0]   cnt_addr;
  logic [31:0]  cnt_wdata;
  logic [31:0]  cnt_rdata;

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------

  amo_ingress u_ingress (
    .clk                (clk),
    .reset_n            (reset_n),
    .sync_reset_n       (sync_reset_n),
    .scan_en            (scan_en),
    .req_valid          (req_valid),
    .req_data           (req_data),
    .req_credit         (req_credit),
    .rqf0_ce            (rqf0_ce),
    .rqf0_we            (rqf0_we),
    .rqf0_addr          (rqf0_addr),
    .rqf0_wdata         (rqf0_wdata),
    .rqf0_rdata         (rqf0_rdata),
    .rqf1_ce            (rqf1_ce),
    .rqf1_we            (rqf1_we),
    .rqf1_addr          (rqf1_addr),
    .rqf1_wdata         (rqf1_wdata),
    .rqf1_rdata         (rqf1_rdata),
    .window_base        (window_base),
    .window_limit       (window_limit),
    .window_ctrl        (window_ctrl),
    .config_fire        (config_fire),
    .config_write       (config_write),
    .config_address     (config_address),
    .config_wdata       (config_wdata),
    .config_error       (config_error),
    .config_rdata       (config_rdata),
    .config_count       (config_count),
    .config_count_index (config_count_index),
    .direct_valid       (direct_valid),
    .direct_requester   (direct_requester),
    .direct_tag         (direct_tag),
    .direct_status      (direct_status),
    .direct_data        (direct_data),
    .direct_push        (direct_push),
    .direct_count_op    (direct_count_op),
    .direct_count_index (direct_count_index),
    .direct_ready       (direct_ready),
    .alloc_request      (alloc_request),
    .alloc_line         (alloc_line),
    .alloc_id           (alloc_id),
    .alloc_fire         (alloc_fire),
    .free_valid         (free_valid),
    .free_write         (free_write),
    .free_addr          (free_addr),
    .free_wdata         (free_wdata),
    .free_grant         (free_grant),
    .lnk_rdata          (lnk_rdata[5:0]),
    .retire_valid       (retire_valid),
    .retire_id          (retire_id),
    .retire_room        (retire_room),
    .init_done          (init_done),
    .sweep_valid        (sweep_valid),
    .sweep_index        (sweep_index),
    .ctx0_ce            (ctx0_ce),
    .ctx0_we            (ctx0_we),
    .ctx0_addr          (ctx0_addr),
    .ctx0_wdata         (ctx0_wdata),
    .ctx0_rdata         (ctx0_rdata[7:0]),
    .ctx0_read_valid    (ctx0_read_valid),
    .ctx0_read_id       (ctx0_read_id),
    .ctx0_read_data     (ctx0_read_data),
    .ctx1_ce            (ctx1_ce),
    .ctx1_we            (ctx1_we),
    .ctx1_addr          (ctx1_addr),
    .ctx1_wdata         (ctx1_wdata),
    .ctx1_rdata         (ctx1_rdata[17:0]),
    .ctx1_read_valid    (ctx1_read_valid),
    .ctx1_read_id       (ctx1_read_id),
    .ctx1_read_data     (ctx1_read_data),
    .opq_ce             (opq_ce),
    .opq_we             (opq_we),
    .opq_addr           (opq_addr),
    .opq_wdata          (opq_wdata),
    .opq_rdata          (opq_rdata),
    .operand_read_valid (operand_read_valid),
    .operand_read_id    (operand_read_id),
    .operand_read_data  (operand_read_data),
    .saved_read_valid   (saved_read_valid),
    .saved_read_id      (saved_read_id),
    .saved_read_grant   (saved_read_grant),
    .saved_read_data    (saved_read_data),
    .save_valid         (save_valid),
    .save_id            (save_id),
    .save_data          (save_data),
    .save_idle          (save_idle),
    .save_room          (save_room)
  );

  amo_conflict #(
    .LOCKS(LOCKS)
  ) u_conflict (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .alloc_request      (alloc_request),
    .alloc_line         (alloc_line),
    .alloc_id           (alloc_id),
    .alloc_fire         (alloc_fire),
    .lock_limit         (lock_limit),
    .read_new_valid     (read_new_valid),
    .read_new_slot      (read_new_slot),
    .wake_valid         (wake_valid),
    .wake_slot          (wake_slot),
    .wake_line          (wake_line),
    .write_release_valid(write_release_valid),
    .write_release_slot (write_release_slot),
    .error_release_valid(error_release_valid),
    .error_release_slot (error_release_slot),
    .slot_line          (slot_line),
    .slot_owner         (slot_owner),
    .lnk_ce             (lnk_ce),
    .lnk_we             (lnk_we),
    .lnk_addr           (lnk_addr),
    .lnk_wdata          (lnk_wdata),
    .lnk_rdata          (lnk_rdata[7:0]),
    .free_valid         (free_valid),
    .free_write         (free_write),
    .free_addr          (free_addr),
    .free_wdata         (free_wdata),
    .free_grant         (free_grant)
  );

  amo_issue #(
    .LOCKS(LOCKS)
  ) u_issue (
    .clk                (clk),
    .reset_n            (reset_n),
    .sync_reset_n       (sync_reset_n),
    .scan_en            (scan_en),
    .init_done          (init_done),
    .host_rd_valid      (host_rd_valid),
    .host_rd_addr       (host_rd_addr),
    .host_rd_tag        (host_rd_tag),
    .host_rd_ready      (host_rd_ready),
    .host_rsp_valid     (host_rsp_valid),
    .host_rsp_data      (host_rsp_data),
    .host_rsp_tag       (host_rsp_tag),
    .host_rsp_error     (host_rsp_error),
    .host_rsp_ready     (host_rsp_ready),
    .host_wr_valid      (host_wr_valid),
    .host_wr_addr       (host_wr_addr),
    .host_wr_data       (host_wr_data),
    .host_wr_be         (host_wr_be),
    .host_wr_ready      (host_wr_ready),
    .read_new_valid     (read_new_valid),
    .read_new_slot      (read_new_slot),
    .read_new_line      (alloc_line),
    .wake_valid         (wake_valid),
    .wake_slot          (wake_slot),
    .wake_line          (wake_line),
    .slot_line          (slot_line),
    .slot_owner         (slot_owner),
    .write_release_valid(write_release_valid),
    .write_release_slot (write_release_slot),
    .error_release_valid(error_release_valid),
    .error_release_slot (error_release_slot),
    .ctx0_read_valid    (ctx0_read_valid),
    .ctx0_read_id       (ctx0_read_id),
    .ctx0_read_data     (ctx0_read_data),
    .operand_read_valid (operand_read_valid),
    .operand_read_id    (operand_read_id),
    .operand_read_data  (operand_read_data),
    .rdl0_ce            (rdl0_ce),
    .rdl0_we            (rdl0_we),
    .rdl0_addr          (rdl0_addr),
    .rdl0_wdata         (rdl0_wdata),
    .rdl0_rdata         (rdl0_rdata),
    .rdl1_ce            (rdl1_ce),
    .rdl1_we            (rdl1_we),
    .rdl1_addr          (rdl1_addr),
    .rdl1_wdata         (rdl1_wdata),
    .rdl1_rdata         (rdl1_rdata),
    .wrl0_ce            (wrl0_ce),
    .wrl0_we            (wrl0_we),
    .wrl0_addr          (wrl0_addr),
    .wrl0_wdata         (wrl0_wdata),
    .wrl0_rdata         (wrl0_rdata),
    .wrl1_ce            (wrl1_ce),
    .wrl1_we            (wrl1_we),
    .wrl1_addr          (wrl1_addr),
    .wrl1_wdata         (wrl1_wdata),
    .wrl1_rdata         (wrl1_rdata),
    .alu_valid          (alu_valid),
    .alu_error          (alu_error),
    .alu_op             (alu_op),
    .alu_size           (alu_size),
    .alu_word           (alu_word),
    .alu_slot           (alu_slot),
    .alu_id             (alu_id),
    .alu_line           (alu_line),
    .alu_operand        (alu_operand),
    .alu_advance        (alu_advance),
    .result_valid       (result_valid),
    .result_error       (result_error),
    .result_slot        (result_slot),
    .result_line        (result_line),
    .result_be          (result_be),
    .result_size        (result_size),
    .result_word        (result_word),
    .result_fail        (result_fail),
    .result_ready       (result_ready)
  );

  amo_alu u_alu (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .in_valid       (alu_valid),
    .in_error       (alu_error),
    .in_op          (alu_op),
    .in_size        (alu_size),
    .in_word        (alu_word),
    .in_slot        (alu_slot),
    .in_id          (alu_id),
    .in_line        (alu_line),
    .in_operand     (alu_operand),
    .advance        (alu_advance),
    .result_valid   (result_valid),
    .result_error   (result_error),
    .result_slot    (result_slot),
    .result_id      (result_id),
    .result_line    (result_line),
    .result_be      (result_be),
    .result_original(result_original),
    .result_size    (result_size),
    .result_word    (result_word),
    .result_fail    (result_fail)
  );

  amo_completion #(
    .LOCKS(LOCKS)
  ) u_completion (
    .clk               (clk),
    .reset_n           (reset_n),
    .sync_reset_n      (sync_reset_n),
    .scan_en           (scan_en),
    .sweep_valid       (sweep_valid),
    .sweep_index       (sweep_index),
    .cpl_valid         (cpl_valid),
    .cpl_data          (cpl_data),
    .cpl_credit        (cpl_credit),
    .result_valid      (result_valid),
    .result_error      (result_error),
    .result_id         (result_id),
    .result_original   (result_original),
    .result_ready      (result_ready),
    .save_room         (save_room),
    .save_idle         (save_idle),
    .save_valid        (save_valid),
    .save_id           (save_id),
    .save_data         (save_data),
    .saved_read_valid  (saved_read_valid),
    .saved_read_id     (saved_read_id),
    .saved_read_grant  (saved_read_grant),
    .saved_read_data   (saved_read_data),
    .ctx1_read_valid   (ctx1_read_valid),
    .ctx1_read_id      (ctx1_read_id),
    .ctx1_read_data    (ctx1_read_data),
    .direct_valid      (direct_valid),
    .direct_requester  (direct_requester),
    .direct_tag        (direct_tag),
    .direct_status     (direct_status),
    .direct_data       (direct_data),
    .direct_push       (direct_push),
    .direct_count_op   (direct_count_op),
    .direct_count_index(direct_count_index),
    .direct_ready      (direct_ready),
    .retire_valid      (retire_valid),
    .retire_id         (retire_id),
    .retire_room       (retire_room),
    .cpf0_ce           (cpf0_ce),
    .cpf0_we           (cpf0_we),
    .cpf0_addr         (cpf0_addr),
    .cpf0_wdata        (cpf0_wdata),
    .cpf0_rdata        (cpf0_rdata),
    .cpf1_ce           (cpf1_ce),
    .cpf1_we           (cpf1_we),
    .cpf1_addr         (cpf1_addr),
    .cpf1_wdata        (cpf1_wdata),
    .cpf1_rdata        (cpf1_rdata),
    .cnt_ce            (cnt_ce),
    .cnt_we            (cnt_we),
    .cnt_addr          (cnt_addr),
    .cnt_wdata         (cnt_wdata),
    .cnt_rdata         (cnt_rdata)
  );

  amo_config #(
    .LOCKS(LOCKS)
  ) u_config (
    .clk               (clk),
    .reset_n           (reset_n),
    .config_fire       (config_fire),
    .config_write      (config_write),
    .config_address    (config_address),
    .config_wdata      (config_wdata),
    .config_error      (config_error),
    .config_rdata      (config_rdata),
    .config_count      (config_count),
    .config_count_index(config_count_index),
    .lock_limit        (lock_limit),
    .window_base       (window_base),
    .window_limit      (window_limit),
    .window_ctrl       (window_ctrl)
  );

  // ---------------------------------------------------------------------------
  // Request FIFO: headers and payloads
  // ---------------------------------------------------------------------------

  mem_64x256 u_rqf0 (
    .clk  (clk),
    .ce   (rqf0_ce),
    .we   (rqf0_we),
    .addr (rqf0_addr),
    .wdata(rqf0_wdata),
    .rdata(rqf0_rdata)
  );

  mem_64x256 u_rqf1 (
    .clk  (clk),
    .ce   (rqf1_ce),
    .we   (rqf1_we),
    .addr (rqf1_addr),
    .wdata(rqf1_wdata),
    .rdata(rqf1_rdata)
  );

  // ---------------------------------------------------------------------------
  // Completion FIFO: even and odd entries
  // ---------------------------------------------------------------------------

  mem_64x256 u_cpf0 (
    .clk  (clk),
    .ce   (cpf0_ce),
    .we   (cpf0_we),
    .addr (cpf0_addr),
    .wdata(cpf0_wdata),
    .rdata(cpf0_rdata)
  );

  mem_64x256 u_cpf1 (
    .clk  (clk),
    .ce   (cpf1_ce),
    .we   (cpf1_we),
    .addr (cpf1_addr),
    .wdata(cpf1_wdata),
    .rdata(cpf1_rdata)
  );

  // ---------------------------------------------------------------------------
  // Operands, one bank per quarter of the tracker
  // ---------------------------------------------------------------------------

  mem_64x256 u_opq0 (
    .clk  (clk),
    .ce   (opq_ce[0]),
    .we   (opq_we[0]),
    .addr (opq_addr[0]),
    .wdata(opq_wdata[0]),
    .rdata(opq_rdata[0])
  );

  mem_64x256 u_opq1 (
    .clk  (clk),
    .ce   (opq_ce[1]),
    .we   (opq_we[1]),
    .addr (opq_addr[1]),
    .wdata(opq_wdata[1]),
    .rdata(opq_rdata[1])
  );

  mem_64x256 u_opq2 (
    .clk  (clk),
    .ce   (opq_ce[2]),
    .we   (opq_we[2]),
    .addr (opq_addr[2]),
    .wdata(opq_wdata[2]),
    .rdata(opq_rdata[2])
  );

  mem_64x256 u_opq3 (
    .clk  (clk),
    .ce   (opq_ce[3]),
    .we   (opq_we[3]),
    .addr (opq_addr[3]),
    .wdata(opq_wdata[3]),
    .rdata(opq_rdata[3])
  );

  // ---------------------------------------------------------------------------
  // Held read lines and outgoing write lines, by slot
  // ---------------------------------------------------------------------------

  mem_64x256 u_rdl0 (
    .clk  (clk),
    .ce   (rdl0_ce),
    .we   (rdl0_we),
    .addr (rdl0_addr),
    .wdata(rdl0_wdata),
    .rdata(rdl0_rdata)
  );

  mem_64x256 u_rdl1 (
    .clk  (clk),
    .ce   (rdl1_ce),
    .we   (rdl1_we),
    .addr (rdl1_addr),
    .wdata(rdl1_wdata),
    .rdata(rdl1_rdata)
  );

  mem_64x256 u_wrl0 (
    .clk  (clk),
    .ce   (wrl0_ce),
    .we   (wrl0_we),
    .addr (wrl0_addr),
    .wdata(wrl0_wdata),
    .rdata(wrl0_rdata)
  );

  mem_64x256 u_wrl1 (
    .clk  (clk),
    .ce   (wrl1_ce),
    .we   (wrl1_we),
    .addr (wrl1_addr),
    .wdata(wrl1_wdata),
    .rdata(wrl1_rdata)
  );

  // ---------------------------------------------------------------------------
  // Tracker context, links and counters
  // ---------------------------------------------------------------------------

  mem_256x64 u_ctx0 (
    .clk  (clk),
    .ce   (ctx0_ce),
    .we   (ctx0_we),
    .addr (ctx0_addr),
    .wdata(ctx0_wdata),
    .rdata(ctx0_rdata)
  );

  mem_256x64 u_ctx1 (
    .clk  (clk),
    .ce   (ctx1_ce),
    .we   (ctx1_we),
    .addr (ctx1_addr),
    .wdata(ctx1_wdata),
    .rdata(ctx1_rdata)
  );

  mem_256x32 u_lnk (
    .clk  (clk),
    .ce   (lnk_ce),
    .we   (lnk_we),
    .addr (lnk_addr),
    .wdata(lnk_wdata),
    .rdata(lnk_rdata)
  );

  mem_256x32 u_cnt (
    .clk  (clk),
    .ce   (cnt_ce),
    .we   (cnt_we),
    .addr (cnt_addr),
    .wdata(cnt_wdata),
    .rdata(cnt_rdata)
  );

  // ---------------------------------------------------------------------------
  // Parameter range
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) LOCKS >= 24 && LOCKS <= 48);

endmodule
