// Decision-directed carrier loop filter
module carrier_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  input  logic signed [15:0] freq_init,

  input  logic        sym_valid,
  input  logic signed [11:0] sym_i,
  input  logic signed [11:0] sym_q,

  output logic        ctrl_valid,
  output logic signed [23:0] ctrl,
  output logic [15:0] car_freq
);

  logic        error_valid;
  logic        error_clk;
  logic signed [13:0] detector;
  logic signed [25:0] detector_shifted;
  logic signed [27:0] ki_term;
  logic signed [23:0] kp_term;

  logic        filter_clk;
  logic signed [27:0] integ;
  logic signed [27:0] integ_next;
  logic signed [27:0] ctrl_sum;

  // decision, phase error and gain shifts
  assign detector         = (sym_i < 0 ? -14'(sym_q) : 14'(sym_q)) - (sym_q < 0 ? -14'(sym_i) : 14'(sym_i));
  assign detector_shifted = 26'(detector) <<< 12;

  clk_gate u_error_gate (
    .clk         (clk),
    .enable      (sym_valid),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      ki_term <= '0;
      kp_term <= '0;
    end else begin
      ki_term <= 28'(detector_shifted >>> ki);
      kp_term <= 24'(detector_shifted >>> kp);
    end
  end

  // proportional-integral loop filter; the integrator wraps like the phase it drives
  assign integ_next = integ + ki_term;
  assign ctrl_sum   = integ + ki_term + {kp_term, 4'd0};

  clk_gate u_filter_gate (
    .clk         (clk),
    .enable      (error_valid | restart),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      integ <= '0;
      ctrl  <= '0;
    end else if (restart) begin
      integ <= 28'(freq_init) <<< 12;
      ctrl  <= '0;
    end else begin
      integ <= integ_next;
      ctrl  <= ctrl_sum[27:4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      ctrl_valid  <= 1'b0;
    end else if (restart) begin
      error_valid <= 1'b0;
      ctrl_valid  <= 1'b0;
    end else begin
      error_valid <= sym_valid;
      ctrl_valid  <= error_valid;
    end
  end

  assign car_freq = integ[27:12];

endmodule
