// Band word merger
module merger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             load,
  input  logic [3:0][31:0] band_word,
  input  logic             discard,

  output logic             loaded,
  output logic             wr_valid,
  output logic [31:0]      wr_data
);

  logic        merge_clk;
  logic [31:0] merged [4];
  logic        pending;
  logic [1:0]  index;

  clk_gate u_merge_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  // Gather byte j of every band, band 0 in the first byte
  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int word = 0; word < 4; word++) begin
        merged[word] <= '0;
      end
    end else begin
      for (int word = 0; word < 4; word++) begin
        for (int band = 0; band < 4; band++) begin
          merged[word][31 - 8 * band -: 8] <= band_word[band][31 - 8 * word -: 8];
        end
      end
    end
  end

  // Write the four merged words on consecutive cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      index   <= '0;
      loaded  <= 1'b0;
    end else begin
      loaded <= load;
      if (load) begin
        pending <= 1'b1;
        index   <= '0;
      end else if (discard) begin
        pending <= 1'b0;
      end else if (pending) begin
        index <= index + 2'd1;
        if (index == 2'd3) begin
          pending <= 1'b0;
        end
      end
    end
  end

  assign wr_valid = pending && !discard;
  assign wr_data  = merged[index];

endmodule
