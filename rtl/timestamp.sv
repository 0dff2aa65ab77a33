// ------------------------------------------------------------------------------
// timestamp.sv    Count of full-rate cycles since core reset
// ------------------------------------------------------------------------------

module timestamp (
  input  logic        clk,
  input  logic        reset,
  output logic [47:0] count
);

  logic [23:0] low;
  logic [23:0] high;
  logic        carry;

  // The carry into the upper half is registered one cycle ahead of the
  // wrap, so each half is a 24-bit increment and the count stays exact.
  always_ff @(posedge clk) begin
    if (reset) begin
      low   <= '0;
      high  <= '0;
      carry <= 1'b0;
    end else begin
      low   <= low + 24'd1;
      carry <= (low == 24'hFFFFFE);
      if (carry) begin
        high <= high + 24'd1;
      end
    end
  end

  assign count = {high, low};

endmodule
