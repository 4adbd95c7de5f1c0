`timescale 1ns / 1ps

// read data is checked byte by byte where the bench wrote the byte, since
// the macros are not reset
module csum_bist_driver #(
  parameter int MACROS = 11,
  parameter int CONTEXTS = 6
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  longint      edge_count,
  output logic        bist_en,
  output logic [3:0]  bist_sel,
  output logic [8:0]  bist_addr,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_din,
  output logic [7:0]  bist_wmask,
  input  logic [63:0] bist_dout
);

  localparam int READ_LATENCY = 6;

  logic [63:0] contents [MACROS][512];
  logic [7:0] known [MACROS][512];

  // reads in flight: sampling edge, expected word and known bytes
  longint read_edge [$];
  logic [63:0] read_word [$];
  logic [7:0] read_known [$];
  logic [63:0] shown_word;
  logic [7:0] shown_known;
  bit shown;
  int reads_checked;

  longint enable_edge;
  longint disable_edge;

  initial begin
    bist_en = 1'b0;
    bist_sel = '0;
    bist_addr = '0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_din = '0;
    bist_wmask = '0;
    shown = 1'b0;
    reads_checked = 0;
    enable_edge = -1;
    disable_edge = -1;
    forget();
  end

  function automatic void forget();
    foreach (known[m, a])
      known[m][a] = '0;
  endfunction

  // every word of a macro that the clearing sweep wrote reads zero
  function automatic void swept(int macro);
    for (int a = 0; a < depth(macro); a++) begin
      contents[macro][a] = '0;
      known[macro][a] = 8'hff;
    end
  endfunction

  function automatic int depth(int macro);
    return macro < CONTEXTS ? 64 : 512;
  endfunction

  function automatic logic [63:0] bytes(logic [7:0] mask);
    logic [63:0] wide;
    for (int b = 0; b < 8; b++)
      wide[8 * b +: 8] = {8{mask[b]}};
    return wide;
  endfunction

  // bist_en rises so that edge target samples it
  task automatic enter(input longint target);
    while (edge_count < target)
      @(negedge core_clk);
    bist_en = 1'b1;
    enable_edge = target;
    forget();
  endtask

  task automatic leave(input longint target);
    while (edge_count < target)
      @(negedge core_clk);
    bist_en = 1'b0;
    disable_edge = target;
  endtask

  // one access sampled at the next rising edge; the port idles after it
  // unless the caller drives the next access at once.
  task automatic access(input bit write, input int macro, input int address, input logic [7:0] data,
                        input logic [7:0] mask);
    @(negedge core_clk);
    bist_sel = 4'(macro);
    bist_addr = 9'(address);
    bist_men = 1'b1;
    bist_wen = write;
    bist_ren = !write;
    bist_din = data;
    bist_wmask = mask;
    if (macro >= MACROS && !write) begin
      read_edge.push_back(edge_count);
      read_word.push_back('0);
      read_known.push_back('0);
    end else if (macro < MACROS) begin
      int word;
      word = address % depth(macro);
      if (write) begin
        contents[macro][word] = (contents[macro][word] & ~bytes(mask)) | ({8{data}} & bytes(mask));
        known[macro][word] |= mask;
      end else begin
        read_edge.push_back(edge_count);
        read_word.push_back(contents[macro][word]);
        read_known.push_back(known[macro][word]);
      end
    end
  endtask

  task automatic idle();
    @(negedge core_clk);
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = 9'($urandom);
    bist_din = 8'($urandom);
    bist_wmask = 8'($urandom);
  endtask

  task automatic write(input int macro, input int address, input logic [7:0] data, input logic [7:0] mask);
    access(1'b1, macro, address, data, mask);
  endtask

  task automatic read(input int macro, input int address);
    access(1'b0, macro, address, 8'h00, 8'h00);
  endtask

  task automatic drain();
    idle();
    while (read_edge.size() > 0)
      @(negedge core_clk);
    repeat (2) @(negedge core_clk);
  endtask

  always @(negedge core_rst_n) begin
    read_edge.delete();
    read_word.delete();
    read_known.delete();
    shown = 1'b0;
  end

  // a read sampled at edge t shows from edge t + 6 until the next read's data.
  always @(posedge core_clk) begin
    if (read_edge.size() > 0 && edge_count - 1 >= read_edge[0] + READ_LATENCY) begin
      if (edge_count - 1 != read_edge[0] + READ_LATENCY)
        csum_tb.fail("bench error: BIST read check fell behind");
      shown_word = read_word.pop_front();
      shown_known = read_known.pop_front();
      void'(read_edge.pop_front());
      shown = 1'b1;
      reads_checked++;
    end
    if (shown && ((bist_dout ^ shown_word) & bytes(shown_known)) != 0)
      csum_tb.fail($sformatf("BIST read mismatch after edge %0d: bist_dout %h, expected %h on bytes %b",
                             edge_count - 1, bist_dout, shown_word, shown_known));
  end

endmodule
