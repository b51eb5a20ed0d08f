// Matched filter with shared multipliers
module mf_rrc #(
  parameter int MF_TAPS = 13
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,

  input  logic        in_valid,
  input  logic signed [13:0] in_i,
  input  logic signed [13:0] in_q,
  input  logic [demod_pkg::MAX_COEFS-1:0][demod_pkg::COEF_BITS-1:0] coef,

  output logic        out_valid,
  output logic signed [11:0] out_i,
  output logic signed [11:0] out_q
);

  import demod_pkg::*;

  localparam int CENTRE = (MF_TAPS - 1) / 2;
  localparam int MULTS = (CENTRE + 2) / 2;

  logic signed [13:0] line_i [MF_TAPS];
  logic signed [13:0] line_q [MF_TAPS];
  logic               line_clk;

  logic        busy;
  logic [1:0]  slot;

  logic        s1_valid;
  logic [1:0]  s1_slot;
  logic        s1_clk;
  logic signed [13:0]          s1_near [MULTS];
  logic signed [13:0]          s1_far  [MULTS];
  logic signed [COEF_BITS-1:0] s1_coef [MULTS];

  logic        pair_valid;
  logic [1:0]  pair_slot;
  logic        pair_clk;
  logic signed [14:0]          pair_sum  [MULTS];
  logic signed [COEF_BITS-1:0] pair_coef [MULTS];

  logic        s2_valid;
  logic [1:0]  s2_slot;
  logic        s2_clk;
  logic signed [19:0] s2_high [MULTS];
  logic signed [19:0] s2_low  [MULTS];

  logic        s3_valid;
  logic [1:0]  s3_slot;
  logic        s3_clk;
  logic signed [22:0] s3_high;
  logic signed [22:0] s3_low;
  logic signed [22:0] high_sum;
  logic signed [22:0] low_sum;

  logic        s4_valid;
  logic [1:0]  s4_slot;
  logic        s4_clk;
  logic signed [27:0] s4_term;

  logic        acc_clk;
  logic signed [29:0] acc_i;
  logic signed [29:0] acc_q;
  logic        last;

  logic        out_clk;
  logic signed [29:0] round_i;
  logic signed [29:0] round_q;

  // delay line
  clk_gate u_line_gate (
    .clk         (clk),
    .enable      (in_valid | restart),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < MF_TAPS; n++) begin
        line_i[n] <= '0;
        line_q[n] <= '0;
      end
    end else if (restart) begin
      for (int n = 0; n < MF_TAPS; n++) begin
        line_i[n] <= '0;
        line_q[n] <= '0;
      end
    end else begin
      line_i[0] <= in_i;
      line_q[0] <= in_q;
      for (int n = 1; n < MF_TAPS; n++) begin
        line_i[n] <= line_i[n-1];
        line_q[n] <= line_q[n-1];
      end
    end
  end

  // count the four slots of a sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      slot <= 2'd0;
    end else if (restart) begin
      busy <= 1'b0;
      slot <= 2'd0;
    end else if (in_valid) begin
      busy <= 1'b1;
      slot <= 2'd0;
    end else if (busy) begin
      busy <= slot != 2'd3;
      slot <= slot + 2'd1;
    end
  end

  // stage 1: select the taps of a pair and its coefficient
  clk_gate u_s1_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  for (genvar m = 0; m < MULTS; m++) begin : g_pair
    logic signed [13:0] near_even_i;
    logic signed [13:0] near_even_q;
    logic signed [13:0] far_even_i;
    logic signed [13:0] far_even_q;
    logic signed [13:0] near_odd_i;
    logic signed [13:0] near_odd_q;
    logic signed [13:0] far_odd_i;
    logic signed [13:0] far_odd_q;
    logic signed [COEF_BITS-1:0] coef_even;
    logic signed [COEF_BITS-1:0] coef_odd;
    logic signed [13:0] near;
    logic signed [13:0] far;

    // taps of pair 2m, and of pair 2m+1 when it exists; the centre has no partner
    assign near_even_i = line_i[2*m];
    assign near_even_q = line_q[2*m];
    assign coef_even   = coef[2*m];
    if (2 * m < CENTRE) begin : g_even_pair
      assign far_even_i = line_i[MF_TAPS-1-2*m];
      assign far_even_q = line_q[MF_TAPS-1-2*m];
    end else begin : g_even_centre
      assign far_even_i = '0;
      assign far_even_q = '0;
    end

    if (2 * m + 1 < CENTRE) begin : g_odd_pair
      assign near_odd_i = line_i[2*m+1];
      assign near_odd_q = line_q[2*m+1];
      assign far_odd_i  = line_i[MF_TAPS-2-2*m];
      assign far_odd_q  = line_q[MF_TAPS-2-2*m];
      assign coef_odd   = coef[2*m+1];
    end else if (2 * m + 1 == CENTRE) begin : g_odd_centre
      assign near_odd_i = line_i[CENTRE];
      assign near_odd_q = line_q[CENTRE];
      assign far_odd_i  = '0;
      assign far_odd_q  = '0;
      assign coef_odd   = coef[CENTRE];
    end else begin : g_odd_none
      assign near_odd_i = '0;
      assign near_odd_q = '0;
      assign far_odd_i  = '0;
      assign far_odd_q  = '0;
      assign coef_odd   = '0;
    end

    // select the two taps of this slot
    always_comb begin
      case (slot)
        2'd0: begin
          near = near_even_i;
          far  = far_even_i;
        end
        2'd1: begin
          near = near_even_q;
          far  = far_even_q;
        end
        2'd2: begin
          near = near_odd_i;
          far  = far_odd_i;
        end
        default: begin
          near = near_odd_q;
          far  = far_odd_q;
        end
      endcase
    end

    always_ff @(posedge s1_clk or negedge rst_n) begin
      if (!rst_n) begin
        s1_near[m] <= '0;
        s1_far[m]  <= '0;
        s1_coef[m] <= '0;
      end else begin
        s1_near[m] <= near;
        s1_far[m]  <= far;
        s1_coef[m] <= slot[1] ? coef_odd : coef_even;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid   <= 1'b0;
      pair_valid <= 1'b0;
      s2_valid   <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      last     <= 1'b0;
    end else if (restart) begin
      s1_valid   <= 1'b0;
      pair_valid <= 1'b0;
      s2_valid   <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      last     <= 1'b0;
    end else begin
      s1_valid   <= busy;
      pair_valid <= s1_valid;
      s2_valid   <= pair_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      last     <= s4_valid && s4_slot == 2'd3;
    end
  end

  // stage 2: pre-add the pair
  clk_gate u_pair_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  for (genvar m = 0; m < MULTS; m++) begin : g_pre_add
    always_ff @(posedge pair_clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_sum[m]  <= '0;
        pair_coef[m] <= '0;
      end else begin
        pair_sum[m]  <= 15'(s1_near[m]) + 15'(s1_far[m]);
        pair_coef[m] <= s1_coef[m];
      end
    end
  end

  // stage 3: multiply by both halves of the coefficient
  clk_gate u_s2_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  for (genvar m = 0; m < MULTS; m++) begin : g_product
    always_ff @(posedge s2_clk or negedge rst_n) begin
      if (!rst_n) begin
        s2_high[m] <= '0;
        s2_low[m]  <= '0;
      end else begin
        s2_high[m] <= pair_sum[m] * $signed(pair_coef[m][9:5]);
        s2_low[m]  <= pair_sum[m] * $signed({1'b0, pair_coef[m][4:0]});
      end
    end
  end

  // stage 4: sum over the multipliers
  always_comb begin
    high_sum = '0;
    low_sum  = '0;
    for (int m = 0; m < MULTS; m++) begin
      high_sum = high_sum + 23'(s2_high[m]);
      low_sum  = low_sum + 23'(s2_low[m]);
    end
  end

  clk_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_high <= '0;
      s3_low  <= '0;
    end else begin
      s3_high <= high_sum;
      s3_low  <= low_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_slot   <= 2'd0;
      pair_slot <= 2'd0;
      s2_slot   <= 2'd0;
      s3_slot <= 2'd0;
      s4_slot <= 2'd0;
    end else begin
      s1_slot   <= slot;
      pair_slot <= s1_slot;
      s2_slot   <= pair_slot;
      s3_slot <= s2_slot;
      s4_slot <= s3_slot;
    end
  end

  // stage 5: join the halves
  clk_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_term <= '0;
    end else begin
      s4_term <= (28'(s3_high) <<< 5) + 28'(s3_low);
    end
  end

  // stage 6: accumulate each rail over two slots
  clk_gate u_acc_gate (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      case (s4_slot)
        2'd0:    acc_i <= 30'(s4_term);
        2'd1:    acc_q <= 30'(s4_term);
        2'd2:    acc_i <= acc_i + 30'(s4_term);
        default: acc_q <= acc_q + 30'(s4_term);
      endcase
    end
  end

  // stage 7: round and saturate
  assign round_i = (acc_i + 30'sd256) >>> 9;
  assign round_q = (acc_q + 30'sd256) >>> 9;

  clk_gate u_out_gate (
    .clk         (clk),
    .enable      (last),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= saturate(round_i);
      out_q <= saturate(round_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (restart) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= last;
    end
  end

  function automatic logic signed [11:0] saturate(input logic signed [29:0] value);
    if (value > 30'sd2047) begin
      return 12'sd2047;
    end else if (value < -30'sd2048) begin
      return -12'sd2048;
    end else begin
      return value[11:0];
    end
  endfunction

endmodule
