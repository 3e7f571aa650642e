// =============================================================================
// amo_proxy_tb.sv: self-checking top-level testbench
// =============================================================================

`timescale 1ns / 1ps

module amo_proxy_tb;

  import amo_ref_pkg::*;

  // ===========================================================================
  // Limits
  // ===========================================================================

  localparam int     WRITE_LATENCY_LIMIT = 7;
  localparam int     CONTENTION_LOOKBACK = 16;
  localparam int     OVERTAKE_LIMIT      = 448;
  localparam int     REQUEST_CREDITS     = 64;
  localparam int     COMPLETION_GRANT    = 255;
  localparam int     SWEEP_CYCLES        = 256;
  localparam int     STALL_LIMIT         = 6000;
  localparam longint RUN_LIMIT           = 120000;
  localparam int     ERROR_LIMIT         = 20;
  localparam int     HOTLINE_SLACK       = 5;

  // address regions, as line numbers
  localparam bit [41:0] WORK_LINE   = 42'h001_0000_0000 >> 6;
  localparam bit [41:0] HOT_LINE    = 42'h002_0000_0000 >> 6;
  localparam bit [41:0] RACE_LINE   = 42'h003_0000_0000 >> 6;
  localparam bit [41:0] PROBE_LINE  = 42'h003_8000_0000 >> 6;
  localparam bit [41:0] CASE_LINE   = 42'h003_4000_0000 >> 6;
  localparam bit [41:0] FILLER_LINE = 42'h003_6000_0000 >> 6;
  localparam bit [47:0] MAIN_BASE   = 48'h0001_0000_0000;
  localparam bit [47:0] MAIN_LIMIT  = 48'h0003_ffff_ffff;

  localparam int CREDIT_FULL      = 0;
  localparam int CREDIT_HOLD      = 1;
  localparam int CREDIT_ALTERNATE = 2;
  localparam int CREDIT_RANDOM    = 3;
  localparam int CREDIT_EXACT     = 4;
  localparam int CREDIT_ECHO      = 5;
  localparam int CREDIT_COUNTED   = 6;

  // Fixed latencies of the block, used only to place directed stimulus: a
  // header sent at label h reaches the conflict check in cycle h + 7, and a
  // slot released by a write accepted at label w, or by an error response
  // accepted at label e, is processed in cycle w + 1 or e + 5. An atomic
  // that waits in decode for a slot that a write accepted at label w frees
  // has its read transferred at label w + 2. With the completion FIFO of 128
  // entries full, the result of a response accepted at label r is saved in
  // cycle r + 5.
  localparam int CHECK_DELAY     = 7;
  localparam int WRITE_RELEASE   = 1;
  localparam int ERROR_RELEASE   = 5;
  localparam int SAVE_DELAY      = 5;
  localparam int READ_AFTER_FREE = 2;
  localparam int COMPLETION_FIFO = 128;

  localparam int EVENT_RELEASE     = 0;
  localparam int EVENT_WRITES_OPEN = 1;
  localparam int EVENT_RESET       = 2;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic         clk            = 1'b0;
  logic         rst_n          = 1'b1;
  logic         req_valid      = 1'b0;
  logic [255:0] req_data       = '0;
  logic         req_credit;
  logic         cpl_valid;
  logic [255:0] cpl_data;
  logic         cpl_credit     = 1'b0;
  logic         host_rd_valid;
  logic         host_rd_ready  = 1'b0;
  logic [41:0]  host_rd_addr;
  logic [5:0]   host_rd_tag;
  logic         host_rsp_valid = 1'b0;
  logic         host_rsp_ready;
  logic [511:0] host_rsp_data  = '0;
  logic [5:0]   host_rsp_tag   = '0;
  logic         host_rsp_error = 1'b0;
  logic         host_wr_valid;
  logic         host_wr_ready  = 1'b0;
  logic [41:0]  host_wr_addr;
  logic [511:0] host_wr_data;
  logic [63:0]  host_wr_be;
  logic         scan_en        = 1'b0;
  logic [15:0]  scan_in        = '0;
  logic [15:0]  scan_out;

  amo_proxy dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_credit     (req_credit),
    .cpl_valid      (cpl_valid),
    .cpl_data       (cpl_data),
    .cpl_credit     (cpl_credit),
    .host_rd_valid  (host_rd_valid),
    .host_rd_ready  (host_rd_ready),
    .host_rd_addr   (host_rd_addr),
    .host_rd_tag    (host_rd_tag),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_tag   (host_rsp_tag),
    .host_rsp_error (host_rsp_error),
    .host_wr_valid  (host_wr_valid),
    .host_wr_ready  (host_wr_ready),
    .host_wr_addr   (host_wr_addr),
    .host_wr_data   (host_wr_data),
    .host_wr_be     (host_wr_be),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================

  class line_state;
    amo_request waiting[$];
    amo_request active;
  endclass

  class host_read;
    int         tag;
    bit [41:0]  line;
    longint     ready_cycle;
    bit         error;
    amo_request request;
  endclass

  class bench_event;
    longint    label;
    int        action;
    bit [41:0] line;
  endclass

  // Requests are made here, in class methods, so that the simulator builds
  // each generator once instead of at every call.
  class amo_traffic;
    amo_random  rng;
    amo_request queue[$];
    amo_request outstanding[bit [17:0]];
    bit [9:0]   next_tag[REQUESTERS];
    bit [511:0] shadow[bit [41:0]];
    bit [63:0]  salt;
    int         number;
    int         error_percent;
    int         errors;

    function new(amo_random generator, bit [63:0] line_salt);
      rng           = generator;
      salt          = line_salt;
      number        = 0;
      error_percent = 0;
      errors        = 0;
      for (int r = 0; r < REQUESTERS; r++) begin
        next_tag[r] = '0;
      end
    endfunction

    function void drop();
      queue.delete();
      outstanding.delete();
    endfunction

    function bit [9:0] free_tag(bit [7:0] requester);
      bit [9:0] tag;
      for (int i = 0; i < 1024; i++) begin
        tag = next_tag[requester];
        next_tag[requester] = next_tag[requester] + 1;
        if (!outstanding.exists({requester, tag})) begin
          return tag;
        end
      end
      errors++;
      $display("BENCH FAIL: requester %0d has no free tag", requester);
      return '0;
    endfunction

    function void enqueue(amo_request request);
      number++;
      request.number = number;
      outstanding[{request.requester, request.tag}] = request;
      queue.push_back(request);
    endfunction

    function bit [7:0] pick_requester(int requester);
      if (requester < 0) begin
        return 8'(rng.range(0, REQUESTERS - 1));
      end
      return 8'(requester);
    endfunction

    function amo_request atomic(
      int kind, int size, bit [63:0] address, bit [127:0] operand0, bit [127:0] operand1,
      int requester = -1, bit inject_error = 1'b0
    );
      amo_request request;
      bit [7:0]   who;
      who     = pick_requester(requester);
      request = make_atomic(kind, size, who, free_tag(who), address, operand0, operand1);
      request.inject_error = inject_error;
      enqueue(request);
      return request;
    endfunction

    function amo_request register_access(
      bit write, bit [15:0] register_address, bit [63:0] value = '0, int requester = -1
    );
      amo_request request;
      bit [7:0]   who;
      who     = pick_requester(requester);
      request = make_config(write, who, free_tag(who), register_address, value, rng.next256());
      enqueue(request);
      return request;
    endfunction

    // The operands are drawn in statements of their own, first to last,
    // because the two simulator builds evaluate the arguments of a call in
    // opposite orders.
    function amo_request random_operand_atomic(int kind, int size, bit [63:0] address, int requester = -1);
      bit [127:0] operand0;
      bit [127:0] operand1;
      operand0 = rng.next128();
      operand1 = rng.next128();
      return atomic(kind, size, address, operand0, operand1, requester);
    endfunction

    // A legal atomic on a line. Half of the compare-and-swaps compare with
    // the value that the line should hold by then, so that both outcomes
    // occur.
    function amo_request random_atomic(bit [41:0] line, int requester = -1);
      int         kind;
      int         size;
      int         bytes;
      int         offset;
      bit [127:0] operand0;
      bit [127:0] operand1;
      bit [511:0] new_line;
      bit [63:0]  enables;
      bit [127:0] original;
      bit         inject;

      kind     = rng.range(KIND_FETCH_ADD, KIND_COMPARE_SWAP);
      if (kind == KIND_COMPARE_SWAP) begin
        size = rng.range(2, 4);
      end else begin
        size = rng.range(2, 3);
      end
      bytes    = 1 << size;
      offset   = rng.range(0, 64 / bytes - 1) * bytes;
      operand0 = rng.next128();
      operand1 = rng.next128();
      inject   = error_percent > 0 && rng.chance(error_percent);

      if (!shadow.exists(line)) begin
        shadow[line] = initial_line(line, salt);
      end
      if (kind == KIND_COMPARE_SWAP && rng.chance(50)) begin
        for (int i = 0; i < bytes; i++) begin
          operand0[8 * i +: 8] = shadow[line][8 * (offset + i) +: 8];
        end
      end
      if (!inject) begin
        execute(shadow[line], kind, bytes, offset, operand0, operand1, new_line, enables, original);
        shadow[line] = merge_line(shadow[line], new_line, enables);
      end
      return atomic(kind, size, {16'd0, line, 6'(offset)}, operand0, operand1, requester, inject);
    endfunction

    // an atomic that decode must refuse, for a reason chosen at random
    function amo_request malformed_atomic(bit [41:0] line, int requester = -1);
      int        reason;
      int        kind;
      int        size;
      bit [63:0] address;
      int        reserved[$];

      reserved = '{0, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
      reason   = rng.range(0, 4);
      kind     = rng.range(KIND_FETCH_ADD, KIND_COMPARE_SWAP);
      size     = 3;
      address  = {16'd0, line, 6'd0};
      case (reason)
        0: kind = reserved[rng.range(0, reserved.size() - 1)];
        1: begin
          if (rng.chance(50)) begin
            size = (kind == KIND_COMPARE_SWAP) ? 5 : 4;
          end else begin
            size = rng.range(0, 1);
          end
        end
        2: begin
          size    = rng.range(2, (kind == KIND_COMPARE_SWAP) ? 4 : 3);
          address = address + 64'((1 << size) / 2);
        end
        3: address[63:48] = 16'(1 << rng.range(0, 15));
        default: address = {16'd0, 48'h0000_0000_1000 + 48'(rng.range(0, 4095) * 8)};
      endcase
      return random_operand_atomic(kind, size, address, requester);
    endfunction
  endclass

  realtime          period_ns   = 1.0;
  string            test_name   = "workload";
  int               seed        = 1;
  bit               trace       = 1'b0;
  amo_random        rng;
  amo_config_model  config_model;
  amo_counter_model counter_model;

  longint cycle          = 0;
  int     errors         = 0;

  // reset sequencing, in cycle labels: a label names the rising edge that
  // follows the sample
  bit     reset_request      = 1'b1;
  bit     release_request    = 1'b0;
  longint release_label      = 64'sh3fff_ffff_ffff_ffff;
  longint first_rise_label   = 0;
  bit     credits_started    = 1'b0;
  longint first_credit_label = 0;
  int     initial_credits    = 0;
  longint first_header_label = -1;

  // fabric request side
  amo_traffic traffic;
  amo_request packet_open;
  amo_request driven_request;
  bit         driven_header       = 1'b0;
  int         fabric_credits      = 0;
  int         header_gap_percent  = 0;
  int         payload_gap_percent = 0;

  // fabric completion side
  int     credit_mode    = CREDIT_FULL;
  int     credit_percent = 100;
  int     credit_budget  = 0;
  int     exact_offsets[$];
  int     cpl_granted    = 0;
  int     cpl_received   = 0;
  longint completions_total = 0;

  // host
  bit [511:0] memory[bit [41:0]];
  line_state  lines[bit [41:0]];
  host_read   pending_reads[$];
  int         response_index   = -1;
  amo_request tag_owner[64];
  int         slots_busy       = 0;
  int         latency_min      = 56;
  int         latency_max      = 56;
  bit         in_order         = 1'b1;
  int         rd_ready_percent = 100;
  int         wr_ready_percent = 100;
  bit         wr_hold          = 1'b0;
  bit         responses_held   = 1'b0;
  bit         held_lines[bit [41:0]];
  amo_request awaiting_write[$];
  amo_request response_script[$];

  // directed cases
  bench_event events[$];
  int         case_lines = 0;
  amo_request filler[64];
  int         fillers_made = 0;
  longint     read_offered_cycle = -1;

  // limit check: reads of requests numbered above the mark must find fewer
  // busy slots than the limit
  int limit_mark  = -1;
  int limit_value = 0;

  // measurements
  longint last_contention = -1000;
  longint last_progress   = 0;
  longint write_cycles[$];
  longint watch_cycles[$];
  bit [41:0] watch_line   = '1;
  int     latency_worst   = 0;
  int     latency_checked = 0;
  int     reads_total     = 0;
  int     writes_total    = 0;
  int     error_responses = 0;
  int     arrivals_total  = 0;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ===========================================================================
  // Model reset
  // ===========================================================================

  // The fabric link end and the host port controller are reset with the
  // block, so requests in flight, credits and host locks are dropped here.
  function automatic void reset_models();
    traffic.drop();
    packet_open = null;
    fabric_credits = 0;
    cpl_granted    = 0;
    cpl_received   = 0;
    lines.delete();
    pending_reads.delete();
    awaiting_write.delete();
    held_lines.delete();
    response_script.delete();
    for (int t = 0; t < 64; t++) begin
      tag_owner[t] = null;
      filler[t]    = null;
    end
    slots_busy      = 0;
    credits_started = 1'b0;
    initial_credits = 0;
    first_header_label = -1;
    limit_mark      = -1;
    if (config_model != null) begin
      config_model.reset();
    end
    counter_model.reset();
  endfunction

  // ===========================================================================
  // Clock and driver
  // ===========================================================================

  initial begin
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Inputs change at the falling edge and everything is sampled a quarter
  // period later, so each sample sees exactly what the next rising edge
  // will transfer.
  always @(negedge clk) begin
    cycle++;
    drive();
    #(period_ns / 4.0);
    sample();
    if (cycle > RUN_LIMIT) begin
      fail("watchdog: run limit reached");
      $finish;
    end
  end

  function automatic void drive();
    run_events();
    if (reset_request) begin
      reset_request = 1'b0;
      rst_n         = 1'b0;
      release_label = 64'sh3fff_ffff_ffff_ffff;
      reset_models();
    end else if (release_request) begin
      release_request  = 1'b0;
      rst_n            = 1'b1;
      first_rise_label = cycle;
      release_label    = cycle + 1;
    end

    drive_request();
    drive_credit();
    drive_host();
  endfunction

  function automatic void drive_request();
    req_valid      = 1'b0;
    driven_request = null;
    if (!rst_n) begin
      return;
    end
    if (packet_open != null) begin
      if (payload_gap_percent == 0 || !rng.chance(payload_gap_percent)) begin
        driven_request = packet_open;
        driven_header  = 1'b0;
      end
    end else if (traffic.queue.size() > 0 && fabric_credits > 0 && traffic.queue[0].send_cycle <= cycle) begin
      if (header_gap_percent == 0 || !rng.chance(header_gap_percent)) begin
        driven_request = traffic.queue[0];
        driven_header  = 1'b1;
      end
    end
    if (driven_request != null) begin
      req_valid = 1'b1;
      req_data  = driven_header ? driven_request.header : driven_request.payload;
    end
  endfunction

  function automatic void drive_credit();
    int offset;
    bit room;
    cpl_credit = 1'b0;
    if (!rst_n || cycle <= release_label) begin
      return;
    end
    room = cpl_granted - cpl_received < COMPLETION_GRANT;
    case (credit_mode)
      CREDIT_FULL:      cpl_credit = room;
      CREDIT_HOLD:      cpl_credit = 1'b0;
      CREDIT_ALTERNATE: cpl_credit = room && cycle[0];
      CREDIT_RANDOM:    cpl_credit = room && rng.chance(credit_percent);
      CREDIT_EXACT: begin
        offset = int'(cycle - first_rise_label);
        foreach (exact_offsets[i]) begin
          if (exact_offsets[i] == offset) cpl_credit = 1'b1;
        end
      end
      CREDIT_ECHO: begin
        offset = int'(cycle - first_rise_label);
        foreach (exact_offsets[i]) begin
          if (exact_offsets[i] == offset) cpl_credit = 1'b1;
        end
        if (offset > exact_offsets[$] && cpl_granted - cpl_received < exact_offsets.size()) begin
          cpl_credit = 1'b1;
        end
      end
      CREDIT_COUNTED: begin
        cpl_credit = room && credit_budget > 0;
        if (cpl_credit) credit_budget--;
      end
      default:          cpl_credit = 1'b0;
    endcase
  endfunction

  function automatic void drive_host();
    int eligible[$];
    host_read entry;

    host_rsp_valid = 1'b0;
    response_index = -1;
    if (!rst_n) begin
      host_rd_ready = 1'b0;
      host_wr_ready = 1'b0;
      return;
    end
    host_rd_ready = rd_ready_percent >= 100 || rng.chance(rd_ready_percent);
    host_wr_ready = !wr_hold && (wr_ready_percent >= 100 || rng.chance(wr_ready_percent));

    if (responses_held) begin
      return;
    end
    if (response_script.size() > 0) begin
      foreach (pending_reads[i]) begin
        if (pending_reads[i].request == response_script[0] && pending_reads[i].ready_cycle <= cycle) begin
          eligible.push_back(i);
        end
      end
    end else begin
      foreach (pending_reads[i]) begin
        if (pending_reads[i].ready_cycle <= cycle && !held_lines.exists(pending_reads[i].line)) begin
          eligible.push_back(i);
          if (in_order) break;
        end
      end
    end
    if (eligible.size() == 0) begin
      return;
    end
    if (in_order) begin
      response_index = eligible[0];
    end else begin
      response_index = eligible[rng.range(0, eligible.size() - 1)];
    end
    entry          = pending_reads[response_index];
    host_rsp_valid = 1'b1;
    host_rsp_tag   = 6'(entry.tag);
    host_rsp_error = entry.error;
    // Draws stay out of conditional operators, because some simulators
    // evaluate both arms.
    if (entry.error) begin
      host_rsp_data[511:256] = rng.next256();
      host_rsp_data[255:0]   = rng.next256();
    end else begin
      host_rsp_data = memory_line(entry.line);
    end
  endfunction

  // Events placed at a label take effect in the drive of that label.
  function automatic void run_events();
    int i;
    i = 0;
    while (i < events.size()) begin
      if (events[i].label > cycle) begin
        i++;
      end else begin
        if (events[i].label < cycle) begin
          fail($sformatf("bench event %0d planned for cycle %0d", events[i].action, events[i].label));
        end
        case (events[i].action)
          EVENT_RELEASE:     held_lines.delete(events[i].line);
          EVENT_WRITES_OPEN: wr_hold = 1'b0;
          default:           reset_request = 1'b1;
        endcase
        events.delete(i);
      end
    end
  endfunction

  function automatic void schedule(longint label, int action, bit [41:0] line = '0);
    bench_event entry;
    entry        = new();
    entry.label  = label;
    entry.action = action;
    entry.line   = line;
    events.push_back(entry);
  endfunction

  function automatic bit [511:0] memory_line(bit [41:0] line);
    if (!memory.exists(line)) begin
      memory[line] = initial_line(line, 64'(seed));
    end
    return memory[line];
  endfunction

  // ===========================================================================
  // Sampling and checking
  // ===========================================================================

  function automatic void sample();
    if (!rst_n || cycle <= release_label) begin
      if (req_credit || cpl_valid || host_rd_valid || host_wr_valid || host_rsp_ready) begin
        fail($sformatf("output high in reset: req_credit %b cpl_valid %b host_rd_valid %b host_wr_valid %b host_rsp_ready %b",
                       req_credit, cpl_valid, host_rd_valid, host_wr_valid, host_rsp_ready));
      end
      last_progress = cycle;
      return;
    end

    if (!host_wr_ready || cpl_granted - cpl_received <= 0) begin
      last_contention = cycle;
    end

    sample_request_link();
    sample_request_credit();
    if (cpl_credit) begin
      cpl_granted++;
    end
    sample_host_read();
    sample_host_response();
    sample_host_write();
    sample_completion();
    check_write_latency();

    if (traffic.outstanding.size() == 0 && slots_busy == 0) begin
      last_progress = cycle;
    end else if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no progress for %0d cycles with %0d requests outstanding",
                     STALL_LIMIT, traffic.outstanding.size()));
      last_progress = cycle;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Request link
  // ---------------------------------------------------------------------------

  function automatic void sample_request_link();
    amo_request request;
    if (!req_valid) begin
      return;
    end
    request = driven_request;
    if (driven_header) begin
      void'(traffic.queue.pop_front());
      fabric_credits--;
      packet_open          = request;
      request.arrive_cycle = cycle;
      if (first_header_label < 0) begin
        first_header_label = cycle;
      end
    end else begin
      packet_open = null;
      arrive(request);
      last_progress = cycle;
    end
  endfunction

  function automatic void arrive(amo_request request);
    line_state state;
    arrivals_total++;
    config_model.arrive(request);
    if (request.configuration) begin
      request.status_cycle = cycle;
      if (request.kind == KIND_CONFIG_WRITE && request.status == STATUS_SC && request.count_index >= 0) begin
        counter_model.clear(request);
      end
    end else begin
      counter_model.record(request);
      if (request.unsupported) begin
        request.status_cycle = cycle;
      end else begin
        if (!lines.exists(request.line)) begin
          lines[request.line] = new();
        end
        state = lines[request.line];
        state.waiting.push_back(request);
      end
    end
    request.completions_before = int'(completions_total);
    if (trace) note($sformatf("arrive %s status %0d", request.describe(), request.status));
  endfunction

  function automatic void sample_request_credit();
    if (cycle < release_label + SWEEP_CYCLES) begin
      if (req_credit) begin
        fail($sformatf("req_credit during the initialization sweep, %0d cycles after release",
                       cycle - release_label));
      end
      return;
    end

    if (credits_started && !host_rsp_ready) begin
      fail("host_rsp_ready low outside reset and the sweep");
    end

    if (credits_started && initial_credits < REQUEST_CREDITS) begin
      if (!req_credit) begin
        fail($sformatf("request credit %0d of %0d not in consecutive cycles",
                       initial_credits + 1, REQUEST_CREDITS));
        initial_credits = REQUEST_CREDITS;
      end
    end

    if (req_credit) begin
      if (!credits_started) begin
        credits_started    = 1'b1;
        first_credit_label = cycle;
        note($sformatf("first request credit, %0d cycles after release", cycle - release_label));
      end
      if (initial_credits < REQUEST_CREDITS) begin
        initial_credits++;
      end
      fabric_credits++;
      if (fabric_credits > REQUEST_CREDITS) begin
        fail($sformatf("fabric holds %0d request credits", fabric_credits));
        fabric_credits = REQUEST_CREDITS;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Host read, response and write
  // ---------------------------------------------------------------------------

  function automatic void sample_host_read();
    line_state  state;
    amo_request request;
    host_read   entry;
    int         tag;

    if (host_rd_valid) begin
      read_offered_cycle = cycle;
    end
    if (!(host_rd_valid && host_rd_ready)) begin
      return;
    end
    reads_total++;
    last_progress = cycle;
    tag = int'(host_rd_tag);

    if (tag >= config_model.locks) begin
      fail($sformatf("read tag %0d outside the %0d lock slots", tag, config_model.locks));
      return;
    end
    if (tag_owner[tag] != null) begin
      fail($sformatf("read on slot %0d, which still holds %s", tag, tag_owner[tag].describe()));
      return;
    end
    if (!lines.exists(host_rd_addr)) begin
      fail($sformatf("read of line %h with no atomic waiting", host_rd_addr));
      return;
    end
    state = lines[host_rd_addr];
    if (state.active != null) begin
      fail($sformatf("read of line %h, which is locked by %s", host_rd_addr, state.active.describe()));
      return;
    end
    if (state.waiting.size() == 0) begin
      fail($sformatf("read of line %h with no atomic waiting", host_rd_addr));
      return;
    end

    request = state.waiting.pop_front();
    if (limit_mark >= 0 && request.number > limit_mark && slots_busy >= limit_value) begin
      fail($sformatf("read for %s with %0d slots busy and LOCK_LIMIT %0d",
                     request.describe(), slots_busy, limit_value));
    end
    state.active       = request;
    request.read_cycle = cycle;
    request.slot       = tag;
    tag_owner[tag]     = request;
    slots_busy++;

    if (trace) note($sformatf("read slot %0d line %h for %s", tag, host_rd_addr, request.describe()));
    entry             = new();
    entry.tag         = tag;
    entry.line        = host_rd_addr;
    entry.ready_cycle = cycle + rng.range(latency_min, latency_max);
    entry.error       = request.inject_error;
    entry.request     = request;
    pending_reads.push_back(entry);
  endfunction

  function automatic void release_slot(amo_request request);
    line_state state;
    state              = lines[request.line];
    state.active       = null;
    tag_owner[request.slot] = null;
    slots_busy--;
    if (state.waiting.size() == 0) begin
      lines.delete(request.line);
    end
  endfunction

  function automatic void sample_host_response();
    host_read   entry;
    amo_request request;
    bit [511:0] new_line;
    bit [63:0]  enables;
    bit [127:0] original;

    if (!(host_rsp_valid && host_rsp_ready)) begin
      return;
    end
    last_progress = cycle;
    entry   = pending_reads[response_index];
    pending_reads.delete(response_index);
    request = entry.request;
    if (response_script.size() > 0 && response_script[0] == request) begin
      void'(response_script.pop_front());
    end
    request.status_cycle       = cycle;
    request.response_cycle     = cycle;
    request.completions_before = int'(completions_total);

    if (trace) note($sformatf("response slot %0d%s for %s", entry.tag, entry.error ? " error" : "",
                              request.describe()));
    if (entry.error) begin
      error_responses++;
      request.status     = STATUS_CA;
      request.data       = '0;
      request.read_error = 1'b1;
      release_slot(request);
    end else begin
      execute(memory_line(entry.line), request.kind, request.bytes, request.offset,
              request.operand0, request.operand1, new_line, enables, original);
      request.status           = STATUS_SC;
      request.data             = original;
      request.expected_line    = new_line;
      request.expected_enables = enables;
      awaiting_write.push_back(request);
    end
  endfunction

  function automatic bit contended(amo_request request);
    return last_contention >= request.response_cycle - CONTENTION_LOOKBACK;
  endfunction

  function automatic void sample_host_write();
    line_state  state;
    amo_request request;
    int         latency;

    if (!host_wr_valid) begin
      return;
    end
    state = lines.exists(host_wr_addr) ? lines[host_wr_addr] : null;
    if (state == null || state.active == null || state.active.response_cycle == NEVER ||
        state.active.read_error) begin
      fail($sformatf("write valid for line %h, which the block does not hold locked", host_wr_addr));
      return;
    end
    request = state.active;

    if (request.write_valid_cycle == NEVER) begin
      request.write_valid_cycle = cycle;
      latency = int'(cycle - 1 - request.response_cycle);
      if (!contended(request)) begin
        latency_checked++;
        if (latency > latency_worst) latency_worst = latency;
      end
    end

    if (!host_wr_ready) begin
      return;
    end
    writes_total++;
    last_progress = cycle;
    if (trace) note($sformatf("write line %h for %s", host_wr_addr, request.describe()));
    if (host_wr_data !== request.expected_line || host_wr_be !== request.expected_enables) begin
      fail($sformatf("write for %s\n  data %h\n  want %h\n  enables %h want %h",
                     request.describe(), host_wr_data, request.expected_line,
                     host_wr_be, request.expected_enables));
    end
    memory[host_wr_addr] = merge_line(memory_line(host_wr_addr), host_wr_data, host_wr_be);
    request.write_done   = 1'b1;
    request.write_cycle  = cycle;
    write_cycles.push_back(cycle);
    if (host_wr_addr == watch_line) begin
      watch_cycles.push_back(cycle);
    end
    release_slot(request);
  endfunction

  // A write first seen at label c left c - 1 - r cycles after the response
  // accepted at label r, so an absent write at label c is already late once
  // c - r exceeds the limit.
  function automatic void check_write_latency();
    amo_request request;
    int         i;
    i = 0;
    while (i < awaiting_write.size()) begin
      request = awaiting_write[i];
      if (request.write_valid_cycle != NEVER) begin
        if (request.write_valid_cycle - 1 - request.response_cycle > WRITE_LATENCY_LIMIT &&
            !contended(request)) begin
          fail($sformatf("write for %s left %0d cycles after its read response", request.describe(),
                         request.write_valid_cycle - 1 - request.response_cycle));
        end
        awaiting_write.delete(i);
      end else if (cycle - request.response_cycle > WRITE_LATENCY_LIMIT && !contended(request)) begin
        fail($sformatf("no write for %s %0d cycles after its read response", request.describe(),
                       cycle - request.response_cycle));
        awaiting_write.delete(i);
      end else begin
        i++;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Completions
  // ---------------------------------------------------------------------------

  function automatic void sample_completion();
    amo_request request;
    bit [17:0]  key;
    int         locks_value;

    if (!cpl_valid) begin
      return;
    end
    completions_total++;
    cpl_received++;
    last_progress = cycle;
    if (cpl_received > cpl_granted) begin
      fail($sformatf("completion %0d sent against %0d credits", cpl_received, cpl_granted));
    end

    key = {cpl_data[7:0], cpl_data[17:8]};
    if (!traffic.outstanding.exists(key)) begin
      fail($sformatf("completion for requester %0d tag %0d, which has no request outstanding",
                     cpl_data[7:0], cpl_data[17:8]));
      return;
    end
    request = traffic.outstanding[key];
    traffic.outstanding.delete(key);
    if (request.status_cycle == NEVER) begin
      fail($sformatf("completion with status %0d for %s, which should pass decode and has had no read response",
                     cpl_data[19:18], request.describe()));
      return;
    end
    request.completion_cycle = cycle;
    if (trace) note($sformatf("completion %s status %0d, %0d credits left", request.describe(),
                              cpl_data[19:18], cpl_granted - cpl_received));

    // The first ID read tells the bench how many lock slots were built.
    if (config_model.locks < 0 && request.kind == KIND_CONFIG_READ && request.payload[15:0] == REG_ID) begin
      locks_value = int'(cpl_data[135:128]);
      if (locks_value < 24 || locks_value > 48) begin
        fail($sformatf("ID reads %0d lock slots, outside 24 to 48", locks_value));
        locks_value = 32;
      end
      config_model.locks      = locks_value;
      config_model.lock_limit = locks_value;
      request.data            = 128'(locks_value);
      note($sformatf("ID reads %0d lock slots", locks_value));
    end

    if (request.count_read) begin
      check_count(request);
    end else if (cpl_data !== request.expected_completion()) begin
      fail($sformatf("completion for %s\n  got  %h\n  want %h", request.describe(), cpl_data,
                     request.expected_completion()));
    end

    if (completions_total - request.completions_before > OVERTAKE_LIMIT) begin
      fail($sformatf("completion for %s overtaken by %0d others", request.describe(),
                     completions_total - request.completions_before));
    end
  endfunction

  function automatic void check_count(amo_request request);
    int success_low, success_high, error_low, error_high;
    int success, failure;
    bit [255:0] expected;

    counter_model.bounds(request, success_low, success_high, error_low, error_high);
    success  = int'(cpl_data[143:128]);
    failure  = int'(cpl_data[159:144]);
    expected = completion_flit(request.requester, request.tag, STATUS_SC,
                               {96'd0, cpl_data[159:128]});
    if (cpl_data !== expected || success < success_low || success > success_high ||
        failure < error_low || failure > error_high) begin
      fail($sformatf("COUNT(%0d) read %0d successes and %0d errors, expected %0d to %0d and %0d to %0d\n  got %h",
                     request.count_index, success, failure, success_low, success_high,
                     error_low, error_high, cpl_data));
    end
  endfunction

  // ===========================================================================
  // Sequencer helpers
  // ===========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_queue_below(int depth);
    while (traffic.queue.size() >= depth) @(posedge clk);
  endtask

  task automatic wait_complete(amo_request request, int timeout = 20000);
    longint start;
    start = cycle;
    while (request.completion_cycle == NEVER) begin
      if (cycle - start > timeout) begin
        fail($sformatf("no completion for %s", request.describe()));
        return;
      end
      @(posedge clk);
    end
  endtask

  function automatic bit quiet();
    return traffic.queue.size() == 0 && packet_open == null && traffic.outstanding.size() == 0 &&
           pending_reads.size() == 0 && slots_busy == 0;
  endfunction

  task automatic wait_quiet(int timeout = 30000);
    longint start;
    int     shown;
    start = cycle;
    while (!quiet()) begin
      if (cycle - start > timeout) begin
        fail($sformatf("still busy after %0d cycles: %0d queued, %0d outstanding, %0d reads pending, %0d slots busy",
                       timeout, traffic.queue.size(), traffic.outstanding.size(), pending_reads.size(), slots_busy));
        shown = 0;
        foreach (traffic.outstanding[key]) begin
          if (shown < 8) begin
            $display("  outstanding %s\n    %s", traffic.outstanding[key].describe(),
                     traffic.outstanding[key].events());
          end
          shown++;
        end
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic reset_block(int low_cycles);
    reset_request = 1'b1;
    wait_cycles(low_cycles);
    release_request = 1'b1;
    wait_cycles(1);
  endtask

  task automatic wait_credits(int timeout = 1000);
    longint start;
    start = cycle;
    while (!(credits_started && initial_credits >= REQUEST_CREDITS)) begin
      if (cycle - start > timeout) begin
        fail("request credits never returned after reset");
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic set_host(int low, int high, bit ordered, int rd_ready, int wr_ready);
    latency_min      = low;
    latency_max      = high;
    in_order         = ordered;
    rd_ready_percent = rd_ready;
    wr_ready_percent = wr_ready;
  endtask

  task automatic open_window(int w, bit [47:0] base, bit [47:0] limit, bit [3:0] control);
    void'(traffic.register_access(1'b1, win_base_address(w), {16'hdead, base}));
    void'(traffic.register_access(1'b1, win_limit_address(w), {16'hbeef, limit}));
    void'(traffic.register_access(1'b1, win_ctrl_address(w), {60'hfff_ffff_ffff_fff, control}));
  endtask

  // first traffic after every reset
  task automatic preamble();
    amo_request request;
    wait_credits();
    if (config_model.locks < 0) begin
      request = traffic.register_access(1'b0, REG_ID);
      wait_complete(request);
    end
    void'(traffic.register_access(1'b0, REG_ID));
    void'(traffic.register_access(1'b0, REG_LOCK_LIMIT));
    open_window(0, MAIN_BASE, MAIN_LIMIT, 4'hf);
    wait_quiet();
  endtask

  // With every read held, distinct lines must fill exactly LOCKS slots, so
  // that a slot lost by the block's own bookkeeping shows at the end of a
  // test.
  task automatic check_capacity();
    amo_request probe;
    longint     start;
    open_window(0, MAIN_BASE, MAIN_LIMIT, 4'hf);
    probe = traffic.register_access(1'b0, REG_LOCK_LIMIT);
    wait_quiet();
    if (probe.data != 128'(config_model.locks)) begin
      probe = traffic.register_access(1'b1, REG_LOCK_LIMIT, 64'(config_model.locks));
      wait_quiet();
    end
    responses_held = 1'b1;
    for (int i = 0; i < config_model.locks + 8; i++) begin
      void'(traffic.random_atomic(PROBE_LINE + 42'(i)));
    end
    start = cycle;
    while (cycle - start < 400) @(posedge clk);
    if (slots_busy != config_model.locks) begin
      fail($sformatf("%0d of %0d lock slots usable at the end of the test", slots_busy, config_model.locks));
    end
    responses_held = 1'b0;
    wait_quiet();
  endtask

  task automatic read_counts(int first, int last);
    for (int r = first; r <= last; r++) begin
      void'(traffic.register_access(1'b0, count_address(r)));
    end
    wait_quiet();
  endtask

  // time of a labelled rising edge, in ns
  function automatic real edge_time(longint label);
    return (real'(label) + 0.5) * period_ns;
  endfunction

  // cycles per write over writes first to last of the log
  function automatic real write_rate(int first, int last);
    if (last >= write_cycles.size() || first >= last) begin
      fail($sformatf("rate window %0d to %0d outside %0d logged writes", first, last, write_cycles.size()));
      return 0.0;
    end
    return real'(write_cycles[last] - write_cycles[first]) / real'(last - first);
  endfunction

  // ===========================================================================
  // Directed lock protocol cases
  // ===========================================================================

  // Every directed atomic is an 8-byte FetchAdd of one at offset 0 of a line
  // that starts at zero.
  function automatic bit [41:0] case_line();
    bit [41:0] line;
    line = CASE_LINE + 42'(case_lines);
    case_lines++;
    memory[line] = '0;
    return line;
  endfunction

  function automatic amo_request add_one(bit [41:0] line, longint send = 0, bit error = 1'b0);
    amo_request request;
    request              = traffic.atomic(KIND_FETCH_ADD, 3, {16'd0, line, 6'd0}, 128'd1, 128'd0);
    request.send_cycle   = send;
    request.inject_error = error;
    return request;
  endfunction

  task automatic wait_until(longint label);
    while (cycle < label) @(posedge clk);
  endtask

  // owners have their reads out and waiters sit on their chains
  task automatic wait_settled(amo_request last);
    while (last.arrive_cycle == NEVER || cycle < last.arrive_cycle + CHECK_DELAY + 6) @(posedge clk);
  endtask

  task automatic wait_read(amo_request request, int timeout = 2000);
    longint start;
    start = cycle;
    while (request.read_cycle == NEVER) begin
      if (cycle - start > timeout) begin
        fail($sformatf("no read for %s", request.describe()));
        return;
      end
      @(posedge clk);
    end
  endtask

  // completed, and written back if the read succeeded
  task automatic wait_done(amo_request requests[$], int timeout = 4000);
    longint start;
    bit     busy;
    start = cycle;
    do begin
      busy = 1'b0;
      foreach (requests[i]) begin
        if (requests[i].completion_cycle == NEVER ||
            (requests[i].status == STATUS_SC && !requests[i].write_done)) begin
          busy = 1'b1;
        end
      end
      if (busy && cycle - start > timeout) begin
        foreach (requests[i]) begin
          if (requests[i].completion_cycle == NEVER ||
              (requests[i].status == STATUS_SC && !requests[i].write_done)) begin
            fail($sformatf("%s not done\n    %s", requests[i].describe(), requests[i].events()));
          end
        end
        return;
      end
      if (busy) @(posedge clk);
    end while (busy);
  endtask

  task automatic reset_at(longint label);
    schedule(label, EVENT_RESET);
    wait_until(label);
    wait_cycles(3);
    release_request = 1'b1;
    wait_cycles(1);
  endtask

  function automatic void expect_result(string name, amo_request request, int status, int value);
    if (request.completion_cycle == NEVER) begin
      fail($sformatf("%s: no completion for %s", name, request.describe()));
    end else if (request.status != status || request.data != 128'(value)) begin
      fail($sformatf("%s: %s completed with status %0d and value %0d, expected status %0d and value %0d",
                     name, request.describe(), request.status, request.data, status, value));
    end
  endfunction

  function automatic void expect_line(string name, bit [41:0] line, int value);
    if (memory_line(line) != 512'(value)) begin
      fail($sformatf("%s: line %h holds %0d, expected %0d", name, line, memory_line(line)[63:0], value));
    end
  endfunction

  // A directed case only shows its race if its stimulus lands as planned.
  function automatic void expect_timing(string name, string what, longint seen, longint planned);
    if (seen != planned) begin
      fail($sformatf("%s: %s in cycle %0d, planned for %0d", name, what, seen, planned));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Slot placement
  // ---------------------------------------------------------------------------

  // Every slot that a case does not use holds a filler atomic with its
  // response held, and an owner is sent when only its chosen slot is free,
  // so that each race is played on every slot in turn.
  task automatic fill_slots();
    amo_request sent[$];
    bit [41:0]  line;
    int         missing;
    missing = config_model.locks - slots_busy;
    for (int i = 0; i < missing; i++) begin
      line = FILLER_LINE + 42'(fillers_made);
      fillers_made++;
      held_lines[line] = 1'b1;
      sent.push_back(add_one(line));
    end
    foreach (sent[i]) begin
      wait_read(sent[i]);
      filler[sent[i].slot] = sent[i];
    end
  endtask

  task automatic free_slot(int slot);
    amo_request request;
    longint     start;
    request      = filler[slot];
    filler[slot] = null;
    if (request == null) begin
      return;
    end
    held_lines.delete(request.line);
    start = cycle;
    while (!request.write_done) begin
      if (cycle - start > 2000) begin
        fail($sformatf("slot %0d not freed by %s", slot, request.describe()));
        return;
      end
      @(posedge clk);
    end
    wait_cycles(2);
  endtask

  task automatic send_owner(int slot, bit [41:0] line, bit error, output amo_request owner);
    free_slot(slot);
    owner = add_one(line, 0, error);
    wait_read(owner);
  endtask

  // Fillers are released four cycles apart, which keeps their responses
  // spread over the operand banks.
  task automatic free_fillers();
    foreach (filler[s]) begin
      if (filler[s] != null) begin
        held_lines.delete(filler[s].line);
        filler[s] = null;
        wait_cycles(4);
      end
    end
    wait_quiet();
  endtask

  // ---------------------------------------------------------------------------
  // Error response on a line with a waiter
  // ---------------------------------------------------------------------------

  task automatic case_error_waiter();
    string      name = "error response with a waiter";
    bit [41:0]  x;
    bit [41:0]  line;
    amo_request a, b, last;
    amo_request failed[$];
    longint     start;

    set_host(2, 2, 1'b1, 100, 100);
    x = case_line();
    held_lines[x] = 1'b1;
    a = add_one(x, 0, 1'b1);
    b = add_one(x);
    wait_settled(b);
    held_lines.delete(x);
    wait_quiet();
    expect_result(name, a, STATUS_CA, 0);
    expect_result(name, b, STATUS_SC, 0);
    expect_line(name, x, 1);

    // one more atomic than slots, every read answered with an error once
    // all slots are held
    for (int i = 0; i <= config_model.locks; i++) begin
      line = case_line();
      held_lines[line] = 1'b1;
      failed.push_back(add_one(line, 0, 1'b1));
    end
    start = cycle;
    while (slots_busy < config_model.locks && cycle - start < 2000) @(posedge clk);
    wait_cycles(20);
    held_lines.delete();
    wait_quiet();
    last = add_one(case_line());
    wait_quiet();
    foreach (failed[i]) begin
      expect_result(name, failed[i], STATUS_CA, 0);
    end
    expect_result(name, last, STATUS_SC, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Write acceptance and error response released in one cycle
  // ---------------------------------------------------------------------------

  task automatic play_release_pair(int slot_x, int slot_y, int shift);
    string      name;
    bit [41:0]  x, y;
    amo_request a, b, d, e;
    amo_request all[$];
    longint     start, error_label, write_label;

    name = $sformatf("write and error release, slots %0d and %0d, shift %0d", slot_x, slot_y, shift);
    if (trace) note(name);
    x = case_line();
    y = case_line();
    held_lines[x] = 1'b1;
    held_lines[y] = 1'b1;
    fill_slots();
    send_owner(slot_x, x, 1'b0, a);
    send_owner(slot_y, y, 1'b1, d);
    b = add_one(x);
    e = add_one(y);
    wr_hold = 1'b1;
    wait_settled(e);

    start       = cycle + 2;
    error_label = start + 12;
    write_label = error_label + ERROR_RELEASE - WRITE_RELEASE + shift;
    schedule(start, EVENT_RELEASE, x);
    schedule(error_label, EVENT_RELEASE, y);
    schedule(write_label, EVENT_WRITES_OPEN);
    all = '{a, b, d, e};
    wait_done(all);

    expect_timing(name, "error response", d.response_cycle, error_label);
    expect_timing(name, "write acceptance", a.write_cycle, write_label);
    expect_result(name, a, STATUS_SC, 0);
    expect_result(name, d, STATUS_CA, 0);
    expect_result(name, b, STATUS_SC, 1);
    expect_result(name, e, STATUS_SC, 0);
    expect_line(name, x, 2);
    expect_line(name, y, 1);
  endtask

  task automatic case_release_pair();
    int shifts[4] = '{-2, -1, 1, 2};
    int locks;
    int slot_x;

    set_host(2, 2, 1'b1, 100, 100);
    locks = config_model.locks;
    for (int run = 0; run < locks + 4; run++) begin
      if (run < locks) begin
        play_release_pair(run, (run + 13) % locks, 0);
      end else begin
        slot_x = 7 * (run - locks) + 3;
        play_release_pair(slot_x, (slot_x + 13) % locks, shifts[run - locks]);
      end
    end
    free_fillers();
  endtask

  // ---------------------------------------------------------------------------
  // Release and same-line allocation, and append in the wake cycle
  // ---------------------------------------------------------------------------

  // Line X is released by an error response (variant 0) or a write
  // acceptance (variant 1), and the returned label is the cycle in which
  // the block processes that release. A write acceptance frees a slot
  // without waiters in its own cycle.
  task automatic release_owner(bit [41:0] line, int variant, bit waiters, output longint pick);
    longint start;
    start = cycle + 8;
    schedule(start, EVENT_RELEASE, line);
    if (variant == 0) begin
      pick = start + ERROR_RELEASE;
    end else begin
      schedule(start + 12, EVENT_WRITES_OPEN);
      pick = start + 12 + (waiters ? WRITE_RELEASE : 0);
    end
  endtask

  task automatic play_release_allocation(int variant, int slot_x, int slot_y, int shift);
    string      name;
    bit [41:0]  x, y;
    amo_request a, b, d, e;
    amo_request all[$];
    longint     pick;

    name = $sformatf("release and same-line allocation, %s, slots %0d and %0d, shift %0d",
                     (variant == 0) ? "error" : "write", slot_x, slot_y, shift);
    if (trace) note(name);
    x = case_line();
    y = case_line();
    held_lines[x] = 1'b1;
    held_lines[y] = 1'b1;
    fill_slots();
    send_owner(slot_x, x, variant == 0, a);
    send_owner(slot_y, y, 1'b0, d);
    e = add_one(y);
    wr_hold = variant == 1;
    wait_settled(e);

    release_owner(x, variant, 1'b0, pick);
    b = add_one(x, pick - CHECK_DELAY + shift);
    schedule(pick + 16, EVENT_RELEASE, y);
    all = '{a, b, d, e};
    wait_done(all);

    expect_timing(name, "arrival of B", b.arrive_cycle, b.send_cycle);
    expect_result(name, a, (variant == 0) ? STATUS_CA : STATUS_SC, 0);
    expect_result(name, b, STATUS_SC, variant);
    expect_result(name, d, STATUS_SC, 0);
    expect_result(name, e, STATUS_SC, 1);
    expect_line(name, x, variant + 1);
    expect_line(name, y, 2);
  endtask

  task automatic play_append_wake(int variant, int slot_x, int slot_y, int shift);
    string      name;
    bit [41:0]  x, y;
    amo_request a, b, c, d;
    amo_request all[$];
    longint     pick;

    name = $sformatf("append in the wake cycle, %s, slots %0d and %0d, shift %0d",
                     (variant == 0) ? "error" : "write", slot_x, slot_y, shift);
    if (trace) note(name);
    x = case_line();
    y = case_line();
    held_lines[x] = 1'b1;
    held_lines[y] = 1'b1;
    fill_slots();
    send_owner(slot_x, x, variant == 0, a);
    b = add_one(x);
    send_owner(slot_y, y, 1'b0, d);
    wr_hold = variant == 1;
    wait_settled(d);

    release_owner(x, variant, 1'b1, pick);
    c = add_one(x, pick - CHECK_DELAY + shift);
    schedule(pick + 16, EVENT_RELEASE, y);
    all = '{a, b, c, d};
    wait_done(all);

    expect_timing(name, "arrival of C", c.arrive_cycle, c.send_cycle);
    expect_result(name, a, (variant == 0) ? STATUS_CA : STATUS_SC, 0);
    expect_result(name, b, STATUS_SC, variant);
    expect_result(name, c, STATUS_SC, variant + 1);
    expect_result(name, d, STATUS_SC, 0);
    expect_line(name, x, variant + 2);
    expect_line(name, y, 1);
  endtask

  // Both variants at the nominal cycle on every slot, then shifted by one
  // and two cycles either way.
  task automatic case_release_allocation();
    int shifts[4] = '{-2, -1, 1, 2};
    int locks;
    int slot_x;

    set_host(2, 2, 1'b1, 100, 100);
    locks = config_model.locks;
    for (int run = 0; run < 2 * locks + 8; run++) begin
      if (run < 2 * locks) begin
        slot_x = run / 2;
        play_release_allocation(run % 2, slot_x, (slot_x + 9) % locks, 0);
      end else begin
        slot_x = (5 * (run - 2 * locks) + 2) % locks;
        play_release_allocation(run % 2, slot_x, (slot_x + 9) % locks, shifts[(run - 2 * locks) / 2]);
      end
    end
    free_fillers();
  endtask

  task automatic case_append_wake();
    int shifts[4] = '{-2, -1, 1, 2};
    int locks;
    int slot_x;

    set_host(2, 2, 1'b1, 100, 100);
    locks = config_model.locks;
    for (int run = 0; run < 2 * locks + 8; run++) begin
      if (run < 2 * locks) begin
        slot_x = run / 2;
        play_append_wake(run % 2, slot_x, (slot_x + 5) % locks, 0);
      end else begin
        slot_x = (5 * (run - 2 * locks) + 4) % locks;
        play_append_wake(run % 2, slot_x, (slot_x + 5) % locks, shifts[(run - 2 * locks) / 2]);
      end
    end
    free_fillers();
  endtask

  // ---------------------------------------------------------------------------
  // Wake read of a word with a held LNK write
  // ---------------------------------------------------------------------------

  task automatic play_held_link_forward(int slot_x, int slot_y, int error_shift, int arrival_shift);
    string      name;
    bit [41:0]  x, y;
    amo_request a, b, c, d, e, f;
    amo_request all[$];
    longint     start, write_label, pick, error_label;

    name = $sformatf("wake read with a held write, slots %0d and %0d, shifts %0d and %0d",
                     slot_x, slot_y, error_shift, arrival_shift);
    if (trace) note(name);
    x = case_line();
    y = case_line();
    held_lines[x] = 1'b1;
    held_lines[y] = 1'b1;
    fill_slots();
    send_owner(slot_x, x, 1'b0, a);
    b = add_one(x);
    c = add_one(x);
    send_owner(slot_y, y, 1'b1, d);
    e = add_one(y);
    wr_hold = 1'b1;
    wait_settled(e);

    // X wakes B with an LNK read while F is appended behind E, and Y
    // wakes E in the next cycle.
    start       = cycle + 2;
    write_label = start + 12;
    pick        = write_label + WRITE_RELEASE;
    error_label = pick + 1 - ERROR_RELEASE + error_shift;
    schedule(start, EVENT_RELEASE, x);
    schedule(write_label, EVENT_WRITES_OPEN);
    schedule(error_label, EVENT_RELEASE, y);
    f = add_one(y, pick - CHECK_DELAY + arrival_shift);
    all = '{a, b, c, d, e, f};
    wait_done(all);

    expect_timing(name, "write acceptance", a.write_cycle, write_label);
    expect_timing(name, "error response", d.response_cycle, error_label);
    expect_timing(name, "arrival of F", f.arrive_cycle, f.send_cycle);
    expect_result(name, a, STATUS_SC, 0);
    expect_result(name, b, STATUS_SC, 1);
    expect_result(name, c, STATUS_SC, 2);
    expect_result(name, d, STATUS_CA, 0);
    expect_result(name, e, STATUS_SC, 0);
    expect_result(name, f, STATUS_SC, 1);
    expect_line(name, x, 3);
    expect_line(name, y, 2);
  endtask

  task automatic case_held_link_forward();
    int shifts[4] = '{-2, -1, 1, 2};
    int locks;
    int slot_x;
    int step;

    set_host(2, 2, 1'b1, 100, 100);
    locks = config_model.locks;
    for (int run = 0; run < locks + 8; run++) begin
      if (run < locks) begin
        play_held_link_forward(run, (run + 7) % locks, 0, 0);
      end else begin
        step   = run - locks;
        slot_x = 3 * step + 1;
        if (step < 4) begin
          play_held_link_forward(slot_x, (slot_x + 7) % locks, shifts[step], 0);
        end else begin
          play_held_link_forward(slot_x, (slot_x + 7) % locks, 0, shifts[step - 4]);
        end
      end
    end
    free_fillers();
  endtask

  // ---------------------------------------------------------------------------
  // Held LNK write still full when the next wake read comes
  // ---------------------------------------------------------------------------

  // Three slots with two waiters each release in consecutive cycles while
  // requests to X arrive at the full link rate.
  task automatic play_held_link_stall(int slot_x, int slot_y, int slot_z, int shift, int phase);
    string      name;
    bit [41:0]  x, y, z;
    amo_request owner_x, owner_y, owner_z;
    amo_request chain_x[$], chain_y[$], chain_z[$];
    amo_request all[$];
    longint     start, write_label, error_label, first_send;

    name = $sformatf("held write full at a wake read, slots %0d, %0d and %0d, shift %0d, phase %0d",
                     slot_x, slot_y, slot_z, shift, phase);
    if (trace) note(name);
    x = case_line();
    y = case_line();
    z = case_line();
    held_lines[x] = 1'b1;
    held_lines[y] = 1'b1;
    held_lines[z] = 1'b1;
    fill_slots();
    send_owner(slot_x, x, 1'b0, owner_x);
    send_owner(slot_y, y, 1'b0, owner_y);
    send_owner(slot_z, z, 1'b1, owner_z);
    for (int n = 0; n < 2; n++) begin
      chain_x.push_back(add_one(x));
      chain_y.push_back(add_one(y));
      chain_z.push_back(add_one(z));
    end
    wr_hold = 1'b1;
    wait_settled(chain_z[1]);

    start       = cycle + 2;
    write_label = start + 14;
    error_label = write_label + WRITE_RELEASE + 2 - ERROR_RELEASE + shift;
    first_send  = write_label + WRITE_RELEASE - CHECK_DELAY - 4 + phase;
    schedule(start, EVENT_RELEASE, x);
    schedule(start + 1, EVENT_RELEASE, y);
    schedule(write_label, EVENT_WRITES_OPEN);
    schedule(error_label, EVENT_RELEASE, z);
    for (int n = 0; n < 8; n++) begin
      chain_x.push_back(add_one(x, first_send + 2 * n));
    end
    all = '{owner_x, owner_y, owner_z};
    foreach (chain_x[n]) all.push_back(chain_x[n]);
    foreach (chain_y[n]) all.push_back(chain_y[n]);
    foreach (chain_z[n]) all.push_back(chain_z[n]);
    wait_done(all);

    expect_timing(name, "write acceptance of X", owner_x.write_cycle, write_label);
    expect_timing(name, "error response of Z", owner_z.response_cycle, error_label);
    expect_timing(name, "first arrival at X", chain_x[2].arrive_cycle, first_send);
    expect_result(name, owner_x, STATUS_SC, 0);
    expect_result(name, owner_y, STATUS_SC, 0);
    expect_result(name, owner_z, STATUS_CA, 0);
    for (int n = 0; n < chain_x.size(); n++) begin
      expect_result(name, chain_x[n], STATUS_SC, n + 1);
    end
    for (int n = 0; n < 2; n++) begin
      expect_result(name, chain_y[n], STATUS_SC, n + 1);
      expect_result(name, chain_z[n], STATUS_SC, n);
    end
    expect_line(name, x, 11);
    expect_line(name, y, 3);
    expect_line(name, z, 2);
  endtask

  task automatic case_held_link_stall();
    int locks;

    set_host(2, 2, 1'b1, 100, 100);
    locks = config_model.locks;
    for (int run = 0; run < locks; run++) begin
      play_held_link_stall(run, (run + 11) % locks, (run + 21) % locks, run % 5 - 2, (run / 5) % 2);
    end
    free_fillers();
  endtask

  // ---------------------------------------------------------------------------
  // Same-line atomics allocated in consecutive cycles
  // ---------------------------------------------------------------------------

  // Every slot holds a filler, so A to X waits in decode with B to X behind
  // it. Two fillers are then written back in consecutive cycles. A takes the
  // first freed slot, and B reaches the conflict check in the next cycle,
  // when the second slot is free too, so only the compare with A's new slot
  // keeps B from a second lock on X.
  task automatic play_back_to_back(int slot_a, int slot_b);
    string      name;
    bit [41:0]  x;
    amo_request a, b, first, second;
    amo_request all[$];
    longint     start;

    name = $sformatf("same-line atomics in consecutive cycles, slots %0d and %0d", slot_a, slot_b);
    if (trace) note(name);
    x = case_line();
    fill_slots();
    a = add_one(x);
    b = add_one(x);
    wait_settled(b);

    first          = filler[slot_a];
    second         = filler[slot_b];
    filler[slot_a] = null;
    filler[slot_b] = null;
    start = cycle + 2;
    schedule(start, EVENT_RELEASE, first.line);
    schedule(start + 1, EVENT_RELEASE, second.line);
    all = '{a, b, first, second};
    wait_done(all);

    expect_timing(name, "write acceptance of the second filler", second.write_cycle, first.write_cycle + 1);
    expect_timing(name, "read of A", a.read_cycle, first.write_cycle + READ_AFTER_FREE);
    expect_result(name, a, STATUS_SC, 0);
    expect_result(name, b, STATUS_SC, 1);
    expect_line(name, x, 2);
  endtask

  task automatic case_back_to_back();
    int locks;

    set_host(2, 2, 1'b1, 100, 100);
    locks = config_model.locks;
    for (int run = 0; run < locks; run++) begin
      play_back_to_back(run, (run + 11) % locks);
    end
    free_fillers();
  endtask

  // ---------------------------------------------------------------------------
  // Completion context read while its write is still buffered
  // ---------------------------------------------------------------------------

  // A hot line whose owner is held keeps 247 of the 256 tracker entries on
  // its chain, so the free-entry caches stay nearly empty and cannot stop
  // completions. Five held reads are then answered in consecutive cycles
  // while X is allocated, and X, answered one cycle after its read,
  // completes before any idle cycle lets its context write drain.
  task automatic case_context_forward();
    string      name;
    bit [41:0]  hot;
    bit [41:0]  line;
    amo_request chain[$];
    amo_request burst[$];
    amo_request all[$];
    amo_request x;
    longint     start;

    set_host(1, 1, 1'b1, 100, 100);
    hot = case_line();
    held_lines[hot] = 1'b1;
    for (int i = 0; i < 247; i++) begin
      chain.push_back(add_one(hot));
    end
    wait_settled(chain[$]);
    wait_cycles(40);

    for (int shift = -2; shift <= 2; shift++) begin
      name = $sformatf("context read of a buffered write, shift %0d", shift);
      if (trace) note(name);
      burst.delete();
      for (int i = 0; i < 5; i++) begin
        line = case_line();
        held_lines[line] = 1'b1;
        burst.push_back(add_one(line));
      end
      wait_settled(burst[4]);
      start = cycle + 20;
      for (int i = 0; i < 5; i++) begin
        schedule(start + i, EVENT_RELEASE, burst[i].line);
      end
      x = add_one(case_line(), start + 3 - CHECK_DELAY + shift);
      all = burst;
      all.push_back(x);
      wait_done(all);
      expect_timing(name, "arrival of X", x.arrive_cycle, x.send_cycle);
      foreach (all[i]) begin
        expect_result(name, all[i], STATUS_SC, 0);
      end
    end

    held_lines.delete(hot);
    wait_quiet();
    foreach (chain[i]) begin
      expect_result("hot line behind the context case", chain[i], STATUS_SC, i);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Completion credits in the sweep, and reset with a locked read out
  // ---------------------------------------------------------------------------

  task automatic case_sweep_credits();
    string      name = "completion credits in the sweep";
    bit [41:0]  x, y;
    amo_request a, b, c;

    wait_quiet();
    x = case_line();
    y = case_line();
    credit_mode   = CREDIT_ECHO;
    exact_offsets = '{2, 3};
    reset_at(cycle + 1);
    void'(traffic.register_access(1'b1, win_limit_address(0), {16'd0, MAIN_LIMIT}));
    void'(traffic.register_access(1'b1, win_ctrl_address(0), 64'hf));
    a = add_one(x);
    b = add_one(y);
    c = add_one(x);
    wait_credits();
    wait_quiet(3000);
    expect_result(name, a, STATUS_SC, 0);
    expect_result(name, b, STATUS_SC, 0);
    expect_result(name, c, STATUS_SC, 1);
    credit_mode = CREDIT_FULL;
  endtask

  // The reset falls with A's read presented and not taken (variant 0), with
  // its response outstanding (1), in the cycle in which the host would take
  // its write (2) and in the cycle after it took the write (3).
  task automatic case_reset_locked_read();
    string      name;
    bit [41:0]  x;
    amo_request a, b;
    longint     label;

    for (int variant = 0; variant < 4; variant++) begin
      name = $sformatf("reset with a locked read out, variant %0d", variant);
      if (trace) note(name);
      wait_quiet();
      credit_mode = CREDIT_FULL;
      open_window(0, MAIN_BASE, MAIN_LIMIT, 4'hf);
      wait_quiet();
      x = case_line();
      set_host(4, 4, 1'b1, (variant == 0) ? 0 : 100, 100);
      if (variant == 1) held_lines[x] = 1'b1;
      wr_hold = variant >= 2;
      a = add_one(x);
      case (variant)
        0: begin
          while (a.arrive_cycle == NEVER || cycle < a.arrive_cycle + CHECK_DELAY + 4) @(posedge clk);
          if (read_offered_cycle < a.arrive_cycle) begin
            fail($sformatf("%s: read of A not presented before the reset", name));
          end
          reset_at(cycle + 1);
        end
        1: begin
          while (a.read_cycle == NEVER) @(posedge clk);
          reset_at(cycle + 2);
        end
        default: begin
          while (a.write_valid_cycle == NEVER) @(posedge clk);
          label = cycle + 2;
          schedule(label, EVENT_WRITES_OPEN);
          reset_at(label + variant - 2);
          if ((variant == 3) != (a.write_cycle == label)) begin
            fail($sformatf("%s: write of A taken in cycle %0d", name, a.write_cycle));
          end
        end
      endcase
      set_host(4, 4, 1'b1, 100, 100);
      wr_hold = 1'b0;

      void'(traffic.register_access(1'b1, win_limit_address(0), {16'd0, MAIN_LIMIT}));
      void'(traffic.register_access(1'b1, win_ctrl_address(0), 64'hf));
      b = add_one(x);
      wait_credits();
      wait_quiet(3000);
      if (first_header_label != first_credit_label + 1) begin
        fail($sformatf("%s: first header at %0d, first request credit at %0d", name,
                       first_header_label, first_credit_label));
      end
      if (a.read_cycle != NEVER && variant == 0) begin
        fail($sformatf("%s: read of A transferred in cycle %0d", name, a.read_cycle));
      end
      expect_result(name, b, STATUS_SC, variant == 3);
      expect_line(name, x, 1 + (variant == 3));
    end
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // workload: distinct lines at full rate
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    int  total_atomics = 3000;
    int  first_write   = 400;
    int  last_write    = 2600;
    real cycles_per_atomic;

    preamble();
    set_host(56, 56, 1'b1, 100, 100);
    write_cycles.delete();
    for (int i = 0; i < total_atomics; i++) begin
      void'(traffic.random_atomic(WORK_LINE + 42'(i)));
    end
    wait_quiet();

    cycles_per_atomic = write_rate(first_write, last_write);
    $display("FIGURE cycles_per_atomic %0.2f", cycles_per_atomic);
    $display("FIGURE steady_start_ns %0.1f", edge_time(write_cycles[first_write]));
    $display("FIGURE steady_end_ns %0.1f", edge_time(write_cycles[last_write]));
    if (cycles_per_atomic > 2.0) begin
      fail($sformatf("%0.3f cycles per atomic at a 56-cycle read latency", cycles_per_atomic));
    end
  endtask

  // ---------------------------------------------------------------------------
  // hotline: one line, then the wake and append races
  // ---------------------------------------------------------------------------

  task automatic test_hotline();
    int         hot_atomics = 160;
    real        interval;
    amo_request first_p, first_q, first_r;
    bit [41:0]  line_p, line_q, line_r;

    preamble();
    set_host(56, 56, 1'b1, 100, 100);
    watch_line = HOT_LINE;
    watch_cycles.delete();
    for (int i = 0; i < hot_atomics; i++) begin
      void'(traffic.random_atomic(HOT_LINE));
      if (i % 4 == 3) begin
        void'(traffic.random_atomic(WORK_LINE + 42'(i)));
      end
    end
    wait_quiet();
    interval = real'(watch_cycles[watch_cycles.size() - 1] - watch_cycles[0]) /
               real'(watch_cycles.size() - 1);
    note($sformatf("hot line: %0d atomics, %0.1f cycles apart at a 56-cycle read latency",
                   watch_cycles.size(), interval));
    if (watch_cycles.size() != hot_atomics) begin
      fail($sformatf("%0d writes to the hot line, expected %0d", watch_cycles.size(), hot_atomics));
    end
    if (interval > real'(56 + WRITE_LATENCY_LIMIT + HOTLINE_SLACK)) begin
      fail($sformatf("hot line interval %0.1f cycles, above one host round trip", interval));
    end

    // Line P holds a chain of two waiters and line Q one. P's write is
    // accepted, Q's one cycle later, and a third request to Q and a second
    // request to R arrive at a sweep of offsets around those releases.
    set_host(10, 10, 1'b1, 100, 100);
    for (int offset = -10; offset <= 6; offset++) begin
      line_p = RACE_LINE + 42'(4 * (offset + 10));
      line_q = line_p + 1;
      line_r = line_p + 2;
      wr_hold = 1'b1;
      first_p = traffic.random_atomic(line_p);
      void'(traffic.random_atomic(line_p));
      void'(traffic.random_atomic(line_p));
      first_q = traffic.random_atomic(line_q);
      void'(traffic.random_atomic(line_q));
      first_r = traffic.random_atomic(line_r);
      while (first_p.response_cycle == NEVER || first_q.response_cycle == NEVER ||
             first_r.response_cycle == NEVER) begin
        @(posedge clk);
      end
      wait_cycles(12);
      if (offset < 0) begin
        void'(traffic.random_atomic(line_q));
        void'(traffic.random_atomic(line_r));
        wait_cycles(-offset);
        wr_hold = 1'b0;
      end else begin
        wr_hold = 1'b0;
        wait_cycles(offset);
        void'(traffic.random_atomic(line_q));
        void'(traffic.random_atomic(line_r));
      end
      wait_quiet();
    end

    case_release_allocation();
    case_append_wake();
    case_held_link_forward();
    case_held_link_stall();
    case_back_to_back();
    case_context_forward();
  endtask

  // ---------------------------------------------------------------------------
  // random: mixed traffic on colliding lines
  // ---------------------------------------------------------------------------

  task automatic test_random();
    int         chunks = 30;
    bit [41:0]  pool[$];
    int         requesters[$];
    int         choice;
    int         who;
    int         counted;
    int         window;
    bit         write;
    bit [63:0]  value;
    bit [15:0]  address;
    bit [47:0]  region[4] = '{48'h0000_5000_0000, 48'h0000_6000_0000, 48'h0000_7000_0000, 48'h0000_8000_0000};

    preamble();
    open_window(1, region[0], region[0] + 48'hffff, 4'b0011);
    open_window(2, region[1], region[1] + 48'hffff, 4'b1101);
    open_window(3, region[2], region[2] + 48'hffff, 4'b1110);
    wait_quiet();

    // lines in the main window, in each test region and outside them all
    for (int i = 0; i < 10; i++) begin
      pool.push_back(WORK_LINE + 42'(rng.range(0, 1 << 20)));
    end
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < ((k < 3) ? 3 : 2); i++) begin
        pool.push_back(42'(region[k] >> 6) + 42'(rng.range(0, 1023)));
      end
    end
    for (int i = 0; i < 8; i++) begin
      requesters.push_back(rng.range(0, REQUESTERS - 1));
    end

    traffic.error_percent = 4;
    header_gap_percent    = 15;
    payload_gap_percent   = 15;

    for (int chunk = 0; chunk < chunks; chunk++) begin
      set_host(1, 90, 1'b0, 80, 75);
      credit_mode    = CREDIT_RANDOM;
      credit_percent = 60;
      case (chunk % 7)
        1: set_host(1, 6, 1'b0, 100, 100);
        2: begin wr_ready_percent = 30; credit_percent = 80; end
        4: credit_mode = CREDIT_HOLD;
        5: set_host(1, 90, 1'b1, 40, 75);
        6: begin set_host(56, 56, 1'b1, 100, 100); credit_mode = CREDIT_FULL; end
        default: ;
      endcase

      // Each draw stands in a statement of its own, because simulators
      // order the arguments of a call differently.
      for (int n = 0; n < 100; n++) begin
        choice = rng.range(0, 99);
        who    = requesters[rng.range(0, requesters.size() - 1)];
        if (choice < 50) begin
          void'(traffic.random_atomic(pool[rng.range(0, pool.size() - 1)], who));
        end else if (choice < 80) begin
          void'(traffic.random_atomic(WORK_LINE + 42'(rng.range(0, 1 << 24)), who));
        end else if (choice < 85) begin
          void'(traffic.malformed_atomic(pool[rng.range(0, pool.size() - 1)], who));
        end else if (choice < 90) begin
          void'(traffic.register_access(1'b0, count_address(requesters[rng.range(0, requesters.size() - 1)])));
        end else if (choice < 92) begin
          counted = requesters[rng.range(0, requesters.size() - 1)];
          value   = rng.next64();
          void'(traffic.register_access(1'b1, count_address(counted), value));
        end else if (choice < 94) begin
          void'(traffic.register_access(1'b1, REG_LOCK_LIMIT, 64'(rng.range(0, config_model.locks + 2))));
        end else if (choice < 96) begin
          window = rng.range(1, 3);
          value  = 64'(rng.range(0, 15));
          void'(traffic.register_access(1'b1, win_ctrl_address(window), value));
        end else begin
          // window 0 carries most of the traffic, so it is only read
          case (rng.range(0, 5))
            0: address = REG_ID;
            1: address = REG_LOCK_LIMIT;
            2: address = win_base_address(rng.range(4, 7));
            3: begin
              address = win_limit_address(rng.range(4, 7));
              if (rng.chance(30)) address = address + 16'h4;
            end
            4: address = 16'(rng.range(0, 65535));
            default: address = win_ctrl_address(rng.range(0, 7)) + 16'h8;
          endcase
          if (address >= win_base_address(0) && address < win_base_address(1)) begin
            void'(traffic.register_access(1'b0, address));
          end else begin
            write = rng.chance(30);
            value = rng.next64();
            void'(traffic.register_access(write, address, value));
          end
        end
      end

      if (chunk % 7 == 4) begin
        wait_cycles(700);
      end else begin
        wait_queue_below(24);
      end
    end

    set_host(1, 90, 1'b0, 100, 100);
    credit_mode           = CREDIT_FULL;
    traffic.error_percent = 0;
    wait_quiet();
    void'(traffic.register_access(1'b1, REG_LOCK_LIMIT, 64'(config_model.locks)));
    foreach (requesters[i]) begin
      void'(traffic.register_access(1'b0, count_address(requesters[i])));
    end
    wait_quiet();
  endtask

  // ---------------------------------------------------------------------------
  // config: windows, lock limit, registers, counters
  // ---------------------------------------------------------------------------

  task automatic test_config();
    bit [47:0]  base[WINDOWS];
    bit [47:0]  limit[WINDOWS];
    bit [3:0]   control[WINDOWS];
    bit [15:0]  undefined[$] = '{16'h0010, 16'h0018, 16'h00f8, 16'h0118, 16'h0138, 16'h01f8,
                                 16'h0200, 16'h0ff8, 16'h1800, 16'h2000, 16'hfff8};
    bit [15:0]  misaligned[$] = '{16'h0004, 16'h0009, 16'h0101, 16'h1003, 16'h17ff};
    int         kinds[$] = '{KIND_FETCH_ADD, KIND_SWAP, KIND_COMPARE_SWAP};
    int         size;
    bit [63:0]  address;
    amo_request marker;
    amo_request late[$];
    int         pool[4] = '{10, 11, 12, 13};
    longint     start;
    real        rate;

    preamble();
    set_host(20, 20, 1'b1, 100, 100);

    // registers read back
    for (int w = 0; w < WINDOWS; w++) begin
      base[w]    = 48'h0000_2000_0000 + 48'(w) * 48'h10_0000 + 48'h10;
      limit[w]   = base[w] + ((w % 2 == 0) ? 48'h0ff0 : 48'h0ff7);
      control[w] = 4'(rng.range(0, 15)) | 4'b0001;
    end
    control[1] = 4'b1111;
    control[5] = 4'b0011;
    control[6] = 4'b1100;
    control[7] = 4'b1110;
    base[6]    = base[5] + 48'h100;
    limit[6]   = base[5] + 48'h1ff;
    for (int w = 1; w < WINDOWS; w++) begin
      open_window(w, base[w], limit[w], control[w]);
    end
    for (int w = 0; w < WINDOWS; w++) begin
      void'(traffic.register_access(1'b0, win_base_address(w)));
      void'(traffic.register_access(1'b0, win_limit_address(w)));
      void'(traffic.register_access(1'b0, win_ctrl_address(w)));
    end
    wait_quiet();

    // window edges and permitted kinds
    for (int w = 1; w < WINDOWS; w++) begin
      foreach (kinds[k]) begin
        for (size = 2; size <= ((kinds[k] == KIND_COMPARE_SWAP) ? 4 : 3); size++) begin
          address = {16'd0, base[w]};
          void'(traffic.random_operand_atomic(kinds[k], size, address));
          void'(traffic.random_operand_atomic(kinds[k], size, address - 64'(1 << size)));
          address = {16'd0, limit[w] + 48'd1} & ~64'((1 << size) - 1);
          void'(traffic.random_operand_atomic(kinds[k], size, address - 64'(1 << size)));
          void'(traffic.random_operand_atomic(kinds[k], size, address));
          void'(traffic.random_operand_atomic(kinds[k], size, address + 64'(1 << size)));
        end
      end
    end
    wait_quiet();

    // a window change takes effect exactly at its arrival
    address = {16'd0, base[1]};
    for (int i = 0; i < 4; i++) void'(traffic.atomic(KIND_SWAP, 3, address + 64'(8 * i), rng.next128(), 0));
    void'(traffic.register_access(1'b1, win_ctrl_address(1), 64'h0));
    for (int i = 0; i < 4; i++) void'(traffic.atomic(KIND_SWAP, 3, address + 64'(8 * i), rng.next128(), 0));
    void'(traffic.register_access(1'b1, win_ctrl_address(1), 64'hf));
    for (int i = 0; i < 4; i++) void'(traffic.atomic(KIND_SWAP, 3, address + 64'(8 * i), rng.next128(), 0));
    void'(traffic.register_access(1'b1, win_base_address(1), {16'd0, base[1] + 48'h8}));
    for (int i = 0; i < 4; i++) void'(traffic.atomic(KIND_SWAP, 3, address + 64'(8 * i), rng.next128(), 0));
    void'(traffic.register_access(1'b1, win_base_address(1), {16'd0, base[1]}));
    wait_quiet();

    // unsupported atomics
    address = {16'd0, MAIN_BASE + 48'h1000};
    for (int kind = 0; kind < 16; kind++) begin
      if (kind < KIND_FETCH_ADD || kind > KIND_CONFIG_WRITE) begin
        void'(traffic.random_operand_atomic(kind, 3, address));
      end
    end
    for (int s = 0; s < 16; s++) begin
      void'(traffic.atomic(KIND_FETCH_ADD, s, address, rng.next128(), 0));
      void'(traffic.atomic(KIND_SWAP, s, address + 64'h40, rng.next128(), 0));
      void'(traffic.random_operand_atomic(KIND_COMPARE_SWAP, s, address + 64'h80));
    end
    for (int s = 2; s <= 4; s++) begin
      for (int misalign = 1; misalign < (1 << s); misalign = misalign * 2) begin
        void'(traffic.atomic(KIND_COMPARE_SWAP, s, address + 64'h100 + 64'(misalign), rng.next128(), 0));
      end
    end
    for (int bit_index = 48; bit_index < 64; bit_index++) begin
      void'(traffic.atomic(KIND_FETCH_ADD, 3, address | (64'd1 << bit_index), 64'd1, 0));
    end
    void'(traffic.atomic(KIND_FETCH_ADD, 3, {16'd0, MAIN_BASE - 48'd8}, 64'd1, 0));
    void'(traffic.atomic(KIND_FETCH_ADD, 3, {16'd0, MAIN_LIMIT + 48'd1}, 64'd1, 0));
    void'(traffic.atomic(KIND_FETCH_ADD, 2, {16'd0, MAIN_LIMIT - 48'd3}, 64'd1, 0));
    wait_quiet();

    // register access refused
    foreach (undefined[i]) begin
      void'(traffic.register_access(1'b0, undefined[i]));
      void'(traffic.register_access(1'b1, undefined[i], rng.next64()));
    end
    foreach (misaligned[i]) begin
      void'(traffic.register_access(1'b0, misaligned[i]));
      void'(traffic.register_access(1'b1, misaligned[i], 64'd4));
    end
    void'(traffic.register_access(1'b1, REG_ID, 64'd7));
    void'(traffic.register_access(1'b0, REG_ID));
    void'(traffic.register_access(1'b1, REG_LOCK_LIMIT, 64'd0));
    void'(traffic.register_access(1'b1, REG_LOCK_LIMIT, 64'(config_model.locks + 1)));
    void'(traffic.register_access(1'b1, REG_LOCK_LIMIT, 64'd63));
    void'(traffic.register_access(1'b0, REG_LOCK_LIMIT));
    void'(traffic.register_access(1'b1, REG_LOCK_LIMIT, 64'(config_model.locks)));
    void'(traffic.register_access(1'b0, REG_LOCK_LIMIT));
    for (int w = 0; w < WINDOWS; w++) begin
      void'(traffic.register_access(1'b0, win_base_address(w)));
      void'(traffic.register_access(1'b0, win_limit_address(w)));
      void'(traffic.register_access(1'b0, win_ctrl_address(w)));
    end
    wait_quiet();

    // lowered lock limit with every slot in use
    responses_held = 1'b1;
    for (int i = 0; i < config_model.locks; i++) begin
      void'(traffic.random_atomic(WORK_LINE + 42'h1000 + 42'(i)));
    end
    start = cycle;
    while (slots_busy < config_model.locks && cycle - start < 2000) @(posedge clk);
    if (slots_busy != config_model.locks) begin
      fail($sformatf("%0d of %0d slots in use with every read held", slots_busy, config_model.locks));
    end
    marker = traffic.register_access(1'b1, REG_LOCK_LIMIT, 64'd4);
    wait_complete(marker);
    limit_mark  = traffic.number;
    limit_value = 4;
    for (int i = 0; i < 12; i++) begin
      late.push_back(traffic.random_atomic(WORK_LINE + 42'h2000 + 42'(i)));
    end
    wait_cycles(200);
    foreach (late[i]) begin
      if (late[i].read_cycle != NEVER) begin
        fail($sformatf("%s read while every slot was held above the lowered LOCK_LIMIT", late[i].describe()));
      end
    end
    responses_held = 1'b0;
    wait_quiet();

    marker = traffic.register_access(1'b1, REG_LOCK_LIMIT, 64'd1);
    wait_complete(marker);
    limit_mark  = traffic.number;
    limit_value = 1;
    for (int i = 0; i < 10; i++) begin
      void'(traffic.random_atomic(WORK_LINE + 42'h3000 + 42'(i)));
    end
    wait_quiet();
    limit_mark = -1;
    marker = traffic.register_access(1'b1, REG_LOCK_LIMIT, 64'(config_model.locks));
    wait_quiet();

    // counters read and cleared at full rate
    set_host(56, 56, 1'b1, 100, 100);
    for (int i = 0; i < 640; i++) begin
      void'(traffic.random_atomic(WORK_LINE + 42'h10000 + 42'(i), pool[i % 4]));
      if (i % 8 == 7) begin
        void'(traffic.register_access(1'b0, count_address(pool[(i / 8) % 4])));
      end
      if (i % 32 == 31) begin
        void'(traffic.register_access(1'b1, count_address(pool[(i / 32) % 4])));
      end
    end
    wait_quiet();
    read_counts(pool[0], pool[3]);

    // the same traffic without clears, and exact counts at the end
    for (int r = 0; r < 4; r++) begin
      void'(traffic.register_access(1'b1, count_address(pool[r])));
    end
    wait_quiet();
    write_cycles.delete();
    for (int i = 0; i < 400; i++) begin
      void'(traffic.random_atomic(WORK_LINE + 42'h20000 + 42'(i), pool[i % 4]));
      if (i % 8 == 7) begin
        void'(traffic.register_access(1'b0, count_address(pool[(i / 8) % 4])));
      end
    end
    wait_quiet();
    // The link alone gives 2.25 cycles per atomic here. The interface sets
    // no rate for configuration packets, so only a stall of more than four
    // packet times per COUNT read fails.
    rate = write_rate(60, 340);
    note($sformatf("%0.2f cycles per atomic with a COUNT read after every eighth atomic", rate));
    if (rate > (8.0 * 2.0 + 8.0) / 8.0) begin
      fail($sformatf("COUNT reads slowed full-rate traffic to %0.2f cycles per atomic", rate));
    end
    check_exact_counts(pool[0], pool[3]);
  endtask

  // ---------------------------------------------------------------------------
  // errors: refused requests, read errors, releases in one cycle
  // ---------------------------------------------------------------------------

  task automatic test_errors();
    amo_request chain[$];
    amo_request failing;
    amo_request writing;
    bit [41:0]  line_a, line_b;
    int         pool[4] = '{20, 21, 22, 23};
    longint     start;

    preamble();
    set_host(30, 30, 1'b1, 100, 100);

    // a burst of unsupported requests
    for (int i = 0; i < 64; i++) begin
      void'(traffic.malformed_atomic(WORK_LINE + 42'(i)));
    end
    wait_quiet();

    // read errors on a line with waiters: first and third fail
    for (int i = 0; i < 5; i++) begin
      chain.push_back(traffic.random_atomic(HOT_LINE));
    end
    chain[0].inject_error = 1'b1;
    chain[2].inject_error = 1'b1;
    wait_quiet();
    if (chain[0].status != STATUS_CA || chain[2].status != STATUS_CA || chain[1].status != STATUS_SC) begin
      fail("read errors on a line with waiters did not end as completer aborts");
    end

    // An error response on one slot and a write acceptance on another in the
    // same cycle, with waiters behind both. In the later rounds new requests
    // to both lines arrive just after the releases.
    set_host(8, 8, 1'b1, 100, 100);
    for (int round = 0; round < 8; round++) begin
      line_a = RACE_LINE + 42'(16 * round);
      line_b = line_a + 1;
      wr_hold = 1'b1;
      failing = traffic.random_atomic(line_a);
      failing.inject_error = 1'b1;
      held_lines[line_a] = 1'b1;
      void'(traffic.random_atomic(line_a));
      writing = traffic.random_atomic(line_b);
      void'(traffic.random_atomic(line_b));
      if (round % 2 == 1) void'(traffic.random_atomic(line_b));
      while (writing.write_valid_cycle == NEVER || failing.read_cycle == NEVER ||
             cycle < failing.read_cycle + 8) begin
        @(posedge clk);
      end
      wait_cycles(round);
      held_lines.delete(line_a);
      wr_hold = 1'b0;
      if (round >= 4) begin
        void'(traffic.random_atomic(line_a));
        void'(traffic.random_atomic(line_b));
      end
      wait_quiet();
      if (failing.response_cycle != writing.write_cycle) begin
        fail($sformatf("round %0d: error response at %0d and write acceptance at %0d were meant to coincide",
                       round, failing.response_cycle, writing.write_cycle));
      end
    end

    // bursts of errors
    set_host(20, 40, 1'b0, 100, 100);
    traffic.error_percent = 100;
    for (int i = 0; i < 80; i++) begin
      void'(traffic.random_atomic(WORK_LINE + 42'h1000 + 42'(i % 60)));
    end
    wait_quiet();
    traffic.error_percent = 50;
    for (int i = 0; i < 120; i++) begin
      void'(traffic.random_atomic(WORK_LINE + 42'h2000 + 42'(i % 40)));
    end
    wait_quiet();
    traffic.error_percent = 0;

    // Counter-update overload: 32 atomics wait on held reads, a burst of
    // unsupported requests follows, then every response returns at once.
    set_host(4, 4, 1'b1, 100, 100);
    responses_held = 1'b1;
    for (int i = 0; i < 32; i++) begin
      void'(traffic.random_atomic(WORK_LINE + 42'h3000 + 42'(i), pool[i % 4]));
    end
    start = cycle;
    while (slots_busy < 32 && cycle - start < 2000) @(posedge clk);
    for (int i = 0; i < 96; i++) begin
      void'(traffic.malformed_atomic(WORK_LINE + 42'h4000 + 42'(i), pool[i % 4]));
      if (i % 16 == 15) void'(traffic.register_access(1'b0, count_address(pool[(i / 16) % 4])));
    end
    wait_cycles(40);
    responses_held = 1'b0;
    for (int i = 0; i < 64; i++) begin
      void'(traffic.random_atomic(WORK_LINE + 42'h5000 + 42'(i), pool[i % 4]));
      void'(traffic.malformed_atomic(WORK_LINE + 42'h6000 + 42'(i), pool[i % 4]));
    end
    wait_quiet();
    check_exact_counts(pool[0], pool[3]);

    case_error_waiter();
    case_release_pair();
  endtask

  // With the block quiet and no clear in flight, the bounds of a COUNT
  // read meet, so the count is checked exactly.
  task automatic check_exact_counts(int first, int last);
    amo_request request;
    int success_low, success_high, error_low, error_high;
    for (int r = first; r <= last; r++) begin
      request = traffic.register_access(1'b0, count_address(r));
      wait_complete(request);
      counter_model.bounds(request, success_low, success_high, error_low, error_high);
      if (success_low != success_high || error_low != error_high) begin
        fail($sformatf("COUNT(%0d) not exact when quiet: %0d to %0d, %0d to %0d",
                       r, success_low, success_high, error_low, error_high));
      end else begin
        note($sformatf("COUNT(%0d): %0d successes, %0d errors", r, success_low, error_low));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // counter_fill: counted completions faster than the counters
  // ---------------------------------------------------------------------------

  // Every slot owns a line with one waiter behind it, and all reads are held
  // until the waiters are in place. The host then answers in every second
  // cycle while refused atomics arrive at full rate, so a counted completion
  // is ready in nearly every cycle for about 150 cycles. The counts of the
  // requesters must still come out exact. In the second round the host
  // answers in every cycle once the counter queue has had 80 cycles to fill,
  // so that results arrive while the queue is full.
  task automatic counter_fill_round(bit catch_up);
    int         first_requester = 64;
    int         requesters      = 16;
    int         refused         = 64;
    int         catch_up_cycle  = 80;
    amo_request last;
    longint     start;

    set_host(2, 2, 1'b1, 100, 100);
    traffic.error_percent = 10;
    responses_held = 1'b1;
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < config_model.locks; s++) begin
        last = traffic.random_atomic(WORK_LINE + 42'h60000 + 42'(s),
                                     first_requester + rng.range(0, requesters - 1));
      end
    end
    wait_settled(last);

    for (int i = 0; i < refused; i++) begin
      void'(traffic.malformed_atomic(WORK_LINE + 42'h61000 + 42'(i),
                                     first_requester + rng.range(0, requesters - 1)));
    end
    start = cycle;
    while ((slots_busy > 0 || pending_reads.size() > 0) && cycle - start < 2000) begin
      responses_held = !responses_held && !(catch_up && cycle - start >= catch_up_cycle);
      @(posedge clk);
    end
    responses_held        = 1'b0;
    traffic.error_percent = 0;
    wait_quiet();
    check_exact_counts(first_requester, first_requester + requesters - 1);
  endtask

  task automatic test_counter_fill();
    preamble();
    counter_fill_round(1'b0);
    counter_fill_round(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Read responses by operand bank
  // ---------------------------------------------------------------------------

  // The fabric's credits are spent and the completion FIFO filled, and no
  // credit is returned until the caller sets another credit mode.
  task automatic spend_completion_credits(bit [41:0] first_line);
    longint start;
    credit_mode = CREDIT_HOLD;
    for (int i = 0; i < COMPLETION_GRANT + 140; i++) begin
      void'(traffic.random_atomic(first_line + 42'(i)));
    end
    start = cycle;
    while ((traffic.queue.size() > 0 || slots_busy > 0 || pending_reads.size() > 0 ||
            cpl_granted > cpl_received) && cycle - start < 5000) @(posedge clk);
  endtask

  // Tracker entries are handed out in turn over the four operand banks, so
  // every fourth atomic of a burst shares a bank. All slots are filled with
  // held reads, and the responses then come one per cycle, a bank at a time
  // and rotated within the bank. With completion credits withheld and the
  // completion FIFO full, every result is saved into the bank that the
  // response path reads in the same cycle, which holds the ALU. With credits
  // to spare, every write must still meet the uncontended limit.
  task automatic bank_burst(bit credits_withheld, int rotation);
    amo_request burst[$];
    longint     start;
    int         locks;

    set_host(2, 2, 1'b1, 100, 100);
    locks = config_model.locks;
    if (credits_withheld) begin
      spend_completion_credits(WORK_LINE + 42'h40000);
    end

    responses_held = 1'b1;
    for (int i = 0; i < locks; i++) begin
      burst.push_back(traffic.random_atomic(WORK_LINE + 42'h50000 + 42'(i)));
    end
    start = cycle;
    while (slots_busy < locks && cycle - start < 2000) @(posedge clk);
    for (int bank = 0; bank < 4; bank++) begin
      for (int i = 0; i < locks / 4; i++) begin
        response_script.push_back(burst[bank + 4 * ((i + rotation) % (locks / 4))]);
      end
    end
    responses_held = 1'b0;
    start = cycle;
    while ((response_script.size() > 0 || slots_busy > 0) && cycle - start < 5000) @(posedge clk);
    credit_mode = CREDIT_FULL;
    wait_quiet();
  endtask

  task automatic test_bank_burst();
    preamble();
    bank_burst(1'b0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Saved completion read while its operand entry is still buffered
  // ---------------------------------------------------------------------------

  // Completions that the block holds beyond a full completion FIFO, counted
  // when no response is in its pipeline
  function automatic int saved_completions();
    int finished;
    finished = 0;
    foreach (traffic.outstanding[key]) begin
      if (traffic.outstanding[key].status_cycle != NEVER) finished++;
    end
    return finished - COMPLETION_FIFO;
  endfunction

  // Exactly count completion credits are granted, and the fabric then holds
  // the rest back again.
  task automatic let_completions_out(int count);
    longint start;
    int     target;
    if (count <= 0) return;
    target        = cpl_received + count;
    credit_budget = count;
    credit_mode   = CREDIT_COUNTED;
    start = cycle;
    while (cpl_received < target && cycle - start < 2000) @(posedge clk);
    if (cpl_received < target) begin
      fail($sformatf("%0d of %0d completions let out", count - (target - cpl_received), count));
    end
  endtask

  // The completion FIFO is full and the saved completions are let out
  // first. Every slot then holds a read, and X is appended to one of the
  // lines in the cycle in which the result of owner 0 is saved, into the
  // operand bank that X takes. X later completes through the saved path,
  // and its completion is let out while the responses of owners 2, 6, 10
  // and so on, which share another bank, come one per cycle and are saved
  // too. Each call allocates 33 tracker entries, so four calls in a row
  // give X each of the four banks.
  task automatic case_saved_forward(ref amo_request appended[$]);
    string      name = "saved completion beside a full operand buffer";
    bit [41:0]  lines[$];
    amo_request owners[$];
    amo_request x;
    longint     release_label;
    longint     start;
    int         locks;

    locks = config_model.locks;
    set_host(2, 2, 1'b1, 100, 100);
    let_completions_out(saved_completions());
    for (int i = 0; i < locks; i++) begin
      lines.push_back(case_line());
      held_lines[lines[i]] = 1'b1;
      owners.push_back(add_one(lines[i]));
    end
    foreach (owners[i]) wait_read(owners[i]);
    wait_cycles(10);

    release_label = cycle + 20;
    schedule(release_label, EVENT_RELEASE, lines[0]);
    x = add_one(lines[1], release_label + SAVE_DELAY - CHECK_DELAY);
    wait_until(release_label + 30);
    expect_timing(name, "owner 0 response", owners[0].response_cycle, release_label);
    expect_timing(name, "arrival of X", x.arrive_cycle, x.send_cycle);

    held_lines.delete(lines[1]);
    wait_read(x);
    while (x.response_cycle == NEVER) @(posedge clk);
    wait_cycles(12);
    let_completions_out(saved_completions() - 1);

    release_label = cycle + 4;
    for (int k = 0; k < locks / 4; k++) begin
      schedule(release_label + k, EVENT_RELEASE, lines[2 + 4 * k]);
    end
    wait_until(release_label + 8);
    credit_budget = 1;
    wait_cycles(40);
    foreach (lines[i]) held_lines.delete(lines[i]);
    credit_mode = CREDIT_HOLD;
    start = cycle;
    while ((slots_busy > 0 || pending_reads.size() > 0) && cycle - start < 2000) @(posedge clk);
    expect_line(name, lines[1], 2);
    appended.push_back(x);
  endtask

  // ---------------------------------------------------------------------------
  // credit_trickle: completion credits slower than the atomics
  // ---------------------------------------------------------------------------

  // The fabric spends its completion credits and lets the completion FIFO
  // fill, and the directed case above is played on each operand bank. Then
  // credits come at random, below the rate of atomics to distinct lines
  // that arrive at full rate, and the host answers after a short latency,
  // in order or not. The block holds back far more completions than it
  // tracks requests, and every one must still carry its own requester, tag
  // and value.
  task automatic test_credit_trickle();
    int         credit_share[4] = '{46, 49, 46, 49};
    int         line_index;
    amo_request appended[$];

    preamble();
    set_host(2, 2, 1'b1, 100, 100);
    spend_completion_credits(WORK_LINE + 42'h40000);
    repeat (4) case_saved_forward(appended);

    line_index = 0;
    credit_mode = CREDIT_RANDOM;
    foreach (credit_share[phase]) begin
      set_host(2, 20, phase < 2, 100, 100);
      credit_percent = credit_share[phase];
      for (int i = 0; i < 600; i++) begin
        void'(traffic.random_atomic(WORK_LINE + 42'(line_index)));
        line_index++;
      end
      wait_queue_below(1);
    end
    credit_mode = CREDIT_FULL;
    wait_quiet();
    foreach (appended[i]) begin
      expect_result("saved completion beside a full operand buffer", appended[i], STATUS_SC, 1);
    end
  endtask

  // ---------------------------------------------------------------------------
  // backpressure: host writes and completion credits withheld
  // ---------------------------------------------------------------------------

  task automatic test_backpressure();
    int     writes_before;
    longint start;
    int     line_index;

    preamble();
    set_host(56, 56, 1'b1, 100, 100);
    line_index = 0;

    // long stretches of host_wr_ready low
    for (int stretch = 0; stretch < 4; stretch++) begin
      for (int i = 0; i < 150; i++) begin
        void'(traffic.random_atomic(WORK_LINE + 42'(line_index)));
        line_index++;
      end
      wait_cycles(60);
      wr_hold = 1'b1;
      wait_cycles(200 + 50 * stretch);
      wr_hold = 1'b0;
    end
    wait_quiet();

    // Completion credits withheld: the block spends what it holds, fills its
    // completion FIFO and must still write every line back.
    credit_mode = CREDIT_HOLD;
    for (int i = 0; i < 1400; i++) begin
      void'(traffic.random_atomic(WORK_LINE + 42'(line_index)));
      line_index++;
    end
    start = cycle;
    while (cpl_granted - cpl_received > 0 && cycle - start < 5000) @(posedge clk);
    writes_before = writes_total;
    wait_cycles(1500);
    note($sformatf("%0d host writes while the block held no completion credit",
                   writes_total - writes_before));
    if (writes_total - writes_before <= 128 + 32) begin
      fail($sformatf("only %0d host writes while completions were held back",
                     writes_total - writes_before));
    end
    if (slots_busy != 0 || pending_reads.size() != 0) begin
      fail($sformatf("%0d lock slots still busy while completions were held back", slots_busy));
    end

    // credits return one every two cycles while atomics keep arriving
    credit_mode = CREDIT_ALTERNATE;
    wait_quiet(20000);

    // both at once, at random
    set_host(40, 70, 1'b0, 90, 60);
    credit_mode    = CREDIT_RANDOM;
    credit_percent = 45;
    for (int i = 0; i < 400; i++) begin
      void'(traffic.random_atomic(WORK_LINE + 42'(line_index)));
      line_index++;
    end
    wait_quiet();
    credit_mode = CREDIT_FULL;

    // Held reads released together give one response per cycle, with
    // host_wr_ready high and credits to spare, so every write must still
    // leave within the limit. Out-of-order traffic before each burst
    // shuffles the free tracker entries over the operand banks.
    for (int round = 0; round < 32; round++) begin
      set_host(10, 60, 1'b0, 100, 100);
      for (int i = 0; i < 24; i++) begin
        void'(traffic.random_atomic(WORK_LINE + 42'(line_index)));
        line_index++;
      end
      wait_quiet();
      set_host(4, 4, 1'b1, 100, 100);
      responses_held = 1'b1;
      for (int i = 0; i < config_model.locks + 4; i++) begin
        void'(traffic.random_atomic(WORK_LINE + 42'(line_index)));
        line_index++;
      end
      while (slots_busy < config_model.locks) @(posedge clk);
      wait_cycles(round);
      responses_held = 1'b0;
      wait_quiet();
    end

    // The read channel is held while every slot allocates, so all slots
    // but the first wait for the port and are then served lowest first.
    set_host(4, 4, 1'b1, 0, 100);
    for (int i = 0; i < config_model.locks + 2; i++) begin
      void'(traffic.random_atomic(WORK_LINE + 42'(line_index)));
      line_index++;
    end
    wait_cycles(4 * config_model.locks);
    set_host(4, 4, 1'b1, 100, 100);
    wait_quiet();

    for (int rotation = 0; rotation < 8; rotation++) begin
      bank_burst(1'b1, rotation);
    end
  endtask

  // ---------------------------------------------------------------------------
  // reset: in mid-traffic, and again during the sweep
  // ---------------------------------------------------------------------------

  task automatic first_access_after_reset(bit [41:0] locked_line);
    amo_request early;
    amo_request access;

    // The windows are back at zero, so the first atomic is refused. Window
    // 0 keeps its zero base and is opened up to the main limit, and the
    // line, still locked when the reset came, must then execute.
    early = traffic.atomic(KIND_FETCH_ADD, 3, {16'd0, locked_line, 6'd0}, 64'd1, 0);
    void'(traffic.register_access(1'b1, win_limit_address(0), {16'd0, MAIN_LIMIT}));
    void'(traffic.register_access(1'b1, win_ctrl_address(0), 64'hf));
    access = traffic.random_atomic(locked_line);
    wait_credits();
    wait_quiet(3000);
    if (first_header_label != first_credit_label + 1) begin
      fail($sformatf("first header at %0d, first request credit at %0d", first_header_label, first_credit_label));
    end
    if (early.status != STATUS_UR || access.status != STATUS_SC) begin
      fail("first atomics after reset did not end as refused, then successful");
    end
  endtask

  function automatic bit [41:0] locked_line();
    foreach (tag_owner[t]) begin
      if (tag_owner[t] != null) begin
        note($sformatf("reset with %0d slots busy, line %h locked", slots_busy, tag_owner[t].line));
        return tag_owner[t].line;
      end
    end
    fail("no line locked when the reset came");
    return WORK_LINE;
  endfunction

  task automatic test_reset();
    bit [41:0] line;

    preamble();
    set_host(56, 56, 1'b1, 100, 100);
    for (int i = 0; i < 200; i++) begin
      void'(traffic.random_atomic(WORK_LINE + 42'(i % 150), i % 4));
    end
    for (int i = 0; i < 32; i++) begin
      void'(traffic.register_access(1'b0, count_address(i)));
    end
    wait_cycles(170);
    line = locked_line();

    // The completion credits of the first release are pulsed at the
    // earliest edge and in the sweep, then a second reset drops them.
    credit_mode   = CREDIT_EXACT;
    exact_offsets = '{2, 3, 60, 140};
    reset_block(5);
    wait_cycles(150);
    note("second reset, during the sweep");
    exact_offsets = '{2, 40, 100, 250};
    reset_block(3);
    first_access_after_reset(line);

    // counters cleared by the sweep, registers at their reset values
    credit_mode = CREDIT_FULL;
    read_counts(0, 3);
    void'(traffic.register_access(1'b0, REG_LOCK_LIMIT));
    void'(traffic.register_access(1'b0, win_base_address(1)));
    wait_quiet();

    // third reset, with reads outstanding
    for (int i = 0; i < 200; i++) begin
      void'(traffic.random_atomic(WORK_LINE + 42'(i % 150)));
    end
    wait_cycles(120);
    line          = locked_line();
    credit_mode   = CREDIT_EXACT;
    exact_offsets = '{2, 3, 200, 255};
    reset_block(2);
    first_access_after_reset(line);
    credit_mode = CREDIT_FULL;
    for (int i = 0; i < 100; i++) begin
      void'(traffic.random_atomic(WORK_LINE + 42'(i % 150)));
    end
    wait_quiet();

    case_sweep_credits();
    case_reset_locked_read();
  endtask

  // ---------------------------------------------------------------------------
  // latency_sweep: throughput at read latencies 50 to 60
  // ---------------------------------------------------------------------------

  task automatic test_latency_sweep();
    int  warm_up  = 100;
    int  measured = 240;
    real rate;
    int  line_index;
    int  mark;

    preamble();
    line_index = 0;
    write_cycles.delete();
    for (int latency = 50; latency <= 60; latency++) begin
      set_host(latency, latency, 1'b1, 100, 100);
      mark = write_cycles.size();
      for (int i = 0; i < warm_up + measured + 40; i++) begin
        void'(traffic.random_atomic(WORK_LINE + 42'(line_index)));
        line_index++;
      end
      while (write_cycles.size() < mark + warm_up + measured + 1) @(posedge clk);
      rate = write_rate(mark + warm_up, mark + warm_up + measured);
      note($sformatf("read latency %0d: %0.3f cycles per atomic", latency, rate));
      if (latency <= 56 && rate > 2.02) begin
        fail($sformatf("%0.3f cycles per atomic at a %0d-cycle read latency", rate, latency));
      end
      wait_queue_below(1);
    end
    wait_quiet();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    real period_value;
    if ($value$plusargs("period_ns=%f", period_value)) period_ns = period_value;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rng           = new(64'(seed) * 64'h2545_f491_4f6c_dd1d + 64'(test_name.len()));
    traffic       = new(rng, 64'(seed));
    config_model  = new(-1);
    counter_model = new();
    reset_models();
    note($sformatf("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns));

    wait_cycles(4);
    release_request = 1'b1;
    wait_cycles(2);

    case (test_name)
      "workload":       test_workload();
      "hotline":        test_hotline();
      "random":         test_random();
      "config":         test_config();
      "errors":         test_errors();
      "backpressure":   test_backpressure();
      "reset":          test_reset();
      "latency_sweep":  test_latency_sweep();
      "bank_burst":     test_bank_burst();
      "counter_fill":   test_counter_fill();
      "credit_trickle": test_credit_trickle();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet();
    set_host(20, 20, 1'b1, 100, 100);
    credit_mode           = CREDIT_FULL;
    header_gap_percent    = 0;
    payload_gap_percent   = 0;
    traffic.error_percent = 0;
    check_capacity();
    wait_cycles(20);
    if (fabric_credits != REQUEST_CREDITS) begin
      fail($sformatf("fabric holds %0d request credits when quiet", fabric_credits));
    end
    note($sformatf("%0d packets, %0d reads, %0d writes, %0d error responses, %0d completions",
                   arrivals_total, reads_total, writes_total, error_responses, completions_total));
    note($sformatf("worst uncontended response-to-write latency %0d cycles over %0d atomics",
                   latency_worst, latency_checked));
    errors += traffic.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
