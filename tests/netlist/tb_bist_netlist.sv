// BIST bench on a level's netlist
module tb_bist_netlist;

  localparam int LIMIT = 4000;

  logic       clk;
  logic       rst_n;
  logic       bist_start;
  logic       bist_done;
  logic       test_mode;

`ifdef TOP
  logic       bist_fail;
  logic [7:0] tdata;
  logic       tvalid;
  logic       tlast;

  cdm_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_i         (12'd0),
    .smp_q         (12'd0),
    .smp_valid     (1'b0),
    .smp_cfg       (1'b0),
    .m_axis_tdata  (tdata),
    .m_axis_tvalid (tvalid),
    .m_axis_tlast  (tlast),
    .m_axis_tready (1'b1),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .bist_start    (bist_start),
    .scan_in       (20'd0),
    .scan_out      (),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // Print every byte taken from the output port
  always @(posedge clk) begin
    if (tvalid) $display("byte %02h last %b", tdata, tlast);
  end
`else
  logic [1:0] bist_fail;

  cdm_demod dut (
    .clk        (clk),
    .rst_n      (rst_n),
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
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );
`endif

  // Clock at 137 MHz
  initial begin
    clk = 0;
    forever #3.65 clk = ~clk;
  end

  // Reset, start BIST once, count edges to bist_done
  // Inputs change and outputs are read at the falling edge, so the value read
  // after rising edge P+n is the one that edge loaded. Edge P samples bist_start.
  initial begin
    int edges;
    rst_n = 1;
    test_mode = 1;
    bist_start = 0;

    // Give every reset net a falling edge before the first clock edge, because
    // flops start at random values and a closed clock gate passes no clock.
    // Test mode takes the top's reset from the pin for this edge.
    #1;
    rst_n = 0;
    #1;
    test_mode = 0;
    repeat (4) @(negedge clk);
    rst_n = 1;
    repeat (8) @(negedge clk);
    $display("bist_netlist: after reset done %b fail %b", bist_done, bist_fail);
    bist_start = 1;
    @(negedge clk);
    bist_start = 0;
    @(negedge clk);
    $display("bist_netlist: edge P+1 done %b fail %b", bist_done, bist_fail);
    edges = 1;
    while (bist_done !== 1'b1 && edges < LIMIT) begin
      @(negedge clk);
      edges++;
    end
    $display("bist_netlist: done %b fail %b from edge P+%0d", bist_done, bist_fail, edges);
    repeat (200) @(negedge clk);
    $display("bist_netlist: 200 edges later done %b fail %b", bist_done, bist_fail);
    $display("bist_netlist: end");
    $finish;
  end

endmodule
