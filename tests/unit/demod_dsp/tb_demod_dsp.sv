// Demodulator chain unit testbench
`timescale 1ns/1ps
module tb_demod_dsp;

  parameter int MF_TAPS = 17;

  localparam int MAX_ROWS = 40000;

  logic        clk;
  logic        rst_n;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [15:0] cfg_wdata;
  logic [13:0] sb_i;
  logic [13:0] sb_q;
  logic        sb_valid;

  logic [15:0] frame_bytes;
  logic        band_restart;
  logic [demod_pkg::DSP_CONFIG_BITS-1:0] dsp_config;
  logic [1:0]  sym_dibit;
  logic        sym_valid;
  logic        tim_lock;
  logic        car_lock;
  logic [15:0] tim_freq;
  logic [15:0] car_freq;
  logic [15:0] car_phase;

  cfg_regs #(
    .MF_TAPS (MF_TAPS)
  ) u_cfg_regs (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .frame_bytes  (frame_bytes),
    .band_restart (band_restart),
    .dsp_config   (dsp_config)
  );

  demod_chain #(
    .MF_TAPS (MF_TAPS)
  ) u_chain (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .band_restart (band_restart),
    .sb_i         (sb_i),
    .sb_q         (sb_q),
    .sb_valid     (sb_valid),
    .dsp_config   (dsp_config),
    .sym_dibit    (sym_dibit),
    .sym_valid    (sym_valid),
    .tim_lock     (tim_lock),
    .car_lock     (car_lock),
    .tim_freq     (tim_freq),
    .car_freq     (car_freq),
    .car_phase    (car_phase)
  );

  // vectors
  int    in_count;
  int    in_cycle [MAX_ROWS];
  byte   in_kind [MAX_ROWS];
  int    in_a [MAX_ROWS];
  int    in_b [MAX_ROWS];
  int    sym_count;
  int    sym_cycle [MAX_ROWS];
  int    sym_word [MAX_ROWS][4];
  int    lock_count;
  int    lock_cycle [MAX_ROWS];
  int    lock_bits [MAX_ROWS];
  int    cycles;
  int    file_taps;

  int    errors;
  int    symbols_seen;
  int    last_sym;
  int    in_next;
  int    sym_next;
  int    lock_next;
  int    tim_expected;
  int    car_expected;

  int    loop_entry [$];
  int    loop_worst;
  int    loop_checked;
  int    close_pairs;

  string case_file;

  initial begin
    clk = 1'b0;
    forever #3.65 clk = ~clk;
  end

  // read the case file
  task automatic load(input string path);
    int    handle;
    int    got;
    string kind;
    string line;
    int    a;
    int    b;
    int    c;
    int    d;
    int    e;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    while (!$feof(handle)) begin
      line = "";
      got = $fgets(line, handle);
      if (got == 0 || line.len() < 2 || line.substr(0, 0) == "#") begin
        continue;
      end
      got = $sscanf(line, "%s", kind);
      if (kind == "taps") begin
        got = $sscanf(line, "%s %d", kind, file_taps);
      end else if (kind == "cycles") begin
        got = $sscanf(line, "%s %d", kind, cycles);
      end else if (kind == "r") begin
        got = $sscanf(line, "%s %d", kind, a);
        in_cycle[in_count] = a;
        in_kind[in_count]  = 8'd3;
        in_a[in_count]     = 0;
        in_b[in_count]     = 0;
        in_count++;
      end else if (kind == "w" || kind == "s") begin
        got = $sscanf(line, "%s %d %h %h", kind, a, b, c);
        in_cycle[in_count] = a;
        in_kind[in_count]  = kind == "w" ? 8'd1 : 8'd2;
        in_a[in_count]     = b;
        in_b[in_count]     = c;
        in_count++;
      end else if (kind == "y") begin
        got = $sscanf(line, "%s %d %d %h %h %h", kind, a, b, c, d, e);
        sym_cycle[sym_count]   = a;
        sym_word[sym_count][0] = b;
        sym_word[sym_count][1] = c;
        sym_word[sym_count][2] = d;
        sym_word[sym_count][3] = e;
        sym_count++;
      end else if (kind == "l") begin
        got = $sscanf(line, "%s %d %d %d", kind, a, b, c);
        lock_cycle[lock_count] = a;
        lock_bits[lock_count]  = 2 * b + c;
        lock_count++;
      end else begin
        $display("BENCH FAIL unknown line %s", line);
        $finish;
      end
    end
    $fclose(handle);
  endtask

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("  mismatch: %s", text);
    end
  endtask

  // compare the outputs of cycle k against the model
  task automatic check(input int k);
    if (sym_valid) begin
      if (sym_next >= sym_count || sym_cycle[sym_next] != k) begin
        fail($sformatf("cycle %0d: unexpected sym_valid", k));
      end else begin
        if (sym_dibit != 2'(sym_word[sym_next][0]) || tim_freq != 16'(sym_word[sym_next][1])
            || car_freq != 16'(sym_word[sym_next][2]) || car_phase != 16'(sym_word[sym_next][3])) begin
          fail($sformatf("cycle %0d: symbol %0d dibit %0d tim %h car %h phase %h, model %0d %h %h %h",
                         k, sym_next, sym_dibit, tim_freq, car_freq, car_phase, sym_word[sym_next][0],
                         sym_word[sym_next][1], sym_word[sym_next][2], sym_word[sym_next][3]));
        end
        sym_next++;
      end
      if (last_sym >= 0 && k - last_sym < 4) begin
        fail($sformatf("cycle %0d: sym_valid %0d cycles after the previous one", k, k - last_sym));
      end
      if (last_sym >= 0 && k - last_sym == 4) begin
        close_pairs++;
      end
      last_sym = k;
      symbols_seen++;
    end else if (sym_next < sym_count && sym_cycle[sym_next] == k) begin
      fail($sformatf("cycle %0d: missing sym_valid", k));
      sym_next++;
    end
    if (band_restart && sym_valid) begin
      fail($sformatf("cycle %0d: sym_valid during restart", k));
    end
    while (lock_next < lock_count && lock_cycle[lock_next] == k) begin
      tim_expected = lock_bits[lock_next] / 2;
      car_expected = lock_bits[lock_next] % 2;
      lock_next++;
    end
    if (tim_lock != 1'(tim_expected) || car_lock != 1'(car_expected)) begin
      fail($sformatf("cycle %0d: locks %0d %0d, model %0d %0d", k, tim_lock, car_lock, tim_expected, car_expected));
    end
  endtask

  // time the carrier loop from the derotator's input register to the phasor
  task automatic measure(input int k);
    if (u_chain.u_carrier_nco.phase_valid && loop_entry.size() > 0) begin
      if (k + 1 - loop_entry[0] > loop_worst) begin
        loop_worst = k + 1 - loop_entry[0];
      end
      void'(loop_entry.pop_front());
      loop_checked++;
    end
    if (u_chain.interp_valid && u_chain.interp_on && !band_restart) begin
      loop_entry.push_back(k);
    end
    if (band_restart) begin
      loop_entry.delete();
    end
  endtask

  initial begin
    errors = 0;
    in_count = 0;
    sym_count = 0;
    lock_count = 0;
    symbols_seen = 0;
    last_sym = -1;
    in_next = 0;
    sym_next = 0;
    lock_next = 0;
    tim_expected = 0;
    car_expected = 0;
    loop_worst = 0;
    loop_checked = 0;
    close_pairs = 0;
    if (!$value$plusargs("case=%s", case_file)) begin
      $display("BENCH FAIL no +case= given");
      $finish;
    end
    load(case_file);
    if (file_taps != MF_TAPS) begin
      $display("BENCH FAIL case is for %0d taps, bench built for %0d", file_taps, MF_TAPS);
      $finish;
    end
    $display("case %s: %0d inputs, %0d symbols, %0d cycles", case_file, in_count, sym_count, cycles);

    // Give rst_n a falling edge, because flops behind a closed clock gate see no clock in reset.
    rst_n     = 1'b1;
    #1;
    rst_n     = 1'b0;
    cfg_we    = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
    sb_valid  = 1'b0;
    sb_i      = '0;
    sb_q      = '0;
    repeat (3) @(posedge clk);

    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      if (k == 0) begin
        rst_n = 1'b1;
      end else begin
        check(k);
        measure(k);
      end
      rst_n    = 1'b1;
      cfg_we   = 1'b0;
      sb_valid = 1'b0;
      while (in_next < in_count && in_cycle[in_next] == k) begin
        if (in_kind[in_next] == 8'd3) begin
          rst_n    = 1'b0;
          last_sym = -1;
          loop_entry.delete();
        end else if (in_kind[in_next] == 8'd1) begin
          cfg_we    = 1'b1;
          cfg_addr  = 8'(in_a[in_next]);
          cfg_wdata = 16'(in_b[in_next]);
        end else begin
          sb_valid = 1'b1;
          sb_i     = 14'(in_a[in_next]);
          sb_q     = 14'(in_b[in_next]);
        end
        in_next++;
      end
      if (k % 5000 == 0) begin
        $display("  cycle %0d: %0d symbols, %0d mismatches", k, symbols_seen, errors);
      end
    end
    @(negedge clk);
    check(cycles);

    if (sym_next != sym_count) begin
      fail($sformatf("%0d model symbols never came", sym_count - sym_next));
    end
    $display("carrier loop: %0d symbols timed, phasor loaded at most %0d cycles after the input register, so the loop takes %0d cycles of 8",
             loop_checked, loop_worst, loop_worst + 1);
    $display("symbols 4 cycles apart: %0d", close_pairs);
    if (loop_checked == 0 || loop_worst + 1 > 8) begin
      fail("carrier loop latency");
    end
    if (errors == 0) begin
      $display("BENCH PASS %0d symbols exact", symbols_seen);
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #100ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
