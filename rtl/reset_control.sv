// ------------------------------------------------------------------------------
// reset_control.sv    Core and APB reset sequencing
// ------------------------------------------------------------------------------

module reset_control (
  input  logic       clk_adp,
  input  logic       clk_h,
  input  logic       clk_q,
  input  logic       pclk,
  input  logic       rst_adp_n,
  input  logic       presetn,
  input  logic       scan_mode,
  input  logic [1:0] phase,
  input  logic       div_sync_load,
  output logic       counter_reset,
  output logic       core_reset_adp,
  output logic       core_reset_h,
  output logic       core_reset_q,
  output logic       apb_reset_pclk,
  output logic       apb_reset_h
);

  logic       port_reset;
  logic [2:0] load_history;
  logic       sync_seen;
  logic       core_hold;
  logic       core_reset_next;
  logic       held_adp;
  logic       held_h;
  logic       held_q;
  logic       quarter_reset;

  // ------------------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------------------
  reset_sync core_sync (
    .clock     (clk_adp),
    .reset_n   (rst_adp_n),
    .scan_mode (scan_mode),
    .reset     (port_reset)
  );

  reset_sync apb_sync_pclk (
    .clock     (pclk),
    .reset_n   (presetn),
    .scan_mode (scan_mode),
    .reset     (apb_reset_pclk)
  );

  reset_sync apb_sync_h (
    .clock     (clk_h),
    .reset_n   (presetn),
    .scan_mode (scan_mode),
    .reset     (apb_reset_h)
  );

  // Only a power-on reset (both resets) holds the dividers. The hold is lifted
  // while a div_sync load is remembered, so that a pulse from edge R-1 on
  // aligns them whether or not presetn is still asserted.
  assign counter_reset = port_reset && apb_reset_h && (load_history == 3'd0);

  // ------------------------------------------------------------------------------
  // Divider sync wait
  // ------------------------------------------------------------------------------

  // A div_sync loaded up to three edges before the synchronizer lets go still
  // counts, so a pulse right after the rst_adp_n release is not lost in the
  // synchronizer delay.
  always_ff @(posedge clk_adp) begin
    load_history <= {load_history[1:0], div_sync_load};
  end

  always_ff @(posedge clk_adp) begin
    if (port_reset) begin
      sync_seen <= 1'b0;
    end else if (div_sync_load || (|load_history)) begin
      sync_seen <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------------
  // Core reset release
  // ------------------------------------------------------------------------------

  // Released only at the end of a phase 0 cycle, the edge shared by clk_adp,
  // clk_h and clk_q, so all three domains leave reset together.
  assign core_hold       = port_reset || !sync_seen;
  assign core_reset_next = core_hold || (held_adp && (phase != 2'd0));

  always_ff @(posedge clk_adp) begin
    held_adp <= core_reset_next;
  end

  always_ff @(posedge clk_h) begin
    held_h <= core_reset_next;
  end

  always_ff @(posedge clk_q) begin
    held_q <= core_reset_next;
  end

  // The trace port takes the core reset at the first clk_q edge after
  // rst_adp_n falls, not one clk_q period later through held_q
  assign quarter_reset = held_q || port_reset;

  // Scan bypass
  scan_mux adp_bypass (
    .select           (scan_mode),
    .functional_value (held_adp),
    .test_value       (!rst_adp_n),
    .selected_value   (core_reset_adp)
  );

  scan_mux half_bypass (
    .select           (scan_mode),
    .functional_value (held_h),
    .test_value       (!rst_adp_n),
    .selected_value   (core_reset_h)
  );

  scan_mux quarter_bypass (
    .select           (scan_mode),
    .functional_value (quarter_reset),
    .test_value       (!rst_adp_n),
    .selected_value   (core_reset_q)
  );

endmodule
