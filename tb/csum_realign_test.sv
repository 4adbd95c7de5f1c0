`timescale 1ns / 1ps

module csum_realign_test;

  // count of the cycle after the strobe edge, in the running chip period
  localparam int COUNTS [6] = '{0, 24, 29, 12, 26, 3};

  task automatic realign(input int count, input int frame);
    longint start;
    longint strobe_edge;
    longint chip_one;
    logic [31:0] data;

    // next chip period start that is not a frame start
    start = csum_tb.u_chips.anchor_edge - csum_tb.u_chips.LATENCY;
    start += 30 * ((csum_tb.edge_count + 10 - start) / 30 + 1);
    if (csum_tb.u_chips.chip_at(start + csum_tb.u_chips.LATENCY) == 0)
      start += 30;
    strobe_edge = start + count;
    csum_tb.note($sformatf("strobe at count %0d of a chip period, edge %0d, frame %0d", count, strobe_edge, frame));
    csum_tb.strobe_at_edge(strobe_edge, frame);

    while (csum_tb.u_chips.realigning)
      @(negedge csum_tb.core_clk);
    @(negedge csum_tb.core_clk);
    if (csum_tb.u_chips.last_chip_edge != strobe_edge + 63)
      csum_tb.fail($sformatf("chip 1 after edge %0d, expected %0d", csum_tb.u_chips.last_chip_edge, strobe_edge + 63));
    chip_one = csum_tb.u_chips.count;

    csum_tb.u_ring.read_expect(csum_tb.STATUS, csum_tb.TIMING_ERROR, csum_tb.TIMING_ERROR, "timing error after a realignment");
    csum_tb.u_ring.read(csum_tb.FRAME, data);
    if (data[11:0] != 12'(frame))
      csum_tb.fail($sformatf("FRAME reads frame %0d after a realignment to frame %0d", data[11:0], frame));
    csum_tb.u_ring.write(csum_tb.STATUS, csum_tb.TIMING_ERROR);
    csum_tb.u_ring.read_expect(csum_tb.STATUS, 32'h0, csum_tb.TIMING_ERROR, "timing error after clearing");

    csum_tb.u_traffic.wait_chips(chip_one + 1100);
  endtask

  task automatic run();
    csum_tb.u_traffic.bring_up(7);
    csum_tb.u_traffic.wait_chips(1000);
    csum_tb.u_traffic.check_flags('0);
    foreach (COUNTS[i]) begin
      longint compared;
      compared = csum_tb.chips_compared;
      realign(COUNTS[i], 100 + 37 * i);
      if (csum_tb.chips_compared - compared < 70)
        csum_tb.fail("bench error: too few chips compared after a realignment");
    end
    csum_tb.u_traffic.check_flags('0);
  endtask

  initial begin
    @(posedge csum_tb.started);
    if (csum_tb.test == "realign") begin
      csum_tb.limit(400_000);
      run();
      csum_tb.pass();
    end
  end

endmodule
