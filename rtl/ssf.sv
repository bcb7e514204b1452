// Stream security filter, top level
module ssf
  import ssf_pkg::*;
#(
  parameter int REGIONS = 20
) (
  // Clocks and resets
  input  logic         clk_fab,
  input  logic         rst_fab_n,
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,
  input  logic         tck,
  input  logic         trst_n,

  // Test control and scan
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out,

  // AR ingress from the I/O bridge
  input  logic         ar_valid,
  output logic         ar_ready,
  input  logic [51:0]  ar_addr,
  input  logic [5:0]   ar_id,
  input  logic [7:0]   ar_len,
  input  logic [2:0]   ar_size,
  input  logic [1:0]   ar_burst,
  input  logic [2:0]   ar_prot,
  input  logic [3:0]   ar_cache,
  input  logic [19:0]  ar_sid,
  input  logic [19:0]  ar_ssid,
  input  logic         ar_ssidv,

  // AW ingress from the I/O bridge
  input  logic         aw_valid,
  output logic         aw_ready,
  input  logic [51:0]  aw_addr,
  input  logic [5:0]   aw_id,
  input  logic [7:0]   aw_len,
  input  logic [2:0]   aw_size,
  input  logic [1:0]   aw_burst,
  input  logic [2:0]   aw_prot,
  input  logic [3:0]   aw_cache,
  input  logic [19:0]  aw_sid,
  input  logic [19:0]  aw_ssid,
  input  logic         aw_ssidv,

  // AR results to the translation unit
  output logic         tu_ar_valid,
  input  logic         tu_ar_ready,
  output logic [51:0]  tu_ar_addr,
  output logic [5:0]   tu_ar_id,
  output logic [7:0]   tu_ar_len,
  output logic [2:0]   tu_ar_size,
  output logic [1:0]   tu_ar_burst,
  output logic [2:0]   tu_ar_prot,
  output logic [3:0]   tu_ar_cache,
  output logic [19:0]  tu_ar_sid,
  output logic [19:0]  tu_ar_ssid,
  output logic         tu_ar_ssidv,
  output logic [1:0]   tu_ar_sec,
  output logic         tu_ar_bypass,
  output logic [19:0]  tu_ar_ctx,
  output logic [3:0]   tu_ar_fault,

  // AW results to the translation unit
  output logic         tu_aw_valid,
  input  logic         tu_aw_ready,
  output logic [51:0]  tu_aw_addr,
  output logic [5:0]   tu_aw_id,
  output logic [7:0]   tu_aw_len,
  output logic [2:0]   tu_aw_size,
  output logic [1:0]   tu_aw_burst,
  output logic [2:0]   tu_aw_prot,
  output logic [3:0]   tu_aw_cache,
  output logic [19:0]  tu_aw_sid,
  output logic [19:0]  tu_aw_ssid,
  output logic         tu_aw_ssidv,
  output logic [1:0]   tu_aw_sec,
  output logic         tu_aw_bypass,
  output logic [19:0]  tu_aw_ctx,
  output logic [3:0]   tu_aw_fault,

  // Walk read manager, AXI4 read channels toward the NoC
  output logic         wlk_arvalid,
  input  logic         wlk_arready,
  output logic [51:0]  wlk_araddr,
  output logic [2:0]   wlk_arid,
  output logic [7:0]   wlk_arlen,
  output logic [2:0]   wlk_arsize,
  output logic [1:0]   wlk_arburst,
  output logic [2:0]   wlk_arprot,
  output logic [3:0]   wlk_arcache,
  input  logic         wlk_rvalid,
  output logic         wlk_rready,
  input  logic [127:0] wlk_rdata,
  input  logic [2:0]   wlk_rid,
  input  logic [1:0]   wlk_rresp,
  input  logic         wlk_rlast,

  // Command input and sync completion
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  output logic         cmd_sync_valid,
  input  logic         cmd_sync_ready,
  output logic [15:0]  cmd_sync_tag,

  // Register port on clk_cfg
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,

  // TAP
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en
);

  // Domain resets
  logic rst_n;
  logic cfg_rst_n;

  ssf_reset_sync u_fab_reset (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  ssf_reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // Port-indexed signals, AR at 0 and AW at 1
  logic [1:0]                   ing_valid;
  logic [1:0][1:0]              ing_bank;
  logic [1:0][SID_W-1:0]        ing_sid;
  logic [1:0][SLOT_W-1:0]       ing_slot;
  logic [1:0][L2PTR_W-1:0]      ing_page;
  logic [1:0]                   ing_issue;
  logic [1:0]                   next_valid;
  logic [1:0][1:0]              next_bank;
  logic [1:0]                   next_lose;
  logic [1:0]                   rx_valid;
  logic [1:0][SLOT_W-1:0]       rx_slot;
  logic [1:0]                   rx_hit;
  logic [1:0][ENTRY_W-1:0]      rx_entry;
  logic [1:0][REGIONS-1:0]      region_hit;
  logic [1:0]                   wr_valid;
  logic [1:0][SID_W-1:0]        wr_sid;
  logic [1:0]                   wr_ready;
  logic [1:0]                   result_busy;
  logic [1:0]                   drained;
  logic                         mt_force;
  logic                         hold_lookups;
  logic                         wd_valid;
  logic [SID_W-1:0]             wd_sid;
  logic [3:0]                   wd_fault;
  logic                         sync_mark;
  logic                         ctrl_en;
  logic [2:0]                   ecc_event;

  // Per-port links between ingress, result and miss queue
  logic [1:0]                   replay_valid;
  logic [1:0][SLOT_W-1:0]       replay_slot;
  logic [1:0][SID_W-1:0]        replay_sid;
  logic [1:0]                   replay_take;
  logic [1:0]                   replay_block;
  logic [1:0]                   take_valid;
  logic [1:0][SLOT_W-1:0]       take_slot;
  logic [1:0][SLOTS-1:0]        slot_busy;
  logic [1:0][SLOT_W-1:0]       early_slot;
  logic [1:0][ID_W-1:0]         early_id;
  logic [1:0][SID_W-1:0]        early_sid;
  logic [1:0]                   early_ssidv;
  logic [1:0][2:0]              early_prot;
  logic [1:0][3:0]              early_cache;
  logic [1:0][SLOT_W-1:0]       out_slot;
  logic [1:0]                   parked_any;
  logic [1:0][ID_W-1:0]         order_id;
  logic [1:0]                   order_match;
  logic [1:0][SLOT_W-1:0]       head_slot;
  logic [1:0]                   head_replaying;
  logic [1:0]                   head_faulted;
  logic [1:0][3:0]              head_fault;
  logic [1:0][SLOTS-1:0]        parked_slots;
  logic [1:0]                   push_faulted;
  logic [1:0]                   requeue_faulted;
  logic [1:0]                   push_valid;
  logic [1:0][SLOT_W-1:0]       push_slot;
  logic [1:0][SID_W-1:0]        push_sid;
  logic [1:0][ID_W-1:0]         push_id;
  logic [1:0]                   push_done;
  logic [1:0]                   head_pop;
  logic [1:0]                   head_requeue;

  // AR ingress
  ssf_ingress u_ar_ingress (
    .clk          (clk_fab),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (ar_valid),
    .in_ready     (ar_ready),
    .in_addr      (ar_addr),
    .in_id        (ar_id),
    .in_len       (ar_len),
    .in_size      (ar_size),
    .in_burst     (ar_burst),
    .in_prot      (ar_prot),
    .in_cache     (ar_cache),
    .in_sid       (ar_sid),
    .in_ssid      (ar_ssid),
    .in_ssidv     (ar_ssidv),
    .ing_valid    (ing_valid[0]),
    .ing_bank     (ing_bank[0]),
    .ing_sid      (ing_sid[0]),
    .ing_slot     (ing_slot[0]),
    .ing_page     (ing_page[0]),
    .ing_issue    (ing_issue[0]),
    .next_valid   (next_valid[0]),
    .next_bank    (next_bank[0]),
    .next_lose    (next_lose[0]),
    .hold_lookups (hold_lookups),
    .mt_force     (mt_force),
    .replay_block (replay_block[0]),
    .replay_valid (replay_valid[0]),
    .replay_slot  (replay_slot[0]),
    .replay_sid   (replay_sid[0]),
    .replay_take  (replay_take[0]),
    .take_valid   (take_valid[0]),
    .take_slot    (take_slot[0]),
    .slot_busy    (slot_busy[0]),
    .early_slot   (early_slot[0]),
    .early_id     (early_id[0]),
    .early_sid    (early_sid[0]),
    .early_ssidv  (early_ssidv[0]),
    .early_prot   (early_prot[0]),
    .early_cache  (early_cache[0]),
    .out_slot     (out_slot[0]),
    .out_addr     (tu_ar_addr),
    .out_id       (tu_ar_id),
    .out_len      (tu_ar_len),
    .out_size     (tu_ar_size),
    .out_burst    (tu_ar_burst),
    .out_sid      (tu_ar_sid),
    .out_ssid     (tu_ar_ssid),
    .out_ssidv    (tu_ar_ssidv)
  );

  // AW ingress
  ssf_ingress u_aw_ingress (
    .clk          (clk_fab),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (aw_valid),
    .in_ready     (aw_ready),
    .in_addr      (aw_addr),
    .in_id        (aw_id),
    .in_len       (aw_len),
    .in_size      (aw_size),
    .in_burst     (aw_burst),
    .in_prot      (aw_prot),
    .in_cache     (aw_cache),
    .in_sid       (aw_sid),
    .in_ssid      (aw_ssid),
    .in_ssidv     (aw_ssidv),
    .ing_valid    (ing_valid[1]),
    .ing_bank     (ing_bank[1]),
    .ing_sid      (ing_sid[1]),
    .ing_slot     (ing_slot[1]),
    .ing_page     (ing_page[1]),
    .ing_issue    (ing_issue[1]),
    .next_valid   (next_valid[1]),
    .next_bank    (next_bank[1]),
    .next_lose    (next_lose[1]),
    .hold_lookups (hold_lookups),
    .mt_force     (mt_force),
    .replay_block (replay_block[1]),
    .replay_valid (replay_valid[1]),
    .replay_slot  (replay_slot[1]),
    .replay_sid   (replay_sid[1]),
    .replay_take  (replay_take[1]),
    .take_valid   (take_valid[1]),
    .take_slot    (take_slot[1]),
    .slot_busy    (slot_busy[1]),
    .early_slot   (early_slot[1]),
    .early_id     (early_id[1]),
    .early_sid    (early_sid[1]),
    .early_ssidv  (early_ssidv[1]),
    .early_prot   (early_prot[1]),
    .early_cache  (early_cache[1]),
    .out_slot     (out_slot[1]),
    .out_addr     (tu_aw_addr),
    .out_id       (tu_aw_id),
    .out_len      (tu_aw_len),
    .out_size     (tu_aw_size),
    .out_burst    (tu_aw_burst),
    .out_sid      (tu_aw_sid),
    .out_ssid     (tu_aw_ssid),
    .out_ssidv    (tu_aw_ssidv)
  );

  // Crossbar and banks
  logic [BANKS-1:0]                lk_valid;
  logic [BANKS-1:0]                lk_port;
  logic [BANKS-1:0][SLOT_W-1:0]    lk_slot;
  logic [BANKS-1:0][SID_W-1:0]     lk_sid;
  logic [BANKS-1:0]                mt_slot_req;
  logic [BANKS-1:0]                mt_slot_grant;
  logic [BANKS-1:0]                mt_slot_force;
  logic [BANKS-1:0]                res_valid;
  logic [BANKS-1:0]                res_port;
  logic [BANKS-1:0][SLOT_W-1:0]    res_slot;
  logic [BANKS-1:0]                res_hit;
  logic [BANKS-1:0][ENTRY_W-1:0]   res_entry;
  logic [BANKS-1:0]                res_data_corrected;
  logic [BANKS-1:0]                res_data_uncorrectable;
  logic [BANKS-1:0]                res_tag_error;
  logic [BANKS-1:0]                bank_idle;
  logic [BANKS-1:0]                mt_valid;
  logic [BANKS-1:0]                mt_ready;
  logic [BANKS-1:0][1:0]           mt_op;
  logic [BANKS-1:0][SID_W-1:0]     mt_sid;
  logic [BANKS-1:0][63:0]          mt_entry;
  logic [BANKS-1:0][1:0]           mt_inject_tag;
  logic [BANKS-1:0]                mt_done;
  logic [BANKS-1:0]                fail_data;
  logic [BANKS-1:0]                fail_tag;
  bist_bus_t                       bist;

  ssf_xbar u_xbar (
    .clk                    (clk_fab),
    .rst_n                  (rst_n),
    .ing_valid              (ing_valid),
    .ing_bank               (ing_bank),
    .ing_sid                (ing_sid),
    .ing_slot               (ing_slot),
    .ing_issue              (ing_issue),
    .next_valid             (next_valid),
    .next_bank              (next_bank),
    .next_lose              (next_lose),
    .lk_valid               (lk_valid),
    .lk_port                (lk_port),
    .lk_slot                (lk_slot),
    .lk_sid                 (lk_sid),
    .mt_slot_req            (mt_slot_req),
    .mt_slot_grant          (mt_slot_grant),
    .mt_slot_force          (mt_slot_force),
    .mt_force               (mt_force),
    .res_valid              (res_valid),
    .res_port               (res_port),
    .res_slot               (res_slot),
    .res_hit                (res_hit),
    .res_entry              (res_entry),
    .res_data_corrected     (res_data_corrected),
    .res_data_uncorrectable (res_data_uncorrectable),
    .res_tag_error          (res_tag_error),
    .rx_valid               (rx_valid),
    .rx_slot                (rx_slot),
    .rx_hit                 (rx_hit),
    .rx_entry               (rx_entry),
    .ecc_event              (ecc_event)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ssf_bank #(
      .BANK (b)
    ) u_bank (
      .clk                    (clk_fab),
      .rst_n                  (rst_n),
      .scan_en                (scan_en),
      .lk_valid               (lk_valid[b]),
      .lk_port                (lk_port[b]),
      .lk_slot                (lk_slot[b]),
      .lk_sid                 (lk_sid[b]),
      .mt_slot_req            (mt_slot_req[b]),
      .mt_slot_grant          (mt_slot_grant[b]),
      .mt_slot_force          (mt_slot_force[b]),
      .res_valid              (res_valid[b]),
      .res_port               (res_port[b]),
      .res_slot               (res_slot[b]),
      .res_hit                (res_hit[b]),
      .res_entry              (res_entry[b]),
      .res_data_corrected     (res_data_corrected[b]),
      .res_data_uncorrectable (res_data_uncorrectable[b]),
      .res_tag_error          (res_tag_error[b]),
      .idle                   (bank_idle[b]),
      .mt_valid               (mt_valid[b]),
      .mt_ready               (mt_ready[b]),
      .mt_op                  (mt_op[b]),
      .mt_sid                 (mt_sid[b]),
      .mt_entry               (mt_entry[b]),
      .mt_inject_tag          (mt_inject_tag[b]),
      .mt_done                (mt_done[b]),
      .bist                   (bist),
      .fail_data              (fail_data[b]),
      .fail_tag               (fail_tag[b])
    );
  end

  // Region checker
  logic [REGIONS-1:0]                region_en;
  logic [REGIONS-1:0][L2PTR_W-1:0]   region_base;
  logic [REGIONS-1:0][L2PTR_W-1:0]   region_limit;

  ssf_region #(
    .REGIONS (REGIONS)
  ) u_region (
    .clk          (clk_fab),
    .page         (ing_page),
    .region_en    (region_en),
    .region_base  (region_base),
    .region_limit (region_limit),
    .region_hit   (region_hit)
  );

  // AR result and miss queue
  ssf_result #(
    .PORT    (0),
    .REGIONS (REGIONS)
  ) u_ar_result (
    .clk            (clk_fab),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rx_valid       (rx_valid[0]),
    .rx_slot        (rx_slot[0]),
    .rx_hit         (rx_hit[0]),
    .rx_entry       (rx_entry[0]),
    .early_slot     (early_slot[0]),
    .early_id       (early_id[0]),
    .early_sid      (early_sid[0]),
    .early_ssidv    (early_ssidv[0]),
    .early_prot     (early_prot[0]),
    .early_cache    (early_cache[0]),
    .region_hit     (region_hit[0]),
    .ctrl_en        (ctrl_en),
    .parked_any     (parked_any[0]),
    .order_id       (order_id[0]),
    .order_match    (order_match[0]),
    .head_slot      (head_slot[0]),
    .head_replaying (head_replaying[0]),
    .head_faulted   (head_faulted[0]),
    .head_fault     (head_fault[0]),
    .parked_slots   (parked_slots[0]),
    .push_faulted   (push_faulted[0]),
    .requeue_faulted(requeue_faulted[0]),
    .push_valid     (push_valid[0]),
    .push_slot      (push_slot[0]),
    .push_sid       (push_sid[0]),
    .push_id        (push_id[0]),
    .push_done      (push_done[0]),
    .head_pop       (head_pop[0]),
    .head_requeue   (head_requeue[0]),
    .tu_valid       (tu_ar_valid),
    .tu_ready       (tu_ar_ready),
    .tu_prot        (tu_ar_prot),
    .tu_cache       (tu_ar_cache),
    .tu_sec         (tu_ar_sec),
    .tu_bypass      (tu_ar_bypass),
    .tu_ctx         (tu_ar_ctx),
    .tu_fault       (tu_ar_fault),
    .out_slot       (out_slot[0]),
    .take_valid     (take_valid[0]),
    .take_slot      (take_slot[0]),
    .slot_busy      (slot_busy[0]),
    .sync_mark      (sync_mark),
    .sync_drained   (drained[0]),
    .busy           (result_busy[0])
  );

  ssf_missq u_ar_missq (
    .clk            (clk_fab),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .push_valid     (push_valid[0]),
    .push_slot      (push_slot[0]),
    .push_sid       (push_sid[0]),
    .push_id        (push_id[0]),
    .push_done      (push_done[0]),
    .head_pop       (head_pop[0]),
    .head_requeue   (head_requeue[0]),
    .order_id       (order_id[0]),
    .order_match    (order_match[0]),
    .parked_any     (parked_any[0]),
    .head_slot      (head_slot[0]),
    .head_replaying (head_replaying[0]),
    .head_faulted   (head_faulted[0]),
    .head_fault     (head_fault[0]),
    .replay_valid   (replay_valid[0]),
    .replay_slot    (replay_slot[0]),
    .replay_sid     (replay_sid[0]),
    .replay_take    (replay_take[0]),
    .replay_block   (replay_block[0]),
    .parked_slots   (parked_slots[0]),
    .push_faulted   (push_faulted[0]),
    .requeue_faulted(requeue_faulted[0]),
    .wr_valid       (wr_valid[0]),
    .wr_sid         (wr_sid[0]),
    .wr_ready       (wr_ready[0]),
    .wd_valid       (wd_valid),
    .wd_sid         (wd_sid),
    .wd_fault       (wd_fault)
  );

  // AW result and miss queue
  ssf_result #(
    .PORT    (1),
    .REGIONS (REGIONS)
  ) u_aw_result (
    .clk            (clk_fab),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rx_valid       (rx_valid[1]),
    .rx_slot        (rx_slot[1]),
    .rx_hit         (rx_hit[1]),
    .rx_entry       (rx_entry[1]),
    .early_slot     (early_slot[1]),
    .early_id       (early_id[1]),
    .early_sid      (early_sid[1]),
    .early_ssidv    (early_ssidv[1]),
    .early_prot     (early_prot[1]),
    .early_cache    (early_cache[1]),
    .region_hit     (region_hit[1]),
    .ctrl_en        (ctrl_en),
    .parked_any     (parked_any[1]),
    .order_id       (order_id[1]),
    .order_match    (order_match[1]),
    .head_slot      (head_slot[1]),
    .head_replaying (head_replaying[1]),
    .head_faulted   (head_faulted[1]),
    .head_fault     (head_fault[1]),
    .parked_slots   (parked_slots[1]),
    .push_faulted   (push_faulted[1]),
    .requeue_faulted(requeue_faulted[1]),
    .push_valid     (push_valid[1]),
    .push_slot      (push_slot[1]),
    .push_sid       (push_sid[1]),
    .push_id        (push_id[1]),
    .push_done      (push_done[1]),
    .head_pop       (head_pop[1]),
    .head_requeue   (head_requeue[1]),
    .tu_valid       (tu_aw_valid),
    .tu_ready       (tu_aw_ready),
    .tu_prot        (tu_aw_prot),
    .tu_cache       (tu_aw_cache),
    .tu_sec         (tu_aw_sec),
    .tu_bypass      (tu_aw_bypass),
    .tu_ctx         (tu_aw_ctx),
    .tu_fault       (tu_aw_fault),
    .out_slot       (out_slot[1]),
    .take_valid     (take_valid[1]),
    .take_slot      (take_slot[1]),
    .slot_busy      (slot_busy[1]),
    .sync_mark      (sync_mark),
    .sync_drained   (drained[1]),
    .busy           (result_busy[1])
  );

  ssf_missq u_aw_missq (
    .clk            (clk_fab),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .push_valid     (push_valid[1]),
    .push_slot      (push_slot[1]),
    .push_sid       (push_sid[1]),
    .push_id        (push_id[1]),
    .push_done      (push_done[1]),
    .head_pop       (head_pop[1]),
    .head_requeue   (head_requeue[1]),
    .order_id       (order_id[1]),
    .order_match    (order_match[1]),
    .parked_any     (parked_any[1]),
    .head_slot      (head_slot[1]),
    .head_replaying (head_replaying[1]),
    .head_faulted   (head_faulted[1]),
    .head_fault     (head_fault[1]),
    .replay_valid   (replay_valid[1]),
    .replay_slot    (replay_slot[1]),
    .replay_sid     (replay_sid[1]),
    .replay_take    (replay_take[1]),
    .replay_block   (replay_block[1]),
    .parked_slots   (parked_slots[1]),
    .push_faulted   (push_faulted[1]),
    .requeue_faulted(requeue_faulted[1]),
    .wr_valid       (wr_valid[1]),
    .wr_sid         (wr_sid[1]),
    .wr_ready       (wr_ready[1]),
    .wd_valid       (wd_valid),
    .wd_sid         (wd_sid),
    .wd_fault       (wd_fault)
  );

  // Walk and command unit
  logic               core_idle;
  logic               sync_drained;
  logic [L2PTR_W-1:0] strtab_base;
  logic [2:0]         walk_prot;
  logic [3:0]         walk_cache;
  logic [3:0]         err_inject;
  logic               err_inject_taken;
  logic               init_done;
  logic               cmd_busy;
  logic               cache_fail;
  logic               bist_req;
  logic               bist_grant;

  assign core_idle = ~|ing_valid & (&bank_idle) & ~|result_busy;
  assign sync_drained = &drained;

  ssf_walk u_walk (
    .clk              (clk_fab),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .wlk_arvalid      (wlk_arvalid),
    .wlk_arready      (wlk_arready),
    .wlk_araddr       (wlk_araddr),
    .wlk_arid         (wlk_arid),
    .wlk_arlen        (wlk_arlen),
    .wlk_arsize       (wlk_arsize),
    .wlk_arburst      (wlk_arburst),
    .wlk_arprot       (wlk_arprot),
    .wlk_arcache      (wlk_arcache),
    .wlk_rvalid       (wlk_rvalid),
    .wlk_rready       (wlk_rready),
    .wlk_rdata        (wlk_rdata),
    .wlk_rid          (wlk_rid),
    .wlk_rresp        (wlk_rresp),
    .wlk_rlast        (wlk_rlast),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .cmd_sync_valid   (cmd_sync_valid),
    .cmd_sync_ready   (cmd_sync_ready),
    .cmd_sync_tag     (cmd_sync_tag),
    .wr_valid         (wr_valid),
    .wr_sid           (wr_sid),
    .wr_ready         (wr_ready),
    .wd_valid         (wd_valid),
    .wd_sid           (wd_sid),
    .wd_fault         (wd_fault),
    .hold_lookups     (hold_lookups),
    .core_idle        (core_idle),
    .sync_mark        (sync_mark),
    .sync_drained     (sync_drained),
    .mt_valid         (mt_valid),
    .mt_ready         (mt_ready),
    .mt_op            (mt_op),
    .mt_sid           (mt_sid),
    .mt_entry         (mt_entry),
    .mt_inject_tag    (mt_inject_tag),
    .mt_done          (mt_done),
    .bank_idle        (bank_idle),
    .strtab_base      (strtab_base),
    .walk_prot        (walk_prot),
    .walk_cache       (walk_cache),
    .err_inject       (err_inject),
    .err_inject_taken (err_inject_taken),
    .init_done        (init_done),
    .cmd_busy         (cmd_busy),
    .bist             (bist),
    .cache_fail       (cache_fail),
    .bist_req         (bist_req),
    .bist_grant       (bist_grant)
  );

  // Register port and register file
  logic        acc_valid;
  logic        acc_we;
  logic [9:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        bist_busy;
  logic        bist_done;
  logic [8:0]  bist_fail;

  ssf_reg_port u_reg_port (
    .clk_cfg   (clk_cfg),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_err   (reg_err),
    .clk_fab   (clk_fab),
    .fab_rst_n (rst_n),
    .scan_en   (scan_en),
    .acc_valid (acc_valid),
    .acc_we    (acc_we),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_done  (acc_done),
    .acc_rdata (acc_rdata)
  );

  ssf_regfile #(
    .REGIONS (REGIONS)
  ) u_regfile (
    .clk              (clk_fab),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .acc_valid        (acc_valid),
    .acc_we           (acc_we),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_done         (acc_done),
    .acc_rdata        (acc_rdata),
    .ctrl_en          (ctrl_en),
    .region_en        (region_en),
    .region_base      (region_base),
    .region_limit     (region_limit),
    .strtab_base      (strtab_base),
    .walk_prot        (walk_prot),
    .walk_cache       (walk_cache),
    .err_inject       (err_inject),
    .err_inject_taken (err_inject_taken),
    .ecc_event        (ecc_event),
    .init_done        (init_done),
    .cmd_busy         (cmd_busy),
    .bist_busy        (bist_busy)
  );

  // Memory BIST and TAP
  logic mbist_start;

  ssf_mbist u_mbist (
    .clk        (clk_fab),
    .rst_n      (rst_n),
    .start      (mbist_start),
    .bist_req   (bist_req),
    .bist_grant (bist_grant),
    .bist       (bist),
    .fail_in    ({cache_fail, fail_tag, fail_data}),
    .busy       (bist_busy),
    .done       (bist_done),
    .fail       (bist_fail)
  );

  ssf_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .mbist_start (mbist_start),
    .status_busy (bist_busy),
    .status_done (bist_done),
    .status_fail (bist_fail)
  );

endmodule
