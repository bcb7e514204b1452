// Miter of the BIST controller against a copy with one change (made by mutate_mbist.sh): the same inputs drive
// both, every register starts at 0, and every output must agree in every cycle.
module mbist_miter
  import ssf_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       start,
  input logic       bist_grant,
  input logic [8:0] fail_in
);

  logic       req_a, req_b, busy_a, busy_b, done_a, done_b;
  logic [8:0] fail_a, fail_b;
  bist_bus_t  bist_a, bist_b;

  ssf_mbist u_a (
    .clk(clk), .rst_n(rst_n), .start(start), .bist_req(req_a), .bist_grant(bist_grant), .bist(bist_a),
    .fail_in(fail_in), .busy(busy_a), .done(done_a), .fail(fail_a)
  );

  ssf_mbist_changed u_b (
    .clk(clk), .rst_n(rst_n), .start(start), .bist_req(req_b), .bist_grant(bist_grant), .bist(bist_b),
    .fail_in(fail_in), .busy(busy_b), .done(done_b), .fail(fail_b)
  );

  always_comb begin
    assert ({req_a, busy_a, done_a, fail_a, bist_a} == {req_b, busy_b, done_b, fail_b, bist_b});
  end

endmodule
