// BIST collar in front of one SRAM macro
module ssf_mbist_collar
  import ssf_pkg::*;
#(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  bist_bus_t        bist,
  input  logic             func_ce,
  input  logic             func_we,
  input  logic [7:0]       func_addr,
  input  logic [WIDTH-1:0] func_wd,
  output logic             mem_ce,
  output logic             mem_we,
  output logic [7:0]       mem_addr,
  output logic [WIDTH-1:0] mem_wd,
  input  logic [WIDTH-1:0] mem_rd,
  output logic             fail
);

  // Bus register beside the macro. The keep attribute stops flat synthesis
  // from merging the nine collars' registers into one far-away copy.
  logic       bist_en;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic       bist_check;
  logic       bist_clear;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
    end else begin
      bist_en <= bist.en;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    bist_ce <= bist.ce;
    bist_we <= bist.we;
    bist_addr <= bist.addr;
    bist_data <= bist.data;
    bist_check <= bist.check;
    bist_clear <= bist.clear;
  end

  // Macro pins
  assign mem_ce = bist_en ? bist_ce : func_ce;
  assign mem_we = bist_en ? bist_we : func_we;
  assign mem_addr = bist_en ? bist_addr : func_addr;
  assign mem_wd = bist_en ? {WIDTH{bist_data}} : func_wd;

  // Compare the read data in the cycle after the macro sampled the read
  logic read_checked;
  logic read_expect;

  (* keep *) always_ff @(posedge clk) begin
    read_checked <= bist_check;
    read_expect <= bist_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (read_checked && mem_rd != {WIDTH{read_expect}}) begin
      fail <= 1'b1;
    end
  end

endmodule
