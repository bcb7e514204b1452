// Held read data and error of the register port, bound into ssf_reg_port for RTL runs of the top-level bench
//
// The word and error that clk_fab holds for an access must not change from the acknowledge until the request has
// fallen in clk_fab, in the fab reset or out of it, since clk_cfg takes them at an edge that only the two-flop
// acknowledge bounds. The sign-off bench reaches no signal inside the design and also runs on netlists, so this
// check is built only by tests/reg_hold/reg_hold.py.
module ssf_reg_port_hold (
  input logic        clk_fab,
  input logic        fab_rst_n,
  input logic        req_fab,
  input logic        ack_fab,
  input logic [31:0] rdata_fab,
  input logic        err_fab
);

  bit          holding = 1'b0;
  bit          reset_seen = 1'b0;
  logic [31:0] held_rdata;
  logic        held_err;
  int          windows = 0;
  int          windows_reset = 0;

  // Sampled at the falling edge, after the rising edge's updates
  always @(negedge clk_fab) begin
    if (holding) begin
      if (!fab_rst_n) begin
        reset_seen = 1'b1;
      end
      if (rdata_fab !== held_rdata || err_fab !== held_err) begin
        $error("held read data %08h and error %b of an acknowledged access changed to %08h and %b before the request fell%s",
               held_rdata, held_err, rdata_fab, err_fab, reset_seen ? ", with the fab reset asserted" : "");
        held_rdata = rdata_fab;
        held_err = err_fab;
      end
      if (!req_fab) begin
        holding = 1'b0;
        windows_reset += reset_seen;
      end
    end else if (ack_fab && req_fab) begin
      holding = 1'b1;
      reset_seen = !fab_rst_n;
      held_rdata = rdata_fab;
      held_err = err_fab;
      windows++;
    end
  end

  final begin
    $display("HELD %0d acknowledges, %0d of them with the fab reset asserted before the request fell", windows,
             windows_reset);
  end

endmodule

bind ssf_reg_port ssf_reg_port_hold u_hold (.*);
