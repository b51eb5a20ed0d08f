// Output packetizer
module packetizer (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       data_words,
  input  logic [9:0]       held,
  input  logic             head_valid,
  input  logic [31:0]      head_data,
  output logic             take,

  input  logic             flush,
  input  logic             event_request,
  input  logic             align_request,
  input  logic [5:0]       status_causes,
  input  logic [3:0]       status_bands,
  input  logic             status_command,
  input  logic             aligned,
  input  logic [3:0]       frame_lock,
  input  logic [3:0]       tim_lock,
  input  logic [3:0]       car_lock,
  input  logic [7:0]       drop_count,

  input  logic             telemetry_command,
  input  logic [3:0]       telemetry_address,
  output logic [3:0][3:0]  st_addr,
  input  logic [3:0][15:0] st_data,

  input  logic             result_request,
  input  logic [9:0]       result_fail,
  input  logic             result_done,
  output logic             result_sent,

  output logic             boundary_pending,

  output logic             out_valid,
  output logic [7:0]       out_data,
  output logic             out_last,
  input  logic             out_ready
);

  localparam int FIXED_BYTES = 10;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    PAYLOAD,
    TRAILER,
    FIXED,
    STATUS_WAIT
  } state_t;

  state_t      state;
  logic        accept;
  logic        closing;

  logic [3:0]  tim_lock_q;
  logic [3:0]  car_lock_q;
  logic [3:0][15:0] st_data_q;

  logic        result_pending;
  logic        status_pending;
  logic [5:0]  pending_causes;
  logic [3:0]  pending_bands;
  logic        telemetry_pending;
  logic [3:0]  pending_address;
  logic        boundary;
  logic [5:0]  boundary_causes;
  logic [3:0]  boundary_bands;

  logic [7:0]  words_left;
  logic [31:0] word;
  logic [1:0]  byte_index;
  logic [7:0]  trailer;
  logic        cut;

  logic [FIXED_BYTES-1:0][7:0] fixed;
  logic [3:0]  fixed_left;
  logic [2:0]  wait_count;

  logic        start_result;
  logic        start_status;
  logic        start_telemetry;
  logic        start_data;
  logic        release_boundary;
  logic [7:0]  length;
  logic [5:0]  merged_causes;
  logic [3:0]  merged_bands;

  // Register the lock and status inputs from the bands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tim_lock_q <= '0;
      car_lock_q <= '0;
      st_data_q  <= '0;
    end else begin
      tim_lock_q <= tim_lock;
      car_lock_q <= car_lock;
      st_data_q  <= st_data;
    end
  end

  // Pick the next packet at a packet boundary. An event's report counts as pending ahead of
  // telemetry even while it waits behind the words written before the event: while the
  // boundary is open, a telemetry request waits and the held words go ahead of it.
  assign length           = (boundary && held < {2'b00, data_words}) ? held[7:0] : data_words;
  assign start_result     = (state == IDLE) && result_pending;
  assign start_status     = (state == IDLE) && !result_pending && status_pending;
  assign start_telemetry  = (state == IDLE) && !result_pending && !status_pending && !boundary && telemetry_pending;
  assign start_data       = (state == IDLE) && !result_pending && !status_pending && !(telemetry_pending && !boundary)
                         && !flush && head_valid && (held != 10'd0) && (boundary || held >= {2'b00, data_words});
  assign release_boundary = (state == IDLE) && boundary && (held == 10'd0);

  // Collect requests, merging those of one type
  assign merged_causes = (start_status ? 6'd0 : pending_causes)
                       | (align_request ? status_causes : 6'd0)
                       | (status_command ? 6'b100000 : 6'd0)
                       | ((release_boundary || (flush && boundary)) ? boundary_causes : 6'd0)
                       | ((flush && event_request) ? status_causes : 6'd0);
  assign merged_bands  = (start_status ? 4'd0 : pending_bands)
                       | (align_request ? status_bands : 4'd0)
                       | ((release_boundary || (flush && boundary)) ? boundary_bands : 4'd0)
                       | ((flush && event_request) ? status_bands : 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pending    <= 1'b0;
      status_pending    <= 1'b0;
      pending_causes    <= '0;
      pending_bands     <= '0;
      telemetry_pending <= 1'b0;
      pending_address   <= '0;
      boundary          <= 1'b0;
      boundary_causes   <= '0;
      boundary_bands    <= '0;
    end else begin
      if (result_request) begin
        result_pending <= 1'b1;
      end else if (start_result) begin
        result_pending <= 1'b0;
      end
      status_pending <= (merged_causes != 6'd0);
      pending_causes <= merged_causes;
      pending_bands  <= merged_bands;
      if (telemetry_command) begin
        telemetry_pending <= 1'b1;
        pending_address   <= telemetry_address;
      end else if (start_telemetry) begin
        telemetry_pending <= 1'b0;
      end

      // Hold an event's report until the words written before it are sent
      if (flush || release_boundary) begin
        boundary        <= 1'b0;
        boundary_causes <= '0;
        boundary_bands  <= '0;
      end else if (event_request) begin
        boundary        <= 1'b1;
        boundary_causes <= status_causes;
        boundary_bands  <= status_bands;
      end
    end
  end

  assign boundary_pending = boundary;

  // Send bytes
  assign accept  = out_valid && out_ready;
  assign closing = flush || cut;

  always_comb begin
    out_valid = 1'b0;
    out_data  = 8'h00;
    out_last  = 1'b0;
    case (state)
      HEADER: begin
        out_valid = 1'b1;
        out_data  = 8'h01;
      end
      PAYLOAD: begin
        out_valid = 1'b1;
        out_data  = word[31 - 8 * byte_index -: 8];
      end
      TRAILER: begin
        out_valid = 1'b1;
        out_data  = trailer;
        out_last  = 1'b1;
      end
      FIXED: begin
        out_valid = 1'b1;
        out_data  = fixed[FIXED_BYTES-1];
        out_last  = (fixed_left == 4'd1);
      end
      default: begin
      end
    endcase
  end

  // Take the first word with the type byte and each later one with the last byte of the one before
  assign take = accept && !closing
             && ((state == HEADER) || ((state == PAYLOAD) && (byte_index == 2'd3) && (words_left != 8'd0)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      words_left <= '0;
      word       <= '0;
      byte_index <= '0;
      trailer    <= '0;
      cut        <= 1'b0;
      fixed      <= '0;
      fixed_left <= '0;
      wait_count <= '0;
      st_addr     <= '0;
      result_sent <= 1'b0;
    end else begin
      result_sent <= start_result;
      if (flush && (state == HEADER || state == PAYLOAD)) begin
        cut <= 1'b1;
      end
      case (state)
        IDLE: begin
          cut <= 1'b0;
          if (start_result) begin
            fixed      <= {8'h03, result_fail[7:0], result_done, 5'd0, result_fail[9:8], {7{8'h00}}};
            fixed_left <= 4'd3;
            state      <= FIXED;
          end else if (start_status) begin
            fixed      <= {8'h02, 3'd0, aligned, frame_lock, car_lock_q, tim_lock_q,
                           2'd0, pending_causes, 4'd0, pending_bands,
                           drop_count, {4{8'h00}}};
            fixed_left <= 4'd6;
            state      <= FIXED;
          end else if (start_telemetry) begin
            st_addr    <= {4{pending_address}};
            wait_count <= '0;
            state      <= STATUS_WAIT;
          end else if (start_data) begin
            words_left <= length - 8'd1;
            trailer    <= (length == data_words) ? 8'h00 : 8'h01;
            state      <= HEADER;
          end
        end
        HEADER: begin
          if (accept) begin
            if (closing) begin
              trailer <= 8'h01;
              state   <= TRAILER;
            end else begin
              word       <= head_data;
              byte_index <= '0;
              state      <= PAYLOAD;
            end
          end
        end
        PAYLOAD: begin
          if (accept) begin
            byte_index <= byte_index + 2'd1;
            if (byte_index == 2'd3) begin
              if (words_left == 8'd0) begin
                state <= TRAILER;
              end else if (closing) begin
                trailer <= 8'h01;
                state   <= TRAILER;
              end else begin
                word       <= head_data;
                words_left <= words_left - 8'd1;
              end
            end
          end
        end
        TRAILER: begin
          if (accept) begin
            state <= IDLE;
          end
        end
        FIXED: begin
          if (accept) begin
            fixed      <= {fixed[FIXED_BYTES-2:0], 8'h00};
            fixed_left <= fixed_left - 4'd1;
            if (fixed_left == 4'd1) begin
              state <= IDLE;
            end
          end
        end
        default: begin
          // Wait for st_data: top register, partition port, partition status register, top receive register
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd4) begin
            fixed      <= {8'h04, 4'd0, st_addr[0], st_data_q[0], st_data_q[1], st_data_q[2], st_data_q[3]};
            fixed_left <= 4'd10;
            state      <= FIXED;
          end
        end
      endcase
    end
  end

endmodule
