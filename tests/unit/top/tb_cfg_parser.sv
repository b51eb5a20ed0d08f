// Link receiver and configuration parser unit testbench
module tb_cfg_parser;

  logic        clk;
  logic        rst_n;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        smp_valid;
  logic        smp_cfg;

  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        cfg_valid;
  logic [23:0] cfg_word;

  logic [3:0]  cfg_we;
  logic [7:0]  cfg_addr;
  logic [15:0] cfg_wdata;
  logic [3:0]  restart;
  logic [3:0]  frame_write;
  logic        bist_command;
  logic        status_command;
  logic        telemetry_command;
  logic [3:0]  telemetry_address;
  logic [7:0]  data_words;
  logic [7:0]  drop_count;
  logic [7:0]  last_data_words;

  logic [25:0] stimulus [0:65535];
  string       in_path;
  string       out_path;
  int          out_file;
  int          cycles;
  int          samples;

  link_rx u_link (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_valid    (smp_valid),
    .smp_cfg      (smp_cfg),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .cfg_valid    (cfg_valid),
    .cfg_word     (cfg_word)
  );

  cfg_parser dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .cfg_valid         (cfg_valid),
    .cfg_word          (cfg_word),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .restart           (restart),
    .frame_write       (frame_write),
    .bist_command      (bist_command),
    .status_command    (status_command),
    .telemetry_command (telemetry_command),
    .telemetry_address (telemetry_address),
    .data_words        (data_words),
    .drop_count        (drop_count)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Log every effect in order
  always @(posedge clk) begin
    if (rst_n) begin
      if (sample_valid) begin
        samples = samples + 1;
      end
      if (cfg_we != 4'd0) begin
        $fdisplay(out_file, "band %0d %0d %0d", cfg_we, cfg_addr, cfg_wdata);
      end
      if (restart != 4'd0) begin
        $fdisplay(out_file, "restart %0d", restart);
      end
      if (frame_write != 4'd0) begin
        $fdisplay(out_file, "frame %0d %0d", frame_write, cfg_wdata);
      end
      if (bist_command || status_command || telemetry_command) begin
        $fdisplay(out_file, "command %0d %0d", {telemetry_command, status_command, bist_command},
                  telemetry_command ? telemetry_address : 4'd0);
      end
      if (data_words != last_data_words) begin
        $fdisplay(out_file, "data_words %0d", data_words);
      end
      last_data_words = data_words;
    end
  end

  initial begin
    if (!$value$plusargs("in=%s", in_path) || !$value$plusargs("out=%s", out_path)) begin
      $display("missing +in or +out");
      $fatal(1);
    end
    $readmemh(in_path, stimulus);
    out_file = $fopen(out_path, "w");
    rst_n = 1'b0;
    {smp_valid, smp_cfg, smp_i, smp_q} = '0;
    samples = 0;
    last_data_words = 8'd16;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    cycles = 0;
    while (stimulus[cycles] !== 26'bx && cycles < 65535) begin
      @(posedge clk);
      #1;
      {smp_valid, smp_cfg, smp_i, smp_q} = stimulus[cycles];
      cycles = cycles + 1;
    end
    @(posedge clk);
    #1 {smp_valid, smp_cfg} = 2'b00;
    repeat (30) @(posedge clk);
    $fdisplay(out_file, "drop_count %0d", drop_count);
    $fdisplay(out_file, "samples %0d", samples);
    $fclose(out_file);
    $finish;
  end

endmodule
