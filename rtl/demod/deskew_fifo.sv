// Deskew FIFO
module deskew_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,

  input  logic        word_valid,
  input  logic [31:0] word,
  input  logic        word_mark,

  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic        read_valid,
  output logic [31:0] read_word,
  output logic        read_mark,

  output logic [8:0]  wr_addr,
  output logic [8:0]  mark_addr,
  output logic        mark_seen,
  output logic        overflow,
  output logic        marker_written,

  input  logic        bist_start,
  output logic        bist_done,
  output logic [1:0]  bist_fail
);

  localparam int MARKS = 8;

  logic              restart_seen;
  logic [1:0]        bank_active;
  logic [1:0]        bank_done;
  logic [1:0]        bank_fail;
  logic              bist_taken;
  logic              bist_active;
  logic              function_idle;
  logic              clear;
  logic              read_accept;
  logic              write_accept;

  logic [8:0]        mark_table [MARKS];
  logic [MARKS-1:0]  mark_valid;
  logic [2:0]        mark_next;
  logic [MARKS-1:0]  mark_match;
  logic              mark_hit;

  logic              armed;
  logic [8:0]        read_after;
  logic [8:0]        wr_addr_ahead;
  logic              mark_expires;
  logic              overrun;

  logic              read1_valid;
  logic              read1_bank;
  logic              read1_mark;
  logic              read2_bank;
  logic [31:0]       bank_data [2];

  // A read sampled while the restart was already high is ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_seen <= 1'b0;
    end else begin
      restart_seen <= restart;
    end
  end

  // accept traffic outside restart and BIST
  assign bist_active   = |bank_active;
  assign function_idle = bist_start || bist_active;
  assign bist_taken    = bist_start && !bist_active;
  assign clear         = restart || bist_taken;
  assign read_accept   = rd_en && !restart_seen && !function_idle;
  assign write_accept  = word_valid && !restart && !function_idle;

  // compare the marker table
  always_comb begin
    for (int i = 0; i < MARKS; i++) begin
      mark_match[i] = mark_valid[i] && (mark_table[i] == rd_addr);
    end
  end

  assign mark_hit = |mark_match;

  // writer state
  assign wr_addr_ahead = wr_addr + 9'd1;
  assign mark_expires  = (wr_addr_ahead - mark_addr) == 9'd0;
  assign overrun       = armed && ((wr_addr - read_after) == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr        <= 9'd0;
      mark_addr      <= 9'd0;
      mark_seen      <= 1'b0;
      overflow       <= 1'b0;
      marker_written <= 1'b0;
    end else if (clear) begin
      wr_addr        <= 9'd0;
      mark_addr      <= 9'd0;
      mark_seen      <= 1'b0;
      overflow       <= 1'b0;
      marker_written <= 1'b0;
    end else begin
      overflow       <= write_accept && overrun;
      marker_written <= write_accept && word_mark;
      if (write_accept) begin
        wr_addr <= wr_addr_ahead;
        if (word_mark) begin
          mark_addr <= wr_addr;
          mark_seen <= 1'b1;
        end else if (mark_expires) begin
          mark_seen <= 1'b0;
        end
      end
    end
  end

  // remember the marker words still in the buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < MARKS; i++) begin
        mark_table[i] <= 9'd0;
      end
      mark_valid <= '0;
      mark_next  <= 3'd0;
    end else if (clear) begin
      mark_valid <= '0;
      mark_next  <= 3'd0;
    end else if (write_accept) begin
      for (int i = 0; i < MARKS; i++) begin
        if (mark_table[i] == wr_addr) begin
          mark_valid[i] <= 1'b0;
        end
      end
      if (word_mark) begin
        mark_table[mark_next] <= wr_addr;
        mark_valid[mark_next] <= 1'b1;
        mark_next             <= mark_next + 3'd1;
      end
    end
  end

  // arm on reads, disarm on overflow
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed      <= 1'b0;
      read_after <= 9'd0;
    end else if (clear) begin
      armed      <= 1'b0;
      read_after <= 9'd0;
    end else if (read_accept) begin
      armed      <= 1'b1;
      read_after <= rd_addr + 9'd1;
    end else if (write_accept && overrun) begin
      armed      <= 1'b0;
    end
  end

  // read pipeline behind the SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read1_bank  <= 1'b0;
      read1_mark  <= 1'b0;
      read_valid  <= 1'b0;
      read2_bank  <= 1'b0;
      read_mark   <= 1'b0;
    end else begin
      read1_valid <= read_accept;
      read1_bank  <= rd_addr[8];
      read1_mark  <= mark_hit;
      read_valid  <= read1_valid;
      read2_bank  <= read1_bank;
      read_mark   <= read1_mark;
    end
  end

  assign read_word = read2_bank ? bank_data[1] : bank_data[0];

  // two SRAMs, address bit 8 selects
  fifo_bank u_bank0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write         (write_accept && !wr_addr[8]),
    .write_address (wr_addr[7:0]),
    .write_data    (word),
    .read          (read_accept && !rd_addr[8]),
    .read_address  (rd_addr[7:0]),
    .read_data     (bank_data[0]),
    .bist_start    (bist_start),
    .bist_active   (bank_active[0]),
    .bist_done     (bank_done[0]),
    .bist_fail     (bank_fail[0])
  );

  fifo_bank u_bank1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write         (write_accept && wr_addr[8]),
    .write_address (wr_addr[7:0]),
    .write_data    (word),
    .read          (read_accept && rd_addr[8]),
    .read_address  (rd_addr[7:0]),
    .read_data     (bank_data[1]),
    .bist_start    (bist_start),
    .bist_active   (bank_active[1]),
    .bist_done     (bank_done[1]),
    .bist_fail     (bank_fail[1])
  );

  // show the result cleared from the cycle that takes the start
  assign bist_done = &bank_done && !bist_taken;
  assign bist_fail = bist_taken ? 2'b00 : bank_fail;

endmodule
