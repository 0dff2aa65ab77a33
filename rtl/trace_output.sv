// ------------------------------------------------------------------------------
// trace_output.sv    AXI4-Stream skid register for trace records
// ------------------------------------------------------------------------------

module trace_output (
  input  logic         clk,
  input  logic         reset,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         read_allowed,
  output logic [255:0] trace_tdata,
  output logic         trace_tvalid,
  output logic         trace_tlast,
  input  logic         trace_tready
);

  logic         skid_valid;
  logic [255:0] skid_data;
  logic         pop;

  assign pop = trace_tvalid && trace_tready;

  // A read issued now arrives next cycle and must find a free register
  assign read_allowed = ({1'b0, trace_tvalid} + {1'b0, skid_valid} + {1'b0, in_valid} - {1'b0, pop}) <= 2'd1;

  // ------------------------------------------------------------------------------
  // Output and skid registers
  // ------------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      trace_tvalid <= 1'b0;
      skid_valid   <= 1'b0;
    end else if (pop || !trace_tvalid) begin
      trace_tvalid <= skid_valid || in_valid;
      skid_valid   <= skid_valid && in_valid;
    end else begin
      skid_valid   <= skid_valid || in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !trace_tvalid) begin
      if (skid_valid) begin
        trace_tdata <= skid_data;
      end else begin
        trace_tdata <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && (skid_valid || (trace_tvalid && !pop))) begin
      skid_data <= in_data;
    end
  end

  assign trace_tlast = trace_tvalid;

endmodule
