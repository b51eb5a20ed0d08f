// Band status registers
module status #(
  parameter int MF_TAPS = 13
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,

  input  logic [3:0]  st_addr,
  output logic [15:0] status_word,

  input  logic        tim_lock,
  input  logic        car_lock,
  input  logic        frm_lock,
  input  logic [15:0] tim_freq,
  input  logic [15:0] car_freq,
  input  logic [15:0] car_phase,
  input  logic        marker_written,
  input  logic [8:0]  wr_addr,
  input  logic        overflow,
  input  logic        bist_done,
  input  logic [1:0]  bist_fail,
  input  logic [15:0] frame_bytes
);

  logic        marker_clk;
  logic [15:0] marker_count;
  logic        overflow_clk;
  logic [15:0] overflow_count;

  // count marker words written
  clk_gate u_marker_gate (
    .clk         (clk),
    .enable      (marker_written || restart),
    .test_enable (scan_en),
    .gated_clk   (marker_clk)
  );

  always_ff @(posedge marker_clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_count <= 16'd0;
    end else if (restart) begin
      marker_count <= 16'd0;
    end else begin
      marker_count <= marker_count + 16'd1;
    end
  end

  // count overflows, saturating
  clk_gate u_overflow_gate (
    .clk         (clk),
    .enable      ((overflow && (overflow_count != 16'hFFFF)) || restart),
    .test_enable (scan_en),
    .gated_clk   (overflow_clk)
  );

  always_ff @(posedge overflow_clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_count <= 16'd0;
    end else if (restart) begin
      overflow_count <= 16'd0;
    end else begin
      overflow_count <= overflow_count + 16'd1;
    end
  end

  // select the register
  always_comb begin
    case (st_addr)
      4'd0:    status_word = {13'd0, frm_lock, car_lock, tim_lock};
      4'd1:    status_word = tim_freq;
      4'd2:    status_word = car_freq;
      4'd3:    status_word = car_phase;
      4'd4:    status_word = marker_count;
      4'd5:    status_word = {7'd0, wr_addr};
      4'd6:    status_word = overflow_count;
      4'd7:    status_word = {bist_done, 13'd0, bist_fail};
      4'd8:    status_word = frame_bytes;
      4'd9:    status_word = 16'(MF_TAPS);
      default: status_word = 16'd0;
    endcase
  end

endmodule
