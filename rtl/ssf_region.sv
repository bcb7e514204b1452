// Region checker for both ports.
// Each ingress register's page is compared with every region's base and limit, and the
// two compare bits of each region are registered at the issuing edge. The joined region
// bits then follow the bank pipeline, so they reach the result stage together with the
// lookup that was issued at that edge.
module ssf_region
  import ssf_pkg::*;
#(
  parameter int REGIONS = 20
) (
  input  logic                              clk,

  input  logic [1:0][L2PTR_W-1:0]           page,
  input  logic [REGIONS-1:0]                region_en,
  input  logic [REGIONS-1:0][L2PTR_W-1:0]   region_base,
  input  logic [REGIONS-1:0][L2PTR_W-1:0]   region_limit,

  output logic [1:0][REGIONS-1:0]           region_hit
);

  // Stages from the bank request register (edge 1) to the port result register (edge 5)
  localparam int DELAY = 4;

  logic [1:0][REGIONS-1:0] above_base_q;
  logic [1:0][REGIONS-1:0] below_limit_q;
  logic [1:0][REGIONS-1:0] delay_q [DELAY];

  // Compare
  for (genvar p = 0; p < 2; p++) begin : g_port
    for (genvar r = 0; r < REGIONS; r++) begin : g_region
      always_ff @(posedge clk) begin
        above_base_q[p][r] <= page[p] >= region_base[r];
        below_limit_q[p][r] <= page[p] <= region_limit[r];
      end
    end

    // Join and align with the lookup
    always_ff @(posedge clk) begin
      delay_q[0][p] <= above_base_q[p] & below_limit_q[p] & region_en;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i < DELAY; i++) begin
      delay_q[i] <= delay_q[i-1];
    end
  end

  assign region_hit = delay_q[DELAY-1];

endmodule
