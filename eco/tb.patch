diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-22 03:08:34.996580905 +0000
+++ b/tb/README.rst	2026-12-22 03:38:47.189838375 +0000
@@ -11,6 +11,11 @@
 reference model: decode and window rules, the registers, atomic execution on
 a line and the bounds of a ``COUNT`` read.
 
+This is the bench of release 1.1, applied to the 1.0 bench as
+``eco/tb.patch``. Its model gives an atomic the status order of release 1.1
+(section 8), so on the 1.0 RTL it fails where 1.0 refuses with UR what 1.1
+refuses with CA.
+
 The fabric model sends two-flit packets against the request credits that it
 holds, counts completion credits and checks every completion flit. The host
 model answers locked reads after a set latency, in or out of order, with or
@@ -33,9 +38,13 @@
 =======
 
 The runs below are listed one per line in ``runs.txt``, and each is started
-with ``+period_ns=1`` added. ``make sim`` builds the bench and runs them all.
-Together they take about 3 s in the simulator. Sign-off accepts at most
-twelve runs, and the list now has twelve.
+with ``+period_ns=1`` added. ``make sim`` builds the bench and runs them all,
+and ``make eco-sim`` does the same in the patched copy of the sources.
+Together they take about 3.5 s in the simulator and 1.6 s in sign-off's
+Verilator build. Sign-off accepts at most twelve runs, and the list now has
+twelve. The permission cases of section 8 are therefore played at the end of
+the config run. ``+test=permission`` plays them alone after the preamble, and
+is not a line of ``runs.txt``.
 
 .. list-table::
    :header-rows: 1
@@ -60,13 +69,15 @@
      - ``+test=random +seed=1`` and ``+test=random +seed=2``
      - 3000 mixed packets on colliding lines: every kind and size, refused
        atomics, window and ``LOCK_LIMIT`` changes, ``COUNT`` reads and
-       clears, random latency, errors, back-pressure and payload gaps.
+       clears, random latency, errors, back-pressure and payload gaps. The
+       run fails unless atomics were refused both with UR and with CA.
    * - config
      - ``+test=config``
      - Window edges, overlaps and permitted kinds, a window change in
        mid-stream, every refused atomic and register access, ``ID``,
        ``LOCK_LIMIT`` lowered to 4 and 1 with slots in use, and ``COUNT``
-       read and cleared in full-rate traffic.
+       read and cleared in full-rate traffic. Then the permission cases of
+       section 8.
    * - errors
      - ``+test=errors``
      - Refused requests, read errors on a line with waiters, an error
@@ -136,7 +147,8 @@
 A ``COUNT`` read must lie between the completions sent before its header
 arrived and the atomics of the requester that arrived before its completion
 was sent, counted from the last clear. Reserved kinds are counted as
-atomics, and configuration packets are not.
+atomics, and configuration packets are not. Bits 31:16 count every status
+other than SC: refusals at decode, with UR or CA, and read errors.
 
 ``+trace`` prints every arrival, read, response, write and completion, and
 names each variant of the directed cases 4 to 9 as it starts. ``+seed=N``
@@ -384,3 +396,126 @@
 credit_trickle runs is identical. Design, bench, coverage and mutants of
 sign-off passed, and every bench fault was caught. The netlist runs were not
 repeated after this change.
