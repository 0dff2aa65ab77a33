// ------------------------------------------------------------------------------
// cells.v    Kit cells and register file box for the mutant miter
// ------------------------------------------------------------------------------

// The gate's latch is open while CLK is low, so the enable that a rising edge
// passes is the one of the step before it. A register on the global clock holds
// it, because a transparent latch behind its own gated clock forms a loop.
module ICGx1_ASAP7_75t_SL (output GCLK, input ENA, input SE, input CLK);
  reg enable_held;
  always @($global_clock)
    if (!CLK) enable_held <= ENA | SE;
  assign GCLK = CLK & enable_held;
endmodule

module INVx1_ASAP7_75t_L (input A, output Y);
  assign Y = !A;
endmodule

module AND2x2_ASAP7_75t_L (input A, input B, output Y);
  assign Y = A & B;
endmodule

module OR2x2_ASAP7_75t_L (input A, input B, output Y);
  assign Y = A | B;
endmodule

// Lifted to ports of the miter
(* blackbox *)
module fakeregfile_128x64 (
  input         rclk,
  input         wclk,
  input         ren_in,
  input         wen_in,
  input  [6:0]  raddr_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  output [63:0] rdata_out
);
endmodule
