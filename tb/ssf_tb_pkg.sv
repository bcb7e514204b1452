// Testbench types and the expected-result reference
package ssf_tb_pkg;

  localparam int MAX_REGIONS = 20;

  // Fault codes, in the order the interface specification gives them
  localparam logic [3:0] F_NONE = 4'd0;
  localparam logic [3:0] F_STE_INVALID = 4'd1;
  localparam logic [3:0] F_L1_INVALID = 4'd2;
  localparam logic [3:0] F_SLVERR = 4'd3;
  localparam logic [3:0] F_DECERR = 4'd4;
  localparam logic [3:0] F_ABORT = 4'd5;
  localparam logic [3:0] F_REGION = 4'd6;
  localparam logic [3:0] F_SUBSTREAM = 4'd7;
  localparam logic [3:0] F_DENIED = 4'd8;
  localparam logic [3:0] F_DISABLED = 4'd15;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_EXOKAY = 2'd1;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // Register offsets
  localparam logic [11:0] R_ID = 12'h000;
  localparam logic [11:0] R_CTRL = 12'h004;
  localparam logic [11:0] R_STATUS = 12'h008;
  localparam logic [11:0] R_STRTAB_LO = 12'h010;
  localparam logic [11:0] R_STRTAB_HI = 12'h014;
  localparam logic [11:0] R_WALK_ATTR = 12'h018;
  localparam logic [11:0] R_ERR_INJECT = 12'h020;
  localparam logic [11:0] R_ECC_STATUS = 12'h024;
  localparam logic [11:0] R_REGION = 12'h100;

  // TAP instructions
  localparam logic [3:0] IR_BYPASS = 4'hf;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;

  // One request as the bridge drives it
  typedef struct {
    int unsigned serial;
    bit          port;
    logic [51:0] addr;
    logic [5:0]  id;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [2:0]  prot;
    logic [3:0]  cache;
    logic [19:0] sid;
    logic [19:0] ssid;
    logic        ssidv;
    longint      accept_cycle;
    int          epoch;
    bit          hit_candidate;
    int          ste_reads;
  } request_t;

  // What a walk of one StreamID yields
  typedef struct packed {
    logic [3:0]  walk_fault;
    logic        bypass;
    logic        abort;
    logic [1:0]  sec;
    logic        ssid_en;
    logic        prot_ovr;
    logic [2:0]  prot;
    logic        cache_ovr;
    logic [3:0]  cache;
    logic        rd_deny;
    logic        wr_deny;
    logic [19:0] region_mask;
    logic [19:0] ctx;
  } outcome_t;

  // Registers that change results or walks
  typedef struct {
    bit          ctrl_en;
    logic [39:0] strtab_base;
    logic [2:0]  walk_prot;
    logic [3:0]  walk_cache;
    bit          region_en [MAX_REGIONS];
    logic [39:0] region_base [MAX_REGIONS];
    logic [39:0] region_limit [MAX_REGIONS];
  } config_t;

  // Result fields that the reference predicts
  typedef struct packed {
    logic [3:0]  fault;
    logic [1:0]  sec;
    logic        bypass;
    logic [19:0] ctx;
    logic [2:0]  prot;
    logic [3:0]  cache;
  } result_t;

  function automatic config_t reset_config();
    config_t c;
    c.ctrl_en = 1'b0;
    c.strtab_base = '0;
    c.walk_prot = '0;
    c.walk_cache = '0;
    for (int r = 0; r < MAX_REGIONS; r++) begin
      c.region_en[r] = 1'b0;
      c.region_base[r] = '0;
      c.region_limit[r] = '0;
    end
    return c;
  endfunction

  // Stream table entry fields
  function automatic outcome_t ste_outcome(logic [127:0] ste);
    outcome_t o;
    o = '0;
    if (!ste[0]) begin
      o.walk_fault = F_STE_INVALID;
      return o;
    end
    o.bypass = ste[1];
    o.abort = ste[2];
    o.sec = ste[5:4];
    o.ssid_en = ste[6];
    o.prot_ovr = ste[7];
    o.prot = ste[10:8];
    o.cache_ovr = ste[11];
    o.cache = ste[15:12];
    o.rd_deny = ste[16];
    o.wr_deny = ste[17];
    o.region_mask = ste[51:32];
    o.ctx = ste[83:64];
    return o;
  endfunction

  function automatic logic [127:0] make_ste(outcome_t o, logic [127:0] noise);
    logic [127:0] ste;
    ste = noise;
    ste[0] = (o.walk_fault == F_NONE);
    ste[1] = o.bypass;
    ste[2] = o.abort;
    ste[5:4] = o.sec;
    ste[6] = o.ssid_en;
    ste[7] = o.prot_ovr;
    ste[10:8] = o.prot;
    ste[11] = o.cache_ovr;
    ste[15:12] = o.cache;
    ste[16] = o.rd_deny;
    ste[17] = o.wr_deny;
    ste[51:32] = o.region_mask;
    ste[83:64] = o.ctx;
    return ste;
  endfunction

  function automatic bit region_allows(config_t c, int regions, logic [19:0] mask, logic [51:0] addr);
    for (int r = 0; r < regions; r++) begin
      if (mask[r] && c.region_en[r] && c.region_base[r] <= addr[51:12] && addr[51:12] <= c.region_limit[r]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Fault priority and outputs of the interface specification
  function automatic result_t expected_result(request_t q, outcome_t o, config_t c, int regions);
    result_t r;
    r.fault = F_NONE;
    if (!c.ctrl_en) begin
      r.fault = F_DISABLED;
    end else if (o.walk_fault == F_SLVERR) begin
      r.fault = F_SLVERR;
    end else if (o.walk_fault == F_DECERR) begin
      r.fault = F_DECERR;
    end else if (o.walk_fault == F_L1_INVALID) begin
      r.fault = F_L1_INVALID;
    end else if (o.walk_fault == F_STE_INVALID) begin
      r.fault = F_STE_INVALID;
    end else if (o.abort) begin
      r.fault = F_ABORT;
    end else if (q.ssidv && !o.ssid_en) begin
      r.fault = F_SUBSTREAM;
    end else if ((!q.port && o.rd_deny) || (q.port && o.wr_deny)) begin
      r.fault = F_DENIED;
    end else if (!region_allows(c, regions, o.region_mask, q.addr)) begin
      r.fault = F_REGION;
    end
    if (r.fault == F_NONE) begin
      r.sec = o.sec;
      r.bypass = o.bypass;
      r.ctx = o.ctx;
    end else begin
      r.sec = '0;
      r.bypass = 1'b0;
      r.ctx = '0;
    end
    r.prot = (r.fault == F_NONE && o.prot_ovr) ? o.prot : q.prot;
    r.cache = (r.fault == F_NONE && o.cache_ovr) ? o.cache : q.cache;
    return r;
  endfunction

  function automatic bit result_matches(result_t seen, result_t want);
    return seen == want;
  endfunction

  function automatic string fault_name(logic [3:0] f);
    case (f)
      F_NONE: return "NONE";
      F_STE_INVALID: return "STE_INVALID";
      F_L1_INVALID: return "L1_INVALID";
      F_SLVERR: return "WALK_SLVERR";
      F_DECERR: return "WALK_DECERR";
      F_ABORT: return "ABORT";
      F_REGION: return "REGION";
      F_SUBSTREAM: return "SUBSTREAM";
      F_DENIED: return "DENIED";
      F_DISABLED: return "DISABLED";
      default: return $sformatf("code %0d", f);
    endcase
  endfunction

  // Which BIST FAIL bit a macro instance path belongs to
  function automatic int fail_bit_of(string path);
    int bank;
    bank = -1;
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_bank[") begin
        bank = path.getc(i + 7) - "0";
      end
    end
    for (int i = 0; i + 9 <= path.len(); i++) begin
      if (path.substr(i, i + 8) == "u_tag_sra") begin
        return 4 + bank;
      end
      if (path.substr(i, i + 8) == "u_data_sr") begin
        return bank;
      end
      if (path.substr(i, i + 8) == "u_cache_s") begin
        return 8;
      end
    end
    return -1;
  endfunction

endpackage
