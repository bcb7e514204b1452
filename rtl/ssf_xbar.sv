// Request crossbar from the two ingress registers to the four banks, and return crossbar.
// When both ports pick one bank, the one that waited last edge wins outright, otherwise
// the favoured port wins and the favour passes to the other. The same rule is evaluated
// on the ports' contents after the coming edge, so each port knows whether its ingress
// register will issue at the edge after and can set its ready flop for it.
module ssf_xbar
  import ssf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // Ingress registers
  input  logic [1:0]                      ing_valid,
  input  logic [1:0][1:0]                 ing_bank,
  input  logic [1:0][SID_W-1:0]           ing_sid,
  input  logic [1:0][SLOT_W-1:0]          ing_slot,
  output logic [1:0]                      ing_issue,

  // Arbitration forecast for the edge after the coming one
  input  logic [1:0]                      next_valid,
  input  logic [1:0][1:0]                 next_bank,
  output logic [1:0]                      next_lose,

  // Lookups and maintenance slots at the banks
  output logic [BANKS-1:0]                lk_valid,
  output logic [BANKS-1:0]                lk_port,
  output logic [BANKS-1:0][SLOT_W-1:0]    lk_slot,
  output logic [BANKS-1:0][SID_W-1:0]     lk_sid,
  input  logic [BANKS-1:0]                mt_slot_req,
  output logic [BANKS-1:0]                mt_slot_grant,
  input  logic [BANKS-1:0]                mt_slot_force,
  output logic                            mt_force,

  // Bank results
  input  logic [BANKS-1:0]                res_valid,
  input  logic [BANKS-1:0]                res_port,
  input  logic [BANKS-1:0][SLOT_W-1:0]    res_slot,
  input  logic [BANKS-1:0]                res_hit,
  input  logic [BANKS-1:0][ENTRY_W-1:0]   res_entry,
  input  logic [BANKS-1:0]                res_data_corrected,
  input  logic [BANKS-1:0]                res_data_uncorrectable,
  input  logic [BANKS-1:0]                res_tag_error,

  // Returns toward each port's result register
  output logic [1:0]                      rx_valid,
  output logic [1:0][SLOT_W-1:0]          rx_slot,
  output logic [1:0]                      rx_hit,
  output logic [1:0][ENTRY_W-1:0]         rx_entry,
  output logic [2:0]                      ecc_event
);

  logic       favour_q;
  logic [1:0] waited_q;
  logic       conflict;
  logic       second_wins;
  logic [1:0] waited_next;
  logic       favour_next;
  logic       next_conflict;
  logic       next_second_wins;

  // Arbitration of the coming edge
  assign conflict = ing_valid[0] & ing_valid[1] & (ing_bank[0] == ing_bank[1]);
  assign second_wins = waited_q[1] | (~waited_q[0] & favour_q);
  assign ing_issue[0] = ing_valid[0] & ~(conflict & second_wins);
  assign ing_issue[1] = ing_valid[1] & ~(conflict & ~second_wins);

  assign waited_next = ing_valid & ~ing_issue;
  assign favour_next = (conflict & ~waited_q[0] & ~waited_q[1]) ? ~favour_q : favour_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favour_q <= 1'b0;
      waited_q <= '0;
    end else begin
      favour_q <= favour_next;
      waited_q <= waited_next;
    end
  end

  // Forecast of the edge after: the same rule on the contents after the coming edge
  assign next_conflict = next_valid[0] & next_valid[1] & (next_bank[0] == next_bank[1]);
  assign next_second_wins = waited_next[1] | (~waited_next[0] & favour_next);
  assign next_lose[0] = next_conflict & next_second_wins;
  assign next_lose[1] = next_conflict & ~next_second_wins;

  // Request crossbar
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic first;
      logic second;
      first = ing_issue[0] & (ing_bank[0] == 2'(b));
      second = ing_issue[1] & (ing_bank[1] == 2'(b));
      lk_valid[b] = first | second;
      lk_port[b] = second;
      lk_slot[b] = second ? ing_slot[1] : ing_slot[0];
      lk_sid[b] = second ? ing_sid[1] : ing_sid[0];
      mt_slot_grant[b] = mt_slot_req[b] & ~(ing_valid[0] & (ing_bank[0] == 2'(b)))
                                        & ~(ing_valid[1] & (ing_bank[1] == 2'(b)));
    end
  end

  assign mt_force = |mt_slot_force;

  // Return crossbar; a port issues at most one lookup an edge and every bank has the
  // same latency, so at most one bank returns to a port in a cycle
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      rx_valid[p] = 1'b0;
      rx_slot[p] = '0;
      rx_hit[p] = 1'b0;
      rx_entry[p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (res_valid[b] && res_port[b] == 1'(p)) begin
          rx_valid[p] = 1'b1;
          rx_slot[p] = rx_slot[p] | res_slot[b];
          rx_hit[p] = rx_hit[p] | res_hit[b];
          rx_entry[p] = rx_entry[p] | res_entry[b];
        end
      end
    end
  end

  // ECC events toward ECC_STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_event <= '0;
    end else begin
      ecc_event <= {|(res_valid & res_tag_error), |(res_valid & res_data_uncorrectable),
                    |(res_valid & res_data_corrected)};
    end
  end

  // Return checks
  for (genvar p = 0; p < 2; p++) begin : g_check
    logic [BANKS-1:0] returning;

    assign returning = res_valid & (p == 0 ? ~res_port : res_port);

    a_one_return: assert property (@(posedge clk) disable iff (!rst_n)
      (returning & (returning - 1'b1)) == '0)
      else $error("two banks returned to one port in a cycle");
  end

endmodule
