`timescale 1ns / 1ps

module csum_scan_tb;

  localparam int CHAINS = 17;
  localparam int CORE_CHAINS = 16;
  localparam int CYCLES = 1600;
  localparam real PERIOD = 50.0;
  localparam real RING_PHASE = 12.5;

  logic core_clk;
  logic ring_clk;
  logic [16:0] scan_in;
  logic [16:0] scan_out;
  logic sym_ready;
  logic [255:0] chip_data;
  logic chip_stb;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [63:0] bist_dout;

  `ifdef CSUM16
  csum16 dut (
  `else
  csum dut (
  `endif
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .sym_valid(1'b0),
    .sym_ready(sym_ready),
    .sym_data(64'h0),
    .sym_slot(9'h0),
    .chip_data(chip_data),
    .chip_stb(chip_stb),
    .tm_stb(1'b0),
    .tm_frame(12'h0),
    .ring_in_data(8'h0),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .bist_en(1'b0),
    .bist_sel(4'h0),
    .bist_addr(9'h0),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_din(8'h0),
    .bist_wmask(8'h0),
    .bist_dout(bist_dout),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain lengths and inversions traced from the netlist, 0 where the trace found no end
  int expected_length [CHAINS];
  bit expected_inversion [CHAINS];

  bit pattern [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];
  int core_edges;
  int ring_edges;
  int errors;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  initial begin
    string path;
    int file;
    int length;
    int inversion;
    if (!$value$plusargs("chains=%s", path))
      path = "chains.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read the traced chains from %s", path));
    end else begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ($fscanf(file, "%d %d", length, inversion) != 2) begin
          fail($sformatf("no traced length for chain %0d in %s", chain, path));
          length = 0;
          inversion = 0;
        end
        expected_length[chain] = length;
        expected_inversion[chain] = inversion[0];
      end
      $fclose(file);
    end
  end

  // a random pattern of its own for each chain
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < CYCLES; cycle++)
        pattern[chain][cycle] = 1'($urandom);
  end

  // shift: bit n goes in before rising edge n, and the output after edge n - 1 is observed[n]
  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_edges = 0;
    ring_edges = 0;
    errors = 0;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
      observed[chain][0] = 1'bx;
    end
  end

  initial begin
    #(PERIOD / 2.0);
    forever #(PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(PERIOD / 2.0 + RING_PHASE);
    forever #(PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge core_clk)
    core_edges <= core_edges + 1;

  always @(posedge ring_clk)
    ring_edges <= ring_edges + 1;

  always @(negedge core_clk)
    if (core_edges < CYCLES)
      for (int chain = 0; chain < CORE_CHAINS; chain++) begin
        observed[chain][core_edges] = scan_out[chain];
        scan_in[chain] = pattern[chain][core_edges];
      end

  always @(negedge ring_clk)
    if (ring_edges < CYCLES)
      for (int chain = CORE_CHAINS; chain < CHAINS; chain++) begin
        observed[chain][ring_edges] = scan_out[chain];
        scan_in[chain] = pattern[chain][ring_edges];
      end

  // bits that come out at a delay, against the chain's own pattern
  function automatic int mismatches(int chain, int source, int delay, bit inversion);
    int count = 0;
    for (int cycle = delay; cycle < CYCLES; cycle++)
      if (observed[chain][cycle] !== (pattern[source][cycle - delay] ^ inversion))
        count++;
    return count;
  endfunction

  // where the flops start unknown, the first known output shows the length
  function automatic void judge(int chain);
    int first_known;
    int wrong;
    int unknown_after;
    first_known = -1;
    unknown_after = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (!$isunknown(observed[chain][cycle])) begin
        if (first_known < 0)
          first_known = cycle;
      end else if (first_known >= 0) begin
        unknown_after++;
      end
    end

    if (expected_length[chain] == 0) begin
      fail($sformatf("chain %0d: the netlist trace gave no length, first known output after %0d edges",
                     chain, first_known));
      report_match(chain);
      return;
    end
    if (expected_length[chain] > CYCLES - 850) begin
      fail($sformatf("chain %0d: %0d flops, longer than this bench shifts", chain, expected_length[chain]));
      return;
    end

    wrong = mismatches(chain, chain, expected_length[chain], expected_inversion[chain]);
    if (first_known < 0) begin
      fail($sformatf("chain %0d: %0d flops in the netlist, no known output in %0d edges",
                     chain, expected_length[chain], CYCLES));
    end else if (first_known != expected_length[chain] || unknown_after != 0 || wrong != 0) begin
      fail($sformatf("chain %0d: %0d flops in the netlist, first known output after %0d edges, %0d unknown after it, %0d of %0d bits wrong at that length",
                     chain, expected_length[chain], first_known, unknown_after, wrong,
                     CYCLES - expected_length[chain]));
      report_match(chain);
    end else begin
      $display("chain %0d: %0d flops, pattern out after exactly %0d edges, %0d bits compared%s",
               chain, expected_length[chain], first_known, CYCLES - first_known,
               expected_inversion[chain] ? ", inverted" : "");
    end
  endfunction

  // on a fault, the delay and chain whose pattern the output carries, if any
  function automatic void report_match(int chain);
    for (int source = 0; source < CHAINS; source++)
      for (int delay = 1; delay < CYCLES - 100; delay++)
        for (int inversion = 0; inversion < 2; inversion++)
          if (mismatches(chain, source, delay, inversion[0]) == 0) begin
            $display("chain %0d: scan_out[%0d] carries the pattern of scan_in[%0d] after %0d edges%s",
                     chain, chain, source, delay, inversion ? ", inverted" : "");
            return;
          end
    $display("chain %0d: scan_out[%0d] carries no input's pattern at any delay", chain, chain);
  endfunction

  initial begin
    wait (core_edges >= CYCLES && ring_edges >= CYCLES);
    #1;
    for (int chain = 0; chain < CHAINS; chain++)
      judge(chain);
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
