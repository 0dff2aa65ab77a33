// ------------------------------------------------------------------------------
// reset_x_tb.sv    Four-state power-on reset with a late divider sync
// ------------------------------------------------------------------------------

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PCLK_HALF      = 5ns;
  localparam realtime RESET_LENGTH   = 40ns;
  localparam int      DIV_SYNC_DELAY = 20;
  localparam int      SETTLE_CYCLES  = 64;

  // Adapter side
  logic         clk_adp   = 1'b0;
  logic         rst_adp_n = 1'b0;
  logic         div_sync  = 1'b0;
  logic [255:0] rx_in_data = '0;
  logic [7:0]   rx_in_ctrl = '0;
  logic [255:0] rx_out_data;
  logic [7:0]   rx_out_ctrl;
  logic [255:0] tx_in_data = '0;
  logic [7:0]   tx_in_ctrl = '0;
  logic [255:0] tx_out_data;
  logic [7:0]   tx_out_ctrl;

  // Retry controller
  logic         rty_tx_ack_valid     = 1'b0;
  logic [7:0]   rty_tx_ack_seq       = '0;
  logic         rty_rx_accept_valid  = 1'b0;
  logic [7:0]   rty_rx_accept_seq    = '0;
  logic         rty_tx_replay_valid  = 1'b0;
  logic [7:0]   rty_tx_replay_seq    = '0;
  logic         rty_rx_replay_valid  = 1'b0;
  logic [7:0]   rty_rx_replay_seq    = '0;

  // Trace port
  logic [255:0] trace_tdata;
  logic         trace_tvalid;
  logic         trace_tlast;
  logic         trace_tready = 1'b1;

  // APB
  logic         pclk        = 1'b0;
  logic         presetn     = 1'b0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // Scan
  logic         scan_clk  = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [7:0]   scan_in   = '0;
  logic [7:0]   scan_out;

  flit_tracer dut (.*);

  // clk_adp period of the speed grade, in ps, from +clk_adp_period_ps
  realtime clk_adp_half;
  string   period_text;

  initial begin
    if (!$value$plusargs("clk_adp_period_ps=%s", period_text) || period_text.atoreal() <= 0.0) begin
      $fatal(1, "no clk_adp period: the run needs +clk_adp_period_ps=PS");
    end
    clk_adp_half = period_text.atoreal() / 2.0 * 1ps;
    $display("clk_adp period %s ps", period_text);
    forever #clk_adp_half clk_adp = ~clk_adp;
  end

  always #PCLK_HALF pclk = ~pclk;

  // Control outputs
  bit checking = 1'b0;
  int unknown  = 0;

  // Once the chains are stitched, scan_out shows the last flop of its chain,
  // which may hold data that no reset clears, so it is checked only before
  logic [7:0] scan_out_checked;

`ifdef RESET_STITCHED_CHAINS
  assign scan_out_checked = '0;
`else
  assign scan_out_checked = scan_out;
`endif

  task automatic check_controls(string clock);
    if ($isunknown({rx_out_ctrl, tx_out_ctrl, trace_tvalid, trace_tlast, apb_pready, apb_pslverr, scan_out_checked})) begin
      unknown++;
      if (unknown <= 10) begin
        $display("%t %s: rx_out_ctrl=%b tx_out_ctrl=%b trace_tvalid=%b trace_tlast=%b apb_pready=%b apb_pslverr=%b scan_out=%b",
                 $realtime, clock, rx_out_ctrl, tx_out_ctrl, trace_tvalid, trace_tlast, apb_pready, apb_pslverr, scan_out);
      end
    end
  endtask

  always @(negedge clk_adp) begin
    if (checking) begin
      check_controls("clk_adp");
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      check_controls("pclk");
    end
  end

  // Power-on sequence
  initial begin
    #RESET_LENGTH;
    checking = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk_adp);
    rst_adp_n = 1'b1;

    repeat (DIV_SYNC_DELAY) @(negedge clk_adp);
    div_sync = 1'b1;
    @(negedge clk_adp);
    div_sync = 1'b0;
    repeat (SETTLE_CYCLES) @(negedge clk_adp);

    // First APB read after both resets
    @(negedge pclk);
    apb_psel  = 1'b1;
    apb_paddr = 12'h000;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int wait_cycle = 0; wait_cycle < 16; wait_cycle++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(negedge pclk);

    if (unknown > 0) begin
      $fatal(1, "RESET X FAIL: %0d samples with an unknown control output", unknown);
    end
    $display("RESET X PASS");
    $finish;
  end

endmodule
