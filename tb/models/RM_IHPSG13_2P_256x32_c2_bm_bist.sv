// Two-port 256x32 SRAM model
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] memory [0:255];

  string       instance_name;

  // planted faults
  bit          stuck_on;
  int          stuck_address;
  int          stuck_bit;
  bit          stuck_value;
  bit          couple_on;
  int          couple_aggressor;
  int          couple_victim;
  int          couple_bit;
  bit          decoder_on;
  bit          decoder_port_b;
  int          decoder_address;
  int          decoder_also;

  // history for the BIST_EN rule
  bit          started;
  logic        a_en_last;
  logic        b_en_last;
  logic        a_enable_last;
  logic        b_enable_last;

  // port views after the BIST select
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [7:0]  a_addr;
  logic [31:0] a_din;
  logic [31:0] a_bm;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [7:0]  b_addr;
  logic [31:0] b_din;
  logic [31:0] b_bm;

  assign a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  assign a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  assign a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  assign a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;
  assign b_men  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  assign b_wen  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  assign b_ren  = B_BIST_EN ? B_BIST_REN  : B_REN;
  assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_din  = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  assign b_bm   = B_BIST_EN ? B_BIST_BM   : B_BM;

  // Match a glob with * and ? against a name
  function automatic bit glob_match(string pattern, string name);
    int p;
    int n;
    int star;
    int mark;
    p = 0;
    n = 0;
    star = -1;
    mark = 0;
    while (n < name.len()) begin
      if (p < pattern.len() && (pattern[p] == "?" || pattern[p] == name[n])) begin
        p++;
        n++;
      end else if (p < pattern.len() && pattern[p] == "*") begin
        star = p;
        mark = n;
        p++;
      end else if (star >= 0) begin
        p = star + 1;
        mark++;
        n = mark;
      end else begin
        return 0;
      end
    end
    while (p < pattern.len() && pattern[p] == "*") p++;
    return p == pattern.len();
  endfunction

  // Split a plusarg value at its commas
  function automatic int split_fields(string text, output string fields[4]);
    int count;
    int first;
    count = 0;
    first = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (count < 4) fields[count] = text.substr(first, i - 1);
        count++;
        first = i + 1;
      end
    end
    return count;
  endfunction

  // Read a number given in decimal or with a 0x prefix
  function automatic int to_number(string text);
    string digits;
    if (text.len() > 2 && text[0] == "0" && (text[1] == "x" || text[1] == "X")) begin
      digits = text.substr(2, text.len() - 1);
      return digits.atohex();
    end
    return text.atoi();
  endfunction

  // Force the stuck bit into the array
  function automatic void apply_stuck();
    if (stuck_on) memory[stuck_address][stuck_bit] = stuck_value;
  endfunction

  // Store one word with the planted faults
  function automatic void store(int address, logic [31:0] data, logic [31:0] mask, bit port_b);
    logic [31:0] old_word;
    logic [31:0] new_word;
    old_word = memory[address];
    new_word = (old_word & ~mask) | (data & mask);
    memory[address] = new_word;
    if (decoder_on && decoder_port_b == port_b && address == decoder_address) begin
      memory[decoder_also] = (memory[decoder_also] & ~mask) | (data & mask);
    end
    if (couple_on && address == couple_aggressor && old_word[couple_bit] != new_word[couple_bit]) begin
      memory[couple_victim][couple_bit] = new_word[couple_bit];
    end
    apply_stuck();
  endfunction

  // Load the array and plant faults
  // The first field of +sram_stuck=PATTERN,ADDRESS,BIT,VALUE,
  // +sram_couple=PATTERN,AGGRESSOR,VICTIM,BIT and
  // +sram_decoder=PATTERN,PORT,ADDRESS,ALSO is a glob on this instance's name.
  initial begin
    string text;
    string fields[4];
    string name;
    name = $sformatf("%m");
    for (int i = name.len() - 1; i > 0; i--) begin
      if (name[i] == ".") begin
        if (name.substr(i + 1, name.len() - 1).substr(0, 9) == "unnamedblk") name = name.substr(0, i - 1);
        break;
      end
    end
    instance_name = name;
    for (int i = 0; i < 256; i++) memory[i] = $urandom;
    A_DOUT = $urandom;
    B_DOUT = $urandom;
    if ($value$plusargs("sram_stuck=%s", text)) begin
      if (split_fields(text, fields) != 4) $fatal(1, "sram model: +sram_stuck needs 4 fields, got %s", text);
      if (glob_match(fields[0], name)) begin
        stuck_on = 1;
        stuck_address = to_number(fields[1]);
        stuck_bit = to_number(fields[2]);
        stuck_value = to_number(fields[3]) != 0;
        $display("sram model: %s address %0d bit %0d stuck at %0d", name, stuck_address, stuck_bit, stuck_value);
        apply_stuck();
      end
    end
    if ($value$plusargs("sram_couple=%s", text)) begin
      if (split_fields(text, fields) != 4) $fatal(1, "sram model: +sram_couple needs 4 fields, got %s", text);
      if (glob_match(fields[0], name)) begin
        couple_on = 1;
        couple_aggressor = to_number(fields[1]);
        couple_victim = to_number(fields[2]);
        couple_bit = to_number(fields[3]);
        $display("sram model: %s bit %0d of address %0d follows each change of address %0d", name, couple_bit, couple_victim, couple_aggressor);
      end
    end
    if ($value$plusargs("sram_decoder=%s", text)) begin
      if (split_fields(text, fields) != 4) $fatal(1, "sram model: +sram_decoder needs 4 fields, got %s", text);
      if (glob_match(fields[0], name)) begin
        decoder_on = 1;
        decoder_port_b = fields[1] == "B" || fields[1] == "b";
        decoder_address = to_number(fields[2]);
        decoder_also = to_number(fields[3]);
        $display("sram model: %s port %s write of address %0d also writes address %0d", name, decoder_port_b ? "B" : "A", decoder_address, decoder_also);
      end
    end
  end

  // Access both ports at each edge
  // All four clock pins share one net in sram_2p_256x32, so one process serves both ports.
  always @(posedge A_CLK) begin
    logic        a_access;
    logic        b_access;
    logic        a_enable;
    logic        b_enable;
    logic [31:0] a_read;
    logic [31:0] b_read;

    if (B_CLK !== A_CLK || A_BIST_CLK !== A_CLK || B_BIST_CLK !== A_CLK) begin
      $error("sram model %s: the four clock pins must share one net", instance_name);
    end
    if (A_DLY !== 1'b1 || B_DLY !== 1'b1) begin
      $error("sram model %s: A_DLY and B_DLY must be tied to 1", instance_name);
    end

    a_access = a_men && (a_wen || a_ren);
    b_access = b_men && (b_wen || b_ren);
    a_enable = A_MEN || A_BIST_MEN;
    b_enable = B_MEN || B_BIST_MEN;

    // check the accesses next to a BIST_EN change
    if (started && A_BIST_EN !== a_en_last && (a_enable || a_enable_last)) begin
      $error("sram model %s: port A enabled next to an A_BIST_EN change (MEN %b BIST_MEN %b now, %b at the edge before)",
             instance_name, A_MEN, A_BIST_MEN, a_enable_last);
    end
    if (started && B_BIST_EN !== b_en_last && (b_enable || b_enable_last)) begin
      $error("sram model %s: port B enabled next to a B_BIST_EN change (MEN %b BIST_MEN %b now, %b at the edge before)",
             instance_name, B_MEN, B_BIST_MEN, b_enable_last);
    end
    // Arm the rule at the first idle edge, because before reset the enables hold random values
    if (A_MEN === 1'b0 && A_BIST_MEN === 1'b0 && B_MEN === 1'b0 && B_BIST_MEN === 1'b0 &&
        A_BIST_EN === 1'b0 && B_BIST_EN === 1'b0) begin
      started = 1;
    end
    a_en_last = A_BIST_EN;
    b_en_last = B_BIST_EN;
    a_enable_last = a_enable;
    b_enable_last = b_enable;

    // check one address on both ports
    if (a_access && b_access && a_addr == b_addr) begin
      $error("sram model %s: address %0d accessed on both ports in one cycle (A wen %b ren %b, B wen %b ren %b)",
             instance_name, a_addr, a_wen, a_ren, b_wen, b_ren);
    end

    // read before the writes of this edge
    a_read = memory[a_addr];
    b_read = memory[b_addr];

    if (a_access && a_wen) store(a_addr, a_din, a_bm, 0);
    if (b_access && b_wen) store(b_addr, b_din, b_bm, 1);

    if (a_access && a_ren) A_DOUT <= a_wen ? memory[a_addr] : a_read;
    if (b_access && b_ren) B_DOUT <= b_wen ? memory[b_addr] : b_read;
  end

endmodule
