// Deskew FIFO trace bench on the kit's SRAM model
`timescale 1ns/1ps
module tb_deskew_fifo;

  localparam int MAX_CYCLES = 1 << 20;

  logic        clk;
  logic        rst_n;
  logic        restart;
  logic        word_valid;
  logic [31:0] word;
  logic        word_mark;
  logic        rd_en;
  logic [8:0]  rd_addr;
  logic        bist_start;
  logic        read_valid;
  logic [31:0] read_word;
  logic        read_mark;
  logic [8:0]  wr_addr;
  logic [8:0]  mark_addr;
  logic        mark_seen;
  logic        overflow;
  logic        marker_written;
  logic        bist_done;
  logic [1:0]  bist_fail;

  logic [47:0] stimulus [MAX_CYCLES];
  int          cycles;
  int          trace;
  string       stimulus_file;
  string       trace_file;

  // planted faults: bank, kind (1 stuck, 2 decoder), address, bit or second address, value
  int          fault_bank;
  int          fault_kind;
  int          fault_address;
  int          fault_other;
  int          fault_value;

  deskew_fifo dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .restart        (restart),
    .word_valid     (word_valid),
    .word           (word),
    .word_mark      (word_mark),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .read_valid     (read_valid),
    .read_word      (read_word),
    .read_mark      (read_mark),
    .wr_addr        (wr_addr),
    .mark_addr      (mark_addr),
    .mark_seen      (mark_seen),
    .overflow       (overflow),
    .marker_written (marker_written),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  initial begin
    clk = 1'b0;
    forever #3.65 clk = ~clk;
  end

  // clear both arrays so that reads of unwritten words are defined
  initial begin
    for (int i = 0; i < 256; i++) begin
      dut.u_bank0.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] = 32'd0;
      dut.u_bank1.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] = 32'd0;
    end
  end

  // plant a stuck bit or a decoder fault that also writes a second address
  logic        bank0_write;
  logic        bank1_write;
  logic [7:0]  bank0_address;
  logic [7:0]  bank1_address;

  always @(posedge clk) begin
    bank0_write   <= dut.u_bank0.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.A_MEN_MUX
                   && dut.u_bank0.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.A_WEN_MUX;
    bank0_address <= dut.u_bank0.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX;
    bank1_write   <= dut.u_bank1.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.A_MEN_MUX
                   && dut.u_bank1.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.A_WEN_MUX;
    bank1_address <= dut.u_bank1.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX;
  end

  always @(negedge clk) begin
    if (fault_kind == 1 && fault_bank == 0) begin
      dut.u_bank0.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address][fault_other] = fault_value[0];
    end
    if (fault_kind == 1 && fault_bank == 1) begin
      dut.u_bank1.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address][fault_other] = fault_value[0];
    end
    if (fault_kind == 2 && fault_bank == 0 && bank0_write && bank0_address == fault_address) begin
      dut.u_bank0.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_other] =
        dut.u_bank0.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address];
    end
    if (fault_kind == 2 && fault_bank == 1 && bank1_write && bank1_address == fault_address) begin
      dut.u_bank1.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_other] =
        dut.u_bank1.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address];
    end
  end

  // print the SRAM pins that the next edge samples
  function automatic string pins(input int bank);
    if (bank == 0) begin
      return $sformatf("%0d %0d %0d %0d %0d %0d %0d %02h %02h",
        dut.u_bank0.u_sram.u_macro.A_BIST_EN,
        dut.u_bank0.u_sram.u_macro.A_MEN, dut.u_bank0.u_sram.u_macro.A_BIST_MEN,
        dut.u_bank0.u_sram.u_macro.B_MEN, dut.u_bank0.u_sram.u_macro.B_BIST_MEN,
        dut.u_bank0.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.A_MEN_MUX
          && (dut.u_bank0.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.A_WEN_MUX
              || dut.u_bank0.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.A_REN_MUX),
        dut.u_bank0.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.B_MEN_MUX
          && (dut.u_bank0.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.B_WEN_MUX
              || dut.u_bank0.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.B_REN_MUX),
        dut.u_bank0.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX,
        dut.u_bank0.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX);
    end
    return $sformatf("%0d %0d %0d %0d %0d %0d %0d %02h %02h",
      dut.u_bank1.u_sram.u_macro.A_BIST_EN,
      dut.u_bank1.u_sram.u_macro.A_MEN, dut.u_bank1.u_sram.u_macro.A_BIST_MEN,
      dut.u_bank1.u_sram.u_macro.B_MEN, dut.u_bank1.u_sram.u_macro.B_BIST_MEN,
      dut.u_bank1.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.A_MEN_MUX
        && (dut.u_bank1.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.A_WEN_MUX
            || dut.u_bank1.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.A_REN_MUX),
      dut.u_bank1.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.B_MEN_MUX
        && (dut.u_bank1.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.B_WEN_MUX
            || dut.u_bank1.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.B_REN_MUX),
      dut.u_bank1.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX,
      dut.u_bank1.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX);
  endfunction

  // apply one stimulus line per cycle, trace the registers after each edge
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("trace=%s", trace_file)) $fatal(1, "no +trace");
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles");
    if (!$value$plusargs("fault_bank=%d", fault_bank)) fault_bank = 0;
    if (!$value$plusargs("fault_kind=%d", fault_kind)) fault_kind = 0;
    if (!$value$plusargs("fault_address=%d", fault_address)) fault_address = 0;
    if (!$value$plusargs("fault_other=%d", fault_other)) fault_other = 0;
    if (!$value$plusargs("fault_value=%d", fault_value)) fault_value = 0;
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    rst_n      = 1'b0;
    restart    = 1'b0;
    word_valid = 1'b0;
    word       = 32'd0;
    word_mark  = 1'b0;
    rd_en      = 1'b0;
    rd_addr    = 9'd0;
    bist_start = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int k = 0; k < cycles; k++) begin
      {bist_start, restart, word_valid, word_mark, rd_en, rd_addr, word} = stimulus[k][45:0];
      #0.1;
      $fwrite(trace, "P %s %s\n", pins(0), pins(1));
      @(negedge clk);
      $fwrite(trace, "R %03h %03h %0d %0d %0d %0d %08h %0d %0d %0d\n", wr_addr, mark_addr, mark_seen, overflow,
              marker_written, read_valid, read_word, read_mark, bist_done, bist_fail);
    end
    $fclose(trace);
    $display("tb_deskew_fifo: %0d cycles traced", cycles);
    $finish;
  end

endmodule
