// ------------------------------------------------------------------------------
// clock_mux.sv    Scan clock selection wrapper
// ------------------------------------------------------------------------------

module clock_mux (
  input  logic clock_0,
  input  logic clock_1,
  input  logic select,
  output logic clock_out
);

  scan_mux selector (
    .select           (select),
    .functional_value (clock_0),
    .test_value       (clock_1),
    .selected_value   (clock_out)
  );

endmodule
