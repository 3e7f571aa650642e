// =============================================================================
// amo_config.sv: configuration registers and address windows
// =============================================================================

module amo_config #(
  parameter int LOCKS = 32
) (
  input  logic             clk,
  input  logic             reset_n,

  // access from the decode stage
  input  logic             config_fire,
  input  logic             config_write,
  input  logic [15:0]      config_address,
  input  logic [47:0]      config_wdata,
  output logic             config_error,
  output logic [63:0]      config_rdata,
  output logic             config_count,
  output logic [7:0]       config_count_index,

  // settings
  output logic [5:0]       lock_limit,
  output logic [7:0][47:0] window_base,
  output logic [7:0][47:0] window_limit,
  output logic [7:0][3:0]  window_ctrl
);

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic       aligned;
  logic       select_id;
  logic       select_limit;
  logic       select_window;
  logic       select_count;
  logic [2:0] window;
  logic [1:0] window_register;
  logic       limit_in_range;

  assign aligned         = config_address[2:0] == 3'd0;
  assign window          = config_address[7:5];
  assign window_register = config_address[4:3];

  assign select_id     = config_address == 16'h0000;
  assign select_limit  = config_address == 16'h0008;
  assign select_window = aligned && config_address[15:8] == 8'h01 && window_register != 2'd3;
  assign select_count  = aligned && config_address[15:11] == 5'b00010;

  assign limit_in_range = config_wdata[5:0] != 6'd0 && 32'(config_wdata[5:0]) <= LOCKS;

  assign config_error = !(select_id || select_limit || select_window || select_count)
                     || (config_write && select_id)
                     || (config_write && select_limit && !limit_in_range);

  assign config_count       = select_count;
  assign config_count_index = config_address[10:3];

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_comb begin
    config_rdata = '0;
    if (select_id) begin
      config_rdata[7:0] = 8'(LOCKS);
    end
    if (select_limit) begin
      config_rdata[5:0] = lock_limit;
    end
    if (select_window) begin
      case (window_register)
        2'd0:    config_rdata[47:0] = window_base[window];
        2'd1:    config_rdata[47:0] = window_limit[window];
        default: config_rdata[3:0]  = window_ctrl[window];
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Register writes
  // ---------------------------------------------------------------------------

  logic update;

  assign update = config_fire && config_write && !config_error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lock_limit   <= 6'(LOCKS);
      window_base  <= '0;
      window_limit <= '0;
      window_ctrl  <= '0;
    end else if (update) begin
      if (select_limit) begin
        lock_limit <= config_wdata[5:0];
      end
      if (select_window && window_register == 2'd0) begin
        window_base[window] <= config_wdata[47:0];
      end
      if (select_window && window_register == 2'd1) begin
        window_limit[window] <= config_wdata[47:0];
      end
      if (select_window && window_register == 2'd2) begin
        window_ctrl[window] <= config_wdata[3:0];
      end
    end
  end

endmodule
