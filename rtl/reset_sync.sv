// ------------------------------------------------------------------------------
// reset_sync.sv    Asynchronous-assert reset synchronizer
// ------------------------------------------------------------------------------

module reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic stage_1;
  logic stage_2;

  // Two non-scan stages
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // The tester drives the reset pin directly in scan mode
  scan_mux bypass (
    .select           (scan_mode),
    .functional_value (!stage_2),
    .test_value       (!reset_n),
    .selected_value   (reset)
  );

endmodule
