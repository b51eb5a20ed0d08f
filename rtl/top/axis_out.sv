// AXI4-Stream output stage
module axis_out (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       in_valid,
  input  logic [7:0] in_data,
  input  logic       in_last,
  output logic       in_ready,

  output logic [7:0] m_axis_tdata,
  output logic       m_axis_tvalid,
  output logic       m_axis_tlast,
  input  logic       m_axis_tready
);

  logic       skid_valid;
  logic [7:0] skid_data;
  logic       skid_last;

  // Take a byte only while the skid register is free, so tready reaches no further
  assign in_ready = !skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= '0;
      m_axis_tlast  <= 1'b0;
      skid_valid    <= 1'b0;
      skid_data     <= '0;
      skid_last     <= 1'b0;
    end else if (m_axis_tready || !m_axis_tvalid) begin
      if (skid_valid) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata  <= skid_data;
        m_axis_tlast  <= skid_last;
        skid_valid    <= 1'b0;
      end else begin
        m_axis_tvalid <= in_valid;
        m_axis_tdata  <= in_data;
        m_axis_tlast  <= in_last;
      end
    end else if (in_valid && !skid_valid) begin
      skid_valid <= 1'b1;
      skid_data  <= in_data;
      skid_last  <= in_last;
    end
  end

endmodule