+
+8. Status order of decoding
+===========================
+
+Release 1.1 changed one outcome of decoding: an atomic whose address enabled
+windows hold, but none of them with its kind permitted, completes with CA,
+where 1.0 gave UR. The reference model gives each atomic its status in the
+order of the Interface and Register Specification, section 4.1: row 1 UR
+(kind, size, alignment, address bits 63:48), row 2 executed (a window that
+holds the address permits the kind), row 3 CA (windows hold the address and
+none permits the kind), row 4 UR (no window holds it). A window holds an
+address when it is enabled and ``WIN_BASE`` <= address bits 47:0 <=
+``WIN_LIMIT``, so a window with ``WIN_LIMIT`` below ``WIN_BASE`` holds none.
+
+The permission cases at the end of the config run set the windows below.
+Window 0 keeps the main region of the preamble, far above them.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Window
+     - ``WIN_BASE``, ``WIN_LIMIT``
+     - ``WIN_CTRL``
+   * - 1
+     - 0x1000, 0x1FFF
+     - enabled, FetchAdd
+   * - 2
+     - 0x1800, 0x27FF (overlaps window 1 from 0x1800 to 0x1FFF)
+     - enabled, Swap
+   * - 3
+     - 0x1000, 0x1FFF (over window 1)
+     - disabled, every kind
+   * - 4
+     - 0x4000, 0x4FFF (over no window)
+     - disabled, every kind
+   * - 5
+     - 0x6000, 0x5000 (over no window)
+     - enabled, every kind
+   * - 6
+     - 0x2100, 0x1F00 (within windows 1 and 2)
+     - enabled, every kind
+   * - 7
+     - 0x7000, 0x7FFF
+     - enabled, no kind
+
+Every atomic of the cases is planned with the status that the order gives
+it. Its completion is checked against the model as in every run, and the
+model's status against the planned one. The atomics are 8-byte where no
+size is given.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Cases
+     - Atomics
+     - Expected
+   * - Row 2
+     - FetchAdd and Swap at 0x1800, 4-byte FetchAdd and Swap at 0x1FFC,
+       where windows 1 and 2 overlap and each permits one of them; FetchAdd
+       at 0x1000 and 0x1F00, Swap at 0x27F8
+     - executed
+   * - Row 3
+     - CompareSwap at 0x1800 and 16-byte at 0x1FF0, which both overlapping
+       windows deny; FetchAdd at 0x2000, 0x2100 and 4-byte at 0x27FC, in
+       window 2 alone and around window 6; Swap at 0x1000 and 4-byte
+       CompareSwap at 0x17FC, which window 1 denies and the disabled window 3
+       would permit; every kind at 0x7000 and 0x7FF8
+     - CA
+   * - Row 4
+     - every kind at 0x3000 and at 0x4000 (the disabled window 4 alone);
+       FetchAdd at 0x0FF8, Swap at 0x2800, CompareSwap at 0x4FF8; FetchAdd
+       at 0x5000 and 0x5800 and Swap at 0x6000 (window 5)
+     - UR
+   * - Row 1
+     - reserved kinds 0, 6, 7, 9 and 15 at 0x1800; sizes that the kind does
+       not allow in windows that permit and that deny it; misaligned atomics
+       in denying windows (CompareSwap at 0x1804 and 16-byte at 0x1808,
+       FetchAdd at 0x2004, 4-byte Swap at 0x1002, CompareSwap at 0x7004) and
+       a permitting one (FetchAdd at 0x1004); address bits 63:48 nonzero over
+       windows 1, 2 and 7
+     - UR
+   * - Window change
+     - ``WIN_CTRL`` of window 1, 2 or 4 written right before an atomic that
+       the new value moves between rows 2, 3 and 4, in each of the six
+       directions
+     - as planned
+   * - Back to back
+     - two streams of 18 atomics, each header two cycles after the one before
+       (checked), in the order S S C C U U S U C S C M C U M S M U, where S is
+       executed, C refused with CA, U with UR under row 4 and M with UR under
+       row 1 (misaligned in a denying window). The first stream is FetchAdd in
+       window 1, in window 2, at 0x3040 and misaligned in window 2. The second
+       is Swap where the windows overlap, CompareSwap there and above window
+       2, and CompareSwap misaligned where they overlap.
+     - as planned
+   * - ``COUNT``
+     - requesters 48 to 51 cleared before the cases and read after them
+     - exactly 5 and 34, 12 and 13, 2 and 18, 1 and 15 (SC in bits 15:0, UR
+       and CA in bits 31:16)
+
+Every ordered pair of S, C and U occurs in each stream, and M stands right
+after and right before each of C, U and S. The executed FetchAdd followed at
+once by one outside every window (S U) is the case of the design review of the
+1.1 ECO, finding 15: a cover bit on the decode stage's gated clock keeps the
+value of the packet before, and the second FetchAdd would complete with CA. A
+copy of the 1.1 RTL with that register on the decode stage's clock fails 14
+atomics of the permission cases: the S U, C U, U C and M U pairs of both
+streams, three atomics right behind a window write, and the first row-4 atomic
+after the row-3 cases.
+
+The random runs refuse atomics with CA as well, since windows 1 and 2 of the
+random run each deny some kinds: seed 1 refuses 690 atomics with UR and 142
+with CA, seed 2 574 and 139. Their ``COUNT`` reads hold with CA counted as an
+error. The random stimulus is that of 1.0, so the end cycles of section 7
+stand (12,514 and 20,444). The random windows never overlap, so only the
+permission cases show which of two overlapping windows decides.
+
+The twelve runs print the same lines in the simulator and in sign-off's
+Verilator build. On the 1.0 RTL the random runs and the config run fail, since
+1.0 completes every row-3 refusal with UR, and the other nine runs pass.
+``+test=permission`` alone stops there at the bench's limit of 20 errors. The
+planted faults of the 1.1 sign-off and the runs that catch them are listed in
+``eco/README.rst``.
diff -ru a/tb/amo_proxy_tb.sv b/tb/amo_proxy_tb.sv
--- a/tb/amo_proxy_tb.sv	2026-12-22 03:08:34.996653241 +0000
+++ b/tb/amo_proxy_tb.sv	2026-12-22 03:31:54.467841897 +0000
@@ -390,6 +390,8 @@
   int     writes_total    = 0;
   int     error_responses = 0;
   int     arrivals_total  = 0;
