// Memory BIST controller
module bist_ctrl (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            bist_start,
  input  logic            bist_command,
  input  logic [3:0]      restart,

  output logic            stop,
  output logic            hold,
  output logic [3:0]      band_start,
  output logic            top_start,
  input  logic [3:0]      band_done,
  input  logic [3:0][1:0] band_fail,
  input  logic [1:0]      top_done,
  input  logic [1:0]      top_fail,

  output logic            bist_done,
  output logic            bist_fail,
  output logic [9:0]      result_fail,
  output logic            result_request,
  input  logic            result_sent
);

  // Cycles to let reads and SRAM accesses drain, to let the bands' done fall, and to give up
  localparam logic [11:0] DRAIN   = 12'd4;
  localparam logic [11:0] SETTLE  = 12'd16;
  localparam logic [11:0] TIMEOUT = 12'd3990;

  // A band ignores bist_start for 16 cycles of its restart, so the start waits out every restart in flight
  localparam logic [4:0]  RESTART_GUARD = 5'd24;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN_WAIT,
    RUN,
    REPORT
  } state_t;

  state_t          state;
  logic            pin_q;
  logic [3:0]      band_done_q;
  logic [3:0][1:0] band_fail_q;
  logic [11:0]     count;
  logic            finished;
  logic [9:0]      done_all;
  logic [9:0]      fail_all;
  logic [4:0]      guard;

  // Register the pins and the band results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_q       <= 1'b0;
      band_done_q <= '0;
      band_fail_q <= '0;
    end else begin
      pin_q       <= bist_start;
      band_done_q <= band_done;
      band_fail_q <= band_fail;
    end
  end

  assign done_all = {top_done, {2{band_done_q[3]}}, {2{band_done_q[2]}}, {2{band_done_q[1]}}, {2{band_done_q[0]}}};
  assign fail_all = {top_fail, band_fail_q[3], band_fail_q[2], band_fail_q[1], band_fail_q[0]};
  assign finished = (count >= SETTLE) && ((done_all == 10'h3FF) || (count == TIMEOUT));
  assign hold     = (state != IDLE);

  // Count down after each band restart command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard <= '0;
    end else if (restart != 4'd0) begin
      guard <= RESTART_GUARD;
    end else if (guard != 5'd0) begin
      guard <= guard - 5'd1;
    end
  end

  // Step through drain, run and report
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      stop           <= 1'b0;
      band_start     <= '0;
      top_start      <= 1'b0;
      count          <= '0;
      bist_done      <= 1'b0;
      bist_fail      <= 1'b0;
      result_fail    <= '0;
      result_request <= 1'b0;
    end else begin
      stop           <= 1'b0;
      band_start     <= '0;
      top_start      <= band_start[0];
      result_request <= 1'b0;
      case (state)
        IDLE: begin
          if (pin_q || bist_command) begin
            stop      <= 1'b1;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
            count     <= '0;
            state     <= DRAIN_WAIT;
          end
        end
        DRAIN_WAIT: begin
          if (count != DRAIN) begin
            count <= count + 12'd1;
          end
          if (count == DRAIN && guard == 5'd0 && restart == 4'd0) begin
            band_start <= 4'hF;
            count      <= '0;
            state      <= RUN;
          end
        end
        RUN: begin
          count <= count + 12'd1;
          // An engine that has not finished by the time-out is reported as failed
          if (finished) begin
            bist_done      <= 1'b1;
            bist_fail      <= (fail_all | ~done_all) != 10'd0;
            result_fail    <= fail_all | ~done_all;
            result_request <= 1'b1;
            state          <= REPORT;
          end
        end
        default: begin
          if (result_sent) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
