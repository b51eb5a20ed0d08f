// Demodulator types and constants
package demod_pkg;

  localparam int COEF_BITS = 10;
  localparam int MAX_COEFS = 11;

  // band register fields, coefficient 0 in the low bits
  typedef struct packed {
    logic [8:0]                               car_lock_off;
    logic [8:0]                               car_lock_on;
    logic [3:0]                               tim_lock_off;
    logic [3:0]                               tim_lock_on;
    logic signed [15:0]                       car_freq;
    logic [3:0]                               car_ki;
    logic [3:0]                               car_kp;
    logic [3:0]                               tim_ki;
    logic [3:0]                               tim_kp;
    logic [MAX_COEFS-1:0][COEF_BITS-1:0]      coef;
  } dsp_config_t;

  localparam int DSP_CONFIG_BITS = 168;

  // Reset coefficients h[0] (outer) to h[(taps-1)/2] (centre) of a unit-energy
  // root-raised-cosine, rolloff 0.35. The values are written by
  // reset_coefficients() in cdm_model.demod_dsp, which the unit test compares.
  function automatic logic signed [COEF_BITS-1:0] mf_reset_coef(input int taps, input int index);
    logic signed [COEF_BITS-1:0] value;
    value = '0;
    case (taps)
      13: begin
        case (index)
          0: value = -10'sd9;
          1: value = 10'sd9;
          2: value = 10'sd21;
          3: value = -10'sd49;
          4: value = -10'sd31;
          5: value = 10'sd220;
          6: value = 10'sd397;
          default: value = '0;
        endcase
      end
      15: begin
        case (index)
          0: value = 10'sd3;
          1: value = -10'sd9;
          2: value = 10'sd9;
          3: value = 10'sd21;
          4: value = -10'sd49;
          5: value = -10'sd31;
          6: value = 10'sd220;
          7: value = 10'sd397;
          default: value = '0;
        endcase
      end
      17: begin
        case (index)
          0: value = 10'sd1;
          1: value = 10'sd3;
          2: value = -10'sd9;
          3: value = 10'sd9;
          4: value = 10'sd21;
          5: value = -10'sd49;
          6: value = -10'sd31;
          7: value = 10'sd220;
          8: value = 10'sd397;
          default: value = '0;
        endcase
      end
      19: begin
        case (index)
          0: value = -10'sd4;
          1: value = 10'sd1;
          2: value = 10'sd3;
          3: value = -10'sd9;
          4: value = 10'sd9;
          5: value = 10'sd21;
          6: value = -10'sd49;
          7: value = -10'sd31;
          8: value = 10'sd220;
          9: value = 10'sd397;
          default: value = '0;
        endcase
      end
      21: begin
        case (index)
          0: value = 10'sd3;
          1: value = -10'sd4;
          2: value = 10'sd1;
          3: value = 10'sd3;
          4: value = -10'sd9;
          5: value = 10'sd9;
          6: value = 10'sd21;
          7: value = -10'sd49;
          8: value = -10'sd31;
          9: value = 10'sd220;
          10: value = 10'sd397;
          default: value = '0;
        endcase
      end
      default: value = '0;
    endcase
    return value;
  endfunction

endpackage
