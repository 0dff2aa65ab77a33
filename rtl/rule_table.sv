// ------------------------------------------------------------------------------
// rule_table.sv    Active rule copy loaded on commit
// ------------------------------------------------------------------------------

module rule_table #(
  parameter int RULES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   commit_request,
  output logic                   commit_acknowledge,
  input  logic [RULES-1:0][63:0] master_match,
  input  logic [RULES-1:0][63:0] master_mask,
  input  logic [RULES-1:0][2:0]  master_config,
  input  logic [RULES-1:0]       master_exclude,
  input  logic [1:0]             master_record_enable,
  output logic [RULES-1:0][63:0] rule_match,
  output logic [RULES-1:0][63:0] rule_mask,
  output logic [RULES-1:0]       rx_enable,
  output logic [RULES-1:0]       tx_enable,
  output logic [RULES-1:0]       rule_exclude
);

  import flit_tracer_pkg::*;

  logic request;
  logic load;
  logic table_clock;

  // ------------------------------------------------------------------------------
  // Commit handshake
  // ------------------------------------------------------------------------------
  bit_sync request_sync (
    .clock    (clk),
    .reset    (reset),
    .data_in  (commit_request),
    .data_out (request)
  );

  assign load = request && !commit_acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_acknowledge <= 1'b0;
    end else begin
      commit_acknowledge <= request;
    end
  end

  // ------------------------------------------------------------------------------
  // Active copy
  // ------------------------------------------------------------------------------

  // The master copy is held still while the request is up, so it is sampled
  // on one clk_h edge and every slot sees either the old or the new rules.
  clock_gate table_gate (
    .clock       (clk),
    .enable      (load || reset),
    .test_enable (scan_en),
    .gated_clock (table_clock)
  );

  always_ff @(posedge table_clock) begin
    if (reset) begin
      rule_match   <= '0;
      rule_mask    <= '0;
      rx_enable    <= '0;
      tx_enable    <= '0;
      rule_exclude <= '0;
    end else begin
      rule_match   <= master_match;
      rule_mask    <= master_mask;
      rule_exclude <= master_exclude;
      for (int r = 0; r < RULES; r++) begin
        rx_enable[r] <= master_config[r][RULE_CFG_EN] && master_config[r][RULE_CFG_RX] && master_record_enable[CTRL_REC_EN_RX];
        tx_enable[r] <= master_config[r][RULE_CFG_EN] && master_config[r][RULE_CFG_TX] && master_record_enable[CTRL_REC_EN_TX];
      end
    end
  end

endmodule
