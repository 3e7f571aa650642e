// =============================================================================
// scan_flush_tb.sv: shift test of every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS    = 16;
  localparam int TAIL      = 48;
  localparam real PERIOD   = 10.0;

  logic          clk = 1'b0;
  logic          scan_en = 1'b1;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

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

  // Functional inputs are held idle and the block in reset while shifting.
  amo_proxy dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .req_valid      (1'b0),
    .req_data       ('0),
    .req_credit     (req_credit),
    .cpl_valid      (cpl_valid),
    .cpl_data       (cpl_data),
    .cpl_credit     (1'b0),
    .host_rd_valid  (host_rd_valid),
    .host_rd_addr   (host_rd_addr),
    .host_rd_tag    (host_rd_tag),
    .host_rd_ready  (1'b0),
    .host_rsp_valid (1'b0),
    .host_rsp_data  ('0),
    .host_rsp_tag   ('0),
    .host_rsp_error (1'b0),
    .host_rsp_ready (host_rsp_ready),
    .host_wr_valid  (host_wr_valid),
    .host_wr_addr   (host_wr_addr),
    .host_wr_data   (host_wr_data),
    .host_wr_be     (host_wr_be),
    .host_wr_ready  (1'b0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Chain lengths and patterns
  // ---------------------------------------------------------------------------

  int length [CHAINS];
  bit flip   [CHAINS];
  int errors [CHAINS];
  int cycles;

  // A different 16-bit LFSR sequence on each chain, behind an 8-bit marker,
  // so that neither a shift nor a swap of chains can match by chance.
  bit pattern [CHAINS][];

  function automatic bit next_bit(ref logic [15:0] state);
    bit feedback = state[15] ^ state[13] ^ state[12] ^ state[10];
    state = {state[14:0], feedback};
    return feedback;
  endfunction

  initial begin
    automatic int longest = 0;
    automatic bit missing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int inverters;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), inverters)) begin
        $display("chain %2d  FAIL  no traced length", chain);
        missing = 1;
        continue;
      end
      flip[chain] = (length[chain] + inverters) % 2;
      if (length[chain] > longest) longest = length[chain];
    end
    if (missing) begin
      $error("scan flush: chains without a traced length");
      $finish;
    end

    cycles = longest + TAIL;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [15:0] state = 16'hace1 ^ (16'(chain) << 4);
      automatic bit marker [8] = '{1, 1, 1, 0, 0, 1, 0, 1};
      pattern[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++)
        pattern[chain][cycle] = cycle < 8 ? marker[cycle] : next_bit(state);
    end
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Before a chain's first bit arrives its output must still be unknown, and
  // from then on it must follow the pattern, inverted for an odd count of
  // inverting stages.
  task automatic check_outputs(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int age = cycle - length[chain] + 1;
      logic expected = age < 0 ? 1'bx : pattern[chain][age] ^ flip[chain];
      if (scan_out[chain] !== expected) begin
        if (errors[chain] == 0)
          $display("chain %2d  cycle %0d: scan_out %b, expected %b",
                   chain, cycle, scan_out[chain], expected);
        errors[chain]++;
      end
    end
  endtask

  initial begin
    automatic int failed = 0;
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      check_outputs(cycle);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %5d flops  %s", chain, length[chain],
               errors[chain] == 0 ? "PASS" : $sformatf("FAIL  %0d bad cycles", errors[chain]));
      if (errors[chain] != 0) failed++;
    end
    if (failed != 0)
      $error("scan flush: %0d of %0d chains FAIL", failed, CHAINS);
    else
      $display("scan flush: %0d chains, %0d cycles, PASS", CHAINS, cycles);
    $finish;
  end

endmodule
