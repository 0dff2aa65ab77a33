// ------------------------------------------------------------------------------
// gearbox.sv    Pairs mirror read beats for the half-rate filter
// ------------------------------------------------------------------------------

module gearbox (
  input  logic         clk,
  input  logic         reset,
  input  logic [1:0]   phase,
  input  logic         hold,
  input  logic         read_valid,
  input  logic [255:0] read_data,
  input  logic [2:0]   read_beat,
  input  logic [7:0]   read_seq,
  input  logic [47:0]  read_timestamp,
  output logic         pair_valid,
  output logic [511:0] pair_data,
  output logic [1:0]   pair_quarter,
  output logic [7:0]   pair_seq,
  output logic [47:0]  pair_timestamp
);

  logic [255:0] even_data;
  logic         odd_beat;
  logic         load;

  assign odd_beat = read_valid && read_beat[0];

  // The launch registers below are sampled on clk_h, so they load only at the
  // end of a phase 1 or 3 cycle, reset included. This keeps them stable over
  // every clk_h edge and backs the hold multicycle on the crossing.
  //
  // A read-out pause holds them at both such edges of the pause, because the
  // filter does not take the pair at the clk_h edges between them and the
  // mirror repeats an even beat meanwhile.
  assign load = phase[0] && !hold;

  // Even beat hold
  always_ff @(posedge clk) begin
    if (read_valid && !read_beat[0] && !hold) begin
      even_data <= read_data;
    end
  end

  // Pair valid
  always_ff @(posedge clk) begin
    if (load) begin
      if (reset) begin
        pair_valid <= 1'b0;
      end else begin
        pair_valid <= odd_beat;
      end
    end
  end

  // Pair sideband
  always_ff @(posedge clk) begin
    if (load) begin
      if (reset) begin
        pair_quarter   <= '0;
        pair_seq       <= '0;
        pair_timestamp <= '0;
      end else if (odd_beat) begin
        pair_quarter   <= read_beat[2:1];
        pair_seq       <= read_seq;
        pair_timestamp <= read_timestamp;
      end
    end
  end

  // Pair data
  always_ff @(posedge clk) begin
    if (load && odd_beat) begin
      pair_data <= {read_data, even_data};
    end
  end

  // Crossing checks

  // Case equality, because pair_data has no reset and stays unknown in a
  // four-state simulation until the first pair loads it.
  launch_on_odd_phase : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    $past(phase[0])
      || (pair_valid === $past(pair_valid)
          && pair_quarter === $past(pair_quarter)
          && pair_seq === $past(pair_seq)
          && pair_timestamp === $past(pair_timestamp)
          && pair_data === $past(pair_data))
  );

  // A pause repeats an even beat into cycles of phase 1 and 3
  odd_beat_on_odd_phase : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    !read_valid || (hold ? !read_beat[0] : (read_beat[0] == phase[0]))
  );

endmodule
