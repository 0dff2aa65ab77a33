// ------------------------------------------------------------------------------
// apb_registers.sv    APB3 register file and handshake masters
// ------------------------------------------------------------------------------

module apb_registers
  import flit_tracer_pkg::*;
#(
  parameter int RULES = 8
) (
  input  logic                           pclk,
  input  logic                           reset,
  input  logic                           apb_psel,
  input  logic                           apb_penable,
  input  logic                           apb_pwrite,
  input  logic [11:0]                    apb_paddr,
  input  logic [31:0]                    apb_pwdata,
  output logic [31:0]                    apb_prdata,
  output logic                           apb_pready,
  output logic                           apb_pslverr,
  input  logic                           core_reset,
  output logic                           commit_request,
  input  logic                           commit_acknowledge,
  output logic                           snapshot_request,
  input  logic                           snapshot_acknowledge,
  output logic [RULES-1:0][63:0]         master_match,
  output logic [RULES-1:0][63:0]         master_mask,
  output logic [RULES-1:0][2:0]          master_config,
  output logic [RULES-1:0]               master_exclude,
  output logic [1:0]                     master_record_enable,
  input  logic [COUNT_EVENTS-1:0][31:0]  event_snapshot,
  input  logic                           status_snapshot,
  input  logic [RULES-1:0][31:0]         hits_snapshot
);

  logic [11:0] address;
  logic        active;
  logic        start;
  logic        mapped;
  logic [31:0] read_value;
  logic        write_commit;
  logic        write_snapshot;
  logic        write_only;
  logic        read_only;
  logic        rule_area;
  logic [6:0]  rule_index;
  logic [4:0]  rule_field;

  logic        core_reset_now;
  logic        commit_seen;
  logic        snapshot_seen;
  logic        commit_busy;
  logic        snapshot_busy;
  logic        handshakes_idle;
  logic        commit_waiting;
  logic        snapshot_waiting;
  logic        commit_done;
  logic        snapshot_done;
  logic        core_reset_seen;
  logic        access_err;

  // An access is taken up in its first cycle with no response pending. That is
  // the setup phase, or the access phase of a transfer that a presetn cut off.
  assign start   = apb_psel && !active;
  assign address = {apb_paddr[11:2], 2'b00};

  // ------------------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------------------

  // Taken as in reset until the first sample arrives
  bit_sync #(.RESET_VALUE(1'b1)) core_reset_sync (
    .clock    (pclk),
    .reset    (reset),
    .data_in  (core_reset),
    .data_out (core_reset_now)
  );

  bit_sync commit_sync (
    .clock    (pclk),
    .reset    (reset),
    .data_in  (commit_acknowledge),
    .data_out (commit_seen)
  );

  bit_sync snapshot_sync (
    .clock    (pclk),
    .reset    (reset),
    .data_in  (snapshot_acknowledge),
    .data_out (snapshot_seen)
  );

  // ------------------------------------------------------------------------------
  // Address decode and read data
  // ------------------------------------------------------------------------------
  assign rule_area  = (address >= APB_RULE_BASE);
  assign rule_index = address[11:5] - 7'(APB_RULE_BASE >> 5);
  assign rule_field = address[4:0];

  always_comb begin
    mapped     = 1'b1;
    read_value = 32'd0;
    if (rule_area) begin
      if (rule_index < 7'(RULES)) begin
        case (rule_field)
          5'(APB_RULE_MATCH_LO): read_value = master_match[rule_index][31:0];
          5'(APB_RULE_MATCH_HI): read_value = master_match[rule_index][63:32];
          5'(APB_RULE_MASK_LO):  read_value = master_mask[rule_index][31:0];
          5'(APB_RULE_MASK_HI):  read_value = master_mask[rule_index][63:32];
          5'(APB_RULE_CFG):      read_value = {28'd0, master_exclude[rule_index], master_config[rule_index]};
          default:               mapped     = 1'b0;
        endcase
      end else begin
        mapped = 1'b0;
      end
    end else if (address[11:6] == APB_RULE_HITS[11:6]) begin
      if ({2'd0, address[5:2]} < 6'(RULES)) begin
        read_value = hits_snapshot[address[5:2]];
      end else begin
        mapped = 1'b0;
      end
    end else if (address[11:6] == APB_RX_CAPTURED[11:6]) begin
      if (address <= APB_TX_ACK_OOW) begin
        read_value = event_snapshot[address[5:2]];
      end else begin
        mapped = 1'b0;
      end
    end else begin
      case (address)
        APB_ID:           read_value = ID_VALUE;
        APB_PARAM:        read_value = 32'(RULES) | (32'd1 << PARAM_EXCLUDE) | (32'd1 << PARAM_ACCESS_ERR);
        APB_CTRL:         read_value = {30'd0, master_record_enable};
        APB_STATUS:       read_value = {28'd0, access_err, snapshot_busy, commit_busy, core_reset_now};
        APB_COMMIT:       read_value = 32'd0;
        APB_SNAPSHOT:     read_value = 32'd0;
        APB_REC_WRITTEN:  read_value = event_snapshot[COUNT_REC_WRITTEN];
        APB_REC_DROPPED:  read_value = event_snapshot[COUNT_REC_DROPPED];
        APB_MARKERS:      read_value = event_snapshot[COUNT_MARKERS];
        APB_CORE_STATUS:  read_value = {31'd0, status_snapshot};
        default:          mapped     = 1'b0;
      endcase
    end
  end

  assign write_commit   = start && apb_pwrite && (address == APB_COMMIT);
  assign write_snapshot = start && apb_pwrite && (address == APB_SNAPSHOT);

  // Register classes for the error response
  assign write_only = (address == APB_COMMIT) || (address == APB_SNAPSHOT);
  assign read_only  = mapped && !rule_area && (address != APB_CTRL) && !write_only;

  // ------------------------------------------------------------------------------
  // Master copy
  // ------------------------------------------------------------------------------

  // A commit holds the bus, so the copy stays still while clk_h samples it
  always_ff @(posedge pclk) begin
    if (reset) begin
      master_match         <= '0;
      master_mask          <= '0;
      master_config        <= '0;
      master_exclude       <= '0;
      master_record_enable <= 2'd0;
    end else if (start && apb_pwrite && mapped) begin
      if (address == APB_CTRL) begin
        master_record_enable <= apb_pwdata[1:0];
      end
      if (rule_area) begin
        case (rule_field)
          5'(APB_RULE_MATCH_LO): master_match[rule_index][31:0]  <= apb_pwdata;
          5'(APB_RULE_MATCH_HI): master_match[rule_index][63:32] <= apb_pwdata;
          5'(APB_RULE_MASK_LO):  master_mask[rule_index][31:0]   <= apb_pwdata;
          5'(APB_RULE_MASK_HI):  master_mask[rule_index][63:32]  <= apb_pwdata;
          5'(APB_RULE_CFG): begin
            master_config[rule_index]  <= apb_pwdata[2:0];
            master_exclude[rule_index] <= apb_pwdata[RULE_CFG_EXCL];
          end
          default:               ;
        endcase
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Commit and snapshot handshakes
  // ------------------------------------------------------------------------------

  // A write ends when its request is acknowledged. The handshake then returns
  // to idle on its own, and the next COMMIT or SNAPSHOT write waits for that.
  assign commit_busy     = commit_request || commit_seen;
  assign snapshot_busy   = snapshot_request || snapshot_seen;
  assign handshakes_idle = !commit_busy && !snapshot_busy;
  assign commit_done     = commit_request && commit_seen;
  assign snapshot_done   = snapshot_request && snapshot_seen;

  always_ff @(posedge pclk) begin
    if (reset) begin
      commit_waiting <= 1'b0;
      commit_request <= 1'b0;
    end else if (write_commit) begin
      commit_waiting <= 1'b1;
    end else if (commit_waiting && handshakes_idle) begin
      commit_waiting <= 1'b0;
      commit_request <= 1'b1;
    end else if (commit_done) begin
      commit_request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (reset) begin
      snapshot_waiting <= 1'b0;
      snapshot_request <= 1'b0;
    end else if (write_snapshot) begin
      snapshot_waiting <= 1'b1;
    end else if (snapshot_waiting && handshakes_idle) begin
      snapshot_waiting <= 1'b0;
      snapshot_request <= 1'b1;
    end else if (snapshot_done) begin
      snapshot_request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (reset) begin
      core_reset_seen <= 1'b0;
    end else if (start) begin
      core_reset_seen <= core_reset_now;
    end else begin
      core_reset_seen <= core_reset_seen || core_reset_now;
    end
  end

  // ------------------------------------------------------------------------------
  // Response
  // ------------------------------------------------------------------------------
  always_ff @(posedge pclk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (apb_psel && apb_penable && apb_pready) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (reset) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else if (start) begin
      apb_pready  <= !(write_commit || write_snapshot);
      apb_pslverr <= !mapped || (apb_pwrite ? read_only : write_only);
      apb_prdata  <= apb_pwrite ? 32'd0 : read_value;
    end else if (commit_done) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b0;
    end else if (snapshot_done) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= core_reset_seen || core_reset_now;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  // Set at the end of every error response. A STATUS read clears it and returns
  // the value from before the clear, because apb_prdata is loaded at start.
  always_ff @(posedge pclk) begin
    if (reset) begin
      access_err <= 1'b0;
    end else if (apb_psel && apb_penable && apb_pready && apb_pslverr) begin
      access_err <= 1'b1;
    end else if (start && !apb_pwrite && (address == APB_STATUS)) begin
      access_err <= 1'b0;
    end
  end

endmodule
