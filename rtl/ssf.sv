// Stream security filter, top level
module ssf
  import ssf_pkg::*;
#(
  parameter int REGIONS = 16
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
  input  logic [11:0]  scan_in,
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

endmodule
