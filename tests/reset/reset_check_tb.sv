// =============================================================================
// reset_check_tb.sv: control outputs through reset from all-X
// =============================================================================

`timescale 1ns/1ps

module reset_check_tb;

  localparam real PERIOD      = 1.0;
  localparam int  RESET_EDGES = 4;
  localparam int  SYNC_STAGES = 2;
  localparam int  SWEEP_LIMIT = 320;
  localparam int  AFTER_SWEEP = 96;
  localparam int  OUTPUTS     = 5;

  logic          clk = 1'b0;
  logic          rst_n;

  logic          req_credit;
  logic          cpl_valid;
  logic [255:0]  cpl_data;
  logic          host_rd_valid;
  logic [41:0]   host_rd_addr;
  logic [5:0]    host_rd_tag;
  logic          host_rsp_ready;
  logic          host_wr_valid;
  logic [41:0]   host_wr_addr;
  logic [511:0]  host_wr_data;
  logic [63:0]   host_wr_be;
  logic [15:0]   scan_out;

  // Handshake inputs are idle and the host always ready. Data inputs stay
  // unknown, so that none of them can make a control output known.
  amo_proxy dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (1'b0),
    .req_data       ('x),
    .req_credit     (req_credit),
    .cpl_valid      (cpl_valid),
    .cpl_data       (cpl_data),
    .cpl_credit     (1'b0),
    .host_rd_valid  (host_rd_valid),
    .host_rd_addr   (host_rd_addr),
    .host_rd_tag    (host_rd_tag),
    .host_rd_ready  (1'b1),
    .host_rsp_valid (1'b0),
    .host_rsp_data  ('x),
    .host_rsp_tag   ('x),
    .host_rsp_error (1'bx),
    .host_rsp_ready (host_rsp_ready),
    .host_wr_valid  (host_wr_valid),
    .host_wr_addr   (host_wr_addr),
    .host_wr_data   (host_wr_data),
    .host_wr_be     (host_wr_be),
    .host_wr_ready  (1'b1),
    .scan_en        (1'b0),
    .scan_in        ('x),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Observed outputs
  // ---------------------------------------------------------------------------

  string names [OUTPUTS] = '{"req_credit", "cpl_valid", "host_rd_valid",
                             "host_wr_valid", "host_rsp_ready"};
  int    high_in_reset [OUTPUTS];
  int    unknown       [OUTPUTS];
  int    first_bad     [OUTPUTS];

  function automatic string pad(string text);
    while (text.len() < 15) text = {text, " "};
    return text;
  endfunction

  function automatic logic [OUTPUTS-1:0] outputs();
    return {host_rsp_ready, host_wr_valid, host_rd_valid, cpl_valid, req_credit};
  endfunction

  task automatic sample(int cycle, bit in_reset);
    logic [OUTPUTS-1:0] value = outputs();
    for (int index = 0; index < OUTPUTS; index++) begin
      bit bad = 0;
      if ($isunknown(value[index])) begin
        unknown[index]++;
        bad = 1;
      end else if (in_reset && value[index] !== 1'b0) begin
        high_in_reset[index]++;
        bad = 1;
      end
      if (bad && first_bad[index] < 0) first_bad[index] = cycle;
    end
  endtask

  task automatic edge_and_sample(int cycle, bit in_reset);
    #(PERIOD / 2) clk = 1'b1;
    #(PERIOD / 2) clk = 1'b0;
    sample(cycle, in_reset);
  endtask

  // ---------------------------------------------------------------------------
  // Reset, sweep and the cycles after it
  // ---------------------------------------------------------------------------

  // Cycles count rising edges from the first one with rst_n low. The block
  // is in reset until the synchronizer's last stage has taken the release.
  initial begin
    automatic int cycle = 0;
    automatic int released_at;
    automatic int sweep_end = -1;
    automatic int failed = 0;

    foreach (first_bad[index]) first_bad[index] = -1;

    // rst_n starts unknown like everything else, and its fall then resets
    // the synchronizer asynchronously.
    #(PERIOD / 4) rst_n = 1'b0;

    repeat (RESET_EDGES) begin
      edge_and_sample(cycle, 1);
      cycle++;
    end
    rst_n = 1'b1;
    repeat (SYNC_STAGES - 1) begin
      edge_and_sample(cycle, 1);
      cycle++;
    end
    released_at = cycle;

    while (cycle < released_at + SWEEP_LIMIT + AFTER_SWEEP) begin
      edge_and_sample(cycle, 0);
      if (sweep_end < 0 && req_credit === 1'b1) sweep_end = cycle;
      cycle++;
      if (sweep_end >= 0 && cycle > sweep_end + AFTER_SWEEP) break;
    end

    for (int index = 0; index < OUTPUTS; index++) begin
      automatic string verdict = (high_in_reset[index] == 0 && unknown[index] == 0) ? "PASS" : "FAIL";
      $display("%s  high in reset %0d cycles, unknown %0d cycles  %s%s",
               pad(names[index]), high_in_reset[index], unknown[index], verdict,
               first_bad[index] < 0 ? "" : $sformatf("  (first at cycle %0d)", first_bad[index]));
      if (verdict == "FAIL") failed++;
    end

    // The first request credit ends the initialization sweep.
    if (sweep_end < 0 || sweep_end - released_at > SWEEP_LIMIT) begin
      $display("%s  no request credit within %0d cycles of release  FAIL",
               pad("sweep"), SWEEP_LIMIT);
      failed++;
    end else begin
      $display("%s  first request credit %0d cycles after release, checked to cycle %0d  PASS",
               pad("sweep"), sweep_end - released_at, cycle - 1);
    end

    if (failed != 0)
      $error("reset check: %0d items FAIL", failed);
    else
      $display("reset check: %0d cycles from all-X, PASS", cycle);
    $finish;
  end

endmodule
