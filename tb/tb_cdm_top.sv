// Top-level testbench
`timescale 1ns / 1ps

module tb_cdm_top;

  localparam int PARAM_COUNT = 16;
  localparam int MAX_ENTRIES = 1 << 21;
  localparam int MAX_WORDS = 1 << 16;
  localparam int KIND_SAMPLE = 0;
  localparam int KIND_CONFIG = 1;
  localparam int KIND_IDLE = 2;

  localparam logic [7:0] CAUSE_RESTART = 8'h01;
  localparam logic [7:0] CAUSE_LOST = 8'h02;
  localparam logic [7:0] CAUSE_OVERFLOW = 8'h04;
  localparam logic [7:0] CAUSE_UNEQUAL = 8'h08;
  localparam logic [7:0] CAUSE_ALIGNED = 8'h10;
  localparam logic [7:0] CAUSE_REQUESTED = 8'h20;
  localparam logic [7:0] CAUSE_EVENTS = 8'h0F;

  // Clock and run control
  real         period_ns = 7.30;
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  int unsigned cycle = 0;
  int unsigned cycle_limit = 200000;
  int          errors = 0;
  string       test = "workload";
  string       case_name = "top_nominal";
  string       case_dir;
  int          seed = 1;

  // Ports
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic        smp_valid = 1'b0;
  logic        smp_cfg = 1'b0;
  logic [7:0]  m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b0;
  logic        bist_start = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic        bist_done;
  logic        bist_fail;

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
    .bist_start    (bist_start),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // Stimulus and expected band words
  logic [27:0] entries [0:MAX_ENTRIES-1];
  logic [31:0] band [0:MAX_WORDS-1];
  int          entry_count;
  int          word_count;
  int          frame_words;
  bit          periodic;
  int          slip_band;
  int          bad_config_expected;
  int          stop_entry;
  logic [3:0]  late_bands;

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

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Load a case
  task automatic load_case(string name);
    string path;
    path = {case_dir, "/", name, ".smp.hex"};
    $readmemh(path, entries);
    path = {case_dir, "/", name, ".band.hex"};
    $readmemh(path, band);
    if (band[0] !== 32'hCD3A0001) begin
      $display("BENCH FAIL: %s is missing or not a band file", path);
      $finish;
    end
    word_count = band[1];
    frame_words = band[2];
    periodic = band[3][0];
    entry_count = band[4];
    slip_band = band[5] == 32'hFFFFFFFF ? -1 : int'(band[5]);
    bad_config_expected = band[7];
    stop_entry = band[8];
    late_bands = band[14][3:0];
    $display("case %s: %0d entries, %0d words per band, frames of %0d words%s", name, entry_count, word_count,
             frame_words, periodic ? ", looped" : "");
  endtask

  // Stream player with configuration packets inserted as frame gaps
  bit          playing = 0;
  int          entry_index = 0;
  int          idle_left = 0;
  bit          stream_done = 0;
  int          stream_limit = 0;
  logic [23:0] inject [$];
  int unsigned last_inject_edge = 0;
  int          bad_config_sent = 0;
  bit          manual = 0;
  int unsigned first_entry_cycle = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (manual) continue;
      smp_valid = 1'b0;
      smp_cfg = 1'b0;
      if (inject.size() > 0) begin
        {smp_i, smp_q} = inject.pop_front();
        smp_cfg = 1'b1;
        last_inject_edge = cycle + 1;
      end else if (playing && idle_left > 0) begin
        idle_left--;
      end else if (playing) begin
        if (entry_index >= stream_limit && periodic) entry_index = 0;
        if (entry_index < stream_limit) begin
          logic [27:0] entry;
          if (entry_index == 0 && first_entry_cycle == 0) first_entry_cycle = cycle;
          entry = entries[entry_index];
          entry_index++;
          case (int'(entry[27:24]))
            KIND_SAMPLE: begin
              {smp_i, smp_q} = entry[23:0];
              smp_valid = 1'b1;
            end
            KIND_CONFIG: begin
              {smp_i, smp_q} = entry[23:0];
              smp_cfg = 1'b1;
            end
            KIND_IDLE: idle_left = int'(entry[23:0]) - 1;
            default: fail($sformatf("entry %0d of kind %0d", entry_index - 1, entry[27:24]));
          endcase
        end else begin
          stream_done = 1;
        end
      end
    end
  end

  // Build one configuration packet with its check word
  function automatic void build_packet(int target, int first, int values[$], ref logic [23:0] words [$]);
    logic [23:0] sum;
    words.push_back({4'hC, 4'(target), 8'(first), 8'(values.size())});
    foreach (values[i]) words.push_back({8'h00, 16'(values[i])});
    sum = 0;
    foreach (words[i]) sum += words[i];
    words.push_back(sum);
  endfunction

  // Queue one configuration packet
  task automatic send_packet(int target, int first, int values[$]);
    logic [23:0] words [$];
    build_packet(target, first, values, words);
    foreach (words[i]) inject.push_back(words[i]);
  endtask

  // Wait until every queued word has been sampled
  task automatic wait_sent();
    while (inject.size() > 0) @(negedge clk);
    @(negedge clk);
  endtask

  // Output side: decoder ready
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  int          ready_mode = READY_HIGH;

  // Output stream state
  int          data_words = 16;
  byte         packet [$];
  int unsigned packet_start_edge;
  bit          in_packet = 0;
  bit          held_valid = 0;
  logic [7:0]  held_data;
  logic        held_last;
  int          packets_data = 0;
  int          packets_incomplete = 0;
  int          packets_lock = 0;
  int          packets_bist = 0;
  int          packets_telemetry = 0;
  int          last_data_trailer = -1;
  int          trailer_before_event = -1;

  // alignment epochs of the merged stream
  int          epoch = 0;
  bit          aligned_seen = 0;
  bit          data_allowed = 0;
  bit          identified = 0;
  longint      stream_position = 0;
  longint      start_index [4];
  byte         first_bytes [$];
  longint      payload_checked = 0;
  int          alignments = 0;
  int          events_seen = 0;
  int          short_epochs [$];
  logic [7:0]  causes_seen = 0;
  logic [7:0]  causes_allowed = CAUSE_ALIGNED | CAUSE_REQUESTED;
  logic [3:0]  event_bands = 0;
  logic [7:0]  last_dropped = 0;
  int          requested_seen = 0;
  logic [7:0]  last_lock [0:5];
  logic [47:0] requested_lock = '0;
  int          telemetry_address = -1;
  logic [15:0] telemetry_value [4];
  int unsigned telemetry_edges [$];
  logic [67:0] telemetry_seen [$];

  // requests that the bench made, for the packet order at a boundary
  localparam int ORDER_MARGIN = 16;
  localparam int LOCK_NONE = 0;
  localparam int LOCK_REQUESTED = 1;
  localparam int LOCK_EVENT = 2;
  int          lock_pending = LOCK_NONE;
  int unsigned lock_pending_edge;
  bit          telemetry_pending = 0;
  int unsigned telemetry_pending_edge;
  bit          bist_result_pending = 0;
  int unsigned bist_result_edge;
  int unsigned bist_start_edge = 0;

  // BIST expectations
  bit          bist_expected = 0;
  bit          bist_result_seen = 0;
  logic [9:0]  bist_fail_expected = 0;

  // workload throughput window
  int unsigned first_payload_edges [$];

  function automatic logic [31:0] band_word(int k, longint index);
    bit alternate;
    alternate = slip_band == k && epoch == 1;
    if (periodic) index = index % word_count;
    if (index < 0 || index >= word_count) return 32'hxxxxxxxx;
    if (alternate) return band[PARAM_COUNT + 4 * word_count + int'(index)];
    return band[PARAM_COUNT + k * word_count + int'(index)];
  endfunction

  function automatic logic [7:0] expected_byte(longint position);
    longint      read;
    int          lane;
    logic [31:0] word;
    read = position / 16;
    lane = int'(position % 16);
    word = band_word(lane % 4, start_index[lane % 4] + read);
    return word[31 - 8 * (lane / 4) -: 8];
  endfunction

  // Find the frame of band k whose first payload word is given
  function automatic longint find_frame(int k, logic [31:0] word);
    longint found;
    found = -1;
    for (int frame = 0; frame < word_count / frame_words; frame++) begin
      if (band_word(k, longint'(frame) * frame_words + 1) == word) begin
        if (found >= 0) return -2;
        found = frame;
      end
    end
    return found;
  endfunction

  // Check one payload byte of the merged stream
  function automatic void payload_byte(logic [7:0] value);
    if (!data_allowed) begin
      fail($sformatf("payload byte %h with no alignment reported since the last event", value));
      data_allowed = 1;
      identified = 0;
      first_bytes.delete();
      stream_position = 0;
      return;
    end
    if (!identified) begin
      first_bytes.push_back(value);
      if (first_bytes.size() < 32) return;
      identify();
      foreach (first_bytes[i]) check_byte(first_bytes[i]);
      first_bytes.delete();
      return;
    end
    check_byte(value);
  endfunction

  function automatic void check_byte(logic [7:0] value);
    logic [7:0] expected;
    expected = expected_byte(stream_position);
    if (value !== expected) begin
      fail($sformatf("payload byte %0d of alignment %0d (band %0d word %0d byte %0d): got %h, expected %h",
                     stream_position, alignments, stream_position % 4, start_index[stream_position % 4] + stream_position / 16,
                     (stream_position % 16) / 4, value, expected));
    end else begin
      payload_checked++;
    end
    stream_position++;
  endfunction

  // Check an epoch that ended before its bands were paired
  function automatic void short_epoch();
    for (int i = 0; i < 16 && i < first_bytes.size(); i++) begin
      if (first_bytes[i] !== 8'(32'h1ACFFC1D >> (24 - 8 * (i / 4)))) begin
        fail($sformatf("merged byte %0d of a short epoch is %h, not the marker", i, first_bytes[i]));
      end
    end
    short_epochs.push_back(first_bytes.size());
  endfunction

  // Pair the bands on the first merged read after the markers
  function automatic void identify();
    longint frame [4];
    logic [31:0] head;
    for (int i = 0; i < 16; i++) begin
      if (first_bytes[i] !== 8'(32'h1ACFFC1D >> (24 - 8 * (i / 4)))) begin
        fail($sformatf("merged byte %0d after alignment is %h, not the marker", i, first_bytes[i]));
      end
    end
    for (int k = 0; k < 4; k++) begin
      head = {first_bytes[16 + k], first_bytes[20 + k], first_bytes[24 + k], first_bytes[28 + k]};
      frame[k] = find_frame(k, head);
      if (frame[k] < 0) begin
        fail($sformatf("band %0d word %h after its marker starts no frame", k, head));
        frame[k] = 0;
      end
      start_index[k] = frame[k] * frame_words;
    end
    $display("cycle %0d: alignment %0d pairs frames %0d %0d %0d %0d of bands 0 to 3", cycle, alignments,
             frame[0], frame[1], frame[2], frame[3]);
    // A band late by more than half a frame is paired with the frame before the others' own.
    for (int k = 1; k < 4; k++) begin
      if (frame[k] != frame[0] - late_bands[k]) begin
        fail($sformatf("band %0d is paired with frame %0d, band 0 with frame %0d; the fresh rule gives %0d", k, frame[k], frame[0],
                       frame[0] - late_bands[k]));
      end
    end
    identified = 1;
    stream_position = 0;
  endfunction

  // Judge one whole packet
  function automatic void packet_done();
    int length;
    length = packet.size();
    case (packet[0])
      8'h01: begin
        int payload;
        payload = length - 2;
        packets_data++;
        if (packet[length - 1] == 8'h00) begin
          if (payload != 4 * data_words) fail($sformatf("complete data packet with %0d payload bytes", payload));
        end else if (packet[length - 1] == 8'h01) begin
          packets_incomplete++;
          if (payload % 4 != 0 || payload >= 4 * data_words) fail($sformatf("incomplete data packet with %0d payload bytes", payload));
          $display("cycle %0d: data packet ended early after %0d payload bytes", cycle, payload);
        end else begin
          fail($sformatf("data packet trailer %h", packet[length - 1]));
        end
        last_data_trailer = packet[length - 1];
      end
      8'h02: begin
        packets_lock++;
        lock_pending = LOCK_NONE;
        if (length != 6) fail($sformatf("lock status packet of %0d bytes", length));
        else lock_status();
      end
      8'h03: begin
        packets_bist++;
        bist_result_pending = 0;
        if (length != 3) fail($sformatf("BIST result packet of %0d bytes", length));
        else bist_result();
      end
      8'h04: begin
        packets_telemetry++;
        telemetry_pending = 0;
        if (length != 10) fail($sformatf("telemetry packet of %0d bytes", length));
        else telemetry();
      end
      default: fail($sformatf("packet of type %h and %0d bytes", packet[0], length));
    endcase
  endfunction

  function automatic void lock_status();
    logic [7:0] causes;
    causes = packet[3];
    for (int i = 0; i < 6; i++) last_lock[i] = packet[i];
    $display("cycle %0d: lock status frm %b merging %b tim %b car %b causes %b bands %b dropped %0d", cycle,
             packet[1][3:0], packet[1][4], packet[2][3:0], packet[2][7:4], causes[5:0], packet[4][3:0], packet[5]);
    if (packet[1][7:5] != 0 || causes[7:6] != 0 || packet[4][7:4] != 0) fail("lock status with unlisted bits set");
    if ((causes & ~causes_allowed) != 0) fail($sformatf("lock status cause %b not expected in this run", causes[5:0]));
    causes_seen |= causes;
    if (packet[5] < last_dropped) fail($sformatf("dropped count fell from %0d to %0d", last_dropped, packet[5]));
    if (packet[5] > bad_config_sent + bad_config_expected) fail($sformatf("dropped count %0d above the %0d bad words and packets sent", packet[5], bad_config_sent + bad_config_expected));
    last_dropped = packet[5];
    if (causes & CAUSE_REQUESTED) requested_seen++;
    if (causes == CAUSE_REQUESTED && requested_seen == 1) requested_lock = {packet[0], packet[1], packet[2], packet[3], packet[4], packet[5]};
    if (causes == CAUSE_REQUESTED && packet[4][3:0] != 0) fail("requested lock status names bands");
    if ((causes & ~CAUSE_REQUESTED) == CAUSE_ALIGNED && packet[4][3:0] != 4'hF) fail("alignment reported without all four bands");
    if (causes & CAUSE_EVENTS) begin
      if (events_seen == 0) trailer_before_event = last_data_trailer;
      events_seen++;
      event_bands |= packet[4][3:0];
      if (packet[4][3:0] == 0) fail("event reported with no band involved");
      if (data_allowed && !identified) short_epoch();
      data_allowed = 0;
      identified = 0;
      first_bytes.delete();
    end
    if (causes & CAUSE_ALIGNED) begin
      if (packet[1][4] !== 1'b1 || packet[1][3:0] !== 4'hF) fail("alignment reported without all bands in frame lock and merging");
      alignments++;
      epoch++;
      aligned_seen = 1;
      data_allowed = 1;
      identified = 0;
      first_bytes.delete();
      stream_position = 0;
    end
  endfunction

  function automatic void bist_result();
    logic [9:0] fails;
    fails = {packet[2][1:0], packet[1]};
    $display("cycle %0d: BIST result fail %b done %b", cycle, fails, packet[2][7]);
    if (!bist_expected) fail("BIST result packet with no BIST started");
    if (packet[2][7] !== 1'b1) fail("BIST result without done");
    if (packet[2][6:2] != 0) fail("BIST result with unlisted bits set");
    if (fails !== bist_fail_expected) fail($sformatf("BIST fail %b, expected %b", fails, bist_fail_expected));
    bist_result_seen = 1;
  endfunction

  function automatic void telemetry();
    telemetry_address = packet[1];
    for (int k = 0; k < 4; k++) telemetry_value[k] = {packet[2 + 2 * k], packet[3 + 2 * k]};
    telemetry_edges.push_back(packet_start_edge);
    telemetry_seen.push_back({4'(packet[1]), telemetry_value[0], telemetry_value[1], telemetry_value[2], telemetry_value[3]});
    $display("cycle %0d: telemetry of status register %0d: %h %h %h %h", cycle, telemetry_address,
             telemetry_value[0], telemetry_value[1], telemetry_value[2], telemetry_value[3]);
    if (packet[1] > 15) fail("telemetry of a status address above 15");
  endfunction

  // Packet order at a boundary: BIST result, lock status, telemetry, data
  function automatic void packet_order(logic [7:0] kind);
    int unsigned due;
    due = cycle + 1 - ORDER_MARGIN;
    if (bist_result_pending && bist_result_edge <= due && kind != 8'h03) begin
      fail($sformatf("packet of type %h sent while the BIST result has been due since edge %0d", kind, bist_result_edge));
    end
    if (lock_pending != LOCK_NONE && lock_pending_edge <= due &&
        (kind == 8'h04 || (kind == 8'h01 && lock_pending == LOCK_REQUESTED))) begin
      fail($sformatf("packet of type %h sent while a lock status has been pending since edge %0d", kind, lock_pending_edge));
    end
    if (telemetry_pending && telemetry_pending_edge <= due && kind == 8'h01) begin
      fail($sformatf("data packet sent while a telemetry packet has been pending since edge %0d", telemetry_pending_edge));
    end
    if (kind == 8'h01 && bist_expected && !bist_result_seen && bist_start_edge != 0 && bist_start_edge <= due) begin
      fail("data packet started between the BIST start and its result packet");
    end
  endfunction

  // Note a request whose check word was sampled at the last injected edge
  task automatic note_lock_request(int kind);
    if (lock_pending == LOCK_NONE) begin
      lock_pending = kind;
      lock_pending_edge = last_inject_edge;
    end
  endtask

  task automatic note_telemetry_request();
    if (!telemetry_pending) begin
      telemetry_pending = 1;
      telemetry_pending_edge = last_inject_edge;
    end
  endtask

  // Note bist_done rising with a result packet due
  initial begin
    logic last_done;
    last_done = 0;
    forever begin
      @(negedge clk);
      if (rst_n && bist_done === 1'b1 && last_done !== 1'b1 && bist_expected) begin
        bist_result_pending = 1;
        bist_result_edge = cycle;
      end
      last_done = bist_done;
    end
  end

  // AXI4-Stream monitor, sampled late in each cycle
  initial begin
    forever begin
      @(negedge clk);
      case (ready_mode)
        READY_HIGH: m_axis_tready = 1'b1;
        READY_LOW: m_axis_tready = 1'b0;
        default: m_axis_tready = ($urandom % 4) != 0;
      endcase
      #(period_ns / 4.0);
      if (!rst_n) begin
        if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high during reset");
        if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail("bist_done or bist_fail high during reset");
        held_valid = 0;
        in_packet = 0;
        packet.delete();
      end else begin
        if (held_valid && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data || m_axis_tlast !== held_last)) begin
          fail($sformatf("AXI byte withdrawn or changed before its transfer (valid %b data %h last %b, held %h last %b)",
                         m_axis_tvalid, m_axis_tdata, m_axis_tlast, held_data, held_last));
        end
        if (in_packet && m_axis_tvalid !== 1'b1) fail("m_axis_tvalid fell inside a packet");
        held_valid = m_axis_tvalid && !m_axis_tready;
        held_data = m_axis_tdata;
        held_last = m_axis_tlast;
        if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
          if (packet.size() == 0) begin
            packet_start_edge = cycle + 1;
            packet_order(m_axis_tdata);
          end
          packet.push_back(m_axis_tdata);
          if (packet[0] == 8'h01 && packet.size() == 2) first_payload_edges.push_back(cycle + 1);
          if (packet[0] == 8'h01 && packet.size() >= 2 && !m_axis_tlast) payload_byte(m_axis_tdata);
          in_packet = !m_axis_tlast;
          if (m_axis_tlast) begin
            packet_done();
            packet.delete();
          end
        end
      end
    end
  end

  // Print progress
  initial begin
    forever begin
      repeat (25000) @(posedge clk);
      $display("cycle %0d: %0d data packets (%0d ended early), %0d lock status, %0d payload bytes checked, %0d errors",
               cycle, packets_data, packets_incomplete, packets_lock, payload_checked, errors);
    end
  end

  // Reset asserted at once, released between edges
  task automatic assert_reset();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
  endtask

  // Start the bands on short frames
  task automatic configure_short_frames();
    send_packet(4, 8'h1C, '{256});
    wait_sent();
  endtask

  // Wait for an alignment and a number of checked payload bytes
  task automatic wait_payload(longint count, int unsigned limit, string what);
    longint target;
    target = payload_checked + count;
    while (payload_checked < target) begin
      @(negedge clk);
      if (cycle > limit) begin
        fail($sformatf("%s: %0d of %0d payload bytes checked by cycle %0d", what, payload_checked - target + count, count, limit));
        return;
      end
    end
    $display("cycle %0d: %s, %0d payload bytes checked so far", cycle, what, payload_checked);
  endtask

  task automatic wait_alignments(int count, int unsigned limit, string what);
    while (alignments < count) begin
      @(negedge clk);
      if (cycle > limit) begin
        fail($sformatf("%s: no alignment by cycle %0d", what, limit));
        return;
      end
    end
  endtask

  // Wait for the start of a data packet's payload
  task automatic wait_data_packet_start();
    int count;
    count = first_payload_edges.size();
    while (first_payload_edges.size() == count) @(negedge clk);
  endtask

  // Run BIST from the command and check the result packet
  task automatic bist_by_command(int unsigned limit, output int cycles);
    int unsigned start;
    bist_expected = 1;
    bist_result_seen = 0;
    send_packet(8, 8'h00, '{16'h0001});
    wait_sent();
    start = last_inject_edge;
    bist_start_edge = start;
    while (bist_done !== 1'b0 && cycle < start + 20) @(negedge clk);
    if (bist_done !== 1'b0) fail("bist_done did not fall at the start");
    while (bist_done !== 1'b1 && cycle < limit) @(negedge clk);
    cycles = cycle - start;
    $display("cycle %0d: bist_done after %0d cycles from the command's check word, bist_fail %b", cycle, cycles, bist_fail);
  endtask

  // Band status of the cycle-exact model, one entry per stream cycle: {status address, bands 0 to 3}
  localparam int MAX_TRACE = 1 << 17;
  logic [67:0] status_trace [0:MAX_TRACE-1];

  // Compare every telemetry packet with the model at one fixed distance before its type byte
  task automatic compare_status_trace(int minimum);
    int best_lag;
    int best_errors;
    int length;
    length = int'(status_trace[1]);
    best_lag = 0;
    best_errors = 1 << 30;
    for (int lag = 0; lag <= 100; lag++) begin
      int count;
      count = 0;
      foreach (telemetry_edges[i]) begin
        longint index;
        index = longint'(telemetry_edges[i]) - longint'(first_entry_cycle) - lag;
        if (index < 0 || index >= length) count++;
        else count += status_trace[PARAM_COUNT + int'(index)] !== telemetry_seen[i];
      end
      if (count < best_errors) begin
        best_errors = count;
        best_lag = lag;
      end
    end
    foreach (telemetry_edges[i]) begin
      longint      index;
      logic [67:0] expected;
      index = longint'(telemetry_edges[i]) - longint'(first_entry_cycle) - best_lag;
      expected = (index < 0 || index >= length) ? 68'hx : status_trace[PARAM_COUNT + int'(index)];
      if (expected !== telemetry_seen[i] && errors < 10) begin
        fail($sformatf("telemetry at edge %0d: status register %0d of bands 0 to 3 reads %h %h %h %h, the model gives register %0d: %h %h %h %h",
                       telemetry_edges[i], telemetry_seen[i][67:64], telemetry_seen[i][63:48], telemetry_seen[i][47:32],
                       telemetry_seen[i][31:16], telemetry_seen[i][15:0], expected[67:64], expected[63:48], expected[47:32],
                       expected[31:16], expected[15:0]));
      end
    end
    $display("cycle %0d: %0d telemetry packets compared with the model %0d cycles before their type byte, %0d differ",
             cycle, telemetry_edges.size(), best_lag, best_errors);
    if (best_errors != 0) fail($sformatf("%0d of %0d telemetry packets differ from the model", best_errors, telemetry_edges.size()));
    if (telemetry_edges.size() < minimum) fail($sformatf("%0d telemetry packets, at least %0d expected", telemetry_edges.size(), minimum));
  endtask

  // Packets of 8 words start 14 cycles after the second of their two reads, and the nominal case
  // reads every 128 cycles, so this delay drops the reset pulse 2 cycles after the next read.
  localparam int READ_AFTER_PACKET = 116;

  // A reset this many cycles after the BIST start falls in the third March element
  localparam int RESET_IN_MARCH = 1000;

  // Runs
  initial begin
    int unsigned mark;
    int          bist_cycles;
    int          expect_fail;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    case_dir = tree_cases();
    void'($value$plusargs("case_dir=%s", case_dir));
    if (test == "gaps_ppm" || test == "slip") case_name = "top_ppm_slip";
    if (test == "numerics") case_name = "top_numerics";
    void'($value$plusargs("case=%s", case_name));
    load_case(case_name);
    stream_limit = entry_count;
    void'($urandom(seed));
    $display("run %s", test);

    // Give every reset net a falling edge, because flops behind a closed clock gate see no clock in reset.
    // Test mode passes the pin straight to the bands for this first edge.
    #1;
    rst_n = 1'b0;
    #1;
    test_mode = 1'b0;
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(4);

    case (test)
      "workload": begin
        cycle_limit = 90000;
        configure_short_frames();
        playing = 1;
        wait_payload(64, 70000, "first payload after alignment");
        begin
          int first;
          int unsigned start_edge;
          int packets;
          first = first_payload_edges.size();
          wait_payload(2048, 88000, "steady-state window");
          wait_data_packet_start();
          packets = first_payload_edges.size() - 1 - first;
          start_edge = first_payload_edges[first];
          if (packets < 8) fail("steady-state window too short");
          else $display("FIGURE clocks_per_byte %0.3f", real'(first_payload_edges[first + packets] - start_edge) / real'(packets * 4 * data_words));
        end
        if (events_seen != 0) fail("realignment during the workload");
      end

      "reset": begin
        cycle_limit = 190000;
        configure_short_frames();
        playing = 1;
        wait_payload(256, 70000, "payload before the reset");

        // reset alone in mid-traffic
        assert_reset();
        wait_cycles(5);
        rst_n = 1'b1;
        playing = 0;
        aligned_seen = 0;
        data_allowed = 0;
        identified = 0;
        last_dropped = 0;
        data_words = 16;

        // a stray word at the second edge must be ignored, the header at the third taken
        begin
          logic [23:0] words [$];
          build_packet(8, 8'h01, '{8}, words);
          manual = 1;
          @(negedge clk);
          smp_valid = 1'b0;
          smp_cfg = 1'b1;
          {smp_i, smp_q} = 24'h000055;
          @(negedge clk);
          {smp_i, smp_q} = words.pop_front();
          foreach (words[i]) inject.push_back(words[i]);
          @(negedge clk);
          manual = 0;
          smp_cfg = 1'b0;
          wait_sent();
        end
        data_words = 8;
        configure_short_frames();
        playing = 1;
        mark = cycle;
        wait_payload(1024, 185000, "payload after the reset");
        if (last_dropped != 0) fail($sformatf("dropped count %0d after the reset, the word at the second edge was taken", last_dropped));

        // a reset pulse between two edges while a lockstep read is in flight
        wait_data_packet_start();
        wait_cycles(READ_AFTER_PACKET);
        rst_n = 1'b0;
        #(period_ns * 3.0 / 8.0);
        rst_n = 1'b1;
        aligned_seen = 0;
        data_allowed = 0;
        identified = 0;
        last_dropped = 0;
        data_words = 16;
        wait_cycles(4);
        configure_short_frames();
        mark = cycle;
        wait_alignments(3, mark + 30000, "realignment after the reset pulse");
        wait_payload(512, mark + 36000, "payload after the reset pulse");

        // a reset in the March elements of a BIST started at the pin, then a full BIST
        begin
          int unsigned start;
          bist_expected = 1;
          bist_result_seen = 0;
          @(negedge clk);
          bist_start = 1'b1;
          bist_start_edge = cycle + 1;
          @(negedge clk);
          bist_start = 1'b0;
          wait_cycles(RESET_IN_MARCH);
          $display("cycle %0d: reset asserted %0d cycles after the BIST start", cycle, cycle - bist_start_edge);
          assert_reset();
          wait_cycles(5);
          rst_n = 1'b1;
          aligned_seen = 0;
          data_allowed = 0;
          identified = 0;
          last_dropped = 0;
          data_words = 16;
          wait_cycles(100);
          if (bist_done !== 1'b0 || packets_bist != 0) fail("BIST reported after a reset in its March elements");

          @(negedge clk);
          bist_start = 1'b1;
          start = cycle + 1;
          bist_start_edge = start;
          @(negedge clk);
          bist_start = 1'b0;
          while (bist_done !== 1'b1 && cycle < start + 4500) @(negedge clk);
          $display("cycle %0d: bist_done after %0d cycles from bist_start, bist_fail %b", cycle, cycle - start, bist_fail);
          if (bist_done !== 1'b1 || bist_fail !== 1'b0) fail("BIST after a reset in the March elements did not pass");
          if (cycle - start < 2575 || cycle - start >= 4000) fail($sformatf("BIST after a reset in the March elements took %0d cycles", cycle - start));
          mark = cycle;
          while (!bist_result_seen && cycle < mark + 2000) @(negedge clk);
          if (!bist_result_seen) fail("no BIST result packet after a reset in the March elements");
        end
      end

      "restart": begin
        cycle_limit = 240000;
        causes_allowed = CAUSE_ALIGNED | CAUSE_REQUESTED | CAUSE_RESTART | CAUSE_LOST;
        configure_short_frames();
        playing = 1;
        wait_payload(256, 70000, "payload before the restart");

        // restart band 2 while merged words wait in the buffer, then write its frame length in the next packet
        wait_data_packet_start();
        wait_cycles(360);
        send_packet(2, 8'h1F, '{1});
        wait_sent();
        note_lock_request(LOCK_EVENT);
        send_packet(2, 8'h1C, '{1024});
        wait_sent();
        mark = cycle;
        send_packet(2, 8'h1C, '{512});
        send_packet(8, 8'h00, '{16'h0804});
        wait_sent();
        note_telemetry_request();
        while (events_seen == 0 && cycle < mark + 3000) @(negedge clk);
        if (events_seen == 0) fail("no lock status packet for the restart");
        if (trailer_before_event != 1) fail("the words buffered at the restart did not end with the incomplete trailer");
        if (!(causes_seen & CAUSE_RESTART) || event_bands != 4'b0100) fail($sformatf("restart reported as causes %b for bands %b", causes_seen, event_bands));
        while (telemetry_address < 0 && cycle < mark + 4000) @(negedge clk);
        if (telemetry_address != 8 || telemetry_value[2] != 16'd512 || telemetry_value[0] != 16'd256) begin
          fail("FRAME_BYTES written in the packet after the restart did not take effect");
        end

        // a write and a restart in one packet, then writes through the restart
        send_packet(2, 8'h1C, '{1024, 0, 0, 1});
        for (int i = 0; i < 8; i++) send_packet(2, 8'h1C, '{i % 2 == 0 ? 512 : 256});
        telemetry_address = -1;
        send_packet(8, 8'h00, '{16'h0804});
        wait_sent();
        note_telemetry_request();
        mark = cycle;
        while (telemetry_address < 0 && cycle < mark + 4000) @(negedge clk);
        if (telemetry_address != 8 || telemetry_value[2] != 16'd256) fail("FRAME_BYTES written during the restart did not take effect");
        wait_alignments(2, 195000, "realignment after the restart");
        wait_payload(512, 198000, "payload after the restart");

        // a restart of another band while aligned is reported for that band
        begin
          int events_before;
          events_before = events_seen;
          event_bands = 0;
          send_packet(1, 8'h1F, '{1});
          wait_sent();
          note_lock_request(LOCK_EVENT);
          mark = cycle;
          while (events_seen == events_before && cycle < mark + 3000) @(negedge clk);
          if (events_seen == events_before || event_bands != 4'b0010) fail($sformatf("restart of band 1 reported for bands %b", event_bands));
          wait_alignments(3, mark + 40000, "realignment after the restart of band 1");
          wait_payload(256, mark + 44000, "payload after the restart of band 1");
        end

        // a BIST command in the packet after a restart starts once the restart is over
        begin
          int bist_cycles;
          send_packet(3, 8'h1F, '{1});
          bist_by_command(cycle + 4300, bist_cycles);
          if (bist_done !== 1'b1 || bist_fail !== 1'b0) fail("BIST commanded right after a restart did not pass");
          if (bist_cycles < 2575 || bist_cycles >= 4000) fail($sformatf("BIST commanded right after a restart took %0d cycles", bist_cycles));
          mark = cycle;
          while (!bist_result_seen && cycle < mark + 2000) @(negedge clk);
          if (!bist_result_seen) fail("no BIST result packet after the BIST that followed a restart");
        end
        wait_alignments(4, cycle + 30000, "realignment after the BIST");
        wait_payload(256, cycle + 6000, "payload after the BIST");

        // a packet that runs past address 0xFF writes nothing
        begin
          int requested_before;
          requested_before = requested_seen;
          send_packet(8, 8'hFF, '{16'h0002, 16'h0002});
          wait_sent();
          wait_cycles(300);
          if (requested_seen != requested_before) fail("the word past top address 0xFF was written to COMMAND");
        end

        // a restart and a telemetry request while the decoder stalls with merged words held
        begin
          int events_before;
          int data_before;
          int telemetry_before;
          wait_data_packet_start();
          ready_mode = READY_LOW;
          wait_cycles(1000);
          events_before = events_seen;
          telemetry_before = packets_telemetry;
          event_bands = 0;
          telemetry_address = -1;
          send_packet(1, 8'h1F, '{1});
          send_packet(8, 8'h00, '{16'h0804});
          wait_sent();
          note_lock_request(LOCK_EVENT);
          wait_cycles(50);
          data_before = packets_data;
          ready_mode = READY_HIGH;
          mark = cycle;
          while (events_seen == events_before && cycle < mark + 3000) @(negedge clk);
          if (events_seen == events_before) begin
            fail("no lock status after a restart met a telemetry request with merged words held: the output stopped");
          end else begin
            if (packets_telemetry != telemetry_before) fail("telemetry packet sent ahead of the restart's lock status");
            if ((last_lock[3] & CAUSE_EVENTS) != CAUSE_RESTART || last_lock[4][3:0] != 4'b0010) begin
              fail($sformatf("restart of band 1 with telemetry pending reported as causes %b for bands %b", last_lock[3][5:0], last_lock[4][3:0]));
            end
            if (packets_data - data_before < 2 || last_data_trailer != 1) begin
              fail($sformatf("%0d data packets, the last with trailer %0d, between the stall and the restart's lock status; the held words should go ahead, the last packet incomplete",
                             packets_data - data_before, last_data_trailer));
            end
          end
          while (packets_telemetry == telemetry_before && cycle < mark + 4000) @(negedge clk);
          if (telemetry_address != 8) fail("no telemetry packet after the restart's lock status");
          wait_alignments(5, mark + 40000, "realignment after the restart with telemetry pending");
          wait_payload(256, mark + 44000, "payload after the restart with telemetry pending");
        end
      end

      "gaps_ppm": begin
        cycle_limit = 75000;
        stream_limit = stop_entry;
        configure_short_frames();
        playing = 1;
        while (!stream_done && cycle < 71000) @(negedge clk);
        wait_cycles(2500);
        if (alignments != 1) fail($sformatf("%0d alignments over the run", alignments));
        if (payload_checked < 4096) fail($sformatf("only %0d payload bytes checked", payload_checked));
        if (requested_seen < 2) fail($sformatf("%0d requested lock status packets, 2 were sent", requested_seen));
        if (last_dropped != bad_config_expected) fail($sformatf("dropped count %0d, expected %0d", last_dropped, bad_config_expected));
        if (telemetry_address != 8 || telemetry_value[0] != 256 || telemetry_value[1] != 256 ||
            telemetry_value[2] != 256 || telemetry_value[3] != 256) fail("telemetry of FRAME_BYTES did not read 256 in every band");
      end

      "backpressure": begin
        cycle_limit = 280000;
        causes_allowed = CAUSE_ALIGNED | CAUSE_REQUESTED | CAUSE_OVERFLOW;
        configure_short_frames();
        playing = 1;
        wait_payload(256, 70000, "payload before the stalls");

        // a stall past the output buffer's reach but within the FIFOs' loses nothing
        ready_mode = READY_LOW;
        wait_cycles(19000);
        ready_mode = READY_HIGH;
        wait_payload(4096, cycle + 30000, "payload after a 19,000-cycle stall");
        if (events_seen != 0) fail("event after a stall within reach");

        // a stall past both overflows a FIFO
        ready_mode = READY_LOW;
        wait_cycles(88000);
        ready_mode = READY_HIGH;
        mark = cycle;
        while (events_seen == 0 && cycle < mark + 5000) @(negedge clk);
        if (!(causes_seen & CAUSE_OVERFLOW)) fail("no overflow reported after an 88,000-cycle stall");
        wait_alignments(2, mark + 70000, "realignment after the overflow");
        wait_payload(512, mark + 78000, "payload after the overflow");
      end

      "slip": begin
        cycle_limit = 125000;
        causes_allowed = CAUSE_ALIGNED | CAUSE_REQUESTED | CAUSE_LOST | CAUSE_UNEQUAL;
        configure_short_frames();
        playing = 1;
        wait_payload(512, 60000, "payload before the slip");
        while (events_seen == 0 && cycle < 100000) @(negedge clk);
        if (events_seen == 0) fail("no event after the slip");
        if (!event_bands[slip_band] && !(causes_seen & CAUSE_UNEQUAL)) fail($sformatf("slip reported for bands %b", event_bands));
        mark = cycle;
        wait_alignments(2, mark + 30000, "realignment after the slip");
        wait_payload(512, mark + 36000, "payload after the slip");
      end

      "bist_traffic": begin
        cycle_limit = 160000;
        causes_allowed = CAUSE_ALIGNED | CAUSE_REQUESTED;
        configure_short_frames();
        playing = 1;
        wait_payload(256, 70000, "payload before BIST");
        wait_data_packet_start();
        bist_by_command(cycle + 4200, bist_cycles);
        $display("FIGURE bist_cycles %0d", bist_cycles);
        if (bist_cycles >= 4000) fail("BIST took 4,000 cycles or more");
        if (bist_fail !== 1'b0) fail("bist_fail after a BIST of good SRAMs");
        if (last_data_trailer != 1) fail("the data packet open at the BIST start did not end with the incomplete trailer");
        wait_alignments(2, 150000, "realignment after BIST");
        wait_payload(512, 158000, "payload after BIST");
        if (!bist_result_seen) fail("no BIST result packet");
        if (bist_done !== 1'b1 || bist_fail !== 1'b0) fail("BIST result did not hold");
      end

      "bist_faults": begin
        cycle_limit = 12000;
        expect_fail = 0;
        void'($value$plusargs("expect_fail=%h", expect_fail));
        bist_fail_expected = 10'(expect_fail);
        bist_expected = 1;
        @(negedge clk);
        bist_start = 1'b1;
        mark = cycle + 1;
        bist_start_edge = mark;
        @(negedge clk);
        bist_start = 1'b0;
        while (bist_done !== 1'b1 && cycle < mark + 4500) @(negedge clk);
        $display("cycle %0d: bist_done after %0d cycles from bist_start, bist_fail %b", cycle, cycle - mark, bist_fail);
        $display("FIGURE bist_cycles %0d", cycle - mark);
        if (bist_done !== 1'b1) fail("BIST not done");
        if (bist_fail !== (expect_fail != 0)) fail($sformatf("bist_fail %b with planted faults %h", bist_fail, expect_fail));
        while (!bist_result_seen && cycle < mark + 6000) @(negedge clk);
        if (!bist_result_seen) fail("no BIST result packet");
        wait_cycles(200);
        if (bist_done !== 1'b1 || bist_fail !== (expect_fail != 0)) fail("BIST result did not hold");
      end

      "numerics": begin
        cycle_limit = 70000;
        causes_allowed = CAUSE_ALIGNED | CAUSE_REQUESTED | CAUSE_RESTART;
        $readmemh({case_dir, "/top_numerics.tel.hex"}, status_trace);
        if (status_trace[0] !== 68'hCD3A0002) fail({case_dir, "/top_numerics.tel.hex is missing or not a status trace"});
        playing = 1;
        while (!stream_done && cycle < 66000) @(negedge clk);
        wait_cycles(300);
        compare_status_trace(150);
        if (requested_seen != 1) fail($sformatf("%0d requested lock status packets for one request", requested_seen));
        else if (requested_lock !== 48'h02_1F_FF_20_00_00) fail($sformatf("requested lock status %h, expected four locked and merging bands", requested_lock));
      end

      "long_skew": begin
        cycle_limit = 2400000;
        playing = 1;
        wait_payload(32768, 2390000, "payload at the default frame length");
        if (events_seen != 0) fail("realignment during the long skew run");
      end

      "long_realign": begin
        cycle_limit = 3600000;
        causes_allowed = CAUSE_ALIGNED | CAUSE_REQUESTED | CAUSE_RESTART | CAUSE_LOST;
        playing = 1;
        wait_payload(8192, 2000000, "payload at the default frame length");
        send_packet(0, 8'h1F, '{1});
        wait_sent();
        wait_alignments(2, 3500000, "realignment at the default frame length");
        wait_payload(8192, 3590000, "payload after the realignment");
      end

      "long_overflow": begin
        // At the reach the earliest band holds 511 unread words, so only the output buffer absorbs a stall.
        cycle_limit = 1500000;
        causes_allowed = CAUSE_ALIGNED | CAUSE_REQUESTED | CAUSE_OVERFLOW;
        playing = 1;
        wait_payload(8192, 600000, "payload at the reach");

        // a stall within the output buffer's reach loses nothing
        ready_mode = READY_LOW;
        wait_cycles(14000);
        ready_mode = READY_HIGH;
        wait_payload(8192, cycle + 90000, "payload after a 14,000-cycle stall");
        if (events_seen != 0) fail("event after a stall within the output buffer's reach");

        // a longer stall holds the reads back by more than one word, and the earliest band overflows
        ready_mode = READY_LOW;
        wait_cycles(24000);
        ready_mode = READY_HIGH;
        mark = cycle;
        while (events_seen == 0 && cycle < mark + 5000) @(negedge clk);
        if (events_seen == 0) fail("no lock status packet after a 24,000-cycle stall at the reach");
        else if (!(causes_seen & CAUSE_OVERFLOW) || event_bands != 4'b0001) begin
          fail($sformatf("stall at the reach reported as causes %b for bands %b, expected an overflow of band 0", causes_seen[5:0], event_bands));
        end
        wait_alignments(2, mark + 600000, "realignment after the overflow at the reach");
        wait_payload(8192, mark + 700000, "payload after the realignment");
        if (events_seen != 1) fail($sformatf("%0d events, one overflow expected", events_seen));
      end

      "long_past": begin
        // past the usable skew the bands are never fresh together: no alignment, no data and no event
        cycle_limit = 2400000;
        causes_allowed = CAUSE_REQUESTED;
        playing = 1;
        for (int request = 0; request < 3; request++) begin
          wait_cycles(request == 0 ? 1500000 : 400000);
          send_packet(8, 8'h00, '{16'h0002});
          wait_sent();
          mark = cycle;
          while (requested_seen == request && cycle < mark + 2000) @(negedge clk);
          if (requested_seen == request) fail("no lock status packet after a request");
          else if (last_lock[1] !== 8'h0F || last_lock[3] !== CAUSE_REQUESTED || last_lock[4] !== 8'h00) begin
            fail($sformatf("lock status past the usable skew: frame lock and merging %b, causes %b, bands %b; expected every band in frame lock and merging inactive",
                           last_lock[1][4:0], last_lock[3][5:0], last_lock[4][3:0]));
          end
        end
        if (alignments != 0 || packets_data != 0 || events_seen != 0) begin
          fail($sformatf("past the usable skew: %0d alignments, %0d data packets, %0d events", alignments, packets_data, events_seen));
        end
      end

      "long_edge": begin
        // Within the last 0.05 word below 511 words of skew the bands still align, and the earliest band
        // overflows before its second word is read. This repeats once per frame.
        cycle_limit = 1000000;
        causes_allowed = CAUSE_ALIGNED | CAUSE_REQUESTED | CAUSE_OVERFLOW;
        playing = 1;
        wait_alignments(3, 900000, "third alignment just below 511 words");
        mark = cycle;
        while (events_seen < 3 && cycle < mark + 5000) @(negedge clk);
        if (events_seen != 3) fail($sformatf("%0d events after 3 alignments, one overflow each expected", events_seen));
        else if (causes_seen[3:0] != CAUSE_OVERFLOW || event_bands != 4'b0001) begin
          fail($sformatf("events just below 511 words reported as causes %b for bands %b, expected overflows of band 0",
                         causes_seen[5:0], event_bands));
        end
        if (short_epochs.size() != 3 || short_epochs[0] != 16 || short_epochs[1] != 16 || short_epochs[2] != 16) begin
          fail($sformatf("payload bytes per alignment %p, expected the 16 marker bytes each", short_epochs));
        end
      end

      default: fail({"unknown test ", test});
    endcase

    wait_cycles(20);
    $display("%0d data packets (%0d ended early), %0d lock status, %0d BIST, %0d telemetry, %0d payload bytes checked, %0d alignments, %0d cycles",
             packets_data, packets_incomplete, packets_lock, packets_bist, packets_telemetry, payload_checked, alignments, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
