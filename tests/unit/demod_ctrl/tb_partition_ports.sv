// Partition port timing bench
`timescale 1ns/1ps
module tb_partition_ports;

  logic        clk;
  logic        rst_n;
  logic [13:0] sb_i;
  logic [13:0] sb_q;
  logic        sb_valid;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [15:0] cfg_wdata;
  logic        rd_en;
  logic [8:0]  rd_addr;
  logic [31:0] rd_data;
  logic        rd_mark;
  logic [8:0]  wr_addr;
  logic [8:0]  mark_addr;
  logic        mark_seen;
  logic        tim_lock;
  logic        car_lock;
  logic        frm_lock;
  logic        fifo_ovf;
  logic [3:0]  st_addr;
  logic [15:0] st_data;
  logic [3:0]  scan_out;
  logic        bist_start;
  logic        bist_done;
  logic [1:0]  bist_fail;

  int          edge_count;
  int          errors;

  cdm_demod dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .sb_i       (sb_i),
    .sb_q       (sb_q),
    .sb_valid   (sb_valid),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .rd_mark    (rd_mark),
    .wr_addr    (wr_addr),
    .mark_addr  (mark_addr),
    .mark_seen  (mark_seen),
    .tim_lock   (tim_lock),
    .car_lock   (car_lock),
    .frm_lock   (frm_lock),
    .fifo_ovf   (fifo_ovf),
    .st_addr    (st_addr),
    .st_data    (st_data),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  initial begin
    clk = 1'b0;
    forever #3.65 clk = ~clk;
  end

  always @(posedge clk) edge_count <= edge_count + 1;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      $display("pass %s", what);
    end else begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  // drive inputs after the negedge, so edge_count + 1 is the edge that samples them
  task automatic step();
    @(negedge clk);
  endtask

  // record the sampling edge of each read and sample that is taken
  localparam int EDGES = 20000;
  bit          read_taken [EDGES];
  bit          sample_taken [EDGES];

  always @(posedge clk) begin
    if (edge_count < EDGES) begin
      read_taken[edge_count]   <= dut.u_fifo.read_accept;
      sample_taken[edge_count] <= dut.sample_valid;
    end
  end

  task automatic run_bist(output int done_edge, output int fall_edge);
    int start_edge;
    step();
    bist_start = 1'b1;
    start_edge = edge_count + 1;
    step();
    bist_start = 1'b0;
    fall_edge = -1;
    done_edge = -1;
    while (done_edge < 0 && edge_count < start_edge + 5000) begin
      if (fall_edge < 0 && bist_done == 1'b0) fall_edge = edge_count - start_edge;
      if (fall_edge >= 0 && bist_done == 1'b1) done_edge = edge_count - start_edge;
      step();
    end
  endtask

  initial begin
    int done_edge;
    int fall_edge;
    int n;
    int read_edge;
    logic [31:0] held_word;

    edge_count = 0;
    errors = 0;
    rst_n = 1'b0;
    sb_i = 14'd0;
    sb_q = 14'd0;
    sb_valid = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 8'd0;
    cfg_wdata = 16'd0;
    rd_en = 1'b0;
    rd_addr = 9'd0;
    st_addr = 4'd0;
    bist_start = 1'b0;
    repeat (3) step();
    check(rd_data == 0 && rd_mark == 0 && wr_addr == 0 && mark_addr == 0 && mark_seen == 0 && tim_lock == 0
          && car_lock == 0 && frm_lock == 0 && fifo_ovf == 0 && st_data == 0 && scan_out == 0 && bist_done == 0
          && bist_fail == 0, "every output is 0 in reset");
    rst_n = 1'b1;

    // status read: selected at edge n, loaded at n+1
    st_addr = 4'd8;
    step();
    step();
    check(st_data == 16'd8192, "FRAME_BYTES reads 8192");
    st_addr = 4'd9;
    step();
    check(st_data == 16'd8192, "st_data unchanged at the edge that samples st_addr");
    step();
    check(st_data == 16'd13, "MF_TAPS at edge n+1");
    st_addr = 4'd7;
    step();
    step();
    check(st_data == 16'd0, "BIST status 0 before any BIST");

    // BIST from the pins
    run_bist(done_edge, fall_edge);
    $display("BIST done %0d edges after the sampling edge", done_edge);
    check(done_edge == 2575, "bist_done rises at edge P+2575");
    check(bist_fail == 2'b00, "bist_fail 00 on a clean SRAM");
    step();
    step();
    check(st_data == 16'h8000, "status register 7 after BIST");
    run_bist(done_edge, fall_edge);
    check(fall_edge == 1, "bist_done falls at edge P+1");
    check(done_edge == 2575, "second BIST takes the same count");

    // read latency: plant a word, read it, see it at n+3 and not before
    dut.u_fifo.u_bank1.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[8'h21] = 32'hC0FFEE11;
    held_word = rd_data;
    step();
    rd_en = 1'b1;
    rd_addr = 9'h121;
    read_edge = edge_count + 1;
    step();
    rd_en = 1'b0;
    step();
    step();
    check(rd_data == held_word, "rd_data held before edge n+3");
    step();
    check(edge_count == read_edge + 3 && rd_data == 32'hC0FFEE11, "rd_data loaded at edge n+3");
    repeat (3) step();
    check(rd_data == 32'hC0FFEE11, "rd_data held after the read");

    // restart sampled at edge n, inputs at n+1, n+2, n+10, n+17 and n+18
    cfg_we = 1'b1;
    cfg_addr = 8'h1F;
    cfg_wdata = 16'h0001;
    n = edge_count + 1;
    step();
    cfg_we = 1'b0;
    while (edge_count + 1 <= n + 18) begin
      rd_en = 1'b0;
      sb_valid = 1'b0;
      bist_start = 1'b0;
      if (edge_count + 1 == n + 1 || edge_count + 1 == n + 2 || edge_count + 1 == n + 17 || edge_count + 1 == n + 18) begin
        rd_en = 1'b1;
        rd_addr = 9'd5;
        sb_valid = 1'b1;
      end
      if (edge_count + 1 == n + 10) bist_start = 1'b1;
      step();
    end
    rd_en = 1'b0;
    sb_valid = 1'b0;
    repeat (4) step();
    check(read_taken[n + 1], "read sampled at n+1 taken");
    check(!read_taken[n + 2], "read sampled at n+2 ignored");
    check(!read_taken[n + 17], "read sampled at n+17 ignored");
    check(read_taken[n + 18], "read sampled at n+18 taken");
    check(sample_taken[n + 1], "sample sampled at n+1 passed on");
    check(!sample_taken[n + 2], "sample sampled at n+2 dropped");
    check(!sample_taken[n + 17], "sample sampled at n+17 dropped");
    check(sample_taken[n + 18], "sample sampled at n+18 passed on");
    check(bist_done == 1'b1, "bist_start sampled at n+10 ignored");

    $display("%0d errors", errors);
    $display("tb_partition_ports: %0d cycles traced", edge_count);
    $finish;
  end

endmodule
