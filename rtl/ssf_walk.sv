// Walk trackers, walk read manager, walk cache and command unit
//
// A miss asks for a tracker by StreamID and joins the one already walking
// that StreamID, or takes a free one. A tracker reads the walk cache, then
// the level-1 descriptor and the stream table entry over AXI, and hands the
// encoded entry to its bank as a fill; it ends with a broadcast of its
// outcome. Commands run one at a time and open a stale window over the
// trackers they affect, and a stale tracker writes nothing and ends as done.
// One sweep sequence serves the reset, invalidate all and the end of BIST.
module ssf_walk
  import ssf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Walk read manager
  output logic                         wlk_arvalid,
  input  logic                         wlk_arready,
  output logic [ADDR_W-1:0]            wlk_araddr,
  output logic [WALK_ID_W-1:0]         wlk_arid,
  output logic [7:0]                   wlk_arlen,
  output logic [2:0]                   wlk_arsize,
  output logic [1:0]                   wlk_arburst,
  output logic [2:0]                   wlk_arprot,
  output logic [3:0]                   wlk_arcache,
  input  logic                         wlk_rvalid,
  output logic                         wlk_rready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]                 wlk_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WALK_ID_W-1:0]         wlk_rid,
  input  logic [1:0]                   wlk_rresp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         wlk_rlast,
  /* verilator lint_on UNUSEDSIGNAL */

  // Command port
  input  logic                         cmd_valid,
  output logic                         cmd_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]                 cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         cmd_sync_valid,
  input  logic                         cmd_sync_ready,
  output logic [15:0]                  cmd_sync_tag,

  // Miss queues
  input  logic [1:0]                   wr_valid,
  input  logic [1:0][SID_W-1:0]        wr_sid,
  output logic [1:0]                   wr_ready,
  output logic                         wd_valid,
  output logic [SID_W-1:0]             wd_sid,
  output logic [3:0]                   wd_fault,
  output logic                         hold_lookups,
  input  logic                         core_idle,
  output logic                         sync_mark,
  input  logic                         sync_drained,

  // Bank maintenance
  output logic [BANKS-1:0]             mt_valid,
  input  logic [BANKS-1:0]             mt_ready,
  output logic [BANKS-1:0][1:0]        mt_op,
  output logic [BANKS-1:0][SID_W-1:0]  mt_sid,
  output logic [BANKS-1:0][63:0]       mt_entry,
  output logic [BANKS-1:0][1:0]        mt_inject_tag,
  input  logic [BANKS-1:0]             mt_done,
  input  logic [BANKS-1:0]             bank_idle,

  // Register file
  input  logic [L2PTR_W-1:0]           strtab_base,
  input  logic [2:0]                   walk_prot,
  input  logic [3:0]                   walk_cache,
  input  logic [3:0]                   err_inject,
  output logic                         err_inject_taken,
  output logic                         init_done,
  output logic                         cmd_busy,

  // BIST
  input  bist_bus_t                    bist,
  output logic                         cache_fail,
  input  logic                         bist_req,
  output logic                         bist_grant
);

  localparam int TRACKERS = 8;
  localparam int TRK_W = 3;
  localparam int DATA_W = 63;
  localparam int WC_ROW_W = WC_DATA_W + WC_CHECK_W;

  typedef enum logic [3:0] {
    T_FREE,
    T_LOOKUP,
    T_LOOKUP_WAIT,
    T_L1_AR,
    T_L1_R,
    T_WC_WRITE,
    T_L2_AR,
    T_L2_R,
    T_FILL,
    T_FILL_HELD,
    T_FILL_WAIT,
    T_DONE
  } tracker_state_t;

  typedef enum logic [3:0] {
    C_INIT,
    C_IDLE,
    C_CMD,
    C_INV,
    C_SWEEP,
    C_SYNC,
    C_SYNC_RESP,
    C_BIST_DRAIN,
    C_BIST_GRANT,
    C_BIST_SWEEP
  } cmd_state_t;

  // Lowest set bit, and the lowest at or above a rotating pointer
  function automatic logic [TRACKERS-1:0] first_one(input logic [TRACKERS-1:0] vec);
    logic [TRACKERS-1:0] pick;
    pick = '0;
    for (int i = TRACKERS - 1; i >= 0; i--) begin
      if (vec[i]) begin
        pick = '0;
        pick[i] = 1'b1;
      end
    end
    return pick;
  endfunction

  function automatic logic [TRACKERS-1:0] rr_pick(input logic [TRACKERS-1:0] vec, input logic [TRK_W-1:0] ptr);
    logic [TRACKERS-1:0] upper;
    upper = vec & ~((TRACKERS'(1) << ptr) - TRACKERS'(1));
    if (upper != '0) begin
      return first_one(upper);
    end
    return first_one(vec);
  endfunction

  function automatic logic [TRK_W-1:0] index_of(input logic [TRACKERS-1:0] onehot);
    logic [TRK_W-1:0] index;
    index = '0;
    for (int i = 0; i < TRACKERS; i++) begin
      if (onehot[i]) begin
        index = index | TRK_W'(i);
      end
    end
    return index;
  endfunction

  // Tracker state
  tracker_state_t          state_q [TRACKERS];
  tracker_state_t          state_d [TRACKERS];
  logic [TRACKERS-1:0]     stale_q;
  logic [TRACKERS-1:0]     stale_d;
  logic [TRACKERS-1:0]     snap_q;
  logic [TRACKERS-1:0]     snap_d;
  logic [SID_W-1:0]        sid_q [TRACKERS];
  logic [DATA_W-1:0]       data_q [TRACKERS];
  logic [3:0]              fault_q [TRACKERS];

  logic [TRACKERS-1:0]     active;
  logic [TRACKERS-1:0]     mark_now;

  // Command state
  cmd_state_t              cmd_state_q;
  cmd_state_t              cmd_state_d;
  logic [3:0]              cmd_op_q;
  logic [15:0]             cmd_tag_q;
  logic [SID_W-1:0]        cmd_sid_q;
  logic                    cmd_ready_q;
  logic                    cmd_accept;
  logic                    cmd_taken_q;
  logic                    window_all;
  logic                    window_sid;
  logic                    window_open;

  // Command maintenance and walk cache writes
  logic [BANKS-1:0]        cmd_mt_req_q;
  logic [BANKS-1:0]        cmd_pend_q;
  logic [1:0]              cmd_mt_op_q;
  logic                    wc_sweep_q;
  logic                    wc_single_q;
  logic [SET_W-1:0]        wc_row_q;
  logic                    wc_tail_q;
  logic                    cmd_ops_done;
  logic                    start_sweep;
  logic                    start_inval;
  logic                    sync_start;
  logic [1:0]              sync_wait_q;
  logic                    sync_valid_q;
  logic [2:0]              drain_wait_q;
  logic                    drain_ok;

  // Bank hand-over
  logic [BANKS-1:0]        mt_valid_q;
  logic [BANKS-1:0]        mt_stale_q;
  logic [BANKS-1:0]        mt_cmd_q;
  logic [BANKS-1:0]        mt_inj_q;
  logic [TRK_W-1:0]        mt_owner_q [BANKS];
  logic [BANKS-1:0]        out_valid_q;
  logic [BANKS-1:0]        out_cmd_q;
  logic [TRK_W-1:0]        out_owner_q [BANKS];
  logic [BANKS-1:0]        cmd_load;
  logic [BANKS-1:0]        fill_load;
  logic [BANKS-1:0]        mt_load;
  logic [BANKS-1:0]        mt_accept;
  logic [BANKS-1:0]        mt_drop;
  logic [BANKS-1:0]        cmd_bank_done;
  logic                    inj_taken_q;
  logic                    ar_valid_q;

  // Per-tracker events
  logic [TRACKERS-1:0]     alloc_vec0;
  logic [TRACKERS-1:0]     alloc_vec1;
  logic [TRACKERS-1:0]     lk_grant;
  logic [TRACKERS-1:0]     lk_event;
  logic [TRACKERS-1:0]     wcw_grant;
  logic [TRACKERS-1:0]     ar_grant;
  logic [TRACKERS-1:0]     r_event;
  logic [TRACKERS-1:0]     fill_grant;
  logic [TRACKERS-1:0]     fill_accept;
  logic [TRACKERS-1:0]     fill_drop;
  logic [TRACKERS-1:0]     fill_done;
  logic [TRACKERS-1:0]     bc_grant;

  always_comb begin
    for (int t = 0; t < TRACKERS; t++) begin
      active[t] = (state_q[t] != T_FREE);
    end
  end

  // Stale marking
  // A tracker allocated inside a window is marked at allocation, and every
  // active one is marked again in each cycle of the window. A stale tracker
  // never reads the walk cache, which is how lookups miss during BIST.
  always_comb begin
    for (int t = 0; t < TRACKERS; t++) begin
      mark_now[t] = active[t] && (window_all || (window_sid && sid_q[t][19:8] == cmd_sid_q[19:8]));
    end
  end

  // Joins and allocations
  logic [1:0][TRACKERS-1:0] join_hit;
  logic [1:0]               joined;
  logic [1:0]               blocked;
  logic [1:0]               mark_new;
  logic [TRACKERS-1:0]      free_vec;
  logic [TRACKERS-1:0]      free_first;
  logic [TRACKERS-1:0]      free_second;
  logic                     alloc0;
  logic                     alloc1;
  logic                     share1;
  logic                     wd_valid_q;
  logic [SID_W-1:0]         wd_sid_q;
  logic [3:0]               wd_fault_q;

  always_comb begin
    free_vec = ~active;
    free_first = first_one(free_vec);
    free_second = first_one(free_vec & ~free_first);
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < TRACKERS; t++) begin
        join_hit[p][t] = active[t] && (sid_q[t] == wr_sid[p]);
      end
      joined[p] = (join_hit[p] != '0);
      blocked[p] = wd_valid_q && (wr_sid[p] == wd_sid_q);
      mark_new[p] = window_all || (window_sid && wr_sid[p][19:8] == cmd_sid_q[19:8]);
    end

    alloc0 = wr_valid[0] && !blocked[0] && !joined[0] && (free_vec != '0);
    share1 = alloc0 && (wr_sid[1] == wr_sid[0]);
    alloc1 = wr_valid[1] && !blocked[1] && !joined[1] && !share1 && (alloc0 ? (free_second != '0) : (free_vec != '0));
    wr_ready[0] = wr_valid[0] && !blocked[0] && (joined[0] || alloc0);
    wr_ready[1] = wr_valid[1] && !blocked[1] && (joined[1] || share1 || alloc1);
    alloc_vec0 = alloc0 ? free_first : '0;
    alloc_vec1 = '0;
    if (alloc1) begin
      alloc_vec1 = alloc0 ? free_second : free_first;
    end
  end

  // Walk cache port
  logic [TRACKERS-1:0]     lk_req;
  logic [TRACKERS-1:0]     wcw_req;
  logic [TRK_W-1:0]        lk_index;
  logic [TRK_W-1:0]        wcw_index;
  logic                    cmd_wc_write;
  logic                    trk_wc_write;
  logic                    lk_go;
  logic                    wc_ce_d;
  logic                    wc_we_d;
  logic [SET_W-1:0]        wc_addr_d;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]             wc_row_encoded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    wc_ce_q;
  logic                    wc_we_q;
  logic [SET_W-1:0]        wc_addr_q;
  logic [WC_ROW_W-1:0]     wc_wd_q;
  logic                    wc_wd_clk;

  always_comb begin
    for (int t = 0; t < TRACKERS; t++) begin
      lk_req[t] = (state_q[t] == T_LOOKUP) && !stale_q[t];
      wcw_req[t] = (state_q[t] == T_WC_WRITE) && !stale_q[t];
    end
    lk_grant = first_one(lk_req);
    wcw_grant = '0;
    lk_index = index_of(lk_grant);
    wcw_index = index_of(first_one(wcw_req));
    cmd_wc_write = wc_sweep_q || wc_single_q;
    trk_wc_write = (wcw_req != '0) && !cmd_wc_write;
    if (trk_wc_write) begin
      wcw_grant = first_one(wcw_req);
    end

    lk_go = (lk_req != '0) && !cmd_wc_write && !trk_wc_write;
    if (!lk_go) begin
      lk_grant = '0;
    end

    wc_ce_d = cmd_wc_write || trk_wc_write || lk_go;
    wc_we_d = cmd_wc_write || trk_wc_write;
    if (cmd_wc_write) begin
      wc_addr_d = wc_sweep_q ? wc_row_q : cmd_sid_q[15:8];
    end else if (trk_wc_write) begin
      wc_addr_d = sid_q[wcw_index][15:8];
    end else begin
      wc_addr_d = sid_q[lk_index][15:8];
    end
    wc_row_encoded = walk_row_encode({data_q[wcw_index][L2PTR_W-1:0], sid_q[wcw_index][19:16], 1'b1});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wc_ce_q <= 1'b0;
      wc_we_q <= 1'b0;
    end else begin
      wc_ce_q <= wc_ce_d;
      wc_we_q <= wc_we_d;
    end
  end

  always_ff @(posedge clk) begin
    wc_addr_q <= wc_addr_d;
  end

  ssf_clock_gate u_wc_wd_gate (
    .clk     (clk),
    .en      (wc_we_d),
    .scan_en (scan_en),
    .gclk    (wc_wd_clk)
  );

  always_ff @(posedge wc_wd_clk) begin
    wc_wd_q <= cmd_wc_write ? '0 : wc_row_encoded[WC_ROW_W-1:0];
  end

  // Walk cache macro behind its BIST collar
  logic                    cache_ce;
  logic                    cache_we;
  logic [7:0]              cache_addr;
  logic [63:0]             cache_wd;
  logic [63:0]             cache_rd;

  ssf_mbist_collar #(.WIDTH(64)) u_cache_collar (
    .clk       (clk),
    .rst_n     (rst_n),
    .bist      (bist),
    .func_ce   (wc_ce_q),
    .func_we   (wc_we_q),
    .func_addr (wc_addr_q),
    .func_wd   ({12'd0, wc_wd_q}),
    .mem_ce    (cache_ce),
    .mem_we    (cache_we),
    .mem_addr  (cache_addr),
    .mem_wd    (cache_wd),
    .mem_rd    (cache_rd),
    .fail      (cache_fail)
  );

  ssf_sram #(.WIDTH(64)) u_cache_sram (
    .clk  (clk),
    .ce   (cache_ce),
    .we   (cache_we),
    .addr (cache_addr),
    .wd   (cache_wd),
    .rd   (cache_rd)
  );

  // Walk cache lookup pipeline
  // Stage 0 is the macro request register, stage 1 the cycle in which the
  // macro drives its read data, stage 2 the registered row and the check.
  logic                    lk0_valid;
  logic [TRK_W-1:0]        lk0_id;
  logic [3:0]              lk0_tag;
  logic                    lk1_valid;
  logic [TRK_W-1:0]        lk1_id;
  logic [3:0]              lk1_tag;
  logic                    lk2_valid;
  logic [TRK_W-1:0]        lk2_id;
  logic [3:0]              lk2_tag;
  logic [L2PTR_W-1:0]      lk2_page;
  logic [L2PTR_W-1:0]      base_in_q;
  logic [L2PTR_W-1:0]      base_q;
  logic [L2PTR_W-4:0]      base_up_q;
  logic [3:0]              page_low;
  logic                    page_carry;

  // Level-1 page
  // STRTAB_BASE comes from the far register file and is quasi-static, so it
  // is registered here and its upper bits are incremented a cycle ahead. The
  // page add then needs only three bits and a carry select. base_q and
  // base_up_q load at the same edge, so a write never mixes old and new.
  always_ff @(posedge clk) begin
    base_in_q <= strtab_base;
    base_q <= base_in_q;
    base_up_q <= base_in_q[L2PTR_W-1:3] + (L2PTR_W-3)'(1);
  end

  assign page_low = {1'b0, base_q[2:0]} + {1'b0, lk1_tag[3:1]};
  assign page_carry = page_low[3];
  logic [WC_ROW_W-1:0]     row_q;
  logic                    row_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]             row_expected;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    row_ok;
  logic                    wc_hit;
  logic [L2PTR_W-1:0]      wc_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk0_valid <= 1'b0;
      lk1_valid <= 1'b0;
      lk2_valid <= 1'b0;
    end else begin
      lk0_valid <= lk_go;
      lk1_valid <= lk0_valid;
      lk2_valid <= lk1_valid;
    end
  end

  always_ff @(posedge clk) begin
    lk0_id <= lk_index;
    lk0_tag <= sid_q[lk_index][19:16];
    lk1_id <= lk0_id;
    lk1_tag <= lk0_tag;
    lk2_id <= lk1_id;
    lk2_tag <= lk1_tag;
    lk2_page <= {page_carry ? base_up_q : base_q[L2PTR_W-1:3], page_low[2:0]};
  end

  ssf_clock_gate u_row_gate (
    .clk     (clk),
    .en      (lk1_valid),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_q <= cache_rd[WC_ROW_W-1:0];
  end

  always_comb begin
    row_expected = walk_row_encode(row_q[WC_DATA_W-1:0]);
    row_ok = (row_expected[WC_ROW_W-1:WC_DATA_W] == row_q[WC_ROW_W-1:WC_DATA_W]);
    wc_hit = row_q[0] && (row_q[4:1] == lk2_tag) && row_ok;
    wc_page = wc_hit ? row_q[WC_DATA_W-1:5] : lk2_page;
    lk_event = '0;
    lk_event[lk2_id] = lk2_valid;
  end

  // Read beats
  // Beats are registered as they come and checked against the tracker in
  // the next cycle, which drops any beat whose ID has no read outstanding.
  logic                    r_valid_q;
  logic [WALK_ID_W-1:0]    r_id_q;
  logic [1:0]              r_resp_q;
  logic [51:0]             r_low_q;
  logic [51:0]             r_high_q;
  logic                    rready_q;
  logic                    r_known;
  logic                    r_known_q;
  logic                    r_level1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [51:0]             r_half;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ENTRY_W-1:0]      r_entry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]             r_encoded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]              r_fault;
  logic [DATA_W-1:0]       r_data;

  // A beat answers a tracker only if that tracker's read had passed its
  // address handshake before the beat arrived and no earlier beat has
  // answered it already.
  assign r_known = (state_q[wlk_rid] == T_L1_R || state_q[wlk_rid] == T_L2_R) && !(ar_valid_q && wlk_arid == wlk_rid) && !(r_valid_q && r_known_q && r_id_q == wlk_rid);

  // Ready resets to 1 so that it is high from the first cycle out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q <= 1'b1;
      r_valid_q <= 1'b0;
    end else begin
      rready_q <= 1'b1;
      r_valid_q <= wlk_rvalid && wlk_rready;
    end
  end

  assign wlk_rready = rready_q && rst_n;

  always_ff @(posedge clk) begin
    r_id_q <= wlk_rid;
    r_known_q <= r_known;
    r_resp_q <= wlk_rresp;
    r_low_q <= wlk_rdata[51:0];
    r_high_q <= wlk_rdata[115:64];
  end

  always_comb begin
    r_level1 = (state_q[r_id_q] == T_L1_R);
    r_event = '0;
    r_event[r_id_q] = r_valid_q && r_known_q;

    // Level-1 descriptor half chosen by address bit 3
    r_half = sid_q[r_id_q][8] ? r_high_q : r_low_q;

    // Stream table entry compressed to the bank format
    r_entry = '0;
    r_entry[E_VALID] = 1'b1;
    r_entry[E_BYPASS] = r_low_q[1];
    r_entry[E_ABORT] = r_low_q[2];
    r_entry[E_SEC +: 2] = r_low_q[5:4];
    r_entry[E_SSID_EN] = r_low_q[6];
    r_entry[E_PROT_OVR] = r_low_q[7];
    r_entry[E_PROT +: 3] = r_low_q[10:8];
    r_entry[E_CACHE_OVR] = r_low_q[11];
    r_entry[E_CACHE +: 4] = r_low_q[15:12];
    r_entry[E_RD_DENY] = r_low_q[16];
    r_entry[E_WR_DENY] = r_low_q[17];
    r_entry[E_REGION_MASK +: 20] = r_low_q[51:32];
    r_entry[E_CTX +: 20] = r_high_q[19:0];
    r_encoded = entry_encode(r_entry);

    if (r_resp_q == 2'd2) begin
      r_fault = FAULT_WALK_SLVERR;
    end else if (r_resp_q == 2'd3) begin
      r_fault = FAULT_WALK_DECERR;
    end else if (r_level1 && !r_half[0]) begin
      r_fault = FAULT_L1_INVALID;
    end else if (!r_level1 && !r_low_q[0]) begin
      r_fault = FAULT_STE_INVALID;
    end else begin
      r_fault = FAULT_NONE;
    end

    // The valid bit of a filled entry is always 1, so it is not stored
    if (r_level1) begin
      r_data = DATA_W'(r_half[51:12]);
    end else begin
      r_data = r_encoded[63:1];
    end
  end

  // Read address channel
  logic [TRACKERS-1:0]     ar_req;
  logic [TRACKERS-1:0]     ar_pick;
  logic [TRK_W-1:0]        ar_index;
  logic [TRK_W-1:0]        ar_ptr_q;
  logic                    ar_load;
  logic                    ar_clk;
  logic [ADDR_W-1:0]       ar_addr_d;

  always_comb begin
    for (int t = 0; t < TRACKERS; t++) begin
      ar_req[t] = (state_q[t] == T_L1_AR || state_q[t] == T_L2_AR) && !stale_q[t];
    end
    ar_pick = rr_pick(ar_req, ar_ptr_q);
    ar_index = index_of(ar_pick);
    // Loading only into an empty register keeps wlk_arready out of the
    // tracker arbitration, at the cost of one read every two cycles.
    ar_load = (ar_req != '0) && !ar_valid_q;
    ar_grant = ar_load ? ar_pick : '0;
    if (state_q[ar_index] == T_L1_AR) begin
      ar_addr_d = {data_q[ar_index][L2PTR_W-1:0], sid_q[ar_index][16:9], 4'h0};
    end else begin
      ar_addr_d = {data_q[ar_index][L2PTR_W-1:0], sid_q[ar_index][7:0], 4'h0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid_q <= 1'b0;
      ar_ptr_q <= '0;
    end else begin
      if (ar_load) begin
        ar_valid_q <= 1'b1;
        ar_ptr_q <= ar_index + TRK_W'(1);
      end else if (wlk_arready) begin
        ar_valid_q <= 1'b0;
      end
    end
  end

  ssf_clock_gate u_ar_gate (
    .clk     (clk),
    .en      (ar_load),
    .scan_en (scan_en),
    .gclk    (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    wlk_araddr <= ar_addr_d;
    wlk_arid <= ar_index;
    wlk_arprot <= walk_prot;
    wlk_arcache <= walk_cache;
  end

  assign wlk_arvalid = ar_valid_q && rst_n;
  assign wlk_arlen = 8'd0;
  assign wlk_arsize = 3'd4;
  assign wlk_arburst = 2'd1;

  // Fills
  // One fill a cycle is loaded into the hand-over register of its bank,
  // behind any operation of the command in progress.
  logic [TRACKERS-1:0]     fill_req;
  logic [TRACKERS-1:0]     fill_pick;
  logic [TRK_W-1:0]        fill_index;
  logic [TRK_W-1:0]        fill_ptr_q;
  logic                    fill_go;
  logic [1:0]              fill_bank;
  logic                    inj_take;
  logic [63:0]             inj_mask;
  logic [BANKS-1:0]        bank_free;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_free[b] = !mt_valid_q[b] && !cmd_mt_req_q[b];
    end
    for (int t = 0; t < TRACKERS; t++) begin
      fill_req[t] = (state_q[t] == T_FILL) && !stale_q[t] && bank_free[bank_of(sid_q[t])];
    end
    fill_pick = rr_pick(fill_req, fill_ptr_q);
    fill_index = index_of(fill_pick);
    fill_go = (fill_req != '0);
    fill_grant = fill_go ? fill_pick : '0;
    fill_bank = bank_of(sid_q[fill_index]);

    // Error injection goes with one fill until the bank accepts it
    inj_take = fill_go && (err_inject != 4'd0) && (mt_inj_q == '0) && !inj_taken_q;
    inj_mask = '0;
    inj_mask[E_CTX] = err_inject[0] || err_inject[1];
    inj_mask[E_CTX + 1] = err_inject[1];

    for (int b = 0; b < BANKS; b++) begin
      cmd_load[b] = cmd_mt_req_q[b] && !mt_valid_q[b];
      fill_load[b] = fill_go && (fill_bank == 2'(b));
      mt_load[b] = cmd_load[b] || fill_load[b];
      mt_accept[b] = mt_valid[b] && mt_ready[b];
      mt_drop[b] = mt_valid_q[b] && mt_stale_q[b];
      cmd_bank_done[b] = mt_done[b] && out_valid_q[b] && out_cmd_q[b];
    end

    fill_accept = '0;
    fill_drop = '0;
    fill_done = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (mt_accept[b] && !mt_cmd_q[b]) begin
        fill_accept[mt_owner_q[b]] = 1'b1;
      end
      if (mt_drop[b]) begin
        fill_drop[mt_owner_q[b]] = 1'b1;
      end
      if (mt_done[b] && out_valid_q[b] && !out_cmd_q[b]) begin
        fill_done[out_owner_q[b]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ptr_q <= '0;
      mt_valid_q <= '0;
      mt_stale_q <= '0;
      mt_inj_q <= '0;
      out_valid_q <= '0;
      inj_taken_q <= 1'b0;
    end else begin
      if (fill_go) begin
        fill_ptr_q <= fill_index + TRK_W'(1);
      end
      for (int b = 0; b < BANKS; b++) begin
        if (mt_load[b]) begin
          mt_valid_q[b] <= 1'b1;
          mt_stale_q[b] <= !cmd_load[b] && mark_now[fill_index];
          mt_inj_q[b] <= !cmd_load[b] && inj_take;
        end else if (mt_accept[b] || mt_drop[b]) begin
          mt_valid_q[b] <= 1'b0;
          mt_stale_q[b] <= 1'b0;
          mt_inj_q[b] <= 1'b0;
        end else if (!mt_cmd_q[b] && mark_now[mt_owner_q[b]]) begin
          mt_stale_q[b] <= 1'b1;
        end
        if (mt_accept[b]) begin
          out_valid_q[b] <= 1'b1;
        end else if (mt_done[b]) begin
          out_valid_q[b] <= 1'b0;
        end
      end
      inj_taken_q <= ((mt_accept & mt_inj_q) != '0);
    end
  end

  assign err_inject_taken = inj_taken_q;

  // The hand-over register sits at its bank, far from the fill pick, so its
  // gate opens whenever the register is empty instead of on mt_load. A load
  // can only happen then. While mt_valid_q is low the contents are taken only
  // by mt_stale_q, which the next load rewrites, and the bank reads them only
  // at an accept.
  for (genvar b = 0; b < BANKS; b++) begin : g_mt
    logic mt_clk;

    ssf_clock_gate u_mt_gate (
      .clk     (clk),
      .en      (!mt_valid_q[b]),
      .scan_en (scan_en),
      .gclk    (mt_clk)
    );

    logic [1:0]       op_r;
    logic [SID_W-1:0] sid_r;
    logic [63:0]      entry_r;
    logic [1:0]       inject_r;
    logic             cmd_r;
    logic [TRK_W-1:0] owner_r;
    logic             out_cmd_r;
    logic [TRK_W-1:0] out_owner_r;

    always_ff @(posedge mt_clk) begin
      if (cmd_load[b]) begin
        op_r <= cmd_mt_op_q;
        sid_r <= cmd_sid_q;
        inject_r <= 2'b00;
        cmd_r <= 1'b1;
      end else begin
        op_r <= MT_FILL;
        sid_r <= sid_q[fill_index];
        entry_r <= {data_q[fill_index], 1'b1} ^ (inj_take ? inj_mask : 64'd0);
        inject_r <= inj_take ? {err_inject[3], err_inject[2] || err_inject[3]} : 2'b00;
        cmd_r <= 1'b0;
        owner_r <= fill_index;
      end
    end

    always_ff @(posedge clk) begin
      if (mt_accept[b]) begin
        out_cmd_r <= cmd_r;
        out_owner_r <= owner_r;
      end
    end

    assign mt_op[b] = op_r;
    assign mt_sid[b] = sid_r;
    assign mt_entry[b] = entry_r;
    assign mt_inject_tag[b] = inject_r;
    assign mt_cmd_q[b] = cmd_r;
    assign mt_owner_q[b] = owner_r;
    assign out_cmd_q[b] = out_cmd_r;
    assign out_owner_q[b] = out_owner_r;
  end

  a_load_empty: assert property (@(posedge clk) disable iff (!rst_n)
    (mt_load & mt_valid_q) == '0)
    else $error("hand-over register loaded while it holds an operation");

  // A fill whose tracker is marked while it waits here is withdrawn at once
  // and cleared at the next edge.
  assign mt_valid = mt_valid_q & ~mt_stale_q;

  // Completion broadcast
  logic [TRACKERS-1:0]     bc_req;
  logic [TRACKERS-1:0]     bc_pick;
  logic [TRK_W-1:0]        bc_index;
  logic [TRK_W-1:0]        bc_ptr_q;

  always_comb begin
    // A stale walk reports only once no window is open, so that its
    // requests do not replay into a window and walk stale again.
    for (int t = 0; t < TRACKERS; t++) begin
      bc_req[t] = (state_q[t] == T_DONE) && (!stale_q[t] || !window_open);
    end
    bc_pick = rr_pick(bc_req, bc_ptr_q);
    bc_index = index_of(bc_pick);
    bc_grant = (bc_req != '0) ? bc_pick : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wd_valid_q <= 1'b0;
      bc_ptr_q <= '0;
    end else begin
      wd_valid_q <= (bc_req != '0);
      if (bc_req != '0) begin
        bc_ptr_q <= bc_index + TRK_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    wd_sid_q <= sid_q[bc_index];
    wd_fault_q <= stale_q[bc_index] ? FAULT_NONE : fault_q[bc_index];
  end

  assign wd_valid = wd_valid_q;
  assign wd_sid = wd_sid_q;
  assign wd_fault = wd_fault_q;

  // Tracker sequence
  always_comb begin
    for (int t = 0; t < TRACKERS; t++) begin
      state_d[t] = state_q[t];
      case (state_q[t])
        T_FREE: begin
          if (alloc_vec0[t] || alloc_vec1[t]) begin
            state_d[t] = T_LOOKUP;
          end
        end
        T_LOOKUP: begin
          if (stale_q[t]) begin
            state_d[t] = T_DONE;
          end else if (lk_grant[t]) begin
            state_d[t] = T_LOOKUP_WAIT;
          end
        end
        T_LOOKUP_WAIT: begin
          if (lk_event[t]) begin
            if (stale_q[t]) begin
              state_d[t] = T_DONE;
            end else if (wc_hit) begin
              state_d[t] = T_L2_AR;
            end else begin
              state_d[t] = T_L1_AR;
            end
          end
        end
        T_L1_AR: begin
          if (stale_q[t]) begin
            state_d[t] = T_DONE;
          end else if (ar_grant[t]) begin
            state_d[t] = T_L1_R;
          end
        end
        T_L1_R: begin
          if (r_event[t]) begin
            if (stale_q[t] || r_fault != FAULT_NONE) begin
              state_d[t] = T_DONE;
            end else begin
              state_d[t] = T_WC_WRITE;
            end
          end
        end
        T_WC_WRITE: begin
          if (stale_q[t]) begin
            state_d[t] = T_DONE;
          end else if (wcw_grant[t]) begin
            state_d[t] = T_L2_AR;
          end
        end
        T_L2_AR: begin
          if (stale_q[t]) begin
            state_d[t] = T_DONE;
          end else if (ar_grant[t]) begin
            state_d[t] = T_L2_R;
          end
        end
        T_L2_R: begin
          if (r_event[t]) begin
            if (stale_q[t] || r_fault != FAULT_NONE) begin
              state_d[t] = T_DONE;
            end else begin
              state_d[t] = T_FILL;
            end
          end
        end
        T_FILL: begin
          if (stale_q[t]) begin
            state_d[t] = T_DONE;
          end else if (fill_grant[t]) begin
            state_d[t] = T_FILL_HELD;
          end
        end
        T_FILL_HELD: begin
          if (fill_accept[t]) begin
            state_d[t] = T_FILL_WAIT;
          end else if (fill_drop[t]) begin
            state_d[t] = T_DONE;
          end
        end
        T_FILL_WAIT: begin
          if (fill_done[t]) begin
            state_d[t] = T_DONE;
          end
        end
        T_DONE: begin
          if (bc_grant[t]) begin
            state_d[t] = T_FREE;
          end
        end
        default: begin
          state_d[t] = T_FREE;
        end
      endcase

      if (alloc_vec0[t]) begin
        stale_d[t] = mark_new[0];
      end else if (alloc_vec1[t]) begin
        stale_d[t] = mark_new[1];
      end else begin
        stale_d[t] = stale_q[t] || mark_now[t];
      end
    end

    snap_d = (sync_start ? active : snap_q) & ~bc_grant;
  end

  for (genvar t = 0; t < TRACKERS; t++) begin : g_tracker
    logic sid_clk;
    logic data_clk;
    logic sid_load;
    logic data_load;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q[t] <= T_FREE;
        stale_q[t] <= 1'b0;
        snap_q[t] <= 1'b0;
      end else begin
        state_q[t] <= state_d[t];
        stale_q[t] <= stale_d[t];
        snap_q[t] <= snap_d[t];
      end
    end

    assign sid_load = alloc_vec0[t] || alloc_vec1[t];
    assign data_load = lk_event[t] || r_event[t];

    ssf_clock_gate u_sid_gate (
      .clk     (clk),
      .en      (sid_load),
      .scan_en (scan_en),
      .gclk    (sid_clk)
    );

    logic [SID_W-1:0]  sid_r;
    logic [DATA_W-1:0] data_r;
    logic [3:0]        fault_r;

    always_ff @(posedge sid_clk) begin
      sid_r <= alloc_vec0[t] ? wr_sid[0] : wr_sid[1];
    end

    assign sid_q[t] = sid_r;

    ssf_clock_gate u_data_gate (
      .clk     (clk),
      .en      (data_load),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_r <= lk_event[t] ? DATA_W'(wc_page) : r_data;
    end

    assign data_q[t] = data_r;

    always_ff @(posedge clk) begin
      if (r_event[t]) begin
        fault_r <= r_fault;
      end
    end

    assign fault_q[t] = fault_r;
  end

  // Command sequence
  logic cmd_clk;

  assign cmd_ready = cmd_ready_q && rst_n;
  assign cmd_accept = cmd_valid && cmd_ready;
  assign window_all = (cmd_state_q == C_INIT) || (cmd_state_q == C_SWEEP) || (cmd_state_q == C_BIST_DRAIN) || (cmd_state_q == C_BIST_GRANT) || (cmd_state_q == C_BIST_SWEEP);
  assign window_sid = (cmd_state_q == C_INV);
  assign window_open = window_all || window_sid;
  assign cmd_ops_done = (cmd_mt_req_q == '0) && (cmd_pend_q == '0) && !wc_sweep_q && !wc_single_q && !wc_tail_q;

  // The ingress registers and bank pipelines can still take one request
  // for a few cycles after the hold rises, so idle is trusted only after
  // the hold has been up for four cycles.
  assign drain_ok = (drain_wait_q == 3'd0) && core_idle && (bank_idle == '1) && (mt_valid_q == '0) && (out_valid_q == '0) && !wc_ce_q;

  always_comb begin
    cmd_state_d = cmd_state_q;
    start_sweep = 1'b0;
    start_inval = 1'b0;
    sync_start = 1'b0;
    case (cmd_state_q)
      C_INIT, C_SWEEP, C_BIST_SWEEP, C_INV: begin
        if (cmd_ops_done) begin
          cmd_state_d = C_IDLE;
        end
      end
      C_IDLE: begin
        if (cmd_taken_q) begin
          cmd_state_d = C_CMD;
        end else if (bist_req) begin
          cmd_state_d = C_BIST_DRAIN;
        end
      end
      C_CMD: begin
        if (cmd_op_q == CMD_INV_SID) begin
          cmd_state_d = C_INV;
          start_inval = 1'b1;
        end else if (cmd_op_q == CMD_INV_ALL) begin
          cmd_state_d = C_SWEEP;
          start_sweep = 1'b1;
        end else if (cmd_op_q == CMD_SYNC) begin
          cmd_state_d = C_SYNC;
          sync_start = 1'b1;
        end else begin
          cmd_state_d = C_IDLE;
        end
      end
      C_SYNC: begin
        if (sync_wait_q == 2'd0 && snap_q == '0 && sync_drained) begin
          cmd_state_d = C_SYNC_RESP;
        end
      end
      C_SYNC_RESP: begin
        if (!sync_valid_q) begin
          cmd_state_d = C_IDLE;
        end
      end
      C_BIST_DRAIN: begin
        if (drain_ok) begin
          cmd_state_d = C_BIST_GRANT;
        end
      end
      C_BIST_GRANT: begin
        if (!bist_req) begin
          cmd_state_d = C_BIST_SWEEP;
          start_sweep = 1'b1;
        end
      end
      default: begin
        cmd_state_d = C_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_state_q <= C_INIT;
      cmd_ready_q <= 1'b0;
      cmd_taken_q <= 1'b0;
      hold_lookups <= 1'b1;
      init_done <= 1'b0;
      cmd_busy <= 1'b0;
      bist_grant <= 1'b0;
      sync_mark <= 1'b0;
      sync_valid_q <= 1'b0;
      sync_wait_q <= '0;
      drain_wait_q <= '0;
    end else begin
      cmd_state_q <= cmd_state_d;
      cmd_taken_q <= cmd_accept;
      cmd_ready_q <= (cmd_state_d == C_IDLE) && !bist_req && !cmd_accept && !cmd_taken_q;
      hold_lookups <= (cmd_state_d == C_INIT) || (cmd_state_d == C_SWEEP) || (cmd_state_d == C_BIST_DRAIN) || (cmd_state_d == C_BIST_GRANT) || (cmd_state_d == C_BIST_SWEEP);
      init_done <= init_done || (cmd_state_q == C_INIT && cmd_state_d == C_IDLE);
      cmd_busy <= (cmd_state_d == C_CMD) || (cmd_state_d == C_INV) || (cmd_state_d == C_SWEEP) || (cmd_state_d == C_SYNC) || (cmd_state_d == C_SYNC_RESP);
      bist_grant <= (cmd_state_d == C_BIST_GRANT);
      sync_mark <= sync_start;
      if (cmd_state_q == C_SYNC && cmd_state_d == C_SYNC_RESP) begin
        sync_valid_q <= 1'b1;
      end else if (cmd_sync_ready) begin
        sync_valid_q <= 1'b0;
      end
      if (sync_start) begin
        sync_wait_q <= 2'd3;
      end else if (sync_wait_q != 2'd0) begin
        sync_wait_q <= sync_wait_q - 2'd1;
      end
      if (cmd_state_q == C_IDLE) begin
        drain_wait_q <= 3'd4;
      end else if (drain_wait_q != 3'd0) begin
        drain_wait_q <= drain_wait_q - 3'd1;
      end
    end
  end

  assign cmd_sync_valid = sync_valid_q && rst_n;
  assign cmd_sync_tag = cmd_tag_q;

  ssf_clock_gate u_cmd_gate (
    .clk     (clk),
    .en      (cmd_accept),
    .scan_en (scan_en),
    .gclk    (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_op_q <= cmd_data[3:0];
    cmd_tag_q <= cmd_data[31:16];
    cmd_sid_q <= cmd_data[83:64];
  end

  // Command operations on the banks and the walk cache
  // The reset values start the first sweep.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_mt_req_q <= '1;
      cmd_pend_q <= '1;
      cmd_mt_op_q <= MT_SWEEP;
      wc_sweep_q <= 1'b1;
      wc_single_q <= 1'b0;
      wc_row_q <= '0;
      wc_tail_q <= 1'b0;
    end else begin
      wc_tail_q <= cmd_wc_write;
      if (start_sweep) begin
        cmd_mt_req_q <= '1;
        cmd_pend_q <= '1;
        cmd_mt_op_q <= MT_SWEEP;
        wc_sweep_q <= 1'b1;
        wc_row_q <= '0;
      end else if (start_inval) begin
        cmd_mt_req_q <= BANKS'(1) << bank_of(cmd_sid_q);
        cmd_pend_q <= BANKS'(1) << bank_of(cmd_sid_q);
        cmd_mt_op_q <= MT_INVAL;
        wc_single_q <= 1'b1;
      end else begin
        cmd_mt_req_q <= cmd_mt_req_q & ~cmd_load;
        cmd_pend_q <= cmd_pend_q & ~cmd_bank_done;
        if (wc_sweep_q) begin
          wc_row_q <= wc_row_q + 8'd1;
          wc_sweep_q <= (wc_row_q != 8'hff);
        end
        if (!wc_sweep_q) begin
          wc_single_q <= 1'b0;
        end
      end
    end
  end

endmodule
