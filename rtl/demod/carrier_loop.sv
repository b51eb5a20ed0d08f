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
  logic signed [13:0] error;
  logic signed [13:0] detector;

  logic        filter_clk;
  logic signed [25:0] integ;
  logic signed [25:0] err_shifted;
  logic signed [25:0] ki_term;
  logic signed [25:0] kp_term;
  logic signed [26:0] integ_sum;
  logic signed [25:0] integ_next;
  logic signed [25:0] ctrl_sum;

  // decision and phase error
  assign detector = (sym_i < 0 ? -14'(sym_q) : 14'(sym_q)) - (sym_q < 0 ? -14'(sym_i) : 14'(sym_i));

  clk_gate u_error_gate (
    .clk         (clk),
    .enable      (sym_valid),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= detector;
    end
  end

  // proportional-integral loop filter
  assign err_shifted = 26'(error) <<< 12;
  assign ki_term     = err_shifted >>> ki;
  assign kp_term     = err_shifted >>> kp;
  assign integ_sum   = 27'(integ) + 27'(ki_term);
  assign integ_next  = integ_sum > 27'sh1FF_FFFF ? 26'sh1FF_FFFF :
                       (integ_sum < -27'sh200_0000 ? -26'sh200_0000 : integ_sum[25:0]);
  assign ctrl_sum    = (integ_next >>> 4) + kp_term;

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
      integ <= 26'(freq_init) <<< 10;
      ctrl  <= '0;
    end else begin
      integ <= integ_next;
      ctrl  <= ctrl_sum[23:0];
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

  assign car_freq = integ[25:10];

endmodule
