// Sample link receiver
module link_rx (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_valid,
  input  logic        smp_cfg,

  output logic        sample_valid,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,
  output logic        cfg_valid,
  output logic [23:0] cfg_word
);

  logic [11:0] pin_i;
  logic [11:0] pin_q;
  logic        pin_valid;
  logic        pin_cfg;

  // Capture the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_i     <= '0;
      pin_q     <= '0;
      pin_valid <= 1'b0;
      pin_cfg   <= 1'b0;
    end else begin
      pin_i     <= smp_i;
      pin_q     <= smp_q;
      pin_valid <= smp_valid;
      pin_cfg   <= smp_cfg;
    end
  end

  // A word flagged both ways is a sample
  assign sample_valid = pin_valid;
  assign sample_i     = pin_i;
  assign sample_q     = pin_q;
  assign cfg_valid    = pin_cfg && !pin_valid;
  assign cfg_word     = {pin_i, pin_q};

endmodule
