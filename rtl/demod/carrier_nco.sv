// Carrier NCO with quarter-wave sine table
module carrier_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,

  input  logic        ctrl_valid,
  input  logic signed [23:0] ctrl,

  output logic signed [8:0] cos_value,
  output logic signed [8:0] sin_value,
  output logic [15:0] car_phase
);

  logic        phase_valid;
  logic        phase_clk;
  logic [23:0] phase;
  logic [7:0]  cos_address;
  logic        table_clk;

  // phase accumulator, one step per symbol
  clk_gate u_phase_gate (
    .clk         (clk),
    .enable      (ctrl_valid | restart),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (restart) begin
      phase <= '0;
    end else begin
      phase <= phase + ctrl;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
    end else if (restart) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= ctrl_valid;
    end
  end

  // table lookup
  assign cos_address = phase[23:16] + 8'd64;

  clk_gate u_table_gate (
    .clk         (clk),
    .enable      (phase_valid | restart),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_value <= 9'sd255;
      sin_value <= 9'sd0;
    end else if (restart) begin
      cos_value <= 9'sd255;
      sin_value <= 9'sd0;
    end else begin
      cos_value <= sine(cos_address);
      sin_value <= sine(phase[23:16]);
    end
  end

  assign car_phase = phase[23:8];

  function automatic logic signed [8:0] sine(input logic [7:0] angle);
    logic [5:0] index;
    logic [7:0] magnitude;
    index = angle[6] ? 6'd0 - angle[5:0] : angle[5:0];
    if (angle[6] && angle[5:0] == 6'd0) begin
      magnitude = 8'd255;
    end else begin
      magnitude = quarter(index);
    end
    return angle[7] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  endfunction

  // round(255 sin(2 pi k / 256)) for k = 0 to 63
  function automatic logic [7:0] quarter(input logic [5:0] index);
    case (index)
      6'd0: return 8'd0;
      6'd1: return 8'd6;
      6'd2: return 8'd13;
      6'd3: return 8'd19;
      6'd4: return 8'd25;
      6'd5: return 8'd31;
      6'd6: return 8'd37;
      6'd7: return 8'd44;
      6'd8: return 8'd50;
      6'd9: return 8'd56;
      6'd10: return 8'd62;
      6'd11: return 8'd68;
      6'd12: return 8'd74;
      6'd13: return 8'd80;
      6'd14: return 8'd86;
      6'd15: return 8'd92;
      6'd16: return 8'd98;
      6'd17: return 8'd103;
      6'd18: return 8'd109;
      6'd19: return 8'd115;
      6'd20: return 8'd120;
      6'd21: return 8'd126;
      6'd22: return 8'd131;
      6'd23: return 8'd136;
      6'd24: return 8'd142;
      6'd25: return 8'd147;
      6'd26: return 8'd152;
      6'd27: return 8'd157;
      6'd28: return 8'd162;
      6'd29: return 8'd167;
      6'd30: return 8'd171;
      6'd31: return 8'd176;
      6'd32: return 8'd180;
      6'd33: return 8'd185;
      6'd34: return 8'd189;
      6'd35: return 8'd193;
      6'd36: return 8'd197;
      6'd37: return 8'd201;
      6'd38: return 8'd205;
      6'd39: return 8'd208;
      6'd40: return 8'd212;
      6'd41: return 8'd215;
      6'd42: return 8'd219;
      6'd43: return 8'd222;
      6'd44: return 8'd225;
      6'd45: return 8'd228;
      6'd46: return 8'd231;
      6'd47: return 8'd233;
      6'd48: return 8'd236;
      6'd49: return 8'd238;
      6'd50: return 8'd240;
      6'd51: return 8'd242;
      6'd52: return 8'd244;
      6'd53: return 8'd246;
      6'd54: return 8'd247;
      6'd55: return 8'd249;
      6'd56: return 8'd250;
      6'd57: return 8'd251;
      6'd58: return 8'd252;
      6'd59: return 8'd253;
      6'd60: return 8'd254;
      6'd61: return 8'd254;
      6'd62: return 8'd255;
      6'd63: return 8'd255;
    endcase
  endfunction

endmodule
