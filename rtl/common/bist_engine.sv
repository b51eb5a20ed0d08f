// March C- engine for one two-port SRAM
module bist_engine (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start,
  output logic       active,
  output logic       done,
  output logic       fail,

  output logic       bist_en,
  output logic       a_men,
  output logic       a_wen,
  output logic       a_ren,
  output logic       b_men,
  output logic       b_wen,
  output logic       b_ren,
  output logic [7:0] address,
  output logic       data,

  output logic       a_capture,
  output logic       b_capture,
  input  logic [31:0] a_rdata,
  input  logic [31:0] b_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    RUN,
    GAP,
    TAIL
  } phase_t;

  phase_t      phase;
  logic [2:0]  element;
  logic [7:0]  cursor;
  logic        half;
  logic [2:0]  count;

  logic        single;
  logic        down;
  logic        read_one;
  logic        write_on_a;
  logic        read_on_a;
  logic        is_write;
  logic        on_a;
  logic        access;
  logic        last_address;
  logic        last_element;

  logic        check_a;
  logic        check_b;
  logic        expect_first;
  logic        expect_second;
  logic        mismatch;

  // decode the element
  assign single     = (element == 3'd0) || (element == 3'd5);
  assign down       = (element == 3'd3) || (element == 3'd4);
  assign read_one   = (element == 3'd2) || (element == 3'd4);
  assign write_on_a = (element == 3'd0) || (element == 3'd1) || (element == 3'd4);
  assign read_on_a  = (element == 3'd2) || (element == 3'd3) || (element == 3'd5);

  assign is_write     = single ? (element == 3'd0) : half;
  assign on_a         = is_write ? write_on_a : read_on_a;
  assign access       = (phase == RUN);
  assign last_address = down ? (cursor == 8'd0) : (cursor == 8'd255);
  assign last_element = (element == 3'd5);

  // step through the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase   <= IDLE;
      element <= 3'd0;
      cursor  <= 8'd0;
      half    <= 1'b0;
      count   <= 3'd0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= LEAD;
            count <= 3'd0;
          end
        end
        LEAD: begin
          count <= count + 3'd1;
          if (count == 3'd2) begin
            phase   <= RUN;
            element <= 3'd0;
            cursor  <= 8'd0;
            half    <= 1'b0;
          end
        end
        RUN: begin
          if (!single && !half) begin
            half <= 1'b1;
          end else begin
            half <= 1'b0;
            if (last_address && last_element) begin
              phase <= TAIL;
              count <= 3'd0;
            end else if (last_address) begin
              phase <= GAP;
            end else if (down) begin
              cursor <= cursor - 8'd1;
            end else begin
              cursor <= cursor + 8'd1;
            end
          end
        end
        GAP: begin
          phase   <= RUN;
          element <= element + 3'd1;
          cursor  <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
        end
        TAIL: begin
          count <= count + 3'd1;
          if (count == 3'd4) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // drive the SRAM's BIST pins one cycle after the step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men   <= 1'b0;
      a_wen   <= 1'b0;
      a_ren   <= 1'b0;
      b_men   <= 1'b0;
      b_wen   <= 1'b0;
      b_ren   <= 1'b0;
      address <= 8'd0;
      data    <= 1'b0;
    end else begin
      a_men   <= access && on_a;
      a_wen   <= access && on_a && is_write;
      a_ren   <= access && on_a && !is_write;
      b_men   <= access && !on_a;
      b_wen   <= access && !on_a && is_write;
      b_ren   <= access && !on_a && !is_write;
      address <= cursor;
      data    <= is_write ? (!read_one && !single) : read_one;
    end
  end

  // Switch BIST_EN with two idle SRAM edges on each side, one more than the datasheet asks for.
  // A reset clears BIST_EN at its first clock edge, not at once: the access enables clear at
  // once, so the edge that samples the old BIST_EN for the last time samples no access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
    end else if (phase == LEAD && count == 3'd1) begin
      bist_en <= 1'b1;
    end else if (phase == TAIL && count == 3'd2) begin
      bist_en <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active  <= 1'b0;
      done    <= 1'b0;
    end else begin
      if (phase == IDLE && start) begin
        active <= 1'b1;
        done   <= 1'b0;
      end
      if (phase == TAIL && count == 3'd4) begin
        active <= 1'b0;
        done   <= 1'b1;
      end
    end
  end

  // compare each read after its capture
  assign mismatch = (check_a && (a_rdata != {32{expect_second}}))
                 || (check_b && (b_rdata != {32{expect_second}}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_capture     <= 1'b0;
      b_capture     <= 1'b0;
      check_a       <= 1'b0;
      check_b       <= 1'b0;
      expect_first  <= 1'b0;
      expect_second <= 1'b0;
      fail          <= 1'b0;
    end else begin
      a_capture     <= a_men && a_ren;
      b_capture     <= b_men && b_ren;
      check_a       <= a_capture;
      check_b       <= b_capture;
      expect_first  <= data;
      expect_second <= expect_first;
      if (phase == IDLE && start) begin
        fail <= 1'b0;
      end else if (mismatch) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
