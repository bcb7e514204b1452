// One ingress port: the ingress register, the in-flight buffer and the ready flop.
// A request is accepted into the ingress register and into a free in-flight buffer
// slot at one edge; only its StreamID, bank and slot go to the banks, the rest waits
// in the slot until the TU takes the result. Ready is computed one edge ahead from the
// pins, the crossbar's forecast of the coming arbitration and the free slot count.
module ssf_ingress
  import ssf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Request pins
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [ADDR_W-1:0]   in_addr,
  input  logic [ID_W-1:0]     in_id,
  input  logic [7:0]          in_len,
  input  logic [2:0]          in_size,
  input  logic [1:0]          in_burst,
  input  logic [2:0]          in_prot,
  input  logic [3:0]          in_cache,
  input  logic [SID_W-1:0]    in_sid,
  input  logic [SID_W-1:0]    in_ssid,
  input  logic                in_ssidv,

  // Ingress register toward the crossbar and the region checker
  output logic                ing_valid,
  output logic [1:0]          ing_bank,
  output logic [SID_W-1:0]    ing_sid,
  output logic [SLOT_W-1:0]   ing_slot,
  output logic [L2PTR_W-1:0]  ing_page,
  input  logic                ing_issue,

  // Contents after the coming edge, and the crossbar's forecast for the edge after
  output logic                next_valid,
  output logic [1:0]          next_bank,
  input  logic                next_lose,

  // Conditions that hold ready low
  input  logic                hold_lookups,
  input  logic                mt_force,
  input  logic                replay_block,

  // Replay of the miss queue head
  input  logic                replay_valid,
  input  logic [SLOT_W-1:0]   replay_slot,
  input  logic [SID_W-1:0]    replay_sid,
  output logic                replay_take,

  // Slot return when the TU takes a result
  input  logic                take_valid,
  input  logic [SLOT_W-1:0]   take_slot,
  output logic [SLOTS-1:0]    slot_busy,

  // Slot read for the port result register
  input  logic [SLOT_W-1:0]   early_slot,
  output logic [ID_W-1:0]     early_id,
  output logic [SID_W-1:0]    early_sid,
  output logic                early_ssidv,
  output logic [2:0]          early_prot,
  output logic [3:0]          early_cache,

  // Slot read for the output pins
  input  logic [SLOT_W-1:0]   out_slot,
  output logic [ADDR_W-1:0]   out_addr,
  output logic [ID_W-1:0]     out_id,
  output logic [7:0]          out_len,
  output logic [2:0]          out_size,
  output logic [1:0]          out_burst,
  output logic [SID_W-1:0]    out_sid,
  output logic [SID_W-1:0]    out_ssid,
  output logic                out_ssidv
);

  typedef struct packed {
    logic [ADDR_W-1:0] addr;
    logic [ID_W-1:0]   id;
    logic [7:0]        len;
    logic [2:0]        size;
    logic [1:0]        burst;
    logic [2:0]        prot;
    logic [3:0]        cache;
    logic [SID_W-1:0]  sid;
    logic [SID_W-1:0]  ssid;
    logic              ssidv;
  } request_t;

  logic                ready_q;
  logic                accept;
  logic [SLOTS-1:0]    free_q;
  logic [3:0]          free_count_q;
  logic                free_one_q;
  logic                free_two_q;
  logic [SLOTS-1:0]    alloc;
  logic [SLOT_W-1:0]   alloc_slot;
  logic                credit_ok;
  logic                valid_q;
  logic [1:0]          bank_q;
  logic [SID_W-1:0]    sid_q;
  logic [SLOT_W-1:0]   slot_q;
  logic [L2PTR_W-1:0]  page_q;
  logic [ADDR_W-1:0]   slot_addr [SLOTS];
  logic [ID_W-1:0]     slot_id [SLOTS];
  logic [7:0]          slot_len [SLOTS];
  logic [2:0]          slot_size [SLOTS];
  logic [1:0]          slot_burst [SLOTS];
  logic [2:0]          slot_prot [SLOTS];
  logic [3:0]          slot_cache [SLOTS];
  logic [SID_W-1:0]    slot_sid [SLOTS];
  logic [SID_W-1:0]    slot_ssid [SLOTS];
  logic                slot_ssidv [SLOTS];
  logic [SLOTS-1:0]    slot_clk;

  assign accept = in_valid & ready_q;

  // Lowest free slot
  always_comb begin
    alloc = '0;
    alloc_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (free_q[s]) begin
        alloc = '0;
        alloc[s] = 1'b1;
        alloc_slot = SLOT_W'(s);
      end
    end
  end

  // Replay loads only at an edge where ready was low and the register frees
  assign replay_take = replay_valid & ~ready_q & ~hold_lookups & ~mt_force & (~valid_q | ing_issue);

  // Contents after the coming edge
  assign next_valid = accept | replay_take | (valid_q & ~ing_issue);

  always_comb begin
    if (accept) begin
      next_bank = bank_of(in_sid);
    end else if (replay_take) begin
      next_bank = bank_of(replay_sid);
    end else begin
      next_bank = bank_q;
    end
  end

  // Ready for the edge after the coming one
  assign credit_ok = free_two_q | (free_one_q & ~accept) | take_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= credit_ok & ~next_lose & ~hold_lookups & ~mt_force & ~replay_block;
    end
  end

  assign in_ready = ready_q & rst_n;

  // Ingress register
  logic [L2PTR_W-1:0] replay_page;

  assign replay_page = slot_addr[replay_slot][ADDR_W-1:12];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      bank_q <= bank_of(in_sid);
      sid_q <= in_sid;
      slot_q <= alloc_slot;
      page_q <= in_addr[ADDR_W-1:12];
    end else if (replay_take) begin
      bank_q <= bank_of(replay_sid);
      sid_q <= replay_sid;
      slot_q <= replay_slot;
      page_q <= replay_page;
    end
  end

  assign ing_valid = valid_q;
  assign ing_bank = bank_q;
  assign ing_sid = sid_q;
  assign ing_slot = slot_q;
  assign ing_page = page_q;

  // Free slots and their count
  logic [SLOTS-1:0] free_next;
  logic [3:0]       count_next;

  always_comb begin
    free_next = free_q;
    if (accept) begin
      free_next = free_next & ~alloc;
    end
    if (take_valid) begin
      free_next[take_slot] = 1'b1;
    end
    count_next = free_count_q + 4'(take_valid) - 4'(accept);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '1;
      free_count_q <= 4'(SLOTS);
      free_one_q <= 1'b1;
      free_two_q <= 1'b1;
    end else begin
      free_q <= free_next;
      free_count_q <= count_next;
      free_one_q <= count_next >= 4'd1;
      free_two_q <= count_next >= 4'd2;
    end
  end

  assign slot_busy = ~free_q;

  // In-flight buffer, written from the pins at acceptance
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    ssf_clock_gate u_gate (
      .clk     (clk),
      .en      (accept & alloc[s]),
      .scan_en (scan_en),
      .gclk    (slot_clk[s])
    );

    request_t data_q;

    always_ff @(posedge slot_clk[s]) begin
      data_q <= {in_addr, in_id, in_len, in_size, in_burst, in_prot, in_cache, in_sid, in_ssid, in_ssidv};
    end

    assign slot_addr[s] = data_q.addr;
    assign slot_id[s] = data_q.id;
    assign slot_len[s] = data_q.len;
    assign slot_size[s] = data_q.size;
    assign slot_burst[s] = data_q.burst;
    assign slot_prot[s] = data_q.prot;
    assign slot_cache[s] = data_q.cache;
    assign slot_sid[s] = data_q.sid;
    assign slot_ssid[s] = data_q.ssid;
    assign slot_ssidv[s] = data_q.ssidv;
  end

  // Slot reads
  assign early_id = slot_id[early_slot];
  assign early_sid = slot_sid[early_slot];
  assign early_ssidv = slot_ssidv[early_slot];
  assign early_prot = slot_prot[early_slot];
  assign early_cache = slot_cache[early_slot];

  assign out_addr = slot_addr[out_slot];
  assign out_id = slot_id[out_slot];
  assign out_len = slot_len[out_slot];
  assign out_size = slot_size[out_slot];
  assign out_burst = slot_burst[out_slot];
  assign out_sid = slot_sid[out_slot];
  assign out_ssid = slot_ssid[out_slot];
  assign out_ssidv = slot_ssidv[out_slot];

  // Handshake checks
  a_accept_room: assert property (@(posedge clk) disable iff (!rst_n)
    !(accept && valid_q && !ing_issue))
    else $error("request accepted while the ingress register is held");

  a_accept_slot: assert property (@(posedge clk) disable iff (!rst_n)
    !(accept && free_q == '0))
    else $error("request accepted without a free slot");

  a_take_busy: assert property (@(posedge clk) disable iff (!rst_n)
    !(take_valid && free_q[take_slot]))
    else $error("slot returned that was not in use");

endmodule
