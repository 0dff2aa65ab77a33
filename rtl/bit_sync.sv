// ------------------------------------------------------------------------------
// bit_sync.sv    Two-flop level synchronizer
// ------------------------------------------------------------------------------

module bit_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clock,
  input  logic reset,
  input  logic data_in,
  output logic data_out
);

  logic meta;

  always_ff @(posedge clock) begin
    if (reset) begin
      meta     <= RESET_VALUE;
      data_out <= RESET_VALUE;
    end else begin
      meta     <= data_in;
      data_out <= meta;
    end
  end

endmodule
