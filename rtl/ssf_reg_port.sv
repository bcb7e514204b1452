// Register port front end on clk_cfg and its handshake into clk_fab
//
// The front end captures an access into clk_cfg flops and raises an internal
// request, which crosses into clk_fab through two flops while the fields stay
// stable. The fab side runs the access on the register file, holds the read
// data in its own flops and raises an acknowledge that crosses back the same
// way; read data is captured in clk_cfg only after that acknowledge is seen.
// The fab reset status crosses too, so an access still waiting when the fab
// reset is seen ends with reg_err.
module ssf_reg_port (
  // clk_cfg side
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  // clk_fab side, toward the register file
  input  logic        clk_fab,
  input  logic        fab_rst_n,
  input  logic        scan_en,
  output logic        acc_valid,
  output logic        acc_we,
  output logic [9:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  typedef enum logic [1:0] {
    P_IDLE,
    P_WAIT,
    P_DONE
  } port_state_t;

  typedef enum logic [1:0] {
    F_IDLE,
    F_BUSY,
    F_ACK
  } fab_state_t;

  // Crossing signals
  logic        req_cfg;
  logic        req_fab;
  logic        ack_fab;
  logic        ack_cfg;
  logic        fab_alive_cfg;
  logic        field_we;
  logic [9:0]  field_addr;
  logic [31:0] field_wdata;
  logic [31:0] rdata_fab;
  logic        err_fab;

  ssf_sync #(.WIDTH(1), .STAGES(2)) u_req_sync (
    .clk (clk_fab),
    .d   (req_cfg),
    .q   (req_fab)
  );

  ssf_sync #(.WIDTH(1), .STAGES(2)) u_ack_sync (
    .clk (clk_cfg),
    .d   (ack_fab),
    .q   (ack_cfg)
  );

  ssf_sync #(.WIDTH(1), .STAGES(2)) u_fab_reset_sync (
    .clk (clk_cfg),
    .d   (fab_rst_n),
    .q   (fab_alive_cfg)
  );

  // Front end
  port_state_t port_state;
  logic        ack_q;
  logic        start;
  logic        field_clk;

  assign start = (port_state == P_IDLE) && reg_req && !ack_cfg;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      port_state <= P_IDLE;
      req_cfg <= 1'b0;
      ack_q <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (port_state)
        P_IDLE: begin
          if (start) begin
            if (fab_alive_cfg) begin
              port_state <= P_WAIT;
              req_cfg <= 1'b1;
            end else begin
              port_state <= P_DONE;
              ack_q <= 1'b1;
              reg_err <= 1'b1;
              reg_rdata <= '0;
            end
          end
        end
        P_WAIT: begin
          if (!fab_alive_cfg) begin
            port_state <= P_DONE;
            req_cfg <= 1'b0;
            ack_q <= 1'b1;
            reg_err <= 1'b1;
            reg_rdata <= '0;
          end else if (ack_cfg) begin
            port_state <= P_DONE;
            req_cfg <= 1'b0;
            ack_q <= 1'b1;
            reg_err <= err_fab;
            reg_rdata <= rdata_fab;
          end
        end
        default: begin
          if (!reg_req) begin
            port_state <= P_IDLE;
            ack_q <= 1'b0;
          end
        end
      endcase
    end
  end

  assign reg_ack = ack_q && cfg_rst_n;

  ssf_clock_gate u_field_gate (
    .clk     (clk_cfg),
    .en      (start),
    .scan_en (scan_en),
    .gclk    (field_clk)
  );

  always_ff @(posedge field_clk) begin
    field_we <= reg_we;
    field_addr <= reg_addr[11:2];
    field_wdata <= reg_wdata;
  end

  // Fab side
  // A request that is already high when the fab side leaves its reset is
  // acknowledged with an error and not run, so it is neither repeated nor
  // left waiting when the front end did not see a short reset.
  fab_state_t fab_state;
  logic       armed;
  logic       fab_start;
  logic       fab_refuse;
  logic       access_clk;
  logic       rdata_clk;

  assign fab_start = (fab_state == F_IDLE) && req_fab && armed;
  // Not in reset: the held read data and error of an acknowledged access stay
  // as they are until the front end has taken them and its request has fallen
  assign fab_refuse = fab_rst_n && (fab_state == F_IDLE) && req_fab && !armed;

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      fab_state <= F_IDLE;
      armed <= 1'b0;
      ack_fab <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= fab_start;
      if (!req_fab) begin
        armed <= 1'b1;
      end
      case (fab_state)
        F_IDLE: begin
          if (fab_start) begin
            fab_state <= F_BUSY;
          end else if (fab_refuse) begin
            fab_state <= F_ACK;
            ack_fab <= 1'b1;
          end
        end
        F_BUSY: begin
          if (acc_done) begin
            fab_state <= F_ACK;
            ack_fab <= 1'b1;
          end
        end
        default: begin
          if (!req_fab) begin
            fab_state <= F_IDLE;
            ack_fab <= 1'b0;
          end
        end
      endcase
    end
  end

  ssf_clock_gate u_access_gate (
    .clk     (clk_fab),
    .en      (fab_start),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    acc_we <= field_we;
    acc_addr <= field_addr;
    acc_wdata <= field_wdata;
  end

  // Held from the acknowledge until the next access completes
  ssf_clock_gate u_rdata_gate (
    .clk     (clk_fab),
    .en      ((fab_state == F_BUSY && acc_done) || fab_refuse),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_fab <= fab_refuse ? 32'd0 : acc_rdata;
    err_fab <= fab_refuse;
  end

endmodule
