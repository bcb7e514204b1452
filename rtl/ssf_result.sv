// Result stage of one port: port result register, order check and output queue.
// Every lookup of the port reaches the result register in acceptance order. There it
// parks in the miss queue when it missed or must stay behind a parked request, or it
// leaves with its fault code, security state and overrides into the output queue. The
// output queue holds slot numbers, and the pins read the head slot's fields from flops.
module ssf_result
  import ssf_pkg::*;
#(
  parameter int PORT = 0,
  parameter int REGIONS = 20
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Return crossbar
  input  logic                rx_valid,
  input  logic [SLOT_W-1:0]   rx_slot,
  input  logic                rx_hit,
  input  logic [ENTRY_W-1:0]  rx_entry,

  // Request fields of the returning slot
  output logic [SLOT_W-1:0]   early_slot,
  input  logic [ID_W-1:0]     early_id,
  input  logic [SID_W-1:0]    early_sid,
  input  logic                early_ssidv,
  input  logic [2:0]          early_prot,
  input  logic [3:0]          early_cache,

  // Region bits of the lookup in the result register
  input  logic [REGIONS-1:0]  region_hit,
  input  logic                ctrl_en,

  // Miss queue
  input  logic                parked_any,
  output logic [ID_W-1:0]     order_id,
  input  logic                order_match,
  input  logic [SLOT_W-1:0]   head_slot,
  input  logic                head_replaying,
  input  logic                head_faulted,
  input  logic [3:0]          head_fault,
  input  logic [SLOTS-1:0]    parked_slots,
  input  logic                push_faulted,
  input  logic                requeue_faulted,
  output logic                push_valid,
  output logic [SLOT_W-1:0]   push_slot,
  output logic [SID_W-1:0]    push_sid,
  output logic [ID_W-1:0]     push_id,
  output logic                push_done,
  output logic                head_pop,
  output logic                head_requeue,

  // Output pins computed here; the request fields come from the in-flight buffer
  output logic                tu_valid,
  input  logic                tu_ready,
  output logic [2:0]          tu_prot,
  output logic [3:0]          tu_cache,
  output logic [1:0]          tu_sec,
  output logic                tu_bypass,
  output logic [SID_W-1:0]    tu_ctx,
  output logic [3:0]          tu_fault,
  output logic [SLOT_W-1:0]   out_slot,

  // Slot return and sync marks
  output logic                take_valid,
  output logic [SLOT_W-1:0]   take_slot,
  input  logic [SLOTS-1:0]    slot_busy,
  input  logic                sync_mark,
  output logic                sync_drained,

  // Lookup in the result register, for the walk unit's idle check
  output logic                busy
);

  typedef struct packed {
    logic [2:0]       prot;
    logic [3:0]       cache;
    logic [1:0]       sec;
    logic             bypass;
    logic [SID_W-1:0] ctx;
    logic [3:0]       fault;
  } verdict_t;

  // Port result register
  logic                rr_valid_q;
  logic [SLOT_W-1:0]   rr_slot_q;
  logic                rr_hit_q;
  logic [ENTRY_W-1:0]  rr_entry_q;
  logic [ID_W-1:0]     rr_id_q;
  logic [SID_W-1:0]    rr_sid_q;
  logic                rr_ssidv_q;
  logic [2:0]          rr_prot_q;
  logic [3:0]          rr_cache_q;

  assign early_slot = rx_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_valid_q <= 1'b0;
    end else begin
      rr_valid_q <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_valid) begin
      rr_slot_q <= rx_slot;
      rr_hit_q <= rx_hit;
      rr_entry_q <= rx_entry;
      rr_id_q <= early_id;
      rr_sid_q <= early_sid;
      rr_ssidv_q <= early_ssidv;
      rr_prot_q <= early_prot;
      rr_cache_q <= early_cache;
    end
  end

  assign busy = rr_valid_q;

  // Order check
  logic replay;
  logic behind;
  logic leave;
  logic park;

  assign order_id = rr_id_q;
  assign replay = head_replaying & (rr_slot_q == head_slot);
  assign behind = (PORT == 0) ? order_match : parked_any;

  always_comb begin
    leave = 1'b0;
    park = 1'b0;
    head_pop = 1'b0;
    head_requeue = 1'b0;
    if (rr_valid_q) begin
      if (replay) begin
        head_pop = rr_hit_q | head_faulted | ~ctrl_en;
        head_requeue = ~head_pop;
        leave = head_pop;
      end else begin
        park = behind | (~rr_hit_q & ctrl_en);
        leave = ~park;
      end
    end
  end

  assign push_valid = park;
  assign push_slot = rr_slot_q;
  assign push_sid = rr_sid_q;
  assign push_id = rr_id_q;
  assign push_done = rr_hit_q | ~ctrl_en;

  // Fault code, security state and overrides
  logic     deny;
  logic     region_ok;
  verdict_t verdict;

  assign deny = (PORT == 0) ? rr_entry_q[E_RD_DENY] : rr_entry_q[E_WR_DENY];
  assign region_ok = |(region_hit & rr_entry_q[E_REGION_MASK +: REGIONS]);

  always_comb begin
    if (!ctrl_en) begin
      verdict.fault = FAULT_DISABLED;
    end else if (replay && head_faulted) begin
      verdict.fault = head_fault;
    end else if (rr_entry_q[E_ABORT]) begin
      verdict.fault = FAULT_ABORT;
    end else if (rr_ssidv_q && !rr_entry_q[E_SSID_EN]) begin
      verdict.fault = FAULT_SUBSTREAM;
    end else if (deny) begin
      verdict.fault = FAULT_DENIED;
    end else if (!region_ok) begin
      verdict.fault = FAULT_REGION;
    end else begin
      verdict.fault = FAULT_NONE;
    end

    if (verdict.fault == FAULT_NONE) begin
      verdict.sec = rr_entry_q[E_SEC +: 2];
      verdict.bypass = rr_entry_q[E_BYPASS];
      verdict.ctx = rr_entry_q[E_CTX +: SID_W];
      verdict.prot = rr_entry_q[E_PROT_OVR] ? rr_entry_q[E_PROT +: 3] : rr_prot_q;
      verdict.cache = rr_entry_q[E_CACHE_OVR] ? rr_entry_q[E_CACHE +: 4] : rr_cache_q;
    end else begin
      verdict.sec = '0;
      verdict.bypass = 1'b0;
      verdict.ctx = '0;
      verdict.prot = rr_prot_q;
      verdict.cache = rr_cache_q;
    end
  end

  // Verdict of each slot, written when its request leaves
  verdict_t         verdict_q [SLOTS];
  logic [SLOTS-1:0] verdict_clk;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    ssf_clock_gate u_gate (
      .clk     (clk),
      .en      (leave & (rr_slot_q == SLOT_W'(s))),
      .scan_en (scan_en),
      .gclk    (verdict_clk[s])
    );

    verdict_t data_q;

    always_ff @(posedge verdict_clk[s]) begin
      data_q <= verdict;
    end

    assign verdict_q[s] = data_q;
  end

  // Output queue of slot numbers
  logic [SLOT_W-1:0] queue_q [SLOTS];
  logic [2:0]        write_q;
  logic [2:0]        read_q;
  logic [3:0]        count_q;
  logic              nonempty_q;
  logic [SLOT_W-1:0] head_q;
  logic              pop;
  logic [3:0]        count_next;

  assign tu_valid = nonempty_q & rst_n;
  assign pop = tu_valid & tu_ready;
  assign count_next = count_q + 4'(leave) - 4'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
      nonempty_q <= 1'b0;
    end else begin
      if (leave) begin
        write_q <= write_q + 1'b1;
      end
      if (pop) begin
        read_q <= read_q + 1'b1;
      end
      count_q <= count_next;
      nonempty_q <= count_next != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (leave) begin
      queue_q[write_q] <= rr_slot_q;
    end
  end

  // Slot of the queue head, kept in its own register so the pins see one mux
  always_ff @(posedge clk) begin
    if (leave && (pop ? (count_q == 4'd1) : (count_q == 4'd0))) begin
      head_q <= rr_slot_q;
    end else if (pop) begin
      head_q <= queue_q[read_q + 1'b1];
    end
  end

  verdict_t head_verdict;

  assign head_verdict = verdict_q[head_q];
  assign out_slot = head_q;
  assign tu_prot = head_verdict.prot;
  assign tu_cache = head_verdict.cache;
  assign tu_sec = head_verdict.sec;
  assign tu_bypass = head_verdict.bypass;
  assign tu_ctx = head_verdict.ctx;
  assign tu_fault = head_verdict.fault;

  // Slot return at the take
  assign take_valid = pop;
  assign take_slot = head_q;

  // Sync marks on every slot that is in the pipeline, in the output queue or parked
  // with a fault code; a mark clears when the TU takes the slot or it parks without one
  logic [SLOTS-1:0] mark_q;
  logic [SLOTS-1:0] mark_clear;

  always_comb begin
    mark_clear = '0;
    if (pop) begin
      mark_clear[head_q] = 1'b1;
    end
    if ((park && !push_faulted) || (head_requeue && !requeue_faulted)) begin
      mark_clear[rr_slot_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_q <= '0;
    end else begin
      mark_q <= (mark_q | ({SLOTS{sync_mark}} & slot_busy & ~parked_slots)) & ~mark_clear;
    end
  end

  // Marks set by a pulse count from the edge after it, so the pulse's own cycle is not drained
  assign sync_drained = ~sync_mark & ~|mark_q;

  // Queue checks
  a_queue_room: assert property (@(posedge clk) disable iff (!rst_n)
    !(leave && count_q == 4'(SLOTS) && !pop))
    else $error("output queue overflow");

endmodule
