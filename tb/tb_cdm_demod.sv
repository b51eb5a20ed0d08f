// Demodulator partition testbench
`timescale 1ns / 1ps

module tb_cdm_demod;

  localparam int PARAM_COUNT = 16;
  localparam int MAX_SAMPLES = 1 << 16;
  localparam int MAX_WORDS = 1 << 13;
  localparam logic [31:0] MARKER = 32'h1ACFFC1D;

  // Clock and run control
  real         period_ns = 7.30;
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  int unsigned cycle = 0;
  int unsigned cycle_limit = 400000;
  int          errors = 0;
  string       test = "fifo";
  string       case_name = "demod_nominal";
  string       case_dir;

  // Ports
  logic [13:0] sb_i = '0;
  logic [13:0] sb_q = '0;
  logic        sb_valid = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic        rd_en = 1'b0;
  logic [8:0]  rd_addr = '0;
  logic [31:0] rd_data;
  logic        rd_mark;
  logic [8:0]  wr_addr;
  logic [8:0]  mark_addr;
  logic        mark_seen;
  logic        tim_lock;
  logic        car_lock;
  logic        frm_lock;
  logic        fifo_ovf;
  logic [3:0]  st_addr = '0;
  logic [15:0] st_data;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic [1:0]  bist_fail;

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
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // Loop telemetry of the bit-exact model, one entry per clock
  localparam int MAX_TRACE = 1 << 16;
  logic [51:0] trace [0:PARAM_COUNT+MAX_TRACE-1];
  int          trace_header = PARAM_COUNT;

  // Stimulus and expected words
  logic [27:0] samples [0:MAX_SAMPLES-1];
  logic [31:0] band [0:PARAM_COUNT+MAX_WORDS-1];
  int          sample_count;
  int          word_count;
  int          frame_words;
  bit          periodic;
  int          first_frame = 0;
  bit          first_frame_checked = 0;

  // Read the cases of the tree that holds this bench, so that a patched copy reads its own
  function automatic string tree_cases();
    string file;
    int    slashes;
    file = `__FILE__;
    slashes = 0;
    for (int i = file.len() - 1; i >= 0; i--) begin
      if (file[i] == "/") slashes++;
      if (slashes == 2) return {file.substr(0, i), "tests/cases"};
    end
    return "tests/cases";
  endfunction

  // Report a failed check
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic logic [31:0] expected_word(longint index);
    if (periodic) return band[PARAM_COUNT + int'(index % word_count)];
    if (index < 0 || index >= word_count) return 32'hxxxxxxxx;
    return band[PARAM_COUNT + int'(index)];
  endfunction

  function automatic logic [8:0] next_address(logic [8:0] address, int step);
    return 9'((int'(address) + step) % 512);
  endfunction

  function automatic int distance(logic [8:0] ahead, logic [8:0] behind);
    return (int'(ahead) - int'(behind) + 512) % 512;
  endfunction

  // Generate the clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Stop a run that hangs
  always @(posedge clk) begin
    if (cycle >= cycle_limit) begin
      $display("BENCH FAIL: watchdog at cycle %0d in %s", cycle, test);
      $finish;
    end
  end

  // Print progress
  initial begin
    forever begin
      repeat (20000) @(posedge clk);
      $display("cycle %0d: locks %b%b%b wr_addr %0d mark_seen %b, %0d words checked, %0d errors",
               cycle, tim_lock, car_lock, frm_lock, wr_addr, mark_seen, words_checked, errors);
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Sample player, one subband sample per 4 clocks
  bit          playing = 0;
  int          sample_index = 0;
  int unsigned first_sample_edge = 0;
  bit          stream_done = 0;

  initial begin
    int phase;
    phase = 0;
    forever begin
      @(negedge clk);
      sb_valid = 1'b0;
      if (playing) begin
        phase = (phase + 1) % 4;
        if (phase == 0) begin
          if (sample_index >= sample_count && periodic) sample_index = 0;
          if (sample_index < sample_count) begin
            if (sample_index == 0 && first_sample_edge == 0) first_sample_edge = cycle + 1;
            {sb_i, sb_q} = samples[sample_index];
            sb_valid = 1'b1;
            sample_index++;
          end else begin
            stream_done = 1;
          end
        end
      end
    end
  end

  // Write one band register
  task automatic write_register(logic [7:0] address, logic [15:0] value);
    @(negedge clk);
    cfg_we = 1'b1;
    cfg_addr = address;
    cfg_wdata = value;
    @(negedge clk);
    cfg_we = 1'b0;
  endtask

  // Status register read through st_addr
  task automatic read_status(logic [3:0] address, output logic [15:0] value);
    @(negedge clk);
    st_addr = address;
    @(negedge clk);
    @(negedge clk);
    value = st_data;
  endtask

  // Deskew reader as the top runs it, with its expected words
  localparam int READ_MARK = 1;
  localparam int READ_HEAD = 2;
  localparam int READ_RUN = 3;
  bit          reader_on = 0;
  bit          reader_paused = 0;
  int          reader_state = 0;
  logic [8:0]  read_address;
  longint      read_index;
  int          words_checked = 0;
  int          markers_checked = 0;
  int unsigned last_issue = 0;
  bit          pending = 0;
  int unsigned pending_edge;
  int          pending_kind;
  logic [31:0] pending_word;
  bit          pending_mark;
  bit          pending_data_known;
  bit          pending_mark_known;
  logic [31:0] held_data;
  bit          held_mark;
  logic [31:0] previous_data;
  logic [8:0]  last_read_address;

  // armed state of the FIFO, as the contract gives it
  bit          armed = 0;
  logic [8:0]  armed_address;
  int unsigned arm_edges [$];
  logic [8:0]  arm_addresses [$];
  int          overflows_expected = 0;
  int          overflows_seen = 0;
  int unsigned overflow_due = 0;
  bit          overflow_pending = 0;

  // clear events that the bench causes
  bit          clear_pending = 0;
  bit          inputs_blocked = 0;

  // marker words of the band, every mark_words words from the word with index mark_base
  bit          marks_known = 1;
  int          mark_words;
  longint      mark_base = 0;

  // Find the frame whose first payload word follows the marker
  function automatic longint find_frame(logic [31:0] word);
    longint found;
    int     frames;
    found = -1;
    frames = word_count / frame_words;
    for (int frame = 0; frame < frames; frame++) begin
      if (band[PARAM_COUNT + frame * frame_words + 1] == word) begin
        if (found >= 0) return -2;
        found = frame;
      end
    end
    return found;
  endfunction

  // Issue a read at the edge after this negedge
  task automatic issue_read(logic [8:0] address, int kind, bit data_known, logic [31:0] word, bit mark_known, bit mark);
    rd_en = 1'b1;
    rd_addr = address;
    last_issue = cycle + 1;
    if (!inputs_blocked) begin
      pending = 1;
      pending_edge = cycle + 1;
      pending_kind = kind;
      pending_word = word;
      pending_mark = mark;
      pending_data_known = data_known;
      pending_mark_known = mark_known;
      // the FIFO is armed at the edge after the one that samples the read
      arm_edges.push_back(cycle + 2);
      arm_addresses.push_back(next_address(address, 1));
      last_read_address = address;
    end
  endtask

  // Forget the arming, as a reset, restart or BIST start does
  task automatic disarm();
    armed = 0;
    arm_edges.delete();
    arm_addresses.delete();
  endtask

  function automatic bit expected_mark(longint index);
    return ((index - mark_base) % mark_words) == 0;
  endfunction

  // Check read data at edge n+3 and held data before it
  initial begin
    forever begin
      @(negedge clk);
      rd_en = 1'b0;
      if (!rst_n) begin
        held_data = rd_data;
        held_mark = rd_mark;
        pending = 0;
      end else if (pending && cycle == pending_edge + 3) begin
        pending = 0;
        previous_data = held_data;
        held_data = rd_data;
        held_mark = rd_mark;
        if ((pending_data_known && rd_data !== pending_word) || (pending_mark_known && rd_mark !== pending_mark)) begin
          fail($sformatf("read of address %0d at edge %0d: got %h mark %b, expected %h mark %b",
                         last_read_address, pending_edge, rd_data, rd_mark, pending_word, pending_mark));
        end else if (pending_data_known) begin
          words_checked++;
          if (pending_mark) markers_checked++;
        end
        if (pending_kind == READ_HEAD) begin
          longint frame;
          frame = find_frame(rd_data);
          if (frame < 0) begin
            fail($sformatf("word %h after the marker starts no frame of the band (%0d)", rd_data, frame));
            reader_state = 0;
          end else begin
            reader_state = READ_RUN;
            read_index = frame * frame_words + 2;
            mark_base = frame * frame_words;
            words_checked++;
            $display("cycle %0d: reader on frame %0d of the band", cycle, frame);
            // a case with a false marker before the first real one names the frame that frame sync locks on
            if (first_frame > 0 && !first_frame_checked) begin
              first_frame_checked = 1;
              if (frame != first_frame - 1) fail($sformatf("the first word written is the marker of frame %0d, the frame sync rules give frame %0d",
                                                           frame, first_frame - 1));
            end
          end
        end
      end else if (rd_data !== held_data || rd_mark !== held_mark) begin
        fail($sformatf("rd_data changed to %h mark %b from %h mark %b with no read due", rd_data, rd_mark, held_data, held_mark));
        held_data = rd_data;
        held_mark = rd_mark;
      end
    end
  end

  // Reader decisions at each negedge
  initial begin
    forever begin
      @(negedge clk);
      if (!reader_on || !rst_n) begin
        reader_state = 0;
      end else if (reader_state == 0) begin
        if (mark_seen && wr_addr == next_address(mark_addr, 1) && !pending) begin
          reader_state = READ_MARK;
          read_address = mark_addr;
          $display("cycle %0d: reader aligned on the marker word at address %0d", cycle, mark_addr);
        end
      end else if (!reader_paused && !pending && cycle + 1 >= last_issue + 4 && distance(wr_addr, read_address) >= 1) begin
        if (reader_state == READ_MARK) begin
          issue_read(read_address, READ_MARK, 1, MARKER, 1, 1);
          read_address = next_address(read_address, 1);
          reader_state = READ_HEAD;
        end else if (reader_state == READ_HEAD) begin
          issue_read(read_address, READ_HEAD, 0, 0, 1, 0);
          read_address = next_address(read_address, 1);
          reader_state = -1;
        end else if (reader_state == READ_RUN) begin
          issue_read(read_address, READ_RUN, 1, expected_word(read_index), marks_known, expected_mark(read_index));
          read_address = next_address(read_address, 1);
          read_index++;
        end
      end
    end
  end

  // Writer state rules and overflow arming
  logic [8:0] last_wr_addr;
  logic [8:0] last_mark_addr;
  logic       last_mark_seen;
  logic       last_frm_lock;
  bit         writer_checked = 0;
  int         marker_writes = 0;
  int         frm_lock_falls = 0;
  int         mark_expiries = 0;
  int         oldest_mark = 0;
  int         same_address_marks = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (!rst_n) begin
        writer_checked = 0;
      end else if (writer_checked) begin
        bit wrote;
        wrote = wr_addr != last_wr_addr;

        // apply the arming of reads taken before the edge that judged the write shown now
        while (arm_edges.size() > 0 && arm_edges[0] + 2 <= cycle) begin
          armed = 1;
          armed_address = arm_addresses.pop_front();
          void'(arm_edges.pop_front());
        end

        if (wrote && !(clear_pending && wr_addr == 0) && wr_addr != next_address(last_wr_addr, 1)) begin
          fail($sformatf("wr_addr stepped from %0d to %0d", last_wr_addr, wr_addr));
        end
        if (wrote && !clear_pending && !last_frm_lock && !frm_lock) begin
          fail($sformatf("wr_addr advanced to %0d while frm_lock was 0", wr_addr));
        end
        if (mark_addr != last_mark_addr && !clear_pending) begin
          if (!wrote || mark_addr != last_wr_addr || !mark_seen) begin
            fail($sformatf("mark_addr became %0d with wr_addr %0d -> %0d and mark_seen %b",
                           mark_addr, last_wr_addr, wr_addr, mark_seen));
          end
        end
        if (wrote && mark_seen && mark_addr == last_wr_addr && (mark_addr != last_mark_addr || !last_mark_seen)) begin
          marker_writes++;
          if (mark_addr == last_mark_addr) same_address_marks++;
        end
        if (mark_seen && !last_mark_seen && !clear_pending && !(wrote && mark_addr == last_wr_addr)) begin
          fail("mark_seen rose with no marker word written");
        end
        if (!mark_seen && last_mark_seen && !clear_pending) begin
          mark_expiries++;
          if (distance(wr_addr, mark_addr) != 0) fail($sformatf("mark_seen fell with wr_addr %0d and mark_addr %0d", wr_addr, mark_addr));
        end
        if (mark_seen && wr_addr == mark_addr) begin
          fail($sformatf("mark_seen still 1 with wr_addr and mark_addr both %0d", wr_addr));
        end
        if (mark_seen && distance(wr_addr, mark_addr) > oldest_mark) oldest_mark = distance(wr_addr, mark_addr);
        if (last_frm_lock && !frm_lock) frm_lock_falls++;
        if (wrote && armed && distance(last_wr_addr, armed_address) == 511) begin
          armed = 0;
          overflows_expected++;
          overflow_pending = 1;
          overflow_due = cycle;
          $display("cycle %0d: write at %0d is 511 words past the armed address %0d, overflow expected",
                   cycle, last_wr_addr, armed_address);
        end
      end
      if (fifo_ovf) begin
        overflows_seen++;
        if (!overflow_pending || cycle > overflow_due + 2) begin
          fail($sformatf("fifo_ovf with no overflow due (wr_addr %0d, armed %b at %0d)", wr_addr, armed, armed_address));
        end
        overflow_pending = 0;
      end
      if (overflow_pending && cycle > overflow_due + 2) begin
        fail("fifo_ovf missing after the overflowing write");
        overflow_pending = 0;
      end
      writer_checked = rst_n;
      last_wr_addr = wr_addr;
      last_mark_addr = mark_addr;
      last_mark_seen = mark_seen;
      last_frm_lock = frm_lock;
    end
  end

  // Load a case
  task automatic load_case(string name);
    string path;
    path = {case_dir, "/", name, ".sb.hex"};
    $readmemh(path, samples);
    path = {case_dir, "/", name, ".band.hex"};
    $readmemh(path, band);
    if (band[0] !== 32'hCD3A0001) begin
      $display("BENCH FAIL: %s is missing or not a band file", path);
      $finish;
    end
    word_count = band[1];
    frame_words = band[2];
    mark_words = frame_words;
    periodic = band[3][0];
    sample_count = band[4];
    first_frame = int'(band[15]);
    $display("case %s: %0d samples, %0d words, frames of %0d words%s", name, sample_count, word_count,
             frame_words, periodic ? ", looped" : "");
  endtask

  // Reset, asserted at once and released after a rising edge
  task automatic apply_reset(int length);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    clear_pending = 1;
    disarm();
    repeat (length) @(negedge clk);
    check_reset_outputs();
    rst_n = 1'b1;
  endtask

  // Every output is 0 during reset
  task automatic check_reset_outputs();
    if (rd_data !== 0 || rd_mark !== 0 || wr_addr !== 0 || mark_addr !== 0 || mark_seen !== 0 ||
        tim_lock !== 0 || car_lock !== 0 || frm_lock !== 0 || fifo_ovf !== 0 || st_data !== 0 ||
        scan_out !== 0 || bist_done !== 0 || bist_fail !== 0) begin
      fail($sformatf("outputs during reset: rd_data %h rd_mark %b wr_addr %0d mark_addr %0d mark_seen %b locks %b%b%b ovf %b st_data %h scan_out %h bist %b %b",
                     rd_data, rd_mark, wr_addr, mark_addr, mark_seen, tim_lock, car_lock, frm_lock, fifo_ovf,
                     st_data, scan_out, bist_done, bist_fail));
    end
    held_data = rd_data;
    held_mark = rd_mark;
  endtask

  // Wait for the reader to check a number of words
  task automatic wait_words(int count, int unsigned limit, string what);
    int target;
    target = words_checked + count;
    while (words_checked < target) begin
      @(negedge clk);
      if (cycle > limit) begin
        fail($sformatf("%s: %0d of %0d words checked by cycle %0d", what, words_checked - target + count, count, limit));
        return;
      end
    end
    $display("cycle %0d: %s, %0d words checked so far", cycle, what, words_checked);
  endtask

  // Run BIST and check its result
  task automatic run_bist(logic [1:0] expect_fail, output int cycles);
    int unsigned start;
    int unsigned first_fail;
    int          fail_due;
    logic [15:0] status;
    @(negedge clk);
    bist_start = 1'b1;
    start = cycle + 1;
    @(negedge clk);
    bist_start = 1'b0;
    clear_pending = 1;
    disarm();
    @(negedge clk);
    if (bist_done !== 1'b0 || bist_fail !== 2'b00) fail("bist_done or bist_fail not 0 at the edge after bist_start is sampled");
    first_fail = 0;
    while (bist_done !== 1'b1) begin
      if (first_fail == 0 && bist_fail !== 2'b00) first_fail = cycle;
      if (cycle > start + 4000) begin
        fail("BIST not done within 4,000 cycles");
        cycles = -1;
        return;
      end
      if (cycle > start + 4 && (wr_addr !== 0 || mark_seen !== 0)) fail($sformatf("writer not cleared during BIST (wr_addr %0d mark_seen %b)", wr_addr, mark_seen));
      @(negedge clk);
    end
    cycles = cycle - start;
    if (first_fail == 0 && bist_fail !== 2'b00) first_fail = cycle;
    $display("cycle %0d: BIST done %0d edges after the edge that sampled bist_start, bist_fail %b", cycle, cycles, bist_fail);

    // A lone stuck cell is first seen by the read of its address in the first element that expects the other value.
    fail_due = stuck_fail_edge();
    if (fail_due > 0) begin
      $display("cycle %0d: bist_fail rose %0d edges after the edge that sampled bist_start, the stuck cell is read for edge %0d",
               cycle, first_fail - start, fail_due);
      if (first_fail - start != fail_due) fail($sformatf("bist_fail rose %0d edges after the start, the March C- schedule gives %0d",
                                                          first_fail - start, fail_due));
    end
    // The contract's "2,575 edges after that edge" can count from the sampling edge or the one after it.
    if (cycles != 2575 && cycles != 2576) fail($sformatf("bist_done rose %0d edges after the edge that sampled bist_start, not 2,575 or 2,576", cycles));
    if (bist_fail !== expect_fail) fail($sformatf("bist_fail %b, expected %b", bist_fail, expect_fail));
    read_status(4'd7, status);
    if (status !== {1'b1, 13'b0, expect_fail}) fail($sformatf("status register 7 reads %h after BIST", status));
    clear_pending = 0;
  endtask

  // Edge at which bist_fail shows a lone stuck cell, counted from the edge that samples bist_start, or 0
  // A 1 stuck in a cell is read first by port B in the up element r0,w1 (engine edge 262 + 2i), a 0 by port A in
  // the up element r1,w0 (engine edge 775 + 2i). The engine starts one edge after the start is sampled, compares
  // two edges after the read, and the port register shows the result one edge later.
  function automatic int stuck_fail_edge();
    string text;
    int    fields [$];
    int    value;
    if (!$value$plusargs("sram_stuck=%s", text)) return 0;
    if ($test$plusargs("sram_couple") || $test$plusargs("sram_decoder")) return 0;
    value = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        fields.push_back(value);
        value = 0;
      end else if (text[i] >= "0" && text[i] <= "9") begin
        value = value * 10 + (text[i] - "0");
      end
    end
    if (fields.size() != 4) return 0;
    return 1 + (fields[3] != 0 ? 262 : 775) + 2 * fields[1] + 3;
  endfunction

  // Start traffic and the reader, then wait for the first checked words
  task automatic start_traffic();
    write_register(8'h1C, 16'd256);
    playing = 1;
    reader_on = 1;
    clear_pending = 0;
  endtask

  // Status port: latency and fixed contents
  task automatic check_status_port();
    logic [15:0] value;
    logic [15:0] taps;
    @(negedge clk);
    st_addr = 4'd8;
    @(negedge clk);
    st_addr = 4'd9;
    @(negedge clk);
    st_addr = 4'd12;
    if (st_data !== 16'd256) fail($sformatf("st_data %h two negedges after selecting FRAME_BYTES", st_data));
    @(negedge clk);
    st_addr = 4'd0;
    taps = st_data;
    if (taps < 13 || taps > 21 || taps[0] !== 1'b1) fail($sformatf("MF_TAPS reads %0d", taps));
    @(negedge clk);
    st_addr = 4'd5;
    if (st_data !== 16'd0) fail($sformatf("status register 12 reads %h", st_data));
    @(negedge clk);
    if (st_data !== {13'b0, frm_lock, car_lock, tim_lock}) fail($sformatf("status register 0 reads %h", st_data));
    @(negedge clk);
    if (st_data !== {7'b0, wr_addr} && st_data !== {7'b0, last_wr_addr}) begin
      fail($sformatf("status register 5 reads %h, wr_addr %0d", st_data, wr_addr));
    end
    for (int address = 10; address < 16; address++) begin
      read_status(4'(address), value);
      if (value !== 0) fail($sformatf("status register %0d reads %h", address, value));
    end
    read_status(4'd7, value);
    if (value !== 16'd0) fail($sformatf("status register 7 reads %h before any BIST", value));
    $display("cycle %0d: status port checked, MF_TAPS %0d", cycle, taps);
  endtask

  // Marker count in status register 4 follows the marker writes
  task automatic check_marker_count(int base_writes, logic [15:0] base_count);
    logic [15:0] value;
    read_status(4'd4, value);
    if (value !== 16'(base_count + (marker_writes - base_writes))) begin
      fail($sformatf("status register 4 reads %0d, expected %0d", value, base_count + (marker_writes - base_writes)));
    end
  endtask

  // Reset pulse between two rising edges, with the outputs checked at once
  task automatic short_reset();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    clear_pending = 1;
    disarm();
    playing = 0;
    #(period_ns / 8.0);
    check_reset_outputs();
    @(negedge clk);
    #(period_ns / 8.0);
    rst_n = 1'b1;
  endtask

  // Model entry of the trace section for observation i at a clock offset
  function automatic logic [51:0] trace_entry(int section, int length, int i, int offset);
    int index;
    index = i - offset;
    if (index < 0 || index >= length) return 52'hx;
    return trace[trace_header + section + index];
  endfunction

  // Model value of a status register, lock bits only for register 0
  function automatic logic [15:0] status_model(logic [51:0] entry, int register);
    case (register)
      0: return {14'd0, entry[49:48]};
      1: return entry[47:32];
      2: return entry[31:16];
      3: return entry[15:0];
      default: return 16'hxxxx;
    endcase
  endfunction

  // Play the case from its first sample and compare registers 0 to 3 of the status port with the model
  task automatic compare_telemetry(int section, int length, string what);
    logic [15:0] observed [$];
    int          selected [$];
    int          best_offset;
    int          best_errors;
    int          mismatches;
    sample_index = 0;
    first_sample_edge = 0;
    playing = 1;
    while (first_sample_edge == 0) @(negedge clk);
    while (cycle < first_sample_edge + length - 40) begin
      @(negedge clk);
      selected.push_back(int'(st_addr));
      observed.push_back(st_data);
      st_addr = 4'(cycle % 4);
    end
    playing = 0;

    // find the model's clock offset on the loop registers, then check every cycle
    best_offset = 0;
    best_errors = 1 << 30;
    for (int offset = -8; offset <= 24; offset++) begin
      int count;
      count = 0;
      for (int i = 100; i < 4100; i++) begin
        if (selected[i - 1] != 0) count += observed[i] !== status_model(trace_entry(section, length, i, offset), selected[i - 1]);
      end
      if (count < best_errors) begin
        best_errors = count;
        best_offset = offset;
      end
    end
    mismatches = 0;
    for (int i = 100; i < observed.size(); i++) begin
      bit ok;
      if (selected[i - 1] == 0) begin
        // lock bits may pass one more register than the loop values
        ok = 0;
        for (int slack = -2; slack <= 2; slack++) begin
          if (observed[i][1:0] === status_model(trace_entry(section, length, i, best_offset + slack), 0)) ok = 1;
        end
      end else begin
        ok = observed[i] === status_model(trace_entry(section, length, i, best_offset), selected[i - 1]);
      end
      if (!ok) begin
        mismatches++;
        if (mismatches <= 5) begin
          fail($sformatf("%s: status register %0d at %0d cycles after the first sample reads %h, the model gives %h", what,
                         selected[i - 1], i, observed[i], status_model(trace_entry(section, length, i, best_offset), selected[i - 1])));
        end
      end
    end
    $display("cycle %0d: loop telemetry %s: %0d cycles compared at model offset %0d, %0d differ", cycle, what,
             observed.size() - 100, best_offset, mismatches);
  endtask

  // Wait until no read is in flight and the next may be issued
  task automatic wait_read_slot();
    while (pending || cycle + 1 < last_issue + 4) @(negedge clk);
  endtask

  // Pause the reader at its place, once its last read has returned
  task automatic pause_reader();
    reader_paused = 1;
    @(negedge clk);
    wait_read_slot();
  endtask

  // Change the frame length in traffic, with the marker flags unchecked until the new spacing starts
  // Frame sync compares its count with the new length at once, so a longer frame ends at the first
  // marker word after the write, one new frame after the marker before it.
  task automatic set_frame_length(int bytes, int unsigned limit);
    int writes;
    int ahead;
    marks_known = 0;
    write_register(8'h1C, 16'(bytes));
    writes = marker_writes;
    while (marker_writes == writes && cycle < limit) @(negedge clk);
    if (marker_writes == writes) begin
      fail($sformatf("no marker word in frames of %0d bytes by cycle %0d", bytes, limit));
      return;
    end
    ahead = distance(mark_addr, read_address);
    mark_base = ahead < 256 ? read_index + ahead : read_index - (512 - ahead);
    mark_words = bytes / 4;
    marks_known = 1;
    $display("cycle %0d: frames of %0d bytes from the marker word at address %0d", cycle, bytes, mark_addr);
  endtask

  // Age a marker word past 511 words, then let the next marker return to the same address
  task automatic mark_expiry_case(int unsigned limit);
    int expiries;
    int returns;

    // a frame of 576 words leaves 64 words between the expiry and the next marker
    expiries = mark_expiries;
    oldest_mark = 0;
    set_frame_length(2304, limit);
    if (mark_expiries != expiries + 1) fail($sformatf("mark_seen fell %0d times in a frame of 576 words", mark_expiries - expiries));
    if (oldest_mark != 511) fail($sformatf("mark_seen was last 1 at %0d words past its marker, not 511", oldest_mark));

    // a frame of exactly the FIFO's length writes the next marker over the one before
    returns = same_address_marks;
    set_frame_length(2048, limit);
    if (same_address_marks != returns + 1) fail("the marker word after a frame of 512 words was not written at the address of the one before");
    if (mark_expiries != expiries + 2) fail($sformatf("mark_seen fell %0d times in frames of 576 and 512 words", mark_expiries - expiries));
    wait_words(40, limit, "words in frames of 512 words");
  endtask

  // Hold the reader back until the writer reaches the FIFO's limit, with a read at the overflowing edge
  task automatic overflow_limit_case(int unsigned limit);
    logic [8:0]  last;
    logic [15:0] count;
    logic [15:0] count_before;
    int unsigned shown;
    int          overflows;

    read_status(4'd6, count_before);
    pause_reader();
    last = last_read_address;
    overflows = overflows_seen;
    $display("cycle %0d: reader paused after address %0d", cycle, last);

    // the write at the address before the last one read is 510 words past the armed address
    while (wr_addr != last && cycle < limit) @(negedge clk);
    shown = cycle;
    wait_cycles(3);
    if (overflows_seen != overflows) fail($sformatf("fifo_ovf for the write at %0d, 510 words past the armed address", next_address(last, -1)));

    // read the oldest word at the edge that accepts the write at the last read address
    // Words are written 128 cycles apart in this case, and a read sampled at edge n is accepted at n+1.
    while (cycle + 3 < shown + 128) @(negedge clk);
    issue_read(read_address, READ_RUN, 1, expected_word(read_index), marks_known, expected_mark(read_index));
    read_address = next_address(read_address, 1);
    read_index++;
    while (wr_addr != next_address(last, 1) && cycle < limit) @(negedge clk);
    if (cycle != shown + 128) fail($sformatf("the write at %0d was shown at edge %0d, not at edge %0d beside the read", last, cycle, shown + 128));
    wait_cycles(3);
    if (overflows_seen != overflows + 1) fail($sformatf("no fifo_ovf for the write at %0d, 511 words past the armed address", last));

    // that read leaves the FIFO armed, so the next write is 511 words past it
    while (wr_addr != next_address(last, 2) && cycle < limit) @(negedge clk);
    wait_cycles(3);
    if (overflows_seen != overflows + 2) fail("no fifo_ovf for the write after the read at the overflowing edge");

    // The FIFO now holds 511 unread words but wr_addr equals the read address, so the next one is read by hand.
    wait_read_slot();
    issue_read(read_address, READ_RUN, 1, expected_word(read_index), marks_known, expected_mark(read_index));
    read_address = next_address(read_address, 1);
    read_index++;
    reader_paused = 0;
    wait_words(520, limit, "the 511 words left at the limit");
    if (overflows_seen != overflows + 2) fail($sformatf("%0d fifo_ovf pulses at the limit, 2 expected", overflows_seen - overflows));
    read_status(4'd6, count);
    if (count !== count_before + 2) fail($sformatf("overflow count %0d after two more overflows, %0d before", count, count_before));
  endtask

  // Runs
  initial begin
    int          bist_cycles;
    logic [15:0] value;
    int unsigned restart_edge;
    logic [31:0] held_before;
    logic [31:0] earlier;
    logic [8:0]  probe;
    int          expect_mask;

    void'($value$plusargs("test=%s", test));
    case_dir = tree_cases();
    void'($value$plusargs("case_dir=%s", case_dir));
    if (test == "ppm_fast") case_name = "demod_ppm_fast";
    if (test == "ppm_slow") case_name = "demod_ppm_slow";
    if (test == "overflow" || test == "overflow_limit") case_name = "demod_wrap";
    load_case(case_name);
    expect_mask = 0;
    void'($value$plusargs("expect_fail=%d", expect_mask));
    $display("run %s", test);

    apply_reset(4);
    clear_pending = 0;

    case (test)
      "fifo": begin
        cycle_limit = 310000;
        start_traffic();
        wait_words(40, 70000, "first words after lock");
        check_status_port();
        read_status(4'd4, value);
        begin
          int base_writes;
          base_writes = marker_writes;
          wait_words(200, 110000, "steady reading");
          check_marker_count(base_writes, value);
        end
        mark_expiry_case(300000);
        if (frm_lock_falls != 0) fail("frm_lock fell during steady traffic");
        if (overflows_seen != 0) fail("fifo_ovf during steady traffic");
      end

      "mark_expiry": begin
        cycle_limit = 240000;
        start_traffic();
        wait_words(20, 70000, "first words after lock");
        mark_expiry_case(230000);
        if (overflows_seen != 0) fail("fifo_ovf during steady traffic");
      end

      "overflow": begin
        cycle_limit = 300000;
        start_traffic();
        wait_words(20, 70000, "first words after lock");
        read_status(4'd6, value);
        if (value !== 0) fail($sformatf("overflow count %0d before any overflow", value));
        wait_read_slot();
        reader_on = 0;
        $display("cycle %0d: reader stopped after address %0d", cycle, last_read_address);
        while (overflows_expected == 0 && cycle < 170000) @(negedge clk);
        wait_cycles(2000);
        if (overflows_seen != 1) fail($sformatf("%0d fifo_ovf pulses after one overflow", overflows_seen));
        read_status(4'd6, value);
        if (value !== 1) fail($sformatf("overflow count %0d after one overflow", value));
        reader_on = 1;
        wait_words(60, 195000, "reading again after the overflow");
        overflow_limit_case(290000);
      end

      "overflow_limit": begin
        cycle_limit = 160000;
        start_traffic();
        wait_words(20, 70000, "first words after lock");
        overflow_limit_case(150000);
      end

      "restart": begin
        cycle_limit = 200000;
        wait_cycles(10);
        run_bist(2'b00, bist_cycles);
        start_traffic();
        wait_words(30, 70000, "first words after lock");
        wait_read_slot();
        reader_on = 0;
        held_before = held_data;
        earlier = previous_data;
        probe = next_address(last_read_address, -1);

        // restart at edge n, then a register write at n+1
        @(negedge clk);
        cfg_we = 1'b1;
        cfg_addr = 8'h1F;
        cfg_wdata = 16'h0001;
        restart_edge = cycle + 1;
        clear_pending = 1;
        disarm();
        @(negedge clk);
        cfg_addr = 8'h1C;
        cfg_wdata = 16'd512;
        @(negedge clk);
        cfg_we = 1'b0;
        st_addr = 4'd8;
        inputs_blocked = 1;

        // write and BIST start at n+10
        while (cycle + 1 < restart_edge + 10) @(negedge clk);
        if (st_data !== 16'd512) fail($sformatf("FRAME_BYTES reads %0d after a write at edge n+1 of a restart", st_data));
        cfg_we = 1'b1;
        cfg_wdata = 16'd256;
        bist_start = 1'b1;
        @(negedge clk);
        cfg_we = 1'b0;
        bist_start = 1'b0;

        // reads at n+17 (ignored) and n+18 (taken)
        while (cycle + 1 < restart_edge + 17) @(negedge clk);
        issue_read(probe, 0, 0, 0, 0, 0);
        @(negedge clk);
        inputs_blocked = 0;
        issue_read(probe, 0, 1, earlier, 0, 0);
        if (wr_addr !== 0 || mark_seen !== 0 || frm_lock !== 0 || tim_lock !== 0 || car_lock !== 0) begin
          fail($sformatf("after restart: wr_addr %0d mark_seen %b locks %b%b%b", wr_addr, mark_seen, tim_lock, car_lock, frm_lock));
        end
        if (st_data !== 16'd256) fail($sformatf("FRAME_BYTES reads %0d after a write at edge n+10 of a restart", st_data));
        if (bist_done !== 1'b1) fail("bist_start at edge n+10 of a restart was taken");
        wait_cycles(5);
        if (earlier === held_before) fail("restart probe words are equal, the check proves nothing");
        $display("cycle %0d: restart edges checked, word at %0d reads %h", cycle, probe, rd_data);
        clear_pending = 0;
        reader_on = 1;
        wait_words(60, 190000, "words after the restart");
      end

      "reset": begin
        cycle_limit = 200000;
        start_traffic();
        wait_words(30, 70000, "first words after lock");
        wait_read_slot();
        reader_on = 0;
        playing = 0;
        earlier = previous_data;
        probe = next_address(last_read_address, -1);
        @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b0;
        clear_pending = 1;
        disarm();
        if (wr_addr === 0) fail("wr_addr is 0 before the reset, the reset check proves nothing");
        #(period_ns / 8.0);
        check_reset_outputs();
        wait_cycles(3);
        check_reset_outputs();
        playing = 1;
        rd_en = 1'b1;
        cfg_we = 1'b1;
        cfg_addr = 8'h1C;
        cfg_wdata = 16'd1024;
        wait_cycles(2);
        check_reset_outputs();

        // release, with a register write and a read at the first edge
        rd_en = 1'b0;
        rst_n = 1'b1;
        cfg_addr = 8'h1C;
        cfg_wdata = 16'd256;
        issue_read(probe, 0, 1, earlier, 0, 0);
        @(negedge clk);
        cfg_we = 1'b0;
        st_addr = 4'd8;
        wait_cycles(2);
        if (st_data !== 16'd256) fail($sformatf("FRAME_BYTES reads %0d after a write at the first edge out of reset", st_data));
        wait_cycles(2);
        if (rd_data !== earlier) fail($sformatf("read at the first edge out of reset gave %h, expected %h", rd_data, earlier));
        clear_pending = 0;
        reader_on = 1;
        wait_words(60, 190000, "words after the reset");
      end

      "ppm_fast", "ppm_slow": begin
        cycle_limit = 140000;
        start_traffic();
        wait_words(20, 70000, "first words after lock");
        begin
          int falls;
          falls = frm_lock_falls;
          while (!stream_done && cycle < 135000) @(negedge clk);
          if (frm_lock_falls != falls) fail("frm_lock fell during the ppm run");
        end
        if (words_checked < 500) fail($sformatf("only %0d words checked over the ppm run", words_checked));
      end

      "bist": begin
        cycle_limit = 160000;
        restart_edge = 0;
        start_traffic();
        wait_words(30, 70000, "first words after lock");
        wait_read_slot();
        reader_on = 0;
        held_before = held_data;
        fork
          run_bist(2'b00, bist_cycles);
          begin
            wait_cycles(40);
            inputs_blocked = 1;
            repeat (20) begin
              @(negedge clk);
              issue_read(9'd100, 0, 0, 0, 0, 0);
              wait_cycles(60);
            end
            inputs_blocked = 0;
          end
        join
        $display("FIGURE bist_cycles %0d", bist_cycles);
        if (bist_cycles >= 4000) fail("BIST took 4,000 cycles or more");
        @(negedge clk);
        issue_read(9'd300, 0, 0, 0, 1, 0);
        wait_cycles(5);
        reader_on = 1;
        wait_words(60, 150000, "words after BIST");
        if (bist_done !== 1'b1 || bist_fail !== 2'b00) fail("BIST result did not hold");

        // bist_start held from edge n+2 of a restart is taken at edge n+18 only
        wait_read_slot();
        reader_on = 0;
        @(negedge clk);
        cfg_we = 1'b1;
        cfg_addr = 8'h1F;
        cfg_wdata = 16'h0001;
        restart_edge = cycle + 1;
        clear_pending = 1;
        disarm();
        @(negedge clk);
        cfg_we = 1'b0;
        @(negedge clk);
        bist_start = 1'b1;
        while (cycle + 1 < restart_edge + 18) @(negedge clk);
        @(negedge clk);
        bist_start = 1'b0;
        if (bist_done !== 1'b1) fail("bist_done fell before the edge after the one that took bist_start");
        @(negedge clk);
        if (bist_done !== 1'b0) fail("bist_done still 1 at the edge after the one that took bist_start");
        while (bist_done !== 1'b0 && cycle < restart_edge + 30) @(negedge clk);
        while (bist_done !== 1'b1 && cycle < restart_edge + 4100) @(negedge clk);
        $display("cycle %0d: BIST held through a restart done %0d cycles after edge n+18", cycle, cycle - (restart_edge + 18));
        if (cycle - (restart_edge + 18) != bist_cycles) begin
          fail($sformatf("BIST started from edge n+18 of a restart took %0d cycles, a BIST takes %0d", cycle - (restart_edge + 18), bist_cycles));
        end
        clear_pending = 0;
        reader_on = 1;
        wait_words(60, 150000, "words after the restart and BIST");
      end

      "numerics": begin
        int          taps;
        int          length;
        int          sections;
        int          loaded;
        cycle_limit = 150000;
        $readmemh({case_dir, "/demod_nominal.tel.hex"}, trace);
        if (trace[0] !== 52'hCD3A0001) fail({case_dir, "/demod_nominal.tel.hex is missing or not a trace"});
        taps = int'(trace[1]);
        length = int'(trace[2]);
        sections = int'(trace[3]);
        trace_header = PARAM_COUNT + 16 * sections;
        read_status(4'd9, value);
        if (value != taps) fail($sformatf("trace made for %0d taps, the design has %0d: rebuild the cases with --taps %0d", taps, value, value));
        loaded = 0;

        for (int section = 0; section < sections; section++) begin
          int    block;
          int    kind;
          int    writes;
          string what;
          block = PARAM_COUNT + 16 * section;
          kind = int'(trace[block + 1]);
          writes = int'(trace[block + 2]);
          if (int'(trace[block]) != loaded) begin
            loaded = int'(trace[block]);
            load_case(loaded == 0 ? "demod_nominal" : "demod_sweep");
          end
          $display("cycle %0d: numerics section %0d, %s with %0d register writes", cycle, section,
                   kind == 0 ? "restart" : "reset", writes);

          if (kind == 0) begin
            // register writes, then a restart that loads CAR_FREQ
            for (int w = 0; w < writes; w++) write_register(8'(trace[block + 3 + w] >> 16), 16'(trace[block + 3 + w]));
            write_register(8'h1F, 16'h0001);
            wait_cycles(60);
            what = $sformatf("section %0d after a restart", section);
            compare_telemetry(section * length, length, what);
          end else begin
            // a reset between two edges with samples in flight, at four phases of the sample slot
            for (int phase = 0; phase < 4; phase++) begin
              playing = 1;
              wait_cycles(200 + phase);
              short_reset();
              clear_pending = 0;
              for (int w = 0; w < writes; w++) write_register(8'(trace[block + 3 + w] >> 16), 16'(trace[block + 3 + w]));
              what = $sformatf("section %0d after a reset at phase %0d", section, phase);
              compare_telemetry(section * length, length, what);
            end
          end
        end
      end

      "bist_fault": begin
        cycle_limit = 20000;
        wait_cycles(10);
        run_bist(2'(expect_mask), bist_cycles);
        $display("FIGURE bist_cycles %0d", bist_cycles);
        wait_cycles(100);
        if (bist_done !== 1'b1 || bist_fail !== 2'(expect_mask)) fail("BIST result did not hold");
      end

      default: fail({"unknown test ", test});
    endcase

    wait_cycles(10);
    $display("words checked %0d, markers %0d, overflows %0d, cycles %0d", words_checked, markers_checked,
             overflows_seen, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
