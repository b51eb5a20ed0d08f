// Carrier derotator
module derotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,

  input  logic        in_valid,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  input  logic signed [8:0]  cos_value,
  input  logic signed [8:0]  sin_value,

  output logic        out_valid,
  output logic signed [11:0] out_i,
  output logic signed [11:0] out_q
);

  logic        product_valid;
  logic        product_clk;
  logic signed [20:0] i_cos;
  logic signed [20:0] q_sin;
  logic signed [20:0] q_cos;
  logic signed [20:0] i_sin;

  logic signed [21:0] sum_i;
  logic signed [21:0] sum_q;
  logic signed [13:0] round_i;
  logic signed [13:0] round_q;
  logic        out_clk;

  // first multiplier stage
  clk_gate u_product_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      i_cos <= '0;
      q_sin <= '0;
      q_cos <= '0;
      i_sin <= '0;
    end else begin
      i_cos <= in_i * cos_value;
      q_sin <= in_q * sin_value;
      q_cos <= in_q * cos_value;
      i_sin <= in_i * sin_value;
    end
  end

  // second multiplier stage: rotate by the conjugate phasor, round and saturate
  assign sum_i   = 22'(i_cos) + 22'(q_sin) + 22'sd128;
  assign sum_q   = 22'(q_cos) - 22'(i_sin) + 22'sd128;
  assign round_i = sum_i[21:8];
  assign round_q = sum_q[21:8];

  clk_gate u_out_gate (
    .clk         (clk),
    .enable      (product_valid),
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
      product_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else if (restart) begin
      product_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      product_valid <= in_valid;
      out_valid     <= product_valid;
    end
  end

  function automatic logic signed [11:0] saturate(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'sd2047;
    end else if (value < -14'sd2048) begin
      return -12'sd2048;
    end else begin
      return value[11:0];
    end
  endfunction

endmodule
