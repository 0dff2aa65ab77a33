// ------------------------------------------------------------------------------
// clock_generator.sv    Scan muxes, phase counter and divided clocks
// ------------------------------------------------------------------------------

module clock_generator (
  input  logic       clk_adp,
  input  logic       pclk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       div_sync,
  input  logic       counter_reset,
  input  logic       core_reset,
  output logic       clk_adp_root,
  output logic       pclk_root,
  output logic       clk_h,
  output logic       clk_q,
  output logic [1:0] phase,
  output logic       div_sync_load,
  output logic       div_sync_error
);

  logic       aligned;
  logic [1:0] phase_next;
  logic       half_enable;
  logic       quarter_enable;

  // ------------------------------------------------------------------------------
  // Root clocks
  // ------------------------------------------------------------------------------
  clock_mux adp_mux (
    .clock_0   (clk_adp),
    .clock_1   (scan_clk),
    .select    (scan_mode),
    .clock_out (clk_adp_root)
  );

  clock_mux apb_mux (
    .clock_0   (pclk),
    .clock_1   (scan_clk),
    .select    (scan_mode),
    .clock_out (pclk_root)
  );

  // ------------------------------------------------------------------------------
  // Phase counter
  // ------------------------------------------------------------------------------

  // A div_sync that finds the counter at 0 loads the value it would reach anyway.
  // Out of reset any other div_sync is refused, so a period is never shortened.
  // In reset a div_sync loads ahead of the power-on hold.
  assign aligned        = (phase == 2'd0);
  assign div_sync_load  = div_sync && (core_reset || aligned);
  assign div_sync_error = div_sync && !counter_reset && !core_reset && !aligned;

  always_comb begin
    if (div_sync_load) begin
      phase_next = 2'd1;
    end else if (counter_reset) begin
      phase_next = 2'd0;
    end else begin
      phase_next = phase + 2'd1;
    end
  end

  // The gate enables are flops of their own, decoded from the next phase, so
  // that each gate sees one short path from a register.
  always_ff @(posedge clk_adp_root) begin
    phase          <= phase_next;
    half_enable    <= !phase_next[0];
    quarter_enable <= (phase_next == 2'd0);
  end

  // ------------------------------------------------------------------------------
  // Divided clocks
  // ------------------------------------------------------------------------------

  // Both gates are the same cell so that their delays match at the crossings
  clock_gate half_gate (
    .clock       (clk_adp_root),
    .enable      (half_enable),
    .test_enable (scan_mode),
    .gated_clock (clk_h)
  );

  clock_gate quarter_gate (
    .clock       (clk_adp_root),
    .enable      (quarter_enable),
    .test_enable (scan_mode),
    .gated_clock (clk_q)
  );

endmodule
