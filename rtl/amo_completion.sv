// =============================================================================
// amo_completion.sv: completion FIFO, credits and requester counters
// =============================================================================

module amo_completion
  import amo_pkg::*;
#(
  parameter int LOCKS = 32
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              sync_reset_n,
  input  logic              scan_en,
  input  logic              sweep_valid,
  input  logic [7:0]        sweep_index,

  // completion link
  output logic              cpl_valid,
  output logic [255:0]      cpl_data,
  input  logic              cpl_credit,

  // ALU results
  input  logic              result_valid,
  input  logic              result_error,
  input  logic [ID_W-1:0]   result_id,
  input  logic [127:0]      result_original,
  output logic              result_ready,

  // original values saved in the operand banks
  input  logic [3:0]        save_room,
  output logic              save_idle,
  output logic              save_valid,
  output logic [ID_W-1:0]   save_id,
  output logic [129:0]      save_data,
  output logic              saved_read_valid,
  output logic [ID_W-1:0]   saved_read_id,
  input  logic              saved_read_grant,
  input  logic [129:0]      saved_read_data,

  // completion context
  output logic              ctx1_read_valid,
  output logic [ID_W-1:0]   ctx1_read_id,
  input  logic [17:0]       ctx1_read_data,

  // completions from ingress
  input  logic              direct_valid,
  input  logic [7:0]        direct_requester,
  input  logic [9:0]        direct_tag,
  input  logic [1:0]        direct_status,
  input  logic [63:0]       direct_data,
  input  logic              direct_push,
  input  logic [1:0]        direct_count_op,
  input  logic [7:0]        direct_count_index,
  output logic              direct_ready,

  // tracker return
  output logic              retire_valid,
  output logic [ID_W-1:0]   retire_id,
  input  logic              retire_room,

  // completion FIFO macros, even and odd entries
  output logic              cpf0_ce,
  output logic              cpf0_we,
  output logic [5:0]        cpf0_addr,
  output logic [255:0]      cpf0_wdata,
  input  logic [255:0]      cpf0_rdata,
  output logic              cpf1_ce,
  output logic              cpf1_we,
  output logic [5:0]        cpf1_addr,
  output logic [255:0]      cpf1_wdata,
  input  logic [255:0]      cpf1_rdata,

  // counter macro
  output logic              cnt_ce,
  output logic              cnt_we,
  output logic [7:0]        cnt_addr,
  output logic [31:0]       cnt_wdata,
  input  logic [31:0]       cnt_rdata
);

  // ---------------------------------------------------------------------------
  // Reservations: FIFO entries and counter-queue entries
  // ---------------------------------------------------------------------------

  // Every slot's read can be answered in consecutive cycles, but the counter
  // port finishes only one update every two cycles. The counter queue takes
  // an update for every slot and for those still in the pipeline, so a burst
  // of completions does not wait on the counters.
  localparam int QUEUE_DEPTH = LOCKS + 4;
  localparam int QUEUE_W     = $clog2(QUEUE_DEPTH);
  localparam int RESERVE_W   = $clog2(QUEUE_DEPTH + 1);

  logic [7:0]           fifo_reserved;
  logic [RESERVE_W-1:0] count_reserved;
  logic                 fifo_room;
  logic                 count_room;
  logic                 fifo_pop;
  logic                 count_done;

  assign fifo_room  = fifo_reserved != 8'd128;
  assign count_room = count_reserved != RESERVE_W'(QUEUE_DEPTH);

  // ---------------------------------------------------------------------------
  // Saved completions, served in arrival order
  // ---------------------------------------------------------------------------

  logic [255:0][ID_W-1:0] saved_entry;
  logic [7:0]             saved_head;
  logic [7:0]             saved_tail;
  logic [8:0]             saved_count;
  logic                   saved_any;
  logic                   next_valid;
  logic [ID_W-1:0]        next_id;
  logic                   next_load;
  logic                   serve_pending;
  logic [ID_W-1:0]        serve_id;
  logic                   serve_issue;
  logic                   direct_ok;
  logic                   take_result;
  logic                   save_result;
  logic                   number_valid;

  logic [1:0]            skid_valid;
  logic [1:0][ID_W-1:0]  skid_id;
  logic [1:0][129:0]     skid_data;
  logic [1:0]            skid_ready;
  logic [1:0]            skid_push;
  logic [1:0]            skid_load;
  logic                  skid_free;
  logic [1:0]            skid_bank_0;
  logic [1:0]            skid_bank_1;

  // A result goes straight to the FIFO only when nothing is saved ahead of it.
  assign saved_any   = saved_count != 9'd0 || next_valid;
  assign direct_ok   = !saved_any && !serve_pending && skid_valid == 2'b00 && fifo_room
                    && count_room && retire_room;
  assign save_idle   = direct_ok;
  assign take_result = result_valid && direct_ok;

  // A saved result waits in one of two save registers, which give the
  // operand write buffers a registered input. Each enters the buffer of its
  // own bank when that has room, so the ALU holds only when both wait.
  assign skid_bank_0 = skid_id[0][7:6];
  assign skid_bank_1 = skid_id[1][7:6];
  assign skid_ready  = {skid_valid[1] && save_room[skid_bank_1],
                        skid_valid[0] && save_room[skid_bank_0]};
  assign skid_push   = {skid_ready[1] && !skid_ready[0], skid_ready[0]};
  assign skid_free   = skid_valid != 2'b11 || skid_push != 2'b00;
  assign skid_load   = {2{result_valid && !direct_ok && skid_free}}
                    & ((!skid_valid[0] || skid_push[0]) ? 2'b01 : 2'b10);

  assign result_ready = direct_ok || skid_free;
  assign save_result  = skid_push != 2'b00;

  assign save_valid = save_result;
  assign save_id    = skid_push[0] ? skid_id[0] : skid_id[1];
  assign save_data  = skid_push[0] ? skid_data[0] : skid_data[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= '0;
    end else begin
      skid_valid <= skid_load | (skid_valid & ~skid_push);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (skid_load[k]) begin
        skid_id[k]   <= result_id;
        skid_data[k] <= result_error ? {STATUS_CA, 128'd0} : {STATUS_SC, result_original};
      end
    end
  end

  // The oldest saved entry waits in a register, which keeps the wide select
  // of the saved list off the operand bank arbitration.
  assign saved_read_valid = next_valid && !serve_pending && fifo_room && count_room
                         && retire_room && !number_valid
                         && !(skid_valid[0] && skid_bank_0 == next_id[7:6])
                         && !(skid_valid[1] && skid_bank_1 == next_id[7:6]);
  assign saved_read_id    = next_id;
  assign serve_issue      = saved_read_valid && saved_read_grant;
  assign next_load        = saved_count != 9'd0 && (!next_valid || serve_issue);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      saved_head    <= '0;
      saved_tail    <= '0;
      saved_count   <= '0;
      next_valid    <= 1'b0;
      serve_pending <= 1'b0;
    end else begin
      if (save_result) begin
        saved_tail <= saved_tail + 8'd1;
      end
      if (next_load) begin
        saved_head <= saved_head + 8'd1;
      end
      if (next_load) begin
        next_valid <= 1'b1;
      end else if (serve_issue) begin
        next_valid <= 1'b0;
      end
      saved_count   <= saved_count + 9'(save_result) - 9'(next_load);
      serve_pending <= serve_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (save_result) begin
      saved_entry[saved_tail] <= save_id;
    end
    if (next_load) begin
      next_id <= saved_entry[saved_head];
    end
    if (serve_issue) begin
      serve_id <= saved_read_id;
    end
  end

  // ---------------------------------------------------------------------------
  // Completion stage
  // ---------------------------------------------------------------------------

  logic              stage_valid;
  logic              stage_clock;
  logic              stage_load;
  logic              stage_tracked;
  logic [ID_W-1:0]   stage_id;
  logic [7:0]        stage_requester;
  logic [9:0]        stage_tag;
  logic [1:0]        stage_status;
  logic [127:0]      stage_data;
  logic              stage_push;
  logic [1:0]        stage_count_op;
  logic [7:0]        stage_count_index;
  logic              take_number;
  logic              take_direct;
  logic [7:0]        number_requester;
  logic [9:0]        number_tag;
  logic [31:0]       number_data;
  logic              number_owed;
  logic              take_read;

  // results first, then saved results, then counter reads, then ingress
  assign take_number  = number_valid && !take_result && !serve_pending;
  assign direct_ready = !take_result && !serve_pending && !number_valid && !serve_issue
                     && fifo_room && (direct_count_op == COUNT_NONE || count_room)
                     && !(direct_count_op == COUNT_READ && number_owed);
  assign take_direct  = direct_valid && direct_ready;
  assign take_read    = take_direct && direct_count_op == COUNT_READ;
  assign stage_load   = take_result || serve_pending || take_number || take_direct;

  assign ctx1_read_valid = take_result || serve_pending;
  assign ctx1_read_id    = take_result ? result_id : serve_id;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= stage_load;
    end
  end

  clock_gate u_cg_stage (
    .clk        (clk),
    .enable     (stage_load),
    .test_enable(scan_en),
    .gated_clk  (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (take_result) begin
      stage_tracked     <= 1'b1;
      stage_id          <= result_id;
      stage_status      <= result_error ? STATUS_CA : STATUS_SC;
      stage_data        <= result_error ? 128'd0 : result_original;
      stage_push        <= 1'b1;
      stage_count_op    <= COUNT_UPDATE;
    end else if (serve_pending) begin
      stage_tracked     <= 1'b1;
      stage_id          <= serve_id;
      stage_status      <= saved_read_data[129:128];
      stage_data        <= saved_read_data[127:0];
      stage_push        <= 1'b1;
      stage_count_op    <= COUNT_UPDATE;
    end else if (take_number) begin
      stage_tracked     <= 1'b0;
      stage_requester   <= number_requester;
      stage_tag         <= number_tag;
      stage_status      <= STATUS_SC;
      stage_data        <= {96'd0, number_data};
      stage_push        <= 1'b1;
      stage_count_op    <= COUNT_NONE;
    end else begin
      stage_tracked     <= 1'b0;
      stage_requester   <= direct_requester;
      stage_tag         <= direct_tag;
      stage_status      <= direct_status;
      stage_data        <= {64'd0, direct_data};
      stage_push        <= direct_push;
      stage_count_op    <= direct_count_op;
      stage_count_index <= direct_count_index;
    end
  end

  logic [7:0]   flit_requester;
  logic [9:0]   flit_tag;
  logic [255:0] flit;
  logic         fifo_write;
  logic         count_push;

  assign flit_requester = stage_tracked ? ctx1_read_data[7:0] : stage_requester;
  assign flit_tag       = stage_tracked ? ctx1_read_data[17:8] : stage_tag;
  assign flit           = {stage_data, 108'd0, stage_status, flit_tag, flit_requester};
  assign fifo_write     = stage_valid && stage_push;
  assign count_push     = stage_valid && stage_count_op != COUNT_NONE;

  assign retire_valid = stage_valid && stage_tracked;
  assign retire_id    = stage_id;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_reserved  <= '0;
      count_reserved <= '0;
    end else begin
      fifo_reserved  <= fifo_reserved + 8'(take_result || serve_issue || take_direct)
                      - 8'(fifo_pop);
      count_reserved <= count_reserved
                      + RESERVE_W'(take_result || serve_issue
                                   || (take_direct && direct_count_op != COUNT_NONE))
                      - RESERVE_W'(count_done);
    end
  end

  // ---------------------------------------------------------------------------
  // Completion FIFO: even entries in CPF0, odd in CPF1
  // ---------------------------------------------------------------------------

  logic [6:0]   fifo_write_index;
  logic [6:0]   fifo_read_index;
  logic [7:0]   fifo_count;
  logic [7:0]   credits;
  logic         credit_in;
  logic         pop_read;
  logic         pop_bank;
  logic         output_clock;
  logic         output_valid;

  // a push takes its bank's port, and a pop from that bank waits a cycle
  assign fifo_pop = fifo_count != 8'd0 && credits != 8'd0
                 && !(fifo_write && fifo_write_index[0] == fifo_read_index[0]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_write_index <= '0;
      fifo_read_index  <= '0;
      fifo_count       <= '0;
      credits          <= '0;
      pop_read         <= 1'b0;
      output_valid     <= 1'b0;
    end else begin
      if (fifo_write) begin
        fifo_write_index <= fifo_write_index + 7'd1;
      end
      if (fifo_pop) begin
        fifo_read_index <= fifo_read_index + 7'd1;
      end
      fifo_count   <= fifo_count + 8'(fifo_write) - 8'(fifo_pop);
      credits      <= credits + 8'(credit_in) - 8'(fifo_pop);
      pop_read     <= fifo_pop;
      output_valid <= pop_read;
    end
  end

  // Credits count from the first cycle after the synchronizer releases, one
  // cycle ahead of the rest of the unit.
  always_ff @(posedge clk) begin
    if (!sync_reset_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= cpl_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      pop_bank <= fifo_read_index[0];
    end
  end

  assign cpf0_ce    = (fifo_write && !fifo_write_index[0]) || (fifo_pop && !fifo_read_index[0]);
  assign cpf0_we    = fifo_write && !fifo_write_index[0];
  assign cpf0_addr  = cpf0_we ? fifo_write_index[6:1] : fifo_read_index[6:1];
  assign cpf0_wdata = flit;
  assign cpf1_ce    = (fifo_write && fifo_write_index[0]) || (fifo_pop && fifo_read_index[0]);
  assign cpf1_we    = fifo_write && fifo_write_index[0];
  assign cpf1_addr  = cpf1_we ? fifo_write_index[6:1] : fifo_read_index[6:1];
  assign cpf1_wdata = flit;

  clock_gate u_cg_output (
    .clk        (clk),
    .enable     (pop_read),
    .test_enable(scan_en),
    .gated_clk  (output_clock)
  );

  always_ff @(posedge output_clock) begin
    cpl_data <= pop_bank ? cpf1_rdata : cpf0_rdata;
  end

  assign cpl_valid = output_valid && sync_reset_n;

  // ---------------------------------------------------------------------------
  // Counter queue
  // ---------------------------------------------------------------------------

  // The oldest operation waits in the front register, which keeps the wide
  // select of the queue off the counter port.
  logic [QUEUE_DEPTH-1:0][1:0] queue_op;
  logic [QUEUE_DEPTH-1:0][7:0] queue_index;
  logic [QUEUE_DEPTH-1:0]      queue_error;
  logic [QUEUE_W-1:0]          queue_head;
  logic [QUEUE_W-1:0]          queue_tail;
  logic [RESERVE_W-1:0]        queue_count;
  logic                        front_load;
  logic                        front_valid;
  logic [1:0]                  front_op;
  logic [7:0]                  front_index;
  logic                        front_error;
  logic [10:0]                 queue_oldest;
  logic                        start_any;

  // The ring is not a power of two long, so its read is written as compares.
  always_comb begin
    queue_oldest = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (queue_head == QUEUE_W'(e)) begin
        queue_oldest = {queue_op[e], queue_index[e], queue_error[e]};
      end
    end
  end

  assign front_load = queue_count != '0 && (!front_valid || start_any);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      front_valid <= 1'b0;
    end else begin
      if (count_push) begin
        queue_tail <= queue_tail == QUEUE_W'(QUEUE_DEPTH - 1) ? '0 : queue_tail + 1'b1;
      end
      if (front_load) begin
        queue_head <= queue_head == QUEUE_W'(QUEUE_DEPTH - 1) ? '0 : queue_head + 1'b1;
      end
      queue_count <= queue_count + RESERVE_W'(count_push) - RESERVE_W'(front_load);
      if (front_load) begin
        front_valid <= 1'b1;
      end else if (start_any) begin
        front_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (count_push) begin
      queue_op[queue_tail]    <= stage_count_op;
      queue_index[queue_tail] <= stage_tracked ? flit_requester : stage_count_index;
      queue_error[queue_tail] <= stage_status != STATUS_SC;
    end
    if (front_load) begin
      {front_op, front_index, front_error} <= queue_oldest;
    end
  end

  // ---------------------------------------------------------------------------
  // Counter read-modify-write
  // ---------------------------------------------------------------------------

  // Each operation leaves the queue when it starts. An update takes the port
  // for its read and its write, a counter read or clear for one cycle.
  logic        update_write;
  logic [7:0]  update_index;
  logic        update_error;
  logic        number_read;
  logic        start_update;
  logic        start_read;
  logic        start_clear;
  logic [31:0] incremented;

  assign start_any    = front_valid && !update_write;
  assign start_update = start_any && front_op == COUNT_UPDATE;
  assign start_read   = start_any && front_op == COUNT_READ;
  assign start_clear  = start_any && front_op == COUNT_CLEAR;

  assign count_done = start_any;

  assign incremented = update_error ? {cnt_rdata[31:16] + 16'd1, cnt_rdata[15:0]}
                                    : {cnt_rdata[31:16], cnt_rdata[15:0] + 16'd1};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_write <= 1'b0;
      number_read  <= 1'b0;
      number_valid <= 1'b0;
      number_owed  <= 1'b0;
    end else begin
      update_write <= start_update;
      number_read  <= start_read;
      if (number_read) begin
        number_valid <= 1'b1;
      end else if (take_number) begin
        number_valid <= 1'b0;
      end
      if (take_read) begin
        number_owed <= 1'b1;
      end else if (take_number) begin
        number_owed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_update) begin
      update_index <= front_index;
      update_error <= front_error;
    end
    // One counter read is in flight at a time, so its requester and tag can
    // wait here from its acceptance and stay out of the counter queue.
    if (take_read) begin
      number_requester <= direct_requester;
      number_tag       <= direct_tag;
    end
    if (number_read) begin
      number_data <= cnt_rdata;
    end
  end

  // the sweep clears every counter before traffic starts
  assign cnt_ce    = sweep_valid || update_write || start_any;
  assign cnt_we    = sweep_valid || update_write || start_clear;
  assign cnt_addr  = sweep_valid ? sweep_index : update_write ? update_index : front_index;
  assign cnt_wdata = update_write ? incremented : 32'd0;

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  // reservations keep the FIFO and the counter queue within their sizes
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                   !(fifo_write && !fifo_pop && fifo_count == 8'd128));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                   !(count_push && !front_load && queue_count == RESERVE_W'(QUEUE_DEPTH)));

  // a counter read starts only after the one before it has reached the stage
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                   start_read |-> !(number_read || number_valid));

  // a saved result never finds its list full
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                   !(save_result && saved_count == 9'd256));

endmodule
