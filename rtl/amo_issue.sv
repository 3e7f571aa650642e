// =============================================================================
// amo_issue.sv: host reads, held lines, ALU feed and host writes
// =============================================================================

module amo_issue
  import amo_pkg::*;
#(
  parameter int LOCKS = 32
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          sync_reset_n,
  input  logic                          scan_en,
  input  logic                          init_done,

  // host read channel
  output logic                          host_rd_valid,
  output logic [LINE_W-1:0]             host_rd_addr,
  output logic [SLOT_W-1:0]             host_rd_tag,
  input  logic                          host_rd_ready,

  // host read response
  input  logic                          host_rsp_valid,
  input  logic [511:0]                  host_rsp_data,
  input  logic [SLOT_W-1:0]             host_rsp_tag,
  input  logic                          host_rsp_error,
  output logic                          host_rsp_ready,

  // host write channel
  output logic                          host_wr_valid,
  output logic [LINE_W-1:0]             host_wr_addr,
  output logic [511:0]                  host_wr_data,
  output logic [63:0]                   host_wr_be,
  input  logic                          host_wr_ready,

  // read requests and slot tables
  input  logic                          read_new_valid,
  input  logic [SLOT_W-1:0]             read_new_slot,
  input  logic [LINE_W-1:0]             read_new_line,
  input  logic                          wake_valid,
  input  logic [SLOT_W-1:0]             wake_slot,
  input  logic [LINE_W-1:0]             wake_line,
  input  logic [LOCKS-1:0][LINE_W-1:0]  slot_line,
  input  logic [LOCKS-1:0][ID_W-1:0]    slot_owner,

  // releases
  output logic                          write_release_valid,
  output logic [SLOT_W-1:0]             write_release_slot,
  output logic                          error_release_valid,
  output logic [SLOT_W-1:0]             error_release_slot,

  // context and operand reads
  output logic                          ctx0_read_valid,
  output logic [ID_W-1:0]               ctx0_read_id,
  input  logic [7:0]                    ctx0_read_data,
  output logic                          operand_read_valid,
  output logic [ID_W-1:0]               operand_read_id,
  input  logic [255:0]                  operand_read_data,

  // held-line macros
  output logic                          rdl0_ce,
  output logic                          rdl0_we,
  output logic [5:0]                    rdl0_addr,
  output logic [255:0]                  rdl0_wdata,
  input  logic [255:0]                  rdl0_rdata,
  output logic                          rdl1_ce,
  output logic                          rdl1_we,
  output logic [5:0]                    rdl1_addr,
  output logic [255:0]                  rdl1_wdata,
  input  logic [255:0]                  rdl1_rdata,

  // write-line macros
  output logic                          wrl0_ce,
  output logic                          wrl0_we,
  output logic [5:0]                    wrl0_addr,
  output logic [255:0]                  wrl0_wdata,
  input  logic [255:0]                  wrl0_rdata,
  output logic                          wrl1_ce,
  output logic                          wrl1_we,
  output logic [5:0]                    wrl1_addr,
  output logic [255:0]                  wrl1_wdata,
  input  logic [255:0]                  wrl1_rdata,

  // ALU input register
  output logic                          alu_valid,
  output logic                          alu_error,
  output logic [1:0]                    alu_op,
  output logic [1:0]                    alu_size,
  output logic [3:0]                    alu_word,
  output logic [SLOT_W-1:0]             alu_slot,
  output logic [ID_W-1:0]               alu_id,
  output logic [511:0]                  alu_line,
  output logic [255:0]                  alu_operand,
  output logic                          alu_advance,

  // ALU result
  input  logic                          result_valid,
  input  logic                          result_error,
  input  logic [SLOT_W-1:0]             result_slot,
  input  logic [511:0]                  result_line,
  input  logic [63:0]                   result_be,
  input  logic [1:0]                    result_size,
  input  logic [3:0]                    result_word,
  input  logic                          result_fail,
  input  logic                          result_ready
);

  // ---------------------------------------------------------------------------
  // Host read channel
  // ---------------------------------------------------------------------------

  logic                    read_valid;
  logic [LOCKS-1:0]        want;
  logic                    want_any;
  logic [LOCKS-1:0]        want_pick;
  logic [SLOT_W-1:0]       want_index;
  logic                    read_free;
  logic                    read_load;
  logic                    read_take_want;

  always_comb begin
    want_pick  = '0;
    want_index = '0;
    for (int s = LOCKS - 1; s >= 0; s--) begin
      if (want[s]) begin
        want_pick    = '0;
        want_pick[s] = 1'b1;
        want_index   = SLOT_W'(s);
      end
    end
  end

  // A wake, or else a new miss, goes straight to the port register when no
  // older read waits; the other one waits as a want bit.
  assign want_any       = |want;
  assign read_free      = !read_valid || host_rd_ready;
  assign read_load      = read_free && (want_any || wake_valid || read_new_valid);
  assign read_take_want = read_free && want_any;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      want       <= '0;
    end else begin
      read_valid <= (read_valid && !host_rd_ready) || read_load;
      for (int s = 0; s < LOCKS; s++) begin
        want[s] <= (want[s] && !(read_take_want && want_pick[s]))
                || (read_new_valid && read_new_slot == SLOT_W'(s)
                    && (want_any || wake_valid || !read_free))
                || (wake_valid && wake_slot == SLOT_W'(s) && (want_any || !read_free));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      if (want_any) begin
        host_rd_addr <= slot_line[want_index];
        host_rd_tag  <= want_index;
      end else if (wake_valid) begin
        host_rd_addr <= wake_line;
        host_rd_tag  <= wake_slot;
      end else begin
        host_rd_addr <= read_new_line;
        host_rd_tag  <= read_new_slot;
      end
    end
  end

  assign host_rd_valid = read_valid && sync_reset_n;

  // ---------------------------------------------------------------------------
  // Read response port register
  // ---------------------------------------------------------------------------

  logic              response_ready;
  logic              response_valid;
  logic              response_error;
  logic [SLOT_W-1:0] response_slot;
  logic [511:0]      response_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_ready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      response_ready <= init_done;
      response_valid <= host_rsp_valid && host_rsp_ready;
    end
  end

  // ungated and loaded every cycle, like every input port register
  always_ff @(posedge clk) begin
    response_error <= host_rsp_error;
    response_slot  <= host_rsp_tag;
    response_data  <= host_rsp_data;
  end

  assign host_rsp_ready = response_ready && sync_reset_n;

  // ---------------------------------------------------------------------------
  // Response cycle: held-line write and context reads
  // ---------------------------------------------------------------------------

  logic              response_read;
  logic [ID_W-1:0]   response_id;
  logic [LOCKS-1:0]  deferred;
  logic [LOCKS-1:0]  deferred_error;
  logic [LOCKS-1:0]  deferred_pick;
  logic [SLOT_W-1:0] deferred_index;
  logic [LOCKS-1:0]  next_pick;
  logic [SLOT_W-1:0] next_index;
  logic [ID_W-1:0]   next_id;
  logic              next_error;
  logic              deferred_issue;
  logic              deferred_read;
  logic              deferred_read_error;
  logic [SLOT_W-1:0] deferred_read_slot;
  logic [ID_W-1:0]   deferred_read_id;
  logic              alu_hold;

  // Selects by a slot number that could lie past LOCKS are written as
  // compares, so an unused tag reads zero.
  always_comb begin
    response_id = '0;
    for (int s = 0; s < LOCKS; s++) begin
      if (response_slot == SLOT_W'(s)) begin
        response_id = slot_owner[s];
      end
    end
  end

  assign response_read = response_valid && !response_error;

  always_comb begin
    deferred_pick  = '0;
    deferred_index = '0;
    for (int s = LOCKS - 1; s >= 0; s--) begin
      if (deferred[s]) begin
        deferred_pick    = '0;
        deferred_pick[s] = 1'b1;
        deferred_index   = SLOT_W'(s);
      end
    end
  end

  // The oldest-first pick of a deferred response is registered a cycle ahead
  // and checked against the deferred bits when it is used.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_pick <= '0;
    end else begin
      next_pick <= deferred_pick;
    end
  end

  always_ff @(posedge clk) begin
    next_index <= deferred_index;
    next_id    <= slot_owner[deferred_index];
    next_error <= |(deferred_pick & deferred_error);
  end

  // A deferred response is read back only in a cycle free of new responses,
  // which keep their fixed read cycle.
  assign deferred_issue = |(next_pick & deferred) && !response_valid && !deferred_read;

  assign ctx0_read_valid    = response_read || (deferred_issue && !next_error);
  assign ctx0_read_id       = response_valid ? response_id : next_id;
  assign operand_read_valid = ctx0_read_valid;
  assign operand_read_id    = ctx0_read_id;

  assign rdl0_ce    = response_read || (deferred_issue && !next_error);
  assign rdl0_we    = response_read;
  assign rdl0_addr  = response_valid ? response_slot : next_index;
  assign rdl0_wdata = response_data[255:0];
  assign rdl1_ce    = rdl0_ce;
  assign rdl1_we    = rdl0_we;
  assign rdl1_addr  = rdl0_addr;
  assign rdl1_wdata = response_data[511:256];

  // ---------------------------------------------------------------------------
  // Line register behind the response
  // ---------------------------------------------------------------------------

  logic              line_valid;
  logic              line_error;
  logic [SLOT_W-1:0] line_slot;
  logic [ID_W-1:0]   line_id;
  logic              line_clock;
  logic [511:0]      line_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_valid    <= 1'b0;
      deferred_read <= 1'b0;
    end else begin
      line_valid    <= response_valid;
      deferred_read <= deferred_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      line_error <= response_error;
      line_slot  <= response_slot;
      line_id    <= response_id;
    end
    if (deferred_issue) begin
      deferred_read_error <= next_error;
      deferred_read_slot  <= next_index;
      deferred_read_id    <= next_id;
    end
  end

  clock_gate u_cg_line (
    .clk        (clk),
    .enable     (response_valid),
    .test_enable(scan_en),
    .gated_clk  (line_clock)
  );

  always_ff @(posedge line_clock) begin
    line_data <= response_data;
  end

  // ---------------------------------------------------------------------------
  // ALU input register
  // ---------------------------------------------------------------------------

  logic input_free;
  logic load_line;
  logic load_deferred;
  logic input_load;
  logic input_clock;

  assign alu_hold      = result_valid && !result_ready;
  assign alu_advance   = !alu_hold;
  assign input_free    = !alu_valid || alu_advance;
  assign load_line     = line_valid && input_free;
  assign load_deferred = deferred_read && input_free;
  assign input_load    = load_line || load_deferred;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alu_valid      <= 1'b0;
      deferred       <= '0;
      deferred_error <= '0;
    end else begin
      alu_valid <= input_load || (alu_valid && alu_hold);
      for (int s = 0; s < LOCKS; s++) begin
        if (line_valid && !input_free && line_slot == SLOT_W'(s)) begin
          deferred[s]       <= 1'b1;
          deferred_error[s] <= line_error;
        end else if (load_deferred && deferred_read_slot == SLOT_W'(s)) begin
          deferred[s] <= 1'b0;
        end
      end
    end
  end

  clock_gate u_cg_alu_input (
    .clk        (clk),
    .enable     (input_load),
    .test_enable(scan_en),
    .gated_clk  (input_clock)
  );

  always_ff @(posedge input_clock) begin
    alu_error   <= load_line ? line_error : deferred_read_error;
    alu_slot    <= load_line ? line_slot : deferred_read_slot;
    alu_id      <= load_line ? line_id : deferred_read_id;
    alu_line    <= load_line ? line_data : {rdl1_rdata, rdl0_rdata};
    alu_op      <= ctx0_read_data[7:6];
    alu_size    <= ctx0_read_data[5:4];
    alu_word    <= ctx0_read_data[3:0];
    alu_operand <= operand_read_data;
  end

  // ---------------------------------------------------------------------------
  // Host write channel
  // ---------------------------------------------------------------------------

  // Every result line is written into WRL, which keeps the late write-ready
  // off the macro inputs; the copy is read back only if the port was busy.
  logic                    write_valid;
  logic [SLOT_W-1:0]       write_slot;
  logic                    write_clock;
  logic                    write_free;
  logic                    result_write;
  logic                    direct_load;
  logic                    readout_load;
  logic                    write_load;
  logic [LOCKS-1:0]        parked;
  logic [LOCKS-1:0][6:0]   parked_code;
  logic [SLOT_W-1:0]       parked_index;
  logic                    readout_issue;
  logic                    readout;
  logic [SLOT_W-1:0]       readout_slot;
  logic [6:0]              readout_code;
  logic [63:0]             readout_be;
  logic [SLOT_W-1:0]       write_select;
  logic [LINE_W-1:0]       write_line;

  always_comb begin
    parked_index = '0;
    for (int s = LOCKS - 1; s >= 0; s--) begin
      if (parked[s]) begin
        parked_index = SLOT_W'(s);
      end
    end
  end

  assign result_write  = result_valid && result_ready && !result_error;
  assign write_free    = !write_valid || host_wr_ready;
  assign direct_load   = result_write && write_free && !readout;
  assign readout_load  = readout && write_free;
  assign write_load    = direct_load || readout_load;
  assign readout_issue = |parked && !readout && !result_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      readout     <= 1'b0;
      parked      <= '0;
    end else begin
      write_valid <= (write_valid && !host_wr_ready) || write_load;
      readout     <= readout_issue;
      for (int s = 0; s < LOCKS; s++) begin
        if (result_write && !direct_load && result_slot == SLOT_W'(s)) begin
          parked[s] <= 1'b1;
        end else if (readout_load && readout_slot == SLOT_W'(s)) begin
          parked[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < LOCKS; s++) begin
      if (result_write && result_slot == SLOT_W'(s)) begin
        parked_code[s] <= {result_fail, result_size, result_word};
      end
    end
    if (readout_issue) begin
      readout_slot <= parked_index;
    end
  end

  always_comb begin
    readout_code = '0;
    write_line   = '0;
    for (int s = 0; s < LOCKS; s++) begin
      if (readout_slot == SLOT_W'(s)) begin
        readout_code = parked_code[s];
      end
      if (write_select == SLOT_W'(s)) begin
        write_line = slot_line[s];
      end
    end
  end

  assign readout_be   = readout_code[6] ? 64'd0 : operand_bytes(readout_code[5:4], readout_code[3:0]);
  assign write_select = readout ? readout_slot : result_slot;

  assign wrl0_ce    = result_write || readout_issue;
  assign wrl0_we    = result_write;
  assign wrl0_addr  = result_write ? result_slot : parked_index;
  assign wrl0_wdata = result_line[255:0];
  assign wrl1_ce    = wrl0_ce;
  assign wrl1_we    = wrl0_we;
  assign wrl1_addr  = wrl0_addr;
  assign wrl1_wdata = result_line[511:256];

  clock_gate u_cg_write (
    .clk        (clk),
    .enable     (write_load),
    .test_enable(scan_en),
    .gated_clk  (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_slot   <= write_select;
    host_wr_addr <= write_line;
    host_wr_data <= readout ? {wrl1_rdata, wrl0_rdata} : result_line;
    host_wr_be   <= readout ? readout_be : result_be;
  end

  assign host_wr_valid = write_valid && sync_reset_n;

  // ---------------------------------------------------------------------------
  // Releases
  // ---------------------------------------------------------------------------

  assign write_release_valid = host_wr_valid && host_wr_ready;
  assign write_release_slot  = write_slot;
  assign error_release_valid = result_valid && result_ready && result_error;
  assign error_release_slot  = result_slot;

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  // one read request per slot at a time
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                   wake_valid |-> ((want >> wake_slot) & LOCKS'(1)) == '0);

  // a slot has one response in the pipeline at a time
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                   response_valid |-> ((deferred >> response_slot) & LOCKS'(1)) == '0);

endmodule
