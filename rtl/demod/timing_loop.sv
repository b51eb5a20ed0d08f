// Symbol timing recovery
module timing_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  input  logic [3:0]  level,

  input  logic        mf_valid,

  input  logic        interp_valid,
  input  logic        interp_on,
  input  logic signed [11:0] interp_i,
  input  logic signed [11:0] interp_q,

  output logic        first,
  output logic [7:0]  mu_first,
  output logic        on_first,
  output logic        second,
  output logic [7:0]  mu_second,
  output logic        on_second,
  output logic [15:0] tim_freq
);

  localparam logic [25:0] ONE = 26'h100_0000;

  logic        control_clk;
  logic [25:0] position;
  logic        next_on;
  logic [25:0] position_1;
  logic [25:0] position_2;
  logic [25:0] position_3;
  logic        take_first;
  logic        take_second;

  logic        mid_clk;
  logic signed [11:0] mid_i;
  logic signed [11:0] mid_q;
  logic        prev_clk;
  logic signed [11:0] prev_i;
  logic signed [11:0] prev_q;
  logic signed [12:0] diff_i;
  logic signed [12:0] diff_q;
  logic        scaled_valid;
  logic signed [8:0]  scaled_mid_i;
  logic signed [8:0]  scaled_mid_q;
  logic signed [9:0]  scaled_dif_i;
  logic signed [9:0]  scaled_dif_q;
  logic        product_valid;
  logic        product_clk;
  logic signed [18:0] product_i;
  logic signed [18:0] product_q;
  logic signed [19:0] detector;

  logic        err_valid;
  logic        err_clk;
  logic signed [15:0] err;

  logic signed [27:0] err_shifted;
  logic        shift_valid;
  logic        shift_clk;
  logic signed [27:0] ki_term;
  logic signed [27:0] kp_term;
  logic        integ_valid;
  logic        integ_clk;
  logic signed [27:0] integ;
  logic signed [27:0] kp_hold;
  logic signed [28:0] integ_sum;
  logic signed [27:0] integ_next;
  logic        ctrl_clk;
  logic signed [23:0] ctrl;
  logic signed [24:0] ctrl_double;
  logic signed [28:0] ctrl_sum;
  logic signed [23:0] ctrl_next;

  // interpolation controller
  // Two steps are added to position_1 at once, so that the two sums settle in parallel.
  assign position_1  = position - ONE;
  assign position_2  = position_1 + ONE + 26'(ctrl);
  assign position_3  = position_1 + (ONE <<< 1) + 26'(ctrl_double);
  assign take_first  = position_1[25:24] == 2'd0;
  assign take_second = take_first && position_2[25:24] == 2'd0;

  clk_gate u_control_gate (
    .clk         (clk),
    .enable      (mf_valid | restart),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      position  <= ONE;
      next_on   <= 1'b0;
      first     <= 1'b0;
      mu_first  <= '0;
      on_first  <= 1'b0;
      second    <= 1'b0;
      mu_second <= '0;
      on_second <= 1'b0;
    end else if (restart) begin
      position  <= ONE;
      next_on   <= 1'b0;
      first     <= 1'b0;
      mu_first  <= '0;
      on_first  <= 1'b0;
      second    <= 1'b0;
      mu_second <= '0;
      on_second <= 1'b0;
    end else begin
      first     <= take_first;
      mu_first  <= position_1[23:16];
      on_first  <= next_on;
      second    <= take_second;
      mu_second <= position_2[23:16];
      on_second <= !next_on;
      next_on   <= next_on ^ take_first ^ take_second;
      if (take_second) begin
        position <= position_3;
      end else if (take_first) begin
        position <= position_2;
      end else begin
        position <= position_1;
      end
    end
  end

  // Gardner detector: scale the midpoint and the difference to the signal level
  assign diff_i = 13'(prev_i) - 13'(interp_i);
  assign diff_q = 13'(prev_q) - 13'(interp_q);

  clk_gate u_mid_gate (
    .clk         (clk),
    .enable      ((interp_valid & ~interp_on) | restart),
    .test_enable (scan_en),
    .gated_clk   (mid_clk)
  );

  always_ff @(posedge mid_clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_i <= '0;
      mid_q <= '0;
    end else if (restart) begin
      mid_i <= '0;
      mid_q <= '0;
    end else begin
      mid_i <= interp_i;
      mid_q <= interp_q;
    end
  end

  clk_gate u_prev_gate (
    .clk         (clk),
    .enable      ((interp_valid & interp_on) | restart),
    .test_enable (scan_en),
    .gated_clk   (prev_clk)
  );

  always_ff @(posedge prev_clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_i       <= '0;
      prev_q       <= '0;
      scaled_mid_i <= '0;
      scaled_mid_q <= '0;
      scaled_dif_i <= '0;
      scaled_dif_q <= '0;
    end else if (restart) begin
      prev_i       <= '0;
      prev_q       <= '0;
      scaled_mid_i <= '0;
      scaled_mid_q <= '0;
      scaled_dif_i <= '0;
      scaled_dif_q <= '0;
    end else begin
      prev_i       <= interp_i;
      prev_q       <= interp_q;
      scaled_mid_i <= 9'(clamp(26'(mid_i >>> level), 9));
      scaled_mid_q <= 9'(clamp(26'(mid_q >>> level), 9));
      scaled_dif_i <= 10'(clamp(26'(diff_i >>> level), 10));
      scaled_dif_q <= 10'(clamp(26'(diff_q >>> level), 10));
    end
  end

  // Gardner detector: Re{mid* (previous - present)}, products then their sum
  clk_gate u_product_gate (
    .clk         (clk),
    .enable      (scaled_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= scaled_mid_i * scaled_dif_i;
      product_q <= scaled_mid_q * scaled_dif_q;
    end
  end

  assign detector = 20'(product_i) + 20'(product_q);

  clk_gate u_err_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (err_clk)
  );

  always_ff @(posedge err_clk or negedge rst_n) begin
    if (!rst_n) begin
      err <= '0;
    end else begin
      err <= 16'(clamp(26'(detector), 16));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid  <= 1'b0;
      product_valid <= 1'b0;
      err_valid    <= 1'b0;
      shift_valid  <= 1'b0;
      integ_valid  <= 1'b0;
    end else if (restart) begin
      scaled_valid  <= 1'b0;
      product_valid <= 1'b0;
      err_valid    <= 1'b0;
      shift_valid  <= 1'b0;
      integ_valid  <= 1'b0;
    end else begin
      scaled_valid  <= interp_valid & interp_on;
      product_valid <= scaled_valid;
      err_valid    <= product_valid;
      shift_valid  <= err_valid;
      integ_valid  <= shift_valid;
    end
  end

  // proportional-integral loop filter, one step per cycle: gain shifts, integrator, control
  assign err_shifted = 28'(err) <<< 12;

  clk_gate u_shift_gate (
    .clk         (clk),
    .enable      (err_valid),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      ki_term <= '0;
      kp_term <= '0;
    end else begin
      ki_term <= err_shifted >>> ki;
      kp_term <= err_shifted >>> kp;
    end
  end

  assign integ_sum  = 29'(integ) + 29'(ki_term);
  // saturate on overflow, seen as the two top bits of the sum differing
  assign integ_next = integ_sum[28] == integ_sum[27] ? integ_sum[27:0] :
                      (integ_sum[28] ? -28'sh800_0000 : 28'sh7FF_FFFF);

  clk_gate u_integ_gate (
    .clk         (clk),
    .enable      (shift_valid | restart),
    .test_enable (scan_en),
    .gated_clk   (integ_clk)
  );

  always_ff @(posedge integ_clk or negedge rst_n) begin
    if (!rst_n) begin
      integ   <= '0;
      kp_hold <= '0;
    end else if (restart) begin
      integ   <= '0;
      kp_hold <= '0;
    end else begin
      integ   <= integ_next;
      kp_hold <= kp_term;
    end
  end

  assign ctrl_sum = 29'(integ >>> 8) + 29'(kp_hold);

  clk_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (integ_valid | restart),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  assign ctrl_next = ctrl_sum > 29'sh40_0000 ? 24'sh40_0000 :
                     (ctrl_sum < -29'sh40_0000 ? -24'sh40_0000 : ctrl_sum[23:0]);

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl        <= '0;
      ctrl_double <= '0;
    end else if (restart) begin
      ctrl        <= '0;
      ctrl_double <= '0;
    end else begin
      ctrl        <= ctrl_next;
      ctrl_double <= 25'(ctrl_next) <<< 1;
    end
  end

  assign tim_freq = integ[27:12];

  function automatic logic signed [25:0] clamp(input logic signed [25:0] value, input int bits);
    logic signed [25:0] high;
    high = (26'sd1 <<< (bits - 1)) - 26'sd1;
    if (value > high) begin
      return high;
    end else if (value < -high - 26'sd1) begin
      return -high - 26'sd1;
    end else begin
      return value;
    end
  endfunction

endmodule
