// One SRAM of the deskew FIFO with its BIST engine
module fifo_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,

  input  logic        bist_start,
  output logic        bist_active,
  output logic        bist_done,
  output logic        bist_fail
);

  logic        function_idle;
  logic        write_next;
  logic        write_men;
  logic [7:0]  write_address_q;
  logic [31:0] write_data_q;
  logic        write_clk;
  logic        read_men;
  logic        read_issued;
  logic        capture_b_enable;
  logic        capture_b_clk;
  logic        capture_a_clk;
  logic [31:0] capture_a;
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  logic        bist_en;
  logic        bist_a_men;
  logic        bist_a_wen;
  logic        bist_a_ren;
  logic        bist_b_men;
  logic        bist_b_wen;
  logic        bist_b_ren;
  logic [7:0]  bist_address;
  logic        bist_data;
  logic        bist_a_capture;
  logic        bist_b_capture;

  // Hold the functional ports idle from the BIST start until the engine hands the SRAM back.
  assign function_idle = bist_start || bist_active;

  // register the write at the SRAM pins
  assign write_next = write && !function_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_men       <= 1'b0;
      write_address_q <= 8'd0;
    end else begin
      write_men       <= write_next;
      write_address_q <= write_address;
    end
  end

  clk_gate u_write_gate (
    .clk         (clk),
    .enable      (write_next),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data_q <= 32'd0;
    end else begin
      write_data_q <= write_data;
    end
  end

  // The read address comes straight from the port register, which keeps the read at three cycles.
  assign read_men = read && !function_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read_men;
    end
  end

  // capture DOUT with no logic in front
  assign capture_b_enable = read_issued || bist_b_capture;

  clk_gate u_capture_b_gate (
    .clk         (clk),
    .enable      (capture_b_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_b_clk)
  );

  always_ff @(posedge capture_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 32'd0;
    end else begin
      read_data <= b_dout;
    end
  end

  clk_gate u_capture_a_gate (
    .clk         (clk),
    .enable      (bist_a_capture),
    .test_enable (scan_en),
    .gated_clk   (capture_a_clk)
  );

  always_ff @(posedge capture_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_a <= 32'd0;
    end else begin
      capture_a <= a_dout;
    end
  end

  // SRAM, port A writes and port B reads
  sram_2p_256x32 u_sram (
    .clk         (clk),
    .a_men       (write_men),
    .a_wen       (1'b1),
    .a_ren       (1'b0),
    .a_addr      (write_address_q),
    .a_din       (write_data_q),
    .a_bm        ({32{1'b1}}),
    .a_dout      (a_dout),
    .a_bist_en   (bist_en),
    .a_bist_men  (bist_a_men),
    .a_bist_wen  (bist_a_wen),
    .a_bist_ren  (bist_a_ren),
    .a_bist_addr (bist_address),
    .a_bist_din  ({32{bist_data}}),
    .a_bist_bm   ({32{1'b1}}),
    .b_men       (read_men),
    .b_wen       (1'b0),
    .b_ren       (1'b1),
    .b_addr      (read_address),
    .b_din       (32'd0),
    .b_bm        ({32{1'b1}}),
    .b_dout      (b_dout),
    .b_bist_en   (bist_en),
    .b_bist_men  (bist_b_men),
    .b_bist_wen  (bist_b_wen),
    .b_bist_ren  (bist_b_ren),
    .b_bist_addr (bist_address),
    .b_bist_din  ({32{bist_data}}),
    .b_bist_bm   ({32{1'b1}})
  );

  // March C- engine
  bist_engine u_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .active    (bist_active),
    .done      (bist_done),
    .fail      (bist_fail),
    .bist_en   (bist_en),
    .a_men     (bist_a_men),
    .a_wen     (bist_a_wen),
    .a_ren     (bist_a_ren),
    .b_men     (bist_b_men),
    .b_wen     (bist_b_wen),
    .b_ren     (bist_b_ren),
    .address   (bist_address),
    .data      (bist_data),
    .a_capture (bist_a_capture),
    .b_capture (bist_b_capture),
    .a_rdata   (capture_a),
    .b_rdata   (read_data)
  );

endmodule
