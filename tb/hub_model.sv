// ------------------------------------------------------------------------------
// hub_model.sv    Debug hub trace receiver on its own clk_q
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module hub_model #(
  parameter realtime DRIVE_DELAY = 0.1
) (
  input  logic clk_q,
  output logic trace_tready
);

  import tracer_bench_pkg::*;

  // Percentage of clk_q cycles with trace_tready high
  int ready_percent;

  initial begin
    ready_percent = 100;
    trace_tready = 1'b1;
  end

  function automatic void set_ready(int percent);
    ready_percent = percent;
  endfunction

  always @(posedge clk_q) begin
    #(DRIVE_DELAY);
    trace_tready = (random_range(99) < ready_percent);
  end

endmodule
