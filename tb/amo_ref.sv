// =============================================================================
// amo_ref.sv: reference model of the atomics proxy
// =============================================================================

`timescale 1ns / 1ps

package amo_ref_pkg;

  // ---------------------------------------------------------------------------
  // Codes
  // ---------------------------------------------------------------------------

  localparam int KIND_FETCH_ADD    = 1;
  localparam int KIND_SWAP         = 2;
  localparam int KIND_COMPARE_SWAP = 3;
  localparam int KIND_CONFIG_READ  = 4;
  localparam int KIND_CONFIG_WRITE = 5;

  localparam int STATUS_SC = 0;
  localparam int STATUS_UR = 1;
  localparam int STATUS_CA = 2;

  localparam int WINDOWS    = 8;
  localparam int REQUESTERS = 256;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam bit [15:0] REG_ID         = 16'h0000;
  localparam bit [15:0] REG_LOCK_LIMIT = 16'h0008;
  localparam bit [15:0] REG_WIN_FIRST  = 16'h0100;
  localparam bit [15:0] REG_COUNT_BASE = 16'h1000;

  function automatic bit [15:0] win_base_address(int w);
    return REG_WIN_FIRST + 16'(32 * w);
  endfunction

  function automatic bit [15:0] win_limit_address(int w);
    return REG_WIN_FIRST + 16'(32 * w) + 16'h8;
  endfunction

  function automatic bit [15:0] win_ctrl_address(int w);
    return REG_WIN_FIRST + 16'(32 * w) + 16'h10;
  endfunction

  function automatic bit [15:0] count_address(int r);
    return REG_COUNT_BASE + 16'(8 * r);
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  // The bench keeps its own generator so that a seed gives the same
  // stimulus in every simulator, whatever state $urandom starts from.
  class amo_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h6a09_e667_f3bc_c908;
    endfunction

    function bit [63:0] next64();
      bit [63:0] z;
      state = state + 64'h9e37_79b9_7f4a_7c15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
      return z ^ (z >> 31);
    endfunction

    // Wide values are filled from the top word down, one draw per
    // statement, because the order of the operands of a concatenation is
    // left open by the language.
    function bit [127:0] next128();
      bit [127:0] value;
      value[127:64] = next64();
      value[63:0]   = next64();
      return value;
    endfunction

    function bit [255:0] next256();
      bit [255:0] value;
      for (int word = 3; word >= 0; word--) begin
        value[64 * word +: 64] = next64();
      end
      return value;
    endfunction

    // uniform in low to high, both included
    function int range(int low, int high);
      bit [63:0] span;
      span = 64'(high - low + 1);
      return low + int'(next64() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // initial content of a host line, a fixed function of its address
  function automatic bit [511:0] initial_line(bit [41:0] line, bit [63:0] salt);
    bit [511:0] value;
    bit [63:0]  z;
    for (int word = 0; word < 8; word++) begin
      z = {22'd0, line} * 64'h9e37_79b9_7f4a_7c15 + 64'(word) * 64'hd1b5_4a32_d192_ed03 + salt;
      z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
      value[64 * word +: 64] = z ^ (z >> 31);
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Atomic execution on one line
  // ---------------------------------------------------------------------------

  function automatic bit [127:0] size_mask(int bytes);
    bit [127:0] mask;
    mask = '0;
    for (int i = 0; i < bytes; i++) begin
      mask[8 * i +: 8] = 8'hff;
    end
    return mask;
  endfunction

  function automatic void execute(
    input  bit [511:0] line,
    input  int         kind,
    input  int         bytes,
    input  int         offset,
    input  bit [127:0] operand0,
    input  bit [127:0] operand1,
    output bit [511:0] new_line,
    output bit [63:0]  byte_enables,
    output bit [127:0] original
  );
    bit [127:0] mask;
    bit [127:0] result;
    bit         store;

    mask     = size_mask(bytes);
    original = '0;
    for (int i = 0; i < bytes; i++) begin
      original[8 * i +: 8] = line[8 * (offset + i) +: 8];
    end

    store = 1'b1;
    case (kind)
      KIND_FETCH_ADD: result = (original + operand0) & mask;
      KIND_SWAP:      result = operand0 & mask;
      default: begin
        if (original == (operand0 & mask)) begin
          result = operand1 & mask;
        end else begin
          result = original;
          store  = 1'b0;
        end
      end
    endcase

    new_line     = line;
    byte_enables = '0;
    for (int i = 0; i < bytes; i++) begin
      new_line[8 * (offset + i) +: 8] = result[8 * i +: 8];
      byte_enables[offset + i]        = store;
    end
  endfunction

  // line written back by the host: enabled bytes replaced
  function automatic bit [511:0] merge_line(bit [511:0] line, bit [511:0] data, bit [63:0] byte_enables);
    bit [511:0] merged;
    merged = line;
    for (int i = 0; i < 64; i++) begin
      if (byte_enables[i]) begin
        merged[8 * i +: 8] = data[8 * i +: 8];
      end
    end
    return merged;
  endfunction

  // ---------------------------------------------------------------------------
  // Flits
  // ---------------------------------------------------------------------------

  function automatic bit [255:0] header_flit(
    bit [3:0] kind, bit [3:0] size, bit [7:0] requester, bit [9:0] tag, bit [63:0] address
  );
    bit [255:0] flit;
    flit          = '0;
    flit[3:0]     = kind;
    flit[7:4]     = size;
    flit[15:8]    = requester;
    flit[25:16]   = tag;
    flit[127:64]  = address;
    return flit;
  endfunction

  function automatic bit [255:0] completion_flit(
    bit [7:0] requester, bit [9:0] tag, int status, bit [127:0] data
  );
    bit [255:0] flit;
    flit           = '0;
    flit[7:0]      = requester;
    flit[17:8]     = tag;
    flit[19:18]    = 2'(status);
    flit[255:128]  = data;
    return flit;
  endfunction

  // ---------------------------------------------------------------------------
  // Request record
  // ---------------------------------------------------------------------------

  class amo_request;
    int unsigned number;
    bit [3:0]    kind;
    bit [3:0]    size;
    bit [7:0]    requester;
    bit [9:0]    tag;
    bit [63:0]   address;
    bit [255:0]  header;
    bit [255:0]  payload;

    // decode
    bit          configuration;
    bit          unsupported;
    int          bytes;
    bit [41:0]   line;
    int          offset;
    bit [127:0]  operand0;
    bit [127:0]  operand1;

    // configuration access
    bit          count_read;
    int          count_index;

    // expected completion
    int          status;
    bit [127:0]  data;

    // events, in cycles; NEVER until they happen
    longint      send_cycle;
    longint      arrive_cycle;
    longint      status_cycle;
    longint      read_cycle;
    longint      response_cycle;
    longint      write_valid_cycle;
    longint      completion_cycle;
    int          completions_before;

    // host execution
    int          slot;
    bit          inject_error;
    bit          read_error;
    longint      write_cycle;
    bit [511:0]  expected_line;
    bit [63:0]   expected_enables;
    bit          write_done;

    function new();
      send_cycle        = 0;
      arrive_cycle      = NEVER;
      status_cycle      = NEVER;
      read_cycle        = NEVER;
      response_cycle    = NEVER;
      write_valid_cycle = NEVER;
      write_cycle       = NEVER;
      completion_cycle  = NEVER;
      inject_error      = 1'b0;
      read_error        = 1'b0;
      write_done        = 1'b0;
      count_read        = 1'b0;
      count_index       = -1;
      slot              = -1;
    endfunction

    function string describe();
      if (kind == KIND_CONFIG_READ || kind == KIND_CONFIG_WRITE) begin
        if (kind == KIND_CONFIG_READ) begin
          return $sformatf("#%0d ConfigRead requester %0d tag %0d register %h",
                           number, requester, tag, payload[15:0]);
        end
        return $sformatf("#%0d ConfigWrite requester %0d tag %0d register %h data %h",
                         number, requester, tag, payload[15:0], payload[127:64]);
      end
      return $sformatf("#%0d kind %0d size %0d requester %0d tag %0d address %h",
                       number, kind, size, requester, tag, address);
    endfunction

    function string events();
      return $sformatf("arrived %0d, status %0d known %0d, read %0d, response %0d, write %0d, completion %0d",
                       arrive_cycle, status, (status_cycle == NEVER) ? -1 : status_cycle,
                       (read_cycle == NEVER) ? -1 : read_cycle,
                       (response_cycle == NEVER) ? -1 : response_cycle,
                       (write_cycle == NEVER) ? -1 : write_cycle,
                       (completion_cycle == NEVER) ? -1 : completion_cycle);
    endfunction

    function bit [255:0] expected_completion();
      return completion_flit(requester, tag, status, data);
    endfunction
  endclass

  function automatic amo_request make_atomic(
    int kind, int size, bit [7:0] requester, bit [9:0] tag, bit [63:0] address,
    bit [127:0] operand0, bit [127:0] operand1
  );
    amo_request request;
    request           = new();
    request.kind      = 4'(kind);
    request.size      = 4'(size);
    request.requester = requester;
    request.tag       = tag;
    request.address   = address;
    request.header    = header_flit(4'(kind), 4'(size), requester, tag, address);
    request.payload   = {operand1, operand0};
    return request;
  endfunction

  // size field and payload bits above the register fields are ignored, so
  // the caller may fill them with noise
  function automatic amo_request make_config(
    bit write, bit [7:0] requester, bit [9:0] tag, bit [15:0] register_address,
    bit [63:0] value, bit [255:0] noise
  );
    amo_request request;
    request           = new();
    request.kind      = write ? 4'(KIND_CONFIG_WRITE) : 4'(KIND_CONFIG_READ);
    request.size      = noise[7:4];
    request.requester = requester;
    request.tag       = tag;
    request.address   = '0;
    request.header    = header_flit(request.kind, request.size, requester, tag, 64'd0);
    request.payload   = noise;
    request.payload[15:0] = register_address;
    if (write) begin
      request.payload[127:64] = value;
    end
    return request;
  endfunction

  // ---------------------------------------------------------------------------
  // Registers and decode
  // ---------------------------------------------------------------------------

  class amo_config_model;
    int        locks;
    int        lock_limit;
    bit [47:0] win_base  [WINDOWS];
    bit [47:0] win_limit [WINDOWS];
    bit [3:0]  win_ctrl  [WINDOWS];

    function new(int locks_value);
      locks = locks_value;
      reset();
    endfunction

    function void reset();
      lock_limit = locks;
      for (int w = 0; w < WINDOWS; w++) begin
        win_base[w]  = '0;
        win_limit[w] = '0;
        win_ctrl[w]  = '0;
      end
    endfunction

    function bit window_permits(bit [63:0] address, int kind);
      for (int w = 0; w < WINDOWS; w++) begin
        if (win_ctrl[w][0] && win_ctrl[w][kind] &&
            win_base[w] <= address[47:0] && address[47:0] <= win_limit[w]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit atomic_unsupported(int kind, int size, bit [63:0] address);
      int bytes;
      case (kind)
        KIND_FETCH_ADD, KIND_SWAP: begin
          if (size != 2 && size != 3) return 1'b1;
        end
        KIND_COMPARE_SWAP: begin
          if (size < 2 || size > 4) return 1'b1;
        end
        default: return 1'b1;
      endcase
      bytes = 1 << size;
      if ((address & 64'(bytes - 1)) != 0) return 1'b1;
      if (address[63:48] != 0) return 1'b1;
      return !window_permits(address, kind);
    endfunction

    // Register access at arrival. A COUNT read returns only its index here,
    // because its value is bounded by the traffic around it.
    function void access(amo_request request);
      bit        write;
      bit [15:0] address;
      bit [63:0] value;
      int        w;
      int        field;

      write   = request.kind == KIND_CONFIG_WRITE;
      address = request.payload[15:0];
      value   = request.payload[127:64];
      request.status      = STATUS_SC;
      request.data        = '0;
      request.count_read  = 1'b0;
      request.count_index = -1;

      if (address[2:0] != 0) begin
        request.status = STATUS_UR;
      end else if (address == REG_ID) begin
        if (write) request.status = STATUS_UR;
        else       request.data   = 128'(locks[7:0]);
      end else if (address == REG_LOCK_LIMIT) begin
        if (write) begin
          if (value[5:0] < 1 || int'(value[5:0]) > locks) request.status = STATUS_UR;
          else                                            lock_limit     = int'(value[5:0]);
        end else begin
          request.data = 128'(lock_limit[5:0]);
        end
      end else if (address >= REG_WIN_FIRST && address < REG_WIN_FIRST + 16'(32 * WINDOWS)) begin
        w     = int'(address - REG_WIN_FIRST) / 32;
        field = (int'(address - REG_WIN_FIRST) % 32) / 8;
        case (field)
          0: if (write) win_base[w]  = value[47:0]; else request.data = 128'(win_base[w]);
          1: if (write) win_limit[w] = value[47:0]; else request.data = 128'(win_limit[w]);
          2: if (write) win_ctrl[w]  = value[3:0];  else request.data = 128'(win_ctrl[w]);
          default: request.status = STATUS_UR;
        endcase
      end else if (address >= REG_COUNT_BASE && address < REG_COUNT_BASE + 16'(8 * REQUESTERS)) begin
        request.count_index = int'(address - REG_COUNT_BASE) / 8;
        request.count_read  = !write;
      end else begin
        request.status = STATUS_UR;
      end
    endfunction

    // Decode of a whole packet in arrival order. Atomics that pass get their
    // line and operands, and their completion is filled in by the host.
    function void arrive(amo_request request);
      request.configuration = request.kind == KIND_CONFIG_READ || request.kind == KIND_CONFIG_WRITE;
      request.bytes         = 1 << ((request.size > 4) ? 0 : request.size);
      request.line          = request.address[47:6];
      request.offset        = int'(request.address[5:0]);
      request.operand0      = request.payload[127:0]   & size_mask(request.bytes);
      request.operand1      = request.payload[255:128] & size_mask(request.bytes);
      if (request.configuration) begin
        request.unsupported = 1'b0;
        access(request);
      end else begin
        request.unsupported = atomic_unsupported(request.kind, request.size, request.address);
        request.status      = request.unsupported ? STATUS_UR : STATUS_SC;
        request.data        = '0;
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Per-requester counters
  // ---------------------------------------------------------------------------

  // Every non-configuration request is kept with its events. A COUNT read is
  // checked against the lowest and highest value that the completions around
  // it and the last clear before it allow.
  class amo_counter_model;
    amo_request history [REQUESTERS][$];
    amo_request clears  [REQUESTERS][$];

    function void reset();
      for (int r = 0; r < REQUESTERS; r++) begin
        history[r].delete();
        clears[r].delete();
      end
    endfunction

    function void record(amo_request request);
      history[request.requester].push_back(request);
    endfunction

    function void clear(amo_request request);
      clears[request.count_index].push_back(request);
    endfunction

    function void bounds(
      amo_request read,
      output int success_low, output int success_high,
      output int error_low,   output int error_high
    );
      int         r;
      amo_request entry;
      amo_request cleared;
      bit         certain_after_clear;
      bit         maybe_after_clear;
      bit         certain_in_read;
      bit         maybe_in_read;

      r       = read.count_index;
      cleared = null;
      foreach (clears[r][i]) begin
        if (clears[r][i].arrive_cycle < read.arrive_cycle) begin
          cleared = clears[r][i];
        end
      end

      success_low  = 0;
      success_high = 0;
      error_low    = 0;
      error_high   = 0;
      foreach (history[r][i]) begin
        entry = history[r][i];
        if (cleared != null) begin
          certain_after_clear = entry.arrive_cycle > cleared.completion_cycle;
          maybe_after_clear   = !(entry.completion_cycle < cleared.arrive_cycle);
        end else begin
          certain_after_clear = 1'b1;
          maybe_after_clear   = 1'b1;
        end
        certain_in_read = entry.completion_cycle < read.arrive_cycle;
        maybe_in_read   = entry.arrive_cycle < read.completion_cycle &&
                          entry.status_cycle < read.completion_cycle;
        if (entry.status == STATUS_SC) begin
          if (certain_after_clear && certain_in_read) success_low++;
          if (maybe_after_clear && maybe_in_read)     success_high++;
        end else begin
          if (certain_after_clear && certain_in_read) error_low++;
          if (maybe_after_clear && maybe_in_read)     error_high++;
        end
      end
    endfunction
  endclass

endpackage
