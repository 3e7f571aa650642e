// =============================================================================
// sram_rate.sv: SRAM access counts over the workload's steady window
// =============================================================================

`timescale 1ns / 1ps

module sram_rate (
  input logic clk,
  input logic ce_in
);

  real    start_ns;
  real    end_ns;
  longint accesses;
  longint cycles;

  initial begin
    accesses = 0;
    cycles = 0;
    if (!$value$plusargs("rate_start_ns=%f", start_ns)) start_ns = 0.0;
    if (!$value$plusargs("rate_end_ns=%f", end_ns)) end_ns = 0.0;
  end

  // the window holds the edges from its start up to, not including, its end
  always @(posedge clk) begin
    if ($realtime >= start_ns && $realtime < end_ns) begin
      cycles <= cycles + 1;
      if (ce_in === 1'b1) accesses <= accesses + 1;
      else if (ce_in !== 1'b0) $error("sram_rate: ce_in is unknown in %m");
    end
  end

  final $display("SRAM_RATE %m %0d %0d", accesses, cycles);

endmodule

bind fakeram7_64x256 sram_rate rate (.clk(clk), .ce_in(ce_in));
bind fakeram_256x64  sram_rate rate (.clk(clk), .ce_in(ce_in));
bind fakeram7_256x32 sram_rate rate (.clk(clk), .ce_in(ce_in));
