// Aalborg-CDM top level
module cdm_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_valid,
  input  logic        smp_cfg,

  output logic [7:0]  m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        bist_start,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  output logic        bist_done,
  output logic        bist_fail
);

  logic             core_rst_n;

  logic             sample_valid;
  logic [11:0]      sample_i;
  logic [11:0]      sample_q;
  logic             cfg_valid;
  logic [23:0]      cfg_word;

  logic [3:0]       sb_valid;
  logic [3:0][13:0] sb_i;
  logic [3:0][13:0] sb_q;

  logic [3:0]       cfg_we;
  logic [7:0]       cfg_addr;
  logic [15:0]      cfg_wdata;
  logic [3:0]       restart;
  logic [3:0]       frame_write;
  logic             bist_command;
  logic             status_command;
  logic             telemetry_command;
  logic [3:0]       telemetry_address;
  logic [7:0]       data_words;
  logic [7:0]       drop_count;

  logic [3:0]       rd_en;
  logic [3:0][8:0]  rd_addr;
  logic [3:0][31:0] rd_data;
  logic [3:0]       rd_mark;
  logic [3:0][8:0]  wr_addr;
  logic [3:0][8:0]  mark_addr;
  logic [3:0]       mark_seen;
  logic [3:0]       tim_lock;
  logic [3:0]       car_lock;
  logic [3:0]       frm_lock;
  logic [3:0]       fifo_ovf;
  logic [3:0][3:0]  st_addr;
  logic [3:0][15:0] st_data;
  logic [3:0]       band_bist_start;
  logic [3:0]       band_bist_done;
  logic [3:0][1:0]  band_bist_fail;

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
  logic [9:0]       result_fail;
  logic             result_request;
  logic             result_sent;
  logic             boundary_pending;

  logic             out_valid;
  logic [7:0]       out_data;
  logic             out_last;
  logic             out_ready;

  // Synchronise the reset for the top and every band
  rst_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  link_rx u_link_rx (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_valid    (smp_valid),
    .smp_cfg      (smp_cfg),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .cfg_valid    (cfg_valid),
    .cfg_word     (cfg_word)
  );

  channelizer u_channelizer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sb_valid     (sb_valid),
    .sb_i         (sb_i),
    .sb_q         (sb_q)
  );

  cfg_parser u_cfg_parser (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cfg_valid         (cfg_valid),
    .cfg_word          (cfg_word),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .restart           (restart),
    .frame_write       (frame_write),
    .bist_command      (bist_command),
    .status_command    (status_command),
    .telemetry_command (telemetry_command),
    .telemetry_address (telemetry_address),
    .data_words        (data_words),
    .drop_count        (drop_count)
  );

  // Four bands, band 0 at the south
  cdm_demod u_band0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .sb_i       (sb_i[0]),
    .sb_q       (sb_q[0]),
    .sb_valid   (sb_valid[0]),
    .cfg_we     (cfg_we[0]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .rd_en      (rd_en[0]),
    .rd_addr    (rd_addr[0]),
    .rd_data    (rd_data[0]),
    .rd_mark    (rd_mark[0]),
    .wr_addr    (wr_addr[0]),
    .mark_addr  (mark_addr[0]),
    .mark_seen  (mark_seen[0]),
    .tim_lock   (tim_lock[0]),
    .car_lock   (car_lock[0]),
    .frm_lock   (frm_lock[0]),
    .fifo_ovf   (fifo_ovf[0]),
    .st_addr    (st_addr[0]),
    .st_data    (st_data[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .bist_start (band_bist_start[0]),
    .bist_done  (band_bist_done[0]),
    .bist_fail  (band_bist_fail[0])
  );

  cdm_demod u_band1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .sb_i       (sb_i[1]),
    .sb_q       (sb_q[1]),
    .sb_valid   (sb_valid[1]),
    .cfg_we     (cfg_we[1]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .rd_en      (rd_en[1]),
    .rd_addr    (rd_addr[1]),
    .rd_data    (rd_data[1]),
    .rd_mark    (rd_mark[1]),
    .wr_addr    (wr_addr[1]),
    .mark_addr  (mark_addr[1]),
    .mark_seen  (mark_seen[1]),
    .tim_lock   (tim_lock[1]),
    .car_lock   (car_lock[1]),
    .frm_lock   (frm_lock[1]),
    .fifo_ovf   (fifo_ovf[1]),
    .st_addr    (st_addr[1]),
    .st_data    (st_data[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .bist_start (band_bist_start[1]),
    .bist_done  (band_bist_done[1]),
    .bist_fail  (band_bist_fail[1])
  );

  cdm_demod u_band2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .sb_i       (sb_i[2]),
    .sb_q       (sb_q[2]),
    .sb_valid   (sb_valid[2]),
    .cfg_we     (cfg_we[2]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .rd_en      (rd_en[2]),
    .rd_addr    (rd_addr[2]),
    .rd_data    (rd_data[2]),
    .rd_mark    (rd_mark[2]),
    .wr_addr    (wr_addr[2]),
    .mark_addr  (mark_addr[2]),
    .mark_seen  (mark_seen[2]),
    .tim_lock   (tim_lock[2]),
    .car_lock   (car_lock[2]),
    .frm_lock   (frm_lock[2]),
    .fifo_ovf   (fifo_ovf[2]),
    .st_addr    (st_addr[2]),
    .st_data    (st_data[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .bist_start (band_bist_start[2]),
    .bist_done  (band_bist_done[2]),
    .bist_fail  (band_bist_fail[2])
  );

  cdm_demod u_band3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .sb_i       (sb_i[3]),
    .sb_q       (sb_q[3]),
    .sb_valid   (sb_valid[3]),
    .cfg_we     (cfg_we[3]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .rd_en      (rd_en[3]),
    .rd_addr    (rd_addr[3]),
    .rd_data    (rd_data[3]),
    .rd_mark    (rd_mark[3]),
    .wr_addr    (wr_addr[3]),
    .mark_addr  (mark_addr[3]),
    .mark_seen  (mark_seen[3]),
    .tim_lock   (tim_lock[3]),
    .car_lock   (car_lock[3]),
    .frm_lock   (frm_lock[3]),
    .fifo_ovf   (fifo_ovf[3]),
    .st_addr    (st_addr[3]),
    .st_data    (st_data[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16]),
    .bist_start (band_bist_start[3]),
    .bist_done  (band_bist_done[3]),
    .bist_fail  (band_bist_fail[3])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[3:0] = 4'd0;

  deskew_reader u_deskew_reader (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .wr_addr          (wr_addr),
    .mark_addr        (mark_addr),
    .mark_seen        (mark_seen),
    .frm_lock         (frm_lock),
    .fifo_ovf         (fifo_ovf),
    .rd_data          (rd_data),
    .rd_mark          (rd_mark),
    .rd_en            (rd_en),
    .rd_addr          (rd_addr),
    .restart          (restart),
    .frame_write      (frame_write),
    .frame_bytes      (cfg_wdata),
    .bist_stop        (bist_stop),
    .bist_hold        (bist_hold),
    .boundary_pending (boundary_pending),
    .room_ok          (room_ok),
    .issue            (issue),
    .discard          (discard),
    .flush            (flush),
    .merge_load       (merge_load),
    .merge_data       (merge_data),
    .event_request    (event_request),
    .align_request    (align_request),
    .status_causes    (status_causes),
    .status_bands     (status_bands),
    .aligned          (aligned),
    .frame_lock       (frame_lock)
  );

  merger u_merger (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .load      (merge_load),
    .band_word (merge_data),
    .discard   (discard),
    .loaded    (merge_loaded),
    .wr_valid  (wr_valid),
    .wr_data   (wr_data)
  );

  // Check the deskew read: a merged set loads exactly six cycles after its launch in all four bands
  read_latency: assert property (@(posedge clk) !core_rst_n || !merge_loaded || ($past(rd_en, 6) == 4'hF));

  out_buffer u_out_buffer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .reserve    (issue),
    .discard    (discard),
    .flush      (flush),
    .room_ok    (room_ok),
    .wr_valid   (wr_valid),
    .wr_data    (wr_data),
    .held       (held),
    .head_valid (head_valid),
    .head_data  (head_data),
    .take       (take),
    .bist_start (top_bist_start),
    .bist_done  (top_bist_done),
    .bist_fail  (top_bist_fail)
  );

  packetizer u_packetizer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .data_words        (data_words),
    .held              (held),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .take              (take),
    .flush             (flush),
    .event_request     (event_request),
    .align_request     (align_request),
    .status_causes     (status_causes),
    .status_bands      (status_bands),
    .status_command    (status_command),
    .aligned           (aligned),
    .frame_lock        (frame_lock),
    .tim_lock          (tim_lock),
    .car_lock          (car_lock),
    .drop_count        (drop_count),
    .telemetry_command (telemetry_command),
    .telemetry_address (telemetry_address),
    .st_addr           (st_addr),
    .st_data           (st_data),
    .result_request    (result_request),
    .result_fail       (result_fail),
    .result_done       (bist_done),
    .result_sent       (result_sent),
    .boundary_pending  (boundary_pending),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_last          (out_last),
    .out_ready         (out_ready)
  );

  axis_out u_axis_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (out_valid),
    .in_data       (out_data),
    .in_last       (out_last),
    .in_ready      (out_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  bist_ctrl u_bist_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bist_start     (bist_start),
    .bist_command   (bist_command),
    .restart        (restart),
    .stop           (bist_stop),
    .hold           (bist_hold),
    .band_start     (band_bist_start),
    .top_start      (top_bist_start),
    .band_done      (band_bist_done),
    .band_fail      (band_bist_fail),
    .top_done       (top_bist_done),
    .top_fail       (top_bist_fail),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .result_fail    (result_fail),
    .result_request (result_request),
    .result_sent    (result_sent)
  );

endmodule
