// =============================================================================
// amo_ingress.sv: request receive, decode and tracker allocation
// =============================================================================

module amo_ingress
  import amo_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  sync_reset_n,
  input  logic                  scan_en,

  // request link
  input  logic                  req_valid,
  input  logic [255:0]          req_data,
  output logic                  req_credit,

  // request FIFO macros
  output logic                  rqf0_ce,
  output logic                  rqf0_we,
  output logic [5:0]            rqf0_addr,
  output logic [255:0]          rqf0_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  // reserved header bits
  input  logic [255:0]          rqf0_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  rqf1_ce,
  output logic                  rqf1_we,
  output logic [5:0]            rqf1_addr,
  output logic [255:0]          rqf1_wdata,
  input  logic [255:0]          rqf1_rdata,

  // address windows
  input  logic [7:0][47:0]      window_base,
  input  logic [7:0][47:0]      window_limit,
  input  logic [7:0][3:0]       window_ctrl,

  // configuration access
  output logic                  config_fire,
  output logic                  config_write,
  output logic [15:0]           config_address,
  output logic [47:0]           config_wdata,
  input  logic                  config_error,
  input  logic [63:0]           config_rdata,
  input  logic                  config_count,
  input  logic [7:0]            config_count_index,

  // completions of requests that take no tracker entry
  output logic                  direct_valid,
  output logic [7:0]            direct_requester,
  output logic [9:0]            direct_tag,
  output logic [1:0]            direct_status,
  output logic [63:0]           direct_data,
  output logic                  direct_push,
  output logic [1:0]            direct_count_op,
  output logic [7:0]            direct_count_index,
  input  logic                  direct_ready,

  // allocation
  output logic                  alloc_request,
  output logic [LINE_W-1:0]     alloc_line,
  output logic [ID_W-1:0]       alloc_id,
  input  logic                  alloc_fire,

  // free list in LNK
  output logic                  free_valid,
  output logic                  free_write,
  output logic [ID_W-1:0]       free_addr,
  output logic [ID_W-1:0]       free_wdata,
  input  logic                  free_grant,
  input  logic [5:0]            lnk_rdata,

  // tracker return
  input  logic                  retire_valid,
  input  logic [ID_W-1:0]       retire_id,
  output logic                  retire_room,

  // initialization
  output logic                  init_done,
  output logic                  sweep_valid,
  output logic [7:0]            sweep_index,

  // CTX0 macro and its reader
  output logic                  ctx0_ce,
  output logic                  ctx0_we,
  output logic [7:0]            ctx0_addr,
  output logic [63:0]           ctx0_wdata,
  input  logic [7:0]            ctx0_rdata,
  input  logic                  ctx0_read_valid,
  input  logic [ID_W-1:0]       ctx0_read_id,
  output logic [7:0]            ctx0_read_data,

  // CTX1 macro and its reader
  output logic                  ctx1_ce,
  output logic                  ctx1_we,
  output logic [7:0]            ctx1_addr,
  output logic [63:0]           ctx1_wdata,
  input  logic [17:0]           ctx1_rdata,
  input  logic                  ctx1_read_valid,
  input  logic [ID_W-1:0]       ctx1_read_id,
  output logic [17:0]           ctx1_read_data,

  // operand macros and their readers and writers
  output logic [3:0]            opq_ce,
  output logic [3:0]            opq_we,
  output logic [3:0][5:0]       opq_addr,
  output logic [3:0][255:0]     opq_wdata,
  input  logic [3:0][255:0]     opq_rdata,
  input  logic                  operand_read_valid,
  input  logic [ID_W-1:0]       operand_read_id,
  output logic [255:0]          operand_read_data,
  input  logic                  saved_read_valid,
  input  logic [ID_W-1:0]       saved_read_id,
  output logic                  saved_read_grant,
  output logic [129:0]          saved_read_data,
  input  logic                  save_valid,
  input  logic [ID_W-1:0]       save_id,
  input  logic [129:0]          save_data,
  input  logic                  save_idle,
  output logic [3:0]            save_room
);

  // ---------------------------------------------------------------------------
  // Initialization sweep
  // ---------------------------------------------------------------------------

  logic       sweeping;
  logic [7:0] sweep_count;
  logic       sweep_last;

  assign sweep_last = sweeping && sweep_count == 8'd255;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweeping    <= 1'b1;
      sweep_count <= '0;
    end else if (sweeping) begin
      sweep_count <= sweep_count + 8'd1;
      if (sweep_last) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign init_done   = !sweeping;
  assign sweep_valid = sweeping;
  assign sweep_index = sweep_count;

  // ---------------------------------------------------------------------------
  // Flit port register
  // ---------------------------------------------------------------------------

  logic         flit_valid;
  logic [255:0] flit_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= req_valid && init_done;
    end
  end

  // Port registers stay on the ungated clock, which keeps them in one
  // balanced group with the other ports, and load every cycle to keep the
  // late input valid off their enables.
  always_ff @(posedge clk) begin
    flit_data <= req_data;
  end

  // ---------------------------------------------------------------------------
  // Request FIFO push: headers in RQF0, payloads in RQF1
  // ---------------------------------------------------------------------------

  logic       flit_phase;
  logic [5:0] write_index;
  logic       header_push;
  logic       payload_push;
  logic [6:0] complete_count;

  assign header_push  = flit_valid && !flit_phase;
  assign payload_push = flit_valid && flit_phase;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flit_phase  <= 1'b0;
      write_index <= '0;
    end else begin
      if (flit_valid) begin
        flit_phase <= !flit_phase;
      end
      if (payload_push) begin
        write_index <= write_index + 6'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request FIFO pop into the head register
  // ---------------------------------------------------------------------------

  // A header read is captured only if the head register frees in the cycle
  // its data arrives; otherwise the read is dropped and issued again.
  logic         header_read;
  logic         header_capture;
  logic         start_read;
  logic [5:0]   read_index;
  logic [5:0]   head_index;
  logic         payload_owed;
  logic         payload_read;
  logic         payload_keep;
  logic         payload_issue;
  logic         payload_capture;
  logic         head_header_valid;
  logic         head_payload_valid;
  logic         head_complete;
  logic         head_to_decode;
  logic [3:0]   head_kind;
  logic [3:0]   head_size;
  logic [7:0]   head_requester;
  logic [9:0]   head_tag;
  logic [63:0]  head_address;
  logic         head_payload_clock;
  logic [255:0] head_payload;

  assign start_read      = complete_count != 7'd0 && !header_read && !payload_owed && !header_push;
  assign header_capture  = header_read && (!head_header_valid || head_to_decode);
  assign payload_issue   = !payload_push && (header_read || payload_owed);
  assign payload_capture = payload_read && payload_keep;
  assign head_complete   = head_header_valid && head_payload_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_read        <= 1'b0;
      read_index         <= '0;
      payload_owed       <= 1'b0;
      payload_read       <= 1'b0;
      payload_keep       <= 1'b0;
      head_header_valid  <= 1'b0;
      head_payload_valid <= 1'b0;
      complete_count     <= '0;
    end else begin
      header_read  <= start_read;
      payload_read <= payload_issue;
      if (header_read) begin
        payload_keep <= header_capture;
        payload_owed <= header_capture && payload_push;
      end else if (payload_issue) begin
        payload_keep <= 1'b1;
        payload_owed <= 1'b0;
      end
      if (header_capture) begin
        read_index <= read_index + 6'd1;
      end
      if (header_capture) begin
        head_header_valid  <= 1'b1;
        head_payload_valid <= 1'b0;
      end else if (head_to_decode) begin
        head_header_valid  <= 1'b0;
        head_payload_valid <= 1'b0;
      end else if (payload_capture) begin
        head_payload_valid <= 1'b1;
      end
      complete_count <= complete_count + 7'(payload_push) - 7'(header_capture);
    end
  end

  always_ff @(posedge clk) begin
    if (header_capture) begin
      head_index     <= read_index;
      head_kind      <= rqf0_rdata[3:0];
      head_size      <= rqf0_rdata[7:4];
      head_requester <= rqf0_rdata[15:8];
      head_tag       <= rqf0_rdata[25:16];
      head_address   <= rqf0_rdata[127:64];
    end
  end

  clock_gate u_cg_head_payload (
    .clk        (clk),
    .enable     (payload_capture),
    .test_enable(scan_en),
    .gated_clk  (head_payload_clock)
  );

  always_ff @(posedge head_payload_clock) begin
    head_payload <= rqf1_rdata;
  end

  assign rqf0_ce    = header_push || start_read;
  assign rqf0_we    = header_push;
  assign rqf0_addr  = header_push ? write_index : read_index;
  assign rqf0_wdata = flit_data;

  assign rqf1_ce    = payload_push || payload_issue;
  assign rqf1_we    = payload_push;
  assign rqf1_addr  = payload_push ? write_index : header_read ? read_index : head_index;
  assign rqf1_wdata = flit_data;

  // ---------------------------------------------------------------------------
  // Request credits
  // ---------------------------------------------------------------------------

  logic [6:0] credit_owed;
  logic       credit_pulse;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_owed  <= '0;
      credit_pulse <= 1'b0;
    end else begin
      credit_owed  <= credit_owed + (sweep_last ? 7'd64 : 7'd0) + 7'(payload_capture)
                    - 7'(credit_owed != 7'd0);
      credit_pulse <= credit_owed != 7'd0;
    end
  end

  assign req_credit = credit_pulse && sync_reset_n;

  // ---------------------------------------------------------------------------
  // Decode and window check
  // ---------------------------------------------------------------------------

  logic       is_fetch_add;
  logic       is_swap;
  logic       is_compare_swap;
  logic       is_config;
  logic       size_ok;
  logic       aligned;
  logic       upper_zero;
  logic [7:0] window_hit;
  logic       atomic_ok;
  logic [1:0] op_code;
  logic [1:0] size_code;

  assign is_fetch_add    = head_kind == KIND_FETCH_ADD;
  assign is_swap         = head_kind == KIND_SWAP;
  assign is_compare_swap = head_kind == KIND_COMPARE_SWAP;
  assign is_config       = head_kind == KIND_CONFIG_READ || head_kind == KIND_CONFIG_WRITE;

  assign size_ok = ((is_fetch_add || is_swap) && (head_size == 4'd2 || head_size == 4'd3))
                || (is_compare_swap && (head_size == 4'd2 || head_size == 4'd3 || head_size == 4'd4));

  always_comb begin
    case (head_size)
      4'd2:    aligned = head_address[1:0] == 2'd0;
      4'd3:    aligned = head_address[2:0] == 3'd0;
      default: aligned = head_address[3:0] == 4'd0;
    endcase
  end

  assign upper_zero = head_address[63:48] == 16'd0;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      logic permitted;
      permitted = (is_fetch_add && window_ctrl[w][1])
               || (is_swap && window_ctrl[w][2])
               || (is_compare_swap && window_ctrl[w][3]);
      window_hit[w] = window_ctrl[w][0] && permitted
                   && head_address[47:0] >= window_base[w]
                   && head_address[47:0] <= window_limit[w];
    end
  end

  // The window compare takes the cycle in which the header waits for its
  // payload. It is done again after a header or a configuration write, and
  // the head waits for it.
  logic window_ok;
  logic window_stale;

  always_ff @(posedge clk) begin
    window_ok <= |window_hit;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_stale <= 1'b0;
    end else begin
      window_stale <= header_capture || config_fire;
    end
  end

  assign atomic_ok = size_ok && aligned && upper_zero && window_ok;
  assign op_code   = is_fetch_add ? OP_FETCH_ADD : is_swap ? OP_SWAP : OP_COMPARE_SWAP;
  assign size_code = head_size == 4'd2 ? SIZE_4 : head_size == 4'd3 ? SIZE_8 : SIZE_16;

  // operands replicated across 128 bits so every ALU lane finds its half
  logic [255:0] operand_line;

  always_comb begin
    case (head_size)
      4'd2:    operand_line = {{4{head_payload[159:128]}}, {4{head_payload[31:0]}}};
      4'd3:    operand_line = {{2{head_payload[191:128]}}, {2{head_payload[63:0]}}};
      default: operand_line = head_payload;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Decode register
  // ---------------------------------------------------------------------------

  logic              decode_valid;
  logic              decode_fire;
  logic              direct_fire;
  logic              decode_clock;
  logic              decode_atomic;
  logic              decode_config;
  logic              decode_config_write;
  logic [1:0]        decode_op;
  logic [1:0]        decode_size;
  logic [3:0]        decode_word;
  logic [LINE_W-1:0] decode_line;
  logic [7:0]        decode_requester;
  logic [9:0]        decode_tag;
  logic [255:0]      decode_payload;

  // A configuration packet leaves the decode register alone, so a window
  // written by it applies to the request behind it.
  assign head_to_decode = head_complete && !window_stale
                       && (!decode_valid || (decode_fire && !decode_config));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decode_valid <= 1'b0;
    end else if (head_to_decode) begin
      decode_valid <= 1'b1;
    end else if (decode_fire) begin
      decode_valid <= 1'b0;
    end
  end

  clock_gate u_cg_decode (
    .clk        (clk),
    .enable     (head_to_decode),
    .test_enable(scan_en),
    .gated_clk  (decode_clock)
  );

  always_ff @(posedge decode_clock) begin
    decode_atomic       <= atomic_ok;
    decode_config       <= is_config;
    decode_config_write <= head_kind == KIND_CONFIG_WRITE;
    decode_op           <= op_code;
    decode_size         <= size_code;
    decode_word         <= head_address[5:2];
    decode_line         <= head_address[47:6];
    decode_requester    <= head_requester;
    decode_tag          <= head_tag;
    decode_payload      <= is_config ? head_payload : operand_line;
  end

  // ---------------------------------------------------------------------------
  // Requests that complete without a tracker entry
  // ---------------------------------------------------------------------------

  logic config_ok;

  assign config_write   = decode_config_write;
  assign config_address = decode_payload[15:0];
  assign config_wdata   = decode_payload[111:64];
  assign config_ok      = decode_config && !config_error;

  assign direct_valid       = decode_valid && !decode_atomic;
  assign direct_requester   = decode_requester;
  assign direct_tag         = decode_tag;
  assign direct_status      = config_ok ? STATUS_SC : STATUS_UR;
  assign direct_data        = config_ok && !decode_config_write ? config_rdata : 64'd0;
  assign direct_push        = !(config_ok && config_count && !decode_config_write);
  assign direct_count_index = decode_config ? config_count_index : decode_requester;

  always_comb begin
    if (!decode_config) begin
      direct_count_op = COUNT_UPDATE;
    end else if (config_ok && config_count) begin
      direct_count_op = decode_config_write ? COUNT_CLEAR : COUNT_READ;
    end else begin
      direct_count_op = COUNT_NONE;
    end
  end

  assign direct_fire = direct_valid && direct_ready;
  assign config_fire = direct_fire && decode_config;
  assign decode_fire = alloc_fire || direct_fire;

  // ---------------------------------------------------------------------------
  // Free tracker IDs, kept by operand bank
  // ---------------------------------------------------------------------------

  // Each operand bank has its own free list in LNK and a cache of four IDs.
  // Allocation turns through the banks, so the operand reads and saves of a
  // burst spread over all four macros whatever order the IDs return in.
  logic [3:0][3:0][5:0] cache_row;
  logic [3:0][1:0]      cache_read;
  logic [3:0][1:0]      cache_write;
  logic [3:0][2:0]      cache_count;
  logic [3:0][5:0]      list_head;
  logic [3:0][6:0]      list_count;
  logic                 list_busy;
  logic [1:0]           list_bank;

  logic [1:0]           return_bank;
  logic                 return_spill;
  logic [3:0]           cache_full;
  logic [3:0]           cache_low;
  logic                 spill_any;
  logic [1:0]           spill_bank;
  logic                 refill_any;
  logic [1:0]           refill_bank;
  logic                 spill_want;
  logic                 refill_want;
  logic [1:0]           free_bank;
  logic [5:0]           spill_row;
  logic                 spill_done;
  logic                 refill_done;
  logic                 return_push;
  logic                 return_pop;

  logic [3:0][ID_W-1:0] return_entry;
  logic [2:0]           return_count;
  logic                 return_valid;
  logic [ID_W-1:0]      return_id;
  logic [2:0]           return_slot;

  // Returning IDs pass through a queue of four and wait there while their
  // cache is full and LNK is taken, so a burst of completions into one bank
  // does not hold the completion stage.
  assign return_valid = return_count != 3'd0;
  assign return_id    = return_entry[0];
  assign return_slot  = return_count - 3'(return_pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_count <= '0;
    end else begin
      return_count <= return_slot + 3'(retire_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (return_pop) begin
      return_entry[2:0] <= return_entry[3:1];
    end
    if (retire_valid) begin
      return_entry[return_slot[1:0]] <= retire_id;
    end
  end

  // Returns land at most two cycles after this is seen, and the queue then
  // still has room.
  assign retire_room = return_count <= 3'd2;

  assign return_bank  = return_id[7:6];
  assign return_spill = return_valid && cache_count[return_bank] >= 3'd3;

  always_comb begin
    spill_any   = 1'b0;
    spill_bank  = '0;
    refill_any  = 1'b0;
    refill_bank = '0;
    for (int b = 3; b >= 0; b--) begin
      cache_full[b] = cache_count[b] >= 3'd3;
      cache_low[b]  = cache_count[b] <= 3'd1 && list_count[b] != 7'd0;
      if (cache_full[b]) begin
        spill_any  = 1'b1;
        spill_bank = 2'(b);
      end
      if (cache_low[b]) begin
        refill_any  = 1'b1;
        refill_bank = 2'(b);
      end
    end
  end

  // A returning ID spills when its own cache is nearly full; otherwise the
  // newest ID of a nearly full cache spills, so the caches drain even when
  // no tracker entry returns.
  assign spill_want  = !sweeping && !list_busy && (return_spill || (!return_valid && spill_any));
  assign refill_want = !sweeping && !list_busy && !return_valid && !spill_any && refill_any;
  assign free_bank   = return_spill ? return_bank : spill_want ? spill_bank : refill_bank;
  assign spill_row   = return_spill ? return_id[5:0]
                                    : cache_row[spill_bank][cache_write[spill_bank] - 2'd1];

  assign free_valid = sweeping || spill_want || refill_want;
  assign free_write = sweeping || spill_want;
  assign free_addr  = sweeping ? sweep_count : {free_bank, spill_want ? spill_row : list_head[free_bank]};
  assign free_wdata = sweeping ? {sweep_count[7:6], sweep_count[5:0] + 6'd1}
                               : {free_bank, list_head[free_bank]};

  assign spill_done  = spill_want && free_grant;
  assign refill_done = refill_want && free_grant;
  assign return_push = return_valid && !(return_spill && spill_done)
                    && cache_count[return_bank] != 3'd4;
  assign return_pop  = return_push || (return_spill && spill_done);

  // ---------------------------------------------------------------------------
  // Allocation turn
  // ---------------------------------------------------------------------------

  // The next turn is worked out for both outcomes of the allocation, which
  // is decided late in the cycle, and picked by it at the end.
  logic [1:0] turn;
  logic [1:0] turn_kept;
  logic [1:0] turn_moved;
  logic [3:0] filled_kept;
  logic [3:0] filled_moved;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [2:0] count_next;
      count_next = cache_count[b]
                 + 3'((return_push && return_bank == 2'(b))
                      || (refill_done && free_bank == 2'(b)))
                 - 3'(spill_done && !return_spill && spill_bank == 2'(b));
      filled_kept[b]  = count_next != 3'd0;
      filled_moved[b] = count_next - 3'(turn == 2'(b)) != 3'd0;
    end
  end

  always_comb begin
    turn_kept  = turn;
    turn_moved = turn + 2'd1;
    for (int k = 3; k >= 0; k--) begin
      if (filled_kept[turn + 2'(k)]) begin
        turn_kept = turn + 2'(k);
      end
      if (filled_moved[turn + 2'd1 + 2'(k)]) begin
        turn_moved = turn + 2'd1 + 2'(k);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Cache and list registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cache_read  <= '0;
      cache_write <= '0;
      cache_count <= '0;
      list_head   <= '0;
      list_count  <= '0;
      list_busy   <= 1'b0;
      turn        <= '0;
    end else begin
      turn      <= alloc_fire ? turn_moved : turn_kept;
      list_busy <= refill_done;
      for (int b = 0; b < 4; b++) begin
        logic pop;
        logic push;
        logic spill;
        pop   = alloc_fire && turn == 2'(b);
        push  = (return_push && return_bank == 2'(b))
             || (refill_done && free_bank == 2'(b));
        spill = spill_done && !return_spill && spill_bank == 2'(b);
        if (pop) begin
          cache_read[b] <= cache_read[b] + 2'd1;
        end
        if (push) begin
          cache_write[b] <= cache_write[b] + 2'd1;
        end else if (spill) begin
          cache_write[b] <= cache_write[b] - 2'd1;
        end
        cache_count[b] <= cache_count[b] - 3'(pop) + 3'(push) - 3'(spill);
        if (sweep_last) begin
          list_head[b]  <= '0;
          list_count[b] <= 7'd64;
        end else if (spill_done && free_bank == 2'(b)) begin
          list_head[b]  <= spill_row;
          list_count[b] <= list_count[b] + 7'd1;
        end else if (refill_done && free_bank == 2'(b)) begin
          list_count[b] <= list_count[b] - 7'd1;
        end else if (list_busy && list_bank == 2'(b)) begin
          list_head[b] <= lnk_rdata;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill_done) begin
      list_bank <= free_bank;
    end
    for (int b = 0; b < 4; b++) begin
      if (return_push && return_bank == 2'(b)) begin
        cache_row[b][cache_write[b]] <= return_id[5:0];
      end else if (refill_done && free_bank == 2'(b)) begin
        cache_row[b][cache_write[b]] <= list_head[b];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // CTX0 write buffer: issue context
  // ---------------------------------------------------------------------------

  logic            ctx0_buffer_valid;
  logic [ID_W-1:0] ctx0_buffer_id;
  logic [7:0]      ctx0_buffer_data;
  logic            ctx0_drain;
  logic            ctx0_room;
  logic            ctx0_forward;
  logic [7:0]      ctx0_forward_data;

  assign ctx0_drain = ctx0_buffer_valid && !ctx0_read_valid;
  assign ctx0_room  = !ctx0_buffer_valid || ctx0_drain;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctx0_buffer_valid <= 1'b0;
    end else begin
      ctx0_buffer_valid <= alloc_fire || (ctx0_buffer_valid && !ctx0_drain);
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_fire) begin
      ctx0_buffer_id   <= alloc_id;
      ctx0_buffer_data <= {decode_op, decode_size, decode_word};
    end
    if (ctx0_read_valid) begin
      ctx0_forward      <= ctx0_buffer_valid && ctx0_buffer_id == ctx0_read_id;
      ctx0_forward_data <= ctx0_buffer_data;
    end
  end

  assign ctx0_ce        = ctx0_read_valid || ctx0_drain;
  assign ctx0_we        = ctx0_drain;
  assign ctx0_addr      = ctx0_read_valid ? ctx0_read_id : ctx0_buffer_id;
  assign ctx0_wdata     = {56'd0, ctx0_buffer_data};
  assign ctx0_read_data = ctx0_forward ? ctx0_forward_data : ctx0_rdata;

  // ---------------------------------------------------------------------------
  // CTX1 write buffer: completion context
  // ---------------------------------------------------------------------------

  logic            ctx1_buffer_valid;
  logic [ID_W-1:0] ctx1_buffer_id;
  logic [17:0]     ctx1_buffer_data;
  logic            ctx1_drain;
  logic            ctx1_room;
  logic            ctx1_forward;
  logic [17:0]     ctx1_forward_data;

  assign ctx1_drain = ctx1_buffer_valid && !ctx1_read_valid;
  assign ctx1_room  = !ctx1_buffer_valid || ctx1_drain;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctx1_buffer_valid <= 1'b0;
    end else begin
      ctx1_buffer_valid <= alloc_fire || (ctx1_buffer_valid && !ctx1_drain);
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_fire) begin
      ctx1_buffer_id   <= alloc_id;
      ctx1_buffer_data <= {decode_tag, decode_requester};
    end
    if (ctx1_read_valid) begin
      ctx1_forward      <= ctx1_buffer_valid && ctx1_buffer_id == ctx1_read_id;
      ctx1_forward_data <= ctx1_buffer_data;
    end
  end

  assign ctx1_ce        = ctx1_read_valid || ctx1_drain;
  assign ctx1_we        = ctx1_drain;
  assign ctx1_addr      = ctx1_read_valid ? ctx1_read_id : ctx1_buffer_id;
  assign ctx1_wdata     = {46'd0, ctx1_buffer_data};
  assign ctx1_read_data = ctx1_forward ? ctx1_forward_data : ctx1_rdata;

  // ---------------------------------------------------------------------------
  // Operand banks: two-entry write buffers in front of each
  // ---------------------------------------------------------------------------

  logic [3:0][1:0]            buffer_count;
  logic [3:0][1:0][ID_W-1:0]  buffer_id;
  logic [3:0][1:0][255:0]     buffer_data;
  logic [3:0]                 operand_read_bank;
  logic [3:0]                 saved_read_bank;
  logic [3:0]                 bank_drain;
  logic [3:0]                 bank_save;
  logic [3:0]                 bank_alloc;
  logic [3:0]                 alloc_room;
  logic [1:0]                 alloc_bank;

  assign alloc_bank = alloc_id[7:6];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      operand_read_bank[b] = operand_read_valid && operand_read_id[7:6] == 2'(b);
      saved_read_bank[b]   = saved_read_valid && saved_read_id[7:6] == 2'(b)
                          && !operand_read_bank[b] && buffer_count[b] == 2'd0;
      bank_drain[b]        = buffer_count[b] != 2'd0 && !operand_read_bank[b]
                          && !saved_read_bank[b];
      bank_save[b]         = save_valid && save_id[7:6] == 2'(b);
      bank_alloc[b]        = alloc_fire && alloc_bank == 2'(b);
      save_room[b]         = buffer_count[b] != 2'd2 || bank_drain[b];
      alloc_room[b]        = buffer_count[b] == 2'd0 || (buffer_count[b] == 2'd1 && save_idle);
    end
  end

  // A saved completion can wait, so it reads only a bank whose buffer is
  // empty; a buffer that cannot drain would hold the ALU at the next save.
  assign saved_read_grant = |saved_read_bank;

  // saves enter ahead of an allocation in the same cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_count <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        buffer_count[b] <= buffer_count[b] - 2'(bank_drain[b]) + 2'(bank_save[b])
                         + 2'(bank_alloc[b]);
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_buffer
    logic                 buffer_clock;
    logic [1:0]           save_slot;
    logic [1:0]           alloc_slot;
    logic [1:0][ID_W-1:0] entry_id;
    logic [1:0][255:0]    entry_data;

    assign save_slot  = buffer_count[b] - 2'(bank_drain[b]);
    assign alloc_slot = save_slot + 2'(bank_save[b]);

    clock_gate u_cg_buffer (
      .clk        (clk),
      .enable     (bank_save[b] || bank_alloc[b] || bank_drain[b]),
      .test_enable(scan_en),
      .gated_clk  (buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
      for (int e = 0; e < 2; e++) begin
        if (bank_save[b] && save_slot == 2'(e)) begin
          entry_id[e]   <= save_id;
          entry_data[e] <= {126'd0, save_data};
        end else if (bank_alloc[b] && alloc_slot == 2'(e)) begin
          entry_id[e]   <= alloc_id;
          entry_data[e] <= decode_payload;
        end else if (bank_drain[b] && e == 0) begin
          entry_id[e]   <= entry_id[1];
          entry_data[e] <= entry_data[1];
        end
      end
    end

    assign buffer_id[b]   = entry_id;
    assign buffer_data[b] = entry_data;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      opq_ce[b]    = operand_read_bank[b] || saved_read_bank[b] || bank_drain[b];
      opq_we[b]    = bank_drain[b];
      opq_wdata[b] = buffer_data[b][0];
      if (operand_read_bank[b]) begin
        opq_addr[b] = operand_read_id[5:0];
      end else if (saved_read_bank[b]) begin
        opq_addr[b] = saved_read_id[5:0];
      end else begin
        opq_addr[b] = buffer_id[b][0][5:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operand reads, with the youngest buffered write forwarded
  // ---------------------------------------------------------------------------

  // The matched entry cannot move or change in the cycle after the read,
  // because its bank did not drain during the read.
  logic [1:0] operand_bank_q;
  logic [1:0] operand_match;
  logic       operand_forward;
  logic       operand_entry;
  logic [1:0] saved_bank_q;
  logic [1:0] saved_match;
  logic       saved_forward;
  logic       saved_entry;
  logic [1:0] saved_bank;

  assign saved_bank = saved_read_id[7:6];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      operand_match[e] = buffer_count[operand_read_id[7:6]] > 2'(e)
                      && buffer_id[operand_read_id[7:6]][e] == operand_read_id;
      saved_match[e]   = buffer_count[saved_bank] > 2'(e)
                      && buffer_id[saved_bank][e] == saved_read_id;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_read_valid) begin
      operand_bank_q  <= operand_read_id[7:6];
      operand_forward <= |operand_match;
      operand_entry   <= operand_match[1];
    end
    if (saved_read_valid) begin
      saved_bank_q  <= saved_bank;
      saved_forward <= |saved_match;
      saved_entry   <= saved_match[1];
    end
  end

  assign operand_read_data = operand_forward ? buffer_data[operand_bank_q][operand_entry]
                                             : opq_rdata[operand_bank_q];
  assign saved_read_data   = saved_forward ? buffer_data[saved_bank_q][saved_entry][129:0]
                                             : opq_rdata[saved_bank_q][129:0];

  // ---------------------------------------------------------------------------
  // Allocation request
  // ---------------------------------------------------------------------------

  assign alloc_id      = {turn, cache_row[turn][cache_read[turn]]};
  assign alloc_line    = decode_line;
  assign alloc_request = decode_valid && decode_atomic && cache_count[turn] != 3'd0
                      && ctx0_room && ctx1_room && alloc_room[alloc_bank];

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  // a returning ID always finds room in the return queue
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                   !(retire_valid && return_slot == 3'd4));

  // operand write buffers never overflow
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                   (bank_save & ~save_room) == 4'd0);

  // the sweep always owns the LNK port
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) sweeping |-> free_grant);

endmodule
