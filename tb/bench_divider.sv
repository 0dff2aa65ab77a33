// ------------------------------------------------------------------------------
// bench_divider.sv    Adapter and hub clock divider model
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module bench_divider (
  input  logic       clk_adp,
  input  logic       div_sync,
  input  logic       load_enable,
  output logic       clk_h,
  output logic       clk_q,
  output logic [1:0] phase
);

  logic enable_h;
  logic enable_q;

  initial begin
    phase = 2'd0;
    enable_h = 1'b0;
    enable_q = 1'b0;
  end

  // Phase counter
  always @(posedge clk_adp) begin
    if (div_sync && load_enable)
      phase <= 2'd1;
    else
      phase <= phase + 2'd1;
  end

  // Latch-style gates
  always @(negedge clk_adp) begin
    enable_h = (phase == 2'd0) || (phase == 2'd2);
    enable_q = (phase == 2'd0);
  end

  assign clk_h = clk_adp & enable_h;
  assign clk_q = clk_adp & enable_q;

endmodule
