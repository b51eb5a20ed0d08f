// Cubic Farrow interpolator
module farrow_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,

  input  logic        mf_valid,
  input  logic signed [11:0] mf_i,
  input  logic signed [11:0] mf_q,

  input  logic        first,
  input  logic [7:0]  mu_first,
  input  logic        on_first,
  input  logic        second,
  input  logic [7:0]  mu_second,
  input  logic        on_second,

  output logic        out_valid,
  output logic        out_on,
  output logic signed [11:0] out_i,
  output logic signed [11:0] out_q
);

  logic [2:0]  delay;

  logic        window_clk;
  logic signed [11:0] window_i [4];
  logic signed [11:0] window_q [4];

  logic        pick_clk;
  logic signed [11:0] term_m1;
  logic signed [11:0] term_0;
  logic signed [11:0] term_1;
  logic signed [11:0] term_2;
  logic        terms_i_clk;
  logic        terms_q_clk;
  logic signed [14:0] c0_i;
  logic signed [15:0] c1_i;
  logic signed [15:0] c2_i;
  logic signed [14:0] c3_i;
  logic signed [14:0] c0_q;
  logic signed [15:0] c1_q;
  logic signed [15:0] c2_q;
  logic signed [14:0] c3_q;

  logic        launch;
  logic [7:0]  launch_mu;
  logic        launch_on;

  logic        p0_valid;
  logic        p0_clk;
  logic [7:0]  p0_mu;
  logic        p0_on;

  logic        p1_valid;
  logic        p1_clk;
  logic [7:0]  p1_mu;
  logic [7:0]  p1_square;
  logic        p1_on;

  logic        p2_valid;
  logic        p2_clk;
  logic [7:0]  p2_mu;
  logic [7:0]  p2_square;
  logic [7:0]  p2_cube;
  logic        p2_on;

  logic        p3_valid;
  logic        p3_clk;
  logic [7:0]  p3_mu;
  logic [7:0]  p3_square;
  logic [7:0]  p3_cube;
  logic        p3_on;

  logic [15:0] square_full;
  logic [15:0] cube_full;

  logic        op_valid;
  logic        operand_clk;
  logic        op_rail;
  logic        op_on;
  logic [7:0]  op_mu;
  logic [7:0]  op_square;
  logic [7:0]  op_cube;
  logic signed [14:0] op_c0;
  logic signed [15:0] op_c1;
  logic signed [15:0] op_c2;
  logic signed [14:0] op_c3;

  logic        prod_valid;
  logic        prod_clk;
  logic        prod_rail;
  logic        prod_on;
  logic signed [14:0] prod_c0;
  logic signed [23:0] prod_1;
  logic signed [23:0] prod_2;
  logic signed [22:0] prod_3;

  logic signed [25:0] total;
  logic signed [14:0] scaled;
  logic signed [11:0] value;
  logic        out_i_clk;
  logic        out_q_clk;

  // delay mf_valid to time the launches and the terms
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= 3'd0;
    end else if (restart) begin
      delay <= 3'd0;
    end else begin
      delay <= {delay[1:0], mf_valid};
    end
  end

  // window of four filter outputs, newest first
  clk_gate u_window_gate (
    .clk         (clk),
    .enable      (mf_valid | restart),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) begin
        window_i[n] <= '0;
        window_q[n] <= '0;
      end
    end else if (restart) begin
      for (int n = 0; n < 4; n++) begin
        window_i[n] <= '0;
        window_q[n] <= '0;
      end
    end else begin
      window_i[0] <= mf_i;
      window_q[0] <= mf_q;
      for (int n = 1; n < 4; n++) begin
        window_i[n] <= window_i[n-1];
        window_q[n] <= window_q[n-1];
      end
    end
  end

  // Farrow terms of rail I two cycles and of rail Q three cycles after mf_valid, through one set of adders
  clk_gate u_pick_gate (
    .clk         (clk),
    .enable      (delay[0] | delay[1]),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_m1 <= '0;
      term_0  <= '0;
      term_1  <= '0;
      term_2  <= '0;
    end else begin
      term_m1 <= delay[0] ? window_i[3] : window_q[3];
      term_0  <= delay[0] ? window_i[2] : window_q[2];
      term_1  <= delay[0] ? window_i[1] : window_q[1];
      term_2  <= delay[0] ? window_i[0] : window_q[0];
    end
  end

  clk_gate u_terms_i_gate (
    .clk         (clk),
    .enable      (delay[1] | restart),
    .test_enable (scan_en),
    .gated_clk   (terms_i_clk)
  );

  always_ff @(posedge terms_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      c0_i <= '0;
      c1_i <= '0;
      c2_i <= '0;
      c3_i <= '0;
    end else if (restart) begin
      c0_i <= '0;
      c1_i <= '0;
      c2_i <= '0;
      c3_i <= '0;
    end else begin
      c0_i <= term0(term_0);
      c1_i <= term1(term_m1, term_0, term_1, term_2);
      c2_i <= term2(term_m1, term_0, term_1);
      c3_i <= term3(term_m1, term_0, term_1, term_2);
    end
  end

  clk_gate u_terms_q_gate (
    .clk         (clk),
    .enable      (delay[2] | restart),
    .test_enable (scan_en),
    .gated_clk   (terms_q_clk)
  );

  always_ff @(posedge terms_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      c0_q <= '0;
      c1_q <= '0;
      c2_q <= '0;
      c3_q <= '0;
    end else if (restart) begin
      c0_q <= '0;
      c1_q <= '0;
      c2_q <= '0;
      c3_q <= '0;
    end else begin
      c0_q <= term0(term_0);
      c1_q <= term1(term_m1, term_0, term_1, term_2);
      c2_q <= term2(term_m1, term_0, term_1);
      c3_q <= term3(term_m1, term_0, term_1, term_2);
    end
  end

  // launch the first interpolant one cycle and the second three cycles after mf_valid
  assign launch    = (delay[0] & first) | (delay[2] & second);
  assign launch_mu = delay[0] ? mu_first : mu_second;
  assign launch_on = delay[0] ? on_first : on_second;

  // hold mu
  clk_gate u_p0_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (p0_clk)
  );

  always_ff @(posedge p0_clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_mu <= '0;
      p0_on <= 1'b0;
    end else begin
      p0_mu <= launch_mu;
      p0_on <= launch_on;
    end
  end

  // square of mu
  assign square_full = p0_mu * p0_mu;

  clk_gate u_p1_gate (
    .clk         (clk),
    .enable      (p0_valid),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge p1_clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_mu     <= '0;
      p1_square <= '0;
      p1_on     <= 1'b0;
    end else begin
      p1_mu     <= p0_mu;
      p1_square <= square_full[15:8];
      p1_on     <= p0_on;
    end
  end

  // cube of mu
  assign cube_full = p1_square * p1_mu;

  clk_gate u_p2_gate (
    .clk         (clk),
    .enable      (p1_valid),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  always_ff @(posedge p2_clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_mu     <= '0;
      p2_square <= '0;
      p2_cube   <= '0;
      p2_on     <= 1'b0;
    end else begin
      p2_mu     <= p1_mu;
      p2_square <= p1_square;
      p2_cube   <= cube_full[15:8];
      p2_on     <= p1_on;
    end
  end

  // hold the powers a second cycle for rail Q
  clk_gate u_p3_gate (
    .clk         (clk),
    .enable      (p2_valid),
    .test_enable (scan_en),
    .gated_clk   (p3_clk)
  );

  always_ff @(posedge p3_clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_mu     <= '0;
      p3_square <= '0;
      p3_cube   <= '0;
      p3_on     <= 1'b0;
    end else begin
      p3_mu     <= p2_mu;
      p3_square <= p2_square;
      p3_cube   <= p2_cube;
      p3_on     <= p2_on;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_valid   <= 1'b0;
      p1_valid   <= 1'b0;
      p2_valid   <= 1'b0;
      p3_valid   <= 1'b0;
      op_valid   <= 1'b0;
      prod_valid <= 1'b0;
      out_valid  <= 1'b0;
    end else if (restart) begin
      p0_valid   <= 1'b0;
      p1_valid   <= 1'b0;
      p2_valid   <= 1'b0;
      p3_valid   <= 1'b0;
      op_valid   <= 1'b0;
      prod_valid <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      p0_valid   <= launch;
      p1_valid   <= p0_valid;
      p2_valid   <= p1_valid;
      p3_valid   <= p2_valid;
      op_valid   <= p2_valid | p3_valid;
      prod_valid <= op_valid;
      out_valid  <= prod_valid & prod_rail;
    end
  end

  // operands, rail I then rail Q for the same multipliers
  clk_gate u_operand_gate (
    .clk         (clk),
    .enable      (p2_valid | p3_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_rail   <= 1'b0;
      op_on     <= 1'b0;
      op_mu     <= '0;
      op_square <= '0;
      op_cube   <= '0;
      op_c0     <= '0;
      op_c1     <= '0;
      op_c2     <= '0;
      op_c3     <= '0;
    end else begin
      op_rail   <= !p2_valid;
      op_on     <= p2_valid ? p2_on : p3_on;
      op_mu     <= p2_valid ? p2_mu : p3_mu;
      op_square <= p2_valid ? p2_square : p3_square;
      op_cube   <= p2_valid ? p2_cube : p3_cube;
      op_c0     <= p2_valid ? c0_i : c0_q;
      op_c1     <= p2_valid ? c1_i : c1_q;
      op_c2     <= p2_valid ? c2_i : c2_q;
      op_c3     <= p2_valid ? c3_i : c3_q;
    end
  end

  // products
  clk_gate u_prod_gate (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (scan_en),
    .gated_clk   (prod_clk)
  );

  always_ff @(posedge prod_clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_rail <= 1'b0;
      prod_on   <= 1'b0;
      prod_c0   <= '0;
      prod_1    <= '0;
      prod_2    <= '0;
      prod_3    <= '0;
    end else begin
      prod_rail <= op_rail;
      prod_on   <= op_on;
      prod_c0   <= op_c0;
      prod_1    <= op_c1 * $signed({1'b0, op_mu});
      prod_2    <= op_c2 * $signed({1'b0, op_square});
      prod_3    <= op_c3 * $signed({1'b0, op_cube});
    end
  end

  // sum, scale by 6/8 and saturate
  assign total  = (26'(prod_c0) <<< 8) + 26'(prod_1) + 26'(prod_2) + 26'(prod_3) + 26'sd1024;
  assign scaled = total[25:11];
  assign value  = scaled > 15'sd2047 ? 12'sd2047 : (scaled < -15'sd2048 ? -12'sd2048 : scaled[11:0]);

  clk_gate u_out_i_gate (
    .clk         (clk),
    .enable      (prod_valid & ~prod_rail),
    .test_enable (scan_en),
    .gated_clk   (out_i_clk)
  );

  always_ff @(posedge out_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
    end else begin
      out_i <= value;
    end
  end

  clk_gate u_out_q_gate (
    .clk         (clk),
    .enable      (prod_valid & prod_rail),
    .test_enable (scan_en),
    .gated_clk   (out_q_clk)
  );

  always_ff @(posedge out_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_q  <= '0;
      out_on <= 1'b0;
    end else begin
      out_q  <= value;
      out_on <= prod_on;
    end
  end

  function automatic logic signed [14:0] term0(input logic signed [11:0] s0);
    return 15'(s0) * 15'sd6;
  endfunction

  function automatic logic signed [15:0] term1(input logic signed [11:0] sm1, input logic signed [11:0] s0,
                                               input logic signed [11:0] s1, input logic signed [11:0] s2);
    return -(16'(sm1) <<< 1) - 16'(s0) * 16'sd3 + 16'(s1) * 16'sd6 - 16'(s2);
  endfunction

  function automatic logic signed [15:0] term2(input logic signed [11:0] sm1, input logic signed [11:0] s0,
                                               input logic signed [11:0] s1);
    return 16'(sm1) * 16'sd3 - 16'(s0) * 16'sd6 + 16'(s1) * 16'sd3;
  endfunction

  function automatic logic signed [14:0] term3(input logic signed [11:0] sm1, input logic signed [11:0] s0,
                                               input logic signed [11:0] s1, input logic signed [11:0] s2);
    return -15'(sm1) + 15'(s0) * 15'sd3 - 15'(s1) * 15'sd3 + 15'(s2);
  endfunction

endmodule
