// Shared sizes, encodings and SECDED codes of the stream security filter
package ssf_pkg;

  // Request fields
  localparam int ADDR_W = 52;
  localparam int SID_W = 20;
  localparam int ID_W = 6;
  localparam int WALK_ID_W = 3;
  localparam int SLOT_W = 3;
  localparam int SLOTS = 8;
  localparam int MAX_REGIONS = 20;

  // StreamID split: bank hash, set index, tag
  localparam int BANKS = 4;
  localparam int SET_W = 8;
  localparam int TAG_W = 10;

  function automatic logic [1:0] bank_of(input logic [SID_W-1:0] sid);
    return sid[1:0] ^ sid[9:8];
  endfunction

  function automatic logic [SET_W-1:0] set_of(input logic [SID_W-1:0] sid);
    return sid[9:2];
  endfunction

  function automatic logic [TAG_W-1:0] tag_of(input logic [SID_W-1:0] sid);
    return sid[19:10];
  endfunction

  // Compressed stream entry, 57 bits
  localparam int ENTRY_W = 57;
  localparam int ENTRY_CHECK_W = 7;
  localparam int E_VALID = 0;
  localparam int E_BYPASS = 1;
  localparam int E_ABORT = 2;
  localparam int E_SEC = 3;        // 2 bits
  localparam int E_SSID_EN = 5;
  localparam int E_PROT_OVR = 6;
  localparam int E_PROT = 7;       // 3 bits
  localparam int E_CACHE_OVR = 10;
  localparam int E_CACHE = 11;     // 4 bits
  localparam int E_RD_DENY = 15;
  localparam int E_WR_DENY = 16;
  localparam int E_REGION_MASK = 17;  // 20 bits
  localparam int E_CTX = 37;       // 20 bits

  // Tag way: valid, tag, check bits
  localparam int WAY_TAG_W = 17;
  localparam int WAY_CHECK_W = 6;

  // Walk cache row: valid, tag, level-2 table pointer, check bits
  localparam int WC_TAG_W = 4;
  localparam int L2PTR_W = 40;
  localparam int WC_DATA_W = 45;
  localparam int WC_CHECK_W = 7;

  // Fault codes on tu_*_fault
  localparam logic [3:0] FAULT_NONE = 4'h0;
  localparam logic [3:0] FAULT_STE_INVALID = 4'h1;
  localparam logic [3:0] FAULT_L1_INVALID = 4'h2;
  localparam logic [3:0] FAULT_WALK_SLVERR = 4'h3;
  localparam logic [3:0] FAULT_WALK_DECERR = 4'h4;
  localparam logic [3:0] FAULT_ABORT = 4'h5;
  localparam logic [3:0] FAULT_REGION = 4'h6;
  localparam logic [3:0] FAULT_SUBSTREAM = 4'h7;
  localparam logic [3:0] FAULT_DENIED = 4'h8;
  localparam logic [3:0] FAULT_DISABLED = 4'hf;

  // Command opcodes on cmd_data[3:0]
  localparam logic [3:0] CMD_INV_SID = 4'h1;
  localparam logic [3:0] CMD_INV_ALL = 4'h2;
  localparam logic [3:0] CMD_SYNC = 4'h3;

  // Extended Hamming code: data bit j is covered by the j-th integer
  // from 3 upward that is not a power of two, and the last check bit
  // makes the parity of the whole codeword even.
  function automatic logic [7:0] hamming_code(input int j);
    int skipped;
    skipped = 0;
    if (j >= 1) skipped = 1;
    if (j >= 4) skipped = 2;
    if (j >= 11) skipped = 3;
    if (j >= 26) skipped = 4;
    return 8'(j + 3 + skipped);
  endfunction

  function automatic logic [7:0] secded_check(input logic [63:0] data, input int k, input int m);
    logic [7:0] check;
    logic [7:0] code;
    check = '0;
    for (int j = 0; j < k; j++) begin
      code = hamming_code(j);
      for (int i = 0; i < m; i++) begin
        if (code[i]) begin
          check[i] = check[i] ^ data[j];
        end
      end
    end
    for (int j = 0; j < k; j++) begin
      check[m] = check[m] ^ data[j];
    end
    for (int i = 0; i < m; i++) begin
      check[m] = check[m] ^ check[i];
    end
    return check;
  endfunction

  // Syndrome: low m bits locate a single error, bit m is the parity error
  function automatic logic [7:0] secded_syndrome(input logic [63:0] data, input logic [7:0] check, input int k, input int m);
    logic [7:0] expected;
    logic [7:0] syndrome;
    logic parity;
    expected = secded_check(data, k, m);
    syndrome = '0;
    for (int i = 0; i < m; i++) begin
      syndrome[i] = expected[i] ^ check[i];
    end
    parity = 1'b0;
    for (int j = 0; j < k; j++) begin
      parity = parity ^ data[j];
    end
    for (int i = 0; i <= m; i++) begin
      parity = parity ^ check[i];
    end
    syndrome[m] = parity;
    return syndrome;
  endfunction

  function automatic logic [63:0] secded_correct(input logic [63:0] data, input logic [7:0] syndrome, input int k, input int m);
    logic [63:0] fixed;
    fixed = data;
    for (int j = 0; j < k; j++) begin
      if (syndrome[m] && (syndrome[7:0] & ((8'd1 << m) - 8'd1)) == hamming_code(j)) begin
        fixed[j] = ~data[j];
      end
    end
    return fixed;
  endfunction

  function automatic logic [63:0] entry_encode(input logic [ENTRY_W-1:0] entry);
    logic [7:0] check;
    check = secded_check(64'(entry), ENTRY_W, 6);
    return {check[6:0], entry};
  endfunction

  function automatic logic [WAY_TAG_W-1:0] way_encode(input logic valid, input logic [TAG_W-1:0] tag);
    logic [7:0] check;
    check = secded_check(64'({tag, valid}), 11, 5);
    return {check[5:0], tag, valid};
  endfunction

  function automatic logic [63:0] walk_row_encode(input logic [WC_DATA_W-1:0] row);
    logic [7:0] check;
    check = secded_check(64'(row), WC_DATA_W, 6);
    return {12'd0, check[6:0], row};
  endfunction

  // BIST bus from the controller to every collar
  typedef struct packed {
    logic       en;
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic       data;
    logic       check;
    logic       clear;
  } bist_bus_t;

  // Maintenance operations handed to a bank
  localparam logic [1:0] MT_FILL = 2'd1;
  localparam logic [1:0] MT_INVAL = 2'd2;
  localparam logic [1:0] MT_SWEEP = 2'd3;

endpackage
