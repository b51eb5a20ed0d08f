// Status register bench
`timescale 1ns/1ps
module tb_status;

  localparam int MAX_CYCLES = 1 << 17;

  logic         clk;
  logic         rst_n;
  logic         restart;
  logic [3:0]   st_addr;
  logic [15:0]  status_word;
  logic [2:0]   locks;
  logic [2:0]   bist_bits;
  logic [15:0]  tim_freq;
  logic [15:0]  car_freq;
  logic [15:0]  car_phase;
  logic         marker_written;
  logic [8:0]   wr_addr;
  logic         overflow;
  logic [15:0]  frame_bytes;

  logic [103:0] stimulus [MAX_CYCLES];
  int           cycles;
  int           trace;
  string        stimulus_file;
  string        trace_file;

  status #(.MF_TAPS(17)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .restart        (restart),
    .st_addr        (st_addr),
    .status_word    (status_word),
    .tim_lock       (locks[0]),
    .car_lock       (locks[1]),
    .frm_lock       (locks[2]),
    .tim_freq       (tim_freq),
    .car_freq       (car_freq),
    .car_phase      (car_phase),
    .marker_written (marker_written),
    .wr_addr        (wr_addr),
    .overflow       (overflow),
    .bist_done      (bist_bits[2]),
    .bist_fail      (bist_bits[1:0]),
    .frame_bytes    (frame_bytes)
  );

  initial begin
    clk = 1'b0;
    forever #3.65 clk = ~clk;
  end

  // apply one stimulus line per cycle, trace the selected word before each edge
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("trace=%s", trace_file)) $fatal(1, "no +trace");
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles");
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    rst_n = 1'b0;
    {restart, marker_written, overflow, st_addr, locks, bist_bits, tim_freq, car_freq, car_phase, wr_addr, frame_bytes} = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int k = 0; k < cycles; k++) begin
      {restart, marker_written, overflow, st_addr, locks, bist_bits, tim_freq, car_freq, car_phase, wr_addr,
       frame_bytes} = stimulus[k][100:15];
      #0.1;
      $fwrite(trace, "%04h\n", status_word);
      @(negedge clk);
    end
    $fclose(trace);
    $display("tb_status: %0d cycles traced", cycles);
    $finish;
  end

endmodule
