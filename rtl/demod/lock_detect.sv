// Timing and carrier lock detectors
module lock_detect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic [3:0]  tim_lock_on,
  input  logic [3:0]  tim_lock_off,
  input  logic [8:0]  car_lock_on,
  input  logic [8:0]  car_lock_off,

  input  logic        interp_valid,
  input  logic        interp_on,
  input  logic signed [11:0] interp_i,
  input  logic signed [11:0] interp_q,

  input  logic        sym_valid,
  input  logic signed [11:0] sym_i,
  input  logic signed [11:0] sym_q,

  output logic        tim_lock,
  output logic        car_lock,
  output logic [3:0]  level
);

  localparam logic [3:0] LEVEL_RESET = 4'd5;

  logic [11:0] abs_i;
  logic [11:0] abs_q;
  logic [11:0] magnitude;

  logic        mid_clk;
  logic [11:0] mid_magnitude;
  logic        metric_valid;
  logic        metric_clk;
  logic signed [12:0] metric;
  logic [11:0] on_magnitude;

  logic        tim_clk;
  logic signed [20:0] tim_sum;
  logic [19:0] tim_on_sum;
  logic [7:0]  tim_count;
  logic        tim_judge;
  logic [3:0]  level_next;
  logic signed [20:0] tim_on_limit;
  logic signed [20:0] tim_off_limit;

  logic [11:0] rot_abs_i;
  logic [11:0] rot_abs_q;
  logic [11:0] rot_diff;
  logic        good_valid;
  logic        good_clk;
  logic        good;

  logic        car_clk;
  logic [8:0]  car_good;
  logic [7:0]  car_count;
  logic        car_judge;

  // magnitude estimate max + min/2
  assign abs_i     = interp_i < 0 ? 12'(-interp_i) : 12'(interp_i);
  assign abs_q     = interp_q < 0 ? 12'(-interp_q) : 12'(interp_q);
  assign magnitude = abs_i > abs_q ? abs_i + (abs_q >> 1) : abs_q + (abs_i >> 1);

  clk_gate u_mid_gate (
    .clk         (clk),
    .enable      ((interp_valid & ~interp_on) | restart),
    .test_enable (scan_en),
    .gated_clk   (mid_clk)
  );

  always_ff @(posedge mid_clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_magnitude <= '0;
    end else if (restart) begin
      mid_magnitude <= '0;
    end else begin
      mid_magnitude <= magnitude;
    end
  end

  clk_gate u_metric_gate (
    .clk         (clk),
    .enable      (interp_valid & interp_on),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  always_ff @(posedge metric_clk or negedge rst_n) begin
    if (!rst_n) begin
      metric       <= '0;
      on_magnitude <= '0;
    end else begin
      metric       <= $signed({1'b0, magnitude}) - $signed({1'b0, mid_magnitude});
      on_magnitude <= magnitude;
    end
  end

  // signal level for the timing detector: bit length of the window's magnitude sum, less 13
  always_comb begin
    level_next = 4'd0;
    for (int n = 13; n < 20; n++) begin
      if (tim_on_sum[n]) begin
        level_next = 4'(n - 12);
      end
    end
  end

  // timing lock over 256 symbols, judged in the cycle after the last one
  assign tim_on_limit  = $signed({1'b0, tim_on_sum >> tim_lock_on});
  assign tim_off_limit = $signed({1'b0, tim_on_sum >> tim_lock_off});

  clk_gate u_tim_gate (
    .clk         (clk),
    .enable      (metric_valid | tim_judge | restart),
    .test_enable (scan_en),
    .gated_clk   (tim_clk)
  );

  always_ff @(posedge tim_clk or negedge rst_n) begin
    if (!rst_n) begin
      tim_sum    <= '0;
      tim_on_sum <= '0;
      tim_count  <= '0;
      tim_lock   <= 1'b0;
      level      <= LEVEL_RESET;
    end else if (restart) begin
      tim_sum    <= '0;
      tim_on_sum <= '0;
      tim_count  <= '0;
      tim_lock   <= 1'b0;
      level      <= LEVEL_RESET;
    end else if (tim_judge) begin
      tim_sum    <= '0;
      tim_on_sum <= '0;
      level      <= level_next;
      if (tim_sum >= tim_on_limit) begin
        tim_lock <= 1'b1;
      end else if (tim_sum < tim_off_limit) begin
        tim_lock <= 1'b0;
      end
    end else begin
      tim_sum    <= tim_sum + 21'(metric);
      tim_on_sum <= tim_on_sum + 20'(on_magnitude);
      tim_count  <= tim_count + 8'd1;
    end
  end

  // a derotated symbol is good within about 14 degrees
  assign rot_abs_i = sym_i < 0 ? 12'(-sym_i) : 12'(sym_i);
  assign rot_abs_q = sym_q < 0 ? 12'(-sym_q) : 12'(sym_q);
  assign rot_diff  = rot_abs_i > rot_abs_q ? rot_abs_i - rot_abs_q : rot_abs_q - rot_abs_i;

  clk_gate u_good_gate (
    .clk         (clk),
    .enable      (sym_valid),
    .test_enable (scan_en),
    .gated_clk   (good_clk)
  );

  always_ff @(posedge good_clk or negedge rst_n) begin
    if (!rst_n) begin
      good <= 1'b0;
    end else begin
      good <= {rot_diff, 2'b00} < 14'(rot_abs_i) + 14'(rot_abs_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_valid <= 1'b0;
      good_valid   <= 1'b0;
      tim_judge    <= 1'b0;
      car_judge    <= 1'b0;
    end else if (restart) begin
      metric_valid <= 1'b0;
      good_valid   <= 1'b0;
      tim_judge    <= 1'b0;
      car_judge    <= 1'b0;
    end else begin
      metric_valid <= interp_valid & interp_on;
      good_valid   <= sym_valid;
      tim_judge    <= metric_valid && tim_count == 8'd255;
      car_judge    <= good_valid && car_count == 8'd255;
    end
  end

  // carrier lock over 256 symbols, judged in the cycle after the last one
  clk_gate u_car_gate (
    .clk         (clk),
    .enable      (good_valid | car_judge | restart),
    .test_enable (scan_en),
    .gated_clk   (car_clk)
  );

  always_ff @(posedge car_clk or negedge rst_n) begin
    if (!rst_n) begin
      car_good  <= '0;
      car_count <= '0;
      car_lock  <= 1'b0;
    end else if (restart) begin
      car_good  <= '0;
      car_count <= '0;
      car_lock  <= 1'b0;
    end else if (car_judge) begin
      car_good <= '0;
      if (car_good >= car_lock_on) begin
        car_lock <= 1'b1;
      end else if (car_good < car_lock_off) begin
        car_lock <= 1'b0;
      end
    end else begin
      car_good  <= car_good + 9'(good);
      car_count <= car_count + 8'd1;
    end
  end

endmodule
