// ------------------------------------------------------------------------------
// flit_driver.sv    Flit bus driver for one link direction
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module flit_driver #(
  parameter realtime DRIVE_DELAY = 0.1
) (
  input  logic         clk,
  output logic [255:0] data,
  output logic [7:0]   ctrl
);

  import tracer_bench_pkg::*;

  logic [263:0] beats [$];
  bit           idle_noise;

  initial begin
    idle_noise = 1'b1;
    data = '0;
    ctrl = '0;
  end

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int word = 0; word < 8; word++)
      value[32 * word +: 32] = random32();
    return value;
  endfunction

  function automatic void push_beat(logic [7:0] beat_ctrl, logic [255:0] beat_data);
    beats.push_back({beat_ctrl, beat_data});
  endfunction

  // Idle cycle with random data and ctrl[0] low
  function automatic void push_idle(int cycles);
    for (int i = 0; i < cycles; i++)
      beats.push_back({8'(random32()) & 8'hFE, random_beat()});
  endfunction

  function automatic int pending();
    return beats.size();
  endfunction

  function automatic void flush();
    beats.delete();
  endfunction

  task automatic wait_idle();
    while (beats.size() != 0)
      @(posedge clk);
  endtask

  // Beat per cycle
  always @(posedge clk) begin
    #(DRIVE_DELAY);
    if (beats.size() != 0) begin
      {ctrl, data} = beats.pop_front();
    end else if (idle_noise) begin
      ctrl = 8'(random32()) & 8'hFE;
      data = random_beat();
    end else begin
      ctrl = '0;
    end
  end

endmodule
