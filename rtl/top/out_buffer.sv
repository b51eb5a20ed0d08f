// Output buffer on two SRAMs
module out_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reserve,
  input  logic        discard,
  input  logic        flush,
  output logic        room_ok,

  input  logic        wr_valid,
  input  logic [31:0] wr_data,

  output logic [9:0]  held,
  output logic        head_valid,
  output logic [31:0] head_data,
  input  logic        take,

  input  logic        bist_start,
  output logic [1:0]  bist_done,
  output logic [1:0]  bist_fail
);

  localparam int QUEUE = 4;

  logic [9:0]  wr_ptr;
  logic [9:0]  rd_ptr;
  logic [9:0]  stored;
  logic [4:0]  reserved;
  logic        hold;
  logic        write;
  logic        read;

  logic [1:0]  a_men;
  logic [7:0]  a_addr;
  logic [31:0] a_din;
  logic [1:0]  b_men;
  logic [7:0]  b_addr;

  logic [2:0]  in_flight;
  logic [2:0]  read_valid;
  logic [2:0]  read_select;
  logic [1:0][31:0] a_dout;
  logic [1:0][31:0] b_dout;
  logic [1:0][31:0] a_capture;
  logic [1:0][31:0] b_capture;

  logic [31:0] queue [QUEUE];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_write;

  logic [1:0]  bist_active;
  logic [1:0]  bist_en;
  logic [1:0]  bist_a_men;
  logic [1:0]  bist_a_wen;
  logic [1:0]  bist_a_ren;
  logic [1:0]  bist_b_men;
  logic [1:0]  bist_b_wen;
  logic [1:0]  bist_b_ren;
  logic [1:0][7:0] bist_address;
  logic [1:0]  bist_data;

  // Stop functional access while an engine owns the SRAMs
  assign hold  = bist_active != 2'd0;
  assign write = wr_valid && !flush && !hold;
  assign read  = (stored != 10'd0) && ({1'b0, queue_count} + {1'b0, in_flight} < 4'(QUEUE)) && !flush && !hold;

  // Count stored words and the words that reads in flight will bring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr   <= '0;
      rd_ptr   <= '0;
      stored   <= '0;
      reserved <= '0;
      held     <= '0;
      room_ok  <= 1'b0;
    end else if (flush) begin
      wr_ptr   <= '0;
      rd_ptr   <= '0;
      stored   <= '0;
      reserved <= '0;
      held     <= '0;
      room_ok  <= 1'b0;
    end else begin
      if (write) begin
        wr_ptr <= wr_ptr + 10'd1;
      end
      if (read) begin
        rd_ptr <= rd_ptr + 10'd1;
      end
      stored <= stored + 10'(write) - 10'(read);
      held   <= held + 10'(write) - 10'(take);
      if (discard) begin
        reserved <= '0;
      end else begin
        reserved <= reserved + (reserve ? 5'd4 : 5'd0) - 5'(write);
      end
      room_ok <= (11'(stored) + 11'(reserved) <= 11'd508) && !hold;
    end
  end

  // Drive the SRAM pins from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men  <= '0;
      a_addr <= '0;
      a_din  <= '0;
      b_men  <= '0;
      b_addr <= '0;
    end else begin
      a_men  <= write ? (wr_ptr[8] ? 2'b10 : 2'b01) : 2'b00;
      b_men  <= read ? (rd_ptr[8] ? 2'b10 : 2'b01) : 2'b00;
      if (write) begin
        a_addr <= wr_ptr[7:0];
        a_din  <= wr_data;
      end
      if (read) begin
        b_addr <= rd_ptr[7:0];
      end
    end
  end

  // SRAM 8 holds addresses 0 to 255, SRAM 9 the rest
  for (genvar index = 0; index < 2; index++) begin : g_sram
    sram_2p_256x32 u_sram (
      .clk         (clk),
      .a_men       (a_men[index]),
      .a_wen       (a_men[index]),
      .a_ren       (1'b0),
      .a_addr      (a_addr),
      .a_din       (a_din),
      .a_bm        ('1),
      .a_dout      (a_dout[index]),
      .a_bist_en   (bist_en[index]),
      .a_bist_men  (bist_a_men[index]),
      .a_bist_wen  (bist_a_wen[index]),
      .a_bist_ren  (bist_a_ren[index]),
      .a_bist_addr (bist_address[index]),
      .a_bist_din  ({32{bist_data[index]}}),
      .a_bist_bm   ('1),
      .b_men       (b_men[index]),
      .b_wen       (1'b0),
      .b_ren       (b_men[index]),
      .b_addr      (b_addr),
      .b_din       ('0),
      .b_bm        ('1),
      .b_dout      (b_dout[index]),
      .b_bist_en   (bist_en[index]),
      .b_bist_men  (bist_b_men[index]),
      .b_bist_wen  (bist_b_wen[index]),
      .b_bist_ren  (bist_b_ren[index]),
      .b_bist_addr (bist_address[index]),
      .b_bist_din  ({32{bist_data[index]}}),
      .b_bist_bm   ('1)
    );

    // Capture DOUT beside the pins with no logic in front
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        a_capture[index] <= '0;
        b_capture[index] <= '0;
      end else begin
        a_capture[index] <= a_dout[index];
        b_capture[index] <= b_dout[index];
      end
    end

    bist_engine u_bist (
      .clk       (clk),
      .rst_n     (rst_n),
      .start     (bist_start),
      .active    (bist_active[index]),
      .done      (bist_done[index]),
      .fail      (bist_fail[index]),
      .bist_en   (bist_en[index]),
      .a_men     (bist_a_men[index]),
      .a_wen     (bist_a_wen[index]),
      .a_ren     (bist_a_ren[index]),
      .b_men     (bist_b_men[index]),
      .b_wen     (bist_b_wen[index]),
      .b_ren     (bist_b_ren[index]),
      .address   (bist_address[index]),
      .data      (bist_data[index]),
      .a_capture (),
      .b_capture (),
      .a_rdata   (a_capture[index]),
      .b_rdata   (b_capture[index])
    );
  end

  // Follow each read to its capture register
  assign in_flight   = 3'(read_valid[0]) + 3'(read_valid[1]) + 3'(read_valid[2]);
  assign queue_write = read_valid[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= '0;
      read_select <= '0;
    end else if (flush) begin
      read_valid  <= '0;
      read_select <= '0;
    end else begin
      read_valid  <= {read_valid[1:0], read};
      read_select <= {read_select[1:0], rd_ptr[8]};
    end
  end

  // Keep a short queue of words ahead of the packetizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      for (int entry = 0; entry < QUEUE; entry++) begin
        queue[entry] <= '0;
      end
    end else if (flush) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_write) begin
        queue[queue_tail] <= b_capture[read_select[2]];
        queue_tail        <= queue_tail + 2'd1;
      end
      if (take) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_write) - 3'(take && head_valid);
    end
  end

  assign head_valid = queue_count != 3'd0;
  assign head_data  = queue[queue_head];

endmodule
