// Memory BIST controller. A 0 to 1 change of the TAP's start level asks the
// walk unit for the macros, and once they are granted we run March C- on all
// nine collars at once, one operation a cycle over 256 rows. After the last
// read has been compared the collars are deselected, the request is dropped
// and the fail flags are kept in busy, done and fail until the next start.
module ssf_mbist
  import ssf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       bist_req,
  input  logic       bist_grant,
  output bist_bus_t  bist,
  input  logic [8:0] fail_in,
  output logic       busy,
  output logic       done,
  output logic [8:0] fail
);

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    DRAIN,
    RELEASE
  } state_t;

  // The last read reaches the collar register one edge after the bus, the
  // macro one edge later and the fail flag one more, so the flags are taken
  // four cycles after the last operation left the controller.
  localparam logic [7:0] DRAIN_LAST = 8'd3;

  // Start edge
  logic start_level;
  logic start_previous;
  logic start_edge;

  ssf_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_start_sync (
    .clk(clk),
    .d  (start),
    .q  (start_level)
  );

  // Reset to 1 so that a start level left high does not rerun after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_previous <= 1'b1;
    end else begin
      start_previous <= start_level;
    end
  end

  assign start_edge = start_level && !start_previous;

  // Sequencer
  state_t     state;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] row;
  logic       op_write;
  logic       two_ops;
  logic       last_row;
  logic       last_op;

  assign two_ops = element != 3'd0 && element != 3'd5;
  assign op_write = element == 3'd0 || second_op;
  assign last_row = row == 8'hff;
  assign last_op = element == 3'd5 && last_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_req <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start_edge) begin
            bist_req <= 1'b1;
            busy <= 1'b1;
            done <= 1'b0;
          end
          if (bist_req && bist_grant) begin
            state <= MARCH;
            fail <= '0;
          end
        end
        MARCH: begin
          if (last_op) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (row == DRAIN_LAST) begin
            state <= RELEASE;
            bist_req <= 1'b0;
            fail <= fail_in;
          end
        end
        RELEASE: begin
          if (!bist_grant) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      element <= '0;
      second_op <= 1'b0;
      row <= '0;
    end else if (state == MARCH) begin
      if (two_ops && !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        row <= row + 8'd1;
        if (last_row) begin
          element <= element + 3'd1;
        end
      end
    end else begin
      row <= row + 8'd1;
    end
  end

  // Bus flops
  logic       bus_en;
  logic       bus_we;
  logic [7:0] bus_addr;
  logic       bus_data;
  logic       bus_check;
  logic       bus_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_en <= 1'b0;
      bus_check <= 1'b0;
      bus_clear <= 1'b0;
    end else begin
      bus_en <= state == MARCH;
      bus_check <= state == MARCH && !op_write;
      bus_clear <= state == IDLE && bist_req && bist_grant;
    end
  end

  // Elements 1 and 3 read 0 and write 1, elements 2 and 4 the reverse, so
  // the pattern of a read is the inverse of the element's low bit
  always_ff @(posedge clk) begin
    bus_we <= op_write;
    bus_data <= op_write ? element[0] : !element[0];
    bus_addr <= (element == 3'd3 || element == 3'd4) ? ~row : row;
  end

  // Every operation of the march enables the macros
  assign bist.en = bus_en;
  assign bist.ce = bus_en;
  assign bist.we = bus_we;
  assign bist.addr = bus_addr;
  assign bist.data = bus_data;
  assign bist.check = bus_check;
  assign bist.clear = bus_clear;

endmodule
