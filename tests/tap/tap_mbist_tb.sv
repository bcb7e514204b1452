// TAP pin sequence on the ssf netlist: one TMS and TDI pair per tck cycle, TDO taken at each falling edge
`timescale 1ns / 1ps

module tap_mbist_tb;

  import ssf_bench_pkg::*;

  `include "ssf_ports.svh"

  ssf dut (.*);

  localparam real FAB_HALF_NS = 0.469;
  localparam real CFG_HALF_NS = 2.5;
  localparam real TCK_HALF_NS = 10.0;
  localparam real RESET_NS = 40.0;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;

  int vectors;
  int trace;
  int start_row;
  string planted;
  longint fab_cycle;
  longint start_cycle;
  longint busy_rise;
  longint busy_fall;
  int row;
  bit sequence_done;

  // Clocks, with the three phases unrelated
  initial begin
    clk_fab = 1'b0;
    #0.13;
    forever #(FAB_HALF_NS) clk_fab = ~clk_fab;
  end

  initial begin
    clk_cfg = 1'b0;
    #1.7;
    forever #(CFG_HALF_NS) clk_cfg = ~clk_cfg;
  end

  initial begin
    tck = 1'b0;
    #3.1;
    forever #(TCK_HALF_NS) tck = ~tck;
  end

  always @(posedge clk_fab) begin
    fab_cycle <= fab_cycle + 1;
  end

  // Register port STATUS read, four-phase, driven and sampled at the falling edge of clk_cfg
  task automatic read_status(output logic [31:0] data);
    @(negedge clk_cfg);
    reg_addr = STATUS_ADDRESS;
    reg_we = 1'b0;
    reg_req = 1'b1;
    do @(negedge clk_cfg); while (reg_ack !== 1'b1);
    data = reg_rdata;
    reg_req = 1'b0;
    do @(negedge clk_cfg); while (reg_ack !== 1'b0);
  endtask

  // BIST_BUSY timing, read over the register port beside the TAP sequence
  initial begin
    logic [31:0] status;
    busy_rise = -1;
    busy_fall = -1;
    wait (rst_cfg_n === 1'b1 && rst_fab_n === 1'b1);
    while (!sequence_done) begin
      read_status(status);
      if (status[2] === 1'b1 && busy_rise < 0) begin
        busy_rise = fab_cycle;
      end
      if (status[2] === 1'b0 && busy_rise >= 0 && busy_fall < 0) begin
        busy_fall = fab_cycle;
      end
    end
  end

  initial begin
    int tms_value;
    int tdi_value;
    string path;
    fab_cycle = 0;
    start_cycle = -1;
    row = -1;
    sequence_done = 1'b0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors");
    end
    if (!$value$plusargs("start_row=%d", start_row)) begin
      $fatal(1, "no +start_row");
    end
    if (!$value$plusargs("planted=%s", planted)) begin
      planted = "";
    end
    vectors = $fopen(path, "r");
    if (vectors == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    trace = $fopen("tap_trace.txt", "w");

    // Function mode, every reset low, TMS at 1 while trst_n rises
    inputs_low();
    tms = 1'b1;
    #(RESET_NS);
    rst_fab_n = 1'b1;
    rst_cfg_n = 1'b1;
    trst_n = 1'b1;

    // Each line: TMS, TDI and the TDO and tdo_en seen at the falling edge before that row's rising edge
    row = 0;
    while ($fscanf(vectors, "%d %d", tms_value, tdi_value) == 2) begin
      @(negedge tck);
      $fdisplay(trace, "%0d %0d %0d %b %b %0d", row, tms_value, tdi_value, tdo, tdo_en, fab_cycle);
      tms = tms_value[0];
      tdi = tdi_value[0];
      @(posedge tck);

      // START is written at the rising edge of its row in Update-DR
      if (row == start_row) begin
        start_cycle = fab_cycle;
        planted_fault = planted;
      end
      row++;
    end
    @(negedge tck);
    $fdisplay(trace, "%0d - - %b %b %0d", row, tdo, tdo_en, fab_cycle);
    sequence_done = 1'b1;
    $fclose(trace);
    $fclose(vectors);
    $display("ROWS %0d", row);
    $display("START_CYCLE %0d", start_cycle);
    $display("BUSY_RISE %0d", busy_rise);
    $display("BUSY_FALL %0d", busy_fall);
    $display("END_NS %0.1f", $realtime);
    $finish;
  end

endmodule
