// Shift-mode testbench for the ssf netlist: random bits into every scan_in, every scan_out recorded
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "ssf_ports.svh"

  ssf dut (.*);

  int cycles;
  int trace;
  logic [31:0] state [12];
  logic scan_clock;

  // One 100 MHz clock on all three clock pins
  initial scan_clock = 1'b0;
  always #5 scan_clock = ~scan_clock;
  assign clk_fab = scan_clock;
  assign clk_cfg = scan_clock;
  assign tck = scan_clock;

  function automatic logic next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles");
    end
    trace = $fopen("scan_trace.txt", "w");
    for (int chain = 0; chain < 12; chain++) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1);
    end
    inputs_low();
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_fab_n = 1'b1;
    rst_cfg_n = 1'b1;
    trst_n = 1'b1;
    tms = 1'b1;

    // Each line: the scan_out seen before the edge, then the scan_in shifted at it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clock);
      for (int chain = 0; chain < 12; chain++) begin
        scan_in[chain] = next_bit(chain);
      end
      $fdisplay(trace, "%03h %03h", scan_out, scan_in);
    end
    $fclose(trace);
    $finish;
  end

endmodule
