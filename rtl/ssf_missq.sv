// Miss queue of one port: eight entries in arrival order.
// A miss enters waiting and asks the walk unit for a tracker, oldest first, through a
// request register; the walk's completion broadcast turns every waiting or walking
// entry of its StreamID done or faulted. Only the head replays, and it leaves the queue
// when its replay leaves, or goes back to waiting when the replay misses again.
module ssf_missq
  import ssf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Parking at the order check
  input  logic                push_valid,
  input  logic [SLOT_W-1:0]   push_slot,
  input  logic [SID_W-1:0]    push_sid,
  input  logic [ID_W-1:0]     push_id,
  input  logic                push_done,

  // Outcome of the head's replay
  input  logic                head_pop,
  input  logic                head_requeue,

  // Order check
  input  logic [ID_W-1:0]     order_id,
  output logic                order_match,
  output logic                parked_any,

  // Head state
  output logic [SLOT_W-1:0]   head_slot,
  output logic                head_replaying,
  output logic                head_faulted,
  output logic [3:0]          head_fault,

  // Replay into the ingress register
  output logic                replay_valid,
  output logic [SLOT_W-1:0]   replay_slot,
  output logic [SID_W-1:0]    replay_sid,
  input  logic                replay_take,
  output logic                replay_block,

  // Slots parked without a fault code and not replaying, for the sync marks
  output logic [SLOTS-1:0]    parked_slots,
  // The request parking or going back to the queue now takes a fault code
  output logic                push_faulted,
  output logic                requeue_faulted,

  // Tracker requests and completion broadcast
  output logic                wr_valid,
  output logic [SID_W-1:0]    wr_sid,
  input  logic                wr_ready,
  input  logic                wd_valid,
  input  logic [SID_W-1:0]    wd_sid,
  input  logic [3:0]          wd_fault
);

  localparam int DEPTH = 8;
  localparam int PTR_W = 3;

  typedef enum logic [1:0] {
    WAITING = 2'd0,
    WALKING = 2'd1,
    DONE    = 2'd2,
    FAULTED = 2'd3
  } state_t;

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [SID_W-1:0]  sid;
    logic [ID_W-1:0]   id;
  } payload_t;

  logic [DEPTH-1:0]  used_q;
  state_t            state_q [DEPTH];
  logic [3:0]        fault_q [DEPTH];
  logic [SLOT_W-1:0] entry_slot [DEPTH];
  logic [SID_W-1:0]  entry_sid [DEPTH];
  logic [ID_W-1:0]   entry_id [DEPTH];
  logic [DEPTH-1:0]  payload_clk;
  logic [PTR_W-1:0]  head_q;
  logic [PTR_W-1:0]  tail_q;
  logic              replaying_q;
  logic              request_q;
  logic [PTR_W-1:0]  request_index_q;
  logic [SID_W-1:0]  request_sid_q;

  logic [DEPTH-1:0]  broadcast_hit;
  logic              push_broadcast;
  logic              request_taken;
  logic              request_dropped;
  logic [DEPTH-1:0]  candidate;
  logic              candidate_found;
  logic [PTR_W-1:0]  candidate_index;

  // Completion broadcast against every entry
  state_t outcome;

  always_comb begin
    if (wd_fault == 4'd0) begin
      outcome = DONE;
    end else begin
      outcome = FAULTED;
    end
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      broadcast_hit[e] = wd_valid & used_q[e] & (entry_sid[e] == wd_sid)
                       & (state_q[e] == WAITING || state_q[e] == WALKING);
    end
  end

  // A miss parked in the cycle of its StreamID's broadcast takes it as well
  assign push_broadcast = wd_valid & ~push_done & (push_sid == wd_sid);

  assign push_faulted = push_broadcast & (outcome == FAULTED);
  assign requeue_faulted = wd_valid & (wd_sid == entry_sid[head_q]) & (outcome == FAULTED);

  assign request_taken = request_q & wr_ready;
  assign request_dropped = request_q & broadcast_hit[request_index_q];

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
      head_q <= '0;
      tail_q <= '0;
      replaying_q <= 1'b0;
    end else begin
      if (head_pop) begin
        used_q[head_q] <= 1'b0;
        head_q <= head_q + 1'b1;
      end

      if (push_valid) begin
        used_q[tail_q] <= 1'b1;
        tail_q <= tail_q + 1'b1;
      end

      if (replay_take) begin
        replaying_q <= 1'b1;
      end else if (head_pop || head_requeue) begin
        replaying_q <= 1'b0;
      end
    end
  end

  // Entry state, qualified by used_q
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (broadcast_hit[e]) begin
        state_q[e] <= outcome;
        fault_q[e] <= wd_fault;
      end else if (request_taken && request_index_q == PTR_W'(e)) begin
        state_q[e] <= WALKING;
      end
    end

    if (head_requeue) begin
      if (wd_valid && wd_sid == entry_sid[head_q]) begin
        state_q[head_q] <= outcome;
        fault_q[head_q] <= wd_fault;
      end else begin
        state_q[head_q] <= WAITING;
      end
    end

    if (push_valid) begin
      if (push_done) begin
        state_q[tail_q] <= DONE;
      end else if (push_broadcast) begin
        state_q[tail_q] <= outcome;
        fault_q[tail_q] <= wd_fault;
      end else begin
        state_q[tail_q] <= WAITING;
      end
    end
  end

  // Entry payload, written once when the request parks
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    ssf_clock_gate u_gate (
      .clk     (clk),
      .en      (push_valid & (tail_q == PTR_W'(e))),
      .scan_en (scan_en),
      .gclk    (payload_clk[e])
    );

    payload_t data_q;

    always_ff @(posedge payload_clk[e]) begin
      data_q <= {push_slot, push_sid, push_id};
    end

    assign entry_slot[e] = data_q.slot;
    assign entry_sid[e] = data_q.sid;
    assign entry_id[e] = data_q.id;
  end

  // Order check
  always_comb begin
    order_match = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      order_match = order_match | (used_q[e] & (entry_id[e] == order_id));
    end
  end

  assign parked_any = |used_q;

  // Head and its replay
  logic head_ready;

  assign head_ready = used_q[head_q] & (state_q[head_q] == DONE || state_q[head_q] == FAULTED);
  assign head_slot = entry_slot[head_q];
  assign head_replaying = replaying_q;
  assign head_faulted = state_q[head_q] == FAULTED;
  assign head_fault = fault_q[head_q];

  assign replay_valid = head_ready & ~replaying_q;
  assign replay_slot = entry_slot[head_q];
  assign replay_sid = entry_sid[head_q];
  assign replay_block = head_ready;

  always_comb begin
    parked_slots = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (used_q[e] && state_q[e] != FAULTED && !(replaying_q && head_q == PTR_W'(e))) begin
        parked_slots[entry_slot[e]] = 1'b1;
      end
    end
  end

  // Oldest waiting entry other than the one asking now
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      candidate[e] = used_q[e] & (state_q[e] == WAITING) & ~broadcast_hit[e]
                   & ~(request_q & (request_index_q == PTR_W'(e)));
    end
    candidate_found = 1'b0;
    candidate_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (candidate[PTR_W'(head_q + PTR_W'(i))]) begin
        candidate_found = 1'b1;
        candidate_index = PTR_W'(head_q + PTR_W'(i));
      end
    end
  end

  // Tracker request register; it drops its request when the broadcast covers it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else if (!request_q || request_taken || request_dropped) begin
      request_q <= candidate_found;
    end
  end

  always_ff @(posedge clk) begin
    if (!request_q || request_taken || request_dropped) begin
      request_index_q <= candidate_index;
      request_sid_q <= entry_sid[candidate_index];
    end
  end

  assign wr_valid = request_q;
  assign wr_sid = request_sid_q;

  // Queue checks
  a_push_room: assert property (@(posedge clk) disable iff (!rst_n)
    !(push_valid && used_q[tail_q] && !head_pop))
    else $error("miss queue overflow");

  a_head_used: assert property (@(posedge clk) disable iff (!rst_n)
    !((head_pop || head_requeue) && !(used_q[head_q] && replaying_q)))
    else $error("head replay outcome without a replaying head");

  a_request_waiting: assert property (@(posedge clk) disable iff (!rst_n)
    !(request_taken && state_q[request_index_q] != WAITING))
    else $error("tracker accepted for an entry that is not waiting");

endmodule
