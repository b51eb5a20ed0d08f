// Demodulator partition
module cdm_demod #(
  parameter int MF_TAPS = 13
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [13:0] sb_i,
  input  logic [13:0] sb_q,
  input  logic        sb_valid,

  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,

  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  output logic        rd_mark,

  output logic [8:0]  wr_addr,
  output logic [8:0]  mark_addr,
  output logic        mark_seen,

  output logic        tim_lock,
  output logic        car_lock,
  output logic        frm_lock,
  output logic        fifo_ovf,

  input  logic [3:0]  st_addr,
  output logic [15:0] st_data,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        bist_start,
  output logic        bist_done,
  output logic [1:0]  bist_fail
);

  // input port registers
  logic [13:0] sb_i_q;
  logic [13:0] sb_q_q;
  logic        sb_valid_q;
  logic        cfg_we_q;
  logic [7:0]  cfg_addr_q;
  logic [15:0] cfg_wdata_q;
  logic        rd_en_q;
  logic [8:0]  rd_addr_q;
  logic [3:0]  st_addr_q;
  logic        bist_start_q;

  // configuration
  logic [15:0] frame_bytes;
  logic        band_restart;
  logic [demod_pkg::DSP_CONFIG_BITS-1:0] dsp_config;
  logic        restart_seen;

  // demodulator
  logic        sample_valid;
  logic [1:0]  sym_dibit;
  logic        sym_valid;
  logic        tim_lock_int;
  logic        car_lock_int;
  logic [15:0] tim_freq;
  logic [15:0] car_freq;
  logic [15:0] car_phase;

  // frame sync and packer
  logic        dibit_valid;
  logic [1:0]  dibit;
  logic        marker;
  logic        frm_lock_int;
  logic        word_valid;
  logic [31:0] word;
  logic        word_mark;

  // FIFO
  logic        bist_request;
  logic        read_valid;
  logic [31:0] read_word;
  logic        read_mark;
  logic [8:0]  wr_addr_int;
  logic [8:0]  mark_addr_int;
  logic        mark_seen_int;
  logic        overflow;
  logic        marker_written;
  logic        bist_done_int;
  logic [1:0]  bist_fail_int;
  logic [15:0] status_word;
  logic        read_port_clk;

  // Scan is inserted by the flow, so the RTL chain ends are unused.
  assign scan_out = 4'd0;

  // register the inputs at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_i_q       <= 14'd0;
      sb_q_q       <= 14'd0;
      sb_valid_q   <= 1'b0;
      cfg_we_q     <= 1'b0;
      cfg_addr_q   <= 8'd0;
      cfg_wdata_q  <= 16'd0;
      rd_en_q      <= 1'b0;
      rd_addr_q    <= 9'd0;
      st_addr_q    <= 4'd0;
      bist_start_q <= 1'b0;
    end else begin
      sb_i_q       <= sb_i;
      sb_q_q       <= sb_q;
      sb_valid_q   <= sb_valid;
      cfg_we_q     <= cfg_we;
      cfg_addr_q   <= cfg_addr;
      cfg_wdata_q  <= cfg_wdata;
      rd_en_q      <= rd_en;
      rd_addr_q    <= rd_addr;
      st_addr_q    <= st_addr;
      bist_start_q <= bist_start;
    end
  end

  // Inputs sampled while the restart is high are dropped one cycle later, so delay the restart to match.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_seen <= 1'b0;
    end else begin
      restart_seen <= band_restart;
    end
  end

  assign sample_valid = sb_valid_q && !restart_seen;
  assign bist_request = bist_start_q && !restart_seen;

  // band registers
  cfg_regs #(
    .MF_TAPS (MF_TAPS)
  ) u_cfg (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_we       (cfg_we_q),
    .cfg_addr     (cfg_addr_q),
    .cfg_wdata    (cfg_wdata_q),
    .frame_bytes  (frame_bytes),
    .band_restart (band_restart),
    .dsp_config   (dsp_config)
  );

  // matched filter, timing and carrier loops
  demod_chain #(
    .MF_TAPS (MF_TAPS)
  ) u_chain (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .band_restart (band_restart),
    .sb_i         (sb_i_q),
    .sb_q         (sb_q_q),
    .sb_valid     (sample_valid),
    .dsp_config   (dsp_config),
    .sym_dibit    (sym_dibit),
    .sym_valid    (sym_valid),
    .tim_lock     (tim_lock_int),
    .car_lock     (car_lock_int),
    .tim_freq     (tim_freq),
    .car_freq     (car_freq),
    .car_phase    (car_phase)
  );

  // frame sync
  frame_sync u_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .restart     (band_restart),
    .frame_bytes (frame_bytes),
    .sym_valid   (sym_valid),
    .sym_dibit   (sym_dibit),
    .dibit_valid (dibit_valid),
    .dibit       (dibit),
    .marker      (marker),
    .frm_lock    (frm_lock_int)
  );

  // pack words
  byte_packer u_packer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .restart     (band_restart),
    .dibit_valid (dibit_valid),
    .dibit       (dibit),
    .marker      (marker),
    .word_valid  (word_valid),
    .word        (word),
    .word_mark   (word_mark)
  );

  // deskew FIFO with its SRAMs and BIST engines
  deskew_fifo u_fifo (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .restart        (band_restart),
    .word_valid     (word_valid),
    .word           (word),
    .word_mark      (word_mark),
    .rd_en          (rd_en_q),
    .rd_addr        (rd_addr_q),
    .read_valid     (read_valid),
    .read_word      (read_word),
    .read_mark      (read_mark),
    .wr_addr        (wr_addr_int),
    .mark_addr      (mark_addr_int),
    .mark_seen      (mark_seen_int),
    .overflow       (overflow),
    .marker_written (marker_written),
    .bist_start     (bist_request),
    .bist_done      (bist_done_int),
    .bist_fail      (bist_fail_int)
  );

  // status registers
  status #(
    .MF_TAPS (MF_TAPS)
  ) u_status (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .restart        (band_restart),
    .st_addr        (st_addr_q),
    .status_word    (status_word),
    .tim_lock       (tim_lock_int),
    .car_lock       (car_lock_int),
    .frm_lock       (frm_lock_int),
    .tim_freq       (tim_freq),
    .car_freq       (car_freq),
    .car_phase      (car_phase),
    .marker_written (marker_written),
    .wr_addr        (wr_addr_int),
    .overflow       (overflow),
    .bist_done      (bist_done_int),
    .bist_fail      (bist_fail_int),
    .frame_bytes    (frame_bytes)
  );

  // register the read word at the pins
  clk_gate u_read_port_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (read_port_clk)
  );

  always_ff @(posedge read_port_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= 32'd0;
      rd_mark <= 1'b0;
    end else begin
      rd_data <= read_word;
      rd_mark <= read_mark;
    end
  end

  // register the other outputs at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr   <= 9'd0;
      mark_addr <= 9'd0;
      mark_seen <= 1'b0;
      tim_lock  <= 1'b0;
      car_lock  <= 1'b0;
      frm_lock  <= 1'b0;
      fifo_ovf  <= 1'b0;
      st_data   <= 16'd0;
      bist_done <= 1'b0;
      bist_fail <= 2'd0;
    end else begin
      wr_addr   <= wr_addr_int;
      mark_addr <= mark_addr_int;
      mark_seen <= mark_seen_int;
      tim_lock  <= tim_lock_int;
      car_lock  <= car_lock_int;
      frm_lock  <= frm_lock_int;
      fifo_ovf  <= overflow;
      st_data   <= status_word;
      bist_done <= bist_done_int;
      bist_fail <= bist_fail_int;
    end
  end

endmodule
