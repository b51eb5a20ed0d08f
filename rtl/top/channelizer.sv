// Four-path polyphase channelizer
module channelizer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              sample_valid,
  input  logic [11:0]       sample_i,
  input  logic [11:0]       sample_q,

  output logic [3:0]        sb_valid,
  output logic [3:0][13:0]  sb_i,
  output logic [3:0][13:0]  sb_q
);

  localparam int TAPS      = 24;
  localparam int PATHS     = 4;
  localparam int DEPTH     = TAPS / PATHS;
  localparam int SLOTS     = 3;
  localparam int SUM_BITS  = 22;
  localparam int DFT_BITS  = 24;
  localparam int HISTORY   = TAPS - PATHS + 1;

  // Prototype lowpass, DC sum 2048, so the gain is 2 after the final shift by 10
  localparam int COEF [TAPS] = '{
    15, 23, 24, 5, -32, -70, -80, -34, 78, 232, 384, 479,
    479, 384, 232, 78, -34, -80, -70, -32, 5, 24, 23, 15
  };

  // Return signed digit number index of a coefficient as {present, negative, shift[3:0]}
  function automatic logic [5:0] csd_term(int value, int index);
    int rest;
    int digit;
    int found;
    logic [5:0] code;
    rest  = value;
    found = 0;
    code  = '0;
    for (int position = 0; position < 16; position++) begin
      if ((rest & 1) != 0) begin
        digit = 2 - (rest & 3);
        if (found == index) begin
          code = {1'b1, digit < 0, 4'(position)};
        end
        found = found + 1;
        rest  = rest - digit;
      end
      rest = rest >>> 1;
    end
    return code;
  endfunction

  // Count the negative digits used in one phase
  function automatic int negative_terms(int phase);
    logic [5:0] code;
    int count;
    count = 0;
    for (int tap = 0; tap < DEPTH; tap++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        code = csd_term(COEF[PATHS * tap + PATHS - 1 - phase], slot);
        if (code[5] && code[4]) begin
          count = count + 1;
        end
      end
    end
    return count;
  endfunction

  // Shift a sample by one digit, inverted for a negative digit
  function automatic logic [SUM_BITS-1:0] term_value(logic [11:0] sample, logic [5:0] code);
    logic [SUM_BITS-1:0] wide;
    wide = SUM_BITS'(signed'(sample)) << code[3:0];
    if (!code[5]) begin
      return '0;
    end
    return code[4] ? ~wide : wide;
  endfunction

  logic                   history_clk;
  logic [11:0]            history_i [HISTORY];
  logic [11:0]            history_q [HISTORY];
  logic [1:0]             phase;

  logic                   s0_valid;
  logic [1:0]             s0_phase;
  logic [DEPTH-1:0][3:0]  s0_select;
  logic [SUM_BITS-1:0]    term_i [DEPTH][SLOTS];
  logic [SUM_BITS-1:0]    term_q [DEPTH][SLOTS];
  logic [SUM_BITS-1:0]    correction;

  logic                   picked_valid;
  logic [1:0]             picked_phase;
  logic [SUM_BITS-1:0]    picked_i [DEPTH][SLOTS];
  logic [SUM_BITS-1:0]    picked_q [DEPTH][SLOTS];

  logic                   s1_valid;
  logic [1:0]             s1_phase;
  logic [SUM_BITS-1:0]    product_i [DEPTH];
  logic [SUM_BITS-1:0]    product_q [DEPTH];

  logic                   s2_valid;
  logic [1:0]             s2_phase;
  logic [SUM_BITS-1:0]    branch_i;
  logic [SUM_BITS-1:0]    branch_q;

  logic [2:0]             stored_clk;
  logic [SUM_BITS-1:0]    stored_i [3];
  logic [SUM_BITS-1:0]    stored_q [3];

  logic                   dft_load;
  logic                   dft_clk;
  logic                   s3_valid;
  logic [DFT_BITS-1:0]    even_sum_i;
  logic [DFT_BITS-1:0]    even_sum_q;
  logic [DFT_BITS-1:0]    even_diff_i;
  logic [DFT_BITS-1:0]    even_diff_q;
  logic [DFT_BITS-1:0]    odd_sum_i;
  logic [DFT_BITS-1:0]    odd_sum_q;
  logic [DFT_BITS-1:0]    odd_diff_i;
  logic [DFT_BITS-1:0]    odd_diff_q;

  logic                   output_clk;
  logic [DFT_BITS-1:0]    bin_i [PATHS];
  logic [DFT_BITS-1:0]    bin_q [PATHS];

  // Gate the history on accepted samples
  clk_gate u_history_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  // Shift the history
  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < HISTORY; index++) begin
        history_i[index] <= '0;
        history_q[index] <= '0;
      end
      phase <= '0;
    end else begin
      history_i[0] <= sample_i;
      history_q[0] <= sample_q;
      for (int index = 1; index < HISTORY; index++) begin
        history_i[index] <= history_i[index-1];
        history_q[index] <= history_q[index-1];
      end
      phase <= phase + 2'd1;
    end
  end

  // Track the newest sample's phase, one select copy per tap to keep the fanout low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid  <= 1'b0;
      s0_phase  <= '0;
      s0_select <= '0;
    end else begin
      s0_valid <= sample_valid;
      if (sample_valid) begin
        s0_phase <= phase;
        for (int tap = 0; tap < DEPTH; tap++) begin
          s0_select[tap] <= 4'b0001 << phase;
        end
      end
    end
  end

  // Select the digits of branch 3 - phase for every tap of the commutator
  for (genvar tap = 0; tap < DEPTH; tap++) begin : g_tap
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      localparam logic [5:0] CODE0 = csd_term(COEF[PATHS * tap + 3], slot);
      localparam logic [5:0] CODE1 = csd_term(COEF[PATHS * tap + 2], slot);
      localparam logic [5:0] CODE2 = csd_term(COEF[PATHS * tap + 1], slot);
      localparam logic [5:0] CODE3 = csd_term(COEF[PATHS * tap + 0], slot);

      assign term_i[tap][slot] =
          ({SUM_BITS{s0_select[tap][0]}} & term_value(history_i[PATHS * tap], CODE0))
        | ({SUM_BITS{s0_select[tap][1]}} & term_value(history_i[PATHS * tap], CODE1))
        | ({SUM_BITS{s0_select[tap][2]}} & term_value(history_i[PATHS * tap], CODE2))
        | ({SUM_BITS{s0_select[tap][3]}} & term_value(history_i[PATHS * tap], CODE3));
      assign term_q[tap][slot] =
          ({SUM_BITS{s0_select[tap][0]}} & term_value(history_q[PATHS * tap], CODE0))
        | ({SUM_BITS{s0_select[tap][1]}} & term_value(history_q[PATHS * tap], CODE1))
        | ({SUM_BITS{s0_select[tap][2]}} & term_value(history_q[PATHS * tap], CODE2))
        | ({SUM_BITS{s0_select[tap][3]}} & term_value(history_q[PATHS * tap], CODE3));
    end
  end

  // Register the selected digits, so that the select fanout and the digit sum take a cycle each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picked_valid <= 1'b0;
      picked_phase <= '0;
      for (int tap = 0; tap < DEPTH; tap++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          picked_i[tap][slot] <= '0;
          picked_q[tap][slot] <= '0;
        end
      end
    end else begin
      picked_valid <= s0_valid;
      picked_phase <= s0_phase;
      for (int tap = 0; tap < DEPTH; tap++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          picked_i[tap][slot] <= term_i[tap][slot];
          picked_q[tap][slot] <= term_q[tap][slot];
        end
      end
    end
  end

  // Add back one for every inverted digit
  always_comb begin
    case (picked_phase)
      2'd0:    correction = SUM_BITS'(negative_terms(0));
      2'd1:    correction = SUM_BITS'(negative_terms(1));
      2'd2:    correction = SUM_BITS'(negative_terms(2));
      default: correction = SUM_BITS'(negative_terms(3));
    endcase
  end

  // Sum the digits of each tap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_phase <= '0;
      for (int tap = 0; tap < DEPTH; tap++) begin
        product_i[tap] <= '0;
        product_q[tap] <= '0;
      end
    end else begin
      s1_valid <= picked_valid;
      s1_phase <= picked_phase;
      product_i[0] <= picked_i[0][0] + picked_i[0][1] + picked_i[0][2] + correction;
      product_q[0] <= picked_q[0][0] + picked_q[0][1] + picked_q[0][2] + correction;
      for (int tap = 1; tap < DEPTH; tap++) begin
        product_i[tap] <= picked_i[tap][0] + picked_i[tap][1] + picked_i[tap][2];
        product_q[tap] <= picked_q[tap][0] + picked_q[tap][1] + picked_q[tap][2];
      end
    end
  end

  // Complete the branch sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_phase <= '0;
      branch_i <= '0;
      branch_q <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_phase <= s1_phase;
      branch_i <= product_i[0] + product_i[1] + product_i[2]
                + product_i[3] + product_i[4] + product_i[5];
      branch_q <= product_q[0] + product_q[1] + product_q[2]
                + product_q[3] + product_q[4] + product_q[5];
    end
  end

  // Keep branches 3, 2 and 1 until branch 0 completes the set
  for (genvar index = 0; index < 3; index++) begin : g_store
    clk_gate u_store_gate (
      .clk         (clk),
      .enable      (s2_valid && (s2_phase == 2'(index))),
      .test_enable (scan_en),
      .gated_clk   (stored_clk[index])
    );

    always_ff @(posedge stored_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        stored_i[index] <= '0;
        stored_q[index] <= '0;
      end else begin
        stored_i[index] <= branch_i;
        stored_q[index] <= branch_q;
      end
    end
  end

  // First DFT stage, with the rounding half folded into the even terms
  assign dft_load = s2_valid && (s2_phase == 2'd3);

  clk_gate u_dft_gate (
    .clk         (clk),
    .enable      (dft_load),
    .test_enable (scan_en),
    .gated_clk   (dft_clk)
  );

  always_ff @(posedge dft_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_sum_i  <= '0;
      even_sum_q  <= '0;
      even_diff_i <= '0;
      even_diff_q <= '0;
      odd_sum_i   <= '0;
      odd_sum_q   <= '0;
      odd_diff_i  <= '0;
      odd_diff_q  <= '0;
    end else begin
      even_sum_i  <= DFT_BITS'(signed'(branch_i)) + DFT_BITS'(signed'(stored_i[1])) + DFT_BITS'(512);
      even_sum_q  <= DFT_BITS'(signed'(branch_q)) + DFT_BITS'(signed'(stored_q[1])) + DFT_BITS'(512);
      even_diff_i <= DFT_BITS'(signed'(branch_i)) - DFT_BITS'(signed'(stored_i[1])) + DFT_BITS'(512);
      even_diff_q <= DFT_BITS'(signed'(branch_q)) - DFT_BITS'(signed'(stored_q[1])) + DFT_BITS'(512);
      odd_sum_i   <= DFT_BITS'(signed'(stored_i[2])) + DFT_BITS'(signed'(stored_i[0]));
      odd_sum_q   <= DFT_BITS'(signed'(stored_q[2])) + DFT_BITS'(signed'(stored_q[0]));
      odd_diff_i  <= DFT_BITS'(signed'(stored_i[2])) - DFT_BITS'(signed'(stored_i[0]));
      odd_diff_q  <= DFT_BITS'(signed'(stored_q[2])) - DFT_BITS'(signed'(stored_q[0]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= dft_load;
    end
  end

  // Second DFT stage: bin 1 takes +j on the odd difference, bin 3 takes -j
  assign bin_i[0] = even_sum_i + odd_sum_i;
  assign bin_q[0] = even_sum_q + odd_sum_q;
  assign bin_i[1] = even_diff_i - odd_diff_q;
  assign bin_q[1] = even_diff_q + odd_diff_i;
  assign bin_i[2] = even_sum_i - odd_sum_i;
  assign bin_q[2] = even_sum_q - odd_sum_q;
  assign bin_i[3] = even_diff_i + odd_diff_q;
  assign bin_q[3] = even_diff_q - odd_diff_i;

  clk_gate u_output_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Drop ten fractional bits; the prototype keeps every rail within 5824, so no saturation
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_i <= '0;
      sb_q <= '0;
    end else begin
      for (int band = 0; band < PATHS; band++) begin
        sb_i[band] <= bin_i[band][DFT_BITS-1:10];
        sb_q[band] <= bin_q[band][DFT_BITS-1:10];
      end
    end
  end

  // Pulse each band's valid with its sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_valid <= '0;
    end else begin
      sb_valid <= {PATHS{s3_valid}};
    end
  end

endmodule
