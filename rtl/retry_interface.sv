// ------------------------------------------------------------------------------
// retry_interface.sv    Port registers for the retry controller
// ------------------------------------------------------------------------------

module retry_interface (
  input  logic       clk,
  input  logic       reset,
  input  logic       rty_tx_ack_valid,
  input  logic [7:0] rty_tx_ack_seq,
  input  logic       rty_rx_accept_valid,
  input  logic [7:0] rty_rx_accept_seq,
  input  logic       rty_tx_replay_valid,
  input  logic [7:0] rty_tx_replay_seq,
  input  logic       rty_rx_replay_valid,
  input  logic [7:0] rty_rx_replay_seq,
  output logic       tx_release_valid,
  output logic [7:0] tx_release_seq,
  output logic       rx_release_valid,
  output logic [7:0] rx_release_seq,
  output logic       tx_replay_valid,
  output logic [7:0] tx_replay_seq,
  output logic       rx_replay_valid,
  output logic [7:0] rx_replay_seq
);

  // Pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_release_valid <= 1'b0;
      rx_release_valid <= 1'b0;
      tx_replay_valid  <= 1'b0;
      rx_replay_valid  <= 1'b0;
    end else begin
      tx_release_valid <= rty_tx_ack_valid;
      rx_release_valid <= rty_rx_accept_valid;
      tx_replay_valid  <= rty_tx_replay_valid;
      rx_replay_valid  <= rty_rx_replay_valid;
    end
  end

  // Sequence numbers
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_release_seq <= '0;
      rx_release_seq <= '0;
      tx_replay_seq  <= '0;
      rx_replay_seq  <= '0;
    end else begin
      tx_release_seq <= rty_tx_ack_seq;
      rx_release_seq <= rty_rx_accept_seq;
      tx_replay_seq  <= rty_tx_replay_seq;
      rx_replay_seq  <= rty_rx_replay_seq;
    end
  end

endmodule
