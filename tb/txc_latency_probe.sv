// ------------------------------------------------------------------
// txc_latency_probe.sv
// Walker to output FIFO latency around the testbench
// ------------------------------------------------------------------

`timescale 1ns/1ps

module txc_latency_probe;

  localparam int LINE_PIXELS = 1920;
  localparam int MOST_CYCLES = 64;

  txc_tb u_bench ();

  // ------------------------------------------------------------------
  // Cycle counts
  // ------------------------------------------------------------------

  // Each clk_core cycle is sampled at its falling edge, where the walker
  // step and the FIFO write that the next rising edge performs are settled.
  longint advancing_cycles = 0;
  longint core_cycles      = 0;
  int     walker_lines     = 0;

  longint walker_advancing [LINE_PIXELS];
  longint walker_core      [LINE_PIXELS];
  int     walker_line      [LINE_PIXELS];

  int     written_pixel    = 0;
  longint pixels_measured  = 0;
  int     lines_measured   = 0;
  longint unpaired         = 0;
  int     advancing_least  = MOST_CYCLES;
  int     advancing_most   = 0;
  int     core_least       = MOST_CYCLES;
  int     core_most        = 0;
  longint advancing_histogram [MOST_CYCLES + 1];

  initial begin
    for (int index = 0; index < LINE_PIXELS; index++)
      walker_line[index] = -1;
    for (int index = 0; index <= MOST_CYCLES; index++)
      advancing_histogram[index] = 0;
  end

  // ------------------------------------------------------------------
  // Walker pixels and FIFO writes
  // ------------------------------------------------------------------

  always @(negedge u_bench.clk_core) begin
    int advancing;
    int core;

    core_cycles++;
    if (u_bench.dut.u_walker.advance)
      advancing_cycles++;

    if (!u_bench.dut.line_rst_n) begin
      written_pixel = 0;
    end
    else begin
      if (u_bench.dut.u_walker.line_start)
        walker_lines++;

      // pixel x of the walker, the cycle that drives its bank address
      if (u_bench.dut.u_walker.step && u_bench.dut.u_walker.pixel_count < LINE_PIXELS) begin
        walker_advancing[u_bench.dut.u_walker.pixel_count] = advancing_cycles;
        walker_core[u_bench.dut.u_walker.pixel_count]      = core_cycles;
        walker_line[u_bench.dut.u_walker.pixel_count]      = walker_lines;
      end

      // output pixel x of the line two periods back, written into the FIFO
      if (u_bench.dut.u_fifo.write) begin
        if (walker_line[written_pixel] == walker_lines) begin
          // both end cycles count, as in LINE_CYCLES
          advancing = int'(advancing_cycles - walker_advancing[written_pixel]) + 1;
          core      = int'(core_cycles - walker_core[written_pixel]) + 1;
          pixels_measured++;
          advancing_histogram[advancing > MOST_CYCLES ? MOST_CYCLES : advancing]++;
          if (advancing < advancing_least)
            advancing_least = advancing;
          if (advancing > advancing_most)
            advancing_most = advancing;
          if (core < core_least)
            core_least = core;
          if (core > core_most)
            core_most = core;
        end
        else begin
          unpaired++;
        end
        if (u_bench.dut.u_fifo.write_last || written_pixel == LINE_PIXELS - 1) begin
          if (!u_bench.dut.u_fifo.write_last || written_pixel != LINE_PIXELS - 1)
            unpaired++;
          written_pixel = 0;
          lines_measured++;
        end
        else begin
          written_pixel++;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Figures
  // ------------------------------------------------------------------

  final begin
    $display("LATENCY pixels %0d lines %0d unpaired %0d", pixels_measured, lines_measured, unpaired);
    $display("LATENCY advancing_cycles min %0d max %0d", advancing_least, advancing_most);
    $display("LATENCY core_cycles min %0d max %0d", core_least, core_most);
    for (int index = 0; index <= MOST_CYCLES; index++)
      if (advancing_histogram[index] != 0)
        $display("LATENCY histogram %0d advancing cycles: %0d pixels", index, advancing_histogram[index]);
  end

endmodule
