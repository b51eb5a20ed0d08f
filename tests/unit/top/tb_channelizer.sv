// Channelizer unit testbench
module tb_channelizer;

  logic              clk;
  logic              rst_n;
  logic              sample_valid;
  logic [11:0]       sample_i;
  logic [11:0]       sample_q;
  logic [3:0]        sb_valid;
  logic [3:0][13:0]  sb_i;
  logic [3:0][13:0]  sb_q;

  logic [24:0]       stimulus [0:65535];
  string             in_path;
  string             out_path;
  int                out_file;
  int                cycles;

  channelizer dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sb_valid     (sb_valid),
    .sb_i         (sb_i),
    .sb_q         (sb_q)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Log every band sample
  always @(posedge clk) begin
    if (rst_n && sb_valid != 4'd0) begin
      if (sb_valid != 4'hF) begin
        $fdisplay(out_file, "ERROR bands not together");
      end
      $fdisplay(out_file, "%0d %h %h %h %h %h %h %h %h", cycles,
                sb_i[0], sb_q[0], sb_i[1], sb_q[1], sb_i[2], sb_q[2], sb_i[3], sb_q[3]);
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
    sample_valid = 1'b0;
    sample_i = '0;
    sample_q = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    cycles = 0;
    while (stimulus[cycles] !== 25'bx && cycles < 65535) begin
      @(posedge clk);
      #1;
      {sample_valid, sample_i, sample_q} = stimulus[cycles];
      cycles = cycles + 1;
    end
    @(posedge clk);
    #1 sample_valid = 1'b0;
    repeat (20) @(posedge clk);
    $fclose(out_file);
    $finish;
  end

endmodule
