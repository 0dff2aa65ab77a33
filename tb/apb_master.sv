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

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    start_time = 0;
    end_time = 0;
    busy = 0;
  end

  // The setup cycle starts at the next pclk edge
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data, output bit error, output int waits);
    @(posedge pclk);
    busy = 1;
    start_time = $realtime;
    #(DRIVE_DELAY);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write_data;
    @(posedge pclk);
    #(DRIVE_DELAY);
    penable = 1'b1;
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
      waits++;
      if (waits > WAIT_LIMIT)
        bench_fail($sformatf("APB access to %03h not completed after %0d wait states", address, waits));
      @(posedge pclk);
    end
    @(posedge pclk);
    end_time = $realtime;
    busy = 0;
    #(DRIVE_DELAY);
    psel = 1'b0;
    penable = 1'b0;
    paddr = 12'(random32());
    pwdata = random32();
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] value, output bit error, output int waits);
    logic [31:0] ignored;
    access(1'b1, address, value, ignored, error, waits);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value, output bit error, output int waits);
    access(1'b0, address, random32(), value, error, waits);
  endtask

endmodule
