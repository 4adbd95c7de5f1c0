`timescale 1ns / 1ps

// channels of one constant symbol each, on all four carriers and over most
// code lengths
module csum_constant_traffic;

  // code numbers i of the carriers' scrambling codes
  localparam int SCRAMBLE_CODE [4] = '{0, 1, 137, 511};

  int words_sent [$];
  bit feeding;
  longint codes_edge;

  initial
    feeding = 1'b0;

  function automatic void configure();
    csum_tb.u_reference.clear();
    //                                slot  SF  code gain carrier map sttd offset symbol
    csum_tb.u_reference.add_channel(  0,   8,   5,  700, 0, 1'b0, 1'b0, 1, 4'b0111);
    csum_tb.u_reference.add_channel( 27,  16,   9, 1023, 1, 1'b1, 1'b0, 2, 4'b0110);
    csum_tb.u_reference.add_channel( 48, 128,  77,  400, 2, 1'b0, 1'b1, 3, 4'b1101);
    csum_tb.u_reference.add_channel( 77, 512, 300,  555, 3, 1'b1, 1'b0, 1, 4'b1011);
    csum_tb.u_reference.add_channel(287,   4,   2,  300, 0, 1'b0, 1'b0, 1, 4'b0101);
    csum_tb.u_reference.add_channel(202, 256, 200,  800, 1, 1'b1, 1'b1, 3, 4'b1100);
    csum_tb.u_reference.add_channel(226,  64,  33, 1000, 1, 1'b0, 1'b0, 2, 4'b0111);
    csum_tb.u_reference.add_channel(151,  32,  31,  900, 2, 1'b1, 1'b1, 2, 4'b0011);
    csum_tb.u_reference.add_channel(175, 512,   0, 1023, 3, 1'b0, 1'b0, 2, 4'b1111);
    csum_tb.u_reference.add_channel( 54, 512, 301,  600, 2, 1'b0, 1'b0, 1, 4'b0110);
    csum_tb.u_reference.add_channel( 78, 512, 510,  750, 0, 1'b1, 1'b0, 1, 4'b1001);
`ifdef CSUM16
    csum_tb.u_reference.add_channel(300, 256, 129,  650, 3, 1'b0, 1'b0, 3, 4'b1010);
    csum_tb.u_reference.add_channel(383,  16,   3,  850, 2, 1'b1, 1'b1, 2, 4'b0101);
`endif
    for (int c = 0; c < 4; c++)
      csum_tb.u_reference.scramble_code[c] = SCRAMBLE_CODE[c];
    csum_tb.u_reference.carrier_on = 4'hf;
    words_sent.delete();
    foreach (csum_tb.u_reference.channels[i])
      words_sent.push_back(0);
  endfunction

  // scrambling codes, carrier mask and armed sets
  task automatic write_registers();
    write_codes();
    csum_tb.u_ring.write(csum_tb.CARRIER, 32'hf);
    write_sets();
  endtask

  task automatic write_codes();
    for (int c = 0; c < 4; c++)
      csum_tb.u_ring.write(csum_tb.SCRAMBLE + 16'(c), 32'(SCRAMBLE_CODE[c]));
    codes_edge = csum_tb.edge_count;
  endtask

  task automatic write_sets();
    foreach (csum_tb.u_reference.channels[i]) begin
      int slot;
      slot = csum_tb.u_reference.channels[i].slot;
      write_set(csum_tb.PENDING + 16'(2 * slot), csum_tb.u_reference.pending_low(i));
      write_set(csum_tb.PENDING + 16'(2 * slot + 1), 32'(csum_tb.u_reference.channels[i].offset));
    end
  endtask

  // a write to a set is refused while its slot waits for a refill, which
  // happens when the counters run, and is then repeated.
  task automatic write_set(input logic [15:0] address, input logic [31:0] data);
    logic [7:0] status;
    for (int attempt = 0; attempt < 20; attempt++) begin
      csum_tb.u_ring.write_status(address, data, status);
      if (status == 8'h01)
        return;
      if (status != 8'h04 || !csum_tb.u_chips.running)
        csum_tb.fail($sformatf("write to set register 0x%04h ended with fetch status 0x%02h", address, status));
    end
    csum_tb.fail($sformatf("write to set register 0x%04h refused 20 times", address));
  endtask

  // word w is sent once the lane is 20 symbols into word w - 3, which leaves
  // room for the symbols that a realignment repeats or skips.
  always @(negedge csum_tb.core_clk) begin
    if (feeding) begin
      foreach (csum_tb.u_reference.channels[i]) begin
        int word;
        longint due;
        word = words_sent[i];
        due = csum_tb.u_reference.channels[i].start
              + longint'(16 * (word - 3) + 20) * csum_tb.u_reference.channels[i].spreading;
        if (word < 4 || (csum_tb.u_chips.running && csum_tb.u_chips.count >= due)) begin
          csum_tb.u_symbols.push(csum_tb.u_reference.channels[i].slot, csum_tb.u_reference.symbol_word(i), 0);
          words_sent[i] = word + 1;
        end
      end
    end
  end

  function automatic void stop();
    feeding = 1'b0;
    csum_tb.u_symbols.flush();
    foreach (words_sent[i])
      words_sent[i] = 0;
  endfunction

  // programs the channels, fills their queues and starts the counters on a
  // strobe once the scrambling codes have settled, 300 chips after the write.
  // The carriers are written last, so that the block stays stopped while the
  // codes settle. All of it applies from the first strobe.
  task automatic bring_up(input int frame);
    csum_tb.u_ring.wait_ready(200);
    configure();
    write_codes();
    write_sets();
    feeding = 1'b1;
    csum_tb.wait_edge(codes_edge + 300 * 30 - 400);
    csum_tb.u_ring.write(csum_tb.CARRIER, 32'hf);
    csum_tb.wait_edge(codes_edge + 300 * 30 + 1);
    csum_tb.compare_from = 0;
    csum_tb.reference_skip_until = 0;
    csum_tb.chip_mode = 2;
    csum_tb.strobe_at_edge(csum_tb.edge_count + 2, frame);
  endtask

  task automatic wait_chips(input longint count);
    while (!csum_tb.u_chips.running || csum_tb.u_chips.count + 2 < count)
      @(csum_tb.tick);
    while (!csum_tb.u_chips.running || csum_tb.u_chips.count < count)
      @(negedge csum_tb.core_clk);
  endtask

  // fails on the sticky flags that a clean run never sets.
  task automatic check_flags(input logic [31:0] allowed);
    logic [31:0] status;
    csum_tb.u_ring.read(csum_tb.STATUS, status);
    if ((status & 32'hf & ~allowed) != 0)
      csum_tb.fail($sformatf("STATUS flags 0x%0h set (timing error, overflow, bad slot, refill late)", status & 32'hf));
  endtask

endmodule
