// Deskew reader to AXI output unit testbench, with four scheduled band FIFOs
module tb_datapath;

  localparam int WRITES = 16384;
  localparam int EVENTS = 256;

  logic clk;
  logic rst_n;

  // Band side
  logic [3:0]       rd_en;
  logic [3:0][8:0]  rd_addr;
  logic [3:0][31:0] rd_data;
  logic [3:0]       rd_mark;
  logic [3:0][8:0]  wr_addr;
  logic [3:0][8:0]  mark_addr;
  logic [3:0]       mark_seen;
  logic [3:0]       frm_lock;
  logic [3:0]       tim_lock;
  logic [3:0]       car_lock;
  logic [3:0]       fifo_ovf;
  logic [3:0][3:0]  st_addr;
  logic [3:0][15:0] st_data;
  logic [3:0]       band_bist_start;
  logic [3:0]       band_bist_done;
  logic [3:0][1:0]  band_bist_fail;

  // Configuration side
  logic [3:0]       restart;
  logic [3:0]       frame_write;
  logic [15:0]      frame_bytes;
  logic             bist_pin;
  logic             status_command;
  logic             telemetry_command;
  logic [3:0]       telemetry_address;
  logic [7:0]       data_words;

  // Internal connections
  logic             issue;
  logic             discard;
  logic             flush;
  logic             merge_load;
  logic [3:0][31:0] merge_data;
  logic             event_request;
  logic             align_request;
  logic [5:0]       status_causes;
  logic [3:0]       status_bands;
  logic             aligned;
  logic [3:0]       frame_lock;
  logic             merge_loaded;
  logic             wr_valid;
  logic [31:0]      wr_data;
  logic             room_ok;
  logic [9:0]       held;
  logic             head_valid;
  logic [31:0]      head_data;
  logic             take;
  logic             bist_stop;
  logic             bist_hold;
  logic             top_bist_start;
  logic [1:0]       top_bist_done;
  logic [1:0]       top_bist_fail;
  logic             bist_done;
  logic             bist_fail;
  logic [9:0]       result_fail;
  logic             result_request;
  logic             result_sent;
  logic             boundary_pending;
  logic             out_valid;
  logic [7:0]       out_data;
  logic             out_last;
  logic             out_ready;
  logic [7:0]       m_axis_tdata;
  logic             m_axis_tvalid;
  logic             m_axis_tlast;
  logic             m_axis_tready;

  deskew_reader u_deskew_reader (
    .clk (clk), .rst_n (rst_n),
    .wr_addr (wr_addr), .mark_addr (mark_addr), .mark_seen (mark_seen), .frm_lock (frm_lock),
    .fifo_ovf (fifo_ovf), .rd_data (rd_data), .rd_mark (rd_mark), .rd_en (rd_en), .rd_addr (rd_addr),
    .restart (restart), .frame_write (frame_write), .frame_bytes (frame_bytes),
    .bist_stop (bist_stop), .bist_hold (bist_hold), .boundary_pending (boundary_pending),
    .room_ok (room_ok), .issue (issue), .discard (discard), .flush (flush),
    .merge_load (merge_load), .merge_data (merge_data), .event_request (event_request),
    .align_request (align_request), .status_causes (status_causes), .status_bands (status_bands),
    .aligned (aligned), .frame_lock (frame_lock)
  );

  merger u_merger (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .load (merge_load), .band_word (merge_data),
    .discard (discard), .loaded (merge_loaded), .wr_valid (wr_valid), .wr_data (wr_data)
  );

  out_buffer u_out_buffer (
    .clk (clk), .rst_n (rst_n), .reserve (issue), .discard (discard), .flush (flush),
    .room_ok (room_ok), .wr_valid (wr_valid), .wr_data (wr_data), .held (held),
    .head_valid (head_valid), .head_data (head_data), .take (take),
    .bist_start (top_bist_start), .bist_done (top_bist_done), .bist_fail (top_bist_fail)
  );

  packetizer u_packetizer (
    .clk (clk), .rst_n (rst_n), .data_words (data_words), .held (held), .head_valid (head_valid),
    .head_data (head_data), .take (take), .flush (flush), .event_request (event_request),
    .align_request (align_request), .status_causes (status_causes), .status_bands (status_bands),
    .status_command (status_command), .aligned (aligned), .frame_lock (frame_lock),
    .tim_lock (tim_lock), .car_lock (car_lock), .drop_count (8'd7),
    .telemetry_command (telemetry_command), .telemetry_address (telemetry_address),
    .st_addr (st_addr), .st_data (st_data), .result_request (result_request),
    .result_fail (result_fail), .result_done (bist_done), .result_sent (result_sent),
    .boundary_pending (boundary_pending), .out_valid (out_valid), .out_data (out_data),
    .out_last (out_last), .out_ready (out_ready)
  );

  axis_out u_axis_out (
    .clk (clk), .rst_n (rst_n), .in_valid (out_valid), .in_data (out_data), .in_last (out_last),
    .in_ready (out_ready), .m_axis_tdata (m_axis_tdata), .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast), .m_axis_tready (m_axis_tready)
  );

  bist_ctrl u_bist_ctrl (
    .clk (clk), .rst_n (rst_n), .bist_start (bist_pin), .bist_command (1'b0),
    .stop (bist_stop), .hold (bist_hold), .band_start (band_bist_start), .top_start (top_bist_start),
    .band_done (band_bist_done), .band_fail (band_bist_fail), .top_done (top_bist_done),
    .top_fail (top_bist_fail), .bist_done (bist_done), .bist_fail (bist_fail),
    .result_fail (result_fail), .result_request (result_request), .result_sent (result_sent)
  );

  read_latency: assert property (@(posedge clk) !rst_n || !merge_loaded || ($past(rd_en, 6) == 4'hF));

  // Schedules: band writes {cycle[63:40], marker[32], word[31:0]} and events {cycle[63:40], kind[39:32], argument[31:0]}
  logic [63:0] writes0 [WRITES];
  logic [63:0] writes1 [WRITES];
  logic [63:0] writes2 [WRITES];
  logic [63:0] writes3 [WRITES];
  logic [63:0] writes [4][WRITES];
  logic [63:0] events [EVENTS];
  int          write_index [4];
  int          event_index;
  int          cycle;
  int          stop_cycle;
  int          ready_percent;
  int          reset_cycles;
  int          seed;
  string       path;
  int          out_file;
  logic        in_packet;
  logic        tb_bist_done_last;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Band FIFO models after the partition contract
  for (genvar band = 0; band < 4; band++) begin : g_band
    logic [31:0] memory [512];
    logic        marked [512];
    logic [2:0]  read_en;
    logic [8:0]  read_addr;
    logic [31:0] read_word [1:2];
    logic        read_flag [1:2];
    logic        armed;
    logic        overrun;
    logic [8:0]  after_read;
    int          bist_count;

    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wr_addr[band]   <= '0;
        mark_addr[band] <= '0;
        mark_seen[band] <= 1'b0;
        fifo_ovf[band]  <= 1'b0;
        rd_data[band]   <= '0;
        rd_mark[band]   <= 1'b0;
        read_en         <= '0;
        read_word[1]    <= '0;
        read_word[2]    <= '0;
        read_flag[1]    <= 1'b0;
        read_flag[2]    <= 1'b0;
        armed           <= 1'b0;
        after_read      <= '0;
        st_data[band]   <= '0;
        band_bist_done[band] <= 1'b0;
        bist_count      <= 0;
        for (int index = 0; index < 512; index++) begin
          marked[index] = 1'b0;
        end
      end else begin
        fifo_ovf[band] <= 1'b0;
        st_data[band]  <= 16'hA000 | (16'(band) << 8) | 16'(st_addr[band]);

        // Read: input register, SRAM address capture, DOUT capture, output register
        // The array is read before this edge's write, and a write shows on wr_addr at the edge that
        // the SRAM takes it, as at the partition's ports.
        read_en   <= {read_en[1:0], rd_en[band] && bist_count == 0};
        read_addr <= rd_addr[band];
        if (read_en[0]) begin
          read_word[1] <= memory[read_addr];
          read_flag[1] <= marked[read_addr];
        end
        read_word[2] <= read_word[1];
        read_flag[2] <= read_flag[1];
        if (read_en[2]) begin
          rd_data[band] <= read_word[2];
          rd_mark[band] <= read_flag[2];
        end

        // Write from the schedule
        overrun = 1'b0;
        if (write_index[band] < WRITES && writes[band][write_index[band]] !== 64'bx
            && int'(writes[band][write_index[band]][63:40]) == cycle) begin
          if (read_en[0] && read_addr == wr_addr[band]) begin
            $fdisplay(out_file, "ERROR band %0d reads and writes address %0d in one cycle at cycle %0d", band, read_addr, cycle);
          end
          memory[wr_addr[band]] = writes[band][write_index[band]][31:0];
          marked[wr_addr[band]] = writes[band][write_index[band]][32];
          wr_addr[band] <= wr_addr[band] + 9'd1;
          if (writes[band][write_index[band]][32]) begin
            mark_addr[band] <= wr_addr[band];
            mark_seen[band] <= 1'b1;
          end else if (wr_addr[band] + 9'd1 == mark_addr[band]) begin
            mark_seen[band] <= 1'b0;
          end
          overrun = armed && (wr_addr[band] - after_read == 9'd511);
          write_index[band] = write_index[band] + 1;
        end

        // Arm on reads, disarm on overflow, and a read at the overflowing edge keeps the arming
        if (overrun) begin
          fifo_ovf[band] <= 1'b1;
          armed          <= 1'b0;
        end
        if (read_en[0]) begin
          armed      <= 1'b1;
          after_read <= read_addr + 9'd1;
        end

        // Restart and BIST clear the pointers
        if (restart[band] || band_bist_start[band]) begin
          wr_addr[band]   <= '0;
          mark_seen[band] <= 1'b0;
          armed           <= 1'b0;
        end
        if (band_bist_start[band]) begin
          bist_count <= 2600;
          band_bist_done[band] <= 1'b0;
        end else if (bist_count == 1) begin
          bist_count <= 0;
          band_bist_done[band] <= 1'b1;
        end else if (bist_count != 0) begin
          bist_count <= bist_count - 1;
        end
      end
    end
  end

  // Play the event schedule
  always @(posedge clk) begin
    if (rst_n) begin
      restart           <= '0;
      frame_write       <= '0;
      bist_pin          <= 1'b0;
      status_command    <= 1'b0;
      telemetry_command <= 1'b0;
      while (event_index < EVENTS && events[event_index] !== 64'bx
             && int'(events[event_index][63:40]) == cycle) begin
        case (events[event_index][39:32])
          8'd1: frm_lock          <= events[event_index][3:0];
          8'd2: restart           <= events[event_index][3:0];
          8'd3: bist_pin          <= 1'b1;
          8'd4: ready_percent     = int'(events[event_index][31:0]);
          8'd5: status_command    <= 1'b1;
          8'd6: begin
            telemetry_command <= 1'b1;
            telemetry_address <= events[event_index][3:0];
          end
          8'd7: data_words        <= events[event_index][7:0];
          8'd8: begin
            frame_write <= 4'hF;
            frame_bytes <= events[event_index][15:0];
          end
          8'd9: band_bist_fail    <= events[event_index][7:0];
          8'd10: stop_cycle       = cycle;
          8'd11: reset_cycles     = int'(events[event_index][31:0]);
          default: begin
          end
        endcase
        event_index = event_index + 1;
      end
      m_axis_tready <= ($urandom % 100) < ready_percent;
      cycle <= cycle + 1;
    end
  end

  // Pulse the reset in mid-traffic
  always @(negedge clk) begin
    if (reset_cycles > 0 && rst_n) begin
      rst_n = 1'b0;
      $fdisplay(out_file, "reset %0d", cycle);
      in_packet = 1'b0;
    end else if (reset_cycles > 0) begin
      reset_cycles = reset_cycles - 1;
      if (reset_cycles == 0) begin
        rst_n = 1'b1;
      end
    end
  end

  // Log the output stream and check that tvalid holds inside a packet
  always @(posedge clk) begin
    if (!rst_n && m_axis_tvalid) begin
      $fdisplay(out_file, "ERROR tvalid during reset at cycle %0d", cycle);
    end
    if (rst_n) begin
      if (in_packet && !m_axis_tvalid) begin
        $fdisplay(out_file, "ERROR tvalid fell inside a packet at cycle %0d", cycle);
      end
      if (m_axis_tvalid && m_axis_tready) begin
        $fdisplay(out_file, "%0d %02h %0d", cycle, m_axis_tdata, m_axis_tlast);
        in_packet = !m_axis_tlast;
      end
      if (bist_done && !tb_bist_done_last) begin
        $fdisplay(out_file, "bist_done %0d %0d", cycle, bist_fail);
      end
      tb_bist_done_last = bist_done;
    end
  end

  // Log each alignment with the restart notices of its cycle, and each merged set
  always @(posedge clk) begin
    if (rst_n && align_request) begin
      $fdisplay(out_file, "align %0d %b", cycle, u_deskew_reader.restart_q);
    end
    if (rst_n && merge_load) begin
      $fdisplay(out_file, "merge %0d", cycle);
    end
  end

  // Log each restart notice that the reader sees, and whether every other alignment condition holds then
  always @(posedge clk) begin
    if (rst_n && u_deskew_reader.restart_q != 4'd0) begin
      $fdisplay(out_file, "notice %0d %b %0d", cycle, u_deskew_reader.restart_q,
                !u_deskew_reader.aligned && u_deskew_reader.fresh == 4'hF && u_deskew_reader.frame_lock == 4'hF
                && !bist_hold && !boundary_pending && u_deskew_reader.block == 5'd0 && !u_deskew_reader.bist_stop_q);
    end
  end

  initial begin
    for (int band = 0; band < 4; band++) begin
      if (!$value$plusargs($sformatf("band%0d=%%s", band), path)) begin
        $display("missing band schedule");
        $fatal(1);
      end
      case (band)
        0: $readmemh(path, writes0);
        1: $readmemh(path, writes1);
        2: $readmemh(path, writes2);
        default: $readmemh(path, writes3);
      endcase
      write_index[band] = 0;
    end
    for (int index = 0; index < WRITES; index++) begin
      writes[0][index] = writes0[index];
      writes[1][index] = writes1[index];
      writes[2][index] = writes2[index];
      writes[3][index] = writes3[index];
    end
    if (!$value$plusargs("events=%s", path)) begin
      $display("missing event schedule");
      $fatal(1);
    end
    $readmemh(path, events);
    if (!$value$plusargs("out=%s", path)) begin
      $display("missing output path");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    out_file = $fopen(path, "w");
    event_index = 0;
    cycle = 0;
    stop_cycle = 0;
    ready_percent = 100;
    reset_cycles = 0;
    in_packet = 1'b0;
    tb_bist_done_last = 1'b0;
    rst_n = 1'b0;
    frm_lock = '0;
    tim_lock = 4'b1011;
    car_lock = 4'b0111;
    restart = '0;
    frame_write = '0;
    frame_bytes = '0;
    bist_pin = 1'b0;
    status_command = 1'b0;
    telemetry_command = 1'b0;
    telemetry_address = '0;
    data_words = 8'd16;
    band_bist_fail = '0;
    m_axis_tready = 1'b1;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    while (stop_cycle == 0 && cycle < 2000000) begin
      @(posedge clk);
    end
    $fdisplay(out_file, "end %0d", cycle);
    $fclose(out_file);
    $finish;
  end

endmodule
