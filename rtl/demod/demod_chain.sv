// Demodulator chain of one band
module demod_chain #(
  parameter int MF_TAPS = 13
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        band_restart,
  input  logic [13:0] sb_i,
  input  logic [13:0] sb_q,
  input  logic        sb_valid,
  input  logic [demod_pkg::DSP_CONFIG_BITS-1:0] dsp_config,
  output logic [1:0]  sym_dibit,
  output logic        sym_valid,
  output logic        tim_lock,
  output logic        car_lock,
  output logic [15:0] tim_freq,
  output logic [15:0] car_freq,
  output logic [15:0] car_phase
);

  import demod_pkg::*;

  dsp_config_t config_word;

  logic        mf_valid;
  logic signed [11:0] mf_i;
  logic signed [11:0] mf_q;

  logic        first;
  logic [7:0]  mu_first;
  logic        on_first;
  logic        second;
  logic [7:0]  mu_second;
  logic        on_second;

  logic        interp_valid;
  logic        interp_on;
  logic signed [11:0] interp_i;
  logic signed [11:0] interp_q;

  logic signed [8:0] cos_value;
  logic signed [8:0] sin_value;
  logic        rot_valid;
  logic signed [11:0] rot_i;
  logic signed [11:0] rot_q;

  logic [3:0]  level;

  logic        ctrl_valid;
  logic signed [23:0] ctrl;

  assign config_word = dsp_config_t'(dsp_config);

  mf_rrc #(
    .MF_TAPS (MF_TAPS)
  ) u_mf_rrc (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .restart   (band_restart),
    .in_valid  (sb_valid & ~band_restart),
    .in_i      (sb_i),
    .in_q      (sb_q),
    .coef      (config_word.coef),
    .out_valid (mf_valid),
    .out_i     (mf_i),
    .out_q     (mf_q)
  );

  timing_loop u_timing_loop (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .restart      (band_restart),
    .kp           (config_word.tim_kp),
    .ki           (config_word.tim_ki),
    .level        (level),
    .mf_valid     (mf_valid),
    .interp_valid (interp_valid),
    .interp_on    (interp_on),
    .interp_i     (interp_i),
    .interp_q     (interp_q),
    .first        (first),
    .mu_first     (mu_first),
    .on_first     (on_first),
    .second       (second),
    .mu_second    (mu_second),
    .on_second    (on_second),
    .tim_freq     (tim_freq)
  );

  farrow_interp u_farrow_interp (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .restart   (band_restart),
    .mf_valid  (mf_valid),
    .mf_i      (mf_i),
    .mf_q      (mf_q),
    .first     (first),
    .mu_first  (mu_first),
    .on_first  (on_first),
    .second    (second),
    .mu_second (mu_second),
    .on_second (on_second),
    .out_valid (interp_valid),
    .out_on    (interp_on),
    .out_i     (interp_i),
    .out_q     (interp_q)
  );

  // The interpolator's output register is the derotator's input register.
  derotator u_derotator (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .restart   (band_restart),
    .in_valid  (interp_valid & interp_on),
    .in_i      (interp_i),
    .in_q      (interp_q),
    .cos_value (cos_value),
    .sin_value (sin_value),
    .out_valid (rot_valid),
    .out_i     (rot_i),
    .out_q     (rot_q)
  );

  carrier_loop u_carrier_loop (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .restart    (band_restart),
    .kp         (config_word.car_kp),
    .ki         (config_word.car_ki),
    .freq_init  (config_word.car_freq),
    .sym_valid  (rot_valid),
    .sym_i      (rot_i),
    .sym_q      (rot_q),
    .ctrl_valid (ctrl_valid),
    .ctrl       (ctrl),
    .car_freq   (car_freq)
  );

  carrier_nco u_carrier_nco (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .restart    (band_restart),
    .ctrl_valid (ctrl_valid),
    .ctrl       (ctrl),
    .cos_value  (cos_value),
    .sin_value  (sin_value),
    .car_phase  (car_phase)
  );

  lock_detect u_lock_detect (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .restart      (band_restart),
    .tim_lock_on  (config_word.tim_lock_on),
    .tim_lock_off (config_word.tim_lock_off),
    .car_lock_on  (config_word.car_lock_on),
    .car_lock_off (config_word.car_lock_off),
    .interp_valid (interp_valid),
    .interp_on    (interp_on),
    .interp_i     (interp_i),
    .interp_q     (interp_q),
    .sym_valid    (rot_valid),
    .sym_i        (rot_i),
    .sym_q        (rot_q),
    .tim_lock     (tim_lock),
    .car_lock     (car_lock),
    .level        (level)
  );

  // decisions: a bit is 1 when its rail is negative
  assign sym_dibit = {rot_i[11], rot_q[11]};
  assign sym_valid = rot_valid;

endmodule
