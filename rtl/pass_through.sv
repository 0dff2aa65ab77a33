// ------------------------------------------------------------------------------
// pass_through.sv    Two-stage flit bus register for one direction
// ------------------------------------------------------------------------------

module pass_through (
  input  logic         clk,
  input  logic         reset,
  input  logic [255:0] in_data,
  input  logic [7:0]   in_ctrl,
  output logic [255:0] stage1_data,
  output logic [7:0]   stage1_ctrl,
  output logic [255:0] out_data,
  output logic [7:0]   out_ctrl
);

  // Data stages
  always_ff @(posedge clk) begin
    stage1_data <= in_data;
    out_data    <= stage1_data;
  end

  // Control stages
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_ctrl <= '0;
      out_ctrl    <= '0;
    end else begin
      stage1_ctrl <= in_ctrl;
      out_ctrl    <= stage1_ctrl;
    end
  end

endmodule
