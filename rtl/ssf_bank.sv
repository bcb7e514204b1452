// One bank of the stream-entry cache: a 2-way set of 256 rows in a tag macro
// and a data macro. A lookup reads both macros, compares both tag ways and
// selects a way in the same cycle, and corrects the entry in the next. Fills,
// invalidations and sweeps are read-modify-writes run one at a time by the
// maintenance engine, which borrows the request register on a granted slot.
module ssf_bank
  import ssf_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Lookups from the crossbar
  input  logic                 lk_valid,
  input  logic                 lk_port,
  input  logic [SLOT_W-1:0]    lk_slot,
  input  logic [SID_W-1:0]     lk_sid,

  // Maintenance slots
  output logic                 mt_slot_req,
  input  logic                 mt_slot_grant,
  output logic                 mt_slot_force,

  // Results to the return crossbar
  output logic                 res_valid,
  output logic                 res_port,
  output logic [SLOT_W-1:0]    res_slot,
  output logic                 res_hit,
  output logic [ENTRY_W-1:0]   res_entry,
  output logic                 res_data_corrected,
  output logic                 res_data_uncorrectable,
  output logic                 res_tag_error,
  output logic                 idle,

  // Maintenance operations from the walk unit
  input  logic                 mt_valid,
  output logic                 mt_ready,
  input  logic [1:0]           mt_op,
  input  logic [SID_W-1:0]     mt_sid,
  input  logic [63:0]          mt_entry,
  input  logic [1:0]           mt_inject_tag,
  output logic                 mt_done,

  // Memory BIST
  input  bist_bus_t            bist,
  output logic                 fail_data,
  output logic                 fail_tag
);

  localparam int DATA_W = 128;
  localparam int TAG_ROW_W = 2 * WAY_TAG_W;
  localparam logic [WAY_TAG_W-1:0] WAY_EMPTY = '0;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_WAIT,
    ENGINE_MERGE,
    ENGINE_WRITE,
    ENGINE_LAST
  } engine_state_t;

  function automatic logic way_error(input logic [WAY_TAG_W-1:0] way);
    logic [5:0] syndrome;
    syndrome = 6'(secded_syndrome(64'(way[10:0]), 8'(way[16:11]), 11, 5));
    return |syndrome;
  endfunction

  function automatic logic way_match(input logic [TAG_W:0] way, input logic [TAG_W-1:0] tag);
    return way[0] && (way[TAG_W:1] == tag);
  endfunction

  engine_state_t               engine_state;
  logic                    mt_accept;
  logic                    slot_taken;
  logic [3:0]              slot_wait;
  logic                    op_fill;
  logic                    op_sweep;
  logic [SET_W-1:0]        op_set;
  logic [TAG_W-1:0]        op_tag;
  logic [63:0]             op_entry;
  logic [1:0]              op_inject;
  logic [SET_W-1:0]        sweep_row;
  logic [7:0]              lfsr;
  logic                    op_clk;
  logic                    rmw_clk;
  logic                    rmw_load;
  logic [DATA_W-1:0]       rmw_data;
  logic [TAG_ROW_W-1:0]    rmw_tag;
  logic [DATA_W-1:0]       merge_data;
  logic [TAG_ROW_W-1:0]    merge_tag;

  logic                    req_lookup;
  logic                    req_read;
  logic                    req_ce_data;
  logic                    req_ce_tag;
  logic                    req_we;
  logic [SET_W-1:0]        req_addr;
  logic                    req_port;
  logic [SLOT_W-1:0]       req_slot;
  logic [TAG_W-1:0]        req_tag;

  logic                    data_ce;
  logic                    data_we;
  logic [7:0]              data_addr;
  logic [DATA_W-1:0]       data_wd;
  logic [DATA_W-1:0]       data_rd;
  logic                    tag_ce;
  logic                    tag_we;
  logic [7:0]              tag_addr;
  logic [TAG_ROW_W-1:0]    tag_wd;
  logic [TAG_ROW_W-1:0]    tag_rd;

  logic                    read_lookup;
  logic                    read_rmw;
  logic                    read_port;
  logic [SLOT_W-1:0]       read_slot;
  logic [WAY_TAG_W-1:0]    read_code;

  logic                    way0_hit;
  logic                    way1_hit;
  logic                    cmp_lookup;
  logic                    cmp_port;
  logic [SLOT_W-1:0]       cmp_slot;
  logic                    cmp_hit;
  logic                    cmp_tag_error;
  logic [63:0]             cmp_entry;

  logic [7:0]              entry_syndrome;
  logic [ENTRY_W-1:0]      entry_fixed;
  logic                    entry_single;
  logic                    entry_double;
  logic                    res_valid_q;
  logic                    mt_done_q;

  // Maintenance hand-over
  assign mt_accept = mt_valid && mt_ready;
  assign mt_ready = (engine_state == ENGINE_IDLE) && rst_n;
  assign slot_taken = mt_slot_req && mt_slot_grant;

  ssf_clock_gate u_op_gate (
    .clk     (clk),
    .en      (mt_accept),
    .scan_en (scan_en),
    .gclk    (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_fill <= (mt_op == MT_FILL);
    op_sweep <= (mt_op == MT_SWEEP);
    op_set <= set_of(mt_sid);
    op_tag <= tag_of(mt_sid);
    op_entry <= mt_entry;
    op_inject <= mt_inject_tag;
  end

  // Maintenance sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      mt_slot_req <= 1'b0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (mt_accept) begin
            if (mt_op == MT_FILL || mt_op == MT_INVAL) begin
              engine_state <= ENGINE_READ;
              mt_slot_req <= 1'b1;
            end else if (mt_op == MT_SWEEP) begin
              engine_state <= ENGINE_MERGE;
              mt_slot_req <= 1'b1;
            end else begin
              engine_state <= ENGINE_LAST;
            end
          end
        end
        ENGINE_READ: begin
          if (slot_taken) begin
            engine_state <= ENGINE_WAIT;
            mt_slot_req <= 1'b0;
          end
        end
        ENGINE_WAIT: begin
          if (read_rmw) begin
            engine_state <= ENGINE_MERGE;
            mt_slot_req <= 1'b1;
          end
        end
        ENGINE_MERGE, ENGINE_WRITE: begin
          if (slot_taken && (!op_sweep || sweep_row == 8'hff)) begin
            engine_state <= ENGINE_LAST;
            mt_slot_req <= 1'b0;
          end else begin
            engine_state <= ENGINE_WRITE;
          end
        end
        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (mt_accept) begin
      sweep_row <= '0;
    end else if (slot_taken) begin
      sweep_row <= sweep_row + 8'd1;
    end
  end

  // The last write is in the request register during ENGINE_LAST, so the
  // macro samples it at the edge that raises mt_done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mt_done_q <= 1'b0;
    end else begin
      mt_done_q <= (engine_state == ENGINE_LAST);
    end
  end

  assign mt_done = mt_done_q;

  // Slot forcing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_wait <= '0;
      mt_slot_force <= 1'b0;
    end else if (mt_slot_req && !mt_slot_grant) begin
      slot_wait <= slot_wait + 4'd1;
      mt_slot_force <= mt_slot_force || (slot_wait == 4'hf);
    end else begin
      slot_wait <= '0;
      mt_slot_force <= 1'b0;
    end
  end

  // Victim LFSR, x^8 + x^6 + x^5 + x^4 + 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= 8'd1;
    end else if (engine_state == ENGINE_MERGE && op_fill) begin
      lfsr <= {lfsr[6:0], lfsr[7] ^ lfsr[5] ^ lfsr[4] ^ lfsr[3]};
    end
  end

  // Row merge
  always_comb begin
    logic [WAY_TAG_W-1:0] way [2];
    logic [WAY_TAG_W-1:0] filled;
    logic [1:0]           match;
    logic [1:0]           usable;
    logic                 victim;

    way[0] = rmw_tag[WAY_TAG_W-1:0];
    way[1] = rmw_tag[TAG_ROW_W-1:WAY_TAG_W];
    for (int w = 0; w < 2; w++) begin
      match[w] = way_match(way[w][TAG_W:0], op_tag);
      usable[w] = !way[w][0] || way_error(way[w]);
    end

    if (match[1]) begin
      victim = 1'b1;
    end else if (match[0]) begin
      victim = 1'b0;
    end else if (usable[0]) begin
      victim = 1'b0;
    end else if (usable[1]) begin
      victim = 1'b1;
    end else begin
      victim = lfsr[0];
    end

    filled = way_encode(1'b1, op_tag) ^ {14'd0, op_inject, 1'b0};
    merge_data = rmw_data;
    merge_tag = rmw_tag;
    if (op_sweep) begin
      merge_tag = '0;
    end else if (op_fill) begin
      // Way 0 can still read as this tag after an injected or real tag
      // error. It is cleared so that the set never gets two clean copies.
      if (victim) begin
        merge_data[DATA_W-1:64] = op_entry;
        merge_tag[TAG_ROW_W-1:WAY_TAG_W] = filled;
        if (match[0]) begin
          merge_tag[WAY_TAG_W-1:0] = WAY_EMPTY;
        end
      end else begin
        merge_data[63:0] = op_entry;
        merge_tag[WAY_TAG_W-1:0] = filled;
      end
    end else begin
      for (int w = 0; w < 2; w++) begin
        if (match[w]) begin
          merge_tag[w*WAY_TAG_W +: WAY_TAG_W] = WAY_EMPTY;
        end
      end
    end
  end

  // Read-modify-write buffer, also the macros' write data
  assign rmw_load = read_rmw || (engine_state == ENGINE_MERGE);

  ssf_clock_gate u_rmw_gate (
    .clk     (clk),
    .en      (rmw_load),
    .scan_en (scan_en),
    .gclk    (rmw_clk)
  );

  always_ff @(posedge rmw_clk) begin
    if (read_rmw) begin
      rmw_data <= data_rd;
      rmw_tag <= tag_rd;
    end else begin
      rmw_data <= merge_data;
      rmw_tag <= merge_tag;
    end
  end

  // Bank request register (edge 1)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_lookup <= 1'b0;
      req_read <= 1'b0;
      req_ce_data <= 1'b0;
      req_ce_tag <= 1'b0;
    end else begin
      req_lookup <= lk_valid;
      req_read <= slot_taken && (engine_state == ENGINE_READ);
      req_ce_data <= lk_valid || (slot_taken && op_fill);
      req_ce_tag <= lk_valid || slot_taken;
    end
  end

  always_ff @(posedge clk) begin
    req_port <= lk_port;
    req_slot <= lk_slot;
    req_tag <= tag_of(lk_sid);
    if (lk_valid) begin
      req_we <= 1'b0;
      req_addr <= set_of(lk_sid);
    end else begin
      req_we <= (engine_state != ENGINE_READ);
      req_addr <= op_sweep ? sweep_row : op_set;
    end
  end

  // Collars and macros
  ssf_mbist_collar #(.WIDTH(DATA_W)) u_data_collar (
    .clk       (clk),
    .rst_n     (rst_n),
    .bist      (bist),
    .func_ce   (req_ce_data),
    .func_we   (req_we),
    .func_addr (req_addr),
    .func_wd   (rmw_data),
    .mem_ce    (data_ce),
    .mem_we    (data_we),
    .mem_addr  (data_addr),
    .mem_wd    (data_wd),
    .mem_rd    (data_rd),
    .fail      (fail_data)
  );

  ssf_sram #(.WIDTH(DATA_W)) u_data_sram (
    .clk  (clk),
    .ce   (data_ce),
    .we   (data_we),
    .addr (data_addr),
    .wd   (data_wd),
    .rd   (data_rd)
  );

  ssf_mbist_collar #(.WIDTH(TAG_ROW_W)) u_tag_collar (
    .clk       (clk),
    .rst_n     (rst_n),
    .bist      (bist),
    .func_ce   (req_ce_tag),
    .func_we   (req_we),
    .func_addr (req_addr),
    .func_wd   (rmw_tag),
    .mem_ce    (tag_ce),
    .mem_we    (tag_we),
    .mem_addr  (tag_addr),
    .mem_wd    (tag_wd),
    .mem_rd    (tag_rd),
    .fail      (fail_tag)
  );

  ssf_sram #(.WIDTH(TAG_ROW_W)) u_tag_sram (
    .clk  (clk),
    .ce   (tag_ce),
    .we   (tag_we),
    .addr (tag_addr),
    .wd   (tag_wd),
    .rd   (tag_rd)
  );

  // Macro read stage (edge 2)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_lookup <= 1'b0;
      read_rmw <= 1'b0;
    end else begin
      read_lookup <= req_lookup;
      read_rmw <= req_read;
    end
  end

  always_ff @(posedge clk) begin
    read_port <= req_port;
    read_slot <= req_slot;
    read_code <= way_encode(1'b1, req_tag);
  end

  // Tag compare and way select (edge 3). A way hits only when it holds
  // exactly the codeword of a valid way with the lookup's tag, which was
  // encoded a cycle early. So the check bits are compared, not decoded, on
  // the way to the 64 mux selects, and the syndromes only feed a flop.
  assign way0_hit = (tag_rd[WAY_TAG_W-1:0] == read_code);
  assign way1_hit = (tag_rd[TAG_ROW_W-1:WAY_TAG_W] == read_code);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_lookup <= 1'b0;
    end else begin
      cmp_lookup <= read_lookup;
    end
  end

  always_ff @(posedge clk) begin
    cmp_port <= read_port;
    cmp_slot <= read_slot;
    cmp_hit <= way0_hit || way1_hit;
    cmp_tag_error <= way_error(tag_rd[WAY_TAG_W-1:0]) || way_error(tag_rd[TAG_ROW_W-1:WAY_TAG_W]);
    cmp_entry <= way1_hit ? data_rd[DATA_W-1:64] : data_rd[63:0];
  end

  // Entry correction (edge 4)
  assign entry_syndrome = secded_syndrome(64'(cmp_entry[ENTRY_W-1:0]), 8'(cmp_entry[63:ENTRY_W]), ENTRY_W, 6);
  assign entry_fixed = ENTRY_W'(secded_correct(64'(cmp_entry[ENTRY_W-1:0]), entry_syndrome, ENTRY_W, 6));
  assign entry_single = entry_syndrome[6];
  assign entry_double = !entry_syndrome[6] && (entry_syndrome[5:0] != 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end else begin
      res_valid_q <= cmp_lookup;
    end
  end

  always_ff @(posedge clk) begin
    res_port <= cmp_port;
    res_slot <= cmp_slot;
    res_hit <= cmp_hit && !entry_double;
    res_entry <= entry_fixed;
    res_data_corrected <= cmp_lookup && cmp_hit && entry_single;
    res_data_uncorrectable <= cmp_lookup && cmp_hit && entry_double;
    res_tag_error <= cmp_lookup && cmp_tag_error;
  end

  assign res_valid = res_valid_q;
  assign idle = !req_lookup && !read_lookup && !cmp_lookup && !res_valid_q && (engine_state == ENGINE_IDLE);

  // Checks
  function automatic logic duplicate_tag(input logic [TAG_ROW_W-1:0] row);
    logic [WAY_TAG_W-1:0] way0;
    logic [WAY_TAG_W-1:0] way1;
    way0 = row[WAY_TAG_W-1:0];
    way1 = row[TAG_ROW_W-1:WAY_TAG_W];
    return way0[0] && way1[0] && !way_error(way0) && !way_error(way1) && (way0[10:1] == way1[10:1]);
  endfunction

  a_no_duplicate_way: assert property (@(posedge clk) disable iff (!rst_n)
    !(req_ce_tag && req_we && duplicate_tag(rmw_tag)))
    else $error("bank %0d writes tag row %0d with two valid ways of one tag", BANK, req_addr);

  a_grant_free_slot: assert property (@(posedge clk) disable iff (!rst_n)
    !(lk_valid && mt_slot_grant))
    else $error("bank %0d granted a maintenance slot with a lookup present", BANK);

  a_lookup_bank: assert property (@(posedge clk) disable iff (!rst_n)
    !lk_valid || (bank_of(lk_sid) == 2'(BANK)))
    else $error("bank %0d received a lookup of another bank", BANK);

  a_operation_bank: assert property (@(posedge clk) disable iff (!rst_n)
    !mt_accept || (mt_op == MT_SWEEP) || (bank_of(mt_sid) == 2'(BANK)))
    else $error("bank %0d received an operation of another bank", BANK);

endmodule
