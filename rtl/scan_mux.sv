// ------------------------------------------------------------------------------
// scan_mux.sv    Scan-mode selection from fixed kit cells
// ------------------------------------------------------------------------------

module scan_mux (
  input  logic select,
  input  logic functional_value,
  input  logic test_value,
  output logic selected_value
);

  logic select_n;
  logic functional_term;
  logic test_term;

  // The selection is built from separate cells so that select is controlling
  // at each gate. Case analysis on scan_mode then blocks the test input, which
  // it cannot do once synthesis merges a mux into a complex gate.
  INVx1_ASAP7_75t_L select_inv (
    .A (select),
    .Y (select_n)
  );

  AND2x2_ASAP7_75t_L functional_and (
    .A (select_n),
    .B (functional_value),
    .Y (functional_term)
  );

  AND2x2_ASAP7_75t_L test_and (
    .A (select),
    .B (test_value),
    .Y (test_term)
  );

  OR2x2_ASAP7_75t_L merge_or (
    .A (functional_term),
    .B (test_term),
    .Y (selected_value)
  );

endmodule
