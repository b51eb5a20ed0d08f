// Four-state reset check
`timescale 1ns/1ps
module tb_reset_x;

  reg         clk = 1'b0;
  reg         rst_n = 1'b1;
  reg  [11:0] smp_i = 12'd0;
  reg  [11:0] smp_q = 12'd0;
  reg         smp_valid = 1'b0;
  reg         smp_cfg = 1'b0;
  reg         m_axis_tready = 1'b1;
  reg         test_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg         bist_start = 1'b0;
  reg  [19:0] scan_in = 20'd0;
  wire [7:0]  m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire [19:0] scan_out;
  wire        bist_done;
  wire        bist_fail;
  integer     cycle;
  integer     errors = 0;

  cdm_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_valid     (smp_valid),
    .smp_cfg       (smp_cfg),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  always #3.65 clk = ~clk;

  // Check the control outputs at every edge after the reset has passed the synchroniser
  always @(posedge clk) begin
    if (cycle > 12 && ((^{m_axis_tvalid, m_axis_tlast, bist_done, bist_fail, scan_out}) === 1'bx)) begin
      errors = errors + 1;
      if (errors < 10) begin
        $display("ERROR cycle %0d: unknown control output tvalid %b tlast %b bist_done %b bist_fail %b scan_out %b",
                 cycle, m_axis_tvalid, m_axis_tlast, bist_done, bist_fail, scan_out);
      end
    end
  end

  // Drive samples after reset, then a BIST, with every register starting unknown
  initial begin
    #1;
    if ($test$plusargs("no_reset")) begin
      $display("reset_x: reset never asserted, so the check must fail");
    end else begin
      rst_n = 1'b0;
      $display("reset_x: reset asserted with every register unknown");
    end
    for (cycle = 0; cycle < 6000; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle == 8) begin
        rst_n = 1'b1;
        $display("reset_x: reset released at cycle %0d", cycle);
      end
      smp_valid = (cycle > 10);
      smp_i = $random;
      smp_q = $random;
      bist_start = (cycle == 3000);
      if (cycle % 1000 == 0) begin
        $display("reset_x: cycle %0d, tvalid %b bist_done %b bist_fail %b", cycle, m_axis_tvalid, bist_done, bist_fail);
      end
    end
    if (bist_done !== 1'b1) begin
      $display("ERROR: BIST did not finish, bist_done %b", bist_done);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("reset_x: 1 passed, 0 failed");
    end else begin
      $display("reset_x: 0 passed, 1 failed (%0d unknown outputs)", errors);
    end
    $finish;
  end

endmodule
