// =============================================================================
// amo_pkg.sv: widths and codes shared by the proxy units
// =============================================================================

package amo_pkg;

  // ---------------------------------------------------------------------------
  // Widths
  // ---------------------------------------------------------------------------

  localparam int LINE_W = 42;
  localparam int ID_W   = 8;
  localparam int SLOT_W = 6;

  // ---------------------------------------------------------------------------
  // Header kinds
  // ---------------------------------------------------------------------------

  localparam logic [3:0] KIND_FETCH_ADD    = 4'd1;
  localparam logic [3:0] KIND_SWAP         = 4'd2;
  localparam logic [3:0] KIND_COMPARE_SWAP = 4'd3;
  localparam logic [3:0] KIND_CONFIG_READ  = 4'd4;
  localparam logic [3:0] KIND_CONFIG_WRITE = 4'd5;

  // ---------------------------------------------------------------------------
  // Internal operation and size codes
  // ---------------------------------------------------------------------------

  localparam logic [1:0] OP_FETCH_ADD    = 2'd0;
  localparam logic [1:0] OP_SWAP         = 2'd1;
  localparam logic [1:0] OP_COMPARE_SWAP = 2'd2;

  localparam logic [1:0] SIZE_4  = 2'd0;
  localparam logic [1:0] SIZE_8  = 2'd1;
  localparam logic [1:0] SIZE_16 = 2'd2;

  // ---------------------------------------------------------------------------
  // Completion status
  // ---------------------------------------------------------------------------

  localparam logic [1:0] STATUS_SC = 2'd0;
  localparam logic [1:0] STATUS_UR = 2'd1;
  localparam logic [1:0] STATUS_CA = 2'd2;

  // ---------------------------------------------------------------------------
  // Counter operations
  // ---------------------------------------------------------------------------

  localparam logic [1:0] COUNT_NONE   = 2'd0;
  localparam logic [1:0] COUNT_UPDATE = 2'd1;
  localparam logic [1:0] COUNT_READ   = 2'd2;
  localparam logic [1:0] COUNT_CLEAR  = 2'd3;

  // ---------------------------------------------------------------------------
  // Operand byte enables within the line
  // ---------------------------------------------------------------------------

  // The operand is aligned to its size, so each byte only compares the
  // offset bits above the operand (word is offset bits 5:2).
  function automatic logic [63:0] operand_bytes(input logic [1:0] size,
                                                input logic [3:0] word);
    logic [63:0] mask;
    for (int k = 0; k < 64; k++) begin
      case (size)
        SIZE_4:  mask[k] = 4'(k / 4) == word;
        SIZE_8:  mask[k] = 3'(k / 8) == word[3:1];
        default: mask[k] = 2'(k / 16) == word[3:2];
      endcase
    end
    return mask;
  endfunction

endpackage
