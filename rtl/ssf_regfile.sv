// Register file on clk_fab
module ssf_regfile
  import ssf_pkg::*;
#(
  parameter int REGIONS = 20
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Access from the register port
  input  logic                       acc_valid,
  input  logic                       acc_we,
  input  logic [9:0]                 acc_addr,
  input  logic [31:0]                acc_wdata,
  output logic                       acc_done,
  output logic [31:0]                acc_rdata,

  // Control and regions
  output logic                       ctrl_en,
  output logic [REGIONS-1:0]         region_en,
  output logic [REGIONS-1:0][39:0]   region_base,
  output logic [REGIONS-1:0][39:0]   region_limit,

  // Walk unit
  output logic [L2PTR_W-1:0]         strtab_base,
  output logic [2:0]                 walk_prot,
  output logic [3:0]                 walk_cache,
  output logic [3:0]                 err_inject,
  input  logic                       err_inject_taken,

  // Status
  input  logic [2:0]                 ecc_event,
  input  logic                       init_done,
  input  logic                       cmd_busy,
  input  logic                       bist_busy
);

  localparam logic [31:0] ID_VALUE = 32'h55F0_0100 | 32'(REGIONS);

  // Word addresses
  localparam logic [9:0] A_ID = 10'h000;
  localparam logic [9:0] A_CTRL = 10'h001;
  localparam logic [9:0] A_STATUS = 10'h002;
  localparam logic [9:0] A_STRTAB_LO = 10'h004;
  localparam logic [9:0] A_STRTAB_HI = 10'h005;
  localparam logic [9:0] A_WALK_ATTR = 10'h006;
  localparam logic [9:0] A_ERR_INJECT = 10'h008;
  localparam logic [9:0] A_ECC_STATUS = 10'h009;
  localparam logic [9:0] A_REGION = 10'h040;

  logic write;

  assign write = acc_valid && acc_we;

  // Control, walk and error registers
  logic [2:0] ecc_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_en <= 1'b0;
      strtab_base <= '0;
      walk_prot <= '0;
      walk_cache <= '0;
      err_inject <= '0;
      ecc_status <= '0;
    end else begin
      if (write && acc_addr == A_CTRL) begin
        ctrl_en <= acc_wdata[0];
      end
      if (write && acc_addr == A_STRTAB_LO) begin
        strtab_base[19:0] <= acc_wdata[31:12];
      end
      if (write && acc_addr == A_STRTAB_HI) begin
        strtab_base[39:20] <= acc_wdata[19:0];
      end
      if (write && acc_addr == A_WALK_ATTR) begin
        walk_prot <= acc_wdata[2:0];
        walk_cache <= acc_wdata[7:4];
      end

      // A write in the cycle that a fill takes the injection wins
      if (write && acc_addr == A_ERR_INJECT) begin
        err_inject <= acc_wdata[3:0];
      end else if (err_inject_taken) begin
        err_inject <= '0;
      end

      // An event in the cycle of a clear is kept
      if (write && acc_addr == A_ECC_STATUS) begin
        ecc_status <= (ecc_status & ~acc_wdata[2:0]) | ecc_event;
      end else begin
        ecc_status <= ecc_status | ecc_event;
      end
    end
  end

  // Region registers
  // Each word has its own clock gate, opened during reset as well so that
  // the registers clear.
  for (genvar r = 0; r < REGIONS; r++) begin : g_region
    logic [3:0]  word_write;
    logic [3:0]  word_clk;
    logic        en_r;
    logic [19:0] base_low;
    logic [19:0] base_high;
    logic [19:0] limit_low;
    logic [19:0] limit_high;

    for (genvar w = 0; w < 4; w++) begin : g_word
      assign word_write[w] = write && (acc_addr == A_REGION + 10'(4 * r + w));

      ssf_clock_gate u_gate (
        .clk     (clk),
        .en      (word_write[w] || !rst_n),
        .scan_en (scan_en),
        .gclk    (word_clk[w])
      );
    end

    always_ff @(posedge word_clk[0]) begin
      en_r <= rst_n && acc_wdata[0];
      base_low <= rst_n ? acc_wdata[31:12] : '0;
    end

    always_ff @(posedge word_clk[1]) begin
      base_high <= rst_n ? acc_wdata[19:0] : '0;
    end

    always_ff @(posedge word_clk[2]) begin
      limit_low <= rst_n ? acc_wdata[31:12] : '0;
    end

    always_ff @(posedge word_clk[3]) begin
      limit_high <= rst_n ? acc_wdata[19:0] : '0;
    end

    assign region_en[r] = en_r;
    assign region_base[r] = {base_high, base_low};
    assign region_limit[r] = {limit_high, limit_low};
  end

  // Read data
  // A read takes three clk_fab edges: the address is registered, then
  // decoded into one-hot word selects, then the selected word is ORed into
  // acc_rdata. The decode and the OR tree over every word missed setup at SS
  // in one cycle, so each has its own, and acc_done rises with the data.
  localparam int CONTROL_WORDS = 8;

  logic                                 read_q;
  logic                                 select_q;
  logic [9:0]                           read_addr_q;
  logic [9:0]                           region_offset;
  logic [4:0]                           region_index;
  logic [1:0]                           region_word;
  logic                                 region_hit;
  logic [CONTROL_WORDS-1:0]             control_select;
  logic [CONTROL_WORDS-1:0]             control_select_q;
  logic [REGIONS-1:0][3:0]              region_select;
  logic [REGIONS-1:0][3:0]              region_select_q;
  logic [CONTROL_WORDS-1:0][31:0]       control_data;
  logic [REGIONS-1:0][3:0][31:0]        region_data;
  logic [31:0]                          read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      select_q <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      read_q <= acc_valid;
      select_q <= read_q;
      acc_done <= select_q;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      read_addr_q <= acc_we ? 10'h3ff : acc_addr;
    end
  end

  // Word decode
  always_comb begin
    region_offset = read_addr_q - A_REGION;
    region_index = region_offset[6:2];
    region_word = region_offset[1:0];
    region_hit = (read_addr_q >= A_REGION) && (region_offset < 10'(4 * REGIONS));
    control_select = '0;
    case (read_addr_q)
      A_ID: control_select[0] = 1'b1;
      A_CTRL: control_select[1] = 1'b1;
      A_STATUS: control_select[2] = 1'b1;
      A_STRTAB_LO: control_select[3] = 1'b1;
      A_STRTAB_HI: control_select[4] = 1'b1;
      A_WALK_ATTR: control_select[5] = 1'b1;
      A_ERR_INJECT: control_select[6] = 1'b1;
      A_ECC_STATUS: control_select[7] = 1'b1;
      default: control_select = '0;
    endcase
    region_select = '0;
    for (int r = 0; r < REGIONS; r++) begin
      if (region_hit && region_index == 5'(r)) begin
        case (region_word)
          2'd0: region_select[r][0] = 1'b1;
          2'd1: region_select[r][1] = 1'b1;
          2'd2: region_select[r][2] = 1'b1;
          default: region_select[r][3] = 1'b1;
        endcase
      end
    end
  end

  // read_addr_q holds between accesses, so the selects need no enable
  always_ff @(posedge clk) begin
    control_select_q <= control_select;
    region_select_q <= region_select;
  end

  // Word multiplexer
  always_comb begin
    control_data[0] = ID_VALUE;
    control_data[1] = {31'd0, ctrl_en};
    control_data[2] = {29'd0, bist_busy, cmd_busy, init_done};
    control_data[3] = {strtab_base[19:0], 12'd0};
    control_data[4] = {12'd0, strtab_base[39:20]};
    control_data[5] = {24'd0, walk_cache, 1'b0, walk_prot};
    control_data[6] = {28'd0, err_inject};
    control_data[7] = {29'd0, ecc_status};
    for (int r = 0; r < REGIONS; r++) begin
      region_data[r][0] = {region_base[r][19:0], 11'd0, region_en[r]};
      region_data[r][1] = {12'd0, region_base[r][39:20]};
      region_data[r][2] = {region_limit[r][19:0], 12'd0};
      region_data[r][3] = {12'd0, region_limit[r][39:20]};
    end

    read_data = '0;
    for (int c = 0; c < CONTROL_WORDS; c++) begin
      read_data = read_data | ({32{control_select_q[c]}} & control_data[c]);
    end
    for (int r = 0; r < REGIONS; r++) begin
      for (int w = 0; w < 4; w++) begin
        read_data = read_data | ({32{region_select_q[r][w]}} & region_data[r][w]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_q) begin
      acc_rdata <= read_data;
    end
  end

endmodule
