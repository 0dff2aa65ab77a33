// ------------------------------------------------------------------------------
// valid_hold.sv    Data held under a valid bit, for the hints example
// ------------------------------------------------------------------------------

module valid_hold #(
  parameter bit MUTANT = 1'b0
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       load,
  input  logic       odd,
  input  logic [3:0] din,
  output logic [3:0] dout,
  output logic       vout
);

  logic       valid;
  logic [3:0] data;
  logic       valid_out;
  logic [3:0] data_out;

  always_ff @(posedge clk) begin
    if (load) begin
      valid <= reset ? 1'b0 : odd;
    end
  end

  // The mutant clears bit 2 on a load without a beat, while valid falls
  always_ff @(posedge clk) begin
    if (load) begin
      if (reset) begin
        data <= '0;
      end else if (odd) begin
        data <= din;
      end else if (MUTANT) begin
        data[2] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    valid_out <= reset ? 1'b0 : valid;
    data_out  <= data;
  end

  assign dout = valid_out ? data_out : 4'b0;
  assign vout = valid_out;

endmodule
