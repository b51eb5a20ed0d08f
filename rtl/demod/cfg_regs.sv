// Band registers
module cfg_regs #(
  parameter int MF_TAPS = 13
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [15:0] frame_bytes,
  output logic        band_restart,
  output logic [demod_pkg::DSP_CONFIG_BITS-1:0] dsp_config
);

  import demod_pkg::*;

  localparam int COEFS = (MF_TAPS + 1) / 2;

  localparam logic [7:0] ADDR_TIM_GAIN     = 8'h10;
  localparam logic [7:0] ADDR_CAR_GAIN     = 8'h11;
  localparam logic [7:0] ADDR_CAR_FREQ     = 8'h12;
  localparam logic [7:0] ADDR_TIM_LOCK     = 8'h13;
  localparam logic [7:0] ADDR_CAR_LOCK_ON  = 8'h14;
  localparam logic [7:0] ADDR_CAR_LOCK_OFF = 8'h15;
  localparam logic [7:0] ADDR_FRAME_BYTES  = 8'h1C;
  localparam logic [7:0] ADDR_COMMAND      = 8'h1F;

  dsp_config_t config_word;

  logic [COEFS-1:0][COEF_BITS-1:0] coef;
  logic [MAX_COEFS-1:0][COEF_BITS-1:0] coef_field;
  logic [7:0]  tim_gain;
  logic [7:0]  car_gain;
  logic [15:0] car_freq;
  logic [7:0]  tim_lock;
  logic [8:0]  car_lock_on;
  logic [8:0]  car_lock_off;
  logic        frame_ok;
  logic        restart_command;
  logic [3:0]  restart_count;

  // matched-filter coefficients
  for (genvar k = 0; k < COEFS; k++) begin : g_coef
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        coef[k] <= mf_reset_coef(MF_TAPS, k);
      end else if (cfg_we && cfg_addr == 8'(k)) begin
        coef[k] <= cfg_wdata[COEF_BITS-1:0];
      end
    end
  end

  // loop settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tim_gain <= 8'h32;
    end else if (cfg_we && cfg_addr == ADDR_TIM_GAIN) begin
      tim_gain <= cfg_wdata[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      car_gain <= 8'h73;
    end else if (cfg_we && cfg_addr == ADDR_CAR_GAIN) begin
      car_gain <= cfg_wdata[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      car_freq <= 16'd0;
    end else if (cfg_we && cfg_addr == ADDR_CAR_FREQ) begin
      car_freq <= cfg_wdata;
    end
  end

  // lock thresholds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tim_lock <= 8'h54;
    end else if (cfg_we && cfg_addr == ADDR_TIM_LOCK) begin
      tim_lock <= cfg_wdata[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      car_lock_on <= 9'd224;
    end else if (cfg_we && cfg_addr == ADDR_CAR_LOCK_ON) begin
      car_lock_on <= cfg_wdata[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      car_lock_off <= 9'd160;
    end else if (cfg_we && cfg_addr == ADDR_CAR_LOCK_OFF) begin
      car_lock_off <= cfg_wdata[8:0];
    end
  end

  // band frame length, a multiple of 4 from 256 up
  assign frame_ok = cfg_wdata[1:0] == 2'd0 && cfg_wdata[15:8] != 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_bytes <= 16'd8192;
    end else if (cfg_we && cfg_addr == ADDR_FRAME_BYTES && frame_ok) begin
      frame_bytes <= cfg_wdata;
    end
  end

  // restart pulse of 16 cycles
  assign restart_command = cfg_we && cfg_addr == ADDR_COMMAND && cfg_wdata[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_restart  <= 1'b0;
      restart_count <= 4'd0;
    end else if (restart_command) begin
      band_restart  <= 1'b1;
      restart_count <= 4'd15;
    end else if (band_restart) begin
      band_restart  <= restart_count != 4'd0;
      restart_count <= restart_count - 4'd1;
    end
  end

  // pack the configuration; coefficients beyond the filter's half read as 0
  for (genvar k = 0; k < MAX_COEFS; k++) begin : g_coef_field
    if (k < COEFS) begin : g_used
      assign coef_field[k] = coef[k];
    end else begin : g_unused
      assign coef_field[k] = '0;
    end
  end

  always_comb begin
    config_word              = '0;
    config_word.tim_kp       = tim_gain[3:0];
    config_word.tim_ki       = tim_gain[7:4];
    config_word.car_kp       = car_gain[3:0];
    config_word.car_ki       = car_gain[7:4];
    config_word.car_freq     = car_freq;
    config_word.tim_lock_on  = tim_lock[3:0];
    config_word.tim_lock_off = tim_lock[7:4];
    config_word.car_lock_on  = car_lock_on;
    config_word.car_lock_off = car_lock_off;
    config_word.coef         = coef_field;
  end

  assign dsp_config = config_word;

endmodule
