// Frame sync on the attached sync marker
module frame_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic [15:0] frame_bytes,

  input  logic        sym_valid,
  input  logic [1:0]  sym_dibit,

  output logic        dibit_valid,
  output logic [1:0]  dibit,
  output logic        marker,
  output logic        frm_lock
);

  // 1ACFFC1D as received after 0, 1, 2 and 3 turns of 90 degrees
  localparam logic [31:0] PATTERN0 = 32'h1ACFFC1D;
  localparam logic [31:0] PATTERN1 = 32'h8F655684;
  localparam logic [31:0] PATTERN2 = 32'hE53003E2;
  localparam logic [31:0] PATTERN3 = 32'h709AA97B;

  typedef enum logic [1:0] {
    SEARCH,
    VERIFY,
    LOCK
  } state_t;

  logic        in_valid;
  logic [1:0]  in_dibit;
  logic        window_clk;
  logic [31:0] window;
  logic        shifted;
  logic        judged;

  logic [31:0] held_pattern;
  logic [31:0] difference;
  logic [2:0]  quad_errors [8];
  logic [2:0]  pair_errors [4];
  logic [2:0]  half_errors [2];
  logic [2:0]  word_errors;
  logic [3:0]  exact;
  logic        near;

  state_t      state;
  logic [1:0]  turns;
  logic        missed;
  logic        count_clk;
  logic [17:0] count;
  logic [17:0] frame_dibits;
  logic        due;
  logic        found;
  logic [1:0]  found_turns;
  logic        keep_lock;
  logic        lose_lock;
  logic        confirm;
  logic        reject;
  logic        take;
  logic [1:0]  first;
  logic [1:0]  derotated;

  // register the symbol decisions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_dibit <= 2'd0;
      shifted  <= 1'b0;
      judged   <= 1'b0;
    end else if (restart) begin
      in_valid <= 1'b0;
      in_dibit <= 2'd0;
      shifted  <= 1'b0;
      judged   <= 1'b0;
    end else begin
      in_valid <= sym_valid;
      in_dibit <= sym_dibit;
      shifted  <= in_valid;
      judged   <= shifted;
    end
  end

  // shift the last 16 dibits, oldest in bits 31:30
  clk_gate u_window_gate (
    .clk         (clk),
    .enable      (in_valid || restart),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 32'd0;
    end else if (restart) begin
      window <= 32'd0;
    end else begin
      window <= {window[29:0], in_dibit};
    end
  end

  // count wrong bits against the held rotation, saturating at 3
  always_comb begin
    case (turns)
      2'd1:    held_pattern = PATTERN1;
      2'd2:    held_pattern = PATTERN2;
      2'd3:    held_pattern = PATTERN3;
      default: held_pattern = PATTERN0;
    endcase
  end

  assign difference = window ^ held_pattern;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      quad_errors[g] = {2'b00, difference[4*g]} + {2'b00, difference[4*g+1]}
                     + {2'b00, difference[4*g+2]} + {2'b00, difference[4*g+3]};
      if (quad_errors[g] > 3'd3) begin
        quad_errors[g] = 3'd3;
      end
    end
    for (int g = 0; g < 4; g++) begin
      pair_errors[g] = quad_errors[2*g] + quad_errors[2*g+1];
      if (pair_errors[g] > 3'd3) begin
        pair_errors[g] = 3'd3;
      end
    end
    for (int g = 0; g < 2; g++) begin
      half_errors[g] = pair_errors[2*g] + pair_errors[2*g+1];
      if (half_errors[g] > 3'd3) begin
        half_errors[g] = 3'd3;
      end
    end
    word_errors = half_errors[0] + half_errors[1];
  end

  // compare one cycle after the shift
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exact <= 4'd0;
      near  <= 1'b0;
    end else if (restart) begin
      exact <= 4'd0;
      near  <= 1'b0;
    end else begin
      exact[0] <= (window == PATTERN0);
      exact[1] <= (window == PATTERN1);
      exact[2] <= (window == PATTERN2);
      exact[3] <= (window == PATTERN3);
      near     <= (word_errors <= 3'd2);
    end
  end

  // judge the window
  assign frame_dibits = {frame_bytes, 2'b00};
  assign due          = (count >= frame_dibits);
  assign found        = |exact;
  assign found_turns  = exact[1] ? 2'd1 : exact[2] ? 2'd2 : exact[3] ? 2'd3 : 2'd0;

  assign keep_lock = (state == LOCK) && due && (near || !missed);
  assign lose_lock = (state == LOCK) && due && !near && missed;
  assign confirm   = (state == VERIFY) && due && exact[turns];
  assign reject    = (state == VERIFY) && due && !exact[turns];
  assign take      = ((state == SEARCH) || reject || lose_lock) && found;

  // undo the rotation on the oldest dibit
  assign first = window[31:30];

  always_comb begin
    case (turns)
      2'd1:    derotated = {first[0], !first[1]};
      2'd2:    derotated = ~first;
      2'd3:    derotated = {!first[0], first[1]};
      default: derotated = first;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= SEARCH;
      turns       <= 2'd0;
      missed      <= 1'b0;
      frm_lock    <= 1'b0;
      dibit_valid <= 1'b0;
      dibit       <= 2'd0;
      marker      <= 1'b0;
    end else if (restart) begin
      state       <= SEARCH;
      turns       <= 2'd0;
      missed      <= 1'b0;
      frm_lock    <= 1'b0;
      dibit_valid <= 1'b0;
      dibit       <= 2'd0;
      marker      <= 1'b0;
    end else begin
      dibit_valid <= judged && ((state == LOCK && !lose_lock) || confirm);
      marker      <= judged && (keep_lock || confirm);
      if (judged) begin
        dibit <= derotated;
        if (keep_lock) begin
          missed <= !near;
        end
        if (confirm) begin
          state    <= LOCK;
          frm_lock <= 1'b1;
          missed   <= 1'b0;
        end
        if (reject || lose_lock) begin
          state <= SEARCH;
        end
        if (lose_lock) begin
          frm_lock <= 1'b0;
          missed   <= 1'b0;
        end
        if (take) begin
          state <= VERIFY;
          turns <= found_turns;
        end
      end
    end
  end

  // count dibits since the last marker
  clk_gate u_count_gate (
    .clk         (clk),
    .enable      (judged || restart),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 18'd0;
    end else if (restart) begin
      count <= 18'd0;
    end else if (keep_lock || confirm || take) begin
      count <= 18'd1;
    end else begin
      count <= count + 18'd1;
    end
  end

endmodule
