// =============================================================================
// amo_alu.sv: eight-lane atomic ALU across the 512-bit line
// =============================================================================

module amo_alu
  import amo_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  // operation from the input register
  input  logic              in_valid,
  input  logic              in_error,
  input  logic [1:0]        in_op,
  input  logic [1:0]        in_size,
  input  logic [3:0]        in_word,
  input  logic [SLOT_W-1:0] in_slot,
  input  logic [ID_W-1:0]   in_id,
  input  logic [511:0]      in_line,
  input  logic [255:0]      in_operand,
  input  logic              advance,

  // result of the second stage
  output logic              result_valid,
  output logic              result_error,
  output logic [SLOT_W-1:0] result_slot,
  output logic [ID_W-1:0]   result_id,
  output logic [511:0]      result_line,
  output logic [63:0]       result_be,
  output logic [127:0]      result_original,
  output logic [1:0]        result_size,
  output logic [3:0]        result_word,
  output logic              result_fail
);

  // ---------------------------------------------------------------------------
  // Stage 1: lane adders and compares
  // ---------------------------------------------------------------------------

  logic [511:0] candidate;
  logic [15:0]  half_equal;
  logic [63:0]  stage1_mask;
  logic [511:0] merged;
  logic [127:0] window;

  // Every lane sees the operand half that belongs to its position in a lane
  // pair, because the operands were replicated across 128 bits at ingress.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [63:0] original;
      logic [63:0] addend;
      logic [63:0] swap;
      logic [32:0] low_sum;
      logic [31:0] high_sum;
      logic        carry;

      original = in_line[64*lane +: 64];
      addend   = in_operand[64*(lane%2) +: 64];
      swap     = in_operand[128 + 64*(lane%2) +: 64];

      low_sum  = {1'b0, original[31:0]} + {1'b0, addend[31:0]};
      carry    = low_sum[32] && in_size != SIZE_4;
      high_sum = original[63:32] + addend[63:32] + {31'd0, carry};

      case (in_op)
        OP_FETCH_ADD: candidate[64*lane +: 64] = {high_sum, low_sum[31:0]};
        OP_SWAP:      candidate[64*lane +: 64] = addend;
        default:      candidate[64*lane +: 64] = swap;
      endcase

      half_equal[2*lane]     = original[31:0] == addend[31:0];
      half_equal[2*lane + 1] = original[63:32] == addend[63:32];
    end
  end

  assign stage1_mask = operand_bytes(in_size, in_word);

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      merged[8*k +: 8] = stage1_mask[k] ? candidate[8*k +: 8] : in_line[8*k +: 8];
    end
  end

  assign window = in_line[128*in_word[3:2] +: 128];

  // ---------------------------------------------------------------------------
  // Stage 1 register
  // ---------------------------------------------------------------------------

  logic              stage1_valid;
  logic              stage1_load;
  logic              stage1_clock;
  logic              stage1_error;
  logic [1:0]        stage1_op;
  logic [1:0]        stage1_size;
  logic [3:0]        stage1_word;
  logic [SLOT_W-1:0] stage1_slot;
  logic [ID_W-1:0]   stage1_id;
  logic [511:0]      stage1_merged;
  logic [127:0]      stage1_window;
  logic [15:0]       stage1_equal;

  assign stage1_load = in_valid && advance;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= in_valid;
    end
  end

  clock_gate u_cg_stage1 (
    .clk        (clk),
    .enable     (stage1_load),
    .test_enable(scan_en),
    .gated_clk  (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_error  <= in_error;
    stage1_op     <= in_op;
    stage1_size   <= in_size;
    stage1_word   <= in_word;
    stage1_slot   <= in_slot;
    stage1_id     <= in_id;
    stage1_merged <= merged;
    stage1_window <= window;
    stage1_equal  <= half_equal;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: compare outcome, byte enables, original value
  // ---------------------------------------------------------------------------

  logic [2:0] lane;
  logic [1:0] pair;
  logic       equal;
  logic       fail;

  assign lane = stage1_word[3:1];
  assign pair = stage1_word[3:2];

  always_comb begin
    case (stage1_size)
      SIZE_4:  equal = stage1_equal[stage1_word];
      SIZE_8:  equal = &stage1_equal[2*lane +: 2];
      default: equal = &stage1_equal[4*pair +: 4];
    endcase
  end

  assign fail = stage1_op == OP_COMPARE_SWAP && !equal;

  // A failed compare writes the line as read, so the operand chunk goes back
  // to the original value.
  always_comb begin
    for (int chunk = 0; chunk < 4; chunk++) begin
      if (fail && pair == 2'(chunk)) begin
        result_line[128*chunk +: 128] = stage1_window;
      end else begin
        result_line[128*chunk +: 128] = stage1_merged[128*chunk +: 128];
      end
    end
  end

  assign result_be = fail ? 64'd0 : operand_bytes(stage1_size, stage1_word);

  always_comb begin
    case (stage1_size)
      SIZE_4:  result_original = {96'd0, stage1_window[32*stage1_word[1:0] +: 32]};
      SIZE_8:  result_original = {64'd0, stage1_window[64*stage1_word[1] +: 64]};
      default: result_original = stage1_window;
    endcase
  end

  assign result_valid  = stage1_valid;
  assign result_error  = stage1_error;
  assign result_slot   = stage1_slot;
  assign result_id     = stage1_id;
  assign result_size   = stage1_size;
  assign result_word   = stage1_word;
  assign result_fail   = fail;

endmodule
