// Configuration packet parser
module cfg_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_valid,
  input  logic [23:0] cfg_word,

  output logic [3:0]  cfg_we,
  output logic [7:0]  cfg_addr,
  output logic [15:0] cfg_wdata,
  output logic [3:0]  restart,
  output logic [3:0]  frame_write,

  output logic        bist_command,
  output logic        status_command,
  output logic        telemetry_command,
  output logic [3:0]  telemetry_address,
  output logic [7:0]  data_words,
  output logic [7:0]  drop_count
);

  localparam int ENTRIES = 8;

  // Band register addresses and top register addresses
  localparam logic [7:0] BAND_FRAME_BYTES = 8'h1C;
  localparam logic [7:0] BAND_COMMAND     = 8'h1F;
  localparam logic [7:0] TOP_COMMAND      = 8'h00;
  localparam logic [7:0] TOP_DATA_WORDS   = 8'h01;

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    CHECK
  } state_t;

  state_t       state;
  logic [3:0]   target;
  logic [7:0]   first;
  logic [7:0]   count;
  logic [7:0]   received;
  logic [23:0]  sum;
  logic         header_ok;
  logic         drop;

  logic [3:0]   head;
  logic [3:0]   commit;
  logic [2:0]   slot;
  logic         store;
  logic [ENTRIES-1:0] entry_clk;
  logic [3:0]   entry_target [ENTRIES];
  logic [8:0]   entry_addr   [ENTRIES];
  logic [15:0]  entry_data   [ENTRIES];

  logic         issue;
  logic [3:0]   issue_target;
  logic [8:0]   issue_addr;
  logic [15:0]  issue_data;
  logic         band_write;
  logic [3:0]   band_mask;
  logic         top_write;
  logic         frame_ok;

  // Walk through header, data words and check word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      target    <= '0;
      first     <= '0;
      count     <= '0;
      received  <= '0;
      sum       <= '0;
      header_ok <= 1'b0;
      commit    <= '0;
    end else if (cfg_valid) begin
      case (state)
        IDLE: begin
          if (cfg_word[23:20] == 4'hC) begin
            target    <= cfg_word[19:16];
            first     <= cfg_word[15:8];
            count     <= cfg_word[7:0];
            received  <= '0;
            sum       <= cfg_word;
            header_ok <= (cfg_word[7:0] != 8'd0) && (cfg_word[7:0] <= 8'd8)
                      && ((cfg_word[19:16] <= 4'd4) || (cfg_word[19:16] == 4'd8));
            state     <= (cfg_word[7:0] == 8'd0) ? CHECK : DATA;
          end
        end
        DATA: begin
          sum      <= sum + cfg_word;
          received <= received + 8'd1;
          if (received + 8'd1 == count) begin
            state <= CHECK;
          end
        end
        default: begin
          if (header_ok && cfg_word == sum) begin
            commit <= commit + count[3:0];
          end
          state <= IDLE;
        end
      endcase
    end
  end

  // Count dropped packets and stray words, saturating
  assign drop = cfg_valid && (((state == IDLE) && (cfg_word[23:20] != 4'hC))
                           || ((state == CHECK) && !(header_ok && cfg_word == sum)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (drop && drop_count != 8'hFF) begin
      drop_count <= drop_count + 8'd1;
    end
  end

  // Buffer data words until the check word commits them. Eight entries are
  // enough: the issue side drains one write per cycle from the cycle after a
  // commit, and every later packet needs its header before its first data word.
  assign store = cfg_valid && (state == DATA) && header_ok;
  assign slot  = commit[2:0] + received[2:0];

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    clk_gate u_entry_gate (
      .clk         (clk),
      .enable      (store && (slot == 3'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        entry_target[index] <= '0;
        entry_addr[index]   <= '0;
        entry_data[index]   <= '0;
      end else begin
        entry_target[index] <= target;
        entry_addr[index]   <= {1'b0, first} + {1'b0, received};
        entry_data[index]   <= cfg_word[15:0];
      end
    end
  end

  // Decode the next committed write. Addresses do not wrap: a word past 0xFF writes nothing.
  assign issue        = (head != commit);
  assign issue_target = entry_target[head[2:0]];
  assign issue_addr   = entry_addr[head[2:0]];
  assign issue_data   = entry_data[head[2:0]];
  assign band_write   = issue && !issue_addr[8] && (issue_target <= 4'd4);
  assign top_write    = issue && !issue_addr[8] && (issue_target == 4'd8);
  assign band_mask    = (issue_target == 4'd4) ? 4'hF : (4'b0001 << issue_target[1:0]);
  assign frame_ok     = (issue_data[1:0] == 2'b00) && (issue_data[15:8] != 8'd0);

  // Issue one write per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head              <= '0;
      cfg_we            <= '0;
      cfg_addr          <= '0;
      cfg_wdata         <= '0;
      restart           <= '0;
      frame_write       <= '0;
      bist_command      <= 1'b0;
      status_command    <= 1'b0;
      telemetry_command <= 1'b0;
      telemetry_address <= '0;
      data_words        <= 8'd16;
    end else begin
      cfg_we            <= band_write ? band_mask : 4'd0;
      restart           <= (band_write && issue_addr[7:0] == BAND_COMMAND && issue_data[0]) ? band_mask : 4'd0;
      frame_write       <= (band_write && issue_addr[7:0] == BAND_FRAME_BYTES && frame_ok) ? band_mask : 4'd0;
      bist_command      <= top_write && (issue_addr[7:0] == TOP_COMMAND) && issue_data[0];
      status_command    <= top_write && (issue_addr[7:0] == TOP_COMMAND) && issue_data[1];
      telemetry_command <= top_write && (issue_addr[7:0] == TOP_COMMAND) && issue_data[2];
      if (issue) begin
        head      <= head + 4'd1;
        cfg_addr  <= issue_addr[7:0];
        cfg_wdata <= issue_data;
      end
      if (top_write && issue_addr[7:0] == TOP_COMMAND && issue_data[2]) begin
        telemetry_address <= issue_data[11:8];
      end
      if (top_write && issue_addr[7:0] == TOP_DATA_WORDS && issue_data[15:8] == 8'd0 && issue_data[7:0] != 8'd0) begin
        data_words <= issue_data[7:0];
      end
    end
  end

endmodule
