// ------------------------------------------------------------------------------
// apb_master.sv    APB3 master on pclk
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module apb_master #(
  parameter realtime DRIVE_DELAY = 1.0,
  parameter int      WAIT_LIMIT  = 400
) (
  input  logic        pclk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import tracer_bench_pkg::*;

  // Times of the last access, from the start of its setup cycle to its completing edge
  realtime start_time;
  realtime end_time;
  int      busy;

  // access runs in its caller's class process, so it sets these levels and the
  // bus follows them here, where the simulator sees the write
  logic        psel_level;
  logic        penable_level;
  logic        pwrite_level;
  logic [11:0] paddr_level;
  logic [31:0] pwdata_level;
  event        bus_update;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    psel_level = 1'b0;
    penable_level = 1'b0;
    pwrite_level = 1'b0;
    paddr_level = '0;
    pwdata_level = '0;
    start_time = 0;
    end_time = 0;
    busy = 0;
  end

  always @(bus_update) begin
    psel = psel_level;
    penable = penable_level;
    pwrite = pwrite_level;
    paddr = paddr_level;
    pwdata = pwdata_level;
  end

  // One transfer, from its setup phase in the cycle after the current pclk edge
  // to its completing edge. The bus stays selected, so another transfer can follow
  // with no idle cycle.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data, output bit error, output int waits);
    #(DRIVE_DELAY);
    psel_level = 1'b1;
    penable_level = 1'b0;
    pwrite_level = write;
    paddr_level = address;
    pwdata_level = write_data;
    -> bus_update;
    @(posedge pclk);
    #(DRIVE_DELAY);
    penable_level = 1'b1;
    -> bus_update;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1) begin
        read_data = prdata;
        error = (pslverr === 1'b1);
        if (pslverr !== 1'b0 && pslverr !== 1'b1)
          bench_fail($sformatf("apb_pslverr unknown at completion of access to %03h", address));
        break;
      end
      // Release 1.3 holds apb_pslverr low in every wait state, as the APB
      // protocol recommends for a cycle in which the master does not sample it
      if (pslverr !== 1'b0)
        bench_fail($sformatf("apb_pslverr not low in wait state %0d of the access to %03h", waits + 1, address));
      waits++;
      if (waits > WAIT_LIMIT)
        bench_fail($sformatf("APB access to %03h not completed after %0d wait states", address, waits));
      @(posedge pclk);
    end
    @(posedge pclk);
  endtask

  task automatic release_bus();
    end_time = $realtime;
    busy = 0;
    #(DRIVE_DELAY);
    psel_level = 1'b0;
    penable_level = 1'b0;
    paddr_level = 12'(random32());
    pwdata_level = random32();
    -> bus_update;
  endtask

  // The setup cycle starts at the next pclk edge
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data, output bit error, output int waits);
    @(posedge pclk);
    busy = 1;
    start_time = $realtime;
    transfer(write, address, write_data, read_data, error, waits);
    release_bus();
  endtask

  // Two transfers, the second setup phase straight after the first completing edge
  task automatic back_to_back(input bit first_write, input logic [11:0] first_address, input logic [31:0] first_value,
                              output logic [31:0] first_read, output bit first_error,
                              input bit second_write, input logic [11:0] second_address, input logic [31:0] second_value,
                              output logic [31:0] second_read, output bit second_error);
    int waits;
    @(posedge pclk);
    busy = 1;
    start_time = $realtime;
    transfer(first_write, first_address, first_value, first_read, first_error, waits);
    transfer(second_write, second_address, second_value, second_read, second_error, waits);
    release_bus();
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] value, output bit error, output int waits);
    logic [31:0] ignored;
    access(1'b1, address, value, ignored, error, waits);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value, output bit error, output int waits);
    access(1'b0, address, random32(), value, error, waits);
  endtask

endmodule
