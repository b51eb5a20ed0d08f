// Deskew reader
module deskew_reader (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0][8:0]  wr_addr,
  input  logic [3:0][8:0]  mark_addr,
  input  logic [3:0]       mark_seen,
  input  logic [3:0]       frm_lock,
  input  logic [3:0]       fifo_ovf,
  input  logic [3:0][31:0] rd_data,
  input  logic [3:0]       rd_mark,
  output logic [3:0]       rd_en,
  output logic [3:0][8:0]  rd_addr,

  input  logic [3:0]       restart,
  input  logic [3:0]       frame_write,
  input  logic [15:0]      frame_bytes,
  input  logic             bist_stop,
  input  logic             bist_hold,
  input  logic             boundary_pending,
  input  logic             room_ok,

  output logic             issue,
  output logic             discard,
  output logic             flush,
  output logic             merge_load,
  output logic [3:0][31:0] merge_data,
  output logic             event_request,
  output logic             align_request,
  output logic [5:0]       status_causes,
  output logic [3:0]       status_bands,
  output logic             aligned,
  output logic [3:0]       frame_lock
);

  localparam int RETURN_STAGES = 5;

  logic [3:0][8:0]  wr_addr_q;
  logic [3:0][8:0]  mark_addr_q;
  logic [3:0]       mark_seen_q;
  logic [3:0]       fifo_ovf_q;
  logic [3:0][31:0] rd_data_q;
  logic [3:0]       rd_mark_q;
  logic [3:0]       restart_q;
  logic             bist_stop_q;
  logic [3:0]       frame_lock_last;

  logic [3:0][9:0]  half_frame;
  logic [3:0][8:0]  rd_ptr;
  logic [3:0]       fresh;
  logic [3:0]       just_marked;
  logic [3:0]       recent;
  logic [4:0]       block;
  logic [RETURN_STAGES:1] returning;
  logic             rx_valid;
  logic             ovf_armed;
  logic [1:0]       spacing;
  logic             words_ok;
  logic             first_read;

  logic             marks_equal;
  logic [3:0]       lock_fall;
  logic [3:0]       overflow;
  logic             unequal;
  logic [5:0]       causes;
  logic             stop;
  logic             align;

  // Register every band output at the top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr_q       <= '0;
      mark_addr_q     <= '0;
      mark_seen_q     <= '0;
      frame_lock      <= '0;
      fifo_ovf_q      <= '0;
      rd_data_q       <= '0;
      rd_mark_q       <= '0;
      frame_lock_last <= '0;
      restart_q       <= '0;
      bist_stop_q     <= 1'b0;
    end else begin
      wr_addr_q       <= wr_addr;
      mark_addr_q     <= mark_addr;
      mark_seen_q     <= mark_seen;
      frame_lock      <= frm_lock;
      fifo_ovf_q      <= fifo_ovf;
      rd_data_q       <= rd_data;
      rd_mark_q       <= rd_mark;
      frame_lock_last <= frame_lock;
      restart_q       <= restart;
      bist_stop_q     <= bist_stop;
    end
  end

  // Keep half of each band's frame in words, at most 512
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_frame <= {4{10'd512}};
    end else begin
      for (int band = 0; band < 4; band++) begin
        if (frame_write[band]) begin
          half_frame[band] <= (frame_bytes[15:12] != 4'd0) ? 10'd512 : {1'b0, frame_bytes[11:3]};
        end
      end
    end
  end

  // Find the events of an aligned set
  assign marks_equal = (rd_mark_q == 4'h0) || (rd_mark_q == 4'hF);
  assign rx_valid    = returning[RETURN_STAGES];
  assign lock_fall   = frame_lock_last & ~frame_lock;
  assign overflow    = ovf_armed ? fifo_ovf_q : 4'd0;
  assign unequal     = rx_valid && !marks_equal;
  assign causes      = {2'b00, unequal, (overflow != 4'd0), (lock_fall != 4'd0), (restart_q != 4'd0)};
  assign stop        = aligned && ((causes != 6'd0) || bist_stop_q);

  assign discard       = stop;
  assign flush         = bist_stop_q;
  assign event_request = aligned && (causes != 6'd0);
  assign align_request = align;
  assign status_causes = align ? 6'b010000 : causes;
  assign status_bands  = align ? 4'hF : (restart_q | lock_fall | overflow | (unequal ? rd_mark_q : 4'd0));

  // Pass a matched set to the merger
  assign merge_load = rx_valid && marks_equal && !stop;
  assign merge_data = rd_data_q;

  // A band is fresh from the write of a marker word until the marker is half a frame old
  for (genvar band = 0; band < 4; band++) begin : g_fresh
    logic [8:0] distance;

    assign distance          = wr_addr_q[band] - mark_addr_q[band];
    assign just_marked[band] = mark_seen_q[band] && (distance == 9'd1);
    assign recent[band]      = mark_seen_q[band] && ({1'b0, distance} <= half_frame[band]);
  end

  // Align once all four bands are fresh and locked, and not in a cycle that sees a restart
  // or BIST start notice: that cycle loads the block below
  assign align = !aligned && (fresh == 4'hF) && (frame_lock == 4'hF) && !bist_hold
              && !boundary_pending && (block == 5'd0) && (restart_q == 4'd0) && !bist_stop_q;

  // Hold off alignment while a restart or BIST start reaches the bands' outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block <= '0;
    end else if (restart_q != 4'd0 || bist_stop_q) begin
      block <= 5'd31;
    end else if (block != 5'd0) begin
      block <= block - 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= '0;
    end else if (stop || block != 5'd0) begin
      fresh <= '0;
    end else begin
      fresh <= just_marked | (fresh & recent);
    end
  end

  // Check the words and room of every band one cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_ok <= 1'b0;
    end else begin
      words_ok <= ((wr_addr_q[0] - rd_ptr[0]) >= 9'd1) && ((wr_addr_q[1] - rd_ptr[1]) >= 9'd1)
               && ((wr_addr_q[2] - rd_ptr[2]) >= 9'd1) && ((wr_addr_q[3] - rd_ptr[3]) >= 9'd1);
    end
  end

  // Issue lockstep reads at least four cycles apart. The first read after
  // alignment takes the marker words, which every band has written, so it
  // skips the words check: a band whose marker distance has just wrapped
  // to 0 would otherwise hold it until that marker is overwritten.
  assign first_read = !ovf_armed && (returning == '0);
  assign issue      = aligned && !stop && (spacing == 2'd0) && (words_ok || first_read) && room_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned   <= 1'b0;
      rd_ptr    <= '0;
      rd_en     <= '0;
      rd_addr   <= '0;
      spacing   <= '0;
      returning <= '0;
      ovf_armed <= 1'b0;
    end else begin
      rd_en <= {4{issue}};
      if (stop) begin
        aligned   <= 1'b0;
        returning <= '0;
        ovf_armed <= 1'b0;
      end else begin
        returning <= {returning[RETURN_STAGES-1:1], rd_en[0]};
        if (rx_valid) begin
          ovf_armed <= 1'b1;
        end
      end
      if (align) begin
        aligned   <= 1'b1;
        rd_ptr    <= mark_addr_q;
        spacing   <= 2'd3;
        ovf_armed <= 1'b0;
      end else if (issue) begin
        rd_addr <= rd_ptr;
        for (int band = 0; band < 4; band++) begin
          rd_ptr[band] <= rd_ptr[band] + 9'd1;
        end
        spacing <= 2'd3;
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 2'd1;
      end
    end
  end

endmodule
