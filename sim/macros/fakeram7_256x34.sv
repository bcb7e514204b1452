// Simulation model of the fakeram7_256x34 macro: write without a mask, read before write
module fakeram7_256x34
(
  output logic [33:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [33:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  import ssf_bench_pkg::*;

  logic [33:0] memory [256];
  string fault_seen;
  logic stuck_bit0;

  initial begin
    fault_seen = "";
    stuck_bit0 = 1'b0;
  end

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A planted fault that names this instance makes bit 0 of every word read 0
  /* verilator lint_off BLKSEQ */
  always @(posedge clk) begin
    if (planted_fault != fault_seen) begin
      fault_seen = planted_fault;
      stuck_bit0 = (planted_fault.len() > 0) && contains($sformatf("%m"), planted_fault);
    end
    if (ce_in) begin
      rd_out <= memory[addr_in] & ~34'(stuck_bit0);
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end
  /* verilator lint_on BLKSEQ */

endmodule
