// =============================================================================
// amo_conflict.sv: lock slot table, waiter chains and release
// =============================================================================

module amo_conflict
  import amo_pkg::*;
#(
  parameter int LOCKS = 32
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,

  // allocation from the decode stage
  input  logic                          alloc_request,
  input  logic [LINE_W-1:0]             alloc_line,
  input  logic [ID_W-1:0]               alloc_id,
  output logic                          alloc_fire,
  input  logic [5:0]                    lock_limit,

  // read requests
  output logic                          read_new_valid,
  output logic [SLOT_W-1:0]             read_new_slot,
  output logic                          wake_valid,
  output logic [SLOT_W-1:0]             wake_slot,
  output logic [LINE_W-1:0]             wake_line,

  // releases
  input  logic                          write_release_valid,
  input  logic [SLOT_W-1:0]             write_release_slot,
  input  logic                          error_release_valid,
  input  logic [SLOT_W-1:0]             error_release_slot,

  // slot tables
  output logic [LOCKS-1:0][LINE_W-1:0]  slot_line,
  output logic [LOCKS-1:0][ID_W-1:0]    slot_owner,

  // LNK macro
  output logic                          lnk_ce,
  output logic                          lnk_we,
  output logic [7:0]                    lnk_addr,
  output logic [31:0]                   lnk_wdata,
  input  logic [7:0]                    lnk_rdata,

  // free-list access to LNK
  input  logic                          free_valid,
  input  logic                          free_write,
  input  logic [ID_W-1:0]               free_addr,
  input  logic [ID_W-1:0]               free_wdata,
  output logic                          free_grant
);

  localparam int GROUPS = (LOCKS + 7) / 8;

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  logic [LOCKS-1:0]           held;
  logic [LOCKS-1:0]           pending;
  logic [LOCKS-1:0]           waiting;
  logic [LOCKS-1:0][ID_W-1:0] head;
  logic [LOCKS-1:0][ID_W-1:0] tail;
  logic [6:0]                 in_use;

  // ---------------------------------------------------------------------------
  // Same-line compare and free slot
  // ---------------------------------------------------------------------------

  logic [LOCKS-1:0] hit;
  logic             any_hit;
  logic [LOCKS-1:0] free_onehot;
  logic             free_available;
  logic [SLOT_W-1:0] free_index;
  logic             at_limit;

  always_comb begin
    for (int s = 0; s < LOCKS; s++) begin
      hit[s] = held[s] && slot_line[s] == alloc_line;
    end
  end

  assign any_hit = |hit;

  always_comb begin
    free_onehot = '0;
    free_index  = '0;
    for (int s = LOCKS - 1; s >= 0; s--) begin
      if (!held[s]) begin
        free_onehot    = '0;
        free_onehot[s] = 1'b1;
        free_index     = SLOT_W'(s);
      end
    end
  end

  assign free_available = !(&held);
  assign at_limit       = in_use >= {1'b0, lock_limit};

  // ---------------------------------------------------------------------------
  // Pending release, one a cycle
  // ---------------------------------------------------------------------------

  logic [LOCKS-1:0]  pick;
  logic [SLOT_W-1:0] pick_index;
  logic              pick_valid;
  logic [ID_W-1:0]   pick_head;
  logic [ID_W-1:0]   pick_tail;
  logic              pick_waiting;
  logic              one_waiter;
  logic              wake_now;
  logic              wake_read_now;

  always_comb begin
    pick       = '0;
    pick_index = '0;
    for (int s = LOCKS - 1; s >= 0; s--) begin
      if (pending[s]) begin
        pick       = '0;
        pick[s]    = 1'b1;
        pick_index = SLOT_W'(s);
      end
    end
  end

  always_comb begin
    pick_head    = '0;
    pick_tail    = '0;
    pick_waiting = 1'b0;
    wake_line    = '0;
    for (int s = 0; s < LOCKS; s++) begin
      pick_head    = pick_head | (head[s] & {ID_W{pick[s]}});
      pick_tail    = pick_tail | (tail[s] & {ID_W{pick[s]}});
      pick_waiting = pick_waiting | (waiting[s] && pick[s]);
      wake_line    = wake_line | (slot_line[s] & {LINE_W{pick[s]}});
    end
  end

  assign pick_valid    = |pending;
  assign one_waiter    = pick_head == pick_tail;
  assign wake_now      = pick_valid && pick_waiting;
  assign wake_read_now = wake_now && !one_waiter;

  // ---------------------------------------------------------------------------
  // Allocation decision
  // ---------------------------------------------------------------------------

  logic held_link_valid;
  logic append_ok;
  logic miss_ok;
  logic fire_miss;
  logic fire_hit;

  // An append that needs an LNK write goes through the held register, which
  // must be empty or draining this cycle.
  assign append_ok  = !held_link_valid || !wake_read_now;
  assign miss_ok    = free_available && !at_limit;
  assign alloc_fire = alloc_request && (any_hit ? append_ok : miss_ok);
  assign fire_miss  = alloc_fire && !any_hit;
  assign fire_hit   = alloc_fire && any_hit;

  assign read_new_valid = fire_miss;
  assign read_new_slot  = free_index;
  assign wake_valid     = wake_now;
  assign wake_slot      = pick_index;

  // ---------------------------------------------------------------------------
  // Per-slot events
  // ---------------------------------------------------------------------------

  logic [LOCKS-1:0] allocate;
  logic [LOCKS-1:0] append;
  logic [LOCKS-1:0] append_link;
  logic [LOCKS-1:0] append_first;
  logic [LOCKS-1:0] wake;
  logic [LOCKS-1:0] wake_last;
  logic [LOCKS-1:0] write_release;
  logic [LOCKS-1:0] write_free;
  logic [LOCKS-1:0] pending_free;
  logic [LOCKS-1:0] pending_keep;
  logic [LOCKS-1:0] error_release;

  // A release meets an allocation only if that allocation fires into the
  // slot's chain; the compare alone also matches a stale decode register.
  always_comb begin
    for (int s = 0; s < LOCKS; s++) begin
      allocate[s]      = fire_miss && free_onehot[s];
      append[s]        = fire_hit && hit[s];
      wake[s]          = wake_now && pick[s];
      wake_last[s]     = wake[s] && one_waiter;
      append_link[s]   = append[s] && waiting[s] && !wake_last[s];
      append_first[s]  = append[s] && !append_link[s];
      write_release[s] = write_release_valid && write_release_slot == SLOT_W'(s);
      write_free[s]    = write_release[s] && !waiting[s] && !append[s];
      pending_free[s]  = pick[s] && !waiting[s] && !append[s];
      pending_keep[s]  = pick[s] && !waiting[s] && append[s];
      error_release[s] = error_release_valid && error_release_slot == SLOT_W'(s);
    end
  end

  // ---------------------------------------------------------------------------
  // Held LNK write
  // ---------------------------------------------------------------------------

  logic [ID_W-1:0] held_link_addr;
  logic [ID_W-1:0] held_link_data;
  logic [ID_W-1:0] hit_tail;
  logic            link_now;

  always_comb begin
    hit_tail = '0;
    for (int s = 0; s < LOCKS; s++) begin
      hit_tail = hit_tail | (tail[s] & {ID_W{hit[s]}});
    end
  end

  assign link_now = |append_link;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_link_valid <= 1'b0;
    end else if (link_now) begin
      held_link_valid <= 1'b1;
    end else if (!wake_read_now) begin
      held_link_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (link_now) begin
      held_link_addr <= hit_tail;
      held_link_data <= alloc_id;
    end
  end

  // ---------------------------------------------------------------------------
  // LNK port: wake read, then the held write, then the free list
  // ---------------------------------------------------------------------------

  logic            wake_read;
  logic [LOCKS-1:0] wake_read_slot;
  logic            wake_forward;
  logic [ID_W-1:0] wake_forward_data;
  logic [ID_W-1:0] next_head;

  assign free_grant = !wake_read_now && !held_link_valid;

  assign lnk_ce    = wake_read_now || held_link_valid || free_valid;
  assign lnk_we    = !wake_read_now && (held_link_valid || free_write);
  assign lnk_addr  = wake_read_now ? pick_head : held_link_valid ? held_link_addr : free_addr;
  assign lnk_wdata = {24'd0, held_link_valid ? held_link_data : free_wdata};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wake_read <= 1'b0;
    end else begin
      wake_read <= wake_read_now;
    end
  end

  // The read of a chain's next pointer can meet the append that wrote it
  // still held, so that pointer is forwarded.
  always_ff @(posedge clk) begin
    if (wake_read_now) begin
      wake_read_slot    <= pick;
      wake_forward      <= held_link_valid && held_link_addr == pick_head;
      wake_forward_data <= held_link_data;
    end
  end

  assign next_head = wake_forward ? wake_forward_data : lnk_rdata;

  // ---------------------------------------------------------------------------
  // Slot registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held    <= '0;
      pending <= '0;
      waiting <= '0;
    end else begin
      for (int s = 0; s < LOCKS; s++) begin
        held[s]    <= (held[s] && !write_free[s] && !pending_free[s]) || allocate[s];
        pending[s] <= (pending[s] && !(pick[s] && !pending_keep[s]))
                   || (write_release[s] && !write_free[s])
                   || error_release[s];
        if (allocate[s] || (wake_last[s] && !append[s])) begin
          waiting[s] <= 1'b0;
        end else if (append[s]) begin
          waiting[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < LOCKS; s++) begin
      if (append_first[s]) begin
        head[s] <= alloc_id;
      end else if (wake_read && wake_read_slot[s]) begin
        head[s] <= next_head;
      end
      if (append[s]) begin
        tail[s] <= alloc_id;
      end
      if (allocate[s]) begin
        slot_owner[s] <= alloc_id;
      end else if (wake[s]) begin
        slot_owner[s] <= head[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_use <= '0;
    end else begin
      in_use <= in_use + 7'(fire_miss) - 7'(|write_free) - 7'(|pending_free);
    end
  end

  // ---------------------------------------------------------------------------
  // Line addresses, gated in groups of eight
  // ---------------------------------------------------------------------------

  for (genvar g = 0; g < GROUPS; g++) begin : g_line_group
    localparam int FIRST = 8 * g;
    localparam int LAST  = (8 * g + 7 < LOCKS) ? 8 * g + 7 : LOCKS - 1;

    logic                             group_clock;
    logic [LAST-FIRST:0][LINE_W-1:0] group_line;

    clock_gate u_cg_slot_line (
      .clk        (clk),
      .enable     (|allocate[LAST:FIRST]),
      .test_enable(scan_en),
      .gated_clk  (group_clock)
    );

    always_ff @(posedge group_clock) begin
      for (int s = FIRST; s <= LAST; s++) begin
        if (allocate[s]) begin
          group_line[s - FIRST] <= alloc_line;
        end
      end
    end

    assign slot_line[LAST:FIRST] = group_line;
  end

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  // a line is held by one slot at most
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) $onehot0(hit));

  // the held LNK write is never overwritten
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                   link_now |-> !(held_link_valid && wake_read_now));

  // a slot with a release pending has no access outstanding
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                   (write_release & pending) == '0 && (error_release & pending) == '0);

  // a chain head is loaded by one source at a time
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                   (append_first & wake_read_slot & {LOCKS{wake_read}}) == '0);

  // a wake read never meets another wake of its slot in the next cycle
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                   wake_read |-> (wake_read_slot & pick & {LOCKS{wake_now}}) == '0);

endmodule