+  int     refused_ur      = 0;
+  int     refused_ca      = 0;
 
   // ===========================================================================
   // Reporting
@@ -707,8 +709,10 @@
       end
     end else begin
       counter_model.record(request);
-      if (request.unsupported) begin
+      if (request.refused) begin
         request.status_cycle = cycle;
+        if (request.status == STATUS_CA) refused_ca++;
+        else                             refused_ur++;
       end else begin
         if (!lines.exists(request.line)) begin
           lines[request.line] = new();
@@ -1027,6 +1031,8 @@
                      request.count_index, success, failure, success_low, success_high,
                      error_low, error_high, cpl_data));
     end
+    // kept for directed cases that know the count exactly
+    request.data = 128'(cpl_data[159:128]);
   endfunction
 
   // ===========================================================================
@@ -2154,6 +2160,15 @@
       void'(traffic.register_access(1'b0, count_address(requesters[i])));
     end
     wait_quiet();
+
+    // Windows 1 and 2 each deny some kinds, so both refusals at decode must
+    // occur: CA where an enabled window holds the address but permits no
+    // such kind, and UR otherwise.
+    note($sformatf("atomics refused at decode: %0d UR, %0d CA", refused_ur, refused_ca));
+    if (refused_ur == 0 || refused_ca == 0) begin
+      fail($sformatf("random traffic refused %0d atomics with UR and %0d with CA, expected both",
+                     refused_ur, refused_ca));
+    end
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2352,6 +2367,245 @@
       fail($sformatf("COUNT reads slowed full-rate traffic to %0.2f cycles per atomic", rate));
     end
     check_exact_counts(pool[0], pool[3]);
