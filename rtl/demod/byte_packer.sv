// Dibits to FIFO words
module byte_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,

  input  logic        dibit_valid,
  input  logic [1:0]  dibit,
  input  logic        marker,

  output logic        word_valid,
  output logic [31:0] word,
  output logic        word_mark
);

  logic [3:0] position;
  logic [3:0] slot;
  logic       mark_first;
  logic       word_clk;

  // a marker starts a new word
  assign slot = marker ? 4'd0 : position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position   <= 4'd0;
      mark_first <= 1'b0;
      word_valid <= 1'b0;
      word_mark  <= 1'b0;
    end else if (restart) begin
      position   <= 4'd0;
      mark_first <= 1'b0;
      word_valid <= 1'b0;
      word_mark  <= 1'b0;
    end else begin
      word_valid <= dibit_valid && (slot == 4'd15);
      if (dibit_valid) begin
        position <= slot + 4'd1;
        if (slot == 4'd0) begin
          mark_first <= marker;
        end
        if (slot == 4'd15) begin
          word_mark <= mark_first;
        end
      end
    end
  end

  // shift dibits in from the right, so the first one ends in bits 31:30
  clk_gate u_word_gate (
    .clk         (clk),
    .enable      (dibit_valid || restart),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 32'd0;
    end else if (restart) begin
      word <= 32'd0;
    end else begin
      word <= {word[29:0], dibit};
    end
  end

endmodule
