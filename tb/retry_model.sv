// ------------------------------------------------------------------------------
// retry_model.sv    Adapter retry controller pulses on its own clk_h
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module retry_model #(
  parameter realtime DRIVE_DELAY = 0.1
) (
  input  logic       clk_h,
  output logic       tx_ack_valid,
  output logic [7:0] tx_ack_seq,
  output logic       rx_accept_valid,
  output logic [7:0] rx_accept_seq,
  output logic       tx_replay_valid,
  output logic [7:0] tx_replay_seq,
  output logic       rx_replay_valid,
  output logic [7:0] rx_replay_seq
);

  import tracer_bench_pkg::*;

  // One queue per port. An entry of -1 is an idle clk_h cycle.
  int queue [4][$];

  initial begin
    tx_ack_valid = 1'b0;
    rx_accept_valid = 1'b0;
    tx_replay_valid = 1'b0;
    rx_replay_valid = 1'b0;
    tx_ack_seq = '0;
    rx_accept_seq = '0;
    tx_replay_seq = '0;
    rx_replay_seq = '0;
  end

  function automatic void push(int port, logic [7:0] seq);
    queue[port].push_back(int'(seq));
  endfunction

  function automatic void push_gap(int port, int cycles);
    for (int i = 0; i < cycles; i++)
      queue[port].push_back(-1);
  endfunction

  function automatic int pending(int port);
    return queue[port].size();
  endfunction

  function automatic void flush();
    for (int port = 0; port < 4; port++)
      queue[port].delete();
  endfunction

  function automatic bit next_pulse(int port, output logic [7:0] seq);
    int entry = -1;
    if (queue[port].size() != 0)
      entry = queue[port].pop_front();
    seq = (entry >= 0) ? 8'(entry) : 8'(random32());
    return entry >= 0;
  endfunction

  // One pulse per port per clk_h cycle
  always @(posedge clk_h) begin
    #(DRIVE_DELAY);
    tx_ack_valid = next_pulse(PORT_TX_ACK, tx_ack_seq);
    rx_accept_valid = next_pulse(PORT_RX_ACCEPT, rx_accept_seq);
    tx_replay_valid = next_pulse(PORT_TX_REPLAY, tx_replay_seq);
    rx_replay_valid = next_pulse(PORT_RX_REPLAY, rx_replay_seq);
  end

endmodule
