`timescale 1ns / 1ps

module csum_bist_test;

  localparam int SPARE_SLOT = 112;
  localparam int SPARE_WORDS = 12;
  localparam int FRAME_CHIPS = 38400;

  longint enable_edge;
  int taken_before [SPARE_WORDS];

  // words on the port across the entry, for spare slots
  task automatic offer_spare_words();
    csum_tb.u_traffic.stop();
    for (int w = 0; w < SPARE_WORDS; w++)
      csum_tb.u_symbols.push(SPARE_SLOT + w, {16{4'h6}}, 0);
  endtask

  task automatic entry();
    logic [7:0] status;
    logic [31:0] data;
    longint start;
    longint compared;
    int phase;

    // phase 3 is the edge that launches a chip_stb
    phase = $urandom_range(29);
    void'($value$plusargs("bist_phase=%d", phase));
    start = csum_tb.u_chips.anchor_edge - csum_tb.u_chips.LATENCY;
    enable_edge = start + 30 * ((csum_tb.edge_count + 80 - start) / 30) + phase % 30;
    fork
      begin
        csum_tb.wait_edge(enable_edge - 6);
        offer_spare_words();
      end
      begin
        // a read accepted shortly before the entry completes or fails
        csum_tb.wait_edge(enable_edge - 48);
        csum_tb.u_ring.access(8'h02, csum_tb.STATUS, 32'h0, status, data);
        if (status == 8'h01)
          csum_tb.u_ring.fetch(status, data);
        if (!(status inside {8'h01, 8'h03}))
          csum_tb.fail($sformatf("access around the BIST entry ended with 0x%02h", status));
      end
      begin
        csum_tb.u_bist.enter(enable_edge);
        csum_tb.zero_from_edge = enable_edge;
        compared = csum_tb.chips_compared;
        @(negedge csum_tb.core_clk);
        foreach (taken_before[w])
          taken_before[w] = csum_tb.u_symbols.taken_per_slot[SPARE_SLOT + w];

        // chip launched by the entry edge
        @(negedge csum_tb.core_clk);
        if ((enable_edge - csum_tb.u_chips.anchor_edge) % 30 == 0 && csum_tb.chips_compared != compared + 1)
          csum_tb.fail("bench error: the chip launched by the BIST entry edge was not compared");
      end
    join
    csum_tb.note($sformatf("BIST requested at edge %0d", enable_edge));

    // a packet started after the request has crossed to the ring
    csum_tb.u_ring.access(8'h02, csum_tb.ID, 32'h0, status, data);
    if (status != 8'h03)
      csum_tb.fail($sformatf("read in BIST answered 0x%02h, expected 0x03", status));
    csum_tb.u_ring.access(8'h01, csum_tb.CARRIER, 32'hf, status, data);
    if (status != 8'h03)
      csum_tb.fail($sformatf("write in BIST answered 0x%02h, expected 0x03", status));
  endtask

  task automatic macros();
    // the first access is sampled 32 edges after bist_en
    csum_tb.wait_edge(enable_edge + 31);
    csum_tb.u_bist.write(0, 5, 8'ha5, 8'hff);
    csum_tb.u_bist.read(0, 5);

    // full words, then byte masks over them, back to back
    for (int m = 0; m < csum_tb.MACROS; m++) begin
      csum_tb.u_bist.write(m, 0, 8'(m + 16), 8'hff);
      csum_tb.u_bist.write(m, 7, 8'(8'h3c ^ m), 8'hff);
      csum_tb.u_bist.write(m, csum_tb.u_bist.depth(m) - 1, 8'(8'hc3 + m), 8'hff);
    end
    for (int m = 0; m < csum_tb.MACROS; m++) begin
      csum_tb.u_bist.write(m, 7, 8'h00, 8'(8'h5a ^ m));
      csum_tb.u_bist.write(m, 0, 8'hff, 8'(1 << (m % 8)));
    end
    for (int m = 0; m < csum_tb.MACROS; m++) begin
      csum_tb.u_bist.read(m, 0);
      csum_tb.u_bist.read(m, 7);
      csum_tb.u_bist.read(m, csum_tb.u_bist.depth(m) - 1);
    end

    // addresses wrap at the depth
    for (int m = 0; m < csum_tb.MACROS; m++) begin
      csum_tb.u_bist.write(m, csum_tb.u_bist.depth(m) + 9, 8'(8'h90 + m), 8'hff);
      csum_tb.u_bist.read(m, 9);
      csum_tb.u_bist.read(m, csum_tb.u_bist.depth(m) + 7);
    end

    // selects beyond the macros reach none of them
    for (int m = csum_tb.MACROS; m < 16; m++) begin
      csum_tb.u_bist.write(m, 0, 8'hee, 8'hff);
      csum_tb.u_bist.write(m, 9, 8'hee, 8'hff);
    end
    for (int m = 0; m < csum_tb.MACROS; m++) begin
      csum_tb.u_bist.read(m, 0);
      csum_tb.u_bist.read(m, 9);
    end

    // reads with idle cycles between them hold their data
    for (int m = 0; m < csum_tb.MACROS; m++) begin
      csum_tb.u_bist.read(m, 7);
      csum_tb.u_bist.idle();
      csum_tb.cycles($urandom_range(10));
    end
    csum_tb.u_bist.drain();
  endtask

  task automatic leave();
    longint exit_edge;
    logic [31:0] data;

    if (csum_tb.u_symbols.last_taken_edge > enable_edge)
      csum_tb.fail($sformatf("a symbol word was taken after edge %0d in BIST", csum_tb.u_symbols.last_taken_edge));
    exit_edge = csum_tb.edge_count + 3;
    csum_tb.u_bist.leave(exit_edge);
    csum_tb.bist_sweep_start(exit_edge);
    csum_tb.u_ring.wait_ready(400);
    csum_tb.u_symbols.wait_idle(200);

    // words taken up to the request were swept, the rest is queued once
    for (int w = 0; w < SPARE_WORDS; w++) begin
      int queued;
      queued = csum_tb.u_symbols.taken_per_slot[SPARE_SLOT + w] - taken_before[w];
      csum_tb.u_ring.read(csum_tb.PENDING + 16'(2 * (SPARE_SLOT + w) + 1), data);
      if (data != {5'd0, 3'(queued), 24'd0})
        csum_tb.fail($sformatf("PENDING_HI of spare slot %0d reads 0x%08h after the BIST exit, %0d words taken since",
                               SPARE_SLOT + w, data, queued));
    end

    // every carrier off and every slot disabled
    csum_tb.u_ring.read_expect(csum_tb.CARRIER, 32'h0, 32'hffffffff, "CARRIER after the BIST exit");
    csum_tb.u_ring.read_expect(csum_tb.STATUS, csum_tb.CORE_READY | csum_tb.COUNTERS_RUNNING, 32'hffffffff,
                               "STATUS after the BIST exit");
    foreach (csum_tb.u_reference.channels[i]) begin
      int slot;
      slot = csum_tb.u_reference.channels[i].slot;
      csum_tb.u_ring.read_expect(csum_tb.PENDING + 16'(2 * slot), 32'h0, 32'hffffffff, "PENDING_LO after the BIST exit");
      csum_tb.u_ring.read_expect(csum_tb.PENDING + 16'(2 * slot + 1), 32'h0, 32'hffffffff, "PENDING_HI after the BIST exit");
      csum_tb.u_ring.read_expect(csum_tb.ACTIVE + 16'(2 * slot), 32'h0, 32'hffffffff, "ACTIVE_LO after the BIST exit");
      csum_tb.u_ring.read_expect(csum_tb.ACTIVE + 16'(2 * slot + 1), 32'h0, 32'hffffffff, "ACTIVE_HI after the BIST exit");
    end
  endtask

  // an entry with no word, access or refill in flight, so that the drain
  // finds the scheduler idle at once. The accesses are again taken from the
  // 32nd cycle on.
  task automatic quiet_entry();
    longint quiet_edge;
    longint exit_edge;
    quiet_edge = csum_tb.edge_count + 2;
    csum_tb.u_bist.enter(quiet_edge);
    csum_tb.wait_edge(quiet_edge + 31);
    csum_tb.u_bist.write(csum_tb.MACROS - 1, 3, 8'h69, 8'hff);
    csum_tb.u_bist.read(csum_tb.MACROS - 1, 3);
    csum_tb.u_bist.drain();
    exit_edge = csum_tb.edge_count + 3;
    csum_tb.u_bist.leave(exit_edge);
    csum_tb.bist_sweep_start(exit_edge);
    csum_tb.u_ring.wait_ready(400);
  endtask

  // the same channels again. The carriers switch on at the next frame start,
  // and the lanes on an odd 512-chip phase start 256 chips into that frame.
  task automatic resume();
    longint frame_start;
    longint written;
    csum_tb.u_traffic.configure();
    written = csum_tb.u_chips.count;
    csum_tb.u_traffic.write_registers();
    frame_start = ((written + 2048 + FRAME_CHIPS - 1) / FRAME_CHIPS) * FRAME_CHIPS;
    if (frame_start != ((csum_tb.u_chips.count + 2048 + FRAME_CHIPS - 1) / FRAME_CHIPS) * FRAME_CHIPS)
      csum_tb.fail("bench error: carrier written too close to a frame start");
    foreach (csum_tb.u_reference.channels[i])
      csum_tb.u_reference.channels[i].start = frame_start;
    csum_tb.u_traffic.feeding = 1'b1;

    csum_tb.u_traffic.wait_chips(csum_tb.u_chips.count + 3100);
    foreach (csum_tb.u_reference.channels[i]) begin
      int slot;
      slot = csum_tb.u_reference.channels[i].slot;
      csum_tb.u_ring.read_expect(csum_tb.PENDING + 16'(2 * slot + 1), 32'h0, 32'h0001_0000, "arm bit after resuming");
      csum_tb.u_ring.read_expect(csum_tb.ACTIVE + 16'(2 * slot), csum_tb.u_reference.pending_low(i), 32'hffffffff,
                                 "ACTIVE_LO after resuming");
    end

    csum_tb.u_ring.read_expect(csum_tb.CARRIER, 32'h0f, 32'hffffffff, "CARRIER before the frame start");
    csum_tb.u_ring.read_expect(csum_tb.STATUS, csum_tb.CORE_READY | csum_tb.COUNTERS_RUNNING | csum_tb.BLOCK_ACTIVE,
                               32'hffffffff, "STATUS after resuming");

    // chips again only at the next frame start, a frame of simulation away
    if (!$test$plusargs("resume_chips"))
      return;
    csum_tb.note($sformatf("carriers switch on at chip %0d", frame_start));
    csum_tb.u_traffic.wait_chips(frame_start - 10);
    csum_tb.zero_from_edge = -1;
    csum_tb.compare_from = frame_start + 512;
    csum_tb.chip_mode = 2;
    csum_tb.u_traffic.wait_chips(frame_start + 900);
    csum_tb.u_traffic.check_flags('0);
  endtask

  task automatic run();
    csum_tb.u_traffic.bring_up(11);
    csum_tb.u_traffic.wait_chips(900);
    entry();
    macros();
    leave();
    quiet_entry();
    resume();
  endtask

  initial begin
    @(posedge csum_tb.started);
    if (csum_tb.test == "bist" && !$test$plusargs("bist_short")) begin
      csum_tb.limit($test$plusargs("resume_chips") ? 1_400_000 : 300_000);
      run();
      csum_tb.pass();
    end
  end

endmodule
