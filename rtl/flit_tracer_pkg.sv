// ------------------------------------------------------------------------------
// flit_tracer_pkg.sv    Shared constants of the flit tracer
// ------------------------------------------------------------------------------

package flit_tracer_pkg;

  // ------------------------------------------------------------------------------
  // Sizing
  // ------------------------------------------------------------------------------
  localparam int RULES_DEFAULT = 6;
  localparam int RULES_MIN     = 6;
  localparam int RULES_MAX     = 10;

  localparam int FIFO_DEPTH    = 128;
  localparam int FIFO_RECORDS  = 127;
  localparam int FIFO_RESUME   = 32;

  // A read-out pause needs more than this many free entries in each mirror
  localparam int RESUME_FREE   = 3;

  // ------------------------------------------------------------------------------
  // Record fields (bit positions in the 256-bit record)
  // ------------------------------------------------------------------------------
  localparam int RECORD_WIDTH          = 256;
  localparam int RECORD_SLOT_LSB       = 0;
  localparam int RECORD_SLOT_MSB       = 127;
  localparam int RECORD_TIMESTAMP_LSB  = 128;
  localparam int RECORD_TIMESTAMP_MSB  = 175;
  localparam int RECORD_SEQ_LSB        = 176;
  localparam int RECORD_SEQ_MSB        = 183;
  localparam int RECORD_INDEX_LSB      = 184;
  localparam int RECORD_INDEX_MSB      = 187;
  localparam int RECORD_DIRECTION      = 188;
  localparam int RECORD_MARKER         = 189;
  localparam int RECORD_HITS_LSB       = 192;
  localparam int MARKER_COUNT_LSB      = 0;
  localparam int MARKER_COUNT_MSB      = 31;

  // A pick is a record without its marker and padding bits, hits from bit 189
  localparam int PICK_HITS_LSB         = 189;

  localparam bit DIRECTION_RX = 1'b0;
  localparam bit DIRECTION_TX = 1'b1;

  // ------------------------------------------------------------------------------
  // APB register offsets
  // ------------------------------------------------------------------------------
  localparam logic [11:0] APB_ID              = 12'h000;
  localparam logic [11:0] APB_PARAM           = 12'h004;
  localparam logic [11:0] APB_CTRL            = 12'h008;
  localparam logic [11:0] APB_STATUS          = 12'h00C;
  localparam logic [11:0] APB_COMMIT          = 12'h010;
  localparam logic [11:0] APB_SNAPSHOT        = 12'h014;

  localparam logic [11:0] APB_RX_CAPTURED     = 12'h040;
  localparam logic [11:0] APB_RX_DELIVERED    = 12'h044;
  localparam logic [11:0] APB_RX_SUPERSEDED   = 12'h048;
  localparam logic [11:0] APB_RX_OVERFLOWED   = 12'h04C;
  localparam logic [11:0] APB_RX_MISFRAMED    = 12'h050;
  localparam logic [11:0] APB_RX_REPLAYS      = 12'h054;
  localparam logic [11:0] APB_RX_REPLAY_OOW   = 12'h058;
  localparam logic [11:0] APB_RX_ACCEPT_OOW   = 12'h05C;
  localparam logic [11:0] APB_TX_CAPTURED     = 12'h060;
  localparam logic [11:0] APB_TX_DELIVERED    = 12'h064;
  localparam logic [11:0] APB_TX_OVERFLOWED   = 12'h068;
  localparam logic [11:0] APB_TX_MISFRAMED    = 12'h06C;
  localparam logic [11:0] APB_TX_REPLAYS      = 12'h070;
  localparam logic [11:0] APB_TX_ACK_OOW      = 12'h074;
  localparam logic [11:0] APB_REC_WRITTEN     = 12'h080;
  localparam logic [11:0] APB_REC_DROPPED     = 12'h084;
  localparam logic [11:0] APB_MARKERS         = 12'h088;
  localparam logic [11:0] APB_CORE_STATUS     = 12'h08C;

  localparam logic [11:0] APB_RULE_HITS       = 12'h0C0;
  localparam logic [11:0] APB_RULE_HITS_STEP  = 12'h004;

  localparam logic [11:0] APB_RULE_BASE       = 12'h100;
  localparam logic [11:0] APB_RULE_STEP       = 12'h020;
  localparam logic [11:0] APB_RULE_MATCH_LO   = 12'h000;
  localparam logic [11:0] APB_RULE_MATCH_HI   = 12'h004;
  localparam logic [11:0] APB_RULE_MASK_LO    = 12'h008;
  localparam logic [11:0] APB_RULE_MASK_HI    = 12'h00C;
  localparam logic [11:0] APB_RULE_CFG        = 12'h010;

  localparam logic [31:0] ID_VALUE            = 32'h4B46_5452;

  // ------------------------------------------------------------------------------
  // Register fields
  // ------------------------------------------------------------------------------
  localparam int CTRL_REC_EN_RX         = 0;
  localparam int CTRL_REC_EN_TX         = 1;
  localparam int STATUS_CORE_RESET      = 0;
  localparam int STATUS_COMMIT_BUSY     = 1;
  localparam int STATUS_SNAPSHOT_BUSY   = 2;
  localparam int STATUS_ACCESS_ERR      = 3;
  localparam int CORE_STATUS_DIV_SYNC   = 0;
  localparam int RULE_CFG_EN            = 0;
  localparam int RULE_CFG_RX            = 1;
  localparam int RULE_CFG_TX            = 2;
  localparam int RULE_CFG_EXCL          = 3;
  localparam int PARAM_EXCLUDE          = 8;
  localparam int PARAM_ACCESS_ERR       = 9;

  // ------------------------------------------------------------------------------
  // Counter indices in the snapshot order
  // ------------------------------------------------------------------------------
  localparam int COUNT_RX_CAPTURED      = 0;
  localparam int COUNT_RX_DELIVERED     = 1;
  localparam int COUNT_RX_SUPERSEDED    = 2;
  localparam int COUNT_RX_OVERFLOWED    = 3;
  localparam int COUNT_RX_MISFRAMED     = 4;
  localparam int COUNT_RX_REPLAYS       = 5;
  localparam int COUNT_RX_REPLAY_OOW    = 6;
  localparam int COUNT_RX_ACCEPT_OOW    = 7;
  localparam int COUNT_TX_CAPTURED      = 8;
  localparam int COUNT_TX_DELIVERED     = 9;
  localparam int COUNT_TX_OVERFLOWED    = 10;
  localparam int COUNT_TX_MISFRAMED     = 11;
  localparam int COUNT_TX_REPLAYS       = 12;
  localparam int COUNT_TX_ACK_OOW       = 13;
  localparam int COUNT_REC_WRITTEN      = 14;
  localparam int COUNT_REC_DROPPED      = 15;
  localparam int COUNT_MARKERS          = 16;
  localparam int COUNT_EVENTS           = 17;

endpackage
