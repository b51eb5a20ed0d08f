// Scan shift bench
module tb_scan_shift;

  localparam int CHAINS = `CHAINS;
  localparam int CYCLES = `CYCLES;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [0:CYCLES-1];

`ifdef TOP
  cdm_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .smp_i         (12'd0),
    .smp_q         (12'd0),
    .smp_valid     (1'b0),
    .smp_cfg       (1'b0),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .m_axis_tready (1'b0),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .bist_start    (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_done     (),
    .bist_fail     ()
  );
`else
  cdm_demod dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .sb_i       (14'd0),
    .sb_q       (14'd0),
    .sb_valid   (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (8'd0),
    .cfg_wdata  (16'd0),
    .rd_en      (1'b0),
    .rd_addr    (9'd0),
    .rd_data    (),
    .rd_mark    (),
    .wr_addr    (),
    .mark_addr  (),
    .mark_seen  (),
    .tim_lock   (),
    .car_lock   (),
    .frm_lock   (),
    .fifo_ovf   (),
    .st_addr    (4'd0),
    .st_data    (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_start (1'b0),
    .bist_done  (),
    .bist_fail  ()
  );
`endif

  // Shift one pattern word per 40 ns clock
  // scan_out is sampled with scan_in set, half a period before the edge, so a
  // chain of length L shows the word applied L cycles earlier.
  initial begin
    string path;
    if (!$value$plusargs("pattern=%s", path)) $fatal(1, "scan_shift: no +pattern file");
    $readmemb(path, pattern);
    clk = 0;
    scan_in = '0;
    #20;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #10;
      $display("out %0d %b", cycle, scan_out);
      #10;
      clk = 1;
      #20;
      clk = 0;
    end
    $display("scan_shift: done");
    $finish;
  end

endmodule
