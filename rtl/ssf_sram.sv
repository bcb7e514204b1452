// Single-port 256-row SRAM behind one wrapper for the three macro widths
module ssf_sram #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wd,
  output logic [WIDTH-1:0] rd
);

  if (WIDTH == 128) begin : g_macro
    fakeram_256x128 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wd),
      .rd_out  (rd)
    );
  end else if (WIDTH == 64) begin : g_macro
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wd),
      .rd_out  (rd)
    );
  end else if (WIDTH == 34) begin : g_macro
    fakeram7_256x34 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wd),
      .rd_out  (rd)
    );
  end

endmodule