+
+    case_permission();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // permission: the status order of decoding (release 1.1)
+  // ---------------------------------------------------------------------------
+
+  // Each directed atomic of the permission cases is planned with the status
+  // that the status order of the interface specification (section 4.1)
+  // gives it. Its completion is checked against the reference model as in
+  // every run, and the model's status against the planned one.
+  amo_request planned_requests[$];
+  int         planned_status[$];
+  string      planned_names[$];
+  int         planned_success[bit [7:0]];
+  int         planned_failure[bit [7:0]];
+
+  function automatic amo_request planned_atomic(
+    string name, int kind, int size, bit [63:0] address, int status, int requester
+  );
+    amo_request request;
+    request = traffic.atomic(kind, size, address, 128'd1, 128'd2, requester);
+    planned_requests.push_back(request);
+    planned_status.push_back(status);
+    planned_names.push_back(name);
+    if (!planned_success.exists(8'(requester))) begin
+      planned_success[8'(requester)] = 0;
+      planned_failure[8'(requester)] = 0;
+    end
+    if (status == STATUS_SC) planned_success[8'(requester)]++;
+    else                     planned_failure[8'(requester)]++;
+    return request;
+  endfunction
+
+  task automatic check_planned();
+    amo_request request;
+    wait_quiet();
+    foreach (planned_requests[i]) begin
+      request = planned_requests[i];
+      if (request.completion_cycle == NEVER) begin
+        fail($sformatf("%s: no completion for %s", planned_names[i], request.describe()));
+      end else if (request.status != planned_status[i]) begin
+        fail($sformatf("%s: %s completed with status %0d, the status order gives %0d",
+                       planned_names[i], request.describe(), request.status, planned_status[i]));
+      end
+    end
+    planned_requests.delete();
+    planned_status.delete();
+    planned_names.delete();
+  endtask
+
+  // One packet after the other at the full link rate, so that each refusal
+  // is decoded right after the packet before it. Outcomes: S executes, C is
+  // refused with CA, U with UR under row 4 and M with UR under row 1.
+  task automatic play_stream(string name, string outcomes, int kind_s, bit [63:0] address_s,
+                             int kind_c, bit [63:0] address_c, int kind_u, bit [63:0] address_u,
+                             bit [63:0] address_m, int requester);
+    amo_request stream[$];
+    int         step[4];
+    step = '{0, 0, 0, 0};
+    wait_quiet();
+    for (int i = 0; i < outcomes.len(); i++) begin
+      case (outcomes[i])
+        "S": begin
+          stream.push_back(planned_atomic(name, kind_s, 3, address_s + 64'(8 * step[0]), STATUS_SC, requester));
+          step[0]++;
+        end
+        "C": begin
+          stream.push_back(planned_atomic(name, kind_c, 3, address_c + 64'(8 * step[1]), STATUS_CA, requester));
+          step[1]++;
+        end
+        "U": begin
+          stream.push_back(planned_atomic(name, kind_u, 3, address_u + 64'(8 * step[2]), STATUS_UR, requester));
+          step[2]++;
+        end
+        default: begin
+          stream.push_back(planned_atomic(name, kind_c, 3, address_m + 64'(8 * step[3]), STATUS_UR, requester));
+          step[3]++;
+        end
+      endcase
+    end
+    check_planned();
+    for (int i = 1; i < stream.size(); i++) begin
+      expect_timing(name, $sformatf("header %0d of %s", i, outcomes), stream[i].arrive_cycle,
+                    stream[i - 1].arrive_cycle + 2);
+    end
+  endtask
+
+  task automatic case_permission();
+    int         requesters[4] = '{48, 49, 50, 51};
+    int         kinds[3] = '{KIND_FETCH_ADD, KIND_SWAP, KIND_COMPARE_SWAP};
+    int         reserved[5] = '{0, 6, 7, 9, 15};
+    amo_request reads[4];
+    int         success;
+    int         failure;
+    string      name;
+
+    set_host(20, 20, 1'b1, 100, 100);
+    wait_quiet();
+    planned_success.delete();
+    planned_failure.delete();
+    foreach (requesters[i]) begin
+      void'(traffic.register_access(1'b1, count_address(requesters[i])));
+    end
+
+    // Windows 1 and 2 overlap from 0x1800 to 0x1FFF. Window 3, disabled,
+    // permits every kind over window 1, and window 4, disabled, every kind
+    // over no window. Windows 5 and 6 are enabled with WIN_LIMIT below
+    // WIN_BASE, 6 within window 2. Window 7 is enabled and permits no kind.
+    open_window(1, 48'h1000, 48'h1fff, 4'b0011);
+    open_window(2, 48'h1800, 48'h27ff, 4'b0101);
+    open_window(3, 48'h1000, 48'h1fff, 4'b1110);
+    open_window(4, 48'h4000, 48'h4fff, 4'b1110);
+    open_window(5, 48'h6000, 48'h5000, 4'b1111);
+    open_window(6, 48'h2100, 48'h1f00, 4'b1111);
+    open_window(7, 48'h7000, 48'h7fff, 4'b0001);
+    wait_quiet();
+
+    // row 2: some window that holds the address permits the kind
+    name = "row 2";
+    void'(planned_atomic(name, KIND_FETCH_ADD, 3, 64'h1000, STATUS_SC, 49));
+    void'(planned_atomic(name, KIND_FETCH_ADD, 3, 64'h1800, STATUS_SC, 49));
+    void'(planned_atomic(name, KIND_SWAP, 3, 64'h1800, STATUS_SC, 49));
+    void'(planned_atomic(name, KIND_FETCH_ADD, 2, 64'h1ffc, STATUS_SC, 49));
+    void'(planned_atomic(name, KIND_SWAP, 2, 64'h1ffc, STATUS_SC, 49));
+    void'(planned_atomic(name, KIND_SWAP, 3, 64'h27f8, STATUS_SC, 49));
+    void'(planned_atomic(name, KIND_FETCH_ADD, 3, 64'h1f00, STATUS_SC, 49));
+    check_planned();
+
+    // row 3: enabled windows hold the address and none permits the kind
+    name = "row 3";
+    void'(planned_atomic(name, KIND_COMPARE_SWAP, 3, 64'h1800, STATUS_CA, 50));
+    void'(planned_atomic(name, KIND_COMPARE_SWAP, 4, 64'h1ff0, STATUS_CA, 50));
+    void'(planned_atomic(name, KIND_FETCH_ADD, 3, 64'h2000, STATUS_CA, 50));
+    void'(planned_atomic(name, KIND_FETCH_ADD, 3, 64'h2100, STATUS_CA, 50));
+    void'(planned_atomic(name, KIND_FETCH_ADD, 2, 64'h27fc, STATUS_CA, 50));
+    void'(planned_atomic(name, KIND_SWAP, 3, 64'h1000, STATUS_CA, 50));
+    void'(planned_atomic(name, KIND_COMPARE_SWAP, 2, 64'h17fc, STATUS_CA, 50));
+    foreach (kinds[k]) begin
+      void'(planned_atomic(name, kinds[k], 3, 64'h7000, STATUS_CA, 50));
+      void'(planned_atomic(name, kinds[k], 3, 64'h7ff8, STATUS_CA, 50));
+    end
+    check_planned();
+
+    // row 4: no enabled window holds the address
+    name = "row 4";
+    foreach (kinds[k]) begin
+      void'(planned_atomic(name, kinds[k], 3, 64'h3000, STATUS_UR, 51));
+      void'(planned_atomic(name, kinds[k], 3, 64'h4000, STATUS_UR, 51));
+    end
+    void'(planned_atomic(name, KIND_FETCH_ADD, 3, 64'h0ff8, STATUS_UR, 51));
+    void'(planned_atomic(name, KIND_SWAP, 3, 64'h2800, STATUS_UR, 51));
+    void'(planned_atomic(name, KIND_COMPARE_SWAP, 3, 64'h4ff8, STATUS_UR, 51));
+    void'(planned_atomic(name, KIND_FETCH_ADD, 3, 64'h5000, STATUS_UR, 51));
+    void'(planned_atomic(name, KIND_FETCH_ADD, 3, 64'h5800, STATUS_UR, 51));
+    void'(planned_atomic(name, KIND_SWAP, 3, 64'h6000, STATUS_UR, 51));
+    check_planned();
+
+    // row 1 ahead of rows 2 to 4: kind, size, alignment and address bits
+    // 63:48, inside windows that permit or deny the kind
+    name = "row 1";
+    foreach (reserved[i]) begin
+      void'(planned_atomic(name, reserved[i], 3, 64'h1800, STATUS_UR, 48));
+    end
+    void'(planned_atomic(name, KIND_FETCH_ADD, 4, 64'h1800, STATUS_UR, 48));
+    void'(planned_atomic(name, KIND_FETCH_ADD, 1, 64'h1000, STATUS_UR, 48));
+    void'(planned_atomic(name, KIND_SWAP, 4, 64'h2000, STATUS_UR, 48));
+    void'(planned_atomic(name, KIND_SWAP, 0, 64'h1000, STATUS_UR, 48));
+    void'(planned_atomic(name, KIND_COMPARE_SWAP, 5, 64'h1800, STATUS_UR, 48));
+    void'(planned_atomic(name, KIND_COMPARE_SWAP, 1, 64'h7000, STATUS_UR, 48));
+    void'(planned_atomic(name, KIND_COMPARE_SWAP, 3, 64'h1804, STATUS_UR, 48));
+    void'(planned_atomic(name, KIND_COMPARE_SWAP, 4, 64'h1808, STATUS_UR, 48));
+    void'(planned_atomic(name, KIND_FETCH_ADD, 3, 64'h2004, STATUS_UR, 48));
+    void'(planned_atomic(name, KIND_SWAP, 2, 64'h1002, STATUS_UR, 48));
+    void'(planned_atomic(name, KIND_FETCH_ADD, 3, 64'h1004, STATUS_UR, 48));
+    void'(planned_atomic(name, KIND_COMPARE_SWAP, 3, 64'h7004, STATUS_UR, 48));
+    void'(planned_atomic(name, KIND_SWAP, 3, 64'h0001_0000_0000_1000, STATUS_UR, 48));
+    void'(planned_atomic(name, KIND_FETCH_ADD, 3, 64'h8000_0000_0000_2000, STATUS_UR, 48));
+    void'(planned_atomic(name, KIND_FETCH_ADD, 3, 64'h0100_0000_0000_1000, STATUS_UR, 48));
+    void'(planned_atomic(name, KIND_COMPARE_SWAP, 3, 64'hffff_0000_0000_7000, STATUS_UR, 48));
+    check_planned();
+
+    // A window write applies to the atomic right behind it, which it moves
+    // between rows 2, 3 and 4 in each of the six directions.
+    name = "window change";
+    void'(planned_atomic(name, KIND_SWAP, 3, 64'h1008, STATUS_CA, 50));
+    void'(traffic.register_access(1'b1, win_ctrl_address(1), 64'h0));
+    void'(planned_atomic(name, KIND_SWAP, 3, 64'h1008, STATUS_UR, 50));
+    void'(planned_atomic(name, KIND_FETCH_ADD, 3, 64'h1010, STATUS_UR, 50));
+    void'(traffic.register_access(1'b1, win_ctrl_address(1), 64'b0011));
+    void'(planned_atomic(name, KIND_SWAP, 3, 64'h1008, STATUS_CA, 50));
+    void'(planned_atomic(name, KIND_FETCH_ADD, 3, 64'h1010, STATUS_SC, 50));
+    void'(traffic.register_access(1'b1, win_ctrl_address(2), 64'b0111));
+    void'(planned_atomic(name, KIND_FETCH_ADD, 3, 64'h2008, STATUS_SC, 50));
+    void'(traffic.register_access(1'b1, win_ctrl_address(2), 64'b0101));
+    void'(planned_atomic(name, KIND_FETCH_ADD, 3, 64'h2008, STATUS_CA, 50));
+    void'(traffic.register_access(1'b1, win_ctrl_address(4), 64'b1111));
+    void'(planned_atomic(name, KIND_FETCH_ADD, 3, 64'h4008, STATUS_SC, 51));
+    void'(traffic.register_access(1'b1, win_ctrl_address(4), 64'b1110));
+    void'(planned_atomic(name, KIND_FETCH_ADD, 3, 64'h4008, STATUS_UR, 51));
+    void'(traffic.register_access(1'b1, win_ctrl_address(4), 64'b0001));
+    void'(planned_atomic(name, KIND_FETCH_ADD, 3, 64'h4008, STATUS_CA, 51));
+    void'(traffic.register_access(1'b1, win_ctrl_address(4), 64'b1110));
+    void'(planned_atomic(name, KIND_FETCH_ADD, 3, 64'h4008, STATUS_UR, 51));
+    check_planned();
+
+    // Back-to-back outcomes, every pair of S, C and U in both orders and M
+    // next to each: FetchAdd in window 1, window 2 and no window, then Swap,
+    // CompareSwap and CompareSwap where windows 1 and 2 overlap and above
+    // window 2.
+    play_stream("back to back, FetchAdd", "SSCCUUSUCSCMCUMSMU",
+                KIND_FETCH_ADD, 64'h1040, KIND_FETCH_ADD, 64'h2040, KIND_FETCH_ADD, 64'h3040,
+                64'h2404, 48);
+    play_stream("back to back, overlap", "SSCCUUSUCSCMCUMSMU",
+                KIND_SWAP, 64'h1840, KIND_COMPARE_SWAP, 64'h1880, KIND_COMPARE_SWAP, 64'h2840,
+                64'h18c4, 49);
+
+    // COUNT of each requester, exact: executed atomics in bits 15:0 and
+    // refusals, UR and CA alike, in bits 31:16
+    foreach (requesters[i]) begin
+      reads[i] = traffic.register_access(1'b0, count_address(requesters[i]));
+    end
+    wait_quiet();
+    foreach (requesters[i]) begin
+      success = planned_success.exists(8'(requesters[i])) ? planned_success[8'(requesters[i])] : 0;
+      failure = planned_failure.exists(8'(requesters[i])) ? planned_failure[8'(requesters[i])] : 0;
+      note($sformatf("COUNT(%0d) after the permission cases: %0d successes, %0d errors",
+                     requesters[i], reads[i].data[15:0], reads[i].data[31:16]));
+      if (reads[i].completion_cycle == NEVER || reads[i].data[31:0] != {16'(failure), 16'(success)}) begin
+        fail($sformatf("COUNT(%0d) read %0d successes and %0d errors, expected %0d and %0d",
+                       requesters[i], reads[i].data[15:0], reads[i].data[31:16], success, failure));
+      end
+    end
+  endtask
+
+  task automatic test_permission();
+    preamble();
+    case_permission();
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2959,6 +3213,7 @@
       "hotline":        test_hotline();
       "random":         test_random();
       "config":         test_config();
+      "permission":     test_permission();
       "errors":         test_errors();
       "backpressure":   test_backpressure();
       "reset":          test_reset();
@@ -2982,6 +3237,7 @@
     end
     note($sformatf("%0d packets, %0d reads, %0d writes, %0d error responses, %0d completions",
                    arrivals_total, reads_total, writes_total, error_responses, completions_total));
+    note($sformatf("%0d atomics refused at decode with UR, %0d with CA", refused_ur, refused_ca));
     note($sformatf("worst uncontended response-to-write latency %0d cycles over %0d atomics",
                    latency_worst, latency_checked));
     errors += traffic.errors;
diff -ru a/tb/amo_ref.sv b/tb/amo_ref.sv
--- a/tb/amo_ref.sv	2026-12-22 03:08:34.996734814 +0000
+++ b/tb/amo_ref.sv	2026-12-22 03:08:43.397333300 +0000
@@ -228,7 +228,7 @@
 
     // decode
     bit          configuration;
-    bit          unsupported;
+    bit          refused;
     int          bytes;
     bit [41:0]   line;
     int          offset;
@@ -369,31 +369,43 @@
       end
     endfunction
 
-    function bit window_permits(bit [63:0] address, int kind);
-      for (int w = 0; w < WINDOWS; w++) begin
-        if (win_ctrl[w][0] && win_ctrl[w][kind] &&
-            win_base[w] <= address[47:0] && address[47:0] <= win_limit[w]) begin
-          return 1'b1;
-        end
-      end
-      return 1'b0;
+    // A window holds an address when it is enabled and WIN_BASE <= address
+    // bits 47:0 <= WIN_LIMIT, so a window whose limit lies below its base
+    // holds none.
+    function bit window_holds(int w, bit [63:0] address);
+      return win_ctrl[w][0] && win_base[w] <= address[47:0] && address[47:0] <= win_limit[w];
     endfunction
 
-    function bit atomic_unsupported(int kind, int size, bit [63:0] address);
+    // Status of an atomic at decode, in the order of the interface
+    // specification (section 4.1): UR for a reserved kind, a size that the
+    // kind does not allow, a misaligned address or address bits 63:48 not
+    // all zero (row 1); SC, that is executed, when some window that holds the
+    // address permits the kind (row 2); CA when windows hold the address but
+    // none of them permits the kind (row 3); UR when no window holds it
+    // (row 4).
+    function int atomic_status(int kind, int size, bit [63:0] address);
       int bytes;
+      bit held;
       case (kind)
         KIND_FETCH_ADD, KIND_SWAP: begin
-          if (size != 2 && size != 3) return 1'b1;
+          if (size != 2 && size != 3) return STATUS_UR;
         end
         KIND_COMPARE_SWAP: begin
-          if (size < 2 || size > 4) return 1'b1;
+          if (size < 2 || size > 4) return STATUS_UR;
         end
-        default: return 1'b1;
+        default: return STATUS_UR;
       endcase
       bytes = 1 << size;
-      if ((address & 64'(bytes - 1)) != 0) return 1'b1;
-      if (address[63:48] != 0) return 1'b1;
-      return !window_permits(address, kind);
+      if ((address & 64'(bytes - 1)) != 0) return STATUS_UR;
+      if (address[63:48] != 0) return STATUS_UR;
+      held = 1'b0;
+      for (int w = 0; w < WINDOWS; w++) begin
+        if (window_holds(w, address)) begin
+          if (win_ctrl[w][kind]) return STATUS_SC;
+          held = 1'b1;
+        end
+      end
+      return held ? STATUS_CA : STATUS_UR;
     endfunction
 
     // Register access at arrival. A COUNT read returns only its index here,
@@ -443,7 +455,8 @@
     endfunction
 
     // Decode of a whole packet in arrival order. Atomics that pass get their
-    // line and operands, and their completion is filled in by the host.
+    // line and operands, and their completion is filled in by the host. A
+    // refused atomic (UR or CA) completes with zero data and no host access.
     function void arrive(amo_request request);
       request.configuration = request.kind == KIND_CONFIG_READ || request.kind == KIND_CONFIG_WRITE;
       request.bytes         = 1 << ((request.size > 4) ? 0 : request.size);
@@ -452,12 +465,12 @@
       request.operand0      = request.payload[127:0]   & size_mask(request.bytes);
       request.operand1      = request.payload[255:128] & size_mask(request.bytes);
       if (request.configuration) begin
-        request.unsupported = 1'b0;
+        request.refused = 1'b0;
         access(request);
       end else begin
-        request.unsupported = atomic_unsupported(request.kind, request.size, request.address);
-        request.status      = request.unsupported ? STATUS_UR : STATUS_SC;
-        request.data        = '0;
+        request.status  = atomic_status(int'(request.kind), int'(request.size), request.address);
+        request.refused = request.status != STATUS_SC;
+        request.data    = '0;
       end
     endfunction
   endclass
@@ -468,7 +481,9 @@
 
   // Every non-configuration request is kept with its events. A COUNT read is
   // checked against the lowest and highest value that the completions around
-  // it and the last clear before it allow.
+  // it and the last clear before it allow. Bits 15:0 count status SC, and
+  // bits 31:16 every other status: a refusal at decode (UR or CA) and a read
+  // error (CA).
   class amo_counter_model;
     amo_request history [REQUESTERS][$];
     amo_request clears  [REQUESTERS][$];
