`timescale 1ns / 1ps

module csum_bist_short_test;

  localparam int PHASES = 30;
  localparam int LONGEST = 22;

  // sets armed before the first strobe are taken at chip 256, and its refills are done by chip 300
  localparam int REQUEST_CHIP = 300;

  int phases [$];
  int lengths [$];

  // strobes after the request edge, up to the next core reset
  bit watching;
  longint request_edge;
  int request_phase;
  int request_length;
  longint zero_chips;
  longint leaking_chips;
  bit leaked;
  int leaking_requests;
  int carrier_requests;

  initial begin
    watching = 1'b0;
    zero_chips = 0;
    leaking_chips = 0;
    leaking_requests = 0;
    carrier_requests = 0;
  end

  always @(posedge csum_tb.core_clk) begin
    if (watching && csum_tb.core_rst_n && csum_tb.chip_stb && csum_tb.edge_count - 1 > request_edge) begin
      zero_chips++;
      if (csum_tb.chip_data !== '0) begin
        if (!leaked)
          leaking_requests++;
        leaked = 1'b1;
        leaking_chips++;
        csum_tb.fail($sformatf("bist_zero_chips: chip_stb %0d edges after the request edge %0d (phase %0d, %0d cycles) carries %h",
                               csum_tb.edge_count - 1 - request_edge, request_edge, request_phase, request_length,
                               csum_tb.chip_data));
      end
    end
  end

  // One channel on every carrier, each with records of 128 chips or more. No refill then holds the
  // scheduler between the flips of chips 256 and 384, so the drain ends at once.
  function automatic void configure();
    csum_tb.u_reference.clear();
    //                                slot  SF  code gain carrier map sttd offset symbol
    csum_tb.u_reference.add_channel(  3, 128,  37,  700, 0, 1'b0, 1'b0, 1, 4'b0111);
    csum_tb.u_reference.add_channel( 40, 256, 129, 1023, 1, 1'b1, 1'b1, 1, 4'b0110);
    csum_tb.u_reference.add_channel( 97,  64,  20,  800, 2, 1'b0, 1'b1, 1, 4'b1101);
    csum_tb.u_reference.add_channel(150, 512, 301,  900, 3, 1'b1, 1'b0, 1, 4'b1011);
    csum_tb.u_reference.carrier_on = 4'hf;
    csum_tb.u_traffic.words_sent.delete();
    foreach (csum_tb.u_reference.channels[i])
      csum_tb.u_traffic.words_sent.push_back(0);
  endfunction

  // A core reset stops the counters, so that the carriers written before the next strobe apply
  // at once. After a BIST exit they would wait for the next frame start.
  task automatic start_channels(input int frame);
    watching = 1'b0;
    csum_tb.u_traffic.stop();
    csum_tb.chip_mode = 0;
    @(negedge csum_tb.core_clk);
    csum_tb.core_reset_assert();
    csum_tb.cycles(4);
    #(csum_tb.CORE_PERIOD * 0.3);
    csum_tb.core_reset_release();

    configure();
    csum_tb.u_traffic.feeding = 1'b1;
    csum_tb.u_ring.wait_ready(200);
    csum_tb.u_traffic.write_sets();
    csum_tb.u_ring.write(csum_tb.CARRIER, 32'hf);
    csum_tb.compare_from = 0;
    csum_tb.reference_skip_until = 0;
    csum_tb.chip_mode = 2;
    csum_tb.strobe_at_edge(csum_tb.edge_count + 2, frame);
    csum_tb.u_traffic.wait_chips(REQUEST_CHIP);
  endtask

  // bist_en sampled high by length edges, the first one phase edges after a strobe edge E + 30 n
  task automatic request(input int phase, input int length);
    longint start;
    longint enable_edge;
    logic [31:0] data;

    start = csum_tb.u_chips.anchor_edge - csum_tb.u_chips.LATENCY;
    enable_edge = start + 30 * ((csum_tb.edge_count + 40 - start) / 30) + phase;
    csum_tb.wait_edge(enable_edge - 1);
    for (int c = 0; c < 4; c++)
      if (csum_tb.chip_data[64 * c +: 64] === '0)
        csum_tb.fail($sformatf("bench error: carrier %0d sends zero chips before the request", c));

    csum_tb.u_bist.enter(enable_edge);
    request_edge = enable_edge;
    request_phase = phase;
    request_length = length;
    leaked = 1'b0;
    watching = 1'b1;
    fork
      begin
        // the chip launched by the request edge is still compared
        csum_tb.wait_edge(enable_edge + 2);
        csum_tb.chip_mode = 0;
        csum_tb.u_traffic.stop();
      end
      begin
        csum_tb.u_bist.leave(enable_edge + length);
        csum_tb.bist_sweep_start(enable_edge + length);
      end
    join
    csum_tb.note($sformatf("bist_en high for %0d cycles from edge %0d, phase %0d", length, enable_edge, phase));

    csum_tb.u_ring.wait_ready(400);
    csum_tb.u_ring.read(csum_tb.CARRIER, data);
    if (data != 32'h0) begin
      carrier_requests++;
      csum_tb.fail($sformatf("bist_carriers_off: CARRIER reads 0x%08h after the exit sweep of a request of %0d cycles at phase %0d, expected 0",
                             data, length, phase));
    end
  endtask

  // every phase and every length at least once, or every pair with +bist_product
  task automatic draw();
    if ($test$plusargs("bist_product")) begin
      for (int phase = 0; phase < PHASES; phase++)
        for (int length = 1; length <= LONGEST; length++) begin
          phases.push_back(phase);
          lengths.push_back(length);
        end
      return;
    end
    for (int phase = 0; phase < PHASES; phase++)
      phases.push_back(phase);
    phases.shuffle();
    for (int length = 1; length <= LONGEST; length++)
      lengths.push_back(length);
    lengths.shuffle();
    while (lengths.size() < PHASES)
      lengths.push_back($urandom_range(LONGEST, 1));
  endtask

  task automatic run();
    draw();
    csum_tb.limit(13_000.0 * phases.size());
    foreach (phases[i]) begin
      start_channels(i);
      request(phases[i], lengths[i]);
    end
    $display("bist_short: %0d requests of 1 to %0d cycles at %0d phases, %0d chips after the request edge checked, %0d not zero in %0d requests, carriers left on after %0d",
             phases.size(), LONGEST, PHASES, zero_chips, leaking_chips, leaking_requests,
             carrier_requests);
  endtask

  initial begin
    @(posedge csum_tb.started);
    if (csum_tb.test == "bist" && $test$plusargs("bist_short")) begin
      run();
      csum_tb.pass();
    end
  end

endmodule

// The run is not among the sign-off runs, whose bench lists its own files, so the module is
// bound into the bench where the simulator takes every file of this folder.
bind csum_tb csum_bist_short_test u_bist_short_test ();
