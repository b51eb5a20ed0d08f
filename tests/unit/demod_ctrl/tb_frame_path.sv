// Frame sync and byte packer trace bench
`timescale 1ns/1ps
module tb_frame_path;

  localparam int MAX_CYCLES = 1 << 21;

  logic        clk;
  logic        rst_n;
  logic        restart;
  logic        sym_valid;
  logic [1:0]  sym_dibit;
  logic [15:0] frame_bytes;
  logic        dibit_valid;
  logic [1:0]  dibit;
  logic        marker;
  logic        frm_lock;
  logic        word_valid;
  logic [31:0] word;
  logic        word_mark;

  logic [3:0]  stimulus [MAX_CYCLES];
  int          cycles;
  int          trace;
  string       stimulus_file;
  string       trace_file;

  frame_sync u_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .restart     (restart),
    .frame_bytes (frame_bytes),
    .sym_valid   (sym_valid),
    .sym_dibit   (sym_dibit),
    .dibit_valid (dibit_valid),
    .dibit       (dibit),
    .marker      (marker),
    .frm_lock    (frm_lock)
  );

  byte_packer u_packer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .restart     (restart),
    .dibit_valid (dibit_valid),
    .dibit       (dibit),
    .marker      (marker),
    .word_valid  (word_valid),
    .word        (word),
    .word_mark   (word_mark)
  );

  initial begin
    clk = 1'b0;
    forever #3.65 clk = ~clk;
  end

  // apply one stimulus line per cycle, trace the registers after each edge
  initial begin
    int value;
    if (!$value$plusargs("stimulus=%s", stimulus_file)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("trace=%s", trace_file)) $fatal(1, "no +trace");
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles");
    if (!$value$plusargs("frame_bytes=%d", value)) $fatal(1, "no +frame_bytes");
    frame_bytes = 16'(value);
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    rst_n     = 1'b0;
    restart   = 1'b0;
    sym_valid = 1'b0;
    sym_dibit = 2'd0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int k = 0; k < cycles; k++) begin
      {restart, sym_valid, sym_dibit} = stimulus[k];
      @(negedge clk);
      $fwrite(trace, "%0d %0d %0d %0d %0d %0d %08h\n", frm_lock, dibit_valid, dibit, marker, word_valid, word_mark, word);
    end
    $fclose(trace);
    $display("tb_frame_path: %0d cycles traced", cycles);
    $finish;
  end

endmodule
