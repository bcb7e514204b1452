// Four-state reset check of ssf: control outputs known during and after reset, with tck held at 0
`timescale 1ns / 1ps

module four_state_tb;

  `include "ssf_ports.svh"

  ssf dut (.*);

  localparam real FAB_HALF_NS = 0.469;
  localparam real CFG_HALF_NS = 2.5;
  localparam real RESET_MIN_NS = 20.0;
  localparam real RELEASE_NS = 60.0;
  localparam int CYCLES_AFTER = 1000;

  int errors;
  int samples;
  int fab_cycles;
  real ready_ns [3];

  initial begin
    clk_fab = 1'b0;
    forever #(FAB_HALF_NS) clk_fab = ~clk_fab;
  end

  initial begin
    clk_cfg = 1'b0;
    forever #(CFG_HALF_NS) clk_cfg = ~clk_cfg;
  end

  // Unknown or floating, checked one bit at a time because Icarus reduces concatenations wrongly
  function automatic bit unknown(logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  task automatic check(string phase);
    string names [11];
    logic values [11];
    values = '{ar_ready, aw_ready, tu_ar_valid, tu_aw_valid, wlk_arvalid, wlk_rready, cmd_ready,
               cmd_sync_valid, reg_ack, tdo_en, tdo};
    names = '{"ar_ready", "aw_ready", "tu_ar_valid", "tu_aw_valid", "wlk_arvalid", "wlk_rready", "cmd_ready",
              "cmd_sync_valid", "reg_ack", "tdo_en", "tdo"};
    samples++;
    for (int i = 0; i < 11; i++) begin
      if (unknown(values[i])) begin
        errors++;
        if (errors <= 20) begin
          $display("%0.3f ns %s: %s is %b", $realtime, phase, names[i], values[i]);
        end
      end
    end
  endtask

  // All three resets asserted from the start, clocks clk_fab and clk_cfg running, tck stopped at 0
  initial begin
    inputs_low();
    tck = 1'b0;
    tms = 1'b1;
    errors = 0;
    samples = 0;
    ready_ns = '{-1.0, -1.0, -1.0};

    #(RESET_MIN_NS);
    while ($realtime < RELEASE_NS) begin
      @(negedge clk_fab);
      check("in reset");
    end
    rst_fab_n = 1'b1;
    rst_cfg_n = 1'b1;
    trst_n = 1'b1;

    for (fab_cycles = 0; fab_cycles < CYCLES_AFTER; fab_cycles++) begin
      @(negedge clk_fab);
      check("after release");
      if (ready_ns[0] < 0 && ar_ready === 1'b1) ready_ns[0] = $realtime - RELEASE_NS;
      if (ready_ns[1] < 0 && aw_ready === 1'b1) ready_ns[1] = $realtime - RELEASE_NS;
      if (ready_ns[2] < 0 && cmd_ready === 1'b1) ready_ns[2] = $realtime - RELEASE_NS;
    end

    $display("%0d samples of 11 outputs at clk_fab falling edges, from %0.0f ns in reset to %0d cycles after release at %0.0f ns",
             samples, RESET_MIN_NS, CYCLES_AFTER, RELEASE_NS);
    $display("ready after release: ar_ready %0.1f ns, aw_ready %0.1f ns, cmd_ready %0.1f ns (-1: never)",
             ready_ns[0], ready_ns[1], ready_ns[2]);
    if (ready_ns[0] < 0 || ready_ns[1] < 0 || ready_ns[2] < 0) begin
      $display("a ready did not rise within %0d clk_fab cycles of release", CYCLES_AFTER);
      errors++;
    end
    if (errors != 0) begin
      $display("FOUR-STATE FAIL: %0d unknown control output samples or missing readies", errors);
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
